// Track-context table

module oce_context_table #(
  parameter int FAILED_SLOTS = 4
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          cmd_valid,
  input  logic [63:0]                   cmd_data,
  output logic                          cmd_take,

  output logic                          sector_status_request,
  output logic [63:0]                   sector_status_packet,
  input  logic                          sector_status_grant,
  output logic                          command_status_request,
  output logic [63:0]                   command_status_packet,
  input  logic                          command_status_grant,
  output logic                          event_status_request,
  output logic [63:0]                   event_status_packet,
  input  logic                          event_status_grant,
  input  logic                          event_status_free,
  output logic                          event_waiting,

  input  logic                          lookup_start,
  input  logic                          lookup_stream,
  input  logic [13:0]                   lookup_tag,
  output logic                          verdict_valid,
  output logic                          verdict_accept,
  output logic                          verdict_retire,
  output logic [2:0]                    verdict_retire_slot,
  input  logic [FAILED_SLOTS-1:0]       retiring,
  output logic                          status_port_busy,
  input  logic                          fail_window,
  input  logic                          end_valid,
  input  logic [1:0]                    end_ctx,
  input  logic [1:0]                    end_kind,
  input  logic [9:0]                    end_position,
  input  logic                          end_framing,
  output logic                          end_ready,
  input  logic [3:0]                    ctx_busy,

  input  logic [7:0]                    fresh_addr,
  output logic [1:0]                    fresh,
  input  logic                          fresh_clear,
  input  logic [7:0]                    fresh_clear_addr,
  input  logic [1:0]                    fresh_clear_wen,

  output logic                          assign_valid,
  output logic [2:0]                    assign_slot,
  output logic [1:0]                    assign_ctx,
  output logic                          assign_is_p,
  output logic [9:0]                    assign_position,
  output logic                          free_valid,
  output logic [1:0]                    free_ctx,
  output logic                          free_solved,
  output logic                          retire_valid,
  output logic [2:0]                    retire_slot,
  input  logic [FAILED_SLOTS-1:0][1:0]  slot_state,
  input  logic [FAILED_SLOTS-1:0][1:0]  slot_ctx,
  input  logic [FAILED_SLOTS-1:0]       slot_is_p,
  input  logic [FAILED_SLOTS-1:0][9:0]  slot_position,
  output logic [3:0][2:0]               modes,

  input  logic                          emit_busy,
  input  logic [1:0]                    emit_ctx,
  input  logic                          emit_quiet,
  input  logic                          emit_reading,
  input  logic                          emit_done,
  output logic                          emit_start,
  output logic [1:0]                    emit_start_ctx,
  output logic                          emit_drop,
  input  logic                          rebuild_busy,
  input  logic [1:0]                    rebuild_ctx,
  input  logic                          rebuild_quiet,
  input  logic                          rebuild_reading,
  input  logic                          rebuild_done,
  output logic                          rebuild_start,
  output logic [1:0]                    rebuild_start_ctx,
  output logic                          rebuild_two,
  output logic [9:0]                    rebuild_position0,
  output logic [9:0]                    rebuild_position1,
  output logic                          rebuild_drop,

  output logic                          solve_start,
  output logic                          solve_two,
  output logic                          solve_with_p,
  output logic [9:0]                    solve_position_i,
  output logic [9:0]                    solve_position_j,
  input  logic                          solve_done
);


  localparam int ENTRY_BITS = $clog2(FAILED_SLOTS + 1);
  localparam int INDEX_BITS = $clog2(FAILED_SLOTS);
  localparam logic [2:0] MODE_IDLE = 3'd0;
  localparam logic [2:0] MODE_WRITE = 3'd1;
  localparam logic [2:0] MODE_CLOSING = 3'd2;
  localparam logic [2:0] MODE_LISTING = 3'd3;
  localparam logic [2:0] MODE_RECOVER = 3'd4;
  localparam logic [2:0] MODE_SOFT = 3'd5;
  localparam logic [2:0] MODE_SOLVE = 3'd6;
  localparam logic [2:0] MODE_LOST = 3'd7;
  localparam logic [1:0] SLOT_ACTIVE = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_P = 2'd1;
  localparam logic [1:0] KIND_Q = 2'd2;
  localparam logic [3:0] OP_OPEN_WRITE = 4'h1;
  localparam logic [3:0] OP_CLOSE = 4'h2;
  localparam logic [3:0] OP_OPEN_RECOVER = 4'h3;
  localparam logic [3:0] OP_FAIL = 4'h4;
  localparam logic [3:0] OP_LIST_END = 4'h5;
  localparam logic [3:0] OP_RELEASE = 4'h6;
  localparam logic [3:0] OP_QUERY = 4'h7;
  localparam logic [7:0] CODE_CLOSE_DONE = 8'h01;
  localparam logic [7:0] CODE_SYNDROMES_COMPLETE = 8'h02;
  localparam logic [7:0] CODE_SLOT_ASSIGNED = 8'h03;
  localparam logic [7:0] CODE_SLOT_RETIRED = 8'h04;
  localparam logic [7:0] CODE_RECOVERY_DONE = 8'h05;
  localparam logic [7:0] CODE_STATE = 8'h06;
  localparam logic [7:0] CODE_ADD_REFUSED = 8'h10;
  localparam logic [7:0] CODE_FRAMING = 8'h11;
  localparam logic [7:0] CODE_NOT_RECOVERABLE = 8'h21;
  localparam logic [7:0] CODE_CMD_REFUSED = 8'h30;

  typedef enum logic [2:0] {
    TR_NONE,
    TR_CLOSE_DONE,
    TR_RECOVERY_DONE,
    TR_EMIT,
    TR_LAUNCH,
    TR_FREE,
    TR_SYNDROMES,
    TR_SOLVE
  } transition_t;

  typedef enum logic [2:0] {
    CTRL_READY,
    CTRL_ACT,
    CTRL_FAIL_WAIT,
    CTRL_FAIL_CHECK,
    CTRL_LIST
  } control_state_t;

  typedef struct packed {
    logic [ENTRY_BITS-1:0] data_open;
    logic                  p_open;
    logic                  fits;
  } picture_t;

  // Context registers
  logic [2:0]                     mode [4];
  logic [10:0]                    count [4];
  logic [10:0]                    added [4];
  logic                           p_done [4];
  logic                           q_done [4];
  logic                           q_listed [4];
  logic                           q_open [4];
  logic [FAILED_SLOTS-1:0]        entry_used [4];
  logic [FAILED_SLOTS-1:0]        entry_open [4];
  logic [FAILED_SLOTS-1:0]        entry_is_p [4];
  logic [FAILED_SLOTS-1:0][9:0]   entry_position [4];
  logic [FAILED_SLOTS-1:0][7:0]   entry_exponent [4];
  logic [ENTRY_BITS-1:0]          list_count [4];
  logic                           emit_started [4];
  logic                           syndromes_sent [4];
  logic                           solve_pending [4];
  logic [1:0]                     solve_count [4];
  logic                           close_done_pending [4];
  logic                           close_done_report [4];
  logic                           recovery_done_pending [4];
  logic                           recovery_done_report [4];
  logic [4:0]                     event_enable;

  // Failure picture of each context, registered for the transitions
  logic [ENTRY_BITS-1:0]          data_open [4];
  logic                           p_open [4];
  logic                           fits [4];
  logic [9:0]                     first_position [4];
  logic [9:0]                     second_position [4];
  logic                           complete [4];
  logic                           holds_count [4];
  logic [5:0]                     held_mask [4];
  logic                           held [4];
  logic                           quiet [4];
  logic                           reading [4];

  // Failure picture of the head command's context, live
  picture_t                       command_picture;
  logic [5:0]                     command_held;
  logic [ENTRY_BITS-1:0]          need;

  // Decoded command
  logic [3:0]                     opcode;
  logic [1:0]                     command_ctx;
  logic [1:0]                     command_kind;
  logic [9:0]                     command_position;
  logic [10:0]                    command_count;
  logic [4:0]                     command_enable;
  logic [3:0]                     command_reason;
  logic                           command_opens;

  // Controller
  control_state_t                 control_state;
  logic                           hold;
  logic                           settle;
  logic                           lag;
  logic                           evaluate;
  logic                           pick_transition;
  logic                           pick_command;
  logic                           command_ready;
  logic                           command_status;
  logic [63:0]                    command_outcome;
  logic                           command_refused;
  logic                           command_grows;
  transition_t                    transition_of [4];
  logic                           report_of [4];
  logic [3:0]                     due;
  logic [3:0]                     due_before;
  logic [3:0]                     due_rise;
  logic [3:0]                     older [4];
  logic [3:0]                     older_now [4];
  logic [3:0]                     oldest;
  logic                           transition_due;
  logic [1:0]                     transition_ctx;
  transition_t                    next_transition;
  logic                           transition_status;
  logic [63:0]                    transition_packet;
  logic [3:0]                     fail_reason;
  logic [1:0]                     fail_wait;
  logic [INDEX_BITS-1:0]          list_index;
  logic [INDEX_BITS-1:0]          append_index;
  logic                           list_last;
  logic                           list_entry_open;
  logic [2:0]                     free_slot;
  logic [3:0]                     free_slot_count;
  logic                           launch_busy;
  logic [1:0]                     launch_ctx;

  // Registered decision
  logic                           decision_command;
  transition_t                    decision_transition;
  logic [1:0]                     decision_ctx;
  logic                           decision_status;
  logic [63:0]                    decision_packet;
  logic                           decision_refused;
  logic                           decision_grows;
  logic                           decision_fits;
  logic [3:0]                     decision_opcode;
  logic [1:0]                     decision_kind;
  logic                           decision_opens;
  logic [3:0]                     check_reason;

  // Acting on the decision
  logic                           act_enable;
  logic                           proceed;
  logic                           command_act;
  logic                           command_apply;
  logic                           command_done;
  logic                           transition_act;
  logic                           command_edits;
  logic                           command_ends_list;
  logic                           fail_access;
  logic                           fail_append;
  logic                           list_step;
  logic                           open_now;

  // Lookup and verdict
  logic                         lookup_active;
  logic [1:0]                   lookup_step;
  logic                         lookup_is_recovery;
  logic [1:0]                   lookup_ctx;
  logic [1:0]                   lookup_kind;
  logic [9:0]                   lookup_position;
  logic [3:0]                   precheck_reason;
  logic                         precheck_full;
  logic [3:0]                   verdict_reason;
  logic                         verdict_due;
  logic                         status_added;
  logic [63:0]                  status_word;
  logic                         status_access;
  logic [1:0]                   status_access_ctx;
  logic [5:0]                   status_access_word;
  logic [3:0]                   status_access_nibble;
  logic                         status_listed;
  logic                         status_write;
  logic [63:0]                  status_write_data;
  logic                         status_open;
  logic [FAILED_SLOTS-1:0]      retire_match;
  logic [2:0]                   retire_match_slot;
  logic [FAILED_SLOTS-1:0]      retire_hit;
  logic [2:0]                   retire_hit_slot;
  logic                         retire_wait;
  logic                         verdict_report;
  logic                         framing_sent;
  logic                         framing_due;

  // Reduce a position to its weight's exponent, the position modulo 255
  function automatic logic [7:0] exponent_of(input logic [9:0] position);
    logic [8:0] sum;
    sum = {1'b0, position[7:0]} + {7'd0, position[9:8]};
    return (sum >= 9'd255) ? 8'(sum - 9'd255) : sum[7:0];
  endfunction

  // Find the open failures of a context and check them against the coefficient table
  function automatic picture_t picture_of(input logic [FAILED_SLOTS-1:0] used,
                                          input logic [FAILED_SLOTS-1:0] open,
                                          input logic [FAILED_SLOTS-1:0] is_p,
                                          input logic [FAILED_SLOTS-1:0][7:0] exponent,
                                          input logic q_failed);
    picture_t                result;
    logic [FAILED_SLOTS-1:0] data_entry;
    logic [7:0]              first_exponent;
    logic [7:0]              second_exponent;

    data_entry = used & open & ~is_p;
    result.p_open = |(used & open & is_p);
    result.data_open = '0;
    first_exponent = 8'd0;
    second_exponent = 8'd0;

    // Compare the weights of the first two open data failures by their exponents
    for (int k = FAILED_SLOTS - 1; k >= 0; k--) begin
      if (data_entry[k]) begin
        second_exponent = first_exponent;
        first_exponent = exponent[k];
      end
    end
    for (int k = 0; k < FAILED_SLOTS; k++) begin
      result.data_open = result.data_open + ENTRY_BITS'(data_entry[k]);
    end

    case (result.data_open)
      ENTRY_BITS'(0): result.fits = 1'b1;
      ENTRY_BITS'(1): result.fits = !(result.p_open & q_failed);
      ENTRY_BITS'(2): result.fits = !result.p_open & !q_failed & (first_exponent != second_exponent);
      default: result.fits = 1'b0;
    endcase
    return result;
  endfunction

  // Take the positions of the first two open data failures in listing order
  function automatic logic [19:0] positions_of(input logic [FAILED_SLOTS-1:0] data_entry,
                                               input logic [FAILED_SLOTS-1:0][9:0] position);
    logic [9:0] first;
    logic [9:0] second;
    first = 10'd0;
    second = 10'd0;
    for (int k = FAILED_SLOTS - 1; k >= 0; k--) begin
      if (data_entry[k]) begin
        second = first;
        first = position[k];
      end
    end
    return {second, first};
  endfunction

  // List the active slots that a context holds
  function automatic logic [5:0] held_by(input logic [FAILED_SLOTS-1:0][1:0] state,
                                         input logic [FAILED_SLOTS-1:0][1:0] owner,
                                         input logic [1:0] ctx);
    logic [5:0] mask;
    mask = '0;
    for (int j = 0; j < FAILED_SLOTS; j++) begin
      mask[j] = (state[j] == SLOT_ACTIVE) & (owner[j] == ctx);
    end
    return mask;
  endfunction

  // Command fields
  oce_packet_decoder decoder (
    .packet        (cmd_data),
    .modes         (modes),
    .opcode        (opcode),
    .ctx           (command_ctx),
    .kind          (command_kind),
    .position      (command_position),
    .count         (command_count),
    .enable_value  (command_enable),
    .refuse_reason (command_reason)
  );

  assign command_opens = (opcode == OP_OPEN_WRITE) | (opcode == OP_OPEN_RECOVER) | (opcode == OP_RELEASE);

  for (genvar c = 0; c < 4; c++) begin : mode_out
    assign modes[c] = mode[c];
  end

  // Register the failure picture of each context
  for (genvar c = 0; c < 4; c++) begin : context_picture
    picture_t picture_now;

    assign picture_now = picture_of(entry_used[c], entry_open[c], entry_is_p[c], entry_exponent[c], q_open[c]);

    always_ff @(posedge clk) begin
      data_open[c] <= picture_now.data_open;
      p_open[c] <= picture_now.p_open;
      fits[c] <= picture_now.fits;
      {second_position[c], first_position[c]} <= positions_of(entry_used[c] & entry_open[c] & ~entry_is_p[c], entry_position[c]);
      complete[c] <= ((added[c] + 11'(picture_now.data_open)) == count[c]) & (p_done[c] | picture_now.p_open) & (q_done[c] | q_open[c]);
      holds_count[c] <= added[c] >= count[c];
      held_mask[c] <= held_by(slot_state, slot_ctx, 2'(c));
    end

    assign held[c] = |held_mask[c];
    assign reading[c] = (emit_busy & (emit_ctx == c) & emit_reading) | (rebuild_busy & (rebuild_ctx == c) & rebuild_reading);
    assign quiet[c] = !ctx_busy[c] & !(emit_busy & (emit_ctx == c) & !emit_quiet) & !(rebuild_busy & (rebuild_ctx == c) & !rebuild_quiet) & !(launch_busy & (launch_ctx == c)) & !close_done_pending[c] & !recovery_done_pending[c] & !(emit_done & (emit_ctx == c)) & !(rebuild_done & (rebuild_ctx == c));
  end

  // Work out the head command's context from the context registers directly
  assign command_picture = picture_of(entry_used[command_ctx], entry_open[command_ctx], entry_is_p[command_ctx], entry_exponent[command_ctx], q_open[command_ctx]);
  assign command_held = held_by(slot_state, slot_ctx, command_ctx);
  assign need = command_picture.data_open + ENTRY_BITS'(command_picture.p_open);

  // Hold the controller while a sector is looked up or finished
  assign hold = lookup_active | end_valid;

  // Register the lookup and prepare every check but the status bits
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_active <= 1'b0;
      lookup_step <= 2'd0;
    end else if (lookup_start) begin
      lookup_active <= 1'b1;
      lookup_step <= 2'd1;
    end else if (verdict_valid) begin
      lookup_active <= 1'b0;
    end else if (lookup_active & (lookup_step != 2'd3)) begin
      lookup_step <= lookup_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      lookup_is_recovery <= lookup_stream;
      lookup_ctx <= lookup_tag[11:10];
      lookup_kind <= lookup_tag[13:12];
      lookup_position <= lookup_tag[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!lookup_is_recovery) begin
      if (lookup_kind != KIND_DATA) begin
        precheck_reason <= 4'd4;
      end else if ((mode[lookup_ctx] != MODE_WRITE) & (mode[lookup_ctx] != MODE_CLOSING)) begin
        precheck_reason <= 4'd2;
      end else begin
        precheck_reason <= 4'd0;
      end
    end else begin
      if (lookup_kind == 2'd3) begin
        precheck_reason <= 4'd4;
      end else if ((mode[lookup_ctx] != MODE_LISTING) & (mode[lookup_ctx] != MODE_RECOVER) & (mode[lookup_ctx] != MODE_SOFT)) begin
        precheck_reason <= 4'd2;
      end else if ((lookup_kind == KIND_DATA) & ({1'b0, lookup_position} >= count[lookup_ctx])) begin
        precheck_reason <= 4'd3;
      end else if (((lookup_kind == KIND_P) & p_done[lookup_ctx]) | ((lookup_kind == KIND_Q) & q_done[lookup_ctx])) begin
        precheck_reason <= 4'd1;
      end else begin
        precheck_reason <= 4'd0;
      end
    end
  end

  // Rank a full close below a duplicate, whose status bit arrives later
  always_ff @(posedge clk) begin
    precheck_full <= !lookup_is_recovery & (mode[lookup_ctx] == MODE_CLOSING) & (added[lookup_ctx] >= count[lookup_ctx]);
  end

  // Decide the sector once its status word is in
  always_comb begin
    if (precheck_reason != 4'd0) begin
      verdict_reason = precheck_reason;
    end else if ((lookup_kind == KIND_DATA) & status_added) begin
      verdict_reason = 4'd1;
    end else if (precheck_full) begin
      verdict_reason = 4'd5;
    end else begin
      verdict_reason = 4'd0;
    end
  end

  // Match the sector with a slot a cycle early
  // The map cannot change while a lookup holds the controller, so the registered match is current.
  for (genvar j = 0; j < FAILED_SLOTS; j++) begin : retire_check
    assign retire_match[j] = (slot_state[j] == SLOT_ACTIVE) & (slot_ctx[j] == lookup_ctx) & (slot_is_p[j] == (lookup_kind == KIND_P)) & ((lookup_kind == KIND_P) | (slot_position[j] == lookup_position)) & (lookup_kind != KIND_Q);
  end

  always_comb begin
    retire_match_slot = 3'd0;
    for (int j = FAILED_SLOTS - 1; j >= 0; j--) begin
      if (retire_match[j]) begin
        retire_match_slot = 3'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    retire_hit <= retire_match & {FAILED_SLOTS{lookup_is_recovery}};
    retire_hit_slot <= retire_match_slot;
  end

  assign verdict_retire = (|retire_hit) & verdict_accept;
  assign verdict_retire_slot = verdict_retire ? retire_hit_slot : 3'd0;

  // Retire the slot at the verdict, once its status is taken
  // A slot given to another context can still be lent to the removal that retired it before. The
  // verdict waits until that removal has ended, so that each slot follows one removal at a time.
  assign retire_wait = |(retire_hit & retiring);
  assign verdict_report = (verdict_reason != 4'd0) | ((|retire_hit) & event_enable[3]);
  assign verdict_due = lookup_active & (lookup_step == 2'd3) & !end_valid;
  assign verdict_valid = verdict_due & !retire_wait & (!verdict_report | sector_status_grant);
  assign verdict_accept = verdict_reason == 4'd0;
  assign retire_valid = verdict_valid & verdict_retire;
  assign retire_slot = verdict_retire_slot;

  // Finish a sector and report its framing
  assign framing_due = end_valid & end_framing & !framing_sent;
  assign end_ready = end_valid & !framing_due;

  always_ff @(posedge clk) begin
    if (reset) begin
      framing_sent <= 1'b0;
    end else if (end_ready) begin
      framing_sent <= 1'b0;
    end else if (framing_due & sector_status_grant) begin
      framing_sent <= 1'b1;
    end
  end

  always_comb begin
    sector_status_packet = 64'd0;
    if (end_valid) begin
      sector_status_request = framing_due;
      sector_status_packet[63:56] = CODE_FRAMING;
      sector_status_packet[55:54] = end_ctx;
      sector_status_packet[53:52] = end_kind;
      sector_status_packet[49:40] = end_position;
    end else begin
      sector_status_request = verdict_due & !retire_wait & verdict_report;
      sector_status_packet[63:56] = (verdict_reason != 4'd0) ? CODE_ADD_REFUSED : CODE_SLOT_RETIRED;
      sector_status_packet[55:54] = lookup_ctx;
      sector_status_packet[53:52] = lookup_kind;
      sector_status_packet[49:40] = lookup_position;
      sector_status_packet[34:32] = verdict_retire_slot;
      sector_status_packet[3:0] = verdict_reason;
    end
  end

  // Status memories and fresh bits
  assign status_access = lookup_start | fail_access;
  assign status_access_ctx = lookup_start ? lookup_tag[11:10] : command_ctx;
  assign status_access_word = lookup_start ? lookup_tag[9:4] : command_position[9:4];
  assign status_access_nibble = lookup_start ? lookup_tag[3:0] : command_position[3:0];

  always_comb begin
    status_write_data = status_word;
    if (control_state == CTRL_FAIL_CHECK) begin
      status_write_data[{command_position[3:0], 2'b01}] = 1'b1;
    end else begin
      status_write_data[{lookup_position[3:0], 2'b00}] = 1'b1;
    end
  end

  assign status_write = (verdict_valid & verdict_accept & (lookup_kind == KIND_DATA)) | fail_append;
  assign status_open = open_now & (decision_opcode != OP_RELEASE);

  oce_status_store status_store (
    .clk           (clk),
    .reset         (reset),
    .address_load  (!lookup_active & !status_port_busy),
    .access_valid  (status_access),
    .access_ctx    (status_access_ctx),
    .access_word   (status_access_word),
    .access_nibble (status_access_nibble),
    .word          (status_word),
    .nibble_added  (status_added),
    .nibble_listed (status_listed),
    .write_valid   (status_write),
    .write_data    (status_write_data),
    .open_valid    (status_open),
    .open_ctx      (decision_ctx)
  );

  oce_parity_fresh parity_fresh (
    .clk         (clk),
    .reset       (reset),
    .lookup_addr (fresh_addr),
    .fresh       (fresh),
    .clear_valid (fresh_clear),
    .clear_addr  (fresh_clear_addr),
    .clear_wen   (fresh_clear_wen),
    .open_valid  (status_open),
    .open_ctx    (decision_ctx)
  );

  // Keep sector lookups off from a FAIL's access to its write-back, and through a slot assignment
  // Both start only inside the scheduler's FAIL window, which excludes a sector start in the
  // deciding cycle. Holding lookups off while the slots are assigned makes LIST_END and a
  // returned failure take effect wholly in one order or the other.
  assign status_port_busy = (control_state == CTRL_FAIL_WAIT) | (control_state == CTRL_FAIL_CHECK) | ((control_state == CTRL_ACT) & decision_grows) | (control_state == CTRL_LIST);

  // Pick the lowest slot that is not active
  always_comb begin
    free_slot = 3'd0;
    free_slot_count = 4'd0;
    for (int j = FAILED_SLOTS - 1; j >= 0; j--) begin
      if (slot_state[j] != SLOT_ACTIVE) begin
        free_slot = 3'(j);
        free_slot_count = free_slot_count + 4'd1;
      end
    end
  end

  assign append_index = INDEX_BITS'(list_count[decision_ctx]);

  // Check a listed failure against the flags and the status bits
  always_comb begin
    if (command_kind == KIND_P) begin
      if (p_done[command_ctx]) begin
        fail_reason = 4'd5;
      end else if (|(entry_used[command_ctx] & entry_is_p[command_ctx])) begin
        fail_reason = 4'd4;
      end else if (list_count[command_ctx] == ENTRY_BITS'(FAILED_SLOTS)) begin
        fail_reason = 4'd3;
      end else begin
        fail_reason = 4'd0;
      end
    end else if (command_kind == KIND_Q) begin
      if (q_done[command_ctx]) begin
        fail_reason = 4'd5;
      end else if (q_listed[command_ctx]) begin
        fail_reason = 4'd4;
      end else begin
        fail_reason = 4'd0;
      end
    end else if ({1'b0, command_position} >= count[command_ctx]) begin
      fail_reason = 4'd6;
    end else begin
      fail_reason = 4'd0;
    end
  end

  // Check a listed data failure against its status bits once they are read
  always_comb begin
    if (status_added) begin
      check_reason = 4'd5;
    end else if (status_listed) begin
      check_reason = 4'd4;
    end else if (list_count[decision_ctx] == ENTRY_BITS'(FAILED_SLOTS)) begin
      check_reason = 4'd3;
    end else begin
      check_reason = 4'd0;
    end
  end

  // Decide whether the head command can act
  always_comb begin
    command_ready = 1'b0;
    if (cmd_valid) begin
      if (command_reason != 4'd0) begin
        command_ready = 1'b1;
      end else begin
        case (opcode)
          OP_OPEN_WRITE, OP_OPEN_RECOVER, OP_RELEASE: command_ready = quiet[command_ctx];
          OP_FAIL: command_ready = (command_kind != KIND_DATA) | (fail_reason != 4'd0) | fail_window;
          OP_LIST_END: command_ready = fail_window;
          default: command_ready = 1'b1;
        endcase
      end
    end
  end

  assign command_refused = (command_reason != 4'd0) | ((opcode == OP_FAIL) & (fail_reason != 4'd0));
  assign command_grows = !command_refused & (opcode == OP_LIST_END) & !command_picture.fits & (free_slot_count >= 4'(need));

  // Build the head command's status
  always_comb begin
    command_status = 1'b0;
    command_outcome = 64'd0;
    command_outcome[55:54] = command_ctx;
    if (command_reason != 4'd0) begin
      command_status = 1'b1;
      command_outcome[63:56] = CODE_CMD_REFUSED;
      command_outcome[11:8] = opcode;
      command_outcome[3:0] = command_reason;
    end else if ((opcode == OP_FAIL) & (fail_reason != 4'd0)) begin
      command_status = 1'b1;
      command_outcome[63:56] = CODE_CMD_REFUSED;
      command_outcome[11:8] = opcode;
      command_outcome[3:0] = fail_reason;
    end else if ((opcode == OP_LIST_END) & !command_picture.fits & (free_slot_count < 4'(need))) begin
      command_status = 1'b1;
      command_outcome[63:56] = CODE_NOT_RECOVERABLE;
      command_outcome[15:0] = 16'(need);
    end else if (opcode == OP_QUERY) begin
      command_status = 1'b1;
      command_outcome[63:56] = CODE_STATE;
      command_outcome[3:0] = {1'b0, mode[command_ctx]};
      command_outcome[4] = p_done[command_ctx];
      command_outcome[5] = q_done[command_ctx];
      command_outcome[6] = syndromes_sent[command_ctx];
      command_outcome[11:8] = 4'(command_picture.data_open) + 4'(command_picture.p_open);
      command_outcome[12] = q_open[command_ctx];
      command_outcome[18:13] = command_held;
      command_outcome[29:19] = count[command_ctx];
      command_outcome[39:30] = added[command_ctx][9:0];
    end
  end

  // Find each context's next transition
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      transition_of[c] = TR_NONE;
      report_of[c] = 1'b0;
      if (close_done_pending[c]) begin
        transition_of[c] = TR_CLOSE_DONE;
        report_of[c] = close_done_report[c];
      end else if (recovery_done_pending[c]) begin
        transition_of[c] = TR_RECOVERY_DONE;
        report_of[c] = recovery_done_report[c];
      end else if ((mode[c] == MODE_CLOSING) & holds_count[c] & !emit_started[c] & !emit_busy) begin
        transition_of[c] = TR_EMIT;
      end else if ((mode[c] == MODE_SOLVE) & solve_pending[c] & !launch_busy & !rebuild_busy) begin
        transition_of[c] = TR_LAUNCH;
      end else if (!ctx_busy[c] & (mode[c] == MODE_RECOVER) & held[c] & fits[c]) begin
        transition_of[c] = TR_FREE;
      end else if (!ctx_busy[c] & (mode[c] == MODE_RECOVER) & complete[c]) begin
        transition_of[c] = TR_SYNDROMES;
        report_of[c] = event_enable[1];
      end else if (!ctx_busy[c] & (mode[c] == MODE_SOFT) & fits[c]) begin
        transition_of[c] = TR_SOLVE;
        report_of[c] = (data_open[c] == '0) & event_enable[4];
      end
    end
  end

  // Rank the contexts by the cycle in which their transitions became due
  // A context whose transition becomes due is ranked behind every other context from that cycle
  // on, so that it never counts as older than a context already due. Contexts that become due in
  // the same cycle are ranked by number, lowest first.
  for (genvar c = 0; c < 4; c++) begin : due_flag
    assign due[c] = transition_of[c] != TR_NONE;
  end

  assign due_rise = due & ~due_before;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          older_now[i][j] = 1'b0;
        end else if (due_rise[i] & due_rise[j]) begin
          older_now[i][j] = i < j;
        end else if (due_rise[i]) begin
          older_now[i][j] = 1'b0;
        end else if (due_rise[j]) begin
          older_now[i][j] = 1'b1;
        end else begin
          older_now[i][j] = older[i][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      due_before <= 4'd0;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          older[i][j] <= i < j;
        end
      end
    end else begin
      due_before <= due;
      for (int i = 0; i < 4; i++) begin
        older[i] <= older_now[i];
      end
    end
  end

  // Take the context whose transition has been due longest
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      oldest[c] = due[c];
      for (int j = 0; j < 4; j++) begin
        if ((j != c) & due[j] & older_now[j][c]) begin
          oldest[c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    transition_ctx = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (oldest[c]) begin
        transition_ctx = 2'(c);
      end
    end
  end

  assign transition_due = |due;
  assign next_transition = transition_of[transition_ctx];
  assign transition_status = report_of[transition_ctx];

  // Build the transition's status
  always_comb begin
    transition_packet = 64'd0;
    transition_packet[55:54] = transition_ctx;
    case (next_transition)
      TR_CLOSE_DONE: begin
        transition_packet[63:56] = CODE_CLOSE_DONE;
      end
      TR_RECOVERY_DONE: begin
        transition_packet[63:56] = CODE_RECOVERY_DONE;
        transition_packet[15:0] = {14'd0, solve_count[transition_ctx]};
      end
      TR_SYNDROMES: begin
        transition_packet[63:56] = CODE_SYNDROMES_COMPLETE;
      end
      TR_SOLVE: begin
        transition_packet[63:56] = CODE_RECOVERY_DONE;
      end
      default: begin
      end
    endcase
  end

  // Decide one cycle ahead of the action
  // Transitions read the registered picture, which lags the context registers by a cycle. Nothing
  // is decided in the cycle after a change that can bring a transition due, and a due transition
  // waits a cycle after any other change. A due transition of any context goes ahead of the head
  // command, so that the command sees its result and its status leaves first. A decision that
  // cannot act in the next cycle is dropped and made again.
  assign evaluate = (control_state == CTRL_READY) & !hold;
  assign pick_transition = evaluate & !settle & !lag & transition_due;
  assign pick_command = evaluate & !settle & !transition_due & command_ready;

  always_ff @(posedge clk) begin
    if (evaluate) begin
      decision_command <= !transition_due;
      decision_ctx <= transition_due ? transition_ctx : command_ctx;
      decision_status <= transition_due ? transition_status : command_status;
      decision_packet <= transition_due ? transition_packet : command_outcome;
      decision_transition <= next_transition;
      decision_refused <= command_refused;
      decision_grows <= !transition_due & command_grows;
      decision_fits <= command_picture.fits;
      decision_opcode <= opcode;
      decision_kind <= command_kind;
      decision_opens <= !transition_due & !command_refused & command_opens;
    end
  end

  // Read the status word for a listed data failure straight away, inside the FAIL window
  assign fail_access = pick_command & !command_refused & (opcode == OP_FAIL) & (command_kind == KIND_DATA);

  // Act once the status, if any, is taken
  // An open checks again that no turn of its context began since the decision.
  assign act_enable = (control_state == CTRL_ACT) & !hold & !(decision_opens & reading[decision_ctx]);
  assign list_entry_open = entry_used[decision_ctx][list_index] & entry_open[decision_ctx][list_index];

  always_comb begin
    command_status_packet = decision_packet;
    case (control_state)
      CTRL_ACT: begin
        command_status_request = act_enable & decision_status & decision_command;
      end
      CTRL_FAIL_CHECK: begin
        command_status_request = check_reason != 4'd0;
        command_status_packet = {CODE_CMD_REFUSED, decision_ctx, 42'd0, OP_FAIL, 4'd0, check_reason};
      end
      CTRL_LIST: begin
        command_status_request = !hold & list_entry_open & event_enable[2];
        command_status_packet = {CODE_SLOT_ASSIGNED, decision_ctx, entry_is_p[decision_ctx][list_index] ? KIND_P : KIND_DATA, 2'd0, entry_is_p[decision_ctx][list_index] ? 10'd0 : entry_position[decision_ctx][list_index], 5'd0, free_slot, 32'd0};
      end
      default: begin
        command_status_request = 1'b0;
      end
    endcase
  end

  // Place a transition's status in a holding register of its own
  // A transition then never waits behind a command status for room in the queue.
  assign event_status_request = act_enable & decision_status & !decision_command;
  assign event_status_packet = decision_packet;

  // Hold sector look-ups off while a transition with a status finds its place taken
  // A look-up would hold the controller, and its status could then leave ahead of the older event.
  assign event_waiting = transition_due & transition_status & !event_status_free;

  assign proceed = (!command_status_request | command_status_grant) & (!event_status_request | event_status_grant);
  assign command_act = act_enable & proceed & decision_command;
  assign transition_act = act_enable & proceed & !decision_command;
  assign fail_append = (control_state == CTRL_FAIL_CHECK) & (check_reason == 4'd0);
  assign list_step = (control_state == CTRL_LIST) & !hold & proceed;
  assign list_last = list_index == INDEX_BITS'(FAILED_SLOTS - 1);
  assign command_done = (command_act & !decision_grows) | ((control_state == CTRL_FAIL_CHECK) & proceed) | (list_step & list_last);
  assign command_apply = command_act & !decision_refused;
  assign command_ends_list = command_apply & (decision_opcode == OP_LIST_END);
  assign command_edits = command_apply & (decision_opcode != OP_QUERY) & (decision_opcode != OP_LIST_END);
  assign open_now = command_apply & decision_opens;
  assign cmd_take = command_done;

  // Slot map commands
  assign assign_valid = list_step & list_entry_open;
  assign assign_slot = free_slot;
  assign assign_ctx = decision_ctx;
  assign assign_is_p = entry_is_p[decision_ctx][list_index];
  assign assign_position = entry_position[decision_ctx][list_index];
  assign free_valid = open_now | (transition_act & ((decision_transition == TR_FREE) | (decision_transition == TR_SOLVE)));
  assign free_ctx = decision_ctx;
  assign free_solved = !open_now;

  // Launch emission and rebuild jobs
  assign emit_start = transition_act & (decision_transition == TR_EMIT);
  assign emit_start_ctx = decision_ctx;
  assign emit_drop = open_now & emit_busy & (emit_ctx == decision_ctx);
  assign rebuild_drop = open_now & rebuild_busy & (rebuild_ctx == decision_ctx);

  assign solve_start = transition_act & (decision_transition == TR_LAUNCH);

  always_ff @(posedge clk) begin
    if (reset) begin
      launch_busy <= 1'b0;
    end else if (solve_start) begin
      launch_busy <= 1'b1;
    end else if (solve_done) begin
      launch_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (solve_start) begin
      launch_ctx <= decision_ctx;
      solve_two <= data_open[decision_ctx] == ENTRY_BITS'(2);
      solve_with_p <= p_open[decision_ctx];
      solve_position_i <= first_position[decision_ctx];
      solve_position_j <= second_position[decision_ctx];
    end
  end

  assign rebuild_start = launch_busy & solve_done;
  assign rebuild_start_ctx = launch_ctx;
  assign rebuild_two = solve_two;
  assign rebuild_position0 = solve_position_i;
  assign rebuild_position1 = solve_position_j;

  // Step the controller
  always_ff @(posedge clk) begin
    if (reset) begin
      control_state <= CTRL_READY;
      settle <= 1'b1;
      lag <= 1'b0;
      fail_wait <= 2'd0;
      list_index <= '0;
    end else begin
      settle <= hold | retire_valid | transition_act | command_ends_list | list_step;
      lag <= command_edits | fail_append;
      case (control_state)
        CTRL_READY: begin
          if (fail_access) begin
            control_state <= CTRL_FAIL_WAIT;
            fail_wait <= 2'd0;
          end else if (pick_transition | pick_command) begin
            control_state <= CTRL_ACT;
          end
        end
        CTRL_ACT: begin
          if (command_act & decision_grows) begin
            control_state <= CTRL_LIST;
            list_index <= '0;
          end else begin
            control_state <= CTRL_READY;
          end
        end
        CTRL_FAIL_WAIT: begin
          fail_wait <= fail_wait + 2'd1;
          if (fail_wait == 2'd1) begin
            control_state <= CTRL_FAIL_CHECK;
          end
        end
        CTRL_FAIL_CHECK: begin
          if (proceed) begin
            control_state <= CTRL_READY;
          end
        end
        default: begin
          if (list_step & list_last) begin
            control_state <= CTRL_READY;
          end else if (list_step) begin
            list_index <= list_index + 1'b1;
          end
        end
      endcase
    end
  end

  // Update the context registers
  always_ff @(posedge clk) begin
    if (reset) begin
      event_enable <= 5'h1F;
      for (int c = 0; c < 4; c++) begin
        mode[c] <= MODE_IDLE;

        // Clear what an open clears as well
        // A QUERY after reset then reads zero, and no unknown start value can pass through the
        // open's write in the netlist, whose next-state logic reads the old value.
        count[c] <= 11'd0;
        added[c] <= 11'd0;
        p_done[c] <= 1'b0;
        q_done[c] <= 1'b0;
        q_listed[c] <= 1'b0;
        q_open[c] <= 1'b0;
        entry_used[c] <= '0;
        entry_open[c] <= '0;
        list_count[c] <= '0;
        emit_started[c] <= 1'b0;
        syndromes_sent[c] <= 1'b0;
        solve_pending[c] <= 1'b0;
        close_done_pending[c] <= 1'b0;
        recovery_done_pending[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin

        // Apply a sector's verdict
        if (verdict_valid & verdict_accept & (lookup_ctx == c)) begin
          if (lookup_kind == KIND_DATA) begin
            added[c] <= added[c] + 11'd1;
            for (int k = 0; k < FAILED_SLOTS; k++) begin
              if (lookup_is_recovery & entry_used[c][k] & !entry_is_p[c][k] & (entry_position[c][k] == lookup_position)) begin
                entry_open[c][k] <= 1'b0;
              end
            end
          end else if (lookup_kind == KIND_P) begin
            p_done[c] <= 1'b1;
            for (int k = 0; k < FAILED_SLOTS; k++) begin
              if (entry_used[c][k] & entry_is_p[c][k]) begin
                entry_open[c][k] <= 1'b0;
              end
            end
          end else begin
            q_done[c] <= 1'b1;
            q_open[c] <= 1'b0;
          end
        end

        // Record finished jobs for the controller to report, with the enables of that moment
        if (emit_done & (emit_ctx == c)) begin
          close_done_pending[c] <= 1'b1;
          close_done_report[c] <= event_enable[0];
        end
        if (rebuild_done & (rebuild_ctx == c)) begin
          recovery_done_pending[c] <= 1'b1;
          recovery_done_report[c] <= event_enable[4];
        end

        // Apply a command
        if (command_apply & (decision_ctx == c)) begin
          case (decision_opcode)
            OP_OPEN_WRITE, OP_OPEN_RECOVER: begin
              mode[c] <= (decision_opcode == OP_OPEN_WRITE) ? MODE_WRITE : MODE_LISTING;
              count[c] <= (decision_opcode == OP_OPEN_WRITE) ? 11'd0 : command_count;
              added[c] <= 11'd0;
              p_done[c] <= 1'b0;
              q_done[c] <= 1'b0;
              q_listed[c] <= 1'b0;
              q_open[c] <= 1'b0;
              entry_used[c] <= '0;
              entry_open[c] <= '0;
              list_count[c] <= '0;
              emit_started[c] <= 1'b0;
              solve_pending[c] <= 1'b0;
              syndromes_sent[c] <= 1'b0;
            end
            OP_RELEASE: begin
              mode[c] <= MODE_IDLE;
              emit_started[c] <= 1'b0;
              solve_pending[c] <= 1'b0;
            end
            OP_CLOSE: begin
              mode[c] <= MODE_CLOSING;
              count[c] <= command_count;
            end
            OP_FAIL: begin
              if (decision_kind == KIND_Q) begin
                q_listed[c] <= 1'b1;
                q_open[c] <= 1'b1;
              end else if (decision_kind == KIND_P) begin
                entry_used[c][append_index] <= 1'b1;
                entry_open[c][append_index] <= 1'b1;
                entry_is_p[c][append_index] <= 1'b1;
                entry_position[c][append_index] <= 10'd0;
                entry_exponent[c][append_index] <= 8'd0;
                list_count[c] <= list_count[c] + 1'b1;
              end
            end
            OP_LIST_END: begin
              if (decision_fits) begin
                mode[c] <= MODE_RECOVER;
              end else if (!decision_grows) begin
                mode[c] <= MODE_LOST;
              end
            end
            default: begin
            end
          endcase
        end

        // Append a checked data failure
        if (fail_append & (decision_ctx == c)) begin
          entry_used[c][append_index] <= 1'b1;
          entry_open[c][append_index] <= 1'b1;
          entry_is_p[c][append_index] <= 1'b0;
          entry_position[c][append_index] <= command_position;
          entry_exponent[c][append_index] <= exponent_of(command_position);
          list_count[c] <= list_count[c] + 1'b1;
        end

        // End the slot assignment
        if (list_step & list_last & (decision_ctx == c)) begin
          mode[c] <= MODE_RECOVER;
        end

        // Apply a transition of the decided context
        if (transition_act & (decision_ctx == c)) begin
          case (decision_transition)
            TR_CLOSE_DONE: begin
              close_done_pending[c] <= 1'b0;
              mode[c] <= MODE_IDLE;
            end
            TR_RECOVERY_DONE: begin
              recovery_done_pending[c] <= 1'b0;
              mode[c] <= MODE_IDLE;
            end
            TR_EMIT: begin
              emit_started[c] <= 1'b1;
            end
            TR_LAUNCH: begin
              solve_pending[c] <= 1'b0;
            end
            TR_SYNDROMES: begin
              syndromes_sent[c] <= 1'b1;
              if (held[c]) begin
                mode[c] <= MODE_SOFT;
              end else begin
                mode[c] <= MODE_SOLVE;
                solve_pending[c] <= data_open[c] != '0;
                solve_count[c] <= 2'(data_open[c]);
              end

              // Queue RECOVERY_DONE at once when nothing needs rebuilding
              if (!held[c] & (data_open[c] == '0)) begin
                recovery_done_pending[c] <= 1'b1;
                recovery_done_report[c] <= event_enable[4];
              end
            end
            TR_SOLVE: begin
              if (data_open[c] == '0) begin
                mode[c] <= MODE_IDLE;
              end else begin
                mode[c] <= MODE_SOLVE;
                solve_pending[c] <= 1'b1;
                solve_count[c] <= 2'(data_open[c]);
              end
            end
            default: begin
            end
          endcase
        end
      end

      if (command_apply & (decision_opcode == 4'h8)) begin
        event_enable <= command_enable;
      end
    end
  end

endmodule
