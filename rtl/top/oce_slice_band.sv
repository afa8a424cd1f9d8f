// Band registers of one slice

module oce_slice_band #(
  parameter int FAILED_SLOTS = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic [2:0]              pp_op,
  input  logic [7:0]              pp_addr,
  input  logic                    pp_slot,
  input  logic [1:0]              pp_fresh,
  input  logic [1:0]              pp_wen,
  input  logic [7:0]              pp_coef_a,
  input  logic [7:0]              pp_coef_b,
  input  logic [127:0]            pp_data,
  input  logic                    pp_data_load,
  input  logic                    llr_valid,
  input  logic [2:0]              llr_slot,
  input  logic [7:0]              llr_addr,
  input  logic [127:0]            llr_data,
  input  logic                    pass_valid,
  input  logic [7:0]              pass_addr,
  input  logic [FAILED_SLOTS-1:0] pass_mask,
  input  logic                    pass_erase,

  output logic [2:0]              slice_pp_op,
  output logic [7:0]              slice_pp_addr,
  output logic                    slice_pp_slot,
  output logic [1:0]              slice_pp_fresh,
  output logic [1:0]              slice_pp_wen,
  output logic [7:0]              slice_pp_coef_a,
  output logic [7:0]              slice_pp_coef_b,
  output logic [127:0]            slice_pp_data,
  output logic                    slice_llr_valid,
  output logic [2:0]              slice_llr_slot,
  output logic [7:0]              slice_llr_addr,
  output logic [127:0]            slice_llr_data,
  output logic                    slice_pass_valid,
  output logic [7:0]              slice_pass_addr,
  output logic [FAILED_SLOTS-1:0] slice_pass_mask,
  output logic                    slice_pass_erase,

  input  logic                    slice_ext_valid,
  input  logic [127:0]            slice_ext_data,
  input  logic                    ext_clear,
  input  logic                    slice_out_valid,
  input  logic [63:0]             slice_out_data,
  output logic [127:0]            ext_data,
  output logic [63:0]             out_data
);

  logic ext_clear_held;
  logic pp_data_clk;
  logic llr_data_clk;
  logic ext_data_clk;
  logic out_data_clk;

  // Register the commands toward the slice
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_pp_op <= 3'd0;
      slice_llr_valid <= 1'b0;
      slice_pass_valid <= 1'b0;
    end else begin
      slice_pp_op <= pp_op;
      slice_llr_valid <= llr_valid;
      slice_pass_valid <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_pp_addr <= pp_addr;
    slice_pp_slot <= pp_slot;
    slice_pp_fresh <= pp_fresh;
    slice_pp_wen <= pp_wen;
    slice_pp_coef_a <= pp_coef_a;
    slice_pp_coef_b <= pp_coef_b;
    slice_llr_slot <= llr_slot;
    slice_llr_addr <= llr_addr;
    slice_pass_addr <= pass_addr;
    slice_pass_mask <= pass_mask;
    slice_pass_erase <= pass_erase;
  end

  // Gate the wide words on their loads
  oce_clock_gate pp_data_gate (
    .clk         (clk),
    .enable      (pp_data_load | reset),
    .test_enable (scan_en),
    .gated_clk   (pp_data_clk)
  );

  oce_clock_gate llr_data_gate (
    .clk         (clk),
    .enable      (llr_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (llr_data_clk)
  );

  // Hold the error flag one cycle, beside this band's answer register
  always_ff @(posedge clk) begin
    if (reset) begin
      ext_clear_held <= 1'b0;
    end else begin
      ext_clear_held <= ext_clear;
    end
  end

  oce_clock_gate ext_data_gate (
    .clk         (clk),
    .enable      (slice_ext_valid | ext_clear_held | reset),
    .test_enable (scan_en),
    .gated_clk   (ext_data_clk)
  );

  oce_clock_gate out_data_gate (
    .clk         (clk),
    .enable      (slice_out_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (out_data_clk)
  );

  always_ff @(posedge pp_data_clk) begin
    slice_pp_data <= pp_data;
  end

  always_ff @(posedge llr_data_clk) begin
    slice_llr_data <= llr_data;
  end

  // Register the answers coming back, and zero for an error beat in the slot that it takes
  always_ff @(posedge ext_data_clk) begin
    ext_data <= ext_clear_held ? 128'd0 : slice_ext_data;
  end

  always_ff @(posedge out_data_clk) begin
    out_data <= slice_out_data;
  end

endmodule
