// Top-level testbench of the outer-code engine

`timescale 1ns / 1ps

module oce_tb;

  import oce_tb_pkg::*;

  localparam int FAILED_SLOTS = 4;
  localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Clocks, reset and test inputs
  logic clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // West
  logic ldpc_llr_valid = 1'b0;
  wire ldpc_llr_ready;
  logic [511:0] ldpc_llr_data = '0;
  logic [2:0] ldpc_llr_slot = '0;
  logic ldpc_llr_last = 1'b0;
  logic ldpc_req_valid = 1'b0;
  wire ldpc_req_ready;
  logic [2:0] ldpc_req_slot = '0;
  wire ldpc_ext_valid;
  logic ldpc_ext_ready = 1'b0;
  wire [511:0] ldpc_ext_data;
  wire ldpc_ext_last;
  wire ldpc_ext_error;

  // East
  logic fmt_wr_valid = 1'b0;
  wire fmt_wr_ready;
  logic [255:0] fmt_wr_data = '0;
  logic [13:0] fmt_wr_tag = '0;
  logic fmt_wr_last = 1'b0;
  wire fmt_par_valid;
  logic fmt_par_ready = 1'b0;
  wire [255:0] fmt_par_data;
  wire [13:0] fmt_par_tag;
  wire fmt_par_last;

  // South
  logic bm_rcv_valid = 1'b0;
  wire bm_rcv_ready;
  logic [255:0] bm_rcv_data = '0;
  logic [13:0] bm_rcv_tag = '0;
  logic bm_rcv_last = 1'b0;
  wire bm_rbd_valid;
  logic bm_rbd_ready = 1'b0;
  wire [255:0] bm_rbd_data;
  wire [13:0] bm_rbd_tag;
  wire bm_rbd_last;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [63:0] cmd_data = '0;
  wire sts_valid;
  logic sts_ready = 1'b0;
  wire [63:0] sts_data;

  // Crossing
  logic [551:0] cross_in = '0;
  wire [551:0] cross_out;

  oce_top dut (
    .clk            (clk),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ldpc_llr_valid (ldpc_llr_valid),
    .ldpc_llr_ready (ldpc_llr_ready),
    .ldpc_llr_data  (ldpc_llr_data),
    .ldpc_llr_slot  (ldpc_llr_slot),
    .ldpc_llr_last  (ldpc_llr_last),
    .ldpc_req_valid (ldpc_req_valid),
    .ldpc_req_ready (ldpc_req_ready),
    .ldpc_req_slot  (ldpc_req_slot),
    .ldpc_ext_valid (ldpc_ext_valid),
    .ldpc_ext_ready (ldpc_ext_ready),
    .ldpc_ext_data  (ldpc_ext_data),
    .ldpc_ext_last  (ldpc_ext_last),
    .ldpc_ext_error (ldpc_ext_error),
    .fmt_wr_valid   (fmt_wr_valid),
    .fmt_wr_ready   (fmt_wr_ready),
    .fmt_wr_data    (fmt_wr_data),
    .fmt_wr_tag     (fmt_wr_tag),
    .fmt_wr_last    (fmt_wr_last),
    .fmt_par_valid  (fmt_par_valid),
    .fmt_par_ready  (fmt_par_ready),
    .fmt_par_data   (fmt_par_data),
    .fmt_par_tag    (fmt_par_tag),
    .fmt_par_last   (fmt_par_last),
    .bm_rcv_valid   (bm_rcv_valid),
    .bm_rcv_ready   (bm_rcv_ready),
    .bm_rcv_data    (bm_rcv_data),
    .bm_rcv_tag     (bm_rcv_tag),
    .bm_rcv_last    (bm_rcv_last),
    .bm_rbd_valid   (bm_rbd_valid),
    .bm_rbd_ready   (bm_rbd_ready),
    .bm_rbd_data    (bm_rbd_data),
    .bm_rbd_tag     (bm_rbd_tag),
    .bm_rbd_last    (bm_rbd_last),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .sts_valid      (sts_valid),
    .sts_ready      (sts_ready),
    .sts_data       (sts_data),
    .cross_in       (cross_in),
    .cross_out      (cross_out)
  );

  // Run settings
  real period_ns = 1.0;
  string test_name = "";
  int seed = 1;
  longint watchdog_cycles = 200000;
  bit trace = 1'b0;
  random_source random;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
  end

  // Drive the functional clock; scan_clk stays idle
  initial begin
    #(period_ns);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Failure reporting
  int fail_count = 0;
  longint cyc = 0;

  int fail_printed = 0;

  function automatic void fail(string text);
    fail_count++;
    fail_printed++;
    if (fail_printed <= 200)
      $display("BENCH FAIL cycle %0d: %s", cyc, text);
    if (fail_printed == 200)
      $display("BENCH FAIL cycle %0d: further failures are counted but not printed", cyc);
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cyc, text);
  endfunction

  // Output ready settings: percent of cycles held low, or forced low
  int stall_percent [4] = '{0, 0, 0, 0};
  bit force_low [4] = '{0, 0, 0, 0};
  localparam int PORT_EXT = 0;
  localparam int PORT_PAR = 1;
  localparam int PORT_RBD = 2;
  localparam int PORT_STS = 3;
  int gap_percent = 0;

  // Hold the last beat of a closing Q sector, which keeps its context CLOSING
  bit hold_close_done = 1'b0;

  // Hold the last beat of each rebuilt sector for this many cycles
  int rebuilt_last_hold = 0;
  int rebuilt_last_held = 0;
  bit scramble_tags = 1'b1;

  `include "oce_tb_scoreboard.svh"
  `include "oce_tb_engine.svh"
  `include "oce_tb_tests.svh"

endmodule
