// Parity-port scheduler

module oce_port_scheduler #(
  parameter int FAILED_SLOTS = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          fmt_valid,
  input  logic [255:0]                  fmt_data,
  input  logic [13:0]                   fmt_tag,
  input  logic                          fmt_last,
  output logic                          fmt_take,
  input  logic                          rcv_valid,
  input  logic [255:0]                  rcv_data,
  input  logic [13:0]                   rcv_tag,
  input  logic                          rcv_last,
  output logic                          rcv_take,

  input  logic                          hub_pass_read,
  input  logic [7:0]                    hub_pass_addr,

  input  logic                          emit_busy,
  input  logic                          emit_turn_request,
  output logic                          emit_turn_grant,
  input  logic                          emit_turn_done,
  input  logic                          emit_op_request,
  output logic                          emit_op_grant,
  input  logic [7:0]                    emit_op_addr,
  input  logic [7:0]                    emit_coef_a,
  input  logic [7:0]                    emit_coef_b,
  input  logic [6:0]                    emit_op_word,
  input  logic                          rebuild_busy,
  input  logic                          rebuild_turn_request,
  output logic                          rebuild_turn_grant,
  input  logic                          rebuild_turn_done,
  input  logic                          rebuild_op_request,
  output logic                          rebuild_op_grant,
  input  logic [7:0]                    rebuild_op_addr,
  input  logic [7:0]                    rebuild_coef_a,
  input  logic [7:0]                    rebuild_coef_b,
  input  logic [6:0]                    rebuild_op_word,

  output logic                          lookup_start,
  output logic                          lookup_stream,
  output logic [13:0]                   lookup_tag,
  input  logic                          verdict_valid,
  input  logic                          verdict_accept,
  input  logic                          verdict_retire,
  input  logic [2:0]                    verdict_retire_slot,
  input  logic                          status_port_busy,
  input  logic                          event_waiting,
  output logic                          fail_window,
  input  logic                          emit_port_stalled,
  input  logic                          rebuild_port_stalled,
  output logic                          end_valid,
  output logic [1:0]                    end_ctx,
  output logic [1:0]                    end_kind,
  output logic [9:0]                    end_position,
  output logic                          end_framing,
  input  logic                          end_ready,
  output logic [3:0]                    ctx_busy,

  output logic [9:0]                    weight_position,
  input  logic [7:0]                    weight,

  output logic [7:0]                    fresh_addr,
  input  logic [1:0]                    fresh,
  output logic                          fresh_clear,
  output logic [7:0]                    fresh_clear_addr,
  output logic [1:0]                    fresh_clear_wen,

  output logic [FAILED_SLOTS-1:0]       retiring,
  output logic [FAILED_SLOTS-1:0][6:0]  retire_written,

  output logic [2:0]                    pp_op,
  output logic [7:0]                    pp_addr,
  output logic                          pp_slot,
  output logic [1:0]                    pp_fresh,
  output logic [1:0]                    pp_wen,
  output logic [7:0]                    pp_coef_a,
  output logic [7:0]                    pp_coef_b,
  output logic [511:0]                  pp_data,
  output logic                          pp_data_load,
  output logic                          out_issue,
  output logic                          out_engine,
  output logic [6:0]                    out_word
);

  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_ACC_READ = 3'd1;
  localparam logic [2:0] OP_ACC_WRITE = 3'd2;
  localparam logic [2:0] OP_PASS_READ = 3'd3;
  localparam logic [2:0] OP_OUT_READ = 3'd4;
  localparam logic [1:0] KIND_P = 2'd1;
  localparam logic [1:0] KIND_Q = 2'd2;

  // Turn state
  logic        turn_active;
  logic        turn_acc;
  logic        turn_stream;
  logic [6:0]  turn_age;
  logic        turn_stalled;
  logic        grant_write;
  logic        grant_recovery;
  logic        write_work;
  logic        recovery_work;
  logic        acc_now;
  logic        acc_stream;
  logic        turn_finished;

  // Sector records
  logic        record_valid [2];
  logic [1:0]  record_ctx [2];
  logic [1:0]  record_kind [2];
  logic [9:0]  record_position [2];
  logic [7:0]  record_weight [2];
  logic        record_verdict [2];
  logic [1:0]  record_wen [2];
  logic        record_retire [2];
  logic [2:0]  record_retire_slot [2];
  logic        record_framing [2];
  logic        record_reading [2];
  logic        record_ended [2];
  logic        next_record;
  logic        fill_record;
  logic        lookup_record;
  logic        lookup_pending;
  logic        weight_pending;
  logic        read_record;
  logic        write_record;
  logic        end_record;
  logic [5:0]  read_word;
  logic [5:0]  write_word;
  logic [6:0]  beat_count;

  // Beats waiting for their write
  logic [255:0] queue_first;
  logic [255:0] queue_second;
  logic [255:0] queue_third;
  logic [1:0]   queue_count;
  logic [1:0]   queue_base;
  logic         queue_room;
  logic [255:0] head_data;
  logic [13:0]  head_tag;
  logic         head_last;
  logic         head_valid;
  logic         take;
  logic         start_sector;

  // Reads in flight
  logic [1:0]  outstanding;
  logic        read_last_cycle;
  logic        oldest_settled;
  logic        verdict_ready;
  logic        write_ok;
  logic        read_ok;
  logic        write_issue;
  logic        read_issue;
  logic        out_slot_free;
  logic        out_last_cycle;
  logic        emit_first;
  logic [1:0]  write_wen;
  logic [1:0]  verdict_wen;
  logic        verdict_now;
  logic [7:0]  write_weight;
  logic        queue_clk [3];
  logic        queue_load [3];

  // Pick the stream head for the accumulate turn
  assign acc_now = (turn_active & turn_acc) | (!turn_active & ((grant_write & !emit_turn_request) | (grant_recovery & !rebuild_turn_request)));
  assign acc_stream = turn_active ? turn_stream : grant_recovery;
  assign head_valid = acc_stream ? rcv_valid : fmt_valid;
  assign head_data = acc_stream ? rcv_data : fmt_data;
  assign head_tag = acc_stream ? rcv_tag : fmt_tag;
  assign head_last = acc_stream ? rcv_last : fmt_last;

  // Arbitrate turns between the streams
  assign write_work = emit_turn_request | fmt_valid;
  assign recovery_work = rebuild_turn_request | rcv_valid;

  oce_stream_arbiter arbiter (
    .clk            (clk),
    .reset          (reset),
    .free           (!turn_active),
    .write_work     (write_work),
    .recovery_work  (recovery_work),
    .grant_write    (grant_write),
    .grant_recovery (grant_recovery)
  );

  assign emit_turn_grant = grant_write & emit_turn_request;
  assign rebuild_turn_grant = grant_recovery & rebuild_turn_request;

  // Take beats while the queue has room and a record is free for a new sector
  assign queue_room = (queue_count - (write_issue ? 2'd2 : 2'd0)) < 2'd3;
  assign start_sector = (beat_count == 7'd0);
  assign take = acc_now & head_valid & queue_room & (!start_sector | (!record_valid[next_record] & !status_port_busy & !event_waiting & !lookup_pending));
  assign fmt_take = take & !acc_stream;
  assign rcv_take = take & acc_stream;

  assign lookup_start = take & start_sector;
  assign lookup_stream = acc_stream;
  assign lookup_tag = head_tag;
  assign weight_position = head_tag[9:0];

  // End an engine's turn also when a reopen drops its job, which can coincide with the grant
  assign turn_finished = turn_active & (turn_acc ? (take & (beat_count == 7'd127)) : (emit_turn_done | rebuild_turn_done | (turn_stream ? !rebuild_busy : !emit_busy)));

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_active <= 1'b0;
      turn_acc <= 1'b0;
      turn_stream <= 1'b0;
      turn_age <= 7'd0;
    end else if (!turn_active & (grant_write | grant_recovery)) begin
      turn_active <= 1'b1;
      turn_acc <= grant_write ? !emit_turn_request : !rebuild_turn_request;
      turn_stream <= grant_recovery;
      turn_age <= 7'd0;
    end else if (turn_finished) begin
      turn_active <= 1'b0;
    end else if (turn_age != 7'd127) begin
      turn_age <= turn_age + 7'd1;
    end
  end

  // Register the stall of the output that holds the turn
  always_ff @(posedge clk) begin
    if (reset) begin
      turn_stalled <= 1'b0;
    end else begin
      turn_stalled <= turn_active & !turn_acc & (turn_stream ? rebuild_port_stalled : emit_port_stalled);
    end
  end

  // Leave the status port to a FAIL only well inside a turn, or when no sector waits
  // An output turn keeps the window open while its port is held, because the turn cannot end until
  // the beats dropped behind the held one have been read again.
  assign fail_window = turn_active ? (turn_acc ? ((beat_count != 7'd0) & (beat_count < 7'd120)) : ((turn_age < 7'd100) | turn_stalled)) : (!write_work & !recovery_work);

  // Count beats of the sector in the turn
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 7'd0;
    end else if (take) begin
      beat_count <= beat_count + 7'd1;
    end
  end

  // Queue the beats
  assign queue_base = queue_count - (write_issue ? 2'd2 : 2'd0);
  assign queue_load[0] = (take & (queue_base == 2'd0)) | (write_issue & (queue_count == 2'd3));
  assign queue_load[1] = take & (queue_base == 2'd1);
  assign queue_load[2] = take & (queue_base == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_base + {1'b0, take};
    end
  end

  for (genvar k = 0; k < 3; k++) begin : queue_entry
    oce_clock_gate gate (
      .clk         (clk),
      .enable      (queue_load[k] | reset),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[k])
    );
  end

  // Choose the first entry's source by the queue's fill alone, since its gate already knows the take
  always_ff @(posedge queue_clk[0]) begin
    queue_first <= (queue_base == 2'd0) ? head_data : queue_third;
  end

  always_ff @(posedge queue_clk[1]) begin
    queue_second <= head_data;
  end

  always_ff @(posedge queue_clk[2]) begin
    queue_third <= head_data;
  end

  // Open a record on the first beat of a sector
  always_ff @(posedge clk) begin
    if (reset) begin
      next_record <= 1'b0;
      fill_record <= 1'b0;
      lookup_record <= 1'b0;
      lookup_pending <= 1'b0;
      weight_pending <= 1'b0;
      for (int r = 0; r < 2; r++) begin
        record_valid[r] <= 1'b0;
        record_reading[r] <= 1'b0;
        record_ended[r] <= 1'b0;
        record_verdict[r] <= 1'b0;
      end
    end else begin
      weight_pending <= lookup_start;
      if (lookup_start) begin
        record_valid[next_record] <= 1'b1;
        record_reading[next_record] <= 1'b1;
        record_ended[next_record] <= 1'b0;
        record_verdict[next_record] <= 1'b0;
        next_record <= !next_record;
        fill_record <= next_record;
        lookup_record <= next_record;
        lookup_pending <= 1'b1;
      end
      if (verdict_valid) begin
        record_verdict[lookup_record] <= 1'b1;
        lookup_pending <= 1'b0;
      end
      if (read_issue & (read_word == 6'd63)) begin
        record_reading[read_record] <= 1'b0;
      end
      if (write_issue & (write_word == 6'd63)) begin
        record_ended[write_record] <= 1'b1;
      end
      if (end_valid & end_ready) begin
        record_valid[end_record] <= 1'b0;
        record_ended[end_record] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      record_ctx[next_record] <= head_tag[11:10];
      record_kind[next_record] <= head_tag[13:12];
      record_position[next_record] <= head_tag[9:0];
    end
    if (weight_pending) begin
      record_weight[lookup_record] <= weight;
    end
    if (verdict_valid) begin
      record_retire[lookup_record] <= verdict_retire;
      record_retire_slot[lookup_record] <= verdict_retire_slot;
      record_wen[lookup_record] <= verdict_wen;
    end
  end

  // Enable the memories that the sector's kind adds into, none if refused
  always_comb begin
    if (!verdict_accept) begin
      verdict_wen = 2'b00;
    end else if (record_kind[lookup_record] == KIND_P) begin
      verdict_wen = 2'b01;
    end else if (record_kind[lookup_record] == KIND_Q) begin
      verdict_wen = 2'b10;
    end else begin
      verdict_wen = 2'b11;
    end
  end

  // Check the framing of each beat against its count
  always_ff @(posedge clk) begin
    if (take) begin
      if (start_sector) begin
        record_framing[next_record] <= head_last;
      end else if (head_last != (beat_count == 7'd127)) begin
        record_framing[fill_record] <= 1'b1;
      end
    end
  end

  // Track reads in flight, at most one for each in-flight register
  assign oldest_settled = !((outstanding == 2'd1) & read_last_cycle);
  assign verdict_now = verdict_valid & (lookup_record == write_record);
  assign verdict_ready = record_verdict[write_record] | verdict_now;
  assign write_ok = (outstanding != 2'd0) & oldest_settled & (queue_count >= 2'd2) & verdict_ready;
  assign read_ok = (outstanding != 2'd2) & record_valid[read_record] & record_reading[read_record];
  assign write_issue = !hub_pass_read & write_ok;
  assign read_issue = !hub_pass_read & !write_ok & read_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 2'd0;
      read_last_cycle <= 1'b0;
      read_record <= 1'b0;
      write_record <= 1'b0;
      end_record <= 1'b0;
      read_word <= 6'd0;
      write_word <= 6'd0;
    end else begin
      read_last_cycle <= read_issue;
      outstanding <= outstanding + {1'b0, read_issue} - {1'b0, write_issue};
      if (read_issue) begin
        read_word <= read_word + 6'd1;
        if (read_word == 6'd63) begin
          read_record <= !read_record;
        end
      end
      if (write_issue) begin
        write_word <= write_word + 6'd1;
        if (write_word == 6'd63) begin
          write_record <= !write_record;
        end
      end
      if (end_valid & end_ready) begin
        end_record <= !end_record;
      end
    end
  end

  // Hand finished sectors to the context table
  assign end_valid = record_ended[end_record];
  assign end_ctx = record_ctx[end_record];
  assign end_kind = record_kind[end_record];
  assign end_position = record_position[end_record];
  assign end_framing = record_framing[end_record];

  for (genvar c = 0; c < 4; c++) begin : busy_ctx
    assign ctx_busy[c] = (record_valid[0] & (record_ctx[0] == c)) | (record_valid[1] & (record_ctx[1] == c));
  end

  // Record how far a removal that retires a slot has written
  always_ff @(posedge clk) begin
    if (reset) begin
      retiring <= '0;
    end else begin
      for (int j = 0; j < FAILED_SLOTS; j++) begin
        if (verdict_valid & verdict_retire & (verdict_retire_slot == j)) begin
          retiring[j] <= 1'b1;
          retire_written[j] <= (write_issue & verdict_now) ? 7'd1 : 7'd0;
        end else if (write_issue & record_retire[write_record] & (record_retire_slot[write_record] == j)) begin
          retire_written[j] <= {1'b0, write_word} + 7'd1;
        end
        if (end_valid & end_ready & record_retire[end_record] & (record_retire_slot[end_record] == j)) begin
          retiring[j] <= 1'b0;
        end
      end
    end
  end

  // Share the reads of emission and rebuild, two cycles apart, turn holder first
  assign out_slot_free = !hub_pass_read & !write_ok & !read_ok & !out_last_cycle;
  assign emit_first = !(turn_active & !turn_acc & turn_stream);
  assign emit_op_grant = out_slot_free & emit_op_request & (emit_first | !rebuild_op_request);
  assign rebuild_op_grant = out_slot_free & rebuild_op_request & !(emit_first & emit_op_request);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_last_cycle <= 1'b0;
    end else begin
      out_last_cycle <= emit_op_grant | rebuild_op_grant;
    end
  end

  assign out_issue = emit_op_grant | rebuild_op_grant;
  assign out_engine = rebuild_op_grant;
  assign out_word = rebuild_op_grant ? rebuild_op_word : emit_op_word;

  // Look up the fresh bits for whichever read can go this cycle
  always_comb begin
    if (hub_pass_read) begin
      fresh_addr = hub_pass_addr;
    end else if (read_ok) begin
      fresh_addr = {record_ctx[read_record], read_word};
    end else if (rebuild_op_request & !(emit_first & emit_op_request)) begin
      fresh_addr = rebuild_op_addr;
    end else begin
      fresh_addr = emit_op_addr;
    end
  end

  assign write_wen = verdict_now ? verdict_wen : record_wen[write_record];
  assign write_weight = (record_kind[write_record] == KIND_Q) ? 8'h01 : record_weight[write_record];
  assign fresh_clear = write_issue & (write_wen != 2'b00);
  assign fresh_clear_addr = {record_ctx[write_record], write_word};
  assign fresh_clear_wen = write_wen;

  // Drive one parity-port operation a cycle
  always_comb begin
    pp_op = OP_IDLE;
    pp_addr = fresh_addr;
    pp_slot = 1'b0;
    pp_wen = 2'b00;
    pp_coef_a = emit_coef_a;
    pp_coef_b = emit_coef_b;
    if (hub_pass_read) begin
      pp_op = OP_PASS_READ;
    end else if (write_issue) begin
      pp_op = OP_ACC_WRITE;
      pp_addr = {record_ctx[write_record], write_word};
      pp_slot = write_word[0];
      pp_wen = write_wen;
      pp_coef_b = write_weight;
    end else if (read_issue) begin
      pp_op = OP_ACC_READ;
      pp_slot = read_word[0];
    end else if (rebuild_op_grant) begin
      pp_op = OP_OUT_READ;
      pp_coef_a = rebuild_coef_a;
      pp_coef_b = rebuild_coef_b;
    end else if (emit_op_grant) begin
      pp_op = OP_OUT_READ;
    end
  end

  assign pp_fresh = fresh;
  assign pp_data_load = write_issue;

  // Split the word into each slice's share of the two beats
  for (genvar s = 0; s < 4; s++) begin : share
    assign pp_data[128*s +: 32] = queue_first[32*s +: 32];
    assign pp_data[128*s + 32 +: 32] = queue_first[32*s + 128 +: 32];
    assign pp_data[128*s + 64 +: 32] = queue_second[32*s +: 32];
    assign pp_data[128*s + 96 +: 32] = queue_second[32*s + 128 +: 32];
  end

`ifndef SYNTHESIS
  // Keep to one operation a cycle on the parity port, after four cycles of reset
  logic [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (reset) begin
      if (reset_cycles != 3'd4) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= 3'd0;
    end
    if ((reset_cycles == 3'd4) & !reset) begin
      one_parity_op: assert ((3'(hub_pass_read) + 3'(write_issue) + 3'(read_issue) + 3'(emit_op_grant) + 3'(rebuild_op_grant)) <= 3'd1);
      write_after_read: assert (!write_issue || (outstanding != 2'd0));
    end
  end
`endif

endmodule
