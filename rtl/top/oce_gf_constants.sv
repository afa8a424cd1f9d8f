// GF(2^8) constant unit

module oce_gf_constants (
  input  logic       clk,
  input  logic       reset,
  input  logic [9:0] weight_position,
  output logic [7:0] weight,
  input  logic       solve_start,
  input  logic       solve_two,
  input  logic       solve_with_p,
  input  logic [9:0] solve_position_i,
  input  logic [9:0] solve_position_j,
  output logic       solve_done,
  output logic [7:0] coef_a0,
  output logic [7:0] coef_b0,
  output logic [7:0] coef_a1,
  output logic [7:0] coef_b1
);

  typedef enum logic [2:0] {
    IDLE,
    WEIGHT_I,
    WEIGHT_J,
    SQUARE,
    MULTIPLY,
    FINAL,
    DONE
  } state_t;

  state_t     state;
  logic [7:0] low_power [16];
  logic [7:0] high_power [64];
  logic [9:0] weight_position_held;
  logic [9:0] table_position;
  logic [7:0] weight_i;
  logic [7:0] weight_j;
  logic [7:0] base;
  logic [7:0] result;
  logic [2:0] iteration;
  logic [7:0] operand_a;
  logic [7:0] operand_b;
  logic [7:0] product;

  // Raise alpha to a power at elaboration
  function automatic logic [7:0] alpha_to(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < exponent % 255; step++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    return value;
  endfunction

  // Split the weight table as alpha^p = alpha^(p & 15) * alpha^(16 * (p >> 4))
  for (genvar k = 0; k < 16; k++) begin : low_entry
    assign low_power[k] = alpha_to(k);
  end

  for (genvar k = 0; k < 64; k++) begin : high_entry
    assign high_power[k] = alpha_to(16 * k);
  end

  // Weight of a sector position, one cycle after the request
  always_ff @(posedge clk) begin
    weight_position_held <= weight_position;
  end

  oce_gf_mul weight_multiply (
    .a       (low_power[weight_position_held[3:0]]),
    .b       (high_power[weight_position_held[9:4]]),
    .product (weight)
  );

  // Share one multiplier across the solve steps
  // Read the request's inputs directly, since they hold until done
  assign table_position = (state == WEIGHT_I) ? solve_position_i : solve_position_j;

  always_comb begin
    case (state)
      WEIGHT_I, WEIGHT_J: begin
        operand_a = low_power[table_position[3:0]];
        operand_b = high_power[table_position[9:4]];
      end
      SQUARE: begin
        operand_a = base;
        operand_b = base;
      end
      MULTIPLY: begin
        operand_a = result;
        operand_b = base;
      end
      default: begin
        operand_a = weight_j;
        operand_b = result;
      end
    endcase
  end

  oce_gf_mul solve_multiply (
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // Step the solve through both weights, the inverse as x^254 and the coefficients
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (solve_start) begin
            state <= WEIGHT_I;
          end
        end
        WEIGHT_I: begin
          state <= WEIGHT_J;
        end
        WEIGHT_J: begin
          state <= SQUARE;
        end
        SQUARE: begin
          state <= MULTIPLY;
        end
        MULTIPLY: begin
          if (iteration == 3'd6) begin
            state <= FINAL;
          end else begin
            state <= SQUARE;
          end
        end
        FINAL: begin
          state <= DONE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      WEIGHT_I: begin
        weight_i <= product;
      end
      WEIGHT_J: begin
        weight_j <= product;
        base <= solve_two ? weight_i ^ product : weight_i;
        result <= 8'h01;
        iteration <= 3'd0;
      end
      SQUARE: begin
        base <= product;
      end
      MULTIPLY: begin
        result <= product;
        iteration <= iteration + 3'd1;
      end
      FINAL: begin
        if (solve_two) begin
          coef_a0 <= product;
          coef_b0 <= result;
          coef_a1 <= product ^ 8'h01;
          coef_b1 <= result;
        end else if (solve_with_p) begin
          coef_a0 <= 8'h00;
          coef_b0 <= result;
          coef_a1 <= 8'h00;
          coef_b1 <= 8'h00;
        end else begin
          coef_a0 <= 8'h01;
          coef_b0 <= 8'h00;
          coef_a1 <= 8'h00;
          coef_b1 <= 8'h00;
        end
      end
      default: begin
      end
    endcase
  end

  assign solve_done = state == DONE;

endmodule
