// ============================================================================
// scan_cells.v : scan flops with a clock-to-output delay
// ============================================================================

// The kit's scan flops switch in zero time, so a flop behind a clock gate,
// whose clock arrives a few delta cycles late, would capture its
// neighbour's new value. These replace them with a 10 ps delay on QN.

`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule
