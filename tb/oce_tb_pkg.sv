// Testbench arithmetic and generators

`timescale 1ns / 1ps

package oce_tb_pkg;

  typedef logic [255:0] beat_t;
  typedef logic [511:0] llr_beat_t;

  localparam int SECTOR_BEATS = 128;
  localparam int LLR_BEATS = 256;
  localparam logic [63:0] DATA_START = 64'h0123456789ABCDEF;
  localparam logic [63:0] LLR_START = 64'hFEDCBA9876543210;

  localparam int KIND_DATA = 0;
  localparam int KIND_P = 1;
  localparam int KIND_Q = 2;

  // Failure names: a data position, or one of these
  localparam int NAME_P = -1;
  localparam int NAME_Q = -2;

  // Opcodes
  localparam int OP_OPEN_WRITE = 1;
  localparam int OP_CLOSE = 2;
  localparam int OP_OPEN_RECOVER = 3;
  localparam int OP_FAIL = 4;
  localparam int OP_LIST_END = 5;
  localparam int OP_RELEASE = 6;
  localparam int OP_QUERY = 7;
  localparam int OP_CONFIG = 8;

  // Status codes
  localparam int ST_CLOSE_DONE = 8'h01;
  localparam int ST_SYNDROMES_COMPLETE = 8'h02;
  localparam int ST_SLOT_ASSIGNED = 8'h03;
  localparam int ST_SLOT_RETIRED = 8'h04;
  localparam int ST_RECOVERY_DONE = 8'h05;
  localparam int ST_STATE = 8'h06;
  localparam int ST_ADD_REFUSED = 8'h10;
  localparam int ST_FRAMING = 8'h11;
  localparam int ST_LLR_REFUSED = 8'h12;
  localparam int ST_LLR_FRAMING = 8'h13;
  localparam int ST_PASS_REFUSED = 8'h20;
  localparam int ST_NOT_RECOVERABLE = 8'h21;
  localparam int ST_CMD_REFUSED = 8'h30;

  // Context modes
  localparam int MODE_IDLE = 0;
  localparam int MODE_WRITE = 1;
  localparam int MODE_CLOSING = 2;
  localparam int MODE_LISTING = 3;
  localparam int MODE_RECOVER = 4;
  localparam int MODE_SOFT = 5;
  localparam int MODE_SOLVE = 6;
  localparam int MODE_LOST = 7;

  // GF(2^8) tables
  logic [7:0] gf_exp [0:509];
  logic [7:0] gf_log [0:255];
  logic [7:0] gf_product [0:65535];

  // Multiply by shift and reduce
  function automatic logic [7:0] gf_multiply_slow(logic [7:0] a, logic [7:0] b);
    logic [8:0] shifted;
    logic [7:0] product;
    shifted = {1'b0, a};
    product = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index])
        product = product ^ shifted[7:0];
      shifted = shifted << 1;
      if (shifted[8])
        shifted = shifted ^ 9'h11D;
    end
    return product;
  endfunction

  function automatic void gf_init();
    logic [8:0] value;
    value = 9'h001;
    for (int p = 0; p < 255; p++) begin
      gf_exp[p] = value[7:0];
      gf_exp[p + 255] = value[7:0];
      gf_log[value[7:0]] = 8'(p);
      value = value << 1;
      if (value[8])
        value = value ^ 9'h11D;
    end
    gf_log[0] = 8'h00;
    for (int a = 0; a < 256; a++)
      for (int b = 0; b < 256; b++)
        gf_product[a * 256 + b] = gf_multiply_slow(8'(a), 8'(b));
  endfunction

  function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
    return gf_product[{a, b}];
  endfunction

  function automatic logic [7:0] gf_alpha_power(int exponent);
    return gf_exp[exponent % 255];
  endfunction

  function automatic logic [7:0] gf_inverse(logic [7:0] a);
    if (a == 0)
      return 8'h00;
    return gf_exp[(255 - int'(gf_log[a])) % 255];
  endfunction

  function automatic logic [7:0] weight(int position);
    return gf_alpha_power(position);
  endfunction

  // Scale every byte of a beat
  function automatic beat_t scale_beat(beat_t data, logic [7:0] coefficient);
    beat_t result;
    for (int i = 0; i < 32; i++)
      result[8 * i +: 8] = gf_multiply(data[8 * i +: 8], coefficient);
    return result;
  endfunction

  function automatic logic [63:0] xorshift(logic [63:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // Common base of the bench's objects
  class item_c;
  endclass

  // Test a handle in a function: Verilator 5.046 misjudges "x && handle == null" inline
  function automatic bit present(item_c handle);
    return handle != null;
  endfunction

  function automatic bit absent(item_c handle);
    return handle == null;
  endfunction

  // Stepper for the bench's own random choices
  class random_source;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0)
        state = 1;
    endfunction

    function logic [63:0] next();
      state = xorshift(state);
      return state;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  class sector_c extends item_c;
    beat_t b [SECTOR_BEATS];

    function void clear();
      foreach (b[k])
        b[k] = '0;
    endfunction

    function bit equals(sector_c other);
      foreach (b[k])
        if (b[k] !== other.b[k])
          return 0;
      return 1;
    endfunction

    function bit is_zero();
      foreach (b[k])
        if (b[k] != 0)
          return 0;
      return 1;
    endfunction

    function sector_c copy();
      sector_c result = new();
      result.b = b;
      return result;
    endfunction
  endclass

  class llr_c extends item_c;
    llr_beat_t b [LLR_BEATS];

    function bit equals(llr_c other);
      foreach (b[m])
        if (b[m] !== other.b[m])
          return 0;
      return 1;
    endfunction
  endclass

  // Draw a data sector from the test data generator
  function automatic sector_c data_sector(int seed, int context_id, int kind, int position);
    sector_c result = new();
    logic [63:0] x;
    logic [63:0] words [4];
    x = DATA_START ^ (64'(unsigned'(seed)) << 32) ^ (64'(kind) << 20) ^ (64'(context_id) << 16)
        ^ 64'(position);
    if (x == 0)
      x = 1;
    for (int k = 0; k < SECTOR_BEATS; k++) begin
      for (int w = 0; w < 4; w++) begin
        x = xorshift(x);
        words[w] = x;
      end
      result.b[k] = {words[3], words[2], words[1], words[0]};
    end
    return result;
  endfunction

  // Draw the LLRs of a sector, one raw nibble a lane
  function automatic llr_c llr_sector(int seed, int context_id, int position, int version,
                                      sector_c truth);
    llr_c result = new();
    logic [63:0] y;
    logic [511:0] raw;
    logic [3:0] nibble;
    logic truth_bit;
    logic sign;
    y = LLR_START ^ (64'(unsigned'(seed)) << 32) ^ (64'(version) << 24) ^ (64'(context_id) << 16)
        ^ 64'(position);
    if (y == 0)
      y = 1;
    for (int m = 0; m < LLR_BEATS; m++) begin
      for (int w = 0; w < 8; w++) begin
        y = xorshift(y);
        raw[64 * w +: 64] = y;
      end
      for (int n = 0; n < 128; n++) begin
        nibble = raw[4 * n +: 4];
        truth_bit = truth.b[m >> 1][(m & 1) * 128 + n];
        sign = truth_bit ^ (nibble[3] & (nibble[2:0] < 3'd2));
        result.b[m][4 * n +: 4] = {sign, nibble[2:0]};
      end
    end
    return result;
  endfunction

  // Combine two sectors as a*first + b*second
  function automatic sector_c combine(logic [7:0] a, sector_c first, logic [7:0] b, sector_c second);
    sector_c result = new();
    for (int k = 0; k < SECTOR_BEATS; k++)
      result.b[k] = scale_beat(first.b[k], a) ^ scale_beat(second.b[k], b);
    return result;
  endfunction

  // Min-sum of one extrinsic beat
  function automatic llr_beat_t min_sum_beat(beat_t syndrome, int half, llr_beat_t others [$],
                                            bit erase);
    llr_beat_t result;
    logic sign;
    logic [2:0] magnitude;
    logic [3:0] value;
    for (int n = 0; n < 128; n++) begin
      sign = syndrome[half * 128 + n];
      magnitude = 3'd7;
      foreach (others[i]) begin
        value = others[i][4 * n +: 4];
        sign = sign ^ value[3];
        if (value[2:0] < magnitude)
          magnitude = value[2:0];
      end
      if (erase || others.size() == 0)
        magnitude = 3'd0;
      result[4 * n +: 4] = {sign, magnitude};
    end
    return result;
  endfunction

  function automatic logic [13:0] make_tag(int kind, int context_id, int position);
    return {2'(kind), 2'(context_id), 10'(position)};
  endfunction

  function automatic logic [63:0] command_word(int opcode, int context_id, int kind = 0,
                                               int position = 0, int count = 0);
    logic [63:0] word;
    word = '0;
    word[63:60] = 4'(opcode);
    word[57:56] = 2'(context_id);
    word[53:52] = 2'(kind);
    word[49:40] = 10'(position);
    word[10:0] = 11'(count);
    return word;
  endfunction

  function automatic logic [63:0] status_word(int code, int context_id = 0, int kind = 0,
                                              int position = 0, int slot = 0, int value = 0);
    logic [63:0] word;
    word = '0;
    word[63:56] = 8'(code);
    word[55:54] = 2'(context_id);
    word[53:52] = 2'(kind);
    word[49:40] = 10'(position);
    word[34:32] = 3'(slot);
    word[15:0] = 16'(value);
    return word;
  endfunction

  function automatic string name_text(int name);
    if (name == NAME_P)
      return "P";
    if (name == NAME_Q)
      return "Q";
    return $sformatf("%0d", name);
  endfunction

  function automatic int name_kind(int name);
    if (name == NAME_P)
      return KIND_P;
    if (name == NAME_Q)
      return KIND_Q;
    return KIND_DATA;
  endfunction

  function automatic int name_position(int name);
    return (name < 0) ? 0 : name;
  endfunction

  // A track of data sectors with its parity sectors
  class track_c extends item_c;
    int seed;
    int generator_context;
    int count;
    sector_c data [int];
    sector_c p;
    sector_c q;

    function new(int seed_value, int context_id, int sector_count);
      seed = seed_value;
      generator_context = context_id;
      count = sector_count;
      p = new();
      q = new();
      p.clear();
      q.clear();
      for (int position = 0; position < sector_count; position++) begin
        sector_c sector;
        sector = data_sector(seed, context_id, KIND_DATA, position);
        data[position] = sector;
        for (int k = 0; k < SECTOR_BEATS; k++) begin
          p.b[k] = p.b[k] ^ sector.b[k];
          q.b[k] = q.b[k] ^ scale_beat(sector.b[k], weight(position));
        end
      end
    endfunction

    function sector_c sector_of(int name);
      if (name == NAME_P)
        return p;
      if (name == NAME_Q)
        return q;
      return data[name];
    endfunction
  endclass

  typedef class req_job;

  // Jobs for the input ports
  class cmd_job extends item_c;
    logic [63:0] word;
    longint hold_until;
    bit done;
    bit aborted;
    longint cycle;
  endclass

  class sector_job extends item_c;
    logic [13:0] tag;
    sector_c data;
    int framing;
    int framing_beat;
    longint hold_until;
    bit started;
    bit done;
    longint first_cycle;
    longint last_cycle;
    bit aborted;
    longint third_cycle;
    req_job release_request;
    int release_offset;
    bit release_at_last;
    int pause_beat = -1;
    int pause_cycles;
    longint pause_until = -1;
  endclass

  class llr_job extends item_c;
    int slot;
    llr_c data;
    int framing;
    int framing_beat;
    longint hold_until;
    bit started;
    bit done;
    bit aborted;
    longint first_cycle;
    longint last_cycle;
    sector_job lent_removal;
  endclass

  typedef class exp_answer;
  typedef class exp_status;

  class req_job extends item_c;
    int slot;
    longint hold_until;
    bit ignore_rules;
    bit presented;
    longint first_valid_cycle;
    bit ready_at_first;
    bit accepted;
    longint accept_cycle;
    bit done;
    bit aborted;
    longint done_cycle;
    exp_answer answer;
    llr_c model;
    llr_c model_alternate;
    sector_job release_sector;
    int release_offset;
  endclass

  // Expected outputs
  class exp_sector extends item_c;
    logic [13:0] tag;
    sector_c data;
    sector_c truth;
    sector_c model;
    string what;
    sector_job after;
    bit closes;
    bit rebuilt;
    longint first_valid_cycle;
    longint first_cycle;
    longint last_cycle;
    bit started;
    bit done;
    bit stalled;
    bit shared;
    int recovery_beats_at_first;
  endclass

  class exp_answer extends item_c;
    bit error;
    int reason;
    int slot;
    int context_id;
    int others;
    llr_c with_slot;
    llr_c without_slot;
    bit either;
    llr_c model;
    llr_c model_alternate;
    req_job request;
    bit started;
    bit done;
    bit stalled;
    longint first_valid_cycle;
    longint last_cycle;
    int beats_with;
    int beats_without;
    int beats_wrong;
    exp_status refusal;
  endclass

  class exp_status extends item_c;
    logic [63:0] value;
    logic [63:0] mask;
    bit has_alternate;
    logic [63:0] alternate;
    logic [63:0] alternate_mask = '1;
    int after_code = -1;
    int after_context;
    int after_count;
    logic [63:0] later_value [$];
    logic [63:0] later_mask [$];
    int later_code [$];
    int later_context [$];
    int later_count [$];
    int group;
    bit optional;
    bit event_status;
    longint earliest;
    longint latest = 64'h7FFF_FFFF_FFFF_FFFF;
    bit held_voids;
    longint held_from;
    bit may_wait;
    bit order_failed;
    string what;
    longint pushed_cycle;
    longint order_earliest;
    longint order_latest = 64'h7FFF_FFFF_FFFF_FFFF;
  endclass

endpackage
