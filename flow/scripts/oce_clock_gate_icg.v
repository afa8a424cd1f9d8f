// Clock gate wrapper, ASAP7 view

// Map the wrapper onto the kit's integrated clock gate. The test enable goes to SE, so scan
// shift opens every gate. The cell is LVT, the flavor of the flops and the clock tree.
module oce_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);
  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );
endmodule
