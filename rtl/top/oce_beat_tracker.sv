// Beat tracker beside the slices

module oce_beat_tracker (
  input  logic       clk,
  input  logic       reset,
  input  logic       ext_valid,
  input  logic [7:0] ext_index,
  input  logic       ext_error,
  input  logic       ext_final,
  input  logic       out_valid,
  input  logic       out_engine,
  input  logic [6:0] out_word,
  output logic       ext_beat_valid,
  output logic [7:0] ext_beat_index,
  output logic       ext_beat_error,
  output logic       ext_beat_final,
  output logic       ext_clear,
  output logic       out_beat_valid,
  output logic       out_beat_engine,
  output logic [7:0] out_beat_index
);

  localparam int DEPTH = 7;

  logic       ext_line_valid [DEPTH];
  logic [7:0] ext_line_index [DEPTH];
  logic       ext_line_error [DEPTH];
  logic       ext_line_final [DEPTH];
  logic       out_line_valid [DEPTH];
  logic       out_line_engine [DEPTH];
  logic [6:0] out_line_word [DEPTH];

  // Follow each beat from the band register to the return register
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < DEPTH; k++) begin
        ext_line_valid[k] <= 1'b0;
        out_line_valid[k] <= 1'b0;
      end
    end else begin
      ext_line_valid[0] <= ext_valid;
      out_line_valid[0] <= out_valid;
      for (int k = 1; k < DEPTH; k++) begin
        ext_line_valid[k] <= ext_line_valid[k-1];
        out_line_valid[k] <= out_line_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    ext_line_index[0] <= ext_index;
    ext_line_error[0] <= ext_error;
    ext_line_final[0] <= ext_final;
    out_line_engine[0] <= out_engine;
    out_line_word[0] <= out_word;
    for (int k = 1; k < DEPTH; k++) begin
      ext_line_index[k] <= ext_line_index[k-1];
      ext_line_error[k] <= ext_line_error[k-1];
      ext_line_final[k] <= ext_line_final[k-1];
      out_line_engine[k] <= out_line_engine[k-1];
      out_line_word[k] <= out_line_word[k-1];
    end
  end

  // An extrinsic beat returns six cycles after its band register
  assign ext_beat_valid = ext_line_valid[DEPTH-1];
  assign ext_beat_index = ext_line_index[DEPTH-1];
  assign ext_beat_error = ext_line_error[DEPTH-1];
  assign ext_beat_final = ext_line_final[DEPTH-1];

  // Announce an error beat to the bands two cycles before it leaves
  // An error beat reaches no slice, so its slot in the band's answer register is free, and each
  // band zeroes that register from a copy of this flag registered on its own side.
  assign ext_clear = ext_line_valid[DEPTH-3] & ext_line_error[DEPTH-3];

  // An output read returns its two halves five and six cycles after its band register
  assign out_beat_valid = out_line_valid[DEPTH-2] | out_line_valid[DEPTH-1];
  assign out_beat_engine = out_line_valid[DEPTH-2] ? out_line_engine[DEPTH-2] : out_line_engine[DEPTH-1];
  assign out_beat_index = out_line_valid[DEPTH-2] ? {out_line_word[DEPTH-2], 1'b0} : {out_line_word[DEPTH-1], 1'b1};

endmodule
