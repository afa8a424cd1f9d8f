// Write and recovery stream arbiter

module oce_stream_arbiter (
  input  logic clk,
  input  logic reset,
  input  logic free,
  input  logic write_work,
  input  logic recovery_work,
  output logic grant_write,
  output logic grant_recovery
);

  logic last_recovery;

  // Alternate by sector when both streams have work
  assign grant_write = free & write_work & (!recovery_work | last_recovery);
  assign grant_recovery = free & recovery_work & (!write_work | !last_recovery);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_recovery <= 1'b0;
    end else if (grant_write) begin
      last_recovery <= 1'b0;
    end else if (grant_recovery) begin
      last_recovery <= 1'b1;
    end
  end

endmodule
