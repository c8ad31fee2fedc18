// ============================================================================
// fakeram7_256x128.v : 256 x 128 RAM with a one-cycle read window
// ============================================================================

// rd_out is valid only in the cycle after a read and unknown otherwise, so
// a pipeline that captures it a cycle late reads garbage.

module fakeram7_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

endmodule
