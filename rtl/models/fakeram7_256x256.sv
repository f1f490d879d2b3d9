// ============================================================================
// fakeram7_256x256.sv  Simulation model of the 256x256 SRAM macro
// ============================================================================

module fakeram7_256x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] words [256];

  // Power-up contents
  initial begin
    for (int word = 0; word < 256; word++) begin
      for (int part = 0; part < 8; part++) begin
        words[word][32*part +: 32] = $urandom;
      end
    end
    for (int part = 0; part < 8; part++) begin
      rd_out[32*part +: 32] = $urandom;
    end
  end

  // Write, or read into the output register
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      words[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= words[addr_in];
    end
  end

endmodule
