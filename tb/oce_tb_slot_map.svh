// Slot map at a removal and the request port, cases of +test=ordering

  // Beats of an LLR transfer that the port's two-entry skid buffer takes while the transfer waits
  localparam int LLR_HELD_BEATS = 2;

  // End a case: report what it still waits for, then reset, so that each case starts clean
  task automatic case_end(string what);
    drain(what, 20000);
    list_missing();
    force_low = '{0, 0, 0, 0};
    start(10, watchdog_cycles);
  endtask

  // Remove the decoded sector of a slotted failure and place a request for another slot of the
  // context in the cycle that offset gives: after the removal's last beat for offset > 0, or
  // -offset cycles after its first beat otherwise
  task automatic decode_then_request(int c, track_c track, int name, int slot, int offset);
    sector_job job;
    req_job racer;
    job = make_sector(name_kind(name), c, name_position(name), track.sector_of(name));
    racer = new();
    racer.slot = slot;
    racer.hold_until = FOREVER;
    job.release_request = racer;
    job.release_offset = (offset > 0) ? offset : -offset;
    job.release_at_last = offset > 0;
    req_queue.push_back(racer);
    recovery_queue.push_back(job);
    wait_sector(job, $sformatf("removal of decoded sector %s", name_text(name)));
    wait_request(racer);
    if (racer.accepted && present(racer.answer)) begin
      exp_answer answer;
      answer = racer.answer;
      if (answer.error)
        note($sformatf("request for slot %0d taken %0d cycles after the removal's last beat: refused",
                       slot, racer.accept_cycle - job.last_cycle));
      else
        note($sformatf("request for slot %0d taken %0d cycles after the removal's last beat: %0d beats with the retiring slot, %0d without",
                       slot, racer.accept_cycle - job.last_cycle, answer.beats_with,
                       answer.beats_without));
    end
  endtask

  // A request taken in each cycle around the end of a slotted removal on its context
  task automatic slot_map_decode_window();
    int offsets [$];
    offsets = '{-127, -126, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17};
    foreach (offsets[i]) begin
      track_c track;
      int c;
      c = i % 4;
      track = new(301 + i, c, 6);
      phase($sformatf("decode of slot 1 (of 0, 1, 2, Q failed) in context %0d, request for slot 0 at offset %0d",
                      c, offsets[i]));
      soft_setup(c, track, '{1, 2, 3, NAME_Q}, '{0, 1, 2});
      decode_then_request(c, track, 2, 0, offsets[i]);
      case_end($sformatf("the request at offset %0d", offsets[i]));
    end
    for (int offset = 1; offset <= 4; offset++) begin
      track_c track;
      track = new(331 + offset, 1, 7);
      phase($sformatf("decode of slot 1 of four, request for slot 0 at offset %0d", offset));
      soft_setup(1, track, '{1, 2, 3, 4}, '{0, 1, 2, 3});
      decode_then_request(1, track, 2, 0, offset);
      case_end("four slots");

      track = new(341 + offset, 2, 7);
      phase($sformatf("decode of the P sector's slot 1, request for slot 0 at offset %0d", offset));
      soft_setup(2, track, '{1, NAME_P, 3, NAME_Q}, '{0, 1, 2});
      decode_then_request(2, track, NAME_P, 0, offset);
      case_end("the P sector's slot");

      track = new(351 + offset, 3, 7);
      phase($sformatf("decode of slot 1 that leaves failures that fit, request for slot 0 at offset %0d",
                      offset));
      soft_setup(3, track, '{1, 2, NAME_P}, '{0, 1, 2});
      decode_then_request(3, track, 2, 0, offset);
      case_end("the return that leaves a solve");
    end
  endtask

  // Two returns of slotted sectors back to back: each slot is free from the return's first beat
  task automatic slot_map_retire_at_first_beat();
    track_c held;
    track_c listing;
    sector_job first;
    sector_job second;
    req_job probe;
    cmd_job list_end;
    phase("returns of slots 0 and 1 while another context ends its list and needs two slots");
    held = new(361, 0, 8);
    listing = new(362, 1, 5);
    soft_setup(0, held, '{1, 2, 3, 4}, '{0, 1, 2, 3});
    ctx_truth[1] = listing;
    command(command_word(OP_OPEN_RECOVER, 1, 0, 0, listing.count));
    command(fail_command(1, 2));
    command(fail_command(1, NAME_P));
    command(fail_command(1, NAME_Q));
    void'(stream_good(1, listing, '{2, NAME_P, NAME_Q}));
    drain("the good sectors of context 1");

    first = make_sector(KIND_DATA, 0, 1, held.data[1]);
    second = make_sector(KIND_DATA, 0, 2, held.data[2]);
    recovery_queue.push_back(first);
    recovery_queue.push_back(second);

    // During the first return: STATE without slot 0, and slot 0 refused with reason 2
    `WAIT_FOR(first.started, "the first return", 4000)
    void'(queue_command(command_word(OP_QUERY, 0)));
    cmd_queue[$].hold_until = first.first_cycle + 40;
    probe = queue_request(0, first.first_cycle + 40);
    void'(queue_command(command_word(OP_QUERY, 0)));
    cmd_queue[$].hold_until = first.first_cycle + 100;

    // During the second: LIST_END of context 1 after 8 beats takes slots 0 and 1
    `WAIT_FOR(second.started, "the second return", 4000)
    list_end = queue_command(command_word(OP_LIST_END, 1));
    list_end.hold_until = second.first_cycle + 8;
    void'(queue_command(command_word(OP_QUERY, 0)));
    cmd_queue[$].hold_until = second.first_cycle + 40;
    probe = queue_request(1, second.first_cycle + 48);
    void'(queue_command(command_word(OP_QUERY, 1)));
    cmd_queue[$].hold_until = second.first_cycle + 100;
    wait_sector(second, "the second return");
    wait_request(probe);
    note($sformatf("LIST_END of context 1 taken %0d cycles after the second return's first beat",
                   list_end.cycle - second.first_cycle));
    tick(MOVE_LAST + 2);
    query(0);
    query(1);
    request(2);
    request(3);
    case_end("returns of slots 0 and 1");
  endtask

  // Another context's LIST_END (which assigns slots 2 and 3) and RELEASE (which frees them) taken
  // from 4 cycles before to 4 cycles after a request of the context in SOFT (slots 0 and 1)
  task automatic slot_map_assign_meets_decode();
    track_c held;
    phase("LIST_END and RELEASE of context 1 around requests of context 0");
    held = new(381, 0, 6);
    soft_setup(0, held, '{1, 2, NAME_Q}, '{0, 1});
    for (int offset = -4; offset <= 4; offset++) begin
      track_c listing;
      req_job job;
      cmd_job list_end;
      cmd_job release_cmd;
      listing = new(382 + offset, 1, 3);
      ctx_truth[1] = listing;
      command(command_word(OP_OPEN_RECOVER, 1, 0, 0, listing.count));
      command(fail_command(1, 1));
      command(fail_command(1, NAME_P));
      command(fail_command(1, NAME_Q));
      void'(stream_good(1, listing, '{1, NAME_P, NAME_Q}));
      drain("the good sectors of context 1");
      job = queue_request(0, cyc + 20);
      list_end = queue_command(command_word(OP_LIST_END, 1));
      list_end.hold_until = cyc + 20 + offset;
      wait_request(job);
      note($sformatf("LIST_END taken %0d cycles after the request", list_end.cycle - job.accept_cycle));
      job = queue_request(1, cyc + 20);
      release_cmd = queue_command(command_word(OP_RELEASE, 1));
      release_cmd.hold_until = cyc + 20 + offset;
      wait_request(job);
      note($sformatf("RELEASE taken %0d cycles after the request", release_cmd.cycle - job.accept_cycle));
    end
    case_end("LIST_END and RELEASE around requests");
  endtask

  // ldpc_req_ready after a request is taken, and requests met by a full status queue
  task automatic slot_map_request_port();
    track_c track;
    req_job first;
    req_job second;
    llr_job refused;
    int shape [3][2];
    phase("requests in two consecutive cycles");
    track = new(371, 2, 6);
    soft_setup(2, track, '{1, 2, 3}, '{0, 1, 2});

    // A pass and a pass, a refusal and a pass, a pass and a refusal
    shape = '{'{0, 1}, '{6, 2}, '{1, 5}};
    for (int i = 0; i < 3; i++) begin
      first = queue_request(shape[i][0]);
      second = queue_request(shape[i][1]);
      first.ignore_rules = 1;
      second.ignore_rules = 1;
      wait_request(second);
      note($sformatf("requests for slots %0d and %0d: taken in cycles %0d and %0d, the first answer ended in %0d",
                     shape[i][0], shape[i][1], first.accept_cycle, second.accept_cycle,
                     first.done_cycle));
      if (second.first_valid_cycle != first.accept_cycle + 1)
        fail($sformatf("bench: the second request was not offered in the cycle after the first was taken"));
      tick(4);
    end

    phase("request during an LLR transfer refused twice, with the status queue full");
    force_low[PORT_STS] = 1;
    for (int i = 0; i < 12; i++)
      void'(queue_command(command_word(OP_QUERY, i % 4)));
    `WAIT_FOR(cmd_valid === 1'b1 && cmd_ready === 1'b0, "the status queue to fill", 200)
    tick(20);
    refused = queue_llr(5, track, 1, 1);
    refused.framing = 2;
    `WAIT_FOR(refused.started, "the refused LLR transfer", 400)
    first = queue_request(0, cyc + 100);
    first.ignore_rules = 1;
    wait_sector_llr(refused);
    tick(1400);
    force_low[PORT_STS] = 0;
    wait_request(first);
    if (first.accepted && present(first.answer)) begin
      exp_answer answer;
      answer = first.answer;
      note($sformatf("request taken %0d cycles after the transfer's last beat, answered %0d cycles later",
                     first.accept_cycle - refused.last_cycle,
                     answer.first_valid_cycle - first.accept_cycle));
    end
    case_end("the request port");
  endtask

  // A request for the returning slot taken in each cycle from the return's first beat to the
  // retirement's bound: a pass of its own target before the retirement, reason 2 from the bound on
  task automatic slot_map_own_slot();
    bit covered [int];
    for (int offset = -1; offset <= 2 + RETIRE_LAST + 1; offset++) begin
      track_c track;
      sector_job returned;
      req_job racer;
      longint start_cycle;
      int c;
      c = (offset + 4) % 4;
      track = new(451 + offset, c, 6);
      phase($sformatf("request for slot 1 of context %0d placed %0d cycles after its return starts",
                      c, offset));
      soft_setup(c, track, '{1, 2, 3, NAME_Q}, '{0, 1, 2});
      start_cycle = cyc + 8;
      returned = make_sector(KIND_DATA, c, 2, track.data[2]);
      returned.hold_until = start_cycle;
      racer = queue_request(1, start_cycle + offset);
      recovery_queue.push_back(returned);
      wait_sector(returned, "the return of slot 1");
      wait_request(racer);
      if (racer.accepted && returned.started) begin
        covered[int'(racer.accept_cycle - returned.first_cycle)] = 1;
        note($sformatf("request for the returning slot taken %0d cycles after the return's first beat: %s",
                       racer.accept_cycle - returned.first_cycle,
                       racer.answer.error ? "refused" : "a pass"));
      end
      case_end("the request for the returning slot");
    end
    for (int d = 0; d <= 2 + RETIRE_LAST; d++)
      if (!covered.exists(d))
        fail($sformatf("bench: no request for the returning slot was taken %0d cycles after the return's first beat",
                       d));
  endtask

  // A return's slot given to another context by its LIST_END while the return runs: a pass of the
  // old context still uses the slot's old LLRs, and an LLR transfer to the slot waits for the write
  task automatic slot_map_reassigned_slot();
    for (int round = 0; round < 2; round++) begin
      track_c held;
      track_c listing;
      sector_job returned;
      cmd_job list_end;
      req_job probe;
      llr_job transfer;
      phase((round == 0) ? "slot 1 of context 0 given to context 1 during its return, then a pass of context 0"
                         : "slot 1 of context 0 given to context 1 during its return, then an LLR transfer to it");
      held = new(461 + round, 0, 6);
      listing = new(463 + round, 1, 5);
      soft_setup(0, held, '{1, 2, 3, NAME_Q}, '{0, 1, 2});
      ctx_truth[1] = listing;
      command(command_word(OP_OPEN_RECOVER, 1, 0, 0, listing.count));
      command(fail_command(1, 2));
      command(fail_command(1, NAME_P));
      command(fail_command(1, NAME_Q));
      void'(stream_good(1, listing, '{2, NAME_P, NAME_Q}));
      drain("the good sectors of context 1");

      // Context 1 needs two slots and gets slots 1 and 3 once slot 1 has retired
      returned = recovery_sector(0, 2, held.data[2]);
      `WAIT_FOR(returned.started, "the return of slot 1", 4000)
      list_end = queue_command(command_word(OP_LIST_END, 1));
      list_end.hold_until = returned.first_cycle + 2 + RETIRE_LAST;
      if (round == 0) begin
        // Slow the return, so that the pass reads words that the removal has not yet written
        `WAIT_FOR(list_end.done, "LIST_END of context 1", 200)
        gap_percent = 75;
        probe = queue_request(0, cyc + 2);
        wait_request(probe);
        gap_percent = 0;
        wait_sector(returned, "the return of slot 1");
        if (!list_end.done || !probe.accepted || probe.accept_cycle <= list_end.cycle
            || (returned.done && probe.accept_cycle >= returned.last_cycle))
          fail("bench: the request of context 0 was not taken between LIST_END and the return's last beat");
        else if (present(probe.answer) && probe.answer.beats_with == 0)
          fail("bench: the pass of context 0 read no word before the removal wrote it");
        else if (present(probe.answer))
          note($sformatf("pass of context 0 taken %0d cycles after LIST_END: %0d beats with slot 1, %0d without",
                         probe.accept_cycle - list_end.cycle, probe.answer.beats_with,
                         probe.answer.beats_without));
      end else begin
        transfer = queue_llr(1, listing, 2, 1);
        transfer.hold_until = returned.first_cycle + 2 + RETIRE_LAST + 16;
        wait_sector(returned, "the return of slot 1");
        if (!list_end.done || !transfer.started)
          fail("bench: the LLR transfer to slot 1 was not under way at the return's last beat");
        else if (llr_beat > LLR_HELD_BEATS)
          fail($sformatf("LLR transfer to slot 1, given to context 1, had %0d beats taken by the last beat of the return that retired it",
                         llr_beat));
        else
          note($sformatf("LLR transfer to slot 1: %0d beats taken by the return's last beat", llr_beat));
        wait_sector_llr(transfer);
        request(3);
        request(0);
      end
      case_end("the slot given again during its return");
    end
  endtask

  // A request must have its first answer beat within ANSWER_LAST cycles of its first cycle of
  // ldpc_req_valid, whatever the status port does
  task automatic check_answer_time(req_job job, string what);
    longint taken;
    longint answered;
    if (!job.accepted || absent(job.answer) || !job.answer.started) begin
      fail($sformatf("%s was not answered", what));
      return;
    end
    taken = job.accept_cycle - job.first_valid_cycle;
    answered = job.answer.first_valid_cycle - job.first_valid_cycle;
    if (answered > ANSWER_LAST)
      fail($sformatf("%s: taken %0d and answered %0d cycles after its first cycle of ldpc_req_valid, more than %0d",
                     what, taken, answered, ANSWER_LAST));
    else
      note($sformatf("%s: taken %0d and answered %0d cycles after its first cycle of ldpc_req_valid",
                     what, taken, answered));
  endtask

  // Requests while sts_ready is held low with statuses queued: a pass, and a refusal behind a
  // misframed LLR transfer to an inactive slot
  task automatic slot_map_request_backlog();
    track_c track;
    req_job job;
    llr_job refused;
    sector_job returned;
    phase("request for active slot 0 of context 2 with sts_ready held low and statuses queued");
    track = new(471, 2, 6);
    soft_setup(2, track, '{1, 2, 3, NAME_Q}, '{0, 1, 2});
    force_low[PORT_STS] = 1;
    queue_queries(6, 0, 1);
    tick(40);
    job = queue_request(0);
    tick(ANSWER_LAST + 30);
    force_low[PORT_STS] = 0;
    wait_request(job);
    check_answer_time(job, "the request for active slot 0 behind held statuses");
    drain("the pass behind held statuses");

    phase("misframed LLR transfer to slot 5 behind a full status queue, then a request for retired slot 2");
    returned = recovery_sector(2, 3, track.data[3]);
    wait_sector(returned, "the return of slot 2");
    tick(MOVE_LAST + 2);
    force_low[PORT_STS] = 1;
    queue_queries(6, 0, 1);
    tick(40);
    refused = queue_llr(5, track, 1, 1);
    refused.framing = 2;
    `WAIT_FOR(refused.started, "the refused LLR transfer", 400)

    // Let the queue move only until the transfer's LLR_FRAMING is in, then hold it again
    tick(LLR_BEATS + 20);
    force_low[PORT_STS] = 0;
    wait_sector_llr(refused);
    force_low[PORT_STS] = 1;
    job = queue_request(2);
    tick(ANSWER_LAST + 30);
    force_low[PORT_STS] = 0;
    wait_request(job);
    check_answer_time(job, "the request for retired slot 2 behind a full status queue");
    case_end("requests behind held statuses");
  endtask

  // A return retires slot 1 of context 0 and pauses, context 1 takes the slot and starts an LLR
  // transfer to it, which waits for the removal's last write. A request of context 0 meanwhile
  // must be answered in time, and the transfer is stored once the return ends.
  task automatic slot_map_lent_request();
    track_c held;
    track_c listing;
    sector_job returned;
    cmd_job list_end;
    llr_job transfer;
    req_job probe;
    phase("request of context 0 while an LLR transfer waits for slot 1, lent to its paused return");
    held = new(475, 0, 6);
    listing = new(476, 1, 5);
    soft_setup(0, held, '{1, 2, 3, NAME_Q}, '{0, 1, 2});
    ctx_truth[1] = listing;
    command(command_word(OP_OPEN_RECOVER, 1, 0, 0, listing.count));
    command(fail_command(1, 2));
    command(fail_command(1, NAME_P));
    command(fail_command(1, NAME_Q));
    void'(stream_good(1, listing, '{2, NAME_P, NAME_Q}));
    drain("the good sectors of context 1");

    // Pause the return after 16 beats, long enough for a whole pass
    returned = make_sector(KIND_DATA, 0, 2, held.data[2]);
    returned.pause_beat = 16;
    returned.pause_cycles = 600;
    recovery_queue.push_back(returned);
    `WAIT_FOR(returned.started, "the return of slot 1", 4000)
    list_end = queue_command(command_word(OP_LIST_END, 1));
    list_end.hold_until = returned.first_cycle + 2 + RETIRE_LAST;
    `WAIT_FOR(list_end.done, "LIST_END of context 1", 200)
    tick(SETTLE);
    transfer = queue_llr(1, listing, 2, 1);
    `WAIT_FOR(transfer.started, "the LLR transfer to slot 1", 200)
    tick(8);
    if (returned.done)
      fail("bench: the return of slot 1 ended before the request was offered");
    probe = queue_request(0);
    probe.ignore_rules = 1;
    wait_request(probe);
    check_answer_time(probe, "the request of context 0 while the transfer to lent slot 1 waits");
    if (present(probe.answer))
      note($sformatf("pass of context 0: %0d beats with slot 1, %0d without", probe.answer.beats_with,
                     probe.answer.beats_without));

    // The held transfer is stored: a pass of context 1 for slot 3 uses it
    wait_sector(returned, "the paused return of slot 1");
    wait_sector_llr(transfer);
    request(3);
    request(0);
    case_end("the request beside a transfer held for a lent slot");
  endtask

  task automatic wait_sector_llr(llr_job job);
    `WAIT_FOR(job.done || job.aborted, $sformatf("LLR transfer of slot %0d", job.slot), 2000)
  endtask

  // +only=NAME runs one case of +test=ordering
  function automatic bit selected(string name);
    string only;
    if (!$value$plusargs("only=%s", only))
      return 1;
    return only == name;
  endfunction

  task automatic run_slot_map();
    if (selected("decode_window"))
      slot_map_decode_window();
    if (selected("retire_at_first_beat"))
      slot_map_retire_at_first_beat();
    if (selected("assign_meets_decode"))
      slot_map_assign_meets_decode();
    if (selected("request_port"))
      slot_map_request_port();
    if (selected("own_slot"))
      slot_map_own_slot();
    if (selected("reassigned_slot"))
      slot_map_reassigned_slot();
    if (selected("request_backlog"))
      slot_map_request_backlog();
    if (selected("lent_request"))
      slot_map_lent_request();
  endtask
