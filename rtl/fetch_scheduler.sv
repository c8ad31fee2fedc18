// ============================================================================
// fetch_scheduler.sv : fetch choice, escape reserve and reclaim sweep
// ============================================================================

module fetch_scheduler
  import tdf_pkg::*;
#(
  parameter int FETCHES_OUTSTANDING = 2,
  parameter int FETCHES_PER_QUEUE   = 2,
  parameter int LOWWATER_SHARE      = 1
)
(
  input  logic            clk,
  input  logic            reset,

  input  logic            queue_event_valid,
  input  queue_event_t    queue_event,
  input  logic            reclaim_result_valid,
  input  reclaim_result_t reclaim_result,

  input  logic [10:0]     free_blocks,
  input  logic [3:0]      ready_count,
  input  logic [6:0]      free_entries,
  input  logic            full_valid,
  input  queue_t          full_queue,

  output logic            fetch_valid,
  input  logic            fetch_ready,
  output queue_t          fetch_queue,

  output logic            reclaim_valid,
  input  logic            reclaim_ready,
  output queue_t          reclaim_queue,

  output logic            reserve_holder_valid,
  output queue_t          reserve_holder,
  output logic            sweep_clear,
  output logic [4:0]      sweep_clear_word
);

  localparam int WORDS = QUEUES / 32;

  // ---------------------------------------------------------------------------
  // Search helpers
  // ---------------------------------------------------------------------------

  function automatic logic [4:0] lowest (input logic [31:0] vector);
    logic [4:0] index;
    index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (vector[i]) begin
        index = 5'(i);
      end
    end
    return index;
  endfunction

  // First set bit at or after start, else the first set bit
  function automatic logic [4:0] round_robin (input logic [31:0] vector, input logic [4:0] start);
    logic [31:0] upper;
    upper = vector & ({32{1'b1}} << start);
    return (upper != '0) ? lowest(upper) : lowest(vector);
  endfunction

  // ---------------------------------------------------------------------------
  // Queue vectors
  // ---------------------------------------------------------------------------

  logic [WORDS-1:0][31:0] want_pick;
  logic [WORDS-1:0][31:0] want_lowwater;
  logic [WORDS-1:0][31:0] holds;
  logic [WORDS-1:0][31:0] picked;
  logic [WORDS-1:0]       pick_any;
  logic [WORDS-1:0]       lowwater_any;

  logic                   event_valid;
  queue_event_t           event_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= queue_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_event_valid) begin
      event_held <= queue_event;
    end
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic       hit;
    logic [4:0] position;

    assign hit      = event_valid & (event_held.queue[9:5] == 5'(w));
    assign position = event_held.queue[4:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        want_pick[w]     <= '0;
        want_lowwater[w] <= '0;
        holds[w]         <= '0;
      end else if (hit) begin
        want_pick[w][position]     <= event_held.pick_value;
        want_lowwater[w][position] <= event_held.lowwater_value;
        holds[w][position]         <= event_held.holds_value;
      end
    end

    // The sweep clears a word as it visits it, so every queue has a whole
    // sweep period to be picked. A load in that cycle still counts.
    always_ff @(posedge clk) begin
      if (reset || (sweep_clear && sweep_clear_word == 5'(w))) begin
        picked[w] <= '0;
      end
      if (!reset && hit && event_held.picked) begin
        picked[w][position] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      pick_any[w]     <= |want_pick[w];
      lowwater_any[w] <= |want_lowwater[w];
    end
  end

  // Word read port, shared by the fetch search and the sweep
  logic [4:0]  read_word;
  logic [31:0] pick_word;
  logic [31:0] lowwater_word;
  logic [31:0] holds_word;
  logic [31:0] picked_word;

  assign pick_word     = want_pick[read_word];
  assign lowwater_word = want_lowwater[read_word];
  assign holds_word    = holds[read_word];
  assign picked_word   = picked[read_word];

  // ---------------------------------------------------------------------------
  // Escape reserve
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    RESERVE_FREE      = 2'd0,
    RESERVE_HELD      = 2'd1,
    RESERVE_RETURNING = 2'd2
  } reserve_state_t;

  reserve_state_t reserve_state;
  queue_t         holder;
  logic           reserve_reclaim;
  logic [3:0]     reserve_wait;
  logic           reserve_asked;

  assign reserve_holder_valid = reserve_state == RESERVE_HELD;
  assign reserve_holder       = holder;

  // The old holder is reclaimed before the reserve is granted again
  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_state <= RESERVE_FREE;
      reserve_wait  <= '0;
      reserve_asked <= 1'b0;
    end else begin
      case (reserve_state)
        RESERVE_FREE: begin
          if (event_valid && event_held.reserve_claim) begin
            reserve_state <= RESERVE_HELD;
          end
        end
        RESERVE_HELD: begin
          if (event_valid && event_held.reserve_return && event_held.queue == holder) begin
            reserve_state <= RESERVE_RETURNING;
            reserve_wait  <= '0;
          end
        end
        default: begin
          if (reserve_reclaim && reclaim_ready) begin
            reserve_asked <= 1'b1;
          end
          if (reclaim_result_valid && reclaim_result.queue == holder && reserve_asked) begin
            reserve_asked <= 1'b0;
            reserve_wait  <= 4'hf;
            if (reclaim_result.done) begin
              reserve_state <= RESERVE_FREE;
            end
          end else if (reserve_wait != 4'd0) begin
            reserve_wait <= reserve_wait - 4'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_state == RESERVE_FREE && event_valid && event_held.reserve_claim) begin
      holder <= event_held.queue;
    end
  end

  assign reserve_reclaim = (reserve_state == RESERVE_RETURNING) & ~reserve_asked & (reserve_wait == 4'd0);

  // ---------------------------------------------------------------------------
  // Fetch choice
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FETCH_IDLE  = 2'd0,
    FETCH_SCAN  = 2'd1,
    FETCH_OFFER = 2'd2
  } fetch_state_t;

  typedef enum logic [1:0] {
    KIND_PICK     = 2'd0,
    KIND_LOWWATER = 2'd1,
    KIND_HOLDER   = 2'd2
  } fetch_kind_t;

  localparam int OUTSTANDING = FETCHES_OUTSTANDING;
  localparam int COUNT_WIDTH = $clog2(OUTSTANDING + 1);

  fetch_state_t           fetch_state;
  fetch_kind_t            fetch_kind;
  logic [4:0]             fetch_word;
  logic                   fetch_rest;
  queue_t                 pick_pointer;
  queue_t                 lowwater_pointer;
  logic [COUNT_WIDTH-1:0] outstanding;
  logic                   capacity;
  logic                   reserve_only;
  logic                   lowwater_allowed;
  logic                   lowwater_turn;
  logic [31:0]            scan_word;
  logic [31:0]            scan_blocked;
  logic [31:0]            scan_full;
  logic                   scan_full_only;
  queue_t                 scan_pointer;
  logic                   scan_same_word;
  logic [31:0]            scan_candidates;
  logic [4:0]             scan_bit;
  logic                   scan_found;
  logic                   scan_passed;
  queue_t                 scan_queue;

  // Every outstanding fetch has its own tracker entry and four ready blocks
  assign capacity = (outstanding != COUNT_WIDTH'(OUTSTANDING)) & (free_entries > 7'(outstanding))
                  & (ready_count >= {outstanding + COUNT_WIDTH'(1), 2'd0});

  // A pick fetch of a queue without the reserve leaves the reserve and one
  // more read's blocks free, counting four blocks for every fetch still in
  // the context pipe, so that no take cuts into the reserve. One more block
  // is added because the allocator never pops the free-list tail, so one
  // counted free block can never reach the ready FIFO.
  assign reserve_only     = free_blocks < 11'(RESERVE_BLOCKS + 5) + {9'(outstanding), 2'd0};
  assign lowwater_allowed = free_blocks > 11'(LOWWATER_FLOOR);

  assign scan_pointer = (fetch_kind == KIND_LOWWATER) ? lowwater_pointer : pick_pointer;

  always_comb begin
    case (fetch_kind)
      KIND_PICK:     scan_word = pick_word;
      KIND_LOWWATER: scan_word = lowwater_word;
      default:       scan_word = pick_word & (32'd1 << holder[4:0]);
    endcase
  end

  // ---------------------------------------------------------------------------
  // Outstanding fetches
  // ---------------------------------------------------------------------------

  // Fetches finish in the order they were issued. A fetch counts until its
  // event has updated the vectors, so that a stale flag of a queue at its
  // limit cannot fetch again.
  logic                   fetch_done;
  logic                   fetch_accept;

  assign fetch_done   = event_valid & event_held.fetched;
  assign fetch_accept = fetch_valid & fetch_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + COUNT_WIDTH'(fetch_accept) - COUNT_WIDTH'(fetch_done);
    end
  end

  // A queue with FETCHES_PER_QUEUE fetches outstanding is masked out of the
  // scan, so that the scan goes on to the next queue instead of stopping.
  // The list of outstanding queues is needed only when that limit is below
  // the overall one.
  if (FETCHES_PER_QUEUE < OUTSTANDING) begin : g_queue_limit
    logic [OUTSTANDING-1:0] slot_valid;
    queue_t                 slot_queue [OUTSTANDING];
    logic [OUTSTANDING-1:0] slot_full;
    logic [COUNT_WIDTH-1:0] slot_write;

    // Oldest fetch in slot 0
    assign slot_write = outstanding - COUNT_WIDTH'(fetch_done);

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid <= '0;
      end else begin
        for (int i = 0; i < OUTSTANDING; i++) begin
          if (fetch_accept && COUNT_WIDTH'(i) == slot_write) begin
            slot_valid[i] <= 1'b1;
          end else if (fetch_done) begin
            slot_valid[i] <= (i < OUTSTANDING - 1) ? slot_valid[(i + 1) % OUTSTANDING] : 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < OUTSTANDING; i++) begin
        if (fetch_accept && COUNT_WIDTH'(i) == slot_write) begin
          slot_queue[i] <= fetch_queue;
        end else if (fetch_done && i < OUTSTANDING - 1) begin
          slot_queue[i] <= slot_queue[(i + 1) % OUTSTANDING];
        end
      end
    end

    always_comb begin
      for (int i = 0; i < OUTSTANDING; i++) begin
        int same_queue;
        same_queue = 0;
        for (int j = 0; j < OUTSTANDING; j++) begin
          if (slot_valid[j] && slot_queue[j] == slot_queue[i]) begin
            same_queue++;
          end
        end
        slot_full[i] = slot_valid[i] & (same_queue >= FETCHES_PER_QUEUE);
      end
    end

    always_comb begin
      scan_blocked = '0;
      for (int i = 0; i < OUTSTANDING; i++) begin
        if (slot_full[i] && slot_queue[i][9:5] == fetch_word) begin
          scan_blocked[slot_queue[i][4:0]] = 1'b1;
        end
      end
    end
  end else begin : g_no_queue_limit
    assign scan_blocked = '0;
  end

  // ---------------------------------------------------------------------------
  // Scan and offer
  // ---------------------------------------------------------------------------

  // A queue at its tracker entry limit keeps its flags and is masked out of
  // the scan until one of its reads leaves. A pick scan that finds only that
  // queue counts as a pick turn, or its pick flag would keep every low-water
  // fetch waiting.
  assign scan_full      = {32{full_valid & (full_queue[9:5] == fetch_word)}} & (32'd1 << full_queue[4:0]);
  assign scan_full_only = (fetch_kind == KIND_PICK) & ~scan_found & ((scan_word & scan_full) != '0);

  // In the pointer's own word only the bits at or after the pointer are
  // taken. When none is left the pointer moves on to the next word, so the
  // bits below it wait for their turn.
  assign scan_same_word  = (fetch_kind != KIND_HOLDER) & (fetch_word == scan_pointer[9:5]);
  assign scan_candidates = (scan_same_word ? scan_word & ({32{1'b1}} << scan_pointer[4:0]) : scan_word)
                         & ~scan_blocked & ~scan_full;
  assign scan_bit        = lowest(scan_candidates);
  assign scan_found      = scan_candidates != '0;
  assign scan_passed     = (fetch_kind != KIND_HOLDER) & ~scan_found;
  assign scan_queue      = {fetch_word, scan_bit};

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_state <= FETCH_IDLE;
      fetch_valid <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (capacity && reserve_only && reserve_state == RESERVE_HELD) begin
            fetch_state <= FETCH_SCAN;
          end else if (capacity && !reserve_only && (pick_any != '0 || (lowwater_allowed && lowwater_any != '0))) begin
            fetch_state <= FETCH_SCAN;
          end
        end
        FETCH_SCAN: begin
          if (scan_found) begin
            fetch_state <= FETCH_OFFER;
            fetch_valid <= 1'b1;
          end else begin
            fetch_state <= FETCH_IDLE;
          end
        end
        default: begin
          if (fetch_ready) begin
            fetch_state <= FETCH_IDLE;
            fetch_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_IDLE) begin
      if (reserve_only) begin
        fetch_kind <= KIND_HOLDER;
        fetch_word <= holder[9:5];
      end else if (pick_any != '0 && !lowwater_turn) begin
        fetch_kind <= KIND_PICK;
        fetch_word <= round_robin(pick_any, pick_pointer[9:5]);
      end else if (lowwater_allowed && lowwater_any != '0) begin
        fetch_kind <= KIND_LOWWATER;
        fetch_word <= round_robin(lowwater_any, lowwater_pointer[9:5]);
      end else begin
        fetch_kind <= KIND_PICK;
        fetch_word <= round_robin(pick_any, pick_pointer[9:5]);
      end
    end
    if (fetch_state == FETCH_SCAN) begin
      fetch_queue <= scan_queue;
      fetch_rest  <= (scan_candidates & (scan_candidates - 32'd1)) != '0;
    end
  end

  // Round-robin pointers. After the last candidate of a word the pointer
  // goes straight to the next word, which saves the scan that would only
  // find the word empty.
  queue_t accept_next;

  assign accept_next = fetch_rest ? fetch_queue + 10'd1 : {fetch_queue[9:5] + 5'd1, 5'd0};

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_pointer     <= '0;
      lowwater_pointer <= '0;
    end else if (fetch_accept) begin
      case (fetch_kind)
        KIND_PICK:     pick_pointer     <= accept_next;
        KIND_LOWWATER: lowwater_pointer <= accept_next;
        default:       pick_pointer     <= fetch_queue + 10'd1;
      endcase
    end else if (fetch_state == FETCH_SCAN && scan_passed) begin
      if (fetch_kind == KIND_LOWWATER) begin
        lowwater_pointer <= {fetch_word + 5'd1, 5'd0};
      end else begin
        pick_pointer <= {fetch_word + 5'd1, 5'd0};
      end
    end
  end

  // Pick fetches go first, but after LOWWATER_SHARE of them in a row a
  // waiting low-water fetch takes the next turn. Without the turn a steady
  // flow of pick flags keeps queues that nobody picks from ever prefetching.
  localparam int STREAK_WIDTH = $clog2(LOWWATER_SHARE + 2);

  logic [STREAK_WIDTH-1:0] pick_streak;

  assign lowwater_turn = (LOWWATER_SHARE != 0) & (pick_streak == STREAK_WIDTH'(LOWWATER_SHARE));

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_streak <= '0;
    end else if (fetch_accept) begin
      if (fetch_kind == KIND_PICK && !lowwater_turn) begin
        pick_streak <= pick_streak + STREAK_WIDTH'(1);
      end else if (fetch_kind == KIND_LOWWATER) begin
        pick_streak <= '0;
      end
    end else if (fetch_state == FETCH_SCAN && scan_full_only && !lowwater_turn) begin
      pick_streak <= pick_streak + STREAK_WIDTH'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Reclaim sweep
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    SWEEP_IDLE  = 2'd0,
    SWEEP_LOAD  = 2'd1,
    SWEEP_ISSUE = 2'd2
  } sweep_state_t;

  sweep_state_t sweep_state;
  logic [4:0]   sweep_word;
  logic [5:0]   sweep_left;
  logic [31:0]  sweep_candidates;
  logic [4:0]   sweep_bit;
  logic         sweep_low;
  logic         sweep_reads;
  logic         sweep_reclaim;
  logic [3:0]   sweep_pace;

  assign sweep_low     = free_blocks < 11'(RECLAIM_LOW);
  assign sweep_reads   = (sweep_state == SWEEP_LOAD) & (fetch_state != FETCH_SCAN) & (sweep_pace == 4'd0);
  assign sweep_bit     = lowest(sweep_candidates);
  assign sweep_reclaim = (sweep_state == SWEEP_ISSUE) & (sweep_candidates != '0) & ~reserve_reclaim;
  assign sweep_clear      = sweep_reads;
  assign sweep_clear_word = sweep_word;

  assign read_word = (fetch_state == FETCH_SCAN) ? fetch_word : sweep_word;

  // A sweep visits one word every 16 cycles at most, so a pass over all
  // queues takes about 512 cycles, one read round trip.
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_state <= SWEEP_IDLE;
      sweep_word  <= '0;
      sweep_left  <= '0;
      sweep_pace  <= '0;
    end else begin
      if (sweep_reads) begin
        sweep_pace <= 4'hf;
      end else if (sweep_pace != 4'd0) begin
        sweep_pace <= sweep_pace - 4'd1;
      end
      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_low) begin
            sweep_state <= SWEEP_LOAD;
            sweep_left  <= 6'(WORDS);
          end
        end
        SWEEP_LOAD: begin
          if (sweep_reads) begin
            sweep_state <= SWEEP_ISSUE;
          end
        end
        default: begin
          if (sweep_candidates == '0) begin
            sweep_word <= sweep_word + 5'd1;
            sweep_left <= sweep_left - 6'd1;
            if (sweep_left == 6'd1 || !sweep_low) begin
              sweep_state <= SWEEP_IDLE;
            end else begin
              sweep_state <= SWEEP_LOAD;
            end
          end
        end
      endcase
    end
  end

  // Candidates own blocks, were not picked since the last visit, want no
  // pick fetch and do not hold the reserve. The holder keeps its blocks until
  // a pick releases a packet, because a pick never waits for its read.
  logic [31:0] sweep_spared;

  assign sweep_spared = {32{(reserve_state == RESERVE_HELD) & (holder[9:5] == sweep_word)}}
                      & (32'd1 << holder[4:0]);

  always_ff @(posedge clk) begin
    if (sweep_reads) begin
      sweep_candidates <= holds_word & ~picked_word & ~pick_word & ~sweep_spared;
    end else if (sweep_reclaim && reclaim_ready) begin
      sweep_candidates[sweep_bit] <= 1'b0;
    end
  end

  assign reclaim_valid = reserve_reclaim | sweep_reclaim;
  assign reclaim_queue = reserve_reclaim ? holder : {sweep_word, sweep_bit};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(fetch_done && outstanding == '0))
        else $error("fetch_scheduler: fetch finished with none outstanding");
      if (fetch_valid) begin
        assert (ready_count >= 4'd4)
          else $error("fetch_scheduler: fetch offered with %0d ready blocks", ready_count);
      end
    end
  end

endmodule
