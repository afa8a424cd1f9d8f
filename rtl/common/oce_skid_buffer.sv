// Two-entry skid buffer with registered ready

module oce_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;
  logic             head_from_input;
  logic             head_from_spare;
  logic             spare_load;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_clk;
  logic             spare_clk;

  assign push = in_valid & in_ready;
  assign pop = head_valid & out_ready;

  // Steer the incoming beat
  assign head_from_input = push & (!head_valid | (pop & !spare_valid));
  assign head_from_spare = pop & spare_valid;
  assign spare_load = push & head_valid & !pop;
  assign head_valid_next = head_from_input | head_from_spare | (head_valid & !pop);
  assign spare_valid_next = spare_load | (spare_valid & !pop);

  // Track occupancy and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      in_ready <= open & !spare_valid_next;
    end
  end

  // Gate the data registers on their loads
  oce_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_from_input | head_from_spare | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  oce_clock_gate spare_gate (
    .clk         (clk),
    .enable      (spare_load | reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_from_spare ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  assign out_valid = head_valid;
  assign out_data = head_data;

endmodule
