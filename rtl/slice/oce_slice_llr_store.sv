// LLR store

module oce_slice_llr_store #(
  parameter int FAILED_SLOTS = 4
) (
  input  logic                          clk,
  input  logic                          llr_write,
  input  logic [2:0]                    llr_slot,
  input  logic [7:0]                    llr_address,
  input  logic [127:0]                  llr_data,
  input  logic                          pass_valid,
  input  logic [7:0]                    pass_address,
  output logic [FAILED_SLOTS-1:0][127:0] llr_words
);

  logic [7:0] address;

  // Share the address between writes and pass reads
  assign address = llr_write ? llr_address : pass_address;

  // Read every slot memory on each pass beat
  for (genvar s = 0; s < FAILED_SLOTS; s++) begin : slot_memory
    logic selected;

    assign selected = llr_write & (llr_slot == 3'(s));

    oce_sram_256x128 memory (
      .clk          (clk),
      .enable       (selected | pass_valid),
      .write_enable (selected),
      .address      (address),
      .write_data   (llr_data),
      .read_data    (llr_words[s])
    );
  end

endmodule
