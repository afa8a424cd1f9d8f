// Command packet decoder

module oce_packet_decoder (
  input  logic [63:0]    packet,
  input  logic [3:0][2:0] modes,
  output logic [3:0]     opcode,
  output logic [1:0]     ctx,
  output logic [1:0]     kind,
  output logic [9:0]     position,
  output logic [10:0]    count,
  output logic [4:0]     enable_value,
  output logic [3:0]     refuse_reason
);

  localparam logic [3:0] OPEN_WRITE = 4'h1;
  localparam logic [3:0] CLOSE = 4'h2;
  localparam logic [3:0] OPEN_RECOVER = 4'h3;
  localparam logic [3:0] FAIL = 4'h4;
  localparam logic [3:0] LIST_END = 4'h5;
  localparam logic [3:0] CONFIG = 4'h8;
  localparam logic [2:0] MODE_WRITE = 3'd1;
  localparam logic [2:0] MODE_LISTING = 3'd3;
  localparam logic [10:0] COUNT_LIMIT = 11'd1024;

  logic [2:0] mode;
  logic       known;
  logic       legal;
  logic       in_range;

  // Split the fields
  assign opcode = packet[63:60];
  assign ctx = packet[57:56];
  assign kind = packet[53:52];
  assign position = packet[49:40];
  assign count = packet[10:0];
  assign enable_value = packet[4:0];
  assign mode = modes[ctx];

  // Check the opcode against the context's mode
  assign known = (opcode >= OPEN_WRITE) & (opcode <= CONFIG);

  always_comb begin
    case (opcode)
      CLOSE: legal = mode == MODE_WRITE;
      FAIL, LIST_END: legal = mode == MODE_LISTING;
      default: legal = 1'b1;
    endcase
  end

  // Check the fields that have a range
  always_comb begin
    case (opcode)
      CLOSE, OPEN_RECOVER: in_range = count <= COUNT_LIMIT;
      FAIL: in_range = kind != 2'd3;
      default: in_range = 1'b1;
    endcase
  end

  // Rank the reasons found in the packet alone
  always_comb begin
    if (!known) begin
      refuse_reason = 4'd1;
    end else if (!legal) begin
      refuse_reason = 4'd2;
    end else if (!in_range) begin
      refuse_reason = 4'd7;
    end else begin
      refuse_reason = 4'd0;
    end
  end

endmodule
