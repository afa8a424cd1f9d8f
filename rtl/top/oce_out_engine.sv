// Emission and rebuild read engine

module oce_out_engine (
  input  logic       clk,
  input  logic       reset,
  input  logic       job_start,
  input  logic [1:0] job_ctx,
  input  logic       job_two,
  input  logic [7:0] job_coef_a0,
  input  logic [7:0] job_coef_b0,
  input  logic [7:0] job_coef_a1,
  input  logic [7:0] job_coef_b1,
  input  logic       job_drop,
  output logic       busy,
  output logic [1:0] ctx,
  output logic       two,
  output logic       quiet,
  output logic       turn_request,
  input  logic       turn_grant,
  output logic       turn_done,
  output logic       op_request,
  input  logic       op_grant,
  output logic [7:0] op_addr,
  output logic [7:0] op_coef_a,
  output logic [7:0] op_coef_b,
  output logic [6:0] op_word,
  input  logic       replay_valid,
  input  logic [7:0] replay_index,
  input  logic [7:0] port_expected,
  input  logic       port_valid,
  input  logic       final_taken,
  output logic       done
);

  logic [7:0] coef_a [2];
  logic [7:0] coef_b [2];
  logic [7:0] pointer;
  logic [7:0] high;
  logic [7:0] turn_end;
  logic [7:0] total;
  logic       turn_active;
  logic [7:0] pointer_next;

  assign total = two ? 8'd128 : 8'd64;
  assign pointer_next = pointer + 8'd1;

  // Ask for a turn while a sector has not been read once
  assign turn_request = busy & !turn_active & (high < total);

  // Read words below the high-water mark again at any time, new ones only in a turn
  assign op_request = busy & ((pointer < high) | (turn_active & (pointer < turn_end)));
  assign turn_done = op_grant & turn_active & (pointer_next == turn_end) & (pointer_next > high);

  assign op_addr = {ctx, pointer[5:0]};
  assign op_coef_a = coef_a[pointer[6]];
  assign op_coef_b = coef_b[pointer[6]];
  assign op_word = pointer[6:0];

  // Count the job down to its final beat taken
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      turn_active <= 1'b0;
    end else begin
      if (job_start) begin
        busy <= 1'b1;
        turn_active <= 1'b0;
      end else if (job_drop | final_taken) begin
        busy <= 1'b0;
        turn_active <= 1'b0;
      end else if (turn_grant) begin
        turn_active <= 1'b1;
      end else if (turn_done) begin
        turn_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      ctx <= job_ctx;
      two <= job_two;
      coef_a[0] <= job_coef_a0;
      coef_b[0] <= job_coef_b0;
      coef_a[1] <= job_coef_a1;
      coef_b[1] <= job_coef_b1;
    end
  end

  // Move the read pointer, back to the first beat not taken on a replay
  always_ff @(posedge clk) begin
    if (job_start) begin
      pointer <= 8'd0;
    end else if (replay_valid) begin
      pointer <= {1'b0, replay_index[7:1]};
    end else if (op_grant) begin
      pointer <= pointer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      high <= 8'd0;
    end else if (op_grant & (pointer_next > high)) begin
      high <= pointer_next;
    end
  end

  always_ff @(posedge clk) begin
    if (turn_grant) begin
      turn_end <= high + 8'd64;
    end
  end

  // Report the job done as its final beat is taken
  assign done = busy & final_taken;

  // Quiet once every beat read so far has left the port
  assign quiet = !busy | (!turn_active & (pointer == high) & (port_expected == {high[6:0], 1'b0}) & !port_valid);

endmodule
