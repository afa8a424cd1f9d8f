// Parity word fresh bits

module oce_parity_fresh (
  input  logic       clk,
  input  logic       reset,
  input  logic [7:0] lookup_addr,
  output logic [1:0] fresh,
  input  logic       clear_valid,
  input  logic [7:0] clear_addr,
  input  logic [1:0] clear_wen,
  input  logic       open_valid,
  input  logic [1:0] open_ctx
);

  logic [255:0] fresh_p;
  logic [255:0] fresh_q;

  assign fresh = {fresh_q[lookup_addr], fresh_p[lookup_addr]};

  // Set a context's words on open, clear each word at its first write
  always_ff @(posedge clk) begin
    if (reset) begin
      fresh_p <= '1;
      fresh_q <= '1;
    end else begin
      for (int a = 0; a < 256; a++) begin
        if (open_valid & (open_ctx == a / 64)) begin
          fresh_p[a] <= 1'b1;
          fresh_q[a] <= 1'b1;
        end else if (clear_valid & (clear_addr == a)) begin
          if (clear_wen[0]) begin
            fresh_p[a] <= 1'b0;
          end
          if (clear_wen[1]) begin
            fresh_q[a] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
