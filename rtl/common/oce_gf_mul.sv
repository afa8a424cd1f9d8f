// GF(2^8) multiplier

module oce_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  logic [63:0] multiples;

  oce_gf_multiples expand (
    .value     (a),
    .multiples (multiples)
  );

  oce_gf_mul_expanded multiply (
    .multiples (multiples),
    .factor    (b),
    .product   (product)
  );

endmodule
