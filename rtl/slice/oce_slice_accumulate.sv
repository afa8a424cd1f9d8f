// Accumulate-and-remove unit

module oce_slice_accumulate (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         accumulate_read,
  input  logic         accumulate_write,
  input  logic         pass_read,
  input  logic         out_read,
  input  logic [7:0]   address,
  input  logic         slot,
  input  logic [1:0]   fresh,
  input  logic [1:0]   write_enable,
  input  logic [7:0]   weight,
  input  logic [127:0] data,
  output logic [127:0] parity_p,
  output logic [127:0] parity_q
);

  logic         write_p;
  logic         write_q;
  logic         enable_p;
  logic         enable_q;
  logic [127:0] weighted_data;
  logic [127:0] inflight_p [2];
  logic [127:0] inflight_q [2];
  logic [127:0] write_data_p;
  logic [127:0] write_data_q;
  logic [127:0] read_data_p;
  logic [127:0] read_data_q;
  logic         fill_stage4;
  logic         slot_stage4;
  logic [1:0]   fresh_stage4;

  // Decode the memory strobes
  assign write_p = accumulate_write & write_enable[0];
  assign write_q = accumulate_write & write_enable[1];
  assign enable_p = accumulate_read | pass_read | out_read | write_p;
  assign enable_q = accumulate_read | out_read | write_q;

  // Weight the word for Q, byte by byte
  // Expand each data byte and let the weight select its multiples. The weight's bits then drive
  // plain AND gates, and no shared network with high fanout sits in the middle of the path.
  for (genvar i = 0; i < 16; i++) begin : weight_byte
    logic [63:0] data_multiples;

    oce_gf_multiples expand (
      .value     (data[8*i +: 8]),
      .multiples (data_multiples)
    );

    oce_gf_mul_expanded multiply (
      .multiples (data_multiples),
      .factor    (weight),
      .product   (weighted_data[8*i +: 8])
    );
  end

  // Add the word into the in-flight words
  assign write_data_p = inflight_p[slot] ^ data;
  assign write_data_q = inflight_q[slot] ^ weighted_data;

  // Read and write the parity memories
  oce_sram_256x128 memory_p (
    .clk          (clk),
    .enable       (enable_p),
    .write_enable (write_p),
    .address      (address),
    .write_data   (write_data_p),
    .read_data    (read_data_p)
  );

  oce_sram_256x128 memory_q (
    .clk          (clk),
    .enable       (enable_q),
    .write_enable (write_q),
    .address      (address),
    .write_data   (write_data_q),
    .read_data    (read_data_q)
  );

  // Track reads through the memory stage
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_stage4 <= 1'b0;
    end else begin
      fill_stage4 <= accumulate_read;
    end
  end

  always_ff @(posedge clk) begin
    slot_stage4 <= slot;
    fresh_stage4 <= fresh;
  end

  // Read a fresh word as zero
  assign parity_p = read_data_p & {128{!fresh_stage4[0]}};
  assign parity_q = read_data_q & {128{!fresh_stage4[1]}};

  // Capture the in-flight words, one gated bank per slot
  for (genvar s = 0; s < 2; s++) begin : inflight_slot
    logic         load;
    logic         bank_clk;
    logic [127:0] held_p;
    logic [127:0] held_q;

    assign load = (fill_stage4 & (slot_stage4 == 1'(s))) | reset;

    oce_clock_gate gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      held_p <= parity_p;
      held_q <= parity_q;
    end

    assign inflight_p[s] = held_p;
    assign inflight_q[s] = held_q;
  end

`ifndef SYNTHESIS
  // Check that a write follows its slot's read by two cycles, after four cycles of reset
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
      write_behind_read: assert (!(accumulate_write && fill_stage4 && (slot == slot_stage4)));
    end
  end
`endif

endmodule
