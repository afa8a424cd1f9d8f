// LLR hub

module oce_llr_hub #(
  parameter int FAILED_SLOTS = 4
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          llr_valid,
  input  logic [511:0]                  llr_data,
  input  logic [2:0]                    llr_slot,
  input  logic                          llr_last,
  output logic                          llr_take,
  input  logic                          llr_port_accept,
  input  logic                          llr_port_ready,
  output logic                          llr_open,
  input  logic                          req_valid,
  input  logic [2:0]                    req_slot,
  output logic                          req_take,
  output logic                          req_open_beat,
  output logic                          req_open_quiet,

  input  logic [3:0][2:0]               modes,

  input  logic                          assign_valid,
  input  logic [2:0]                    assign_slot,
  input  logic [1:0]                    assign_ctx,
  input  logic                          assign_is_p,
  input  logic [9:0]                    assign_position,
  input  logic                          free_valid,
  input  logic [1:0]                    free_ctx,
  input  logic                          free_solved,
  input  logic                          retire_valid,
  input  logic [2:0]                    retire_slot,
  output logic [FAILED_SLOTS-1:0][1:0]  slot_state,
  output logic [FAILED_SLOTS-1:0][1:0]  slot_ctx,
  output logic [FAILED_SLOTS-1:0]       slot_is_p,
  output logic [FAILED_SLOTS-1:0][9:0]  slot_position,

  input  logic [FAILED_SLOTS-1:0]       retiring,
  input  logic [FAILED_SLOTS-1:0][6:0]  retire_written,

  output logic                          pass_read,
  output logic [7:0]                    pass_read_addr,
  output logic                          band_pass_valid,
  output logic [7:0]                    band_pass_addr,
  output logic [FAILED_SLOTS-1:0]       band_pass_mask,
  output logic                          band_pass_erase,
  output logic                          band_llr_valid,
  output logic [2:0]                    band_llr_slot,
  output logic [7:0]                    band_llr_addr,
  output logic [511:0]                  band_llr_data,
  output logic                          band_ext_valid,
  output logic [7:0]                    band_ext_index,
  output logic                          band_ext_error,
  output logic                          band_ext_final,

  input  logic                          replay_valid,
  input  logic [7:0]                    replay_index,
  input  logic                          answer_taken,

  output logic                          refusal_request,
  output logic [63:0]                   refusal_packet,
  input  logic                          refusal_grant,
  output logic                          refused_request,
  output logic [63:0]                   refused_packet,
  input  logic                          refused_grant,
  output logic                          framing_request,
  output logic [63:0]                   framing_packet,
  input  logic                          framing_grant,
  input  logic                          framing_free
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_ACTIVE = 2'd1;
  localparam logic [1:0] SLOT_SOLVED = 2'd2;
  localparam logic [2:0] MODE_SOFT = 3'd5;
  localparam logic [7:0] CODE_LLR_REFUSED = 8'h12;
  localparam logic [7:0] CODE_LLR_FRAMING = 8'h13;
  localparam logic [7:0] CODE_PASS_REFUSED = 8'h20;

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_RUN,
    PASS_WAIT
  } pass_state_t;

  logic [FAILED_SLOTS-1:0]  slot_loaded;
  logic [FAILED_SLOTS-1:0][1:0] retire_ctx;
  logic [FAILED_SLOTS-1:0]  retire_loaded;
  logic [FAILED_SLOTS-1:0]  request_lent;
  logic [FAILED_SLOTS-1:0]  pass_lent;
  logic [FAILED_SLOTS-1:0]  written_all;
  pass_state_t              pass_state;
  pass_state_t              pass_state_next;
  logic [1:0]               pass_ctx;
  logic                     pass_error;
  logic [FAILED_SLOTS-1:0]  pass_part;
  logic [FAILED_SLOTS-1:0]  pass_loaded;
  logic [FAILED_SLOTS-1:0]  pass_retired;
  logic [7:0]               pass_index;
  logic [7:0]               pass_last;
  logic                     stage_valid;
  logic [7:0]               stage_index;
  logic                     stage_read;
  logic                     stage_error;
  logic [FAILED_SLOTS-1:0]  word_excluded;
  logic [FAILED_SLOTS-1:0]  excluded;
  logic [FAILED_SLOTS-1:0]  excluded_now;
  logic [FAILED_SLOTS-1:0]  request_part;
  logic                     request_in_range;
  logic [1:0]               request_state;
  logic [1:0]               request_ctx;
  logic [3:0]               refuse_reason;
  logic                     decode;
  logic                     issue;

  logic [7:0]               hub_count;
  logic [7:0]               hub_count_next;
  logic [3:0]               port_count_low;
  logic [3:0]               port_count_high;
  logic                     port_idle;
  logic                     port_last;
  logic                     port_closed_next;
  logic                     transfer_slot_ok;
  logic                     transfer_accept;
  logic [2:0]               transfer_slot;
  logic                     transfer_framing;
  logic                     transfer_intact;
  logic                     beat_first;
  logic                     beat_final;
  logic                     framing_now;
  logic                     beat_accept;
  logic [2:0]               beat_slot;
  logic                     llr_allowed;
  logic                     llr_lent;
  logic                     llr_refused;
  logic                     llr_framing;
  logic                     llr_room;
  logic                     lent_wait;
  logic                     lent_waited;

  // Slot map
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int j = 0; j < FAILED_SLOTS; j++) begin
        slot_state[j] <= SLOT_FREE;
        slot_loaded[j] <= 1'b0;
      end
    end else begin
      for (int j = 0; j < FAILED_SLOTS; j++) begin
        if (assign_valid & (assign_slot == j)) begin
          slot_state[j] <= SLOT_ACTIVE;
          slot_loaded[j] <= 1'b0;
        end else if (free_valid & (slot_state[j] == SLOT_ACTIVE) & (slot_ctx[j] == free_ctx)) begin
          slot_state[j] <= free_solved ? SLOT_SOLVED : SLOT_FREE;
          slot_loaded[j] <= 1'b0;
        end else if (retire_valid & (retire_slot == j)) begin
          slot_state[j] <= SLOT_FREE;
          slot_loaded[j] <= 1'b0;
        end else if (llr_take & beat_final & transfer_accept & transfer_intact & (transfer_slot == j)) begin
          slot_loaded[j] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < FAILED_SLOTS; j++) begin
      if (assign_valid & (assign_slot == j)) begin
        slot_ctx[j] <= assign_ctx;
        slot_is_p[j] <= assign_is_p;
        slot_position[j] <= assign_position;
      end
    end
  end

  // Lend a retired slot's LLRs to its old context until the removal has written every word
  // The slot can be assigned again meanwhile, so its old context and loaded flag are kept apart.
  always_ff @(posedge clk) begin
    for (int j = 0; j < FAILED_SLOTS; j++) begin
      if (retire_valid & (retire_slot == j)) begin
        retire_ctx[j] <= slot_ctx[j];
        retire_loaded[j] <= slot_loaded[j];
      end
    end
  end

  // Check a request against the slot map and its context's mode
  assign request_in_range = req_slot < FAILED_SLOTS;
  assign request_state = request_in_range ? slot_state[req_slot[$clog2(FAILED_SLOTS)-1:0]] : SLOT_FREE;
  assign request_ctx = slot_ctx[req_slot[$clog2(FAILED_SLOTS)-1:0]];

  always_comb begin
    if (request_state == SLOT_SOLVED) begin
      refuse_reason = 4'd3;
    end else if (request_state != SLOT_ACTIVE) begin
      refuse_reason = 4'd2;
    end else if (modes[request_ctx] != MODE_SOFT) begin
      refuse_reason = 4'd1;
    end else begin
      refuse_reason = 4'd0;
    end
  end

  for (genvar j = 0; j < FAILED_SLOTS; j++) begin : request_slot_part
    assign request_lent[j] = retiring[j] & (retire_ctx[j] == request_ctx);
    assign request_part[j] = (((slot_state[j] == SLOT_ACTIVE) & (slot_ctx[j] == request_ctx)) | request_lent[j]) & (req_slot != j);
  end

  // Decode a request when no LLR transfer is under way
  assign decode = req_valid & (pass_state == PASS_IDLE) & (hub_count == 8'd0) & ((refuse_reason == 4'd0) | refusal_grant);
  assign req_take = decode;

  // Issue the answer's beats, replaying from the first beat not taken
  assign pass_last = pass_error ? 8'd0 : 8'd255;
  assign issue = (pass_state == PASS_RUN) | replay_valid;

  always_comb begin
    pass_state_next = pass_state;
    if (decode & (refuse_reason != 4'd0)) begin
      pass_state_next = PASS_WAIT;
    end else if (decode) begin
      pass_state_next = PASS_RUN;
    end else if (pass_state != PASS_IDLE) begin
      if (replay_valid & (replay_index == pass_last)) begin
        pass_state_next = PASS_WAIT;
      end else if (replay_valid) begin
        pass_state_next = PASS_RUN;
      end else if ((pass_state == PASS_RUN) & (pass_index == pass_last)) begin
        pass_state_next = PASS_WAIT;
      end
    end
  end

  // Close the answer as its last beat is taken, last in the logic since it comes from the port
  // Only an open answer has a last beat to take, so no decode can meet it.
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_state <= PASS_IDLE;
      stage_valid <= 1'b0;
    end else begin
      pass_state <= pass_state_t'(answer_taken ? PASS_IDLE : pass_state_next);
      stage_valid <= decode | ((pass_state != PASS_IDLE) & !answer_taken & issue);
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      pass_ctx <= request_ctx;
      pass_error <= refuse_reason != 4'd0;
      pass_part <= request_part;
      pass_loaded <= slot_loaded | (request_lent & retire_loaded);
      pass_index <= 8'd1;
      stage_index <= 8'd0;
      stage_read <= 1'b1;
      stage_error <= refuse_reason != 4'd0;
    end else if (replay_valid) begin
      pass_index <= replay_index + 8'd1;
      stage_index <= replay_index;
      stage_read <= 1'b1;
      stage_error <= pass_error;
    end else if (pass_state == PASS_RUN) begin
      pass_index <= pass_index + 8'd1;
      stage_index <= pass_index;
      stage_read <= pass_index[1:0] == 2'd0;
      stage_error <= pass_error;
    end
  end

  // Note removals of the pass's context that have written every word
  // The decode cycle takes the new context's view, so a removal that ends in it is not lost.
  for (genvar j = 0; j < FAILED_SLOTS; j++) begin : retire_done
    assign pass_lent[j] = retiring[j] & (retire_ctx[j] == pass_ctx);
    assign written_all[j] = retire_written[j][6] & (decode ? request_lent[j] : pass_lent[j]);
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      pass_retired <= written_all;
    end else begin
      pass_retired <= pass_retired | written_all;
    end
  end

  // Leave a retiring slot out of a word once the removal has written that word
  for (genvar j = 0; j < FAILED_SLOTS; j++) begin : retire_rule
    assign excluded[j] = pass_retired[j] | (pass_lent[j] & (retire_written[j] > {1'b0, stage_index[7:2]}));
  end

  assign excluded_now = stage_read ? excluded : word_excluded;

  always_ff @(posedge clk) begin
    if (stage_valid & stage_read) begin
      word_excluded <= excluded;
    end
  end

  assign pass_read = stage_valid & stage_read & !stage_error;
  assign pass_read_addr = {pass_ctx, stage_index[7:2]};
  assign band_pass_valid = stage_valid & !stage_error;
  assign band_pass_addr = stage_index;
  assign band_pass_mask = pass_part & pass_loaded & ~excluded_now;
  assign band_pass_erase = |(pass_part & ~pass_loaded & ~excluded_now);
  assign band_ext_valid = stage_valid;
  assign band_ext_index = stage_error ? 8'd0 : stage_index;
  assign band_ext_error = stage_error;
  assign band_ext_final = stage_error | (stage_index == 8'd255);

  // Take LLR beats only while no pass runs
  // A transfer to an active slot that is still lent to its old context waits at its first beat,
  // because passes of that context read the slot for the words that the removal has not written.
  // Every first beat also waits until the LLR_FRAMING place in the status queue is free, so the
  // final beat never waits for room and a request taken after it is decoded at once.
  assign beat_first = hub_count == 8'd0;
  assign beat_final = hub_count == 8'd255;
  assign transfer_slot_ok = (llr_slot < FAILED_SLOTS) & (slot_state[llr_slot[$clog2(FAILED_SLOTS)-1:0]] == SLOT_ACTIVE);
  assign framing_now = llr_last != beat_final;
  assign beat_accept = beat_first ? transfer_slot_ok : transfer_accept;
  assign beat_slot = beat_first ? llr_slot : transfer_slot;
  assign llr_lent = (llr_slot < FAILED_SLOTS) & retiring[llr_slot[$clog2(FAILED_SLOTS)-1:0]];
  assign lent_wait = llr_valid & beat_first & transfer_slot_ok & llr_lent;
  assign llr_allowed = llr_valid & (pass_state == PASS_IDLE) & !(req_valid & beat_first) & !lent_wait & !(beat_first & lent_waited);

  // Hold the first beat for one more cycle once its wait for a lent slot ends
  // The request input's ready trails the wait by a cycle, and a request taken in that cycle must
  // still find the transfer not begun.
  always_ff @(posedge clk) begin
    if (reset) begin
      lent_waited <= 1'b0;
    end else begin
      lent_waited <= lent_wait;
    end
  end

  assign llr_refused = beat_first & !transfer_slot_ok;
  assign llr_framing = beat_final & (transfer_framing | framing_now);
  assign llr_room = beat_first ? (framing_free & (!llr_refused | refused_grant)) : (!llr_framing | framing_grant);
  assign llr_take = llr_allowed & llr_room;

  assign band_llr_valid = llr_take & beat_accept;
  assign band_llr_slot = beat_slot;
  assign band_llr_addr = hub_count;
  assign band_llr_data = llr_data;

  assign hub_count_next = hub_count + {7'd0, llr_take};

  always_ff @(posedge clk) begin
    if (reset) begin
      hub_count <= 8'd0;
    end else begin
      hub_count <= hub_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (llr_take & beat_first) begin
      transfer_accept <= transfer_slot_ok;
      transfer_slot <= llr_slot;
      transfer_framing <= framing_now;
    end else if (llr_take & framing_now) begin
      transfer_framing <= 1'b1;
    end
  end

  // Forget the transfer's slot if the slot map moves under it
  always_ff @(posedge clk) begin
    if (llr_take & beat_first) begin
      transfer_intact <= 1'b1;
    end else if ((assign_valid & (assign_slot == transfer_slot)) | (retire_valid & (retire_slot == transfer_slot)) | (free_valid & (slot_ctx[transfer_slot[$clog2(FAILED_SLOTS)-1:0]] == free_ctx))) begin
      transfer_intact <= 1'b0;
    end
  end

  // Keep LLR transfers and passes apart
  // The port's beats are counted in two halves, and whether the transfer closes is read from
  // registered flags, so the port's valid meets only a carry of four bits and a final select.
  assign port_closed_next = llr_port_accept ? port_last : port_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_count_low <= 4'd0;
      port_count_high <= 4'd0;
      port_idle <= 1'b1;
      port_last <= 1'b0;
    end else begin
      if (llr_port_accept) begin
        port_count_low <= port_count_low + 4'd1;
      end
      if (llr_port_accept & (port_count_low == 4'hF)) begin
        port_count_high <= port_count_high + 4'd1;
      end
      port_idle <= port_closed_next;
      port_last <= llr_port_accept ? ({port_count_high, port_count_low} == 8'hFE) : ({port_count_high, port_count_low} == 8'hFF);
    end
  end

  // Close both inputs while a request waits or its answer runs
  // Ready then depends on registers and the port's own beat, not on this cycle's decode. A request
  // opens once the transfer's last beat is in, since a decode waits for the hub to finish it, or
  // while the transfer's first beat waits for a lent slot, since the decode then goes first.
  // The request input's opening is given for both outcomes of the LLR port's valid, which comes
  // from the west pins late in the cycle and only selects between the two at the skid buffer.
  assign llr_open = (pass_state == PASS_IDLE) & !req_valid;
  assign req_open_beat = llr_open & ((llr_port_ready ? port_last : port_idle) | lent_wait);
  assign req_open_quiet = llr_open & (port_idle | lent_wait);

  // Report refusals and misframed transfers, each through its own place in the status queue
  assign refusal_request = req_valid & (pass_state == PASS_IDLE) & (hub_count == 8'd0) & (refuse_reason != 4'd0);
  assign refused_request = llr_allowed & llr_refused & framing_free;
  assign framing_request = llr_allowed & llr_framing;

  always_comb begin
    refusal_packet = 64'd0;
    refusal_packet[63:56] = CODE_PASS_REFUSED;
    refusal_packet[34:32] = req_slot;
    refusal_packet[3:0] = refuse_reason;
    refused_packet = 64'd0;
    refused_packet[63:56] = CODE_LLR_REFUSED;
    refused_packet[34:32] = llr_slot;
    framing_packet = 64'd0;
    framing_packet[63:56] = CODE_LLR_FRAMING;
    framing_packet[34:32] = transfer_slot;
  end

endmodule
