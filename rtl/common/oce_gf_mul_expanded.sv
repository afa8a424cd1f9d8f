// GF(2^8) multiply from expanded multiples

module oce_gf_mul_expanded (
  input  logic [63:0] multiples,
  input  logic [7:0]  factor,
  output logic [7:0]  product
);

  // Add the multiples selected by the factor's bits
  always_comb begin
    product = 8'h00;
    for (int t = 0; t < 8; t++) begin
      product = product ^ (multiples[8*t +: 8] & {8{factor[t]}});
    end
  end

endmodule
