// Buffer-manager crossing stages

module oce_crossing #(
  parameter int WIDTH = 552
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] cross_in,
  output logic [WIDTH-1:0] cross_out
);

  logic [WIDTH-1:0] stage_north;

  // Two plain stages, no reset and no enable
  always_ff @(posedge clk) begin
    stage_north <= cross_in;
    cross_out <= stage_north;
  end

endmodule
