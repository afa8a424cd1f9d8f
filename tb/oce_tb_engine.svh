// Port drivers and monitors, one step a clock edge

  // Input queues and the transfer in progress on each input
  cmd_job cmd_queue [$];
  cmd_job cmd_current;
  sector_job write_queue [$];
  sector_job write_current;
  int write_beat = 0;
  bit write_presenting = 0;
  sector_job recovery_queue [$];
  sector_job recovery_current;
  int recovery_beat = 0;
  bit recovery_presenting = 0;
  llr_job llr_queue [$];
  llr_job llr_current;
  int llr_beat = 0;
  bit llr_presenting = 0;
  req_job req_queue [$];
  req_job req_current;

  // Output monitors
  exp_answer ext_current;
  int ext_beat = 0;
  exp_sector par_current;
  int par_beat = 0;
  exp_sector rbd_current;
  int rbd_beat = 0;

  // Previous cycle of each output, for the hold rule
  logic prev_ext_valid = 0;
  logic prev_ext_ready = 0;
  logic [513:0] prev_ext = '0;
  logic prev_par_valid = 0;
  logic prev_par_ready = 0;
  logic [270:0] prev_par = '0;
  logic prev_rbd_valid = 0;
  logic prev_rbd_ready = 0;
  logic [270:0] prev_rbd = '0;
  logic prev_sts_valid = 0;
  logic prev_sts_ready = 0;
  logic [63:0] prev_sts = '0;

  // Crossing history, indexed by cycle modulo 3
  logic [551:0] cross_history [3];

  // Reset tracking
  bit in_reset = 1;
  longint reset_low_first = 0;
  longint reset_high_first = -100;
  bit reset_opening = 0;
  bit [4:0] port_opened = '0;
  longint port_open_cycle [5] = '{0, 0, 0, 0, 0};

  // Beat counters for the tests
  longint recovery_beats_taken = 0;

  // Last cycle with a handshake on any port
  longint last_activity = 0;

  // Figures
  longint latency_worst = -1;
  int latency_count = 0;
  longint pass_cycles_sum = 0;
  int pass_cycles_count = 0;
  bit ext_valid_orphan = 0;
  bit par_valid_orphan = 0;
  bit rbd_valid_orphan = 0;

  always @(posedge clk)
    engine_step();

  task automatic engine_step();
    if (trace)
      trace_ports();
    if ((cmd_valid && cmd_ready) || (fmt_wr_valid && fmt_wr_ready) || (bm_rcv_valid && bm_rcv_ready)
        || (ldpc_llr_valid && ldpc_llr_ready) || (ldpc_req_valid && ldpc_req_ready)
        || (ldpc_ext_valid && ldpc_ext_ready) || (fmt_par_valid && fmt_par_ready)
        || (bm_rbd_valid && bm_rbd_ready) || (sts_valid && sts_ready))
      last_activity = cyc;
    if (sts_ready !== 1'b1)
      sts_held_now();
    check_crossing();
    if (!in_reset)
      check_request_ready();
    take_inputs();
    // Judge no output while rst_n is low: a beat may still leave before the ports close
    if (!in_reset) begin
      watch_ext();
      watch_parity();
      watch_rebuilt();
      watch_status();
    end
    track_reset();
    check_hold();
    if (cyc > watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
      finish_run();
    end
    cyc = cyc + 1;
    drive_inputs();
    drive_outputs();
  endtask

  // Print every handshake when +trace is given
  task automatic trace_ports();
    if (fmt_par_valid)
      $display("[%0d] trace fmt_par ready %b tag %h last %b data %h", cyc, fmt_par_ready, fmt_par_tag,
               fmt_par_last, fmt_par_data[63:0]);
    if (bm_rbd_valid)
      $display("[%0d] trace bm_rbd ready %b tag %h last %b data %h", cyc, bm_rbd_ready, bm_rbd_tag,
               bm_rbd_last, bm_rbd_data[63:0]);
    if (ldpc_ext_valid)
      $display("[%0d] trace ldpc_ext ready %b error %b last %b data %h", cyc, ldpc_ext_ready,
               ldpc_ext_error, ldpc_ext_last, ldpc_ext_data[63:0]);
    if (sts_valid)
      $display("[%0d] trace sts ready %b data %h", cyc, sts_ready, sts_data);
    if (cmd_valid)
      $display("[%0d] trace cmd ready %b data %h", cyc, cmd_ready, cmd_data);
    if (ldpc_req_valid)
      $display("[%0d] trace ldpc_req ready %b slot %0d", cyc, ldpc_req_ready, ldpc_req_slot);
  endtask

  // Check the two-stage crossing
  task automatic check_crossing();
    cross_history[cyc % 3] = cross_in;
    if (cyc >= 2 && cross_out !== cross_history[(cyc - 2) % 3])
      fail($sformatf("cross_out %h is not cross_in of two cycles earlier %h",
                     cross_out, cross_history[(cyc - 2) % 3]));
  endtask

  // Check ports around reset
  task automatic track_reset();
    bit [4:0] readies;
    readies = {ldpc_req_ready, ldpc_llr_ready, bm_rcv_ready, fmt_wr_ready, cmd_ready};
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1;
        reset_low_first = cyc;
      end
      // Drop every transfer that the ports could still take before they close
      if (cyc <= reset_low_first + 2)
        abort_inputs();
      if (cyc >= reset_low_first + 3) begin
        if (readies !== 5'b0)
          fail($sformatf("ready %b high in reset (req, llr, rcv, wr, cmd)", readies));
        if ({ldpc_ext_valid, fmt_par_valid, bm_rbd_valid, sts_valid} !== 4'b0)
          fail($sformatf("output valid %b high in reset (ext, par, rbd, sts)",
                         {ldpc_ext_valid, fmt_par_valid, bm_rbd_valid, sts_valid}));
      end
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      reset_high_first = cyc;
      reset_opening = 1;
      port_opened = '0;
      note($sformatf("reset released after %0d cycles low", cyc - reset_low_first));
      sb_reset();
      ext_current = null;
      par_current = null;
      rbd_current = null;
      ext_beat = 0;
      par_beat = 0;
      rbd_beat = 0;
    end
    if (reset_opening) begin
      for (int i = 0; i < 5; i++)
        if (readies[i] && !port_opened[i])
          port_open_cycle[i] = cyc;
      port_opened = port_opened | readies;
      if (port_opened == 5'b11111) begin
        reset_opening = 0;
      end else if (cyc >= reset_high_first + 8) begin
        fail($sformatf("ports %b (req, llr, rcv, wr, cmd) not open 8 cycles after reset",
                       ~port_opened));
        reset_opening = 0;
      end
    end
  endtask

  // Drop every transfer in progress
  task automatic abort_inputs();
    if (present(cmd_current))
      cmd_current.aborted = 1;
    foreach (cmd_queue[i])
      cmd_queue[i].aborted = 1;
    if (present(write_current))
      write_current.aborted = 1;
    foreach (write_queue[i])
      write_queue[i].aborted = 1;
    if (present(recovery_current))
      recovery_current.aborted = 1;
    foreach (recovery_queue[i])
      recovery_queue[i].aborted = 1;
    if (present(llr_current))
      llr_current.aborted = 1;
    foreach (llr_queue[i])
      llr_queue[i].aborted = 1;
    if (present(req_current))
      req_current.aborted = 1;
    foreach (req_queue[i])
      req_queue[i].aborted = 1;
    cmd_current = null;
    write_current = null;
    recovery_current = null;
    llr_current = null;
    req_current = null;
    cmd_queue.delete();
    write_queue.delete();
    recovery_queue.delete();
    llr_queue.delete();
    req_queue.delete();
    write_presenting = 0;
    recovery_presenting = 0;
    llr_presenting = 0;
  endtask

  function automatic bit last_flag(int framing, int framing_beat, int beat, int final_beat);
    case (framing)
      1: return beat == framing_beat;
      2: return 1'b0;
      3: return beat == final_beat || beat == framing_beat;
      default: return beat == final_beat;
    endcase
  endfunction

  // Process the beats taken in this cycle
  task automatic take_inputs();
    if (cmd_valid && cmd_ready) begin
      if (absent(cmd_current)) begin
        fail("command taken with none presented");
      end else begin
        cmd_current.done = 1;
        cmd_current.cycle = cyc;
        sb_command(cmd_current.word);
        cmd_current = null;
      end
    end

    if (fmt_wr_valid && fmt_wr_ready && present(write_current)) begin
      sector_job job = write_current;
      if (write_beat == 0) begin
        job.started = 1;
        job.first_cycle = cyc;
        sb_write_sector(job);
        release_from_sector(job);
      end
      write_beat++;
      write_presenting = 0;
      if (write_beat == SECTOR_BEATS) begin
        job.done = 1;
        job.last_cycle = cyc;
        write_current = null;
      end
    end

    if (bm_rcv_valid && bm_rcv_ready && present(recovery_current)) begin
      sector_job job = recovery_current;
      if (recovery_beat == 0) begin
        job.started = 1;
        job.first_cycle = cyc;
        sb_recovery_sector(job);
        if (!job.release_at_last)
          release_from_sector(job);
      end
      recovery_beat++;
      recovery_beats_taken++;
      if (recovery_beat == 3) begin
        job.third_cycle = cyc;
        sb_third_beat(job);
      end
      recovery_presenting = 0;
      if (recovery_beat == SECTOR_BEATS) begin
        job.done = 1;
        job.last_cycle = cyc;
        recovery_current = null;
        sb_recovery_end(job);
        if (job.release_at_last)
          release_from_sector(job);
      end
    end

    if (ldpc_llr_valid && ldpc_llr_ready && present(llr_current)) begin
      llr_job job = llr_current;
      if (pass_running)
        fail($sformatf("LLR beat of slot %0d taken while a pass runs", job.slot));
      if (llr_beat == 0) begin
        job.started = 1;
        job.first_cycle = cyc;
        llr_open = 1;
        sb_llr(job);
      end
      llr_beat++;
      llr_presenting = 0;
      if (llr_beat == LLR_BEATS) begin
        job.done = 1;
        job.last_cycle = cyc;
        llr_open = 0;
        llr_current = null;
      end
    end

    if (present(req_current) && ldpc_req_valid && cyc == req_current.first_valid_cycle)
      req_current.ready_at_first = ldpc_req_ready;
    if (ldpc_req_valid && ldpc_req_ready && present(req_current)) begin
      req_job job = req_current;
      if (llr_open && !lent_hold())
        fail($sformatf("request for slot %0d taken while an LLR transfer is open", job.slot));
      if (answer_open)
        fail($sformatf("request for slot %0d taken before the previous answer's last beat",
                       job.slot));
      job.accepted = 1;
      job.accept_cycle = cyc;
      sb_request(job);
      answer_open = 1;
      pass_running = !job.answer.error;
      if (present(job.release_sector))
        job.release_sector.hold_until = cyc + job.release_offset;
      req_current = null;
    end
  endtask

  // ldpc_req_ready is low from the cycle after an LLR transfer's first beat or a request is taken
  // until the transfer's or the answer's last beat is taken
  bit request_ready_failed = 0;

  task automatic check_request_ready();
    bit transfer_open;
    transfer_open = llr_open && !lent_hold();
    if (!answer_open && !transfer_open)
      request_ready_failed = 0;
    if (ldpc_req_ready !== 1'b1 || request_ready_failed)
      return;
    if (answer_open)
      fail("ldpc_req_ready high before the previous answer's last beat was taken");
    else if (transfer_open)
      fail("ldpc_req_ready high while an LLR transfer is open");
    request_ready_failed = answer_open || transfer_open;
  endtask

  // Whether the open LLR transfer waits at its first beat for a slot lent to a running removal,
  // until that removal's last write
  function automatic bit lent_hold();
    sector_job removal;
    if (absent(llr_current) || !llr_current.started || absent(llr_current.lent_removal))
      return 0;
    removal = llr_current.lent_removal;
    return !removal.done || cyc <= removal.last_cycle + LENT_WRITE_LAST;
  endfunction

  task automatic release_from_sector(sector_job job);
    if (present(job.release_request))
      job.release_request.hold_until = cyc + job.release_offset;
  endtask

  // Extrinsic answers
  task automatic watch_ext();
    if (ldpc_ext_valid === 1'b1 && absent(ext_current)) begin
      if (expect_ext.size() == 0) begin
        if (!ext_valid_orphan)
          fail("ldpc_ext_valid high with no request answer pending");
        ext_valid_orphan = 1;
      end else begin
        ext_current = expect_ext[0];
        ext_beat = 0;
        ext_current.started = 1;
        ext_current.first_valid_cycle = cyc;
        measure_latency(ext_current);
      end
    end
    if (ldpc_ext_valid !== 1'b1)
      ext_valid_orphan = 0;
    if (absent(ext_current))
      return;
    if (ldpc_ext_ready !== 1'b1)
      ext_current.stalled = 1;
    if (!(ldpc_ext_valid && ldpc_ext_ready))
      return;

    // A pass that may also be refused, as the slot retires or its context moves to erasure solve
    if (present(ext_current.refusal) && ext_beat == 0) begin
      if (ldpc_ext_error === 1'b1) begin
        note($sformatf("request for slot %0d refused with reason %0d", ext_current.slot,
                       int'(ext_current.refusal.value[15:0])));
        ext_current.error = 1;
        ext_current.refusal.optional = 0;
      end else begin
        foreach (expect_sts[i])
          if (expect_sts[i] == ext_current.refusal) begin
            expect_sts.delete(i);
            break;
          end
      end
    end
    if (ext_current.error) begin
      if (ldpc_ext_error !== 1'b1 || ldpc_ext_last !== 1'b1 || ldpc_ext_data !== '0)
        fail($sformatf("refusal of slot %0d: beat has error %b last %b data %h, expected 1 1 0",
                       ext_current.slot, ldpc_ext_error, ldpc_ext_last, ldpc_ext_data));
      close_answer();
      return;
    end
    if (ldpc_ext_error !== 1'b0)
      fail($sformatf("pass of slot %0d beat %0d has error set", ext_current.slot, ext_beat));
    if (ldpc_ext_last !== (ext_beat == LLR_BEATS - 1))
      fail($sformatf("pass of slot %0d beat %0d has last %b", ext_current.slot, ext_beat,
                     ldpc_ext_last));
    if (ldpc_ext_data === ext_current.with_slot.b[ext_beat]) begin
      ext_current.beats_with++;
    end else if (ext_current.either && ldpc_ext_data === ext_current.without_slot.b[ext_beat]) begin
      ext_current.beats_without++;
    end else begin
      string alternative;
      alternative = "";
      if (ext_current.either)
        alternative = $sformatf(" or %0h", ext_current.without_slot.b[ext_beat]);
      // Report the first wrong beat of an answer, and count the rest
      if (ext_current.beats_wrong == 0)
        fail($sformatf("pass of slot %0d context %0d beat %0d: seen %0h expected %0h%s",
                       ext_current.slot, ext_current.context_id, ext_beat, ldpc_ext_data,
                       ext_current.with_slot.b[ext_beat], alternative));
      ext_current.beats_wrong++;
    end
    if (present(ext_current.model) && ldpc_ext_data !== ext_current.model.b[ext_beat]
        && !(present(ext_current.model_alternate)
             && ldpc_ext_data === ext_current.model_alternate.b[ext_beat]))
      fail($sformatf("pass of slot %0d beat %0d: seen %h, which the model's file does not give",
                     ext_current.slot, ext_beat, ldpc_ext_data));
    ext_beat++;
    if (ext_beat == LLR_BEATS) begin
      if (ext_current.beats_wrong > 1)
        fail($sformatf("pass of slot %0d context %0d: %0d of its beats were wrong", ext_current.slot,
                       ext_current.context_id, ext_current.beats_wrong));
      close_answer();
    end
  endtask

  task automatic measure_latency(exp_answer answer);
    longint latency;
    req_job job;
    job = answer.request;
    latency = cyc - job.first_valid_cycle;
    latency_count++;
    if (latency > latency_worst)
      latency_worst = latency;
    if (!job.ready_at_first && latency > 10)
      note($sformatf("request for slot %0d met ldpc_req_ready low in its first cycle: %0d cycles",
                     answer.slot, latency));
    if (job.ready_at_first && latency > 10)
      fail($sformatf("request for slot %0d: first extrinsic beat %0d cycles after the request",
                     answer.slot, latency));
    else if (cyc - job.accept_cycle > 10)
      fail($sformatf("request for slot %0d: first extrinsic beat %0d cycles after the request was taken",
                     answer.slot, cyc - job.accept_cycle));
  endtask

  task automatic close_answer();
    exp_answer answer;
    answer = ext_current;
    answer.done = 1;
    answer.last_cycle = cyc;
    answer.request.done = 1;
    answer.request.done_cycle = cyc;
    void'(expect_ext.pop_front());
    ext_current = null;
    answer_open = 0;
    pass_running = 0;
    if (!answer.error && !answer.stalled) begin
      longint cycles;
      cycles = answer.last_cycle - answer.first_valid_cycle + 1;
      pass_cycles_sum += cycles;
      pass_cycles_count++;
      if (cycles > LLR_BEATS)
        fail($sformatf("pass of slot %0d took %0d cycles with ready held high", answer.slot, cycles));
    end
  endtask

  // Find the pending sector of a context
  function automatic int find_expected(int port, int c);
    if (port == PORT_PAR) begin
      foreach (expect_par[i])
        if (int'(expect_par[i].tag[11:10]) == c)
          return i;
    end else begin
      foreach (expect_rbd[i])
        if (int'(expect_rbd[i].tag[11:10]) == c)
          return i;
    end
    return -1;
  endfunction

  // Parity sectors on fmt_par_
  task automatic watch_parity();
    if (fmt_par_valid === 1'b1 && absent(par_current)) begin
      int index;
      index = find_expected(PORT_PAR, int'(fmt_par_tag[11:10]));
      if (index < 0) begin
        if (!par_valid_orphan)
          fail($sformatf("fmt_par_valid high with tag %h and no parity sector pending", fmt_par_tag));
        par_valid_orphan = 1;
      end else begin
        par_current = expect_par[index];
        expect_par.delete(index);
        par_beat = 0;
        begin_output_sector(par_current, fmt_par_tag, "fmt_par");
      end
    end
    if (fmt_par_valid !== 1'b1)
      par_valid_orphan = 0;
    if (absent(par_current))
      return;
    if (fmt_par_ready !== 1'b1)
      par_current.stalled = 1;
    if (pass_running)
      par_current.shared = 1;
    if (!(fmt_par_valid && fmt_par_ready))
      return;
    check_sector_beat(par_current, par_beat, fmt_par_data, fmt_par_last);
    par_beat++;
    if (par_beat == SECTOR_BEATS) begin
      end_output_sector(par_current);
      sb_parity_done(par_current);
      par_current = null;
    end
  endtask

  // Rebuilt sectors on bm_rbd_
  task automatic watch_rebuilt();
    if (bm_rbd_valid === 1'b1 && absent(rbd_current)) begin
      int index;
      index = find_expected(PORT_RBD, int'(bm_rbd_tag[11:10]));
      if (index < 0) begin
        if (!rbd_valid_orphan)
          fail($sformatf("bm_rbd_valid high with tag %h and no rebuilt sector pending", bm_rbd_tag));
        rbd_valid_orphan = 1;
      end else begin
        rbd_current = expect_rbd[index];
        expect_rbd.delete(index);
        rbd_beat = 0;
        begin_output_sector(rbd_current, bm_rbd_tag, "bm_rbd");
      end
    end
    if (bm_rbd_valid !== 1'b1)
      rbd_valid_orphan = 0;
    if (absent(rbd_current))
      return;
    if (bm_rbd_ready !== 1'b1)
      rbd_current.stalled = 1;
    if (pass_running)
      rbd_current.shared = 1;
    if (!(bm_rbd_valid && bm_rbd_ready))
      return;
    check_sector_beat(rbd_current, rbd_beat, bm_rbd_data, bm_rbd_last);
    rbd_beat++;
    if (rbd_beat == SECTOR_BEATS) begin
      end_output_sector(rbd_current);
      sb_rebuilt_done(rbd_current);
      rbd_current = null;
    end
  endtask

  task automatic begin_output_sector(exp_sector sector, logic [13:0] tag, string port);
    sector.started = 1;
    sector.first_valid_cycle = cyc;
    sector.recovery_beats_at_first = int'(recovery_beats_taken);
    if (tag !== sector.tag)
      fail($sformatf("%s: %s has tag %h, expected %h", port, sector.what, tag, sector.tag));
    if (present(sector.after) && !(sector.after.done && sector.after.last_cycle < cyc))
      fail($sformatf("%s: %s began before the last sector of its count was taken", port,
                     sector.what));
  endtask

  task automatic check_sector_beat(exp_sector sector, int beat, logic [255:0] data, logic last);
    if (data !== sector.data.b[beat])
      fail($sformatf("%s beat %0d: seen %h expected %h", sector.what, beat, data, sector.data.b[beat]));
    if (last !== (beat == SECTOR_BEATS - 1))
      fail($sformatf("%s beat %0d has last %b", sector.what, beat, last));
    if (present(sector.model) && data !== sector.model.b[beat])
      fail($sformatf("%s beat %0d: seen %h, the model's file gives %h", sector.what, beat, data,
                     sector.model.b[beat]));
  endtask

  task automatic end_output_sector(exp_sector sector);
    longint cycles;
    sector.done = 1;
    sector.last_cycle = cyc;
    cycles = sector.last_cycle - sector.first_valid_cycle + 1;
    if (!sector.stalled && !sector.shared && cycles > SECTOR_BEATS)
      fail($sformatf("%s took %0d cycles to leave with ready held high", sector.what, cycles));
  endtask

  // Status packets
  logic [63:0] last_unexpected = '0;

  // Every status taken and its cycle, for cases that judge an order of their own
  logic [63:0] status_log [$];
  longint status_log_cycle [$];

  task automatic watch_status();
    int index;
    exp_status entry;
    if (!(sts_valid === 1'b1 && sts_ready === 1'b1))
      return;
    status_log.push_back(sts_data);
    status_log_cycle.push_back(cyc);
    status_arrived[int'(sts_data[63:56])][int'(sts_data[55:54])]++;
    index = -1;
    foreach (expect_sts[i]) begin
      bit ahead;
      bit ordered;

      // Take an ordered pair's first form ahead of its marker status and the other after it, up
      // to the marker of the next later form
      ordered = expect_sts[i].after_code >= 0;
      ahead = !ordered || status_seen[expect_sts[i].after_code][expect_sts[i].after_context]
                           <= expect_sts[i].after_count;
      if (((sts_data & expect_sts[i].mask) === (expect_sts[i].value & expect_sts[i].mask) && ahead)
          || (expect_sts[i].has_alternate
              && (sts_data & expect_sts[i].alternate_mask)
                 === (expect_sts[i].alternate & expect_sts[i].alternate_mask)
              && (!ordered || !ahead) && !later_seen(expect_sts[i], 0))) begin
        index = i;
        break;
      end
      foreach (expect_sts[i].later_value[k])
        if ((sts_data & expect_sts[i].later_mask[k])
              === (expect_sts[i].later_value[k] & expect_sts[i].later_mask[k])
            && later_seen(expect_sts[i], k) && !later_seen(expect_sts[i], k + 1))
          index = i;
      if (index >= 0)
        break;
    end
    if (index < 0) begin
      // Print an unexpected status once while it repeats, and count each
      if (sts_data === last_unexpected) begin
        fail_count++;
      end else begin
        fail($sformatf("unexpected status %h (code %h context %0d kind %0d position %0d slot %0d value %h)",
                       sts_data, sts_data[63:56], sts_data[55:54], sts_data[53:52], sts_data[49:40],
                       sts_data[34:32], sts_data[15:0]));
        last_unexpected = sts_data;
      end

      // Take it as the first pending status of its code and context, so that one wrong field
      // does not fail every status behind it
      foreach (expect_sts[i])
        if (expect_sts[i].value[63:54] === sts_data[63:54] && !expect_sts[i].optional) begin
          note($sformatf("taken in place of %s (%h)", expect_sts[i].what, expect_sts[i].value));
          expect_sts.delete(i);
          status_seen[int'(sts_data[63:56])][int'(sts_data[55:54])]++;
          break;
        end
      return;
    end
    entry = expect_sts[index];
    if (entry.has_alternate && (sts_data & entry.alternate_mask) === (entry.alternate & entry.alternate_mask)
        && (sts_data & entry.mask) !== (entry.value & entry.mask))
      note($sformatf("%s arrived in its other allowed form %h", entry.what, sts_data));
    if (entry.group != GROUP_FREE)
      for (int i = 0; i < index; i++)
        if (expect_sts[i].group == entry.group && !expect_sts[i].optional)
          fail($sformatf("status %s arrived before %s", entry.what, expect_sts[i].what));

    // A command taken after an event's last decision cycle leaves behind the event's status
    if (entry.group == GROUP_COMMAND)
      for (int i = 0; i < index; i++)
        if (expect_sts[i].event_status && !expect_sts[i].optional && !expect_sts[i].order_failed
            && entry.pushed_cycle > event_latest(expect_sts[i])) begin
          fail($sformatf("status %s of a command taken %0d cycles after the event left ahead of %s",
                         entry.what, entry.pushed_cycle - expect_sts[i].pushed_cycle,
                         expect_sts[i].what));
          expect_sts[i].order_failed = 1;
        end

    // Transitions of every context leave in the order in which they are decided
    if (transition_code(entry))
      for (int i = 0; i < index; i++)
        if (transition_code(expect_sts[i]) && !expect_sts[i].optional && !expect_sts[i].order_failed
            && event_latest(expect_sts[i]) < entry.earliest) begin
          fail($sformatf("status %s (event in cycle %0d) left ahead of %s (event in cycle %0d)",
                         entry.what, entry.pushed_cycle, expect_sts[i].what,
                         expect_sts[i].pushed_cycle));
          expect_sts[i].order_failed = 1;
        end

    // Events of different sources far enough apart leave in their order (the same source is
    // checked above)
    for (int i = 0; i < index; i++)
      if ((expect_sts[i].group == GROUP_FREE || expect_sts[i].group != entry.group)
          && !expect_sts[i].optional && !expect_sts[i].order_failed
          && order_latest_of(expect_sts[i]) < FOREVER - ORDER_SPACING
          && order_latest_of(expect_sts[i]) + ORDER_SPACING < entry.order_earliest) begin
        fail($sformatf("status %s (event from cycle %0d) left ahead of %s (event by cycle %0d)",
                       entry.what, entry.order_earliest, expect_sts[i].what,
                       order_latest_of(expect_sts[i])));
        expect_sts[i].order_failed = 1;
      end
    expect_sts.delete(index);
    status_seen[int'(sts_data[63:56])][int'(sts_data[55:54])]++;
  endtask

  // Whether the marker status of later form k of a STATE has left (none past the last)
  function automatic bit later_seen(exp_status entry, int k);
    if (k >= entry.later_code.size())
      return 0;
    return status_seen[entry.later_code[k]][entry.later_context[k]] > entry.later_count[k];
  endfunction

  // An event's last decision cycle, lifted where a low sts_ready lifts the bound
  function automatic longint event_latest(exp_status entry);
    if (entry.held_voids && sts_held_cycle >= entry.held_from)
      return FOREVER;
    return entry.latest;
  endfunction

  function automatic bit transition_code(exp_status entry);
    int code;
    code = int'(entry.value[63:56]);
    return entry.event_status
           && (code == ST_CLOSE_DONE || code == ST_SYNDROMES_COMPLETE || code == ST_RECOVERY_DONE);
  endfunction

  // Hold every output beat until it is taken
  task automatic check_hold();
    bit reset_near;
    reset_near = in_reset || cyc == reset_high_first;
    if (!reset_near) begin
      if (prev_ext_valid && !prev_ext_ready
          && (ldpc_ext_valid !== 1'b1 || {ldpc_ext_error, ldpc_ext_last, ldpc_ext_data} !== prev_ext))
        fail("ldpc_ext_ beat changed or dropped before it was taken");
      if (prev_par_valid && !prev_par_ready
          && (fmt_par_valid !== 1'b1 || {fmt_par_last, fmt_par_tag, fmt_par_data} !== prev_par))
        fail("fmt_par_ beat changed or dropped before it was taken");
      if (prev_rbd_valid && !prev_rbd_ready
          && (bm_rbd_valid !== 1'b1 || {bm_rbd_last, bm_rbd_tag, bm_rbd_data} !== prev_rbd))
        fail("bm_rbd_ beat changed or dropped before it was taken");
      if (prev_sts_valid && !prev_sts_ready && (sts_valid !== 1'b1 || sts_data !== prev_sts))
        fail("sts_ packet changed or dropped before it was taken");
    end
    prev_ext_valid = ldpc_ext_valid === 1'b1;
    prev_ext_ready = ldpc_ext_ready;
    prev_ext = {ldpc_ext_error, ldpc_ext_last, ldpc_ext_data};
    prev_par_valid = fmt_par_valid === 1'b1;
    prev_par_ready = fmt_par_ready;
    prev_par = {fmt_par_last, fmt_par_tag, fmt_par_data};
    prev_rbd_valid = bm_rbd_valid === 1'b1;
    prev_rbd_ready = bm_rbd_ready;
    prev_rbd = {bm_rbd_last, bm_rbd_tag, bm_rbd_data};
    prev_sts_valid = sts_valid === 1'b1;
    prev_sts_ready = sts_ready;
    prev_sts = sts_data;
  endtask

  function automatic bit gap();
    return gap_percent != 0 && random.percent(gap_percent);
  endfunction

  function automatic logic [13:0] beat_tag(logic [13:0] tag, int beat);
    logic [63:0] noise;
    if (beat == 0 || !scramble_tags)
      return tag;
    noise = random.next();
    return noise[13:0];
  endfunction

  // Present the next beat on every input
  task automatic drive_inputs();
    if (absent(cmd_current) && cmd_queue.size() > 0 && cmd_queue[0].hold_until <= cyc && !gap())
      cmd_current = cmd_queue.pop_front();
    cmd_valid <= present(cmd_current);
    cmd_data <= (present(cmd_current)) ? cmd_current.word : 64'h0;

    if (absent(write_current) && write_queue.size() > 0 && write_queue[0].hold_until <= cyc) begin
      write_current = write_queue.pop_front();
      write_beat = 0;
    end
    if (present(write_current) && (write_presenting || !gap())) begin
      write_presenting = 1;
      fmt_wr_valid <= 1'b1;
      fmt_wr_data <= write_current.data.b[write_beat];
      fmt_wr_tag <= beat_tag(write_current.tag, write_beat);
      fmt_wr_last <= last_flag(write_current.framing, write_current.framing_beat, write_beat,
                               SECTOR_BEATS - 1);
    end else begin
      fmt_wr_valid <= 1'b0;
    end

    if (absent(recovery_current) && recovery_queue.size() > 0
        && recovery_queue[0].hold_until <= cyc) begin
      recovery_current = recovery_queue.pop_front();
      recovery_beat = 0;
    end
    if (present(recovery_current) && (recovery_presenting || (!recovery_paused() && !gap()))) begin
      recovery_presenting = 1;
      bm_rcv_valid <= 1'b1;
      bm_rcv_data <= recovery_current.data.b[recovery_beat];
      bm_rcv_tag <= beat_tag(recovery_current.tag, recovery_beat);
      bm_rcv_last <= last_flag(recovery_current.framing, recovery_current.framing_beat,
                               recovery_beat, SECTOR_BEATS - 1);
    end else begin
      bm_rcv_valid <= 1'b0;
    end

    // The decoder keeps its own LLR transfers and requests apart
    if (absent(llr_current) && llr_queue.size() > 0 && llr_queue[0].hold_until <= cyc
        && absent(req_current)) begin
      llr_current = llr_queue.pop_front();
      llr_beat = 0;
    end
    if (present(llr_current) && (llr_presenting || !gap())) begin
      llr_presenting = 1;
      ldpc_llr_valid <= 1'b1;
      ldpc_llr_data <= llr_current.data.b[llr_beat];
      ldpc_llr_slot <= 3'(llr_current.slot);
      ldpc_llr_last <= last_flag(llr_current.framing, llr_current.framing_beat, llr_beat,
                                 LLR_BEATS - 1);
    end else begin
      ldpc_llr_valid <= 1'b0;
    end

    if (absent(req_current) && req_queue.size() > 0 && req_queue[0].hold_until <= cyc
        && (req_queue[0].ignore_rules || (absent(llr_current) && !answer_open))) begin
      req_current = req_queue.pop_front();
      req_current.presented = 1;
      req_current.first_valid_cycle = cyc;
    end
    ldpc_req_valid <= present(req_current);
    ldpc_req_slot <= (present(req_current)) ? 3'(req_current.slot) : 3'd0;
  endtask

  // Hold a recovery sector's stream before its pause beat for the job's pause cycles
  function automatic bit recovery_paused();
    sector_job job;
    job = recovery_current;
    if (job.pause_beat != recovery_beat)
      return 0;
    if (job.pause_until < 0)
      job.pause_until = cyc + job.pause_cycles;
    return cyc < job.pause_until;
  endfunction

  // Drive the output readies and the crossing
  task automatic drive_outputs();
    logic [551:0] noise;
    ldpc_ext_ready <= ready_choice(PORT_EXT);
    fmt_par_ready <= ready_choice(PORT_PAR);
    bm_rbd_ready <= ready_choice(PORT_RBD);
    sts_ready <= ready_choice(PORT_STS);
    for (int w = 0; w < 9; w++) begin
      logic [63:0] word;
      word = random.next();
      if (w < 8)
        noise[64 * w +: 64] = word;
      else
        noise[551:512] = word[39:0];
    end
    cross_in <= noise;
  endtask

  function automatic logic ready_choice(int port);
    if (force_low[port])
      return 1'b0;
    if (port == PORT_PAR && hold_close_done && present(par_current) && par_current.closes
        && par_beat == SECTOR_BEATS - 1)
      return 1'b0;
    if (port == PORT_RBD) begin
      if (!(present(rbd_current) && rbd_beat == SECTOR_BEATS - 1))
        rebuilt_last_held = 0;
      else if (rebuilt_last_held < rebuilt_last_hold) begin
        rebuilt_last_held++;
        return 1'b0;
      end
    end
    if (stall_percent[port] == 0)
      return 1'b1;
    return !random.percent(stall_percent[port]);
  endfunction
