// ============================================================================
// block_allocator.sv : free list, pop loop and ready FIFO
// ============================================================================

module block_allocator
  import tdf_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          link_init_done,

  // Ready FIFO, taken by the context pipe
  output logic [3:0]    ready_count,
  output block_t [3:0]  ready_blocks,
  input  logic          take_valid,
  input  logic [2:0]    take_count,

  // Freed chains, already linked from first to last
  input  logic          free_valid,
  output logic          free_ready,
  input  block_t        free_first,
  input  block_t        free_last,
  input  logic [10:0]   free_count,
  output logic [10:0]   free_blocks,

  // Link store
  output logic          pop_valid,
  output block_t        pop_block,
  input  logic          pop_next_valid,
  input  block_t        pop_next,
  input  logic          pop_hold,
  output logic          append_valid,
  input  logic          append_ready,
  output next_write_t   append
);

  localparam int READY_DEPTH = 16;

  // ---------------------------------------------------------------------------
  // Free list
  // ---------------------------------------------------------------------------

  block_t      list_head;
  block_t      list_tail;
  logic [10:0] list_count;
  block_t      head_now;
  logic        ready_room;
  logic        free_fire;
  logic        append_fire;
  block_t      append_last;
  logic [10:0] append_count;
  logic [4:0]  ready_fill;
  logic        append_done;

  // The head follows the macro output straight after a pop. This is the
  // single-cycle loop through the link bank.
  assign head_now = pop_next_valid ? pop_next : list_head;

  // The tail is never popped, so that its next pointer can take the next
  // freed chain and every run of popped blocks stays linked in order. One
  // free block therefore always stays in the list.
  assign ready_room = ~ready_fill[4];
  assign pop_valid  = link_init_done & ready_room & (list_count > 11'd1) & ~pop_hold;
  assign pop_block  = head_now;

  // The append grant follows a link bank's output through the pop, so the
  // count and the tail take the chain one cycle after the write
  assign free_ready  = ~append_valid & ~append_done;
  assign free_fire   = free_valid & free_ready;
  assign append_fire = append_valid & append_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      list_head    <= '0;
      list_tail    <= BLOCK_WIDTH'(BLOCKS - 1);
      list_count   <= 11'(BLOCKS);
      append_valid <= 1'b0;
      append_done  <= 1'b0;
    end else begin
      list_head    <= head_now;
      list_count   <= list_count - 11'(pop_valid) + (append_done ? append_count : 11'd0);
      append_valid <= (append_valid & ~append_ready) | free_fire;
      append_done  <= append_fire;
      if (append_done) begin
        list_tail <= append_last;
      end
    end
  end

  // Old tail gets the first block of the chain
  always_ff @(posedge clk) begin
    if (free_fire) begin
      append.block <= list_tail;
      append.next  <= free_first;
      append_last  <= free_last;
      append_count <= free_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready FIFO
  // ---------------------------------------------------------------------------

  block_t     ready_entry [READY_DEPTH];
  logic [3:0] ready_read;
  logic [3:0] ready_write;
  logic [2:0] take_amount;

  assign take_amount = take_valid ? take_count : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_read  <= '0;
      ready_write <= '0;
      ready_fill  <= '0;
    end else begin
      ready_read  <= ready_read + 4'(take_amount);
      ready_write <= ready_write + 4'(pop_valid);
      ready_fill  <= ready_fill + 5'(pop_valid) - 5'(take_amount);
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid) begin
      ready_entry[ready_write] <= head_now;
    end
  end

  // The scheduler needs no more than 15, and the narrow count keeps its port
  assign ready_count = ready_fill[4] ? 4'd15 : ready_fill[3:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ready_blocks[i] = ready_entry[ready_read + 4'(i)];
    end
  end

  // ---------------------------------------------------------------------------
  // Free count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      free_blocks <= 11'(BLOCKS);
    end else begin
      free_blocks <= list_count + 11'(ready_fill);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (take_valid) begin
        assert (take_count != 3'd0 && take_count <= 3'd4);
        assert (5'(take_count) <= ready_fill)
          else $error("block_allocator: take of %0d with %0d ready", take_count, ready_fill);
      end
      assert (ready_fill <= 5'(READY_DEPTH));
      assert (12'(list_count) + 12'(ready_fill) <= 12'(BLOCKS))
        else $error("block_allocator: %0d free blocks", list_count + 11'(ready_fill));
      if (free_valid) begin
        assert (free_count != 11'd0);
      end
      assert (list_count != 11'd0);
    end
  end

endmodule
