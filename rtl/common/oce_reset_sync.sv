// Reset synchronizer

module oce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic stage_first;

  // Sample the reset pin twice on the clock
  always_ff @(posedge clk) begin
    stage_first <= rst_n;
    rst_sync_n <= stage_first;
  end

endmodule
