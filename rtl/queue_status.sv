// ============================================================================
// queue_status.sv : status event FIFO to the scheduler
// ============================================================================

module queue_status
  import tdf_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic [2:0]          context_status_push,
  input  status_event_t [2:0] context_status,
  output logic [2:0]          context_status_room,

  output logic                qstat_valid,
  input  logic                qstat_ready,
  output queue_t              qstat_queue,
  output logic                qstat_ready_pkt,
  output logic                qstat_work
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Pushes
  // ---------------------------------------------------------------------------

  status_event_t slots [DEPTH];
  logic [2:0]    write_pointer;
  logic [2:0]    read_pointer;
  logic [3:0]    occupancy;
  logic [2:0]    offset [3];
  logic [2:0]    pushes;
  logic          load;
  logic          pop;

  // Room is judged from the occupancy alone. Each source assumes that every
  // source ahead of it pushes in the same cycle.
  assign context_status_room[0] = occupancy <= 4'(DEPTH - 1);
  assign context_status_room[1] = occupancy <= 4'(DEPTH - 2);
  assign context_status_room[2] = occupancy <= 4'(DEPTH - 3);

  assign offset[0] = 3'd0;
  assign offset[1] = 3'(context_status_push[0]);
  assign offset[2] = offset[1] + 3'(context_status_push[1]);
  assign pushes    = offset[2] + 3'(context_status_push[2]);

  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (context_status_push[s]) begin
        slots[write_pointer + offset[s]] <= context_status[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  assign load = ~qstat_valid | qstat_ready;
  assign pop  = load & (occupancy != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
      qstat_valid   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + pushes;
      read_pointer  <= read_pointer + 3'(pop);
      occupancy     <= occupancy + 4'(pushes) - 4'(pop);
      if (load) begin
        qstat_valid <= occupancy != 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      qstat_queue     <= slots[read_pointer].queue;
      qstat_ready_pkt <= slots[read_pointer].ready_packet;
      qstat_work      <= slots[read_pointer].work;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (occupancy + 4'(pushes) <= 4'(DEPTH))
        else $error("queue_status: event FIFO overflow");
    end
  end

endmodule
