// GF(2^8) multiples of a byte

module oce_gf_multiples (
  input  logic [7:0]  value,
  output logic [63:0] multiples
);

  logic [7:0] power [8];

  // Multiply by x once per step, reducing by 0x11D
  assign power[0] = value;
  for (genvar t = 1; t < 8; t++) begin : shift_step
    assign power[t] = {power[t-1][6:0], 1'b0} ^ ({8{power[t-1][7]}} & 8'h1D);
  end

  // Pack value times x^t into byte t
  for (genvar t = 0; t < 8; t++) begin : pack_byte
    assign multiples[8*t +: 8] = power[t];
  end

endmodule
