// Runs selected by +test

  initial begin
    gf_init();
    sb_reset();
    for (int i = 0; i < 3; i++)
      cross_history[i] = '0;
    for (int code = 0; code < 256; code++)
      for (int c = 0; c < 4; c++) begin
        status_seen[code][c] = 0;
        status_arrived[code][c] = 0;
      end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(64'(seed));
    trace = $test$plusargs("trace");
    $display("[0] run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": run_workload();
      "solve": run_solve();
      "soft": run_soft();
      "review": run_review();
      "stalls": run_stalls();
      "reset": run_reset();
      "commands": run_commands();
      "second": run_second();
      "model_cases": run_model_cases();
      "ordering": run_ordering();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    run_then();
    drain("the end of the run");
    tick(64);
    finish_run();
  end

  // Hold reset for the given length, then wait for the ports to open
  task automatic start(int length, longint limit);
    watchdog_cycles = limit;
    phase($sformatf("reset for %0d cycles", length));
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    tick(10);
  endtask

  function automatic logic [63:0] fail_command(int c, int name);
    return command_word(OP_FAIL, c, name_kind(name), name_position(name));
  endfunction

  // Sustained workload for throughput, latency and power
  task automatic run_workload();
    track_c written;
    track_c side;
    sector_job first;
    sector_job last;
    longint write_cycles;
    longint recovery_cycles;
    int failures [$];
    int previous;

    start(10, 40000);
    scramble_tags = 1'b0;

    phase("write stream of 18 sectors into context 0");
    written = new(21, 0, 18);
    open_write(0);
    first = write_sector(0, 0, written.data[0]);
    last = write_track(0, written, 1, 17);
    wait_sector(last, "the write stream");
    write_cycles = last.last_cycle - first.first_cycle + 1;
    note($sformatf("write stream: %0d sectors in %0d cycles", 18, write_cycles));

    phase("close and emission");
    close_track(0, 18);
    drain("emission of context 0");

    phase("recovery stream with four failures");
    failures = '{3, 7, 12, 16};
    begin_recovery(0, written, failures);
    previous = status_seen[ST_SYNDROMES_COMPLETE][0];
    first = recovery_sector(0, 0, written.data[0]);
    last = stream_good(0, written, '{0, 3, 7, 12, 16});
    wait_sector(last, "the recovery stream");
    recovery_cycles = last.last_cycle - first.first_cycle + 1;
    note($sformatf("recovery stream: %0d sectors in %0d cycles", 16, recovery_cycles));
    wait_status(ST_SYNDROMES_COMPLETE, 0, previous, "syndromes of context 0");

    phase("LLR transfers of the four failed sectors");
    load_slots(written, failures, '{0, 1, 2, 3}, 0);

    phase("soft passes");
    request(0);
    load_llr(0, written, 3, 1);
    request(1);

    phase("decoded sector removed while a request races it");
    decode(0, written, 7, 2, 5);

    phase("passes beside a write stream");
    side = new(22, 1, 9);
    open_write(1);
    void'(write_track(1, side, 0, 8));
    close_track(1, 9);
    request(3);
    request(0);
    load_llr(2, written, 12, 1);
    request(2);

    phase("last decode and erasure solve");
    decode(0, written, 3, 3, 40);
    drain("the solve of context 0");

    $display("FIGURE sector_cycles %s",
             figure_text((write_cycles > recovery_cycles) ? write_cycles : recovery_cycles,
                         (write_cycles > recovery_cycles) ? 18 : 16));
    $display("FIGURE pass_cycles %s", figure_text(pass_cycles_sum, pass_cycles_count));
    $display("FIGURE ext_latency_cycles %0d", latency_worst);
    if (write_cycles > 18 * 128)
      fail($sformatf("write stream took %0d cycles for 18 sectors", write_cycles));
    if (recovery_cycles > 16 * 128)
      fail($sformatf("recovery stream took %0d cycles for 16 sectors", recovery_cycles));
    if (pass_cycles_count == 0)
      fail("no pass ran with ready held high");
  endtask

  // One recovery that the coefficient table solves
  task automatic solve_row(int c, track_c track, int failures [$], string what);
    phase(what);
    begin_recovery(c, track, failures);
    void'(stream_good(c, track, failures));
  endtask

  // Every row of the coefficient table
  task automatic run_solve();
    track_c tracks [4];
    track_c wide;
    start(10, 60000);

    phase("stale parity in every context");
    for (int c = 0; c < 4; c++) begin
      tracks[c] = new(30 + c, c, 11);
      open_write(c);
      void'(write_track(c, tracks[c], 0, 2));
      close_track(c, 3);
    end
    drain("stale tracks");

    solve_row(0, tracks[0], '{6}, "one data sector (context 0)");
    solve_row(1, tracks[1], '{4, NAME_P}, "data and P sector (context 1)");
    solve_row(2, tracks[2], '{NAME_Q, 9}, "data and Q sector (context 2)");
    solve_row(3, tracks[3], '{8, 2}, "two data sectors of distinct weights (context 3)");
    drain("four solves");

    wide = new(35, 3, 27);
    solve_row(3, wide, '{26, 13}, "two data sectors at higher positions (context 3)");
    solve_row(0, tracks[0], '{NAME_P, NAME_Q}, "P and Q sectors only (context 0)");
    solve_row(1, tracks[1], '{}, "no failure (context 1)");
    solve_row(2, tracks[2], '{NAME_Q, NAME_P, 5}, "data with P and Q goes to slots (context 2)");
    drain("the last solves");
    query(2);

    // Hold the last rebuilt beat from 0 to 7 cycles, so that each rebuild ends at another phase
    // of the engine's round over the four contexts. The context must go idle with its
    // RECOVERY_DONE and never rebuild the same failures twice.
    for (int k = 0; k < 8; k++) begin
      track_c short_track;
      int failures [$];
      short_track = new(60 + k, 0, 3);
      if (k % 2 == 0)
        failures = '{1};
      else
        failures = '{2, 0};
      rebuilt_last_hold = k;
      solve_row(0, short_track, failures,
                $sformatf("last rebuilt beat held %0d cycles (context 0)", k));
      drain("the held solve");
    end
    rebuilt_last_hold = 0;
    query(0);
  endtask

  // Soft passes with three and four failures, and an equal-weight pair
  task automatic run_soft();
    track_c three;
    track_c four;
    track_c pair;
    track_c early;
    int previous;
    start(10, 80000);

    phase("three failures in context 0");
    three = new(41, 0, 10);
    begin_recovery(0, three, '{2, 5, 9});
    previous = status_seen[ST_SYNDROMES_COMPLETE][0];
    void'(stream_good(0, three, '{2, 5, 9}));
    wait_status(ST_SYNDROMES_COMPLETE, 0, previous, "syndromes of context 0");
    query(0);
    load_slots(three, '{2, 5, 9}, '{0, 1, 2}, 0);
    request(0);
    request(1);
    request(2);
    load_llr(1, three, 5, 1);
    request(0);
    phase("decode 5, then erasure solve of 2 and 9");
    decode(0, three, 5);
    drain("solve of context 0");
    request(0);

    phase("four failures with the P sector in context 1");
    four = new(42, 1, 9);
    begin_recovery(1, four, '{1, NAME_P, 4, 6});
    previous = status_seen[ST_SYNDROMES_COMPLETE][1];
    void'(stream_good(1, four, '{1, NAME_P, 4, 6}));
    wait_status(ST_SYNDROMES_COMPLETE, 1, previous, "syndromes of context 1");
    load_slots(four, '{1, NAME_P, 4, 6}, '{0, 1, 2, 3}, 0);
    for (int s = 0; s < 4; s++)
      request(s);
    phase("decode 4, leaving three failures");
    decode(1, four, 4);
    request(0);
    request(1);
    request(3);
    load_llr(3, four, 6, 2);
    request(1);
    phase("decode 1, then erasure solve of 6 with the P sector failed");
    decode(1, four, 1);
    drain("solve of context 1");

    phase("decoded sector returned before the syndromes are complete in context 3");
    early = new(44, 3, 8);
    begin_recovery(3, early, '{1, 3, 6});
    void'(recovery_sector(3, 3, early.data[3]));
    tick(MOVE_LAST + 2);
    void'(stream_good(3, early, '{1, 3, 6}));
    drain("solve of context 3");

    // Free the slots early in every other context too, ahead of SYNDROMES_COMPLETE
    for (int c = 0; c < 3; c++) begin
      phase($sformatf("decoded sector returned before the syndromes are complete in context %0d", c));
      early = new(45 + c, c, 5);
      begin_recovery(c, early, '{0, 2, 4});
      wait_sector(recovery_sector(c, 2, early.data[2]), "the decoded sector");
      tick(MOVE_LAST + 2);
      query(c);
      void'(stream_good(c, early, '{0, 2, 4}));
      drain($sformatf("solve of context %0d", c));
    end

    phase("equal-weight pair 0 and 255 in context 2");
    pair = new(43, 2, 257);
    begin_recovery(2, pair, '{0, 255});
    previous = status_seen[ST_SYNDROMES_COMPLETE][2];
    void'(stream_good(2, pair, '{0, 255}));
    wait_status(ST_SYNDROMES_COMPLETE, 2, previous, "syndromes of context 2", 400000);
    load_slots(pair, '{0, 255}, '{0, 1}, 0);
    request(0);
    request(1);
    load_llr(0, pair, 0, 1);
    request(1);
    phase("decode 255, then erasure solve of 0");
    decode(2, pair, 255);
    drain("solve of context 2");
  endtask

  `include "oce_tb_review.svh"
  `include "oce_tb_model.svh"
