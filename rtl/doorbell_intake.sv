// ============================================================================
// doorbell_intake.sv : doorbell port registers and FIFO
// ============================================================================

module doorbell_intake
  import tdf_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      core_ready,

  input  logic      db_valid,
  output logic      db_ready,
  input  queue_t    db_queue,
  input  index_t    db_producer,

  output logic      doorbell_valid,
  input  logic      doorbell_ready,
  output doorbell_t doorbell
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic      arrived;
  doorbell_t arrived_doorbell;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrived <= 1'b0;
    end else begin
      arrived <= db_valid & db_ready;
    end
  end

  always_ff @(posedge clk) begin
    arrived_doorbell.queue    <= db_queue;
    arrived_doorbell.producer <= db_producer;
  end

  // ---------------------------------------------------------------------------
  // FIFO
  // ---------------------------------------------------------------------------

  doorbell_t       slots [DEPTH];
  logic [2:0]      write_pointer;
  logic [2:0]      read_pointer;
  logic [3:0]      occupancy;
  logic            push;
  logic            pop;
  logic [3:0]      occupancy_next;

  assign push           = arrived;
  assign pop            = doorbell_valid & doorbell_ready;
  assign occupancy_next = occupancy + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer  <= read_pointer + {2'd0, pop};
      occupancy     <= occupancy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slots[write_pointer] <= arrived_doorbell;
    end
  end

  assign doorbell_valid = occupancy != 4'd0;
  assign doorbell       = slots[read_pointer];

  // A doorbell may still arrive in the cycle after db_ready falls, so the
  // FIFO keeps room for the one in the port register and one more.
  always_ff @(posedge clk) begin
    if (reset) begin
      db_ready <= 1'b0;
    end else begin
      db_ready <= core_ready & (occupancy_next + {3'd0, db_ready} < 4'(DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && occupancy == 4'(DEPTH) && !pop))
        else $error("doorbell FIFO overflow");
    end
  end

endmodule
