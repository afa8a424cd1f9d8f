// Back-pressure, resets, and slot and parity lifetimes

  // Random ready stalls on every output
  task automatic run_stalls();
    track_c first;
    track_c second;
    track_c solved;
    track_c slotted;
    cmd_job jobs [$];
    int taken;
    start(10, 150000);
    stall_percent[PORT_EXT] = 45;
    stall_percent[PORT_PAR] = 35;
    stall_percent[PORT_RBD] = 35;
    stall_percent[PORT_STS] = 30;
    gap_percent = 8;

    phase("two tracks with parity back-pressure");
    first = new(80 + seed, 0, 7);
    second = new(90 + seed, 1, 6);
    open_write(0);
    open_write(1);
    for (int position = 0; position < 7; position++) begin
      void'(write_sector(0, position, first.data[position]));
      if (position < 6)
        void'(write_sector(1, position, second.data[position]));
    end
    close_track(0, 7);
    close_track(1, 6);
    drain("emission under stalls");

    phase("solve with rebuilt back-pressure");
    solved = new(100 + seed, 2, 9);
    begin_recovery(2, solved, '{5, 2});
    void'(stream_good(2, solved, '{5, 2}));
    drain("solve under stalls");

    phase("passes with extrinsic back-pressure");
    slotted = new(110 + seed, 3, 7);
    soft_setup(3, slotted, '{0, 3, 4, NAME_Q}, '{0, 1, 2});
    request(0);
    request(1);
    request(2);

    phase("refusals between stalled passes");
    request(3);
    request(1);
    request(6);
    request(0);

    phase("replayed beats of a pass that a removal overlaps");
    decode(3, slotted, 3, 0, 4);
    request(2);
    decode(3, slotted, 0, 2, -3);
    drain("solve after the stalled passes");

    phase("status queue held full");
    force_low[PORT_STS] = 1;
    for (int i = 0; i < 24; i++)
      if (i % 3 == 2)
        jobs.push_back(queue_command(command_word(OP_CLOSE, i % 4, 0, 0, 1)));
      else
        jobs.push_back(queue_command(command_word(OP_QUERY, i % 4)));
    tick(300);
    taken = 0;
    foreach (jobs[i])
      if (jobs[i].done)
        taken++;
    note($sformatf("%0d of 24 commands taken while sts_ready was held low", taken));
    if (taken == 24)
      note("the status queue held every status, so the command stall was not reached");
    force_low[PORT_STS] = 0;
    drain("statuses after the stall");

    // Hold sts_ready low behind six statuses, as many as the engine can hold, so that the
    // refusal and then each SLOT_ASSIGNED have to wait for room
    phase("duplicate failure refused behind a full status queue");
    force_low[PORT_STS] = 1;
    void'(queue_command(command_word(OP_OPEN_RECOVER, 0, 0, 0, 6)));
    void'(queue_command(command_word(OP_FAIL, 0, KIND_DATA, 1)));
    void'(queue_command(command_word(OP_FAIL, 0, KIND_DATA, 3)));
    void'(queue_command(command_word(OP_FAIL, 0, KIND_DATA, 5)));
    for (int i = 0; i < 6; i++)
      void'(queue_command(command_word(OP_QUERY, 1 + i % 3)));
    void'(queue_command(command_word(OP_FAIL, 0, KIND_DATA, 3)));
    tick(200);
    force_low[PORT_STS] = 0;
    drain("statuses of the failure list");

    phase("slot assignment behind a full status queue");
    force_low[PORT_STS] = 1;
    for (int i = 0; i < 6; i++)
      void'(queue_command(command_word(OP_QUERY, 1 + i % 3)));
    void'(queue_command(command_word(OP_LIST_END, 0)));
    tick(200);
    force_low[PORT_STS] = 0;
    drain("slot assignments");
    query(0);
    command(command_word(OP_RELEASE, 0));
    drain("release of context 0");
  endtask

  // Present an access on every input from the reset onwards
  task automatic reset_with_probes(int k);
    cmd_job probe_command;
    sector_job probe_write;
    sector_job probe_recovery;
    llr_job probe_llr;
    req_job probe_request;
    track_c probe;
    sector_job last;
    probe = new(200 + k, k % 4, 3);
    phase($sformatf("reset of minimum length, probes on every input (round %0d)", k));
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    force_low[PORT_STS] = 0;
    probe_command = queue_command(command_word(OP_OPEN_WRITE, k % 4));
    probe_write = write_sector((k + 1) % 4, 5, probe.data[0]);
    probe_recovery = recovery_sector((k + 2) % 4, 6, probe.data[1]);
    probe_llr = null;
    probe_request = null;
    if (k % 2 == 0)
      probe_request = queue_request(k % 4);
    else
      probe_llr = queue_llr(k % 4, probe, 0, 0);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    `WAIT_FOR(probe_command.done && probe_write.done && probe_recovery.done
              && (absent(probe_llr) || probe_llr.done) && (absent(probe_request) || probe_request.done),
              "the probes after reset", 2000)
    if (probe_command.cycle != port_open_cycle[0])
      fail($sformatf("command after reset taken in cycle %0d, cmd_ready rose in %0d",
                     probe_command.cycle, port_open_cycle[0]));
    if (probe_write.first_cycle != port_open_cycle[1])
      fail($sformatf("write sector after reset taken in cycle %0d, fmt_wr_ready rose in %0d",
                     probe_write.first_cycle, port_open_cycle[1]));
    if (probe_recovery.first_cycle != port_open_cycle[2])
      fail($sformatf("recovery sector after reset taken in cycle %0d, bm_rcv_ready rose in %0d",
                     probe_recovery.first_cycle, port_open_cycle[2]));
    if (present(probe_llr) && probe_llr.first_cycle != port_open_cycle[3])
      fail($sformatf("LLR beat after reset taken in cycle %0d, ldpc_llr_ready rose in %0d",
                     probe_llr.first_cycle, port_open_cycle[3]));
    if (present(probe_request) && probe_request.accept_cycle != port_open_cycle[4])
      fail($sformatf("request after reset taken in cycle %0d, ldpc_req_ready rose in %0d",
                     probe_request.accept_cycle, port_open_cycle[4]));
    tick(SETTLE);
    void'(write_sector(k % 4, 0, probe.data[0]));
    last = write_sector(k % 4, 2, probe.data[2]);
    close_track(k % 4, 2);
    drain($sformatf("emission after reset round %0d", k));
  endtask

  // Hold rst_n low for the minimum length
  task automatic pulse_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // Reset in each cycle of a write sector and of an LLR transfer
  task automatic reset_sweep();
    track_c track;
    sector_job job;
    llr_job transfer;
    track = new(380 + seed, 2, 3);
    phase("reset in each cycle of a write sector");
    for (int k = 0; k < SECTOR_BEATS + 2; k++) begin
      cmd_job open;
      open = queue_command(command_word(OP_OPEN_WRITE, 2));
      `WAIT_FOR(open.done, "the open after reset", 200)
      tick(SETTLE);
      job = write_sector(2, k % 3, track.data[k % 3]);
      `WAIT_FOR(job.started, "the write sector", 200)
      tick(k);
      pulse_reset();
      `WAIT_FOR(port_opened == 5'b11111, "the ports to open", 200)
    end
    phase("reset in each cycle of an LLR transfer");
    for (int k = 0; k < LLR_BEATS + 2; k++) begin
      transfer = queue_llr(k % 8, track, 0, 0);
      `WAIT_FOR(transfer.started, "the LLR transfer", 200)
      tick(k);
      pulse_reset();
      `WAIT_FOR(port_opened == 5'b11111, "the ports to open", 200)
    end
    reset_state("a reset during an LLR transfer");
    phase("a track written after the sweep");
    open_write(2);
    void'(write_track(2, track, 0, 2));
    close_track(2, 3);
    drain("emission after the sweep");
  endtask

  // Reset in each of the first cycles of a pass, then a request in the first cycle it can be taken
  task automatic reset_pass_sweep();
    track_c track;
    req_job pass;
    req_job probe;
    int previous;
    track = new(370 + seed, 0, 3);
    for (int k = 0; k < 14; k++) begin
      phase($sformatf("reset %0d cycles after a request is taken", k));
      previous = status_seen[ST_SYNDROMES_COMPLETE][0];
      begin_recovery(0, track, '{0, 1, 2});
      void'(recovery_sector(0, NAME_P, track.p));
      void'(recovery_sector(0, NAME_Q, track.q));
      wait_status(ST_SYNDROMES_COMPLETE, 0, previous, "syndromes of context 0");
      pass = queue_request(k % 3);
      `WAIT_FOR(pass.accepted, "the pass", 2000)
      tick(k);
      rst_n = 1'b0;
      repeat (3) @(negedge clk);

      // Expect a refusal, since the reset frees every slot
      probe = queue_request(k % 3);
      repeat (5) @(negedge clk);
      rst_n = 1'b1;
      wait_request(probe);
      if (probe.accept_cycle != port_open_cycle[4])
        fail($sformatf("request after reset taken in cycle %0d, ldpc_req_ready rose in %0d",
                       probe.accept_cycle, port_open_cycle[4]));
      query(0);
      drain($sformatf("the refusal after reset %0d", k));
    end
  endtask

  // Check the engine state that reset leaves: contexts idle, slots free, no status queued
  task automatic reset_state(string what);
    track_c probe;
    probe = new(360 + seed, 0, 1);
    phase($sformatf("engine state after %s", what));
    for (int c = 0; c < 4; c++)
      query(c);
    for (int s = 0; s < 8; s++)
      request(s);
    load_llr(seed % FAILED_SLOTS, probe, 0, 0);
    drain($sformatf("the state checks after %s", what));
  endtask

  // Reset alone in mid-traffic on every interface
  task automatic run_reset();
    track_c track;
    int wait_cycles;
    req_job job;
    start(8, 100000);
    reset_state("the first reset");
    for (int k = 0; k < 8; k++) begin
      track = new(300 + 10 * k + seed, k % 4, 5);
      case (k)
        0: begin
          phase("commands in flight");
          for (int i = 0; i < 12; i++)
            void'(queue_command(command_word((i % 2 == 0) ? OP_QUERY : OP_OPEN_WRITE, i % 4)));
          tick(2 + random.below(12));
        end
        1: begin
          phase("write sectors in flight");
          open_write(1);
          void'(write_track(1, track, 0, 2));
          tick(5 + random.below(370));
        end
        2: begin
          phase("recovery sectors in flight");
          begin_recovery(2, track, '{1});
          void'(stream_good(2, track, '{1}));
          tick(5 + random.below(600));
        end
        3: begin
          phase("LLR transfer in flight");
          void'(queue_llr(3, track, 0, 0));
          tick(5 + random.below(250));
        end
        4: begin
          phase("pass in flight");
          soft_setup(0, track, '{0, 2, 4}, '{0, 1, 2});
          job = queue_request(1);
          `WAIT_FOR(job.accepted, "the pass", 2000)
          tick(8 + random.below(250));
        end
        5: begin
          phase("emission in flight");
          open_write(1);
          void'(write_sector(1, 3, track.data[3]));
          close_track(1, 1);
          `WAIT_FOR(present(par_current), "the emission", 2000)
          tick(random.below(250));
        end
        6: begin
          phase("rebuilt sector in flight");
          begin_recovery(2, track, '{3});
          void'(stream_good(2, track, '{3}));
          `WAIT_FOR(present(rbd_current), "the rebuilt sector", 4000)
          tick(random.below(120));
        end
        7: begin
          phase("statuses waiting");
          force_low[PORT_STS] = 1;
          for (int i = 0; i < 6; i++)
            void'(queue_command(command_word(OP_QUERY, i % 4)));
          tick(20 + random.below(40));
        end
      endcase
      reset_with_probes(k);
    end

    reset_sweep();
    reset_pass_sweep();

    phase("recovery after the resets");
    track = new(390 + seed, 1, 6);
    begin_recovery(1, track, '{2, 4});
    void'(stream_good(1, track, '{2, 4}));
    drain("solve after the resets");
  endtask

  // Slots freed for the next track, parity words read as zero, replay during a removal
  task automatic run_second();
    track_c first;
    track_c next;
    track_c released;
    track_c reopened;
    track_c stale;
    track_c empty;
    int entry;
    start(10, 100000);

    phase("slots of sectors rebuilt by erasure serve the next track");
    first = new(101, 0, 9);
    soft_setup(0, first, '{2, 4, 7}, '{0, 1, 2});
    request(0);
    decode(0, first, 4);
    drain("solve of context 0");
    next = new(102, 1, 8);
    soft_setup(1, next, '{1, 3, 5, 6}, '{0, 1, 2, 3});
    for (int s = 0; s < 4; s++)
      request(s);

    phase("slots of a reopened context serve the next track");
    reopened = new(106, 1, 5);
    soft_setup(1, reopened, '{0, 2, 3}, '{0, 1, 2});
    for (int s = 0; s < 4; s++)
      request(s);

    phase("slots of a released context serve the next track");
    command(command_word(OP_RELEASE, 1));
    tick(SETTLE);
    request(0);
    released = new(103, 2, 6);
    soft_setup(2, released, '{0, 2, NAME_P}, '{0, 1, 2});
    for (int s = 0; s < 3; s++)
      request(s);

    phase("replay after back-pressure during a pass that a removal overlaps");
    stall_percent[PORT_EXT] = 50;
    decode(2, released, 2, 0, 3);
    drain("solve of context 2");
    stall_percent[PORT_EXT] = 0;

    phase("stale parity in context 3");
    stale = new(104, 3, 5);
    open_write(3);
    void'(write_track(3, stale, 0, 4));
    close_track(3, 5);
    drain("emission of context 3");
    if (stale.p.is_zero() || stale.q.is_zero())
      fail("bench: the stale track must leave nonzero parity");

    phase("only the Q sector streams back: P reads as zero");
    empty = new(105, 3, 3);
    soft_setup(3, empty, '{0, 1, 2, NAME_P}, '{0, 1, 2, 3});
    for (int s = 0; s < 4; s++)
      request(s);
    decode(3, empty, 0);
    request(1);
    request(3);
    decode(3, empty, NAME_P);
    drain("solve after the P sector decodes");

    phase("CLOSE with count 0 emits two zero sectors");
    entry = parity_log.size();
    open_write(3);
    close_track(3, 0);
    drain("empty emission");
    if (parity_log.size() != entry + 2 || !parity_log[entry].data.is_zero()
        || !parity_log[entry + 1].data.is_zero())
      fail("scoreboard: an empty close must emit two zero sectors");
  endtask
