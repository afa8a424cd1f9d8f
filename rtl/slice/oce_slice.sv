// Outer-code bit slice

module oce_slice #(
  parameter int FAILED_SLOTS = oce_config_pkg::FAILED_SLOTS
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,
  input  logic [2:0]              slice_pp_op,
  input  logic [7:0]              slice_pp_addr,
  input  logic                    slice_pp_slot,
  input  logic [1:0]              slice_pp_fresh,
  input  logic [1:0]              slice_pp_wen,
  input  logic [7:0]              slice_pp_coef_a,
  input  logic [7:0]              slice_pp_coef_b,
  input  logic [127:0]            slice_pp_data,
  input  logic                    slice_llr_valid,
  input  logic [2:0]              slice_llr_slot,
  input  logic [7:0]              slice_llr_addr,
  input  logic [127:0]            slice_llr_data,
  input  logic                    slice_pass_valid,
  input  logic [7:0]              slice_pass_addr,
  input  logic [FAILED_SLOTS-1:0] slice_pass_mask,
  input  logic                    slice_pass_erase,
  output logic                    slice_ext_valid,
  output logic [127:0]            slice_ext_data,
  output logic                    slice_out_valid,
  output logic [63:0]             slice_out_data
);

  localparam logic [2:0] OP_ACC_READ = 3'd1;
  localparam logic [2:0] OP_ACC_WRITE = 3'd2;
  localparam logic [2:0] OP_PASS_READ = 3'd3;
  localparam logic [2:0] OP_OUT_READ = 3'd4;

  logic                    reset;
  logic [2:0]              command_op;
  logic [7:0]              command_address;
  logic                    command_slot;
  logic [1:0]              command_fresh;
  logic [1:0]              command_write_enable;
  logic [7:0]              command_coefficient_a;
  logic [7:0]              command_coefficient_b;
  logic [127:0]            command_data;
  logic                    llr_write;
  logic [2:0]              llr_slot;
  logic [7:0]              llr_address;
  logic [127:0]            llr_data;
  logic                    pass_valid;
  logic [7:0]              pass_address;
  logic [FAILED_SLOTS-1:0] pass_mask;
  logic                    pass_erase;
  logic                    accumulate_read;
  logic                    accumulate_write;
  logic                    pass_read;
  logic                    out_read;
  logic [127:0]            parity_p;
  logic [127:0]            parity_q;
  logic [FAILED_SLOTS-1:0][127:0] llr_words;

  // Register the synchronized reset
  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Register the commands, dropping them during reset
  always_ff @(posedge clk) begin
    if (reset) begin
      command_op <= 3'd0;
      llr_write <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      command_op <= slice_pp_op;
      llr_write <= slice_llr_valid;
      pass_valid <= slice_pass_valid;
    end
  end

  // Register the command fields
  always_ff @(posedge clk) begin
    command_address <= slice_pp_addr;
    command_slot <= slice_pp_slot;
    command_fresh <= slice_pp_fresh;
    command_write_enable <= slice_pp_wen;
    command_coefficient_a <= slice_pp_coef_a;
    command_coefficient_b <= slice_pp_coef_b;
    command_data <= slice_pp_data;
    llr_slot <= slice_llr_slot;
    llr_address <= slice_llr_addr;
    llr_data <= slice_llr_data;
    pass_address <= slice_pass_addr;
    pass_mask <= slice_pass_mask;
    pass_erase <= slice_pass_erase;
  end

  // Decode the parity-port operation
  assign accumulate_read = command_op == OP_ACC_READ;
  assign accumulate_write = command_op == OP_ACC_WRITE;
  assign pass_read = command_op == OP_PASS_READ;
  assign out_read = command_op == OP_OUT_READ;

  // Add and remove sectors in P and Q
  oce_slice_accumulate accumulate (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .accumulate_read  (accumulate_read),
    .accumulate_write (accumulate_write),
    .pass_read        (pass_read),
    .out_read         (out_read),
    .address          (command_address),
    .slot             (command_slot),
    .fresh            (command_fresh),
    .write_enable     (command_write_enable),
    .weight           (command_coefficient_b),
    .data             (command_data),
    .parity_p         (parity_p),
    .parity_q         (parity_q)
  );

  // Rebuild and emit sectors
  oce_slice_solver solver (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .out_read      (out_read),
    .coefficient_a (command_coefficient_a),
    .coefficient_b (command_coefficient_b),
    .parity_p      (parity_p),
    .parity_q      (parity_q),
    .out_valid     (slice_out_valid),
    .out_data      (slice_out_data)
  );

  // Store the failed sectors' LLRs
  oce_slice_llr_store #(
    .FAILED_SLOTS (FAILED_SLOTS)
  ) llr_store (
    .clk          (clk),
    .llr_write    (llr_write),
    .llr_slot     (llr_slot),
    .llr_address  (llr_address),
    .llr_data     (llr_data),
    .pass_valid   (pass_valid),
    .pass_address (pass_address),
    .llr_words    (llr_words)
  );

  // Build the extrinsic LLRs
  oce_slice_min_sum #(
    .FAILED_SLOTS (FAILED_SLOTS)
  ) min_sum (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .pass_valid (pass_valid),
    .pass_read  (pass_read),
    .quarter    (pass_address[1:0]),
    .mask       (pass_mask),
    .erase      (pass_erase),
    .parity_p   (parity_p),
    .llr_words  (llr_words),
    .ext_valid  (slice_ext_valid),
    .ext_data   (slice_ext_data)
  );

  // Leave the scan chains to the flow
  assign scan_out = 2'b00;

`ifndef SYNTHESIS
  // Check the command rules once the reset has acted
  // Every register, the reset chain's included, may start at any value, and start values alone
  // can hold the registered reset active for at most three cycles in a row. The rules are
  // judged only after four such cycles, so never on commands from before the reset.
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
      write_during_pass: assert (!(llr_write && pass_valid));
      read_without_beat: assert (!pass_read || pass_valid);
    end
  end
`endif

endmodule
