// Status packet queue

module oce_status_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        close,
  input  logic        hub_request,
  input  logic [63:0] hub_packet,
  output logic        hub_grant,
  output logic        hub_headroom,
  input  logic        sector_request,
  input  logic [63:0] sector_packet,
  output logic        sector_grant,
  input  logic        command_request,
  input  logic [63:0] command_packet,
  output logic        command_grant,
  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [63:0] sts_data
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int SOURCES = 3;

  logic [63:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    room;
  logic                    push;
  logic                    pop;
  logic [63:0]             push_packet;
  logic [SOURCES-1:0]      request;
  logic [SOURCES-1:0]      grant;
  logic [SOURCES-1:0]      held_valid;
  logic [63:0]             held_packet [SOURCES];
  logic [SOURCES-1:0]      drain;
  logic [SOURCES-1:0]      free;
  logic [63:0]             packet [SOURCES];

  assign request = {command_request, sector_request, hub_request};
  assign packet[0] = hub_packet;
  assign packet[1] = sector_packet;
  assign packet[2] = command_packet;
  assign hub_grant = grant[0];
  assign sector_grant = grant[1];
  assign command_grant = grant[2];

  // Move one held packet a cycle into the queue, the hub first
  // Each source owns one holding register, so a grant depends only on registers and the source's
  // own request, never on what the other sources ask in the same cycle.
  assign room = count < DEPTH;
  assign drain[0] = room & held_valid[0];
  assign drain[1] = room & held_valid[1] & !held_valid[0];
  assign drain[2] = room & held_valid[2] & !held_valid[0] & !held_valid[1];
  assign push = |held_valid & room;

  always_comb begin
    if (held_valid[0]) begin
      push_packet = held_packet[0];
    end else if (held_valid[1]) begin
      push_packet = held_packet[1];
    end else begin
      push_packet = held_packet[2];
    end
  end

  // Keep room for a refusal
  // The request port opens for the next cycle, and the hub decodes a request the cycle after. Two
  // packets can enter the queue before then, one of them a transfer's LLR_FRAMING, so a refusal
  // needs a third free entry.
  assign hub_headroom = count <= DEPTH - 3;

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
