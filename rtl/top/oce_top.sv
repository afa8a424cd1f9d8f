// Becalm outer-code engine

module oce_top #(
  parameter int FAILED_SLOTS = oce_config_pkg::FAILED_SLOTS
) (
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         ldpc_llr_valid,
  output logic         ldpc_llr_ready,
  input  logic [511:0] ldpc_llr_data,
  input  logic [2:0]   ldpc_llr_slot,
  input  logic         ldpc_llr_last,
  input  logic         ldpc_req_valid,
  output logic         ldpc_req_ready,
  input  logic [2:0]   ldpc_req_slot,
  output logic         ldpc_ext_valid,
  input  logic         ldpc_ext_ready,
  output logic [511:0] ldpc_ext_data,
  output logic         ldpc_ext_last,
  output logic         ldpc_ext_error,

  input  logic         fmt_wr_valid,
  output logic         fmt_wr_ready,
  input  logic [255:0] fmt_wr_data,
  input  logic [13:0]  fmt_wr_tag,
  input  logic         fmt_wr_last,
  output logic         fmt_par_valid,
  input  logic         fmt_par_ready,
  output logic [255:0] fmt_par_data,
  output logic [13:0]  fmt_par_tag,
  output logic         fmt_par_last,

  input  logic         bm_rcv_valid,
  output logic         bm_rcv_ready,
  input  logic [255:0] bm_rcv_data,
  input  logic [13:0]  bm_rcv_tag,
  input  logic         bm_rcv_last,
  output logic         bm_rbd_valid,
  input  logic         bm_rbd_ready,
  output logic [255:0] bm_rbd_data,
  output logic [13:0]  bm_rbd_tag,
  output logic         bm_rbd_last,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [63:0]  sts_data,

  input  logic [551:0] cross_in,
  output logic [551:0] cross_out
);

  // Clock and reset
  logic       clk_root;
  logic       rst_sync_n;
  logic       reset;
  logic       close;
  logic [3:0] slice_rst_n;
  logic       slices_running;
  logic       port_open;

  // Input heads
  logic         llr_head_valid;
  logic [515:0] llr_head;
  logic         llr_take;
  logic         llr_open;
  logic         req_head_valid;
  logic [2:0]   req_head_slot;
  logic         req_take;
  logic         req_open_beat;
  logic         req_open_quiet;
  logic         fmt_head_valid;
  logic [270:0] fmt_head;
  logic         fmt_take;
  logic         rcv_head_valid;
  logic [270:0] rcv_head;
  logic         rcv_take;
  logic         cmd_head_valid;
  logic [63:0]  cmd_head;
  logic         cmd_take;

  // Statuses
  logic        refusal_status_request;
  logic [63:0] refusal_status_packet;
  logic        refusal_status_grant;
  logic        refusal_status_free;
  logic        refused_status_request;
  logic [63:0] refused_status_packet;
  logic        refused_status_grant;
  logic        framing_status_request;
  logic [63:0] framing_status_packet;
  logic        framing_status_grant;
  logic        framing_status_free;
  logic        sector_status_request;
  logic [63:0] sector_status_packet;
  logic        sector_status_grant;
  logic        command_status_request;
  logic [63:0] command_status_packet;
  logic        command_status_grant;
  logic        event_status_request;
  logic [63:0] event_status_packet;
  logic        event_status_grant;
  logic        event_status_free;
  logic        event_waiting;

  // Context table and scheduler
  logic                          lookup_start;
  logic                          lookup_stream;
  logic [13:0]                   lookup_tag;
  logic                          verdict_valid;
  logic                          verdict_accept;
  logic                          verdict_retire;
  logic [2:0]                    verdict_retire_slot;
  logic                          status_port_busy;
  logic                          fail_window;
  logic                          end_valid;
  logic [1:0]                    end_ctx;
  logic [1:0]                    end_kind;
  logic [9:0]                    end_position;
  logic                          end_framing;
  logic                          end_ready;
  logic [3:0]                    ctx_busy;
  logic [7:0]                    fresh_addr;
  logic [1:0]                    fresh;
  logic                          fresh_clear;
  logic [7:0]                    fresh_clear_addr;
  logic [1:0]                    fresh_clear_wen;
  logic [9:0]                    weight_position;
  logic [7:0]                    weight;
  logic [FAILED_SLOTS-1:0]       retiring;
  logic [FAILED_SLOTS-1:0][6:0]  retire_written;
  logic [3:0][2:0]               modes;

  // Slot map
  logic                          assign_valid;
  logic [2:0]                    assign_slot;
  logic [1:0]                    assign_ctx;
  logic                          assign_is_p;
  logic [9:0]                    assign_position;
  logic                          free_valid;
  logic [1:0]                    free_ctx;
  logic                          free_solved;
  logic                          retire_valid;
  logic [2:0]                    retire_slot;
  logic [FAILED_SLOTS-1:0][1:0]  slot_state;
  logic [FAILED_SLOTS-1:0][1:0]  slot_ctx;
  logic [FAILED_SLOTS-1:0]       slot_is_p;
  logic [FAILED_SLOTS-1:0][9:0]  slot_position;

  // Emission and rebuild engines
  logic       emit_start;
  logic [1:0] emit_start_ctx;
  logic       emit_drop;
  logic       emit_busy;
  logic [1:0] emit_ctx;
  logic       emit_quiet;
  logic       emit_reading;
  logic       emit_done;
  logic       emit_turn_request;
  logic       emit_turn_grant;
  logic       emit_turn_done;
  logic       emit_op_request;
  logic       emit_op_grant;
  logic [7:0] emit_op_addr;
  logic [7:0] emit_coef_a;
  logic [7:0] emit_coef_b;
  logic [6:0] emit_op_word;
  logic       rebuild_start;
  logic [1:0] rebuild_start_ctx;
  logic       rebuild_start_two;
  logic [9:0] rebuild_position0;
  logic [9:0] rebuild_position1;
  logic       rebuild_drop;
  logic       rebuild_busy;
  logic [1:0] rebuild_ctx;
  logic       rebuild_two;
  logic       rebuild_quiet;
  logic       rebuild_reading;
  logic       rebuild_done;
  logic       rebuild_turn_request;
  logic       rebuild_turn_grant;
  logic       rebuild_turn_done;
  logic       rebuild_op_request;
  logic       rebuild_op_grant;
  logic [7:0] rebuild_op_addr;
  logic [7:0] rebuild_coef_a;
  logic [7:0] rebuild_coef_b;
  logic [6:0] rebuild_op_word;

  // GF constants
  logic       solve_start;
  logic       solve_two;
  logic       solve_with_p;
  logic [9:0] solve_position_i;
  logic [9:0] solve_position_j;
  logic       solve_done;
  logic [7:0] coef_a0;
  logic [7:0] coef_b0;
  logic [7:0] coef_a1;
  logic [7:0] coef_b1;

  // Band toward the slices
  logic [2:0]              pp_op;
  logic [7:0]              pp_addr;
  logic                    pp_slot;
  logic [1:0]              pp_fresh;
  logic [1:0]              pp_wen;
  logic [7:0]              pp_coef_a;
  logic [7:0]              pp_coef_b;
  logic [511:0]            pp_data;
  logic                    pp_data_load;
  logic                    hub_pass_read;
  logic [7:0]              hub_pass_addr;
  logic                    band_pass_valid;
  logic [7:0]              band_pass_addr;
  logic [FAILED_SLOTS-1:0] band_pass_mask;
  logic                    band_pass_erase;
  logic                    band_llr_valid;
  logic [2:0]              band_llr_slot;
  logic [7:0]              band_llr_addr;
  logic [511:0]            band_llr_data;
  logic                    band_ext_valid;
  logic [7:0]              band_ext_index;
  logic                    band_ext_error;
  logic                    band_ext_final;
  logic                    out_issue;
  logic                    out_engine;
  logic [6:0]              out_word;

  // Band back from the slices
  logic [3:0][127:0]       return_ext;
  logic [3:0][63:0]        return_out;
  logic [3:0]              slice_ext_valid;
  logic [3:0]              slice_out_valid;
  logic                    ext_beat_valid;
  logic [7:0]              ext_beat_index;
  logic                    ext_beat_error;
  logic                    ext_beat_final;
  logic                    ext_clear;
  logic                    out_beat_valid;
  logic                    out_beat_engine;
  logic [7:0]              out_beat_index;
  logic [511:0]            ext_beat_data;
  logic [255:0]            out_beat_data;

  // Output ports
  logic       ext_replay_valid;
  logic [7:0] ext_replay_index;
  logic       ext_final_taken;
  logic       par_replay_valid;
  logic [7:0] par_replay_index;
  logic [7:0] par_expected;
  logic       par_final_taken;
  logic       rbd_replay_valid;
  logic [7:0] rbd_replay_index;
  logic [7:0] rbd_expected;
  logic       rbd_final_taken;
  logic [13:0] par_tag;
  logic [13:0] rbd_tag;
  logic       par_final;
  logic       rbd_final;

  // Select scan_clk in scan shift
  oce_clock_mux clock_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_root)
  );

  oce_reset_sync reset_sync (
    .clk        (clk_root),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  // Close the ports one cycle before the logic resets, open them once the slices run
  assign close = !rst_sync_n;

  always_ff @(posedge clk_root) begin
    reset <= !rst_sync_n;
    slice_rst_n <= {4{rst_sync_n}};
    slices_running <= slice_rst_n[0];
  end

  assign port_open = rst_sync_n & slices_running;

  // Crossing
  oce_crossing #(
    .WIDTH (552)
  ) crossing (
    .clk       (clk_root),
    .cross_in  (cross_in),
    .cross_out (cross_out)
  );

  // Input skid buffers
  // The LLR input takes one buffer for each slice's share. The four run in step on the same
  // handshake, and each selects its own 128 bits, so that no single pointer reaches all 512.
  oce_skid_buffer #(
    .WIDTH (132)
  ) llr_skid (
    .clk       (clk_root),
    .reset     (reset),
    .scan_en   (scan_en),
    .open      (port_open & llr_open),
    .in_valid  (ldpc_llr_valid),
    .in_ready  (ldpc_llr_ready),
    .in_data   ({ldpc_llr_last, ldpc_llr_slot, ldpc_llr_data[127:0]}),
    .out_valid (llr_head_valid),
    .out_ready (llr_take),
    .out_data  ({llr_head[515:512], llr_head[127:0]})
  );

  for (genvar s = 1; s < 4; s++) begin : llr_share
    oce_skid_buffer #(
      .WIDTH (128)
    ) skid (
      .clk       (clk_root),
      .reset     (reset),
      .scan_en   (scan_en),
      .open      (port_open & llr_open),
      .in_valid  (ldpc_llr_valid),
      .in_ready  (),
      .in_data   (ldpc_llr_data[128*s +: 128]),
      .out_valid (),
      .out_ready (llr_take),
      .out_data  (llr_head[128*s +: 128])
    );
  end

  // Close the request input in the cycle after a take, because the hub sees the request only a
  // cycle later, and while the refusal's place in the status queue is in use.
  oce_skid_buffer #(
    .WIDTH (3)
  ) req_skid (
    .clk       (clk_root),
    .reset     (reset),
    .scan_en   (scan_en),
    .open      (!(ldpc_req_valid & ldpc_req_ready) & refusal_status_free
                & (ldpc_llr_valid ? (port_open & req_open_beat) : (port_open & req_open_quiet))),
    .in_valid  (ldpc_req_valid),
    .in_ready  (ldpc_req_ready),
    .in_data   (ldpc_req_slot),
    .out_valid (req_head_valid),
    .out_ready (req_take),
    .out_data  (req_head_slot)
  );

  oce_skid_buffer #(
    .WIDTH (271)
  ) fmt_skid (
    .clk       (clk_root),
    .reset     (reset),
    .scan_en   (scan_en),
    .open      (port_open),
    .in_valid  (fmt_wr_valid),
    .in_ready  (fmt_wr_ready),
    .in_data   ({fmt_wr_last, fmt_wr_tag, fmt_wr_data}),
    .out_valid (fmt_head_valid),
    .out_ready (fmt_take),
    .out_data  (fmt_head)
  );

  oce_skid_buffer #(
    .WIDTH (271)
  ) rcv_skid (
    .clk       (clk_root),
    .reset     (reset),
    .scan_en   (scan_en),
    .open      (port_open),
    .in_valid  (bm_rcv_valid),
    .in_ready  (bm_rcv_ready),
    .in_data   ({bm_rcv_last, bm_rcv_tag, bm_rcv_data}),
    .out_valid (rcv_head_valid),
    .out_ready (rcv_take),
    .out_data  (rcv_head)
  );

  oce_skid_buffer #(
    .WIDTH (64)
  ) cmd_skid (
    .clk       (clk_root),
    .reset     (reset),
    .scan_en   (scan_en),
    .open      (port_open),
    .in_valid  (cmd_valid),
    .in_ready  (cmd_ready),
    .in_data   (cmd_data),
    .out_valid (cmd_head_valid),
    .out_ready (cmd_take),
    .out_data  (cmd_head)
  );

  // Status queue
  oce_status_queue status_queue (
    .clk                     (clk_root),
    .reset                   (reset),
    .close                   (close),
    .refusal_request         (refusal_status_request),
    .refusal_packet          (refusal_status_packet),
    .refusal_grant           (refusal_status_grant),
    .refusal_free            (refusal_status_free),
    .refused_request         (refused_status_request),
    .refused_packet          (refused_status_packet),
    .refused_grant           (refused_status_grant),
    .framing_request         (framing_status_request),
    .framing_packet          (framing_status_packet),
    .framing_grant           (framing_status_grant),
    .framing_free            (framing_status_free),
    .sector_request          (sector_status_request),
    .sector_packet           (sector_status_packet),
    .sector_grant            (sector_status_grant),
    .command_request         (command_status_request),
    .command_packet          (command_status_packet),
    .command_grant           (command_status_grant),
    .event_request           (event_status_request),
    .event_packet            (event_status_packet),
    .event_grant             (event_status_grant),
    .event_free              (event_status_free),
    .sts_valid               (sts_valid),
    .sts_ready               (sts_ready),
    .sts_data                (sts_data)
  );

  // Track-context table
  oce_context_table #(
    .FAILED_SLOTS (FAILED_SLOTS)
  ) context_table (
    .clk                    (clk_root),
    .reset                  (reset),
    .cmd_valid              (cmd_head_valid),
    .cmd_data               (cmd_head),
    .cmd_take               (cmd_take),
    .sector_status_request  (sector_status_request),
    .sector_status_packet   (sector_status_packet),
    .sector_status_grant    (sector_status_grant),
    .command_status_request (command_status_request),
    .command_status_packet  (command_status_packet),
    .command_status_grant   (command_status_grant),
    .event_status_request   (event_status_request),
    .event_status_packet    (event_status_packet),
    .event_status_grant     (event_status_grant),
    .event_status_free      (event_status_free),
    .event_waiting          (event_waiting),
    .lookup_start           (lookup_start),
    .lookup_stream          (lookup_stream),
    .lookup_tag             (lookup_tag),
    .verdict_valid          (verdict_valid),
    .verdict_accept         (verdict_accept),
    .verdict_retire         (verdict_retire),
    .verdict_retire_slot    (verdict_retire_slot),
    .retiring               (retiring),
    .status_port_busy       (status_port_busy),
    .fail_window            (fail_window),
    .end_valid              (end_valid),
    .end_ctx                (end_ctx),
    .end_kind               (end_kind),
    .end_position           (end_position),
    .end_framing            (end_framing),
    .end_ready              (end_ready),
    .ctx_busy               (ctx_busy),
    .fresh_addr             (fresh_addr),
    .fresh                  (fresh),
    .fresh_clear            (fresh_clear),
    .fresh_clear_addr       (fresh_clear_addr),
    .fresh_clear_wen        (fresh_clear_wen),
    .assign_valid           (assign_valid),
    .assign_slot            (assign_slot),
    .assign_ctx             (assign_ctx),
    .assign_is_p            (assign_is_p),
    .assign_position        (assign_position),
    .free_valid             (free_valid),
    .free_ctx               (free_ctx),
    .free_solved            (free_solved),
    .retire_valid           (retire_valid),
    .retire_slot            (retire_slot),
    .slot_state             (slot_state),
    .slot_ctx               (slot_ctx),
    .slot_is_p              (slot_is_p),
    .slot_position          (slot_position),
    .modes                  (modes),
    .emit_busy              (emit_busy),
    .emit_ctx               (emit_ctx),
    .emit_quiet             (emit_quiet),
    .emit_reading           (emit_reading),
    .emit_done              (emit_done),
    .emit_start             (emit_start),
    .emit_start_ctx         (emit_start_ctx),
    .emit_drop              (emit_drop),
    .rebuild_busy           (rebuild_busy),
    .rebuild_ctx            (rebuild_ctx),
    .rebuild_quiet          (rebuild_quiet),
    .rebuild_reading        (rebuild_reading),
    .rebuild_done           (rebuild_done),
    .rebuild_start          (rebuild_start),
    .rebuild_start_ctx      (rebuild_start_ctx),
    .rebuild_two            (rebuild_start_two),
    .rebuild_position0      (rebuild_position0),
    .rebuild_position1      (rebuild_position1),
    .rebuild_drop           (rebuild_drop),
    .solve_start            (solve_start),
    .solve_two              (solve_two),
    .solve_with_p           (solve_with_p),
    .solve_position_i       (solve_position_i),
    .solve_position_j       (solve_position_j),
    .solve_done             (solve_done)
  );

  // GF constant unit
  oce_gf_constants gf_constants (
    .clk              (clk_root),
    .reset            (reset),
    .weight_position  (weight_position),
    .weight           (weight),
    .solve_start      (solve_start),
    .solve_two        (solve_two),
    .solve_with_p     (solve_with_p),
    .solve_position_i (solve_position_i),
    .solve_position_j (solve_position_j),
    .solve_done       (solve_done),
    .coef_a0          (coef_a0),
    .coef_b0          (coef_b0),
    .coef_a1          (coef_a1),
    .coef_b1          (coef_b1)
  );

  // Emission reads P then Q with unit coefficients
  oce_out_engine emission (
    .clk           (clk_root),
    .reset         (reset),
    .job_start     (emit_start),
    .job_ctx       (emit_start_ctx),
    .job_two       (1'b1),
    .job_coef_a0   (8'h01),
    .job_coef_b0   (8'h00),
    .job_coef_a1   (8'h00),
    .job_coef_b1   (8'h01),
    .job_drop      (emit_drop),
    .busy          (emit_busy),
    .ctx           (emit_ctx),
    .two           (),
    .quiet         (emit_quiet),
    .reading       (emit_reading),
    .turn_request  (emit_turn_request),
    .turn_grant    (emit_turn_grant),
    .turn_done     (emit_turn_done),
    .op_request    (emit_op_request),
    .op_grant      (emit_op_grant),
    .op_addr       (emit_op_addr),
    .op_coef_a     (emit_coef_a),
    .op_coef_b     (emit_coef_b),
    .op_word       (emit_op_word),
    .replay_valid  (par_replay_valid),
    .replay_index  (par_replay_index),
    .port_expected (par_expected),
    .port_valid    (fmt_par_valid),
    .final_taken   (par_final_taken),
    .done          (emit_done)
  );

  // Rebuild reads a*Sp + b*Sq with the solved coefficients
  oce_out_engine rebuild (
    .clk           (clk_root),
    .reset         (reset),
    .job_start     (rebuild_start),
    .job_ctx       (rebuild_start_ctx),
    .job_two       (rebuild_start_two),
    .job_coef_a0   (coef_a0),
    .job_coef_b0   (coef_b0),
    .job_coef_a1   (coef_a1),
    .job_coef_b1   (coef_b1),
    .job_drop      (rebuild_drop),
    .busy          (rebuild_busy),
    .ctx           (rebuild_ctx),
    .two           (rebuild_two),
    .quiet         (rebuild_quiet),
    .reading       (rebuild_reading),
    .turn_request  (rebuild_turn_request),
    .turn_grant    (rebuild_turn_grant),
    .turn_done     (rebuild_turn_done),
    .op_request    (rebuild_op_request),
    .op_grant      (rebuild_op_grant),
    .op_addr       (rebuild_op_addr),
    .op_coef_a     (rebuild_coef_a),
    .op_coef_b     (rebuild_coef_b),
    .op_word       (rebuild_op_word),
    .replay_valid  (rbd_replay_valid),
    .replay_index  (rbd_replay_index),
    .port_expected (rbd_expected),
    .port_valid    (bm_rbd_valid),
    .final_taken   (rbd_final_taken),
    .done          (rebuild_done)
  );

  // Parity-port scheduler
  oce_port_scheduler #(
    .FAILED_SLOTS (FAILED_SLOTS)
  ) scheduler (
    .clk                  (clk_root),
    .reset                (reset),
    .scan_en              (scan_en),
    .fmt_valid            (fmt_head_valid),
    .fmt_data             (fmt_head[255:0]),
    .fmt_tag              (fmt_head[269:256]),
    .fmt_last             (fmt_head[270]),
    .fmt_take             (fmt_take),
    .rcv_valid            (rcv_head_valid),
    .rcv_data             (rcv_head[255:0]),
    .rcv_tag              (rcv_head[269:256]),
    .rcv_last             (rcv_head[270]),
    .rcv_take             (rcv_take),
    .hub_pass_read        (hub_pass_read),
    .hub_pass_addr        (hub_pass_addr),
    .emit_busy            (emit_busy),
    .emit_turn_request    (emit_turn_request),
    .emit_turn_grant      (emit_turn_grant),
    .emit_turn_done       (emit_turn_done),
    .emit_op_request      (emit_op_request),
    .emit_op_grant        (emit_op_grant),
    .emit_op_addr         (emit_op_addr),
    .emit_coef_a          (emit_coef_a),
    .emit_coef_b          (emit_coef_b),
    .emit_op_word         (emit_op_word),
    .rebuild_busy         (rebuild_busy),
    .rebuild_turn_request (rebuild_turn_request),
    .rebuild_turn_grant   (rebuild_turn_grant),
    .rebuild_turn_done    (rebuild_turn_done),
    .rebuild_op_request   (rebuild_op_request),
    .rebuild_op_grant     (rebuild_op_grant),
    .rebuild_op_addr      (rebuild_op_addr),
    .rebuild_coef_a       (rebuild_coef_a),
    .rebuild_coef_b       (rebuild_coef_b),
    .rebuild_op_word      (rebuild_op_word),
    .lookup_start         (lookup_start),
    .lookup_stream        (lookup_stream),
    .lookup_tag           (lookup_tag),
    .verdict_valid        (verdict_valid),
    .verdict_accept       (verdict_accept),
    .verdict_retire       (verdict_retire),
    .verdict_retire_slot  (verdict_retire_slot),
    .status_port_busy     (status_port_busy),
    .event_waiting        (event_waiting),
    .fail_window          (fail_window),
    .emit_port_stalled    (fmt_par_valid & !fmt_par_ready),
    .rebuild_port_stalled (bm_rbd_valid & !bm_rbd_ready),
    .end_valid            (end_valid),
    .end_ctx              (end_ctx),
    .end_kind             (end_kind),
    .end_position         (end_position),
    .end_framing          (end_framing),
    .end_ready            (end_ready),
    .ctx_busy             (ctx_busy),
    .weight_position      (weight_position),
    .weight               (weight),
    .fresh_addr           (fresh_addr),
    .fresh                (fresh),
    .fresh_clear          (fresh_clear),
    .fresh_clear_addr     (fresh_clear_addr),
    .fresh_clear_wen      (fresh_clear_wen),
    .retiring             (retiring),
    .retire_written       (retire_written),
    .pp_op                (pp_op),
    .pp_addr              (pp_addr),
    .pp_slot              (pp_slot),
    .pp_fresh             (pp_fresh),
    .pp_wen               (pp_wen),
    .pp_coef_a            (pp_coef_a),
    .pp_coef_b            (pp_coef_b),
    .pp_data              (pp_data),
    .pp_data_load         (pp_data_load),
    .out_issue            (out_issue),
    .out_engine           (out_engine),
    .out_word             (out_word)
  );

  // LLR hub
  oce_llr_hub #(
    .FAILED_SLOTS (FAILED_SLOTS)
  ) hub (
    .clk             (clk_root),
    .reset           (reset),
    .llr_valid       (llr_head_valid),
    .llr_data        (llr_head[511:0]),
    .llr_slot        (llr_head[514:512]),
    .llr_last        (llr_head[515]),
    .llr_take        (llr_take),
    .llr_port_accept (ldpc_llr_valid & ldpc_llr_ready),
    .llr_port_ready  (ldpc_llr_ready),
    .llr_open        (llr_open),
    .req_valid       (req_head_valid),
    .req_slot        (req_head_slot),
    .req_take        (req_take),
    .req_open_beat   (req_open_beat),
    .req_open_quiet  (req_open_quiet),
    .modes           (modes),
    .assign_valid    (assign_valid),
    .assign_slot     (assign_slot),
    .assign_ctx      (assign_ctx),
    .assign_is_p     (assign_is_p),
    .assign_position (assign_position),
    .free_valid      (free_valid),
    .free_ctx        (free_ctx),
    .free_solved     (free_solved),
    .retire_valid    (retire_valid),
    .retire_slot     (retire_slot),
    .slot_state      (slot_state),
    .slot_ctx        (slot_ctx),
    .slot_is_p       (slot_is_p),
    .slot_position   (slot_position),
    .retiring        (retiring),
    .retire_written  (retire_written),
    .pass_read       (hub_pass_read),
    .pass_read_addr  (hub_pass_addr),
    .band_pass_valid (band_pass_valid),
    .band_pass_addr  (band_pass_addr),
    .band_pass_mask  (band_pass_mask),
    .band_pass_erase (band_pass_erase),
    .band_llr_valid  (band_llr_valid),
    .band_llr_slot   (band_llr_slot),
    .band_llr_addr   (band_llr_addr),
    .band_llr_data   (band_llr_data),
    .band_ext_valid  (band_ext_valid),
    .band_ext_index  (band_ext_index),
    .band_ext_error  (band_ext_error),
    .band_ext_final  (band_ext_final),
    .replay_valid    (ext_replay_valid),
    .replay_index    (ext_replay_index),
    .answer_taken    (ext_final_taken),
    .refusal_request (refusal_status_request),
    .refusal_packet  (refusal_status_packet),
    .refusal_grant   (refusal_status_grant),
    .refused_request (refused_status_request),
    .refused_packet  (refused_status_packet),
    .refused_grant   (refused_status_grant),
    .framing_request (framing_status_request),
    .framing_packet  (framing_status_packet),
    .framing_grant   (framing_status_grant),
    .framing_free    (framing_status_free)
  );

  // Slices in lockstep, each behind its own band registers
  logic [3:0][2:0]              slice_pp_op;
  logic [3:0][7:0]              slice_pp_addr;
  logic [3:0]                   slice_pp_slot;
  logic [3:0][1:0]              slice_pp_fresh;
  logic [3:0][1:0]              slice_pp_wen;
  logic [3:0][7:0]              slice_pp_coef_a;
  logic [3:0][7:0]              slice_pp_coef_b;
  logic [3:0][127:0]            slice_pp_data;
  logic [3:0]                   slice_llr_valid;
  logic [3:0][2:0]              slice_llr_slot;
  logic [3:0][7:0]              slice_llr_addr;
  logic [3:0][127:0]            slice_llr_data;
  logic [3:0]                   slice_pass_valid;
  logic [3:0][7:0]              slice_pass_addr;
  logic [3:0][FAILED_SLOTS-1:0] slice_pass_mask;
  logic [3:0]                   slice_pass_erase;
  logic [3:0][127:0]            slice_ext_data;
  logic [3:0][63:0]             slice_out_data;

  oce_slice_band #(
    .FAILED_SLOTS (FAILED_SLOTS)
  ) u_band0 (
    .clk              (clk_root),
    .reset            (reset),
    .scan_en          (scan_en),
    .pp_op            (pp_op),
    .pp_addr          (pp_addr),
    .pp_slot          (pp_slot),
    .pp_fresh         (pp_fresh),
    .pp_wen           (pp_wen),
    .pp_coef_a        (pp_coef_a),
    .pp_coef_b        (pp_coef_b),
    .pp_data          (pp_data[0 +: 128]),
    .pp_data_load     (pp_data_load),
    .llr_valid        (band_llr_valid),
    .llr_slot         (band_llr_slot),
    .llr_addr         (band_llr_addr),
    .llr_data         (band_llr_data[0 +: 128]),
    .pass_valid       (band_pass_valid),
    .pass_addr        (band_pass_addr),
    .pass_mask        (band_pass_mask),
    .pass_erase       (band_pass_erase),
    .slice_pp_op      (slice_pp_op[0]),
    .slice_pp_addr    (slice_pp_addr[0]),
    .slice_pp_slot    (slice_pp_slot[0]),
    .slice_pp_fresh   (slice_pp_fresh[0]),
    .slice_pp_wen     (slice_pp_wen[0]),
    .slice_pp_coef_a  (slice_pp_coef_a[0]),
    .slice_pp_coef_b  (slice_pp_coef_b[0]),
    .slice_pp_data    (slice_pp_data[0]),
    .slice_llr_valid  (slice_llr_valid[0]),
    .slice_llr_slot   (slice_llr_slot[0]),
    .slice_llr_addr   (slice_llr_addr[0]),
    .slice_llr_data   (slice_llr_data[0]),
    .slice_pass_valid (slice_pass_valid[0]),
    .slice_pass_addr  (slice_pass_addr[0]),
    .slice_pass_mask  (slice_pass_mask[0]),
    .slice_pass_erase (slice_pass_erase[0]),
    .slice_ext_valid  (slice_ext_valid[0]),
    .slice_ext_data   (slice_ext_data[0]),
    .ext_clear        (ext_clear),
    .slice_out_valid  (slice_out_valid[0]),
    .slice_out_data   (slice_out_data[0]),
    .ext_data         (return_ext[0]),
    .out_data         (return_out[0])
  );

  oce_slice u_slice0 (
    .clk              (clk_root),
    .rst_n            (slice_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0 +: 2]),
    .scan_out         (),
    .slice_pp_op      (slice_pp_op[0]),
    .slice_pp_addr    (slice_pp_addr[0]),
    .slice_pp_slot    (slice_pp_slot[0]),
    .slice_pp_fresh   (slice_pp_fresh[0]),
    .slice_pp_wen     (slice_pp_wen[0]),
    .slice_pp_coef_a  (slice_pp_coef_a[0]),
    .slice_pp_coef_b  (slice_pp_coef_b[0]),
    .slice_pp_data    (slice_pp_data[0]),
    .slice_llr_valid  (slice_llr_valid[0]),
    .slice_llr_slot   (slice_llr_slot[0]),
    .slice_llr_addr   (slice_llr_addr[0]),
    .slice_llr_data   (slice_llr_data[0]),
    .slice_pass_valid (slice_pass_valid[0]),
    .slice_pass_addr  (slice_pass_addr[0]),
    .slice_pass_mask  (slice_pass_mask[0]),
    .slice_pass_erase (slice_pass_erase[0]),
    .slice_ext_valid  (slice_ext_valid[0]),
    .slice_ext_data   (slice_ext_data[0]),
    .slice_out_valid  (slice_out_valid[0]),
    .slice_out_data   (slice_out_data[0])
  );

  oce_slice_band #(
    .FAILED_SLOTS (FAILED_SLOTS)
  ) u_band1 (
    .clk              (clk_root),
    .reset            (reset),
    .scan_en          (scan_en),
    .pp_op            (pp_op),
    .pp_addr          (pp_addr),
    .pp_slot          (pp_slot),
    .pp_fresh         (pp_fresh),
    .pp_wen           (pp_wen),
    .pp_coef_a        (pp_coef_a),
    .pp_coef_b        (pp_coef_b),
    .pp_data          (pp_data[128 +: 128]),
    .pp_data_load     (pp_data_load),
    .llr_valid        (band_llr_valid),
    .llr_slot         (band_llr_slot),
    .llr_addr         (band_llr_addr),
    .llr_data         (band_llr_data[128 +: 128]),
    .pass_valid       (band_pass_valid),
    .pass_addr        (band_pass_addr),
    .pass_mask        (band_pass_mask),
    .pass_erase       (band_pass_erase),
    .slice_pp_op      (slice_pp_op[1]),
    .slice_pp_addr    (slice_pp_addr[1]),
    .slice_pp_slot    (slice_pp_slot[1]),
    .slice_pp_fresh   (slice_pp_fresh[1]),
    .slice_pp_wen     (slice_pp_wen[1]),
    .slice_pp_coef_a  (slice_pp_coef_a[1]),
    .slice_pp_coef_b  (slice_pp_coef_b[1]),
    .slice_pp_data    (slice_pp_data[1]),
    .slice_llr_valid  (slice_llr_valid[1]),
    .slice_llr_slot   (slice_llr_slot[1]),
    .slice_llr_addr   (slice_llr_addr[1]),
    .slice_llr_data   (slice_llr_data[1]),
    .slice_pass_valid (slice_pass_valid[1]),
    .slice_pass_addr  (slice_pass_addr[1]),
    .slice_pass_mask  (slice_pass_mask[1]),
    .slice_pass_erase (slice_pass_erase[1]),
    .slice_ext_valid  (slice_ext_valid[1]),
    .slice_ext_data   (slice_ext_data[1]),
    .ext_clear        (ext_clear),
    .slice_out_valid  (slice_out_valid[1]),
    .slice_out_data   (slice_out_data[1]),
    .ext_data         (return_ext[1]),
    .out_data         (return_out[1])
  );

  oce_slice u_slice1 (
    .clk              (clk_root),
    .rst_n            (slice_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2 +: 2]),
    .scan_out         (),
    .slice_pp_op      (slice_pp_op[1]),
    .slice_pp_addr    (slice_pp_addr[1]),
    .slice_pp_slot    (slice_pp_slot[1]),
    .slice_pp_fresh   (slice_pp_fresh[1]),
    .slice_pp_wen     (slice_pp_wen[1]),
    .slice_pp_coef_a  (slice_pp_coef_a[1]),
    .slice_pp_coef_b  (slice_pp_coef_b[1]),
    .slice_pp_data    (slice_pp_data[1]),
    .slice_llr_valid  (slice_llr_valid[1]),
    .slice_llr_slot   (slice_llr_slot[1]),
    .slice_llr_addr   (slice_llr_addr[1]),
    .slice_llr_data   (slice_llr_data[1]),
    .slice_pass_valid (slice_pass_valid[1]),
    .slice_pass_addr  (slice_pass_addr[1]),
    .slice_pass_mask  (slice_pass_mask[1]),
    .slice_pass_erase (slice_pass_erase[1]),
    .slice_ext_valid  (slice_ext_valid[1]),
    .slice_ext_data   (slice_ext_data[1]),
    .slice_out_valid  (slice_out_valid[1]),
    .slice_out_data   (slice_out_data[1])
  );

  oce_slice_band #(
    .FAILED_SLOTS (FAILED_SLOTS)
  ) u_band2 (
    .clk              (clk_root),
    .reset            (reset),
    .scan_en          (scan_en),
    .pp_op            (pp_op),
    .pp_addr          (pp_addr),
    .pp_slot          (pp_slot),
    .pp_fresh         (pp_fresh),
    .pp_wen           (pp_wen),
    .pp_coef_a        (pp_coef_a),
    .pp_coef_b        (pp_coef_b),
    .pp_data          (pp_data[256 +: 128]),
    .pp_data_load     (pp_data_load),
    .llr_valid        (band_llr_valid),
    .llr_slot         (band_llr_slot),
    .llr_addr         (band_llr_addr),
    .llr_data         (band_llr_data[256 +: 128]),
    .pass_valid       (band_pass_valid),
    .pass_addr        (band_pass_addr),
    .pass_mask        (band_pass_mask),
    .pass_erase       (band_pass_erase),
    .slice_pp_op      (slice_pp_op[2]),
    .slice_pp_addr    (slice_pp_addr[2]),
    .slice_pp_slot    (slice_pp_slot[2]),
    .slice_pp_fresh   (slice_pp_fresh[2]),
    .slice_pp_wen     (slice_pp_wen[2]),
    .slice_pp_coef_a  (slice_pp_coef_a[2]),
    .slice_pp_coef_b  (slice_pp_coef_b[2]),
    .slice_pp_data    (slice_pp_data[2]),
    .slice_llr_valid  (slice_llr_valid[2]),
    .slice_llr_slot   (slice_llr_slot[2]),
    .slice_llr_addr   (slice_llr_addr[2]),
    .slice_llr_data   (slice_llr_data[2]),
    .slice_pass_valid (slice_pass_valid[2]),
    .slice_pass_addr  (slice_pass_addr[2]),
    .slice_pass_mask  (slice_pass_mask[2]),
    .slice_pass_erase (slice_pass_erase[2]),
    .slice_ext_valid  (slice_ext_valid[2]),
    .slice_ext_data   (slice_ext_data[2]),
    .ext_clear        (ext_clear),
    .slice_out_valid  (slice_out_valid[2]),
    .slice_out_data   (slice_out_data[2]),
    .ext_data         (return_ext[2]),
    .out_data         (return_out[2])
  );

  oce_slice u_slice2 (
    .clk              (clk_root),
    .rst_n            (slice_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[4 +: 2]),
    .scan_out         (),
    .slice_pp_op      (slice_pp_op[2]),
    .slice_pp_addr    (slice_pp_addr[2]),
    .slice_pp_slot    (slice_pp_slot[2]),
    .slice_pp_fresh   (slice_pp_fresh[2]),
    .slice_pp_wen     (slice_pp_wen[2]),
    .slice_pp_coef_a  (slice_pp_coef_a[2]),
    .slice_pp_coef_b  (slice_pp_coef_b[2]),
    .slice_pp_data    (slice_pp_data[2]),
    .slice_llr_valid  (slice_llr_valid[2]),
    .slice_llr_slot   (slice_llr_slot[2]),
    .slice_llr_addr   (slice_llr_addr[2]),
    .slice_llr_data   (slice_llr_data[2]),
    .slice_pass_valid (slice_pass_valid[2]),
    .slice_pass_addr  (slice_pass_addr[2]),
    .slice_pass_mask  (slice_pass_mask[2]),
    .slice_pass_erase (slice_pass_erase[2]),
    .slice_ext_valid  (slice_ext_valid[2]),
    .slice_ext_data   (slice_ext_data[2]),
    .slice_out_valid  (slice_out_valid[2]),
    .slice_out_data   (slice_out_data[2])
  );

  oce_slice_band #(
    .FAILED_SLOTS (FAILED_SLOTS)
  ) u_band3 (
    .clk              (clk_root),
    .reset            (reset),
    .scan_en          (scan_en),
    .pp_op            (pp_op),
    .pp_addr          (pp_addr),
    .pp_slot          (pp_slot),
    .pp_fresh         (pp_fresh),
    .pp_wen           (pp_wen),
    .pp_coef_a        (pp_coef_a),
    .pp_coef_b        (pp_coef_b),
    .pp_data          (pp_data[384 +: 128]),
    .pp_data_load     (pp_data_load),
    .llr_valid        (band_llr_valid),
    .llr_slot         (band_llr_slot),
    .llr_addr         (band_llr_addr),
    .llr_data         (band_llr_data[384 +: 128]),
    .pass_valid       (band_pass_valid),
    .pass_addr        (band_pass_addr),
    .pass_mask        (band_pass_mask),
    .pass_erase       (band_pass_erase),
    .slice_pp_op      (slice_pp_op[3]),
    .slice_pp_addr    (slice_pp_addr[3]),
    .slice_pp_slot    (slice_pp_slot[3]),
    .slice_pp_fresh   (slice_pp_fresh[3]),
    .slice_pp_wen     (slice_pp_wen[3]),
    .slice_pp_coef_a  (slice_pp_coef_a[3]),
    .slice_pp_coef_b  (slice_pp_coef_b[3]),
    .slice_pp_data    (slice_pp_data[3]),
    .slice_llr_valid  (slice_llr_valid[3]),
    .slice_llr_slot   (slice_llr_slot[3]),
    .slice_llr_addr   (slice_llr_addr[3]),
    .slice_llr_data   (slice_llr_data[3]),
    .slice_pass_valid (slice_pass_valid[3]),
    .slice_pass_addr  (slice_pass_addr[3]),
    .slice_pass_mask  (slice_pass_mask[3]),
    .slice_pass_erase (slice_pass_erase[3]),
    .slice_ext_valid  (slice_ext_valid[3]),
    .slice_ext_data   (slice_ext_data[3]),
    .ext_clear        (ext_clear),
    .slice_out_valid  (slice_out_valid[3]),
    .slice_out_data   (slice_out_data[3]),
    .ext_data         (return_ext[3]),
    .out_data         (return_out[3])
  );

  oce_slice u_slice3 (
    .clk              (clk_root),
    .rst_n            (slice_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[6 +: 2]),
    .scan_out         (),
    .slice_pp_op      (slice_pp_op[3]),
    .slice_pp_addr    (slice_pp_addr[3]),
    .slice_pp_slot    (slice_pp_slot[3]),
    .slice_pp_fresh   (slice_pp_fresh[3]),
    .slice_pp_wen     (slice_pp_wen[3]),
    .slice_pp_coef_a  (slice_pp_coef_a[3]),
    .slice_pp_coef_b  (slice_pp_coef_b[3]),
    .slice_pp_data    (slice_pp_data[3]),
    .slice_llr_valid  (slice_llr_valid[3]),
    .slice_llr_slot   (slice_llr_slot[3]),
    .slice_llr_addr   (slice_llr_addr[3]),
    .slice_llr_data   (slice_llr_data[3]),
    .slice_pass_valid (slice_pass_valid[3]),
    .slice_pass_addr  (slice_pass_addr[3]),
    .slice_pass_mask  (slice_pass_mask[3]),
    .slice_pass_erase (slice_pass_erase[3]),
    .slice_ext_valid  (slice_ext_valid[3]),
    .slice_ext_data   (slice_ext_data[3]),
    .slice_out_valid  (slice_out_valid[3]),
    .slice_out_data   (slice_out_data[3])
  );

  // Reassemble the beats from each slice's share
  for (genvar s = 0; s < 4; s++) begin : share
    assign ext_beat_data[128*s +: 128] = return_ext[s];
    assign out_beat_data[32*s +: 32] = return_out[s][31:0];
    assign out_beat_data[32*s + 128 +: 32] = return_out[s][63:32];
  end

  // Scan chains are stitched in the flow
  assign scan_out = 8'h00;

  // Follow the beats through the slices
  oce_beat_tracker tracker (
    .clk             (clk_root),
    .reset           (reset),
    .ext_valid       (band_ext_valid),
    .ext_index       (band_ext_index),
    .ext_error       (band_ext_error),
    .ext_final       (band_ext_final),
    .out_valid       (out_issue),
    .out_engine      (out_engine),
    .out_word        (out_word),
    .ext_beat_valid  (ext_beat_valid),
    .ext_beat_index  (ext_beat_index),
    .ext_beat_error  (ext_beat_error),
    .ext_beat_final  (ext_beat_final),
    .ext_clear       (ext_clear),
    .out_beat_valid  (out_beat_valid),
    .out_beat_engine (out_beat_engine),
    .out_beat_index  (out_beat_index)
  );

  // Extrinsic port, whose error beats come zeroed from the bands
  oce_out_port #(
    .DATA_WIDTH (512),
    .SIDE_WIDTH (2)
  ) ext_port (
    .clk            (clk_root),
    .reset          (reset),
    .close          (close),
    .scan_en        (scan_en),
    .restart        (1'b0),
    .in_valid       (ext_beat_valid),
    .in_index       (ext_beat_index),
    .in_final       (ext_beat_final),
    .in_data        (ext_beat_data),
    .in_side        ({ext_beat_error, ext_beat_final}),
    .out_valid      (ldpc_ext_valid),
    .out_ready      (ldpc_ext_ready),
    .out_data       (ldpc_ext_data),
    .out_side       ({ldpc_ext_error, ldpc_ext_last}),
    .expected       (),
    .replay_valid   (ext_replay_valid),
    .replay_index   (ext_replay_index),
    .final_accepted (),
    .final_taken    (ext_final_taken)
  );

  // Parity port, P and then Q at position 0
  assign par_tag = {out_beat_index[7] ? 2'd2 : 2'd1, emit_ctx, 10'd0};
  assign par_final = out_beat_index == 8'd255;

  oce_out_port #(
    .DATA_WIDTH (256),
    .SIDE_WIDTH (15)
  ) par_port (
    .clk            (clk_root),
    .reset          (reset),
    .close          (close),
    .scan_en        (scan_en),
    .restart        (emit_drop),
    .in_valid       (out_beat_valid & !out_beat_engine),
    .in_index       (out_beat_index),
    .in_final       (par_final),
    .in_data        (out_beat_data),
    .in_side        ({par_tag, out_beat_index[6:0] == 7'd127}),
    .out_valid      (fmt_par_valid),
    .out_ready      (fmt_par_ready),
    .out_data       (fmt_par_data),
    .out_side       ({fmt_par_tag, fmt_par_last}),
    .expected       (par_expected),
    .replay_valid   (par_replay_valid),
    .replay_index   (par_replay_index),
    .final_accepted (),
    .final_taken    (par_final_taken)
  );

  // Rebuilt data port, in listing order
  assign rbd_tag = {2'd0, rebuild_ctx, out_beat_index[7] ? rebuild_position1 : rebuild_position0};
  assign rbd_final = out_beat_index == (rebuild_two ? 8'd255 : 8'd127);

  oce_out_port #(
    .DATA_WIDTH (256),
    .SIDE_WIDTH (15)
  ) rbd_port (
    .clk            (clk_root),
    .reset          (reset),
    .close          (close),
    .scan_en        (scan_en),
    .restart        (rebuild_drop),
    .in_valid       (out_beat_valid & out_beat_engine),
    .in_index       (out_beat_index),
    .in_final       (rbd_final),
    .in_data        (out_beat_data),
    .in_side        ({rbd_tag, out_beat_index[6:0] == 7'd127}),
    .out_valid      (bm_rbd_valid),
    .out_ready      (bm_rbd_ready),
    .out_data       (bm_rbd_data),
    .out_side       ({bm_rbd_tag, bm_rbd_last}),
    .expected       (rbd_expected),
    .replay_valid   (rbd_replay_valid),
    .replay_index   (rbd_replay_index),
    .final_accepted (),
    .final_taken    (rbd_final_taken)
  );

  // Check the slot count against the slices
  // The slices take the package's count because a hardened partition cannot be given an override,
  // so the top must be built with that same count.
  initial begin
    slots_match_slices: assert (FAILED_SLOTS == oce_config_pkg::FAILED_SLOTS);
    slots_in_range: assert ((FAILED_SLOTS >= 3) && (FAILED_SLOTS <= 6));
  end

`ifndef SYNTHESIS
  // Keep the slices in lockstep with the beat tracker
  // The check waits for four cycles of reset in a row, because every register, the
  // synchronizer's included, may start at any value, and no state is defined before that.
  logic [2:0] lockstep_reset_cycles = 3'd0;

  always @(posedge clk_root) begin
    if (!reset) begin
      lockstep_reset_cycles <= (lockstep_reset_cycles == 3'd4) ? 3'd4 : 3'd0;
    end else if (lockstep_reset_cycles != 3'd4) begin
      lockstep_reset_cycles <= lockstep_reset_cycles + 3'd1;
    end
    if ((lockstep_reset_cycles == 3'd4) & !reset & slices_running) begin
      ext_in_step: assert (slice_ext_valid == {4{slice_ext_valid[0]}});
      out_in_step: assert (slice_out_valid == {4{slice_out_valid[0]}});
    end
  end
`endif

endmodule
