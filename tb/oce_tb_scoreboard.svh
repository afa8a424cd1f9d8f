// Scoreboard of the engine's context table, slots and parities

  localparam int SLOT_FREE = 0;
  localparam int SLOT_ACTIVE = 1;
  localparam int SLOT_RETIRED = 2;
  localparam int SLOT_SOLVED = 3;

  localparam int GROUP_FREE = 0;
  localparam int GROUP_COMMAND = 1;
  localparam int GROUP_WRITE = 2;
  localparam int GROUP_RECOVERY = 3;
  localparam int GROUP_WEST = 4;

  // Bounds of the interface while sts_ready is high. A request for a returning slot gets a pass
  // up to PASS_LAST cycles after the return's first beat, and the slot has retired RETIRE_LAST
  // cycles after its third beat, or RETIRE_REUSED_LAST if the removal that retired it from its
  // previous context still runs. A move that a removal brings is decided MOVE_FIRST to MOVE_LAST
  // cycles after its last beat.
  localparam int PASS_LAST = 3;
  localparam int RETIRE_LAST = 5;
  localparam int RETIRE_REUSED_LAST = 8;
  localparam int MOVE_FIRST = 6;
  localparam int MOVE_LAST = 48;

  // Cycles from a request's first cycle of ldpc_req_valid to the first beat of its answer
  localparam int ANSWER_LAST = 10;

  // Statuses of two events more than this many cycles apart must leave in the order of the events,
  // whichever sources report them. Closer events may still meet in the sources' own pipelines.
  localparam int ORDER_SPACING = 16;

  // Cycles from a removal's last beat to its last write, which no document states. An LLR transfer
  // held at its first beat for a slot lent to that removal does not count as open until then.
  localparam int LENT_WRITE_LAST = 8;

  // Cycles from a removal's first beat to its look-up, and from LIST_END to the completion that it
  // brings, which no document states
  localparam int LOOKUP_BOUND = 32;
  localparam int LIST_END_MOVE_LAST = 48;

  // Statuses ahead of a command, or cycles since sts_ready was last low, from which the command
  // may have waited for room in the four-entry status queue
  localparam int STATUS_ROOM = 4;
  localparam int STATUS_HELD = 8;

  // Largest count of OPEN_RECOVER and CLOSE
  localparam int COUNT_LIMIT = 1024;

  // Context table
  int ctx_mode [4];
  int ctx_count [4];
  bit ctx_added [4][1024];
  int ctx_sectors [4];
  int ctx_decoded [4];
  bit ctx_p_in [4];
  bit ctx_q_in [4];
  bit ctx_list_ended [4];
  bit ctx_complete [4];
  int ctx_fail_count [4];
  int ctx_fail_name [4][8];
  bit ctx_fail_open [4][8];
  int ctx_fail_slot [4][8];
  sector_c ctx_p [4];
  sector_c ctx_q [4];
  sector_job ctx_last_job [4];
  int ctx_rebuild_left [4];
  int ctx_rebuild_total [4];
  track_c ctx_truth [4];

  // Slots
  int slot_state [8];
  int slot_ctx [8];
  bit slot_loaded [8];
  llr_c slot_llr [8];

  int event_enable = 5'h1F;

  // Context whose LIST_END races the return of a listed failure, or -1
  int list_race_ctx = -1;

  // Removal of a slotted sector in flight
  bit race_on [4];
  int race_slot [4];
  int race_before [4];
  sector_c race_p_before [4];
  sector_job race_job [4];
  llr_c race_llr [4];
  bit race_loaded [4];
  bit race_reused [4];

  // Accepted removal of each context, from its first beat until the next one
  sector_job ctx_removal [4];

  // Window after a transition in which STATE may still show the state before it, until the cycle
  // before tw_until. The state before it is ordered ahead of status tw_code, the state after it
  // behind (tw_code -1: no status orders them).
  longint tw_until [4];
  longint tw_from [4];
  bit tw_void [4];
  bit tw_held [4];
  sector_job tw_slot_job [4];
  logic [63:0] tw_old [4];
  logic [63:0] tw_old_mask [4];
  int tw_code [4];
  int tw_count [4];

  // Return whose write moves the context to SOLVE or frees its slots, and the state until then
  sector_job move_job [4];
  bit move_void [4];
  int move_mode [4];
  logic [63:0] move_before [4];
  logic [63:0] move_before_mask [4];

  // Expected outputs
  exp_sector expect_par [$];
  exp_sector expect_rbd [$];
  exp_answer expect_ext [$];
  exp_status expect_sts [$];
  exp_sector parity_log [$];

  // Sectors from the model's files, taken in order by the next emission or solve of a context
  sector_c model_parity [4][$];
  sector_c model_rebuilt [4][$];

  // Last cycle in which sts_ready was low
  longint sts_held_cycle = -1000;

  // Events seen, for the tests to wait on
  int status_seen [256][4];
  int status_arrived [256][4];
  bit pass_running = 1'b0;
  bit llr_open = 1'b0;
  bit answer_open = 1'b0;

  function automatic void sb_reset();
    for (int c = 0; c < 4; c++) begin
      ctx_mode[c] = MODE_IDLE;
      ctx_count[c] = 0;
      ctx_sectors[c] = 0;
      ctx_decoded[c] = 0;
      ctx_p_in[c] = 0;
      ctx_q_in[c] = 0;
      ctx_list_ended[c] = 0;
      ctx_complete[c] = 0;
      ctx_fail_count[c] = 0;
      ctx_rebuild_left[c] = 0;
      ctx_rebuild_total[c] = 0;
      ctx_last_job[c] = null;
      race_on[c] = 0;
      ctx_removal[c] = null;
      tw_until[c] = -1;
      move_job[c] = null;
      for (int p = 0; p < 1024; p++)
        ctx_added[c][p] = 0;
      if (absent(ctx_p[c])) begin
        ctx_p[c] = new();
        ctx_q[c] = new();
      end
      ctx_p[c].clear();
      ctx_q[c].clear();
    end
    for (int s = 0; s < 8; s++) begin
      slot_state[s] = SLOT_FREE;
      slot_ctx[s] = 0;
      slot_loaded[s] = 0;
    end
    event_enable = 5'h1F;
    expect_par.delete();
    expect_rbd.delete();
    expect_ext.delete();
    expect_sts.delete();
    pass_running = 0;
    llr_open = 0;
    answer_open = 0;
  endfunction

  // Status expectations
  function automatic void expect_status(logic [63:0] value, int group, string what,
                                        bit optional = 0, logic [63:0] mask = '1,
                                        bit has_alternate = 0, logic [63:0] alternate = '0);
    exp_status entry = new();
    entry.value = value;
    entry.has_alternate = has_alternate;
    entry.alternate = alternate;
    entry.mask = mask;
    entry.group = group;
    entry.optional = optional;
    entry.what = what;
    entry.pushed_cycle = cyc;
    entry.order_earliest = cyc;
    expect_sts.push_back(entry);
  endfunction

  function automatic bit enabled(int bit_index);
    return event_enable[bit_index];
  endfunction

  function automatic void refuse_command(logic [63:0] word, int reason);
    expect_status(status_word(ST_CMD_REFUSED, int'(word[57:56]), 0, 0, 0,
                              (int'(word[63:60]) << 8) | reason),
                  GROUP_COMMAND, $sformatf("CMD_REFUSED of %h reason %0d", word, reason));
  endfunction

  function automatic int data_failures(int c);
    int total = 0;
    for (int f = 0; f < ctx_fail_count[c]; f++)
      if (ctx_fail_name[c][f] >= 0)
        total++;
    return total;
  endfunction

  // Count the list's data and P entries, returned ones included
  function automatic int list_entries(int c);
    int total = 0;
    for (int f = 0; f < ctx_fail_count[c]; f++)
      if (ctx_fail_name[c][f] != NAME_Q)
        total++;
    return total;
  endfunction

  function automatic bit was_removed(int c, int name);
    if (name == NAME_P)
      return ctx_p_in[c];
    if (name == NAME_Q)
      return ctx_q_in[c];
    return ctx_added[c][name];
  endfunction

  function automatic int find_failure(int c, int name);
    for (int f = 0; f < ctx_fail_count[c]; f++)
      if (ctx_fail_name[c][f] == name)
        return f;
    return -1;
  endfunction

  function automatic bit failure_open(int c, int name);
    int f;
    f = find_failure(c, name);
    if (f < 0)
      return 0;
    return ctx_fail_open[c][f];
  endfunction

  function automatic int open_failures(int c, bit count_q = 0);
    int total = 0;
    for (int f = 0; f < ctx_fail_count[c]; f++)
      if (ctx_fail_open[c][f] && (count_q || ctx_fail_name[c][f] != NAME_Q))
        total++;
    return total;
  endfunction

  function automatic int slot_mask(int c);
    int mask = 0;
    for (int s = 0; s < FAILED_SLOTS; s++)
      if (slot_state[s] == SLOT_ACTIVE && slot_ctx[s] == c)
        mask |= 1 << s;
    return mask;
  endfunction

  // Decide whether the open failures fit the coefficient table
  function automatic bit fits_table(int c);
    int data [$];
    bit p_open = 0;
    bit q_open = 0;
    for (int f = 0; f < ctx_fail_count[c]; f++) begin
      if (!ctx_fail_open[c][f])
        continue;
      if (ctx_fail_name[c][f] == NAME_P)
        p_open = 1;
      else if (ctx_fail_name[c][f] == NAME_Q)
        q_open = 1;
      else
        data.push_back(ctx_fail_name[c][f]);
    end
    if (data.size() == 0)
      return 1;
    if (data.size() == 1)
      return !(p_open && q_open);
    if (data.size() == 2)
      return !p_open && !q_open && weight(data[0]) != weight(data[1]);
    return 0;
  endfunction

  // Make a context fresh and free its slots
  function automatic void open_context(int c, int mode, int count);
    for (int s = 0; s < 8; s++)
      if (slot_ctx[s] == c && (slot_state[s] == SLOT_ACTIVE || slot_state[s] == SLOT_RETIRED))
        slot_state[s] = SLOT_FREE;
    ctx_mode[c] = mode;
    ctx_count[c] = count;
    ctx_sectors[c] = 0;
    ctx_decoded[c] = 0;
    ctx_p_in[c] = 0;
    ctx_q_in[c] = 0;
    ctx_list_ended[c] = 0;
    ctx_complete[c] = 0;
    ctx_fail_count[c] = 0;
    ctx_rebuild_left[c] = 0;
    ctx_rebuild_total[c] = 0;
    ctx_last_job[c] = null;
    race_on[c] = 0;
    ctx_removal[c] = null;
    tw_until[c] = -1;
    move_job[c] = null;
    for (int p = 0; p < 1024; p++)
      ctx_added[c][p] = 0;
    ctx_p[c].clear();
    ctx_q[c].clear();
    drop_queued(c);
  endfunction

  // Drop queued emission and rebuilt sectors of a context that have not begun
  function automatic void drop_queued(int c);
    for (int i = expect_par.size() - 1; i >= 0; i--)
      if (!expect_par[i].started && int'(expect_par[i].tag[11:10]) == c)
        expect_par.delete(i);
    for (int i = expect_rbd.size() - 1; i >= 0; i--)
      if (!expect_rbd[i].started && int'(expect_rbd[i].tag[11:10]) == c)
        expect_rbd.delete(i);
  endfunction

  function automatic void schedule_emission(int c);
    exp_sector p_sector = new();
    exp_sector q_sector = new();
    p_sector.tag = make_tag(KIND_P, c, 0);
    p_sector.data = ctx_p[c].copy();
    p_sector.what = $sformatf("P sector of context %0d", c);
    p_sector.after = ctx_last_job[c];
    q_sector.tag = make_tag(KIND_Q, c, 0);
    q_sector.data = ctx_q[c].copy();
    q_sector.what = $sformatf("Q sector of context %0d", c);
    q_sector.after = ctx_last_job[c];
    q_sector.closes = 1;
    if (model_parity[c].size() >= 2) begin
      p_sector.model = model_parity[c].pop_front();
      q_sector.model = model_parity[c].pop_front();
    end
    expect_par.push_back(p_sector);
    expect_par.push_back(q_sector);
    parity_log.push_back(p_sector);
    parity_log.push_back(q_sector);
  endfunction

  // Coefficients of rebuilt sector i of the remaining data failures
  function automatic void solve_coefficients(int data [$], bit p_open, int i, output logic [7:0] a,
                                             output logic [7:0] b);
    logic [7:0] d;
    if (data.size() == 1 && p_open) begin
      a = 8'h00;
      b = gf_inverse(weight(data[0]));
    end else if (data.size() == 1) begin
      a = 8'h01;
      b = 8'h00;
    end else begin
      d = gf_inverse(weight(data[0]) ^ weight(data[1]));
      b = d;
      a = gf_multiply(weight(data[1]), d);
      if (i == 1)
        a = a ^ 8'h01;
    end
  endfunction

  // Mark the last expected status as an event's, decided from cycle earliest to latest: a command
  // taken after latest leaves behind it. With sts_held, the bounds hold only while sts_ready
  // stays high from earliest on. (latest -1: the event is not seen at a port.)
  function automatic void mark_event(longint earliest, longint latest, bit sts_held = 0);
    if (latest < 0)
      return;
    expect_sts[$].event_status = 1;
    expect_sts[$].earliest = earliest;
    expect_sts[$].latest = latest;
    expect_sts[$].held_voids = sts_held;
    expect_sts[$].held_from = earliest;
    expect_sts[$].order_earliest = earliest;
    expect_sts[$].order_latest = latest;
  endfunction

  // The last cycle in which the event of a status can be decided, for the order across sources
  function automatic longint order_latest_of(exp_status entry);
    if (entry.held_voids && sts_held_cycle >= entry.held_from)
      return FOREVER;
    return entry.order_latest;
  endfunction

  // Queue the rebuilt sectors of the open data failures
  function automatic void enter_solve(int c, longint earliest, longint latest);
    int data [$];
    bit p_open = 0;
    ctx_mode[c] = MODE_SOLVE;
    for (int s = 0; s < FAILED_SLOTS; s++)
      if (slot_state[s] == SLOT_ACTIVE && slot_ctx[s] == c)
        slot_state[s] = SLOT_SOLVED;
    for (int f = 0; f < ctx_fail_count[c]; f++) begin
      if (!ctx_fail_open[c][f])
        continue;
      if (ctx_fail_name[c][f] == NAME_P)
        p_open = 1;
      else if (ctx_fail_name[c][f] >= 0)
        data.push_back(ctx_fail_name[c][f]);
    end
    ctx_rebuild_total[c] = data.size();
    ctx_rebuild_left[c] = data.size();
    if (data.size() == 0) begin
      if (enabled(4)) begin
        expect_status(status_word(ST_RECOVERY_DONE, c, 0, 0, 0, 0), GROUP_FREE,
                      $sformatf("RECOVERY_DONE of context %0d with nothing rebuilt", c));
        mark_event(earliest, latest, 1);
      end
      ctx_mode[c] = MODE_IDLE;
      return;
    end
    foreach (data[i]) begin
      logic [7:0] a;
      logic [7:0] b;
      exp_sector sector = new();
      solve_coefficients(data, p_open, i, a, b);
      sector.tag = make_tag(KIND_DATA, c, data[i]);
      sector.data = combine(a, ctx_p[c], b, ctx_q[c]);
      sector.rebuilt = 1;
      sector.what = $sformatf("rebuilt sector %0d of context %0d (a %h, b %h)", data[i], c, a, b);
      if (present(ctx_truth[c]) && ctx_truth[c].data.exists(data[i])) begin
        sector.truth = ctx_truth[c].data[data[i]];
        if (!sector.data.equals(sector.truth))
          fail($sformatf("scoreboard: %s does not equal the written data", sector.what));
      end
      if (model_rebuilt[c].size() > 0)
        sector.model = model_rebuilt[c].pop_front();
      expect_rbd.push_back(sector);
    end
  endfunction

  // Move on once the syndromes are complete, which is at the end of the removal that completes them
  // or at LIST_END
  function automatic void check_complete(int c, bit at_list_end = 0);
    int good;
    bit slotted;
    logic [63:0] old;
    logic [63:0] old_mask;
    longint earliest;
    longint latest;
    if (ctx_mode[c] != MODE_RECOVER || !ctx_list_ended[c])
      return;
    if (present(ctx_removal[c]))
      if (!ctx_removal[c].done)
        return;
    good = ctx_count[c] - data_failures(c);
    if (ctx_sectors[c] < good)
      return;
    if (!ctx_p_in[c] && find_failure(c, NAME_P) < 0)
      return;
    if (!ctx_q_in[c] && find_failure(c, NAME_Q) < 0)
      return;
    shown_state(c, old, old_mask);
    move_job[c] = null;
    ctx_complete[c] = 1;
    earliest = at_list_end ? cyc : cyc + MOVE_FIRST;
    latest = cyc + (at_list_end ? LIST_END_MOVE_LAST : MOVE_LAST);
    slotted = slot_mask(c) != 0;
    if (slotted) begin
      if (enabled(1)) begin
        expect_status(status_word(ST_SYNDROMES_COMPLETE, c), GROUP_FREE,
                      $sformatf("SYNDROMES_COMPLETE of context %0d", c));
        mark_event(earliest, latest, 1);
      end
      ctx_mode[c] = MODE_SOFT;
      if (fits_table(c))
        enter_solve(c, earliest, latest);
    end else begin
      if (enabled(1)) begin
        expect_status(status_word(ST_SYNDROMES_COMPLETE, c), GROUP_FREE,
                      $sformatf("SYNDROMES_COMPLETE of context %0d before a solve", c));
        mark_event(earliest, latest, 1);
      end
      enter_solve(c, earliest, latest);
    end
    open_window(c, enabled(1) ? ST_SYNDROMES_COMPLETE : -1, old, old_mask, latest + 1 - cyc, 1);
  endfunction

  // A transition of context c has just been applied: a command taken fewer than bound cycles
  // later may still see the state before it, ordered by status code. With sts_held, a low
  // sts_ready within those cycles leaves the window open until the transition's status leaves.
  function automatic void open_window(int c, int code, logic [63:0] old, logic [63:0] old_mask,
                                      int bound, bit sts_held = 0);
    logic [63:0] value;
    logic [63:0] mask;
    tw_old[c] = old;
    tw_old_mask[c] = old_mask;
    tw_code[c] = code;
    tw_count[c] = (code >= 0) ? status_seen[code][c] : 0;
    tw_from[c] = cyc;
    tw_until[c] = cyc + bound;
    tw_void[c] = 0;
    tw_held[c] = sts_held;
    tw_slot_job[c] = null;

    // A STATE not yet sent may be of a command taken in this cycle, or of one that waits for room
    // in the status queue and is decided when room comes, so it may show the new state if it
    // leaves behind the transition's status, and the state after each later transition behind
    // that one's status.
    shown_state(c, value, mask);
    foreach (expect_sts[i])
      if (int'(expect_sts[i].value[63:56]) == ST_STATE && int'(expect_sts[i].value[55:54]) == c
          && (expect_sts[i].may_wait || expect_sts[i].pushed_cycle == cyc)
          && (!expect_sts[i].has_alternate || code >= 0)) begin
        // Keep the form after an earlier ordered transition, and add this one behind it
        if (expect_sts[i].has_alternate && expect_sts[i].after_code >= 0) begin
          expect_sts[i].later_value.push_back(value);
          expect_sts[i].later_mask.push_back(mask & expect_sts[i].mask);
          expect_sts[i].later_code.push_back(code);
          expect_sts[i].later_context.push_back(c);
          expect_sts[i].later_count.push_back(tw_count[c]);
          continue;
        end
        expect_sts[i].has_alternate = 1;
        expect_sts[i].alternate = value;
        expect_sts[i].alternate_mask = mask & expect_sts[i].mask;
        if (code >= 0) begin
          expect_sts[i].after_code = code;
          expect_sts[i].after_context = c;
          expect_sts[i].after_count = tw_count[c];
        end
      end
  endfunction

  function automatic bit window_open(int c);
    if (tw_until[c] < 0)
      return 0;
    if (cyc < tw_until[c])
      return 1;
    if (!tw_void[c])
      return 0;
    return tw_code[c] < 0 || status_seen[tw_code[c]][c] <= tw_count[c];
  endfunction

  // Note a low sts_ready, which lifts the bounds that hold only while it is high
  function automatic void sts_held_now();
    sts_held_cycle = cyc;
    for (int c = 0; c < 4; c++) begin
      if (tw_held[c] && tw_until[c] >= 0 && cyc < tw_until[c])
        tw_void[c] = 1;
      if (present(move_job[c]))
        if (!move_job[c].done || cyc <= move_job[c].last_cycle + MOVE_LAST)
          move_void[c] = 1;
    end
  endfunction

  // Whether the return that moves context c has not yet been written
  function automatic bit move_pending(int c);
    if (absent(move_job[c]))
      return 0;
    if (!move_job[c].done || cyc <= move_job[c].last_cycle + MOVE_LAST
        || (move_void[c] && ctx_mode[c] == move_mode[c]))
      return 1;
    move_job[c] = null;
    return 0;
  endfunction

  // The state that STATE shows once the last look-up has taken effect
  function automatic void shown_state(int c, output logic [63:0] value, output logic [63:0] mask);
    if (move_pending(c)) begin
      value = move_before[c];
      mask = move_before_mask[c];
    end else begin
      state_value(c, value, mask);
    end
  endfunction

  // Answer a QUERY, in a transition's window with the state before it or after it
  function automatic void expect_state(int c, logic [63:0] extra_mask);
    logic [63:0] value;
    logic [63:0] mask;
    logic [63:0] after_move;
    logic [63:0] after_move_mask;
    string what;
    shown_state(c, value, mask);
    mask = mask & ~extra_mask;
    what = $sformatf("STATE of context %0d (mode %0d)", c, int'(value[3:0]));

    // From the last beat of a return that moves the context until it has been written
    if (move_pending(c) && move_job[c].done && !window_open(c)) begin
      state_value(c, after_move, after_move_mask);
      expect_status(value, GROUP_COMMAND,
                    $sformatf("%s, or mode %0d once the return has been written", what,
                              int'(after_move[3:0])), 0, mask, 1, after_move);
      expect_sts[$].alternate_mask = after_move_mask & ~extra_mask;
      note_wait();
      return;
    end
    if (!window_open(c)) begin
      expect_status(value, GROUP_COMMAND, what, 0, mask);
      note_wait();
      return;
    end
    expect_status(tw_old[c], GROUP_COMMAND,
                  $sformatf("%s, or mode %0d before its transition", what, int'(tw_old[c][3:0])), 0,
                  tw_old_mask[c] & ~extra_mask, 1, value);
    expect_sts[$].alternate_mask = mask;
    if (tw_code[c] >= 0) begin
      expect_sts[$].after_code = tw_code[c];
      expect_sts[$].after_context = c;
      expect_sts[$].after_count = tw_count[c];
    end
    note_wait();
  endfunction

  // A command may wait for room in the status queue only while statuses are held at the port
  function automatic void note_wait();
    int ahead;
    ahead = 0;
    foreach (expect_sts[i])
      if (!expect_sts[i].optional)
        ahead++;
    expect_sts[$].may_wait = cyc - sts_held_cycle <= STATUS_HELD || ahead > STATUS_ROOM;
  endfunction

  // The STATE status that the context table gives now, and the fields that are compared
  function automatic void state_value(int c, output logic [63:0] value, output logic [63:0] mask);
    logic [39:0] state;
    int slots;
    state = '0;
    state[3:0] = 4'(ctx_mode[c]);
    state[4] = ctx_p_in[c];
    state[5] = ctx_q_in[c];
    state[6] = ctx_complete[c];
    state[11:8] = 4'(open_failures(c));
    state[12] = failure_open(c, NAME_Q);
    slots = slot_mask(c);
    state[18:13] = 6'(slots);
    state[29:19] = 11'(ctx_count[c]);
    state[39:30] = 10'(ctx_sectors[c] + ctx_decoded[c]);
    mask = '1;
    value = {8'(ST_STATE), 2'(c), 14'b0, state};
  endfunction

  logic [63:0] query_mask = '0;

  // Commands
  function automatic void sb_command(logic [63:0] word);
    int opcode;
    int c;
    int kind;
    int position;
    int count;
    opcode = int'(word[63:60]);
    c = int'(word[57:56]);
    kind = int'(word[53:52]);
    position = int'(word[49:40]);
    count = int'(word[10:0]);
    case (opcode)
      OP_OPEN_WRITE:
        open_context(c, MODE_WRITE, 0);
      OP_CLOSE: begin
        if (ctx_mode[c] != MODE_WRITE) begin
          refuse_command(word, 2);
        end else if (count > COUNT_LIMIT) begin
          refuse_command(word, 7);
        end else begin
          ctx_mode[c] = MODE_CLOSING;
          ctx_count[c] = count;
          if (ctx_sectors[c] == count)
            schedule_emission(c);
          else if (ctx_sectors[c] > count)
            fail($sformatf("bench: CLOSE of context %0d with count %0d below the %0d sectors added",
                           c, count, ctx_sectors[c]));
        end
      end
      OP_OPEN_RECOVER:
        if (count > COUNT_LIMIT)
          refuse_command(word, 7);
        else
          open_context(c, MODE_LISTING, count);

      // Judge a failure in the order 2, 7, 6, 5, 4, 3, counting a returned failure as removed
      OP_FAIL: begin
        int name;
        name = (kind == KIND_P) ? NAME_P : (kind == KIND_Q) ? NAME_Q : position;
        if (ctx_mode[c] != MODE_LISTING)
          refuse_command(word, 2);
        else if (kind == 3)
          refuse_command(word, 7);
        else if (kind == KIND_DATA && position >= ctx_count[c])
          refuse_command(word, 6);
        else if (was_removed(c, name))
          refuse_command(word, 5);
        else if (find_failure(c, name) >= 0)
          refuse_command(word, 4);
        else if (name != NAME_Q && list_entries(c) >= FAILED_SLOTS)
          refuse_command(word, 3);
        else begin
          int f;
          f = ctx_fail_count[c];
          ctx_fail_name[c][f] = name;
          ctx_fail_open[c][f] = 1;
          ctx_fail_slot[c][f] = -1;
          ctx_fail_count[c] = f + 1;
        end
      end
      OP_LIST_END: begin
        if (ctx_mode[c] != MODE_LISTING) begin
          refuse_command(word, 2);
        end else begin
          ctx_list_ended[c] = 1;
          ctx_mode[c] = MODE_RECOVER;

          // Leave a racing LIST_END's slots to its test, which takes either order
          if (!fits_table(c) && c != list_race_ctx) begin
            int needed;
            int free_slots [$];
            needed = open_failures(c);
            for (int s = 0; s < FAILED_SLOTS; s++)
              if (slot_state[s] != SLOT_ACTIVE)
                free_slots.push_back(s);
            if (free_slots.size() < needed) begin
              expect_status(status_word(ST_NOT_RECOVERABLE, c, 0, 0, 0, needed), GROUP_COMMAND,
                            $sformatf("NOT_RECOVERABLE of context %0d", c));
              ctx_mode[c] = MODE_LOST;
            end else begin
              int next = 0;
              for (int f = 0; f < ctx_fail_count[c]; f++) begin
                int name;
                int s;
                name = ctx_fail_name[c][f];
                if (name == NAME_Q)
                  continue;
                s = free_slots[next];
                next++;
                ctx_fail_slot[c][f] = s;
                slot_state[s] = SLOT_ACTIVE;
                slot_ctx[s] = c;
                slot_loaded[s] = 0;
                if (enabled(2))
                  expect_status(status_word(ST_SLOT_ASSIGNED, c, name_kind(name),
                                            name_position(name), s),
                                GROUP_COMMAND,
                                $sformatf("SLOT_ASSIGNED of %s in context %0d to slot %0d",
                                          name_text(name), c, s));
              end
            end
          end
          check_complete(c, 1);
        end
      end
      OP_RELEASE: begin
        for (int s = 0; s < 8; s++)
          if (slot_ctx[s] == c && (slot_state[s] == SLOT_ACTIVE || slot_state[s] == SLOT_RETIRED))
            slot_state[s] = SLOT_FREE;
        ctx_mode[c] = MODE_IDLE;
        race_on[c] = 0;
        drop_queued(c);
      end
      OP_QUERY:
        expect_state(c, query_mask);
      OP_CONFIG:
        event_enable = int'(word[4:0]);
      default:
        refuse_command(word, 1);
    endcase
  endfunction

  // A write-path sector's first beat
  function automatic void sb_write_sector(sector_job job);
    int kind;
    int c;
    int position;
    int reason;
    bit late;
    kind = int'(job.tag[13:12]);
    c = int'(job.tag[11:10]);
    position = int'(job.tag[9:0]);
    reason = 0;
    if (kind != KIND_DATA)
      reason = 4;
    else if (ctx_mode[c] != MODE_WRITE && ctx_mode[c] != MODE_CLOSING)
      reason = 2;
    else if (ctx_added[c][position])
      reason = 1;
    else if (ctx_mode[c] == MODE_CLOSING && ctx_sectors[c] >= ctx_count[c])
      reason = 5;
    if (job.framing != 0)
      expect_status(status_word(ST_FRAMING, c, kind, position), GROUP_WRITE,
                    $sformatf("FRAMING of write sector %0d context %0d", position, c));
    if (reason != 0) begin
      late = ctx_mode[c] == MODE_CLOSING && ctx_sectors[c] >= ctx_count[c]
             && (reason == 1 || reason == 5);
      expect_status(status_word(ST_ADD_REFUSED, c, kind, position, 0, reason), GROUP_WRITE,
                    $sformatf("ADD_REFUSED of write sector kind %0d position %0d context %0d reason %0d",
                              kind, position, c, reason), 0, '1, late,
                    status_word(ST_ADD_REFUSED, c, kind, position, 0, 2));

      // Expect reason 2 only once CLOSE_DONE has returned the context to IDLE, and the other before
      if (late && enabled(0)) begin
        expect_sts[$].after_code = ST_CLOSE_DONE;
        expect_sts[$].after_context = c;
        expect_sts[$].after_count = status_seen[ST_CLOSE_DONE][c];
      end
      return;
    end
    ctx_added[c][position] = 1;
    ctx_sectors[c]++;
    ctx_last_job[c] = job;
    for (int k = 0; k < SECTOR_BEATS; k++) begin
      ctx_p[c].b[k] = ctx_p[c].b[k] ^ job.data.b[k];
      ctx_q[c].b[k] = ctx_q[c].b[k] ^ scale_beat(job.data.b[k], weight(position));
    end
    if (ctx_mode[c] == MODE_CLOSING && ctx_sectors[c] == ctx_count[c])
      schedule_emission(c);
  endfunction

  // A recovery sector's first beat
  function automatic void sb_recovery_sector(sector_job job);
    int kind;
    int c;
    int position;
    int reason;
    int name;
    int f;
    bit plain_return;
    logic [63:0] pre_state;
    logic [63:0] pre_mask;
    kind = int'(job.tag[13:12]);
    c = int'(job.tag[11:10]);
    position = int'(job.tag[9:0]);
    name = (kind == KIND_P) ? NAME_P : (kind == KIND_Q) ? NAME_Q : position;
    reason = 0;
    if (kind == 3)
      reason = 4;
    else if (ctx_mode[c] != MODE_LISTING && ctx_mode[c] != MODE_RECOVER && ctx_mode[c] != MODE_SOFT)
      reason = 2;
    else if (kind == KIND_DATA && position >= ctx_count[c])
      reason = 3;
    else if ((kind == KIND_DATA && ctx_added[c][position]) || (kind == KIND_P && ctx_p_in[c])
             || (kind == KIND_Q && ctx_q_in[c]))
      reason = 1;
    if (job.framing != 0)
      expect_status(status_word(ST_FRAMING, c, kind, position), GROUP_RECOVERY,
                    $sformatf("FRAMING of recovery sector %s context %0d", name_text(name), c));
    if (reason != 0) begin
      expect_status(status_word(ST_ADD_REFUSED, c, kind, position, 0, reason), GROUP_RECOVERY,
                    $sformatf("ADD_REFUSED of recovery sector %s context %0d reason %0d",
                              name_text(name), c, reason));
      return;
    end

    // The look-up takes effect a few cycles after the first beat: a command taken within its bound
    // may see the state before it, ahead of SLOT_RETIRED if the removal retires
    shown_state(c, pre_state, pre_mask);

    // Close a returned failure that holds no active slot without a retirement
    f = find_failure(c, name);
    plain_return = 0;
    if (f >= 0 && !ctx_fail_open[c][f]) begin
      fail($sformatf("bench: failed sector %s of context %0d returned twice", name_text(name), c));
      return;
    end
    if (f >= 0 && (ctx_fail_slot[c][f] < 0 || slot_state[ctx_fail_slot[c][f]] != SLOT_ACTIVE
                   || slot_ctx[ctx_fail_slot[c][f]] != c)) begin
      ctx_fail_open[c][f] = 0;
      plain_return = 1;
      f = -1;
    end

    ctx_removal[c] = job;
    if (f >= 0)
      begin_retirement(c, f, job);

    if (kind == KIND_DATA) begin
      ctx_added[c][position] = 1;
      for (int k = 0; k < SECTOR_BEATS; k++) begin
        ctx_p[c].b[k] = ctx_p[c].b[k] ^ job.data.b[k];
        ctx_q[c].b[k] = ctx_q[c].b[k] ^ scale_beat(job.data.b[k], weight(position));
      end
    end else if (kind == KIND_P) begin
      ctx_p_in[c] = 1;
      for (int k = 0; k < SECTOR_BEATS; k++)
        ctx_p[c].b[k] = ctx_p[c].b[k] ^ job.data.b[k];
    end else begin
      ctx_q_in[c] = 1;
      for (int k = 0; k < SECTOR_BEATS; k++)
        ctx_q[c].b[k] = ctx_q[c].b[k] ^ job.data.b[k];
    end

    if (f >= 0) begin
      if (kind == KIND_DATA)
        ctx_decoded[c]++;
      finish_retirement(c, f);
    end else if (plain_return) begin
      if (kind == KIND_DATA)
        ctx_decoded[c]++;
      if (ctx_mode[c] == MODE_SOFT && fits_table(c))
        solve_after_return(c);
      else if (ctx_mode[c] == MODE_RECOVER && fits_table(c))
        free_for_solve(c);
    end else if (kind == KIND_DATA) begin
      ctx_sectors[c]++;
    end
    open_window(c, (f >= 0 && enabled(3)) ? ST_SLOT_RETIRED : -1, pre_state, pre_mask,
                LOOKUP_BOUND);
    if (f >= 0)
      tw_slot_job[c] = job;
  endfunction

  // A recovery sector's last beat: a removal that completes the syndromes takes effect at its end
  function automatic void sb_recovery_end(sector_job job);
    int c;
    c = int'(job.tag[11:10]);
    if (ctx_removal[c] == job)
      check_complete(c);
  endfunction

  // A return in SOFT leaves failures that fit the table: STATE reads SOFT until the return has
  // been written and SOLVE from then on, and no status orders the move
  function automatic void solve_after_return(int c);
    hold_until_written(c);
    enter_solve(c, -1, -1);
    move_mode[c] = ctx_mode[c];
  endfunction

  function automatic void hold_until_written(int c);
    move_job[c] = ctx_removal[c];
    move_void[c] = 0;
    state_value(c, move_before[c], move_before_mask[c]);
  endfunction

  // Whether a retiring slot is refused to a request taken now: from RETIRE_LAST cycles after the
  // return's third beat on (RETIRE_REUSED_LAST if the slot's previous removal still ran), a pass
  // up to PASS_LAST cycles after its first beat, either in between or while sts_ready was low
  function automatic bit retired_for_requests(int c);
    sector_job job;
    job = race_job[c];
    if (cyc <= job.first_cycle + PASS_LAST)
      return 0;
    if (job.third_cycle == 0 || sts_held_cycle >= job.first_cycle)
      return 0;
    return cyc >= job.third_cycle + (race_reused[c] ? RETIRE_REUSED_LAST : RETIRE_LAST);
  endfunction

  // A return's third beat: a QUERY taken from the cycle before it on no longer shows the slot,
  // and SLOT_RETIRED leaves ahead of its status
  function automatic void sb_third_beat(sector_job job);
    int c;
    logic [63:0] slots;
    logic [63:0] now;
    logic [63:0] now_mask;
    c = int'(job.tag[11:10]);
    if (!race_on[c] || race_job[c] != job || sts_held_cycle >= job.first_cycle)
      return;
    slots = 64'h3F << 13;
    foreach (expect_sts[i]) begin
      if (int'(expect_sts[i].value[63:56]) == ST_SLOT_RETIRED && expect_sts[i].event_status
          && int'(expect_sts[i].value[55:54]) == c
          && expect_sts[i].pushed_cycle == job.first_cycle) begin
        expect_sts[i].latest = cyc - 2;
        expect_sts[i].order_latest = cyc + (race_reused[c] ? RETIRE_REUSED_LAST : RETIRE_LAST);
      end
      if (int'(expect_sts[i].value[63:56]) == ST_STATE && int'(expect_sts[i].value[55:54]) == c
          && expect_sts[i].pushed_cycle >= cyc - 1 && expect_sts[i].has_alternate)
        expect_sts[i].value = (expect_sts[i].value & ~slots) | (expect_sts[i].alternate & slots);
    end
    shown_state(c, now, now_mask);
    if (tw_slot_job[c] == job)
      tw_old[c] = (tw_old[c] & ~slots) | (now & slots);
  endfunction

  // Retire a slot and note the removal that a pass may race
  function automatic void begin_retirement(int c, int f, sector_job job);
    int s;
    s = ctx_fail_slot[c][f];
    // A removal that follows the last one's last beat replaces it: no request is placed between
    if (race_on[c])
      if (!race_job[c].done)
        fail($sformatf("bench: two slotted removals of context %0d overlap", c));
    race_reused[c] = 0;
    for (int k = 0; k < 4; k++)
      if (k != c && race_on[k] && race_slot[k] == s)
        if (!race_job[k].done || cyc <= race_job[k].last_cycle + MOVE_LAST)
          race_reused[c] = 1;
    race_on[c] = 1;
    race_slot[c] = s;
    race_before[c] = slot_mask(c);
    race_p_before[c] = ctx_p[c].copy();
    race_job[c] = job;
    race_llr[c] = slot_llr[s];
    race_loaded[c] = slot_loaded[s];
    ctx_fail_open[c][f] = 0;
    slot_state[s] = SLOT_RETIRED;
    if (enabled(3)) begin
      expect_status(status_word(ST_SLOT_RETIRED, c, name_kind(ctx_fail_name[c][f]),
                                name_position(ctx_fail_name[c][f]), s),
                    GROUP_RECOVERY,
                    $sformatf("SLOT_RETIRED of %s in context %0d slot %0d",
                              name_text(ctx_fail_name[c][f]), c, s));
      mark_event(cyc, FOREVER, 1);
    end
  endfunction

  function automatic void finish_retirement(int c, int f);
    int s;
    s = ctx_fail_slot[c][f];
    // A pass already running on the context may now see either value
    foreach (expect_ext[i]) begin
      exp_answer answer = expect_ext[i];
      if (answer.error || answer.context_id != c || answer.done)
        continue;
      if (answer.either) begin
        fail($sformatf("bench: a second slotted removal of context %0d overlaps one pass", c));
        continue;
      end
      // The target's own removal changes only the syndrome the pass reads
      answer.without_slot = compute_answer(ctx_p[c], answer.others & ~(1 << s));
      answer.either = 1;
    end
    if (ctx_mode[c] == MODE_SOFT && fits_table(c))
      solve_after_return(c);
    else if (ctx_mode[c] == MODE_RECOVER && fits_table(c))
      free_for_solve(c);
  endfunction

  // Free a context's slots once its failures fit the table, complete or not, when the return has
  // been written
  function automatic void free_for_solve(int c);
    hold_until_written(c);
    move_mode[c] = ctx_mode[c];
    for (int k = 0; k < FAILED_SLOTS; k++)
      if (slot_state[k] == SLOT_ACTIVE && slot_ctx[k] == c)
        slot_state[k] = SLOT_SOLVED;
  endfunction

  // Build an answer from a syndrome and a set of slots, slot kept_slot with the LLRs it held when
  // its removal began
  function automatic llr_c compute_answer(sector_c syndrome, int others, int kept_slot = -1,
                                          llr_c kept_llr = null, bit kept_loaded = 0);
    llr_c result = new();
    llr_beat_t inputs [$];
    bit erase;
    bit loaded [FAILED_SLOTS];
    llr_c stored [FAILED_SLOTS];
    erase = 0;
    for (int s = 0; s < FAILED_SLOTS; s++) begin
      loaded[s] = (s == kept_slot) ? kept_loaded : slot_loaded[s];
      stored[s] = (s == kept_slot) ? kept_llr : slot_llr[s];
      if (others[s] && !loaded[s])
        erase = 1;
    end
    for (int m = 0; m < LLR_BEATS; m++) begin
      inputs.delete();
      for (int s = 0; s < FAILED_SLOTS; s++)
        if (others[s] && loaded[s])
          inputs.push_back(stored[s].b[m]);
      result.b[m] = min_sum_beat(syndrome.b[m >> 1], m & 1, inputs, erase);
    end
    return result;
  endfunction

  // LLR transfer's first beat
  // LLR_REFUSED comes at the first beat, LLR_FRAMING at the last
  function automatic void sb_llr(llr_job job);
    if (job.slot < FAILED_SLOTS && slot_state[job.slot] == SLOT_ACTIVE) begin
      slot_llr[job.slot] = job.data;
      slot_loaded[job.slot] = 1;

      // Note a slot still lent to the removal that retired it from another context
      for (int k = 0; k < 4; k++)
        if (k != slot_ctx[job.slot] && race_on[k] && race_slot[k] == job.slot
            && (!race_job[k].done || cyc <= race_job[k].last_cycle + LENT_WRITE_LAST))
          job.lent_removal = race_job[k];
    end else begin
      expect_status(status_word(ST_LLR_REFUSED, 0, 0, 0, job.slot), GROUP_WEST,
                    $sformatf("LLR_REFUSED of slot %0d", job.slot));
    end
    if (job.framing != 0)
      expect_status(status_word(ST_LLR_FRAMING, 0, 0, 0, job.slot), GROUP_WEST,
                    $sformatf("LLR_FRAMING of slot %0d", job.slot));
  endfunction

  function automatic exp_answer refuse_request(req_job job, int reason);
    exp_answer answer = new();
    answer.error = 1;
    answer.reason = reason;
    answer.slot = job.slot;
    answer.context_id = -1;
    answer.request = job;
    expect_status(status_word(ST_PASS_REFUSED, 0, 0, 0, job.slot, reason), GROUP_WEST,
                  $sformatf("PASS_REFUSED of slot %0d reason %0d", job.slot, reason));
    expect_sts[$].order_latest = cyc + ANSWER_LAST;
    return answer;
  endfunction

  // Request taken
  function automatic void sb_request(req_job job);
    exp_answer answer;
    int s;
    int c;
    s = job.slot;
    c = -1;
    for (int k = 0; k < 4; k++) begin
      if (!race_on[k])
        continue;
      if (race_job[k].done && cyc > race_job[k].last_cycle + MOVE_LAST) begin
        race_on[k] = 0;
        continue;
      end
      if (s < FAILED_SLOTS && race_before[k][s]
          && !(slot_state[s] == SLOT_ACTIVE && slot_ctx[s] != k))
        c = k;
    end

    // From a slotted removal's first beat until it has been written, each beat of a pass of the
    // context is the value with the retiring slot (and the syndrome before the removal) or the
    // value without it (and the syndrome after). The retiring slot itself is still a pass of its
    // own target until the retirement has taken effect, and refused from then on.
    if (c >= 0 && s == race_slot[c]) begin
      if (!retired_for_requests(c)) begin
        answer = new();
        answer.slot = s;
        answer.context_id = c;
        answer.others = race_before[c] & ~(1 << s);
        answer.with_slot = compute_answer(race_p_before[c], answer.others);
        answer.without_slot = compute_answer(ctx_p[c], answer.others);
        answer.either = 1;
        expect_status(status_word(ST_PASS_REFUSED, 0, 0, 0, s, 2), GROUP_WEST,
                      $sformatf("PASS_REFUSED of slot %0d reason 2, or a pass", s), 1);
        expect_sts[$].order_latest = cyc + ANSWER_LAST;
        answer.refusal = expect_sts[$];
      end else begin
        answer = refuse_request(job, 2);
      end
    end else if (c >= 0) begin
      answer = new();
      answer.slot = s;
      answer.context_id = c;
      answer.others = race_before[c] & ~(1 << s);
      answer.with_slot = compute_answer(race_p_before[c], answer.others, race_slot[c], race_llr[c],
                                        race_loaded[c]);
      answer.without_slot = compute_answer(ctx_p[c], answer.others & ~(1 << race_slot[c]));
      answer.either = 1;

      // A removal that leaves failures that fit the table moves the context to erasure solve once
      // it has been written, so a request taken after its last beat may meet the move
      if (ctx_mode[c] == MODE_SOLVE && slot_state[s] == SLOT_SOLVED && race_job[c].done
          && cyc > race_job[c].last_cycle) begin
        expect_status(status_word(ST_PASS_REFUSED, 0, 0, 0, s, 3), GROUP_WEST,
                      $sformatf("PASS_REFUSED of slot %0d reason 3, or a pass", s), 1);
        expect_sts[$].order_latest = cyc + ANSWER_LAST;
        answer.refusal = expect_sts[$];
      end
    end else if (s >= FAILED_SLOTS || slot_state[s] == SLOT_FREE || slot_state[s] == SLOT_RETIRED) begin
      answer = refuse_request(job, 2);
    end else if (slot_state[s] == SLOT_SOLVED) begin
      answer = refuse_request(job, 3);
    end else if (ctx_mode[slot_ctx[s]] != MODE_SOFT) begin
      answer = refuse_request(job, 1);
    end else begin
      c = slot_ctx[s];
      answer = new();
      answer.slot = s;
      answer.context_id = c;
      answer.others = slot_mask(c) & ~(1 << s);
      answer.with_slot = compute_answer(ctx_p[c], answer.others);
    end
    answer.request = job;
    answer.model = job.model;
    answer.model_alternate = job.model_alternate;
    job.answer = answer;
    expect_ext.push_back(answer);
  endfunction

  // Output events that change the context table
  function automatic void sb_parity_done(exp_sector sector);
    int c;
    logic [63:0] old;
    logic [63:0] old_mask;
    c = int'(sector.tag[11:10]);
    if (!sector.closes)
      return;
    state_value(c, old, old_mask);
    if (enabled(0)) begin
      expect_status(status_word(ST_CLOSE_DONE, c), GROUP_FREE,
                    $sformatf("CLOSE_DONE of context %0d", c));
      mark_event(cyc, cyc);
    end
    ctx_mode[c] = MODE_IDLE;
    open_window(c, enabled(0) ? ST_CLOSE_DONE : -1, old, old_mask, 0);
  endfunction

  function automatic void sb_rebuilt_done(exp_sector sector);
    int c;
    logic [63:0] old;
    logic [63:0] old_mask;
    c = int'(sector.tag[11:10]);
    ctx_rebuild_left[c]--;
    if (ctx_rebuild_left[c] == 0) begin
      state_value(c, old, old_mask);
      if (enabled(4)) begin
        expect_status(status_word(ST_RECOVERY_DONE, c, 0, 0, 0, ctx_rebuild_total[c]), GROUP_FREE,
                      $sformatf("RECOVERY_DONE of context %0d", c));
        mark_event(cyc, cyc);
      end
      ctx_mode[c] = MODE_IDLE;
      open_window(c, enabled(4) ? ST_RECOVERY_DONE : -1, old, old_mask, 0);
    end
  endfunction
