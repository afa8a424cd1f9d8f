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

  logic [63:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    room;
  logic                    push;
  logic                    pop;
  logic [63:0]             push_packet;

  // Grant one requester a cycle, the hub first
  assign room = count < DEPTH;
  assign hub_grant = room & hub_request;
  assign sector_grant = room & sector_request & !hub_request;
  assign command_grant = room & command_request & !hub_request & !sector_request;
  assign push = hub_grant | sector_grant | command_grant;

  always_comb begin
    if (hub_request) begin
      push_packet = hub_packet;
    end else if (sector_request) begin
      push_packet = sector_packet;
    end else begin
      push_packet = command_packet;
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
