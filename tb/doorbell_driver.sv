// ============================================================================
// doorbell_driver.sv : host doorbell stream
// ============================================================================

`timescale 1ns/1ps

module doorbell_driver
  import tdf_tb_pkg::*;
(
  input  logic        clk,
  output logic        db_valid,
  input  logic        db_ready,
  output logic [9:0]  db_queue,
  output logic [15:0] db_producer
);

  localparam int DEPTH = 64;

  // ---------------------------------------------------------------------------
  // Waiting doorbells
  // ---------------------------------------------------------------------------

  logic [9:0]  fifo_queue    [DEPTH];
  logic [15:0] fifo_producer [DEPTH];
  bit          fifo_backward [DEPTH];
  int          head    = 0;
  int          tail    = 0;
  int          filled  = 0;
  int          spacing = 4;
  int          gap     = 0;
  bit          active_backward = 1'b0;
  longint      taken   = 0;

  initial begin
    db_valid    = 1'b0;
    db_queue    = '0;
    db_producer = '0;
    for (int place = 0; place < DEPTH; place++) begin
      fifo_queue[place]    = '0;
      fifo_producer[place] = '0;
      fifo_backward[place] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (db_valid && db_ready && !core_in_reset) begin
      taken++;
      doorbell_taken(int'(db_queue), db_producer, active_backward);
    end
    if (db_valid && db_ready) begin
      db_valid <= 1'b0;
      gap = spacing;
    end
    if (gap > 0) begin
      gap--;
    end
    if ((!db_valid || db_ready) && filled > 0 && gap <= 1) begin
      db_valid        <= 1'b1;
      db_queue        <= fifo_queue[head];
      db_producer     <= fifo_producer[head];
      active_backward = fifo_backward[head];
      head   = (head + 1) % DEPTH;
      filled = filled - 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Requests from the test
  // ---------------------------------------------------------------------------

  task automatic push(input int queue, input logic [15:0] producer, input bit backward);
    while (filled >= DEPTH) begin
      @(posedge clk);
    end
    fifo_queue[tail]    = queue[9:0];
    fifo_producer[tail] = producer;
    fifo_backward[tail] = backward;
    tail   = (tail + 1) % DEPTH;
    filled = filled + 1;
  endtask

  function automatic bit idle();
    return filled == 0 && !db_valid;
  endfunction

  // Doorbells caught by a core reset are lost with it
  function automatic void flush();
    head   = 0;
    tail   = 0;
    filled = 0;
  endfunction

endmodule
