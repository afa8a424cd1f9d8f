// Output port register with hold and replay

module oce_out_port #(
  parameter int DATA_WIDTH = 256,
  parameter int SIDE_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  close,
  input  logic                  scan_en,
  input  logic                  restart,
  input  logic                  in_valid,
  input  logic [7:0]            in_index,
  input  logic                  in_final,
  input  logic [DATA_WIDTH-1:0] in_data,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [DATA_WIDTH-1:0] out_data,
  output logic [SIDE_WIDTH-1:0] out_side,
  output logic [7:0]            expected,
  output logic                  replay_valid,
  output logic [7:0]            replay_index,
  output logic                  final_accepted,
  output logic                  final_taken
);

  logic held_final;
  logic free;
  logic match;
  logic load;
  logic data_clk;

  // Take only the next beat in order, and only into a free register
  assign free = !out_valid | out_ready;
  assign match = in_valid & (in_index == expected);
  assign load = match & free;

  always_ff @(posedge clk) begin
    if (reset | close) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= load | (out_valid & !out_ready);
    end
  end

  // Count beats in order, restarting after the final beat
  always_ff @(posedge clk) begin
    if (reset | restart) begin
      expected <= 8'd0;
      held_final <= 1'b0;
    end else if (load) begin
      expected <= in_final ? 8'd0 : expected + 8'd1;
      held_final <= in_final;
    end
  end

  // Ask for a replay when the expected beat is dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= match & !free;
    end
  end

  always_ff @(posedge clk) begin
    replay_index <= expected;
  end

  assign final_accepted = load & in_final;
  assign final_taken = out_valid & out_ready & held_final;

  // Hold the beat behind a gated clock
  oce_clock_gate data_gate (
    .clk         (clk),
    .enable      (load | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
    out_side <= in_side;
  end

endmodule
