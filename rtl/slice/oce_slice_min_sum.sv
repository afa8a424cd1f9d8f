// Min-sum extrinsic unit

module oce_slice_min_sum #(
  parameter int FAILED_SLOTS = 4
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           pass_valid,
  input  logic                           pass_read,
  input  logic [1:0]                     quarter,
  input  logic [FAILED_SLOTS-1:0]        mask,
  input  logic                           erase,
  input  logic [127:0]                   parity_p,
  input  logic [FAILED_SLOTS-1:0][127:0] llr_words,
  output logic                           ext_valid,
  output logic [127:0]                   ext_data
);

  localparam int PAIRS = FAILED_SLOTS * (FAILED_SLOTS - 1) / 2;

  // Number the slot pairs first < second in order
  function automatic int pair_index(input int first, input int second);
    return first * (2 * FAILED_SLOTS - first - 1) / 2 + second - first - 1;
  endfunction

  logic                                 valid_stage4;
  logic                                 valid_stage5;
  logic                                 valid_stage6;
  logic                                 read_stage4;
  logic                                 sideband_clk;
  logic                                 syndrome_clk;
  logic                                 compare_clk;
  logic                                 select_clk;
  logic                                 output_clk;
  logic [1:0]                           quarter_stage4;
  logic [FAILED_SLOTS-1:0]              mask_stage4;
  logic                                 erase_stage4;
  logic [127:0]                         syndrome_held;
  logic [127:0]                         syndrome_word;
  logic [31:0]                          syndrome_bits;
  logic [FAILED_SLOTS-1:0][31:0][2:0]   magnitude;
  logic [FAILED_SLOTS-1:0][31:0]        sign;
  logic [31:0]                          extrinsic_sign;
  logic [PAIRS-1:0][31:0]               order;
  logic [31:0]                          sign_stage5;
  logic [FAILED_SLOTS-1:0][31:0][2:0]   magnitude_stage5;
  logic [PAIRS-1:0][31:0]               order_stage5;
  logic [FAILED_SLOTS-1:0]              mask_stage5;
  logic                                 erase_stage5;
  logic [127:0]                         selected;
  logic [127:0]                         selected_stage6;

  // Track a beat through the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage4 <= 1'b0;
      read_stage4 <= 1'b0;
      valid_stage5 <= 1'b0;
      valid_stage6 <= 1'b0;
      ext_valid <= 1'b0;
    end else begin
      valid_stage4 <= pass_valid;
      read_stage4 <= pass_read;
      valid_stage5 <= valid_stage4;
      valid_stage6 <= valid_stage5;
      ext_valid <= valid_stage6;
    end
  end

  // Hold the beat's controls during the memory read
  oce_clock_gate sideband_gate (
    .clk         (clk),
    .enable      (pass_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    quarter_stage4 <= quarter;
    mask_stage4 <= mask;
    erase_stage4 <= erase;
  end

  // Keep the syndrome word for the beats without a parity read
  oce_clock_gate syndrome_gate (
    .clk         (clk),
    .enable      (read_stage4 | reset),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    syndrome_held <= parity_p;
  end

  assign syndrome_word = read_stage4 ? parity_p : syndrome_held;
  assign syndrome_bits = syndrome_word[32*quarter_stage4 +: 32];

  // Split the stored LLRs
  for (genvar k = 0; k < FAILED_SLOTS; k++) begin : split_slot
    for (genvar i = 0; i < 32; i++) begin : split_lane
      assign sign[k][i] = llr_words[k][4*i+3];
      assign magnitude[k][i] = llr_words[k][4*i +: 3];
    end
  end

  // Add the masked signs to the syndrome
  always_comb begin
    extrinsic_sign = syndrome_bits;
    for (int k = 0; k < FAILED_SLOTS; k++) begin
      extrinsic_sign = extrinsic_sign ^ (sign[k] & {32{mask_stage4[k]}});
    end
  end

  // Compare the magnitudes of every slot pair
  for (genvar k = 0; k < FAILED_SLOTS; k++) begin : compare_first
    for (genvar l = k + 1; l < FAILED_SLOTS; l++) begin : compare_second
      for (genvar i = 0; i < 32; i++) begin : compare_lane
        assign order[pair_index(k, l)][i] = magnitude[k][i] <= magnitude[l][i];
      end
    end
  end

  // Register the compare stage
  oce_clock_gate compare_gate (
    .clk         (clk),
    .enable      (valid_stage4 | reset),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    sign_stage5 <= extrinsic_sign;
    magnitude_stage5 <= magnitude;
    order_stage5 <= order;
    mask_stage5 <= mask_stage4;
    erase_stage5 <= erase_stage4;
  end

  // Select the smallest masked magnitude, the lowest slot on a tie
  for (genvar i = 0; i < 32; i++) begin : select_lane
    logic [FAILED_SLOTS-1:0]      winner;
    logic [2:0][FAILED_SLOTS-1:0] candidate;
    logic [2:0]                   minimum;

    for (genvar k = 0; k < FAILED_SLOTS; k++) begin : select_slot
      logic [FAILED_SLOTS-1:0] wins;

      for (genvar l = 0; l < FAILED_SLOTS; l++) begin : select_rival
        if (l < k) begin : earlier
          assign wins[l] = !mask_stage5[l] | !order_stage5[pair_index(l, k)][i];
        end else if (l > k) begin : later
          assign wins[l] = !mask_stage5[l] | order_stage5[pair_index(k, l)][i];
        end else begin : itself
          assign wins[l] = mask_stage5[k];
        end
      end

      assign winner[k] = &wins;

      for (genvar b = 0; b < 3; b++) begin : select_bit
        assign candidate[b][k] = magnitude_stage5[k][i][b] & winner[k];
      end
    end

    for (genvar b = 0; b < 3; b++) begin : merge_bit
      assign minimum[b] = |candidate[b];
    end

    assign selected[4*i+3] = sign_stage5[i];
    assign selected[4*i +: 3] = erase_stage5 ? 3'd0 : minimum;
  end

  // Register the select stage
  oce_clock_gate select_gate (
    .clk         (clk),
    .enable      (valid_stage5 | reset),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    selected_stage6 <= selected;
  end

  // Register the output
  // Stage 7 carries no logic. The offset min-sum change puts a saturating decrement of each magnitude here.
  oce_clock_gate output_gate (
    .clk         (clk),
    .enable      (valid_stage6 | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ext_data <= selected_stage6;
  end

endmodule
