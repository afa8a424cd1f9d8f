// Status packet queue

module oce_status_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        close,
  input  logic        refusal_request,
  input  logic [63:0] refusal_packet,
  output logic        refusal_grant,
  output logic        refusal_free,
  input  logic        refused_request,
  input  logic [63:0] refused_packet,
  output logic        refused_grant,
  input  logic        framing_request,
  input  logic [63:0] framing_packet,
  output logic        framing_grant,
  output logic        framing_free,
  input  logic        sector_request,
  input  logic [63:0] sector_packet,
  output logic        sector_grant,
  input  logic        command_request,
  input  logic [63:0] command_packet,
  output logic        command_grant,
  input  logic        event_request,
  input  logic [63:0] event_packet,
  output logic        event_grant,
  output logic        event_free,
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [63:0] sts_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int SOURCES = 6;

  logic [63:0]                     entry [DEPTH];
  logic [POINTER_BITS-1:0]         write_pointer;
  logic [POINTER_BITS-1:0]         read_pointer;
  logic [POINTER_BITS:0]           count;
  logic                            room;
  logic                            push;
  logic                            pop;
  logic [63:0]                     push_packet;
  logic [SOURCES-1:0]              request;
  logic [SOURCES-1:0]              grant;
  logic [SOURCES-1:0]              held_valid;
  logic [63:0]                     held_packet [SOURCES];
  logic [SOURCES-1:0]              drain;
  logic [SOURCES-1:0]              free;
  logic [SOURCES*SOURCES-1:0]      older;
  logic [63:0]                     packet [SOURCES];

  assign request = {event_request, command_request, sector_request, framing_request, refused_request, refusal_request};
  assign packet[0] = refusal_packet;
  assign packet[1] = refused_packet;
  assign packet[2] = framing_packet;
  assign packet[3] = sector_packet;
  assign packet[4] = command_packet;
  assign packet[5] = event_packet;
  assign refusal_grant = grant[0];
  assign refused_grant = grant[1];
  assign framing_grant = grant[2];
  assign sector_grant = grant[3];
  assign command_grant = grant[4];
  assign event_grant = grant[5];
  assign refusal_free = free[0];
  assign framing_free = free[2];
  assign event_free = free[5];

  // Track the order in which the holding registers were loaded
  // One register per pair i < j, set when i was loaded first. older[k*SOURCES + j] is high when j
  // was loaded before k. Registers loaded in the same cycle are ordered by index.
  for (genvar i = 0; i < SOURCES; i++) begin : age_row
    for (genvar j = i + 1; j < SOURCES; j++) begin : age_column
      logic first;

      always_ff @(posedge clk) begin
        if (reset) begin
          first <= 1'b0;
        end else if (grant[j]) begin
          first <= 1'b1;
        end else if (grant[i]) begin
          first <= 1'b0;
        end
      end

      assign older[j*SOURCES + i] = first;
      assign older[i*SOURCES + j] = !first;
    end

    assign older[i*SOURCES + i] = 1'b0;
  end

  // Move the oldest held packet a cycle into the queue
  // Each source owns one holding register and the choice reads registers only, so a grant depends
  // only on registers and the source's own request.
  assign room = count < DEPTH;

  for (genvar k = 0; k < SOURCES; k++) begin : oldest
    assign drain[k] = room & held_valid[k] & !(|(held_valid & older[k*SOURCES +: SOURCES]));
  end

  assign push = |held_valid & room;

  always_comb begin
    push_packet = 64'd0;
    for (int k = 0; k < SOURCES; k++) begin
      push_packet = push_packet | ({64{drain[k]}} & held_packet[k]);
    end
  end

  // Take a source's packet whenever its holding register is free or leaving
  for (genvar k = 0; k < SOURCES; k++) begin : source
    assign free[k] = !held_valid[k] | drain[k];
    assign grant[k] = request[k] & free[k];

    always_ff @(posedge clk) begin
      if (reset) begin
        held_valid[k] <= 1'b0;
      end else begin
        held_valid[k] <= grant[k] | (held_valid[k] & !drain[k]);
      end
    end

    always_ff @(posedge clk) begin
      if (grant[k]) begin
        held_packet[k] <= packet[k];
      end
    end
  end

  // Move the oldest packet to the output register
  assign pop = (count != 0) & (!sts_valid | sts_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + push - pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_packet;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset | close) begin
      sts_valid <= 1'b0;
    end else begin
      sts_valid <= pop | (sts_valid & !sts_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sts_data <= entry[read_pointer];
    end
  end

endmodule
