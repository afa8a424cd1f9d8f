// Root clock multiplexer

module oce_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = test_mode ? scan_clk : clk;

endmodule
