// ============================================================================
// lane_sink.sv : transmit DMA side of one descriptor lane
// ============================================================================

`timescale 1ns/1ps

module lane_sink
  import tdf_tb_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         valid,
  output logic         ready,
  input  logic [127:0] desc,
  input  logic [9:0]   queue,
  input  logic         sop,
  input  logic         eop
);

  // ---------------------------------------------------------------------------
  // Settings and counters
  // ---------------------------------------------------------------------------

  int          ready_percent = 100;
  bit          stopped       = 1'b0;
  longint      taken         = 0;
  longint      last_taken    = 0;

  random_stream stream = new(1, 5 + LANE);

  logic        held_valid;
  logic [127:0] held_desc;
  logic [9:0]  held_queue;
  logic        held_sop;
  logic        held_eop;

  initial begin
    ready      = 1'b0;
    held_valid = 1'b0;
    held_desc  = '0;
    held_queue = '0;
    held_sop   = 1'b0;
    held_eop   = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Transfers
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    int roll;
    roll = int'(stream.draw() % 100);
    if (!core_in_reset && cycle > core_fall + 4) begin
      if (held_valid && (!valid || desc != held_desc || queue != held_queue || sop != held_sop || eop != held_eop)) begin
        fail($sformatf("lane%0d: valid or payload changed before the transfer (queue %0d index %0d)",
                       LANE, held_queue, index_of(held_desc)));
      end
      if (valid && ready) begin
        taken++;
        last_taken = cycle;
        lane_take(LANE, queue, desc, sop, eop);
      end
    end
    if (ready) begin
      lane_ready_total[LANE]++;
    end
    held_valid <= valid && !ready && !core_in_reset;
    held_desc  <= desc;
    held_queue <= queue;
    held_sop   <= sop;
    held_eop   <= eop;
    ready      <= !stopped && (ready_percent >= 100 || roll < ready_percent);
  end

endmodule
