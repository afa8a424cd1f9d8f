// Test sequences

  // Cycles between a command being taken and traffic on another port that depends on it
  localparam int SETTLE = 8;

  // Cycles without any handshake after which a wait gives up
  localparam int IDLE_LIMIT = 3000;

  `define WAIT_FOR(condition, what, limit) \
    begin \
      int waited_cycles; \
      waited_cycles = 0; \
      while (!(condition)) begin \
        @(negedge clk); \
        waited_cycles++; \
        if (waited_cycles > (limit) \
            || (waited_cycles > IDLE_LIMIT && cyc - last_activity > IDLE_LIMIT)) begin \
          fail($sformatf("timed out after %0d cycles waiting for %s", waited_cycles, what)); \
          break; \
        end \
      end \
    end

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic phase(string name);
    $display("[%0d] phase: %s", cyc, name);
  endtask

  // Commands
  function automatic cmd_job queue_command(logic [63:0] word);
    cmd_job job = new();
    job.word = word;
    job.hold_until = 0;
    cmd_queue.push_back(job);
    return job;
  endfunction

  task automatic command(logic [63:0] word);
    cmd_job job;
    job = queue_command(word);
    `WAIT_FOR(job.done || job.aborted, $sformatf("command %h to be taken", word), 20000)
  endtask

  task automatic open_write(int c);
    command(command_word(OP_OPEN_WRITE, c));
    tick(SETTLE);
  endtask

  task automatic close_track(int c, int count);
    command(command_word(OP_CLOSE, c, 0, 0, count));
  endtask

  task automatic query(int c, logic [63:0] mask = '0);
    query_mask = mask;
    command(command_word(OP_QUERY, c));
    query_mask = '0;
  endtask

  task automatic configure(int value);
    logic [63:0] word;
    word = command_word(OP_CONFIG, 0);
    word[7:0] = 8'(value);
    command(word);
  endtask

  // Open a context for recovery and list its failures
  task automatic begin_recovery(int c, track_c track, int failures [$]);
    ctx_truth[c] = track;
    command(command_word(OP_OPEN_RECOVER, c, 0, 0, track.count));
    foreach (failures[i])
      command(command_word(OP_FAIL, c, name_kind(failures[i]), name_position(failures[i])));
    command(command_word(OP_LIST_END, c));
    tick(SETTLE);
  endtask

  // Sectors
  function automatic sector_job make_sector(int kind, int c, int position, sector_c data);
    sector_job job = new();
    job.tag = make_tag(kind, c, position);
    job.data = data;
    job.framing = 0;
    job.hold_until = 0;
    return job;
  endfunction

  function automatic sector_job write_sector(int c, int position, sector_c data);
    sector_job job;
    job = make_sector(KIND_DATA, c, position, data);
    write_queue.push_back(job);
    return job;
  endfunction

  function automatic sector_job recovery_sector(int c, int name, sector_c data);
    sector_job job;
    job = make_sector(name_kind(name), c, name_position(name), data);
    recovery_queue.push_back(job);
    return job;
  endfunction

  function automatic sector_job write_track(int c, track_c track, int first, int last);
    sector_job job;
    for (int position = first; position <= last; position++)
      job = write_sector(c, position, track.data[position]);
    return job;
  endfunction

  function automatic bit listed(int failures [$], int name);
    foreach (failures[i])
      if (failures[i] == name)
        return 1;
    return 0;
  endfunction

  // Stream back every sector that has not failed
  function automatic sector_job stream_good(int c, track_c track, int failures [$],
                                            bit parity = 1);
    sector_job job;
    for (int position = 0; position < track.count; position++)
      if (!listed(failures, position))
        job = recovery_sector(c, position, track.data[position]);
    if (parity && !listed(failures, NAME_P))
      job = recovery_sector(c, NAME_P, track.p);
    if (parity && !listed(failures, NAME_Q))
      job = recovery_sector(c, NAME_Q, track.q);
    return job;
  endfunction

  task automatic wait_sector(sector_job job, string what, int limit = 200000);
    `WAIT_FOR(job.done || job.aborted, what, limit)
  endtask

  // LLR transfers and requests
  function automatic llr_job queue_llr(int slot, track_c track, int name, int version);
    llr_job job = new();
    job.slot = slot;
    job.data = llr_sector(track.seed, track.generator_context, name_position(name), version,
                          track.sector_of(name));
    job.framing = 0;
    job.hold_until = 0;
    llr_queue.push_back(job);
    return job;
  endfunction

  task automatic load_llr(int slot, track_c track, int name, int version);
    llr_job job;
    job = queue_llr(slot, track, name, version);
    `WAIT_FOR(job.done || job.aborted, $sformatf("LLR transfer of slot %0d", slot), 20000)
  endtask

  function automatic req_job queue_request(int slot, longint hold = 0);
    req_job job = new();
    job.slot = slot;
    job.hold_until = hold;
    req_queue.push_back(job);
    return job;
  endfunction

  task automatic wait_request(req_job job);
    `WAIT_FOR(job.done || job.aborted, $sformatf("answer to the request for slot %0d", job.slot), 20000)
  endtask

  task automatic request(int slot);
    req_job job;
    job = queue_request(slot);
    wait_request(job);
  endtask

  task automatic wait_status(int code, int c, int previous, string what, int limit = 200000);
    `WAIT_FOR(status_seen[code][c] > previous, what, limit)
  endtask

  function automatic int required_statuses();
    int total = 0;
    foreach (expect_sts[i])
      if (!expect_sts[i].optional)
        total++;
    return total;
  endfunction

  function automatic bit quiet();
    return cmd_queue.size() == 0 && absent(cmd_current) && write_queue.size() == 0
           && absent(write_current) && recovery_queue.size() == 0 && absent(recovery_current)
           && llr_queue.size() == 0 && absent(llr_current) && req_queue.size() == 0
           && absent(req_current) && expect_par.size() == 0 && absent(par_current)
           && expect_rbd.size() == 0 && absent(rbd_current) && expect_ext.size() == 0
           && absent(ext_current) && required_statuses() == 0;
  endfunction

  // Name what a drain still waits for
  function automatic string pending_text(string what);
    string inputs;
    string outputs;
    inputs = $sformatf("%0d commands, %0d write, %0d recovery, %0d LLR, %0d requests", cmd_queue.size(),
                       write_queue.size(), recovery_queue.size(), llr_queue.size(), req_queue.size());
    outputs = $sformatf("%0d parity, %0d rebuilt, %0d answers, %0d statuses", expect_par.size(),
                        expect_rbd.size(), expect_ext.size(), required_statuses());
    return $sformatf("%s to finish (%s, %s pending)", what, inputs, outputs);
  endfunction

  // Wait until every queued transfer and expected output has been seen
  task automatic drain(string what, int limit = 200000);
    int failures_before;
    failures_before = fail_count;
    `WAIT_FOR(quiet(), pending_text(what), limit)
    if (fail_count > failures_before)
      foreach (expect_sts[i])
        if (!expect_sts[i].optional)
          note($sformatf("still pending: %s", expect_sts[i].what));
  endtask

  task automatic list_missing();
    foreach (expect_sts[i])
      if (!expect_sts[i].optional)
        fail($sformatf("status never arrived: %s (%h)", expect_sts[i].what, expect_sts[i].value));
    foreach (expect_par[i])
      fail($sformatf("parity sector never arrived: %s", expect_par[i].what));
    foreach (expect_rbd[i])
      fail($sformatf("rebuilt sector never arrived: %s", expect_rbd[i].what));
    foreach (expect_ext[i])
      fail($sformatf("answer never arrived for slot %0d", expect_ext[i].slot));
  endtask

  // End the run
  task automatic finish_run();
    list_missing();
    $display("[%0d] run %s: %0d check failures", cyc, test_name, fail_count);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in run %s", fail_count, test_name);
    $finish;
  endtask

  function automatic string figure_text(longint total, int count);
    if (count == 0)
      return "none";
    if (total % count == 0)
      return $sformatf("%0d", total / count);
    return $sformatf("%0.2f", real'(total) / real'(count));
  endfunction

  // Send each slotted failure's LLRs to its slot
  task automatic load_slots(track_c track, int slotted [$], int slots [$], int version);
    foreach (slotted[i])
      load_llr(slots[i], track, slotted[i], version);
  endtask

  // Remove a decoded sector and optionally race a request against it
  task automatic decode(int c, track_c track, int name, int race_slot = -1, int offset = 5);
    sector_job job;
    req_job racer;
    job = make_sector(name_kind(name), c, name_position(name), track.sector_of(name));
    if (race_slot >= 0) begin
      racer = new();
      racer.slot = race_slot;
      racer.hold_until = FOREVER;
      if (offset > 0) begin
        job.release_request = racer;
        job.release_offset = offset;
      end else begin
        job.hold_until = FOREVER;
        racer.release_sector = job;
        racer.release_offset = -offset;
        racer.hold_until = 0;
      end
      req_queue.push_back(racer);
    end
    recovery_queue.push_back(job);
    wait_sector(job, $sformatf("removal of decoded sector %s", name_text(name)));
    if (race_slot >= 0) begin
      wait_request(racer);
      if (present(racer.answer) && !racer.answer.error)
        note($sformatf("race at offset %0d: slot %0d answer, %0d beats with the retiring slot, %0d without",
                       offset, race_slot, racer.answer.beats_with, racer.answer.beats_without));
    end
    tick(MOVE_LAST + 2);
  endtask

  `include "oce_tb_runs.svh"
  `include "oce_tb_stress.svh"
  `include "oce_tb_slot_map.svh"
  `include "oce_tb_event_order.svh"
