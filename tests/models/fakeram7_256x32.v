// ============================================================================
// fakeram7_256x32.v : behavioural 256 x 32 RAM for RTL simulation
// ============================================================================

// The kit's model ORs write data into the stored word and has a timing block
// that Icarus rejects. This one stores the word, and rd_out goes unknown
// after a cycle without a read, as the macro does not promise to hold it.

module fakeram7_256x32 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [31:0] wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
