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
  output logic       reading,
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
  logic [7:0] pointer_new;
  logic [7:0] high_new;
  logic [7:0] turn_end_new;
  logic [7:0] total_new;
  logic       below_high;
  logic       below_end;
  logic       more_to_read;
  logic       last_of_turn;

  assign total = two ? 8'd128 : 8'd64;
  assign pointer_next = pointer + 8'd1;

  // Move the read pointer, back to the first beat not taken on a replay
  always_comb begin
    if (job_start) begin
      pointer_new = 8'd0;
    end else if (replay_valid) begin
      pointer_new = {1'b0, replay_index[7:1]};
    end else if (op_grant) begin
      pointer_new = pointer_next;
    end else begin
      pointer_new = pointer;
    end
  end

  assign high_new = job_start ? 8'd0 : ((op_grant & (pointer_next > high)) ? pointer_next : high);
  assign turn_end_new = turn_grant ? high + 8'd64 : turn_end;
  assign total_new = job_start ? (job_two ? 8'd128 : 8'd64) : total;

  // Compare the pointers a cycle ahead, so that both requests come from registers
  always_ff @(posedge clk) begin
    below_high <= pointer_new < high_new;
    below_end <= pointer_new < turn_end_new;
    more_to_read <= high_new < total_new;
    last_of_turn <= ((pointer_new + 8'd1) == turn_end_new) & ((pointer_new + 8'd1) > high_new);
  end

  // Ask for a turn while a sector has not been read once
  assign turn_request = busy & !turn_active & more_to_read;

  // Read words below the high-water mark again at any time, new ones only in a turn
  assign op_request = busy & (below_high | (turn_active & below_end));
  assign turn_done = op_grant & turn_active & last_of_turn;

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

  always_ff @(posedge clk) begin
    pointer <= pointer_new;
    high <= high_new;
    turn_end <= turn_end_new;
  end

  // Report the job done in the cycle after its final beat is taken
  // The strobe is registered to keep the port's ready out of the context table's paths.
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= busy & final_taken;
    end
  end

  assign reading = turn_active;

  // Quiet once every beat read so far has left the port
  assign quiet = !busy | (!turn_active & (pointer == high) & (port_expected == {high[6:0], 1'b0}) & !port_valid);

endmodule
