// Transitions of the context table under command traffic, and STATE bit 6, cases of
// +test=ordering

  bit traffic_on = 0;

  // A command that the traffic sends in its place once its hold_until has come
  cmd_job traffic_insert;

  // Offer a QUERY every gap cycles (1: in every cycle) while traffic_on is set, of context
  // other, and of context self every fourth time
  task automatic command_traffic(int gap, int other, int self);
    longint next_hold;
    int n;
    next_hold = cyc;
    n = 0;
    while (traffic_on) begin
      bit insert_now;
      insert_now = 0;
      if (present(traffic_insert))
        insert_now = cyc + 2 >= traffic_insert.hold_until;
      if (insert_now) begin
        traffic_insert.hold_until = 0;
        cmd_queue.push_back(traffic_insert);
        traffic_insert = null;
      end else if (cmd_queue.size() < 2) begin
        cmd_job job;
        job = queue_command(command_word(OP_QUERY, (n % 4 == 3) ? self : other));
        job.hold_until = (next_hold > cyc) ? next_hold : cyc;
        next_hold = job.hold_until + gap;
        n++;
      end else begin
        @(negedge clk);
      end
    end
  endtask

  task automatic traffic_start(int gap, int other, int self);
    traffic_on = 1;
    fork
      command_traffic(gap, other, self);
    join_none
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
    `WAIT_FOR(cmd_queue.size() == 0 && absent(cmd_current), "the command traffic to end", 2000)
  endtask

  // Cycles from the count's last sector to the P sector's first beat, and from a return that
  // leaves failures that fit the table to the first rebuilt beat, which no document states
  localparam int EMISSION_START = 32;
  localparam int SOLVE_START = 64;

  // Wait at most bound cycles for a condition that a transition brings
  `define WITHIN_BOUND(condition, what, bound) \
    begin \
      int bound_waited; \
      bound_waited = 0; \
      while (!(condition) && bound_waited <= (bound)) begin \
        @(negedge clk); \
        bound_waited++; \
      end \
      if (!(condition)) \
        fail($sformatf("%s: not within %0d cycles", what, bound)); \
      else \
        note($sformatf("%s after %0d cycles", what, bound_waited)); \
    end

  // Emission, completion and the move to SOLVE under a command every gap cycles
  task automatic event_order_traffic(int gap);
    track_c written;
    track_c recovered;
    sector_job last;
    int previous;
    phase($sformatf("emission of context 1 with a QUERY every %0d cycles", gap));
    written = new(401 + gap, 1, 2);
    open_write(1);
    last = write_track(1, written, 0, 1);
    close_track(1, 2);
    traffic_start(gap, 2, 1);
    wait_sector(last, "the two sectors of context 1");
    `WITHIN_BOUND(fmt_par_valid === 1'b1, "the P sector after the count's last sector",
                  EMISSION_START)
    previous = status_seen[ST_CLOSE_DONE][1];
    wait_status(ST_CLOSE_DONE, 1, previous, "CLOSE_DONE of context 1", 3000);
    traffic_stop();
    drain("emission under command traffic");

    phase($sformatf("completion and the move to SOLVE in context 3 with a QUERY every %0d cycles",
                    gap));
    recovered = new(411 + gap, 3, 6);
    begin_recovery(3, recovered, '{1, 2, 3});
    previous = status_seen[ST_SYNDROMES_COMPLETE][3];
    traffic_start(gap, 0, 3);
    last = stream_good(3, recovered, '{1, 2, 3});
    wait_sector(last, "the good sectors of context 3");
    `WITHIN_BOUND(status_seen[ST_SYNDROMES_COMPLETE][3] > previous,
                  "SYNDROMES_COMPLETE after the last good removal", MOVE_LAST + STATUS_ROOM)
    tick(20);
    last = recovery_sector(3, 1, recovered.data[1]);
    wait_sector(last, "the decoded sector 1");
    `WITHIN_BOUND(bm_rbd_valid === 1'b1, "the first rebuilt sector after the return that leaves a solve",
                  SOLVE_START)
    previous = status_seen[ST_RECOVERY_DONE][3];
    wait_status(ST_RECOVERY_DONE, 3, previous, "RECOVERY_DONE of context 3", 3000);
    traffic_stop();
    case_end("transitions under command traffic");
  endtask

  // 24 QUERY commands wait for room in the full status queue across an event, which must leave
  // ahead of every command taken after it
  task automatic queue_queries(int count, int c, int other);
    for (int i = 0; i < count; i++)
      void'(queue_command(command_word(OP_QUERY, (i % 2 == 0) ? c : other)));
  endtask

  task automatic event_order_full_queue();
    track_c written;
    track_c recovered;
    sector_job last;
    int previous;

    phase("emission while commands wait for room in the status queue");
    written = new(420, 0, 2);
    open_write(0);
    last = write_track(0, written, 0, 1);
    close_track(0, 2);
    force_low[PORT_STS] = 1;
    queue_queries(24, 1, 2);
    wait_sector(last, "the two sectors of context 0");
    `WITHIN_BOUND(fmt_par_valid === 1'b1, "the P sector after the count's last sector",
                  EMISSION_START)
    `WAIT_FOR(ctx_mode[0] == MODE_IDLE, "the Q sector's last beat", 1000)
    tick(600);
    force_low[PORT_STS] = 0;
    case_end("emission while commands wait");

    phase("CLOSE_DONE while commands wait for room in the status queue");
    written = new(421, 0, 2);
    open_write(0);
    void'(write_track(0, written, 0, 1));
    close_track(0, 2);
    `WAIT_FOR(fmt_par_valid === 1'b1, "the P sector", 1000)
    force_low[PORT_STS] = 1;
    queue_queries(24, 0, 1);
    `WAIT_FOR(ctx_mode[0] == MODE_IDLE, "the Q sector's last beat", 1000)
    tick(600);
    force_low[PORT_STS] = 0;
    case_end("CLOSE_DONE after a full status queue");

    phase("RECOVERY_DONE while commands wait for room in the status queue");
    recovered = new(422, 1, 5);
    begin_recovery(1, recovered, '{2});
    void'(stream_good(1, recovered, '{2}));
    `WAIT_FOR(bm_rbd_valid === 1'b1, "the rebuilt sector", 2000)
    force_low[PORT_STS] = 1;
    queue_queries(24, 1, 0);
    `WAIT_FOR(ctx_mode[1] == MODE_IDLE, "the last rebuilt beat", 1000)
    tick(600);
    force_low[PORT_STS] = 0;
    case_end("RECOVERY_DONE after a full status queue");

    phase("SYNDROMES_COMPLETE while commands wait for room in the status queue");
    recovered = new(423, 2, 6);
    begin_recovery(2, recovered, '{1, 2, 3});
    last = stream_good(2, recovered, '{1, 2, 3});
    `WAIT_FOR(last.started, "the last good removal", 3000)

    // Past its look-up, so that every command that waits sees its counts
    tick(LOOKUP_BOUND + 8);
    force_low[PORT_STS] = 1;
    queue_queries(24, 2, 3);
    wait_sector(last, "the last good removal");
    tick(600);
    force_low[PORT_STS] = 0;
    case_end("SYNDROMES_COMPLETE after a full status queue");
  endtask

  // CLOSE_DONE of context 2 and then of context 0 while both wait for room in the status queue
  task automatic event_order_cross_context();
    track_c high;
    track_c low;
    sector_job last;
    phase("CLOSE_DONE of context 2, then of context 0, with the status queue full");
    high = new(441, 2, 1);
    low = new(442, 0, 1);
    open_write(2);
    open_write(0);
    close_track(2, 1);
    close_track(0, 1);

    // Fill the status queue with answers of idle contexts
    force_low[PORT_STS] = 1;
    queue_queries(6, 1, 3);
    `WAIT_FOR(cmd_valid === 1'b1 && cmd_ready === 1'b0, "the status queue to fill", 200)

    last = write_sector(2, 0, high.data[0]);
    wait_sector(last, "the sector of context 2");
    `WAIT_FOR(ctx_mode[2] == MODE_IDLE, "the Q sector's last beat of context 2", 1000)
    tick(8);
    last = write_sector(0, 0, low.data[0]);
    wait_sector(last, "the sector of context 0");
    `WAIT_FOR(ctx_mode[0] == MODE_IDLE, "the Q sector's last beat of context 0", 1000)
    tick(40);
    force_low[PORT_STS] = 0;
    case_end("CLOSE_DONE of two contexts after a full status queue");
  endtask

  // Fill the output register and the four queue entries with answers of idle contexts
  task automatic fill_status_queue(int first, int second);
    force_low[PORT_STS] = 1;
    queue_queries(5, first, second);
    `WAIT_FOR(cmd_queue.size() == 0 && absent(cmd_current), "the status queue to fill", 200)
    tick(8);
  endtask

  // CLOSE_DONE waits in the full status queue while a later event of another source reports
  task automatic event_order_status_order();
    track_c written;
    track_c held;
    sector_job returned;
    llr_job refused;

    phase("CLOSE_DONE of context 0, then SLOT_RETIRED of context 1 60 cycles later, with the status queue full");
    held = new(477, 1, 6);
    soft_setup(1, held, '{1, 2, 3, NAME_Q}, '{0, 1, 2});
    written = new(478, 0, 1);
    open_write(0);
    close_track(0, 1);
    fill_status_queue(2, 3);
    void'(write_sector(0, 0, written.data[0]));
    `WAIT_FOR(ctx_mode[0] == MODE_IDLE, "the Q sector's last beat of context 0", 1000)
    tick(60);
    returned = recovery_sector(1, 3, held.data[3]);
    tick(300);
    force_low[PORT_STS] = 0;
    wait_sector(returned, "the return of slot 2");
    case_end("CLOSE_DONE and a later SLOT_RETIRED after a full status queue");

    phase("CLOSE_DONE of context 3, then LLR_REFUSED of slot 6 60 cycles later, with the status queue full");
    written = new(479, 3, 1);
    open_write(3);
    close_track(3, 1);
    fill_status_queue(0, 1);
    void'(write_sector(3, 0, written.data[0]));
    `WAIT_FOR(ctx_mode[3] == MODE_IDLE, "the Q sector's last beat of context 3", 1000)
    tick(60);
    refused = queue_llr(6, written, 0, 1);
    tick(300);
    force_low[PORT_STS] = 0;
    wait_sector_llr(refused);
    case_end("CLOSE_DONE and a later LLR_REFUSED after a full status queue");
  endtask

  // STATE in every cycle through a return that leaves failures that fit the table: SOFT until the
  // return has been written, SOLVE from then on
  task automatic event_order_solve_move();
    track_c track;
    sector_job returned;
    phase("STATE through a return in context 1 that leaves a solve");
    track = new(443, 1, 6);
    soft_setup(1, track, '{1, 2, NAME_P}, '{0, 1, 2});
    returned = recovery_sector(1, 2, track.data[2]);
    query_through(returned, 1);
    case_end("STATE through a return that leaves a solve");
  endtask

  // QUERY in every cycle from a removal's first beat to 40 cycles after its last, with command
  // insert sent offset cycles after that first beat
  task automatic query_through(sector_job job, int c, cmd_job insert = null, int offset = 0);
    `WAIT_FOR(recovery_current == job || job.started, "the last good removal", 4000)
    if (present(insert)) begin
      traffic_insert = insert;
      insert.hold_until = cyc + 1 + offset;
    end
    traffic_start(1, c, c);
    `WAIT_FOR(job.done, "the last good removal", 400)
    tick(MOVE_LAST + 8);
    traffic_stop();
  endtask

  // STATE bit 6: 0 in RECOVER, set with the move out of it, kept until the next open
  task automatic event_order_state_bit6();
    track_c track;
    sector_job last;
    cmd_job list_end;
    int previous;

    phase("STATE after RECOVERY_DONE of one data failure");
    track = new(431, 0, 4);
    begin_recovery(0, track, '{2});
    previous = status_seen[ST_RECOVERY_DONE][0];
    last = stream_good(0, track, '{2});
    query_through(last, 0);
    wait_status(ST_RECOVERY_DONE, 0, previous, "RECOVERY_DONE of context 0");
    tick(4);
    query(0);
    case_end("STATE after RECOVERY_DONE");

    phase("STATE through the last good removal into SOFT, and after RELEASE");
    track = new(432, 1, 6);
    begin_recovery(1, track, '{1, 2, 3});
    previous = status_seen[ST_SYNDROMES_COMPLETE][1];
    last = stream_good(1, track, '{1, 2, 3});
    query_through(last, 1);
    wait_status(ST_SYNDROMES_COMPLETE, 1, previous, "SYNDROMES_COMPLETE of context 1", 3000);
    command(command_word(OP_RELEASE, 1));
    query(1);
    case_end("STATE after RELEASE of a SOFT context");

    phase("LIST_END during the last good removal, one data failure");
    track = new(433, 2, 4);
    ctx_truth[2] = track;
    command(command_word(OP_OPEN_RECOVER, 2, 0, 0, track.count));
    command(fail_command(2, 2));
    last = stream_good(2, track, '{2});
    list_end = new();
    list_end.word = command_word(OP_LIST_END, 2);
    query_through(last, 2, list_end, 20);
    drain("the solve of context 2");
    query(2);
    case_end("LIST_END during the last good removal");

    phase("LIST_END during the last good removal, three data failures");
    track = new(434, 3, 6);
    ctx_truth[3] = track;
    command(command_word(OP_OPEN_RECOVER, 3, 0, 0, track.count));
    for (int position = 1; position <= 3; position++)
      command(fail_command(3, position));
    last = stream_good(3, track, '{1, 2, 3});
    list_end = new();
    list_end.word = command_word(OP_LIST_END, 3);
    query_through(last, 3, list_end, 20);
    case_end("LIST_END during the last good removal into SOFT");
  endtask

  // Status fields compared when a case looks a status up in the log
  localparam logic [63:0] CODE_CONTEXT = 64'hFFC0_0000_0000_0000;
  localparam logic [63:0] CODE_CONTEXT_POSITION = 64'hFFC3_FF00_0000_0000;

  // Find the first status from log index from on whose masked fields equal value's, or -1
  function automatic int logged_status(logic [63:0] value, logic [63:0] mask, int from);
    for (int i = from; i < status_log.size(); i++)
      if ((status_log[i] & mask) === (value & mask))
        return i;
    return -1;
  endfunction

  // Fail unless the status of the earlier event left ahead of the later event's. Events at most
  // ORDER_SPACING cycles apart may leave in either order.
  task automatic check_event_order(logic [63:0] first, logic [63:0] first_mask, longint first_event,
                                   string first_what, logic [63:0] second,
                                   logic [63:0] second_mask, longint second_event,
                                   string second_what, int from, int spacing = ORDER_SPACING);
    int first_index;
    int second_index;
    first_index = logged_status(first, first_mask, from);
    second_index = logged_status(second, second_mask, from);
    if (first_index < 0 || second_index < 0) begin
      fail($sformatf("order of %s and %s not judged: %s never arrived", first_what, second_what,
                     (first_index < 0) ? first_what : second_what));
      return;
    end
    if (second_event - first_event <= spacing) begin
      note($sformatf("%s (event in cycle %0d) and %s (event in cycle %0d) may leave in either order, left in cycles %0d and %0d",
                     first_what, first_event, second_what, second_event,
                     status_log_cycle[first_index], status_log_cycle[second_index]));
      return;
    end
    if (second_index < first_index)
      fail($sformatf("%s (event in cycle %0d) left in cycle %0d, ahead of %s (event in cycle %0d), which left in cycle %0d",
                     second_what, second_event, status_log_cycle[second_index], first_what,
                     first_event, status_log_cycle[first_index]));
    else
      note($sformatf("%s left in cycle %0d, ahead of %s in cycle %0d", first_what,
                     status_log_cycle[first_index], second_what, status_log_cycle[second_index]));
  endtask

  // Judge a refused sector's status against CLOSE_DONE, in the order of the two events
  task automatic check_close_against_sector(int c, longint close_cycle, sector_job job,
                                            int from);
    logic [63:0] close_done;
    logic [63:0] refused;
    string close_what;
    string refused_what;
    close_done = status_word(ST_CLOSE_DONE, c);
    close_what = $sformatf("CLOSE_DONE of context %0d", c);
    refused = status_word(ST_ADD_REFUSED, int'(job.tag[11:10]), KIND_DATA, int'(job.tag[9:0]));
    refused_what = $sformatf("ADD_REFUSED of context %0d position %0d", int'(job.tag[11:10]),
                             int'(job.tag[9:0]));
    if (job.first_cycle > close_cycle)
      check_event_order(close_done, CODE_CONTEXT, close_cycle, close_what, refused,
                        CODE_CONTEXT_POSITION, job.first_cycle, refused_what, from);
    else
      check_event_order(refused, CODE_CONTEXT_POSITION, job.first_cycle, refused_what, close_done,
                        CODE_CONTEXT, close_cycle, close_what, from);
  endtask

  // CLOSE_DONE and two refused sectors of an idle context wait for room behind QUERY answers, and
  // must leave in the order of the Q sector's last beat and the sectors' first beats
  task automatic event_order_close_behind_sector();
    track_c written;
    track_c stray;
    exp_sector closing;
    sector_job first;
    sector_job second;
    int from;

    phase("CLOSE_DONE of context 1 and two refused sectors of context 2 behind a full status queue");
    written = new(481, 1, 2);
    stray = new(482, 2, 3);
    from = status_log.size();
    open_write(1);
    void'(write_track(1, written, 0, 1));
    close_track(1, 2);
    `WAIT_FOR(fmt_par_valid === 1'b1, "the P sector of context 1", 2000)
    closing = parity_log[$];

    // Hold the status port from the cycle after the P sector's first beat
    force_low[PORT_STS] = 1;
    tick();
    queue_queries(12, 3, 3);
    first = write_sector(2, 1, stray.data[1]);
    second = write_sector(2, 2, stray.data[2]);
    `WAIT_FOR(closing.done, "the Q sector's last beat of context 1", 3000)
    `WAIT_FOR(second.started, "the first beat of the refused sector at position 2", 3000)
    note($sformatf("Q sector's last beat in cycle %0d, refused sectors' first beats in cycles %0d and %0d",
                   closing.last_cycle, first.first_cycle, second.first_cycle));
    tick(1000);
    force_low[PORT_STS] = 0;
    drain("the statuses behind the full queue", 20000);

    check_close_against_sector(1, closing.last_cycle, first, from);
    check_close_against_sector(1, closing.last_cycle, second, from);
    case_end("CLOSE_DONE and refused sectors behind a full status queue");
  endtask

  // Cycles from a FAIL being taken to its CMD_REFUSED with sts_ready high. A look-up waits at most
  // six cycles for the write and recovery streams and holds the status memory for three, and the
  // rest covers the status queue and its output register. The engine answers in 6 when no
  // output is held.
  localparam int FAIL_STATUS_LAST = 16;

  // Fail unless the CMD_REFUSED of FAIL job left within FAIL_STATUS_LAST cycles of its take and
  // ahead of the first status from log index from that matches later in the mask's fields
  task automatic check_fail_refusal(cmd_job job, int c, int from, logic [63:0] later,
                                    logic [63:0] later_mask, string later_what);
    int refused_index;
    int later_index;
    longint delay;
    refused_index = logged_status(status_word(ST_CMD_REFUSED, c, 0, 0, 0, (OP_FAIL << 8) | 4), '1,
                                  from);
    later_index = logged_status(later, later_mask, from);
    if (refused_index < 0) begin
      fail($sformatf("CMD_REFUSED reason 4 of the FAIL of context %0d taken in cycle %0d never arrived",
                     c, job.cycle));
      return;
    end
    delay = status_log_cycle[refused_index] - job.cycle;
    if (delay > FAIL_STATUS_LAST)
      fail($sformatf("CMD_REFUSED of the FAIL taken in cycle %0d left in cycle %0d, %0d cycles later, over the bound of %0d",
                     job.cycle, status_log_cycle[refused_index], delay, FAIL_STATUS_LAST));
    else
      note($sformatf("CMD_REFUSED of the FAIL %0d cycles after it was taken", delay));
    if (later_index < 0)
      fail($sformatf("%s never arrived", later_what));
    else if (later_index < refused_index)
      fail($sformatf("%s left in cycle %0d, ahead of the CMD_REFUSED of the FAIL taken in cycle %0d",
                     later_what, status_log_cycle[later_index], job.cycle));
  endtask

  // A FAIL refused while the P sector is held at fmt_par_ must still be answered at once, and a
  // QUERY taken after it answers behind it
  task automatic event_order_fail_held_output();
    track_c listed_track;
    track_c written;
    track_c recovered;
    exp_sector rebuilt;
    cmd_job again;
    cmd_job state_query;
    int from;

    phase("FAIL of a listed position while the P sector of context 0 is held at fmt_par_");
    listed_track = new(485, 1, 8);
    written = new(486, 0, 2);
    from = status_log.size();
    ctx_truth[1] = listed_track;
    command(command_word(OP_OPEN_RECOVER, 1, 0, 0, listed_track.count));
    command(fail_command(1, 3));
    open_write(0);
    void'(write_track(0, written, 0, 1));
    close_track(0, 2);
    `WAIT_FOR(fmt_par_valid === 1'b1, "the P sector of context 0", 2000)
    `WAIT_FOR(par_beat >= 100, "100 beats of the P sector", 400)

    // Offer the FAIL in the first cycle of the hold, the QUERY two cycles after it is taken
    force_low[PORT_PAR] = 1;
    again = queue_command(fail_command(1, 3));
    state_query = queue_command(command_word(OP_QUERY, 1));
    state_query.hold_until = cyc + 3;
    `WAIT_FOR(state_query.done, "the QUERY of context 1", 100)
    note($sformatf("FAIL taken in cycle %0d, QUERY in cycle %0d", again.cycle, state_query.cycle));
    tick(600);
    force_low[PORT_PAR] = 0;
    drain("the refusal and the emission of context 0", 20000);
    check_fail_refusal(again, 1, from, status_word(ST_STATE, 1), CODE_CONTEXT,
                       "STATE of context 1");
    case_end("FAIL while fmt_par_ is held");

    phase("FAIL of a listed position while the P sector of context 0 is held, then the last rebuilt beat of context 2");
    listed_track = new(487, 1, 8);
    written = new(488, 0, 2);
    recovered = new(489, 2, 4);
    from = status_log.size();
    ctx_truth[1] = listed_track;
    command(command_word(OP_OPEN_RECOVER, 1, 0, 0, listed_track.count));
    command(fail_command(1, 3));

    // Hold the rebuilt sector of context 2 at its last beat
    rebuilt_last_hold = 1000000;
    begin_recovery(2, recovered, '{0});
    wait_sector(stream_good(2, recovered, '{0}), "the good sectors of context 2", 4000);
    `WAIT_FOR(present(rbd_current) && rbd_beat == SECTOR_BEATS - 1,
              "the last rebuilt beat of context 2", 3000)
    rebuilt = rbd_current;

    open_write(0);
    void'(write_track(0, written, 0, 1));
    close_track(0, 2);
    `WAIT_FOR(fmt_par_valid === 1'b1, "the P sector of context 0", 2000)
    `WAIT_FOR(par_beat >= 100, "100 beats of the P sector", 400)
    force_low[PORT_PAR] = 1;
    again = queue_command(fail_command(1, 3));
    `WAIT_FOR(again.done, "the FAIL of context 1", 100)

    // Take the last rebuilt beat 20 cycles after the FAIL, past the bench's order spacing
    tick(20);
    rebuilt_last_hold = 0;
    `WAIT_FOR(rebuilt.done, "the last rebuilt beat of context 2", 100)
    note($sformatf("FAIL taken in cycle %0d, last rebuilt beat in cycle %0d", again.cycle,
                   rebuilt.last_cycle));
    tick(600);
    force_low[PORT_PAR] = 0;
    drain("the refusal and the emission of context 0", 20000);
    check_fail_refusal(again, 1, from, status_word(ST_RECOVERY_DONE, 2), CODE_CONTEXT,
                       "RECOVERY_DONE of context 2");
    case_end("FAIL while fmt_par_ is held, ahead of RECOVERY_DONE");
  endtask

  // CLOSE_DONE of context 0 and RECOVERY_DONE of context 1 after a rebuild, whose last beats are
  // taken gap cycles apart (a negative gap takes the rebuilt beat first), while context 2 holds
  // its count behind context 0's emission
  task automatic event_order_due(int gap);
    track_c written;
    track_c recovered;
    track_c waiting;
    exp_sector closing;
    exp_sector rebuilt;
    sector_job filled;
    int from;
    logic [63:0] close_done;
    logic [63:0] recovery_done;

    phase($sformatf("CLOSE_DONE of context 0 and RECOVERY_DONE of context 1, last beats %0d cycles apart",
                    gap));
    written = new(490 + gap, 0, 2);
    recovered = new(500 + gap, 1, 4);
    waiting = new(510 + gap, 2, 2);
    from = status_log.size();
    hold_close_done = 1;
    rebuilt_last_hold = 1000000;

    begin_recovery(1, recovered, '{0});
    open_write(0);
    void'(write_track(0, written, 0, 1));
    close_track(0, 2);
    void'(recovery_sector(1, 2, recovered.data[2]));
    void'(recovery_sector(1, 3, recovered.data[3]));
    void'(recovery_sector(1, NAME_Q, recovered.q));
    void'(recovery_sector(1, 1, recovered.data[1]));
    void'(recovery_sector(1, NAME_P, recovered.p));

    // Open, fill and close context 2 while the emission of context 0 runs
    `WAIT_FOR(fmt_par_valid === 1'b1, "the P sector of context 0", 3000)
    open_write(2);
    filled = write_track(2, waiting, 0, 1);
    close_track(2, 2);

    // Hold both last beats, then take them gap cycles apart
    `WAIT_FOR(present(par_current) && par_current.closes && int'(par_current.tag[11:10]) == 0
              && par_beat == SECTOR_BEATS - 1 && present(rbd_current)
              && rbd_beat == SECTOR_BEATS - 1, "the last beats of the Q and the rebuilt sector", 4000)
    closing = par_current;
    rebuilt = rbd_current;
    if (!filled.done)
      fail("bench: the sectors of context 2 were not all taken before the Q sector of context 0 was held");
    else
      note($sformatf("last sector of context 2 taken in cycle %0d, Q and rebuilt sector held from cycle %0d",
                     filled.last_cycle, cyc));
    tick(4);
    if (gap >= 0) begin
      hold_close_done = 0;
      tick(gap);
      rebuilt_last_hold = 0;
    end else begin
      rebuilt_last_hold = 0;
      tick(-gap);
      hold_close_done = 0;
    end
    `WAIT_FOR(closing.done && rebuilt.done, "the Q sector and the rebuilt sector", 100)
    if (rebuilt.last_cycle - closing.last_cycle != gap)
      fail($sformatf("bench: last beats taken in cycles %0d and %0d, not %0d apart",
                     closing.last_cycle, rebuilt.last_cycle, gap));
    drain("the emission of context 2", 20000);

    // Events one cycle apart already count, where the bench's spacing would let them pass
    close_done = status_word(ST_CLOSE_DONE, 0);
    recovery_done = status_word(ST_RECOVERY_DONE, 1);
    if (gap >= 0)
      check_event_order(close_done, CODE_CONTEXT, closing.last_cycle, "CLOSE_DONE of context 0",
                        recovery_done, CODE_CONTEXT, rebuilt.last_cycle,
                        "RECOVERY_DONE of context 1", from, 0);
    else
      check_event_order(recovery_done, CODE_CONTEXT, rebuilt.last_cycle,
                        "RECOVERY_DONE of context 1", close_done, CODE_CONTEXT,
                        closing.last_cycle, "CLOSE_DONE of context 0", from, 0);
    hold_close_done = 0;
    rebuilt_last_hold = 0;
    case_end($sformatf("CLOSE_DONE and RECOVERY_DONE %0d cycles apart", gap));
  endtask

  task automatic run_event_order();
    // Every cycle, every 2 and 3 cycles, and every 4 cycles, where the commands leave room
    if (selected("traffic"))
      for (int gap = 1; gap <= 4; gap++)
        event_order_traffic(gap);
    if (selected("full_queue"))
      event_order_full_queue();
    if (selected("state_bit6"))
      event_order_state_bit6();
    if (selected("cross_context"))
      event_order_cross_context();
    if (selected("solve_move"))
      event_order_solve_move();
    if (selected("status_order"))
      event_order_status_order();
    if (selected("close_behind_sector"))
      event_order_close_behind_sector();
    if (selected("fail_held_output"))
      event_order_fail_held_output();

    // Take the two last beats in the same cycle and up to four cycles apart in either order
    if (selected("due_order"))
      for (int gap = -2; gap <= 4; gap++)
        event_order_due(gap);
  endtask

  // The slot map at a removal, the request port, the order of events and commands, and STATE bit 6
  task automatic run_ordering();
    start(10, cyc + 250000);
    run_slot_map();
    run_event_order();
  endtask

  // +then=NAME runs NAME after the run that +test names, from a reset (one entry of the design's
  // runs can so carry two)
  task automatic run_then();
    string next;
    if (!$value$plusargs("then=%s", next))
      return;
    drain($sformatf("the end of run %s", test_name));
    list_missing();
    case (next)
      "ordering": run_ordering();
      default: fail($sformatf("unknown test '%s'", next));
    endcase
  endtask
