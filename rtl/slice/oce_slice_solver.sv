// Erasure solver and output stage

module oce_slice_solver (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         out_read,
  input  logic [7:0]   coefficient_a,
  input  logic [7:0]   coefficient_b,
  input  logic [127:0] parity_p,
  input  logic [127:0] parity_q,
  output logic         out_valid,
  output logic [63:0]  out_data
);

  logic         read_stage4;
  logic         read_stage5;
  logic         low_half_sent;
  logic         coefficient_clk;
  logic         syndrome_clk;
  logic         output_clk;
  logic [7:0]   coefficient_a_stage4;
  logic [7:0]   coefficient_b_stage4;
  logic [63:0]  multiples_a;
  logic [63:0]  multiples_b;
  logic [63:0]  multiples_a_stage5;
  logic [63:0]  multiples_b_stage5;
  logic [127:0] syndrome_p;
  logic [127:0] syndrome_q;
  logic [127:0] product_p;
  logic [127:0] product_q;
  logic [127:0] rebuilt;
  logic [63:0]  high_half;

  // Track a read through the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      read_stage4 <= 1'b0;
      read_stage5 <= 1'b0;
      low_half_sent <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_stage4 <= out_read;
      read_stage5 <= read_stage4;
      low_half_sent <= read_stage5;
      out_valid <= read_stage5 | low_half_sent;
    end
  end

  // Hold the coefficients during the memory read
  oce_clock_gate coefficient_gate (
    .clk         (clk),
    .enable      (out_read | reset),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient_a_stage4 <= coefficient_a;
    coefficient_b_stage4 <= coefficient_b;
  end

  // Expand the coefficients while the memory is read
  // Registering the expanded coefficients takes their shared XOR network out of the multiply cycle.
  oce_gf_multiples expand_a (
    .value     (coefficient_a_stage4),
    .multiples (multiples_a)
  );

  oce_gf_multiples expand_b (
    .value     (coefficient_b_stage4),
    .multiples (multiples_b)
  );

  // Register both syndrome words with their coefficients
  oce_clock_gate syndrome_gate (
    .clk         (clk),
    .enable      (read_stage4 | reset),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome_p <= parity_p;
    syndrome_q <= parity_q;
    multiples_a_stage5 <= multiples_a;
    multiples_b_stage5 <= multiples_b;
  end

  // Compute a*Sp + b*Sq, byte by byte
  for (genvar i = 0; i < 16; i++) begin : solve_byte
    oce_gf_mul_expanded multiply_p (
      .multiples (multiples_a_stage5),
      .factor    (syndrome_p[8*i +: 8]),
      .product   (product_p[8*i +: 8])
    );

    oce_gf_mul_expanded multiply_q (
      .multiples (multiples_b_stage5),
      .factor    (syndrome_q[8*i +: 8]),
      .product   (product_q[8*i +: 8])
    );
  end

  assign rebuilt = product_p ^ product_q;

  // Send the low half, then the high half
  // The high half also reloads on the second beat. Nothing reads that copy, so its bank needs no extra enable term.
  oce_clock_gate output_gate (
    .clk         (clk),
    .enable      (read_stage5 | low_half_sent | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    high_half <= rebuilt[127:64];
    if (read_stage5) begin
      out_data <= rebuilt[63:0];
    end else begin
      out_data <= high_half;
    end
  end

`ifndef SYNTHESIS
  // Check the spacing of output reads after four cycles of reset
  logic [2:0] reset_cycles = 3'd0;

  always @(posedge clk) begin
    if (reset) begin
      if (reset_cycles != 3'd4) begin
        reset_cycles <= reset_cycles + 3'd1;
      end
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= 3'd0;
    end
    if ((reset_cycles == 3'd4) & !reset) begin
      read_spacing: assert (!(out_read && read_stage4));
    end
  end
`endif

endmodule
