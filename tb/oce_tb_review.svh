// Cases from the design review, the command set, stalls and resets

  // Bring a context to SOFT and load every slot with version 0
  task automatic soft_setup(int c, track_c track, int failures [$], int slots [$]);
    int previous;
    int slotted [$];
    previous = status_seen[ST_SYNDROMES_COMPLETE][c];
    begin_recovery(c, track, failures);
    void'(stream_good(c, track, failures));
    wait_status(ST_SYNDROMES_COMPLETE, c, previous, $sformatf("syndromes of context %0d", c));
    foreach (failures[i])
      if (failures[i] != NAME_Q)
        slotted.push_back(failures[i]);
    load_slots(track, slotted, slots, 0);
  endtask

  // Requests placed around the removal of a slotted sector
  task automatic review_race_sweep();
    int offsets [$];
    int next;
    int round;
    offsets = '{-6, -1, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 16, 60};
    next = 0;
    round = 0;
    while (next < offsets.size()) begin
      track_c track;
      int c;
      c = round % 4;
      track = new(51 + round, c, 5);
      phase($sformatf("DR-1 round %0d in context %0d: offsets %0d, %0d, %0d", round, c,
                      offsets[next], offsets[next + 1], offsets[next + 2]));
      soft_setup(c, track, '{1, 2, 3, 4, NAME_Q}, '{0, 1, 2, 3});
      decode(c, track, 1, 1, offsets[next]);
      decode(c, track, 2, 2, offsets[next + 1]);
      decode(c, track, 3, 3, offsets[next + 2]);
      drain($sformatf("round %0d", round));
      next += 3;
      round++;
    end
  endtask

  // The pass's own target is removed while the pass runs
  task automatic review_target_removal();
    track_c track;
    sector_job removal;
    req_job job;
    phase("removal of the pass's own target");
    track = new(55, 1, 6);
    soft_setup(1, track, '{1, 2, 4}, '{0, 1, 2});
    removal = make_sector(KIND_DATA, 1, 1, track.data[1]);
    removal.hold_until = FOREVER;
    job = queue_request(0);
    job.release_sector = removal;
    job.release_offset = 10;
    recovery_queue.push_back(removal);
    wait_request(job);
    if (present(job.answer))
      note($sformatf("target removal: %0d beats before the removal, %0d after",
                     job.answer.beats_with, job.answer.beats_without));
    drain("solve after the target's removal");
  endtask

  // Close while the last sector of the count is held off
  task automatic review_close_held();
    track_c track;
    sector_job last;
    phase("DR-4: close issued before the last sector of the count");
    track = new(56, 2, 6);
    open_write(2);
    last = write_track(2, track, 0, 4);
    wait_sector(last, "five sectors of context 2");
    close_track(2, 6);
    tick(SETTLE);
    query(2);
    tick(100);
    last = write_sector(2, 5, track.data[5]);
    drain("emission of context 2");
  endtask

  // Close while the last sector waits at fmt_wr_ behind a recovery turn
  task automatic review_close_waiting();
    track_c recovered;
    track_c written;
    sector_job last;
    cmd_job close;
    phase("DR-4: close issued while the last sector waits at fmt_wr_");
    recovered = new(57, 3, 9);
    written = new(58, 2, 4);
    begin_recovery(3, recovered, '{4});
    open_write(2);
    last = write_track(2, written, 0, 2);
    wait_sector(last, "three sectors of context 2");
    void'(stream_good(3, recovered, '{4}));
    `WAIT_FOR(recovery_beats_taken % SECTOR_BEATS == 10, "a recovery turn", 2000)
    last = write_sector(2, 3, written.data[3]);
    close = queue_command(command_word(OP_CLOSE, 2, 0, 0, 4));
    drain("emission beside the recovery stream");
    note($sformatf("close taken in cycle %0d, the last sector's beats taken in cycles %0d to %0d",
                   close.cycle, last.first_cycle, last.last_cycle));
    if (close.cycle > last.last_cycle)
      fail("bench: the last sector was not still waiting when the close was taken");
  endtask

  // Emission interleaved with a busy recovery stream
  task automatic review_emission_alternation();
    track_c recovered;
    track_c written;
    int first_entry;
    int between;
    phase("DR-4: emission during a recovery stream");
    recovered = new(60, 3, 15);
    written = new(61, 1, 4);
    begin_recovery(3, recovered, '{9});
    open_write(1);
    first_entry = parity_log.size();
    void'(stream_good(3, recovered, '{9}));
    void'(write_track(1, written, 0, 3));
    close_track(1, 4);
    drain("emission and recovery together");
    if (parity_log.size() != first_entry + 2) begin
      fail("emission of context 1 was not scheduled");
    end else begin
      between = parity_log[first_entry + 1].recovery_beats_at_first
                - parity_log[first_entry].recovery_beats_at_first;
      note($sformatf("recovery beats taken between the P and Q sectors: %0d", between));
      if (between < 112 || between > 144)
        fail($sformatf("%0d recovery beats between the P and Q sectors; alternating turns give one sector",
                       between));
    end
  endtask

  // A refused request of each reason, from a state with every slot free
  task automatic review_refusals();
    track_c track;
    track_c other;
    int previous;
    phase("DR-7: refused requests");
    track = new(62, 0, 7);
    begin_recovery(0, track, '{1, 3, 5});
    request(0);
    request(3);
    request(6);
    previous = status_seen[ST_SYNDROMES_COMPLETE][0];
    void'(stream_good(0, track, '{1, 3, 5}));
    wait_status(ST_SYNDROMES_COMPLETE, 0, previous, "syndromes of context 0");
    load_slots(track, '{1, 3, 5}, '{0, 1, 2}, 0);
    request(0);
    decode(0, track, 3);
    request(1);
    request(0);
    drain("solve after the refusals");
    phase("request for a slot freed by the solve, after the context is idle and reopened");
    request(2);
    other = new(66, 0, 5);
    begin_recovery(0, other, '{2, 4});
    request(0);
    void'(stream_good(0, other, '{2, 4}));
    drain("solve of the reopened context");
  endtask

  // Replayed P and Q sectors are refused and not counted
  task automatic review_replay_parity();
    track_c track;
    int failures [$];
    phase("DR-8: replayed P, Q and data sectors");
    track = new(63, 1, 8);
    failures = '{3, 5};
    begin_recovery(1, track, failures);
    for (int position = 0; position < 7; position++)
      if (!listed(failures, position))
        void'(recovery_sector(1, position, track.data[position]));
    void'(recovery_sector(1, NAME_P, track.p));
    void'(recovery_sector(1, NAME_P, track.p));
    void'(recovery_sector(1, NAME_Q, track.q));
    void'(recovery_sector(1, NAME_Q, track.q));
    void'(recovery_sector(1, 0, track.data[0]));
    void'(recovery_sector(1, 7, track.data[7]));
    drain("solve after replays");
  endtask

  // Rate of the write stream while passes run
  task automatic review_shared_rate();
    track_c recovered;
    track_c written;
    sector_job jobs [$];
    req_job requests [$];
    longint window_first;
    longint window_last;
    int inside_first;
    int inside_last;
    phase("DR-11: write stream while passes run");
    recovered = new(64, 2, 5);
    written = new(65, 3, 12);
    soft_setup(2, recovered, '{0, 1, 2}, '{0, 1, 2});
    open_write(3);
    for (int i = 0; i < 8; i++)
      requests.push_back(queue_request(i % 3));
    `WAIT_FOR(requests[0].accepted, "the first pass", 2000)
    for (int position = 0; position < 10; position++)
      jobs.push_back(write_sector(3, position, written.data[position]));
    wait_request(requests[7]);
    window_first = requests[0].accept_cycle;
    window_last = requests[7].done_cycle;
    inside_first = -1;
    inside_last = -1;
    foreach (jobs[i])
      if (jobs[i].done && jobs[i].first_cycle > window_first && jobs[i].last_cycle < window_last) begin
        if (inside_first < 0)
          inside_first = i;
        inside_last = i;
      end
    if (inside_first < 0 || inside_last - inside_first < 3) begin
      fail("too few sectors ran while the passes ran");
    end else begin
      longint span;
      int sectors;
      span = jobs[inside_last].last_cycle - jobs[inside_first].last_cycle;
      sectors = inside_last - inside_first;
      $display("FIGURE shared_sector_cycles %s", figure_text(span, sectors));
      if (span > 176 * sectors)
        fail($sformatf("shared rate %s cycles a sector, above 176", figure_text(span, sectors)));
    end
    command(command_word(OP_RELEASE, 3));
    drain("passes and stream");
  endtask

  // LLR transfers and requests exclude each other
  task automatic review_llr_and_pass(track_c track);
    req_job job;
    llr_job transfer;
    phase("LLR transfer presented during a pass");
    job = queue_request(1);
    `WAIT_FOR(job.accepted, "the pass", 2000)
    transfer = queue_llr(2, track, 2, 1);
    wait_request(job);
    `WAIT_FOR(transfer.done, "the LLR transfer", 4000)
    phase("request presented during an LLR transfer");
    transfer = queue_llr(0, track, 0, 1);
    `WAIT_FOR(transfer.started, "the LLR transfer to start", 2000)
    job = queue_request(2);
    job.ignore_rules = 1;
    wait_request(job);
    if (job.accept_cycle < transfer.last_cycle)
      fail("request taken while an LLR transfer was open");
    request(0);
    command(command_word(OP_RELEASE, 2));
    tick(SETTLE);
    request(0);
  endtask

  task automatic run_review();
    track_c shared;
    start(10, 120000);
    review_refusals();
    review_race_sweep();
    review_target_removal();
    review_close_held();
    review_close_waiting();
    review_emission_alternation();
    review_replay_parity();
    review_shared_rate();
    shared = ctx_truth[2];
    review_llr_and_pass(shared);
    review_list_end_race();
  endtask

  // LIST_END against the return of a listed failure, whose removal leaves a pair the table solves
  task automatic review_list_end_race();
    track_c track;
    for (int offset = -6; offset <= 10; offset++) begin
      cmd_job list_end;
      sector_job returned;
      exp_status ahead [$];
      int free_slots [$];
      int assigned_before;
      int retired_before;
      int assigned;
      int retired;
      longint base;
      ahead.delete();
      free_slots.delete();
      phase($sformatf("LIST_END and the return of listed failure 1, the return %0d cycles later", offset));
      track = new(67, 1, 6);
      ctx_truth[1] = track;
      command(command_word(OP_OPEN_RECOVER, 1, 0, 0, track.count));
      for (int position = 1; position <= 3; position++)
        command(fail_command(1, position));
      tick(SETTLE);

      // Expect the statuses of LIST_END going first as optional, since the return first gives none
      for (int s = 0; s < FAILED_SLOTS; s++)
        if (slot_state[s] != SLOT_ACTIVE)
          free_slots.push_back(s);
      for (int position = 1; position <= 3; position++) begin
        expect_status(status_word(ST_SLOT_ASSIGNED, 1, KIND_DATA, position, free_slots[position - 1]),
                      GROUP_COMMAND, $sformatf("SLOT_ASSIGNED of %0d ahead of the return", position), 1);
        ahead.push_back(expect_sts[$]);
      end
      expect_status(status_word(ST_SLOT_RETIRED, 1, KIND_DATA, 1, free_slots[0]), GROUP_RECOVERY,
                    "SLOT_RETIRED of 1 behind LIST_END", 1);
      ahead.push_back(expect_sts[$]);
      assigned_before = status_arrived[ST_SLOT_ASSIGNED][1];
      retired_before = status_arrived[ST_SLOT_RETIRED][1];

      // Present both from a common base cycle
      list_race_ctx = 1;
      base = cyc + 4;
      list_end = queue_command(command_word(OP_LIST_END, 1));
      list_end.hold_until = base + ((offset < 0) ? -offset : 0);
      returned = make_sector(KIND_DATA, 1, 1, track.data[1]);
      returned.hold_until = base + ((offset > 0) ? offset : 0);
      recovery_queue.push_back(returned);
      drain("LIST_END and the return");
      tick(40);
      list_race_ctx = -1;

      // Take all of one order's statuses or none
      assigned = status_arrived[ST_SLOT_ASSIGNED][1] - assigned_before;
      retired = status_arrived[ST_SLOT_RETIRED][1] - retired_before;
      if (assigned == 3 && retired == 1) begin
        note("LIST_END went ahead of the return");
        slot_state[free_slots[0]] = SLOT_FREE;
        for (int k = 1; k < 3; k++) begin
          slot_state[free_slots[k]] = SLOT_SOLVED;
          slot_ctx[free_slots[k]] = 1;
        end
      end else if (assigned == 0 && retired == 0) begin
        note("the return went ahead of LIST_END");
      end else begin
        fail($sformatf("LIST_END against a return: %0d SLOT_ASSIGNED and %0d SLOT_RETIRED, not 3 and 1 or none",
                       assigned, retired));

        // Follow the slots that the statuses named, so that one fault is reported once
        for (int k = 0; k < assigned && k < 3; k++) begin
          slot_state[free_slots[k]] = SLOT_SOLVED;
          slot_ctx[free_slots[k]] = 1;
        end
      end
      foreach (ahead[i])
        for (int k = expect_sts.size() - 1; k >= 0; k--)
          if (expect_sts[k] == ahead[i])
            expect_sts.delete(k);
      query(1);
      request(free_slots[1]);
      command(command_word(OP_RELEASE, 1));
    end
  endtask

  // Every refusal reason and the configuration register
  task automatic run_commands();
    track_c track;
    track_c framed;
    sector_job job;
    llr_job transfer;
    int previous;
    start(10, 60000);

    phase("unknown opcodes and commands in the wrong mode");
    command(64'h0);
    for (int opcode = 9; opcode < 16; opcode++)
      command(command_word(opcode, opcode % 4));
    command(command_word(OP_CLOSE, 1, 0, 0, 3));
    command(command_word(OP_LIST_END, 2));
    command(fail_command(3, 4));
    query(0);
    query(1);

    phase("write refusals");
    track = new(71, 0, 12);
    open_write(0);
    void'(write_sector(0, 1, track.data[1]));
    void'(write_sector(0, 1, track.data[1]));
    void'(write_sector(1, 2, track.data[2]));
    job = make_sector(KIND_P, 0, 0, track.p);
    write_queue.push_back(job);
    job = make_sector(KIND_Q, 0, 0, track.q);
    write_queue.push_back(job);
    job = make_sector(3, 0, 5, track.data[5]);
    write_queue.push_back(job);
    void'(write_sector(0, 2, track.data[2]));
    drain("write refusals");
    query(0);
    close_track(0, 3);
    tick(SETTLE);
    query(0);
    void'(write_sector(0, 3, track.data[3]));
    void'(write_sector(0, 4, track.data[4]));
    drain("close of context 0");
    command(command_word(OP_CLOSE, 0, 0, 0, 3));

    phase("framing errors on both sector ports");
    framed = new(72, 1, 5);
    open_write(1);
    job = write_sector(1, 0, framed.data[0]);
    job.framing = 1;
    job.framing_beat = 100;
    job = write_sector(1, 1, framed.data[1]);
    job.framing = 2;
    job = write_sector(1, 2, framed.data[2]);
    job.framing = 3;
    job.framing_beat = 5;
    void'(write_sector(1, 3, framed.data[3]));
    void'(write_sector(1, 4, framed.data[4]));
    close_track(1, 5);
    drain("framed track");

    phase("recovery refusals");
    begin_recovery(2, framed, '{});
    command(fail_command(2, 1));
    ctx_truth[2] = framed;
    command(command_word(OP_OPEN_RECOVER, 2, 0, 0, framed.count));
    command(fail_command(2, 9));
    command(fail_command(2, 1));
    command(fail_command(2, 1));
    command(fail_command(2, NAME_Q));
    command(fail_command(2, NAME_Q));
    tick(SETTLE);
    void'(recovery_sector(2, 0, framed.data[0]));
    job = make_sector(3, 2, 0, framed.data[0]);
    recovery_queue.push_back(job);
    void'(recovery_sector(2, 6, framed.data[0]));
    void'(recovery_sector(2, 0, framed.data[0]));
    void'(recovery_sector(0, 0, framed.data[0]));
    drain("recovery refusals");
    command(fail_command(2, 0));
    command(fail_command(2, 2));
    command(fail_command(2, 3));
    command(fail_command(2, NAME_P));
    command(fail_command(2, NAME_P));
    command(fail_command(2, 4));
    query(2);
    command(command_word(OP_LIST_END, 2));
    tick(SETTLE);
    query(2);
    job = recovery_sector(2, 4, framed.data[4]);
    job.framing = 1;
    job.framing_beat = 0;
    drain("framed removal");
    query(2);

    phase("parity failures after their removal and with the list full");
    ctx_truth[3] = framed;
    command(command_word(OP_OPEN_RECOVER, 3, 0, 0, framed.count));
    void'(recovery_sector(3, NAME_P, framed.p));
    void'(recovery_sector(3, NAME_Q, framed.q));
    drain("parity removals of context 3");
    command(fail_command(3, NAME_P));
    command(fail_command(3, NAME_Q));
    command(command_word(OP_OPEN_RECOVER, 3, 0, 0, framed.count));
    for (int position = 0; position < 4; position++)
      command(fail_command(3, position));
    command(fail_command(3, NAME_P));
    command(fail_command(3, NAME_Q));
    query(3);
    command(command_word(OP_RELEASE, 3));

    phase("LLR refusals and framing");
    transfer = queue_llr(0, framed, 1, 0);
    `WAIT_FOR(transfer.done, "LLR transfer to slot 0", 4000)
    transfer = queue_llr(5, framed, 1, 0);
    `WAIT_FOR(transfer.done, "LLR transfer to slot 5", 4000)
    transfer = queue_llr(1, framed, 2, 0);
    transfer.framing = 1;
    transfer.framing_beat = 17;
    `WAIT_FOR(transfer.done, "LLR transfer to slot 1", 4000)
    request(1);

    phase("not recoverable: too few free slots");
    begin_recovery(3, track, '{1, 2, 3});
    query(3);
    command(command_word(OP_LIST_END, 3));
    drain("lost context");

    phase("release frees the slots");
    command(command_word(OP_RELEASE, 2));
    tick(SETTLE);
    request(0);
    begin_recovery(3, track, '{1, 2, 3});
    query(3);
    command(command_word(OP_RELEASE, 3));

    phase("informational statuses disabled");
    configure(8'hE0);
    open_write(0);
    void'(write_sector(0, 7, track.data[7]));
    close_track(0, 1);
    drain("close without CLOSE_DONE");
    begin_recovery(0, track, '{5, 8, 11});
    void'(stream_good(0, track, '{5, 8, 11}));
    drain("silent recovery");
    configure(8'h05);
    tick(SETTLE);
    load_slots(track, '{5, 8, 11}, '{0, 1, 2}, 0);
    decode(0, track, 8);
    drain("solve without RECOVERY_DONE");
    configure(8'h1F);
    query(3);
    review_work_in_progress();
    drain("work in progress");
    review_field_ranges();
    review_returned_failures();
    review_full_close();
    review_status_words();
  endtask

  // Reopen and release wait for the running turn and drop the queued sectors
  task automatic review_work_in_progress();
    track_c recovered;
    track_c written;
    int failures [$];
    phase("RELEASE while a rebuilt sector streams and the write stream has work");
    recovered = new(73, 0, 6);
    written = new(74, 1, 6);
    failures = '{1, 4};
    begin_recovery(0, recovered, failures);
    open_write(1);
    void'(stream_good(0, recovered, failures));
    `WAIT_FOR(present(rbd_current), "the first rebuilt sector", 4000)
    void'(write_track(1, written, 0, 3));
    command(command_word(OP_RELEASE, 0));
    drain("release with a rebuilt sector queued");
    query(0);

    phase("OPEN_WRITE while the P sector streams and the recovery stream has work");
    recovered = new(75, 3, 6);
    begin_recovery(3, recovered, '{2});
    close_track(1, 4);
    `WAIT_FOR(present(par_current), "the P sector", 4000)
    void'(stream_good(3, recovered, '{2}));
    tick(20);
    command(command_word(OP_OPEN_WRITE, 1));
    drain("reopen with the Q sector queued");
    query(1);
  endtask

  // Counts above 1,024, with reason 2 ahead of 7, and commands refused without effect
  task automatic review_field_ranges();
    track_c written;
    phase("reason 2 ahead of 7 in an idle context");
    command(command_word(OP_FAIL, 2, 3, 0));
    command(command_word(OP_CLOSE, 2, 0, 0, 2047));

    phase("CLOSE and OPEN_RECOVER with counts of 1,025 and 2,047 in a writing context");
    written = new(76, 2, 7);
    open_write(2);
    wait_sector(write_track(2, written, 0, 2), "three sectors of context 2");
    command(command_word(OP_CLOSE, 2, 0, 0, 1025));
    command(command_word(OP_CLOSE, 2, 0, 0, 2047));
    command(command_word(OP_OPEN_RECOVER, 2, 0, 0, 1025));
    command(command_word(OP_OPEN_RECOVER, 2, 0, 0, 2047));
    command(command_word(OP_FAIL, 2, 3, 1));
    query(2);

    // Expect the emission to cover the sectors written before the refused opens
    void'(write_track(2, written, 3, 6));
    close_track(2, 7);
    drain("emission after the refused commands");

    phase("OPEN_RECOVER with a count of 1,024, and reason 7 ahead of 6");
    command(command_word(OP_OPEN_RECOVER, 3, 0, 0, 1024));
    query(3);
    command(command_word(OP_OPEN_RECOVER, 3, 0, 0, 6));
    command(command_word(OP_FAIL, 3, 3, 0));
    command(command_word(OP_FAIL, 3, 3, 9));
    query(3);
  endtask

  // A returned failure counts as removed and keeps its entry in the failure list
  task automatic review_returned_failures();
    track_c recovered;
    phase("failures returned while listing: reason 5 ahead of 4 for data, P and Q");
    recovered = new(77, 3, 6);
    ctx_truth[3] = recovered;
    command(command_word(OP_OPEN_RECOVER, 3, 0, 0, recovered.count));
    command(fail_command(3, 1));
    command(fail_command(3, NAME_P));
    command(fail_command(3, NAME_Q));
    command(fail_command(3, 4));
    tick(SETTLE);
    void'(recovery_sector(3, 1, recovered.data[1]));
    void'(recovery_sector(3, NAME_P, recovered.p));
    void'(recovery_sector(3, NAME_Q, recovered.q));
    drain("returns of three listed failures");
    command(fail_command(3, 1));
    command(fail_command(3, NAME_P));
    command(fail_command(3, NAME_Q));
    query(3);

    phase("failure list full with one entry returned");
    command(fail_command(3, 0));
    command(fail_command(3, 2));
    command(fail_command(3, NAME_P));
    command(fail_command(3, 0));
    command(fail_command(3, 1));
    command(command_word(OP_FAIL, 3, 3, 2));
    command(fail_command(3, 8));
    query(3);

    // Expect 4 and 0 rebuilt from syndromes that the returns completed
    command(command_word(OP_LIST_END, 3));
    tick(SETTLE);
    void'(stream_good(3, recovered, '{0, 1, 4}, 0));
    drain("solve of 4 and 0 after the returns");
    query(3);
  endtask

  // A duplicate and a further sector into a closing context that holds its count
  task automatic review_full_close();
    track_c written;
    int previous;
    int waited;
    phase("duplicate into a full close while the Q sector's last beat is held");
    written = new(78, 2, 4);
    open_write(2);
    wait_sector(write_track(2, written, 0, 1), "two sectors of context 2");
    hold_close_done = 1'b1;
    close_track(2, 3);
    tick(SETTLE);
    previous = status_seen[ST_ADD_REFUSED][2];
    void'(write_sector(2, 2, written.data[2]));
    void'(write_sector(2, 2, written.data[2]));
    void'(write_sector(2, 3, written.data[3]));

    // Take both verdicts while CLOSE_DONE is held back, or reasons 1 and 5 go unchecked
    waited = 0;
    while (status_seen[ST_ADD_REFUSED][2] < previous + 2 && waited < 1500) begin
      tick();
      waited++;
    end
    if (status_seen[ST_ADD_REFUSED][2] < previous + 2)
      fail($sformatf("bench: %0d of 2 refusals arrived while the context was held CLOSING",
                     status_seen[ST_ADD_REFUSED][2] - previous));
    query(2);
    hold_close_done = 1'b0;
    drain("emission of the full close");
  endtask

  // A failure listed twice in every status word, which the first listing has written
  task automatic review_status_words();
    cmd_job last;
    phase("a data failure listed twice in each of the 64 status words of every context");
    for (int c = 0; c < 4; c++) begin
      for (int group = 0; group < 16; group++) begin
        void'(queue_command(command_word(OP_OPEN_RECOVER, c, 0, 0, COUNT_LIMIT)));
        for (int i = 0; i < 4; i++) begin
          int word;
          int position;
          word = 4 * group + i;
          position = 16 * word + (7 * word + c) % 16;
          void'(queue_command(fail_command(c, position)));
          last = queue_command(fail_command(c, position));
        end
      end
      `WAIT_FOR(last.done, $sformatf("the failures of context %0d", c), 20000)
      query(c);
      command(command_word(OP_RELEASE, c));
    end
    drain("the listed failures");
  endtask
