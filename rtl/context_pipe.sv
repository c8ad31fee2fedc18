// ============================================================================
// context_pipe.sv : context cache and per-queue operations
// ============================================================================

module context_pipe
  import tdf_pkg::*;
#(
  parameter int HELD            = 8,
  parameter int READS_IN_FLIGHT = 64
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,
  input  logic                   scan_en,
  output logic                   init_done,
  input  logic                   core_ready,

  // Doorbells
  input  logic                   doorbell_valid,
  output logic                   doorbell_ready,
  input  doorbell_t              doorbell,

  // Fetch scheduler
  input  logic                   fetch_valid,
  output logic                   fetch_ready,
  input  queue_t                 fetch_queue,
  input  logic                   reclaim_valid,
  output logic                   reclaim_ready,
  input  queue_t                 reclaim_queue,
  output logic                   queue_event_valid,
  output queue_event_t           queue_event,
  output logic                   reclaim_result_valid,
  output reclaim_result_t        reclaim_result,
  input  logic                   reserve_holder_valid,
  input  queue_t                 reserve_holder,
  input  logic                   sweep_clear,
  input  logic [4:0]             sweep_clear_word,

  // Chainers
  input  logic [1:0]             load_valid,
  output logic [1:0]             load_ready,
  input  queue_t [1:0]           load_queue,
  output logic [1:0]             load_response_valid,
  output load_response_t [1:0]   load_response,
  input  logic [1:0]             release_valid,
  output logic [1:0]             release_ready,
  input  release_t [1:0]         release_request,
  input  logic [1:0][HELD-1:0]   held_valid,
  input  queue_t [1:0][HELD-1:0] held_queue,

  // Read tracker
  output logic                   allocation_valid,
  input  logic                   allocation_ready,
  output allocation_t            allocation,
  input  logic                   full_valid,
  input  queue_t                 full_queue,
  output logic                   visibility_query_valid,
  output queue_t                 visibility_query_queue,
  input  logic                   visibility_valid,
  input  visibility_t            visibility,
  input  logic                   retire_error_valid,
  output logic                   retire_error_ready,
  input  queue_t                 retire_error_queue,
  input  entry_t                 retire_error_entry,
  output logic                   retire_error_done_valid,
  output entry_t                 retire_error_done_entry,
  input  logic                   completion_valid,
  output logic                   completion_ready,
  input  queue_t                 completion_queue,
  input  logic                   completion_packet,

  // Block allocator
  input  logic [3:0]             ready_count,
  input  block_t [3:0]           ready_blocks,
  output logic                   take_valid,
  output logic [2:0]             take_count,
  output logic                   free_valid,
  input  logic                   free_ready,
  output block_t                 free_first,
  output block_t                 free_last,
  output logic [10:0]            free_count,

  // Link store
  output logic                   next_write_valid,
  input  logic                   next_write_ready,
  output next_write_t            next_write,
  output logic                   reread_valid,
  input  logic                   reread_ready,
  output block_t                 reread_block,
  input  logic                   reread_response_valid,
  input  block_t                 reread_next,

  // Register ring
  input  logic                   register_valid,
  output logic                   register_ready,
  input  register_request_t      register_request,
  output logic                   register_response_valid,
  output register_response_t     register_response,
  output logic                   error_report_valid,
  output error_report_t          error_report,

  // Queue status
  output logic [2:0]             status_push,
  output status_event_t [2:0]    status_event,
  input  logic [2:0]             status_room
);

  // ---------------------------------------------------------------------------
  // Sizes and types
  // ---------------------------------------------------------------------------

  localparam int ENTRIES     = 8;
  localparam int MAX_OWNED   = max_owned(READS_IN_FLIGHT);
  localparam int LANES       = 2;
  localparam int SLOTS       = 3;
  localparam int MISC        = 2;
  localparam int LANE_DEPTH  = 4;
  localparam int EVENT_DEPTH = 4;
  localparam int FREE_DEPTH  = 4;
  localparam int ERROR_DEPTH = 4;

  typedef logic [2:0] entry_index_t;

  typedef struct packed {
    logic     is_release;
    release_t request;
  } lane_op_t;

  typedef enum logic [2:0] {
    MISC_DOORBELL = 3'd0,
    MISC_FETCH    = 3'd1,
    MISC_RETIRE   = 3'd2,
    MISC_REGISTER = 3'd3,
    MISC_RECLAIM  = 3'd4,
    MISC_COMPLETE = 3'd5
  } misc_kind_t;

  /* verilator lint_off SYMRSVDWORD */
  typedef struct packed {
    misc_kind_t     kind;
    queue_t         queue;
    register_kind_t command;
    logic           retry;
    logic [51:0]    base;
    logic [3:0]     log2size;
    logic [3:0]     lowwater;
    logic           enable;
    logic           packet;
    index_t         index;
    entry_t         entry;
  } misc_op_t;
  /* verilator lint_on SYMRSVDWORD */

  // Context fields that a lane op carries past W
  typedef struct packed {
    index_t     fetch;
    logic [9:0] count;
    block_t     head;
    block_t     tail;
    logic [3:0] lowwater;
    logic [3:0] log2size;
    logic       enable;
  } lane_state_t;

  typedef struct packed {
    logic [6:0] released;
    logic       free_valid;
    block_t     free_first;
    block_t     free_last;
    logic [4:0] free_blocks;
    logic       packet_error;
    logic       claim_reserve;
    logic       ready_packet;
    logic       keep_service;
    logic       hand_back;
  } release_kept_t;

  // Context fields that a misc op derives from in X1
  typedef struct packed {
    logic [51:0] base;
    logic        error;
    logic        enable;
    logic [3:0]  log2size;
    logic [9:0]  count;
    index_t      fetch;
    index_t      producer;
  } misc_view_t;

  // Free chain handed to the allocator
  typedef struct packed {
    block_t      first;
    block_t      last;
    logic [10:0] count;
  } chain_t;

  // Scheduler bits last sent for a queue, kept in the reserved context bits
  typedef struct packed {
    logic spare;
    logic holds;
    logic lowwater;
    logic pick;
  } mirror_t;

  // ---------------------------------------------------------------------------
  // Read sizing
  // ---------------------------------------------------------------------------

  // Slots left to the ring end or the next 4 KB boundary, whichever is nearer
  function automatic logic [8:0] boundary_room (input logic [7:0] offset, input logic [3:0] log2size);
    logic [7:0] mask;
    mask = (log2size >= 4'd8) ? 8'hff : 8'((9'd1 << log2size) - 9'd1);
    return {1'b0, ~offset & mask} + 9'd1;
  endfunction

  // Read length before the owned-count limit
  function automatic logic [4:0] read_length (input index_t available, input logic [7:0] fetch, input logic [3:0] log2size);
    logic [4:0] length;
    logic [8:0] boundary;
    boundary = boundary_room(fetch[7:0], log2size);
    length   = 5'(MAX_READ) - {3'd0, fetch[1:0]};
    if (available < 16'(length)) begin
      length = available[4:0];
    end
    if (boundary < 9'(length)) begin
      length = boundary[4:0];
    end
    return length;
  endfunction

  // A read would issue now. The owned-count limit is checked against each
  // limit of the length at once rather than against their minimum.
  function automatic logic readable (input logic enable, input logic error, input index_t available,
                                     input logic [7:0] fetch, input logic [3:0] log2size, input logic [9:0] count);
    logic [9:0] room;
    logic [8:0] boundary;
    logic       fits;
    room     = 10'(MAX_OWNED) - count;
    boundary = boundary_room(fetch, log2size);
    fits     = (10'(MAX_READ) - 10'(fetch[1:0]) <= room) | (available <= 16'(room)) | (10'(boundary) <= room);
    return enable & ~error & (available != '0) & fits;
  endfunction

  // Blocks spanned by count descriptors from the consumed index
  function automatic logic [10:0] owned_blocks (input logic [1:0] fetch, input logic [9:0] count);
    logic [1:0] head_slot;
    head_slot = fetch - count[1:0];
    return (11'(head_slot) + 11'(count) + 11'd3) >> 2;
  endfunction

  // One of three requests, the one at turn first
  function automatic logic [2:0] rotate_grant (input logic [2:0] request, input logic [1:0] turn);
    logic [2:0] grant;
    case (turn)
      2'd0:    grant = request[0] ? 3'b001 : (request[1] ? 3'b010 : {request[2], 2'b00});
      2'd1:    grant = request[1] ? 3'b010 : (request[2] ? 3'b100 : {2'b00, request[0]});
      default: grant = request[2] ? 3'b100 : (request[0] ? 3'b001 : {1'b0, request[1], 1'b0});
    endcase
    return grant;
  endfunction

  function automatic entry_index_t first_index (input logic [ENTRIES-1:0] vector);
    entry_index_t index;
    index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (vector[e]) begin
        index = entry_index_t'(e);
      end
    end
    return index;
  endfunction

  // First set bit at or after start, wrapping
  function automatic entry_index_t first_from (input logic [ENTRIES-1:0] vector, input entry_index_t start);
    logic [ENTRIES-1:0] rotated;
    rotated = (vector >> start) | (vector << (ENTRIES - int'(start)));
    return first_index(rotated) + start;
  endfunction

  // ---------------------------------------------------------------------------
  // Cache entries
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_filling;
  logic [ENTRIES-1:0] entry_dirty;
  logic [ENTRIES-1:0] entry_service;
  logic [ENTRIES-1:0] entry_lane;
  logic [ENTRIES-1:0] entry_completion;
  logic [ENTRIES-1:0] entry_picked;
  queue_t             entry_queue   [ENTRIES];
  context_t           entry_context [ENTRIES];
  logic [ENTRIES-1:0] entry_present;

  // Field views, so that each reader multiplexes only what it uses
  index_t             entry_producer [ENTRIES];
  index_t             entry_fetch    [ENTRIES];
  logic [9:0]         entry_count    [ENTRIES];
  block_t             entry_head     [ENTRIES];
  block_t             entry_tail     [ENTRIES];
  logic [3:0]         entry_lowwater [ENTRIES];
  logic [3:0]         entry_log2size [ENTRIES];
  logic [ENTRIES-1:0] entry_enable;
  logic [ENTRIES-1:0] entry_error;
  logic [3:0]         entry_mirror   [ENTRIES];

  assign entry_present = entry_valid | entry_filling;

  // An op may pass lookup in the cycle its fill is captured, since W and X1
  // read the entry only in the next cycle.
  logic [ENTRIES-1:0] entry_usable;
  logic [ENTRIES-1:0] entry_capturing;

  // ---------------------------------------------------------------------------
  // Lane input FIFOs
  // ---------------------------------------------------------------------------

  lane_op_t [LANES-1:0]   lane_head;
  logic [LANES-1:0]       lane_head_valid;
  queue_t [LANES-1:0]     lane_head_queue;
  queue_t [LANES-1:0]     lane_next_queue;
  logic [LANES-1:0]       lane_next_valid;
  logic [LANES-1:0]       lane_pass;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_fifo
    lane_op_t   slots [LANE_DEPTH];
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] occupancy;
    logic [2:0] occupancy_next;
    logic       room;
    logic       push_release;
    logic       push_load;
    lane_op_t   load_op;
    lane_op_t   release_op;

    assign push_release = release_valid[l] & release_ready[l];
    assign push_load    = load_valid[l] & load_ready[l];

    assign release_op.is_release = 1'b1;
    assign release_op.request    = release_request[l];

    always_comb begin
      load_op               = '0;
      load_op.request.queue = load_queue[l];
    end

    assign occupancy_next = occupancy + 3'(push_release) + 3'(push_load) - 3'(lane_pass[l]);

    // A release and a load of one cycle enter in that order. With room, the
    // two free slots at the write pointer are written whether or not a push
    // is taken, so that the chainer's late valids only select the data.
    always_ff @(posedge clk) begin
      if (room) begin
        slots[write_pointer]        <= release_valid[l] ? release_op : load_op;
        slots[write_pointer + 2'd1] <= load_op;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        occupancy     <= '0;
        room          <= 1'b0;
      end else begin
        write_pointer <= write_pointer + 2'(push_release) + 2'(push_load);
        read_pointer  <= read_pointer + 2'(lane_pass[l]);
        occupancy     <= occupancy_next;
        room          <= occupancy_next <= 3'(LANE_DEPTH - 2);
      end
    end

    // The queues of the first two ops are kept in flops of their own, so
    // that the lookup and the miss grant start without the slot multiplexer.
    // They are the first two of the ops held and pushed, after the pass.
    queue_t first_queue;
    queue_t second_queue;
    queue_t first_pushed;
    queue_t third_held;
    queue_t [2:0] order;

    assign first_pushed = push_release ? release_request[l].queue : load_queue[l];
    assign third_held   = slots[read_pointer + 2'd2].request.queue;

    always_comb begin
      order[0] = (occupancy != 3'd0) ? first_queue : first_pushed;
      case (occupancy)
        3'd0:    order[1] = load_queue[l];
        3'd1:    order[1] = first_pushed;
        default: order[1] = second_queue;
      endcase
      case (occupancy)
        3'd0, 3'd1: order[2] = load_queue[l];
        3'd2:       order[2] = first_pushed;
        default:    order[2] = third_held;
      endcase
    end

    always_ff @(posedge clk) begin
      if (lane_pass[l]) begin
        first_queue  <= order[1];
        second_queue <= order[2];
      end else begin
        first_queue  <= order[0];
        second_queue <= order[1];
      end
    end

    assign release_ready[l]   = room & core_ready;
    assign load_ready[l]      = room & core_ready;
    assign lane_head[l]       = slots[read_pointer];
    assign lane_head_valid[l] = occupancy != 3'd0;
    assign lane_head_queue[l] = first_queue;
    assign lane_next_queue[l] = second_queue;
    assign lane_next_valid[l] = occupancy >= 3'd2;

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (occupancy == 3'd0 || first_queue == slots[read_pointer].request.queue)
          else $error("context_pipe: lane %0d head queue copy differs from its slot", l);
        assert (occupancy < 3'd2 || second_queue == slots[read_pointer + 2'd1].request.queue)
          else $error("context_pipe: lane %0d second queue copy differs from its slot", l);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Disable retries
  // ---------------------------------------------------------------------------

  logic       disable_pending;
  queue_t     disable_queue;
  logic       disable_inflight;
  logic [3:0] disable_timer;
  logic       disable_inject;
  logic       disable_exit;
  logic       disable_complete;
  logic       disable_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      disable_pending  <= 1'b0;
      disable_inflight <= 1'b0;
      disable_timer    <= '0;
    end else begin
      if (disable_exit && disable_complete) begin
        disable_pending <= 1'b0;
      end else if (disable_exit && disable_first) begin
        disable_pending <= 1'b1;
      end
      if (disable_inject) begin
        disable_inflight <= 1'b1;
      end else if (disable_exit) begin
        disable_inflight <= 1'b0;
      end
      if (disable_exit) begin
        disable_timer <= 4'hf;
      end else if (disable_timer != 4'd0) begin
        disable_timer <= disable_timer - 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Misc input FIFO
  // ---------------------------------------------------------------------------

  misc_op_t   misc_slots [2];
  logic       misc_write_pointer;
  logic       misc_read_pointer;
  logic [1:0] misc_occupancy;
  logic       misc_room;
  logic       misc_push;
  misc_op_t   misc_arriving;
  misc_op_t   misc_head;
  logic       misc_head_valid;
  logic       misc_pass;
  logic       misc_open;

  assign misc_open = misc_room & core_ready;

  // Sources in priority order
  logic misc_after_retire;

  assign retire_error_ready = misc_open;
  assign completion_ready   = misc_open & ~retire_error_valid;
  assign misc_after_retire  = completion_ready & ~completion_valid;
  assign disable_inject     = misc_after_retire & disable_pending & ~disable_inflight & (disable_timer == 4'd0);
  assign register_ready     = misc_after_retire & ~disable_pending;
  assign reclaim_ready      = misc_after_retire & ~disable_inject & ~(register_valid & register_ready);
  assign fetch_ready        = reclaim_ready & ~reclaim_valid;
  assign doorbell_ready     = fetch_ready & ~fetch_valid;

  assign misc_push = (retire_error_valid & retire_error_ready) | (completion_valid & completion_ready) | disable_inject
                   | (register_valid & register_ready)
                   | (reclaim_valid & reclaim_ready) | (fetch_valid & fetch_ready) | (doorbell_valid & doorbell_ready);

  always_comb begin
    misc_arriving = '0;
    if (retire_error_valid) begin
      misc_arriving.kind  = MISC_RETIRE;
      misc_arriving.queue = retire_error_queue;
      misc_arriving.entry = retire_error_entry;
    end else if (completion_valid) begin
      misc_arriving.kind   = MISC_COMPLETE;
      misc_arriving.queue  = completion_queue;
      misc_arriving.packet = completion_packet;
    end else if (disable_inject) begin
      misc_arriving.kind    = MISC_REGISTER;
      misc_arriving.queue   = disable_queue;
      misc_arriving.command = REG_DISABLE;
      misc_arriving.retry   = 1'b1;
    end else if (register_valid && !disable_pending) begin
      misc_arriving.kind     = MISC_REGISTER;
      misc_arriving.queue    = register_request.queue;
      misc_arriving.command  = register_request.kind;
      misc_arriving.base     = register_request.base;
      misc_arriving.log2size = register_request.log2size;
      misc_arriving.lowwater = register_request.lowwater;
      misc_arriving.enable   = register_request.enable;
      misc_arriving.index    = register_request.start;
    end else if (reclaim_valid) begin
      misc_arriving.kind  = MISC_RECLAIM;
      misc_arriving.queue = reclaim_queue;
    end else if (fetch_valid) begin
      misc_arriving.kind  = MISC_FETCH;
      misc_arriving.queue = fetch_queue;
    end else begin
      misc_arriving.kind  = MISC_DOORBELL;
      misc_arriving.queue = doorbell.queue;
      misc_arriving.index = doorbell.producer;
    end
  end

  always_ff @(posedge clk) begin
    if (misc_push) begin
      misc_slots[misc_write_pointer] <= misc_arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      misc_write_pointer <= 1'b0;
      misc_read_pointer  <= 1'b0;
      misc_occupancy     <= '0;
      misc_room          <= 1'b0;
    end else begin
      misc_write_pointer <= misc_write_pointer ^ misc_push;
      misc_read_pointer  <= misc_read_pointer ^ misc_pass;
      misc_occupancy     <= misc_occupancy + 2'(misc_push) - 2'(misc_pass);
      misc_room          <= (misc_occupancy + 2'(misc_push) - 2'(misc_pass)) <= 2'd1;
    end
  end

  assign misc_head       = misc_slots[misc_read_pointer];
  assign misc_head_valid = misc_occupancy != 2'd0;

  // The head's queue and its need of a visibility query are kept in flops of
  // their own, like the lane heads, and follow the pass.
  function automatic logic needs_visibility (input misc_op_t op);
    return ((op.kind == MISC_REGISTER) & (op.command != REG_CONFIG) & (op.command != REG_CLEAR_ERROR))
         | (op.kind == MISC_RECLAIM);
  endfunction

  queue_t   misc_head_queue;
  logic     misc_head_need_vis;
  misc_op_t misc_following;

  assign misc_following = (misc_occupancy == 2'd2) ? misc_slots[~misc_read_pointer] : misc_arriving;

  always_ff @(posedge clk) begin
    if (misc_pass) begin
      misc_head_queue    <= misc_following.queue;
      misc_head_need_vis <= needs_visibility(misc_following);
    end else if (misc_occupancy == 2'd0) begin
      misc_head_queue    <= misc_arriving.queue;
      misc_head_need_vis <= needs_visibility(misc_arriving);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && misc_head_valid) begin
      assert (misc_head_queue == misc_head.queue && misc_head_need_vis == needs_visibility(misc_head))
        else $error("context_pipe: misc head copy differs from its slot");
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  queue_t [SLOTS-1:0]             head_queue;
  logic [SLOTS-1:0]               head_valid;
  logic [SLOTS-1:0][ENTRIES-1:0]  head_match;
  logic [SLOTS-1:0]               head_hit;
  logic [SLOTS-1:0]               head_miss;
  logic [LANES-1:0][ENTRIES-1:0]  next_match;
  logic [LANES-1:0]               next_miss;
  entry_index_t [SLOTS-1:0]       head_entry;
  logic [SLOTS-1:0][ENTRIES-1:0]  head_lock;

  assign head_queue[0] = lane_head_queue[0];
  assign head_queue[1] = lane_head_queue[1];
  assign head_queue[2] = misc_head_queue;
  assign head_valid    = {misc_head_valid, lane_head_valid};

  for (genvar s = 0; s < SLOTS; s++) begin : g_lookup
    for (genvar e = 0; e < ENTRIES; e++) begin : g_compare
      assign head_match[s][e] = entry_present[e] & (entry_queue[e] == head_queue[s]);
    end
    assign head_hit[s]   = head_valid[s] & |(head_match[s] & entry_usable);
    assign head_miss[s]  = head_valid[s] & ~|head_match[s];
    assign head_entry[s] = first_index(head_match[s]);
    assign head_lock[s]  = ENTRIES'(1) << head_entry[s];
  end

  // The op behind each lane head starts its miss early, so that the fills
  // of consecutive loads overlap.
  for (genvar l = 0; l < LANES; l++) begin : g_look_ahead
    for (genvar e = 0; e < ENTRIES; e++) begin : g_compare
      assign next_match[l][e] = entry_present[e] & (entry_queue[e] == lane_next_queue[l]);
    end
    assign next_miss[l] = lane_next_valid[l] & ~|next_match[l];
  end

  // ---------------------------------------------------------------------------
  // Pipeline state
  // ---------------------------------------------------------------------------

  // Lane W
  logic [LANES-1:0]         w_valid;
  logic [LANES-1:0]         w_no_entry;
  logic                     cache_full;
  lane_op_t [LANES-1:0]     w_op;
  entry_index_t [LANES-1:0] w_entry;
  block_t [LANES-1:0]       w_reread;
  logic [LANES-1:0]         w_advance;
  logic [LANES-1:0]         w_free;

  // Each stage also keeps its entry decoded, for the lock vector of the
  // victim choice
  logic [LANES-1:0][ENTRIES-1:0] w_lock;
  logic [LANES-1:0][ENTRIES-1:0] p1_lock;
  logic [LANES-1:0][ENTRIES-1:0] p2_lock;
  logic [ENTRIES-1:0]            x1_lock;
  logic [ENTRIES-1:0]            x2_lock;
  logic [ENTRIES-1:0]            x3_lock;

  // Lane P1 and P2
  logic [LANES-1:0]         p1_valid;
  entry_index_t [LANES-1:0] p1_entry;
  queue_t [LANES-1:0]       p1_queue;
  logic [LANES-1:0]         p1_advance;
  logic [LANES-1:0]         p1_free;
  logic [LANES-1:0]         p2_valid;
  entry_index_t [LANES-1:0] p2_entry;
  queue_t [LANES-1:0]       p2_queue;
  logic [LANES-1:0]         p2_done;
  logic [LANES-1:0]         p2_free;

  // Bank read data arriving for a fill or a bypass op
  logic                     capture;
  logic                     capture_fill;
  logic                     capture_bypass;
  logic [1:0]               capture_bank;
  entry_index_t             capture_entry;

  // Bank write-back of a bypass op, held until its bank is free
  logic                     bank_put_valid;
  logic [1:0]               bank_put_bank;
  logic [7:0]               bank_put_row;
  context_t                 bank_put_word;
  logic                     bank_put_issue;
  logic                     bank_put_active;

  // Misc X0, X1, X2 and X3
  logic                     x0_valid;
  misc_op_t                 x0_op;
  logic                     x0_advance;
  logic                     x1_valid;
  misc_op_t                 x1_op;
  entry_index_t             x1_entry;
  logic                     x1_advance;
  logic                     x2_valid;
  misc_op_t                 x2_op;
  entry_index_t             x2_entry;
  logic                     x2_advance;
  logic                     x2_free;
  logic                     x3_valid;
  misc_op_t                 x3_op;
  entry_index_t             x3_entry;
  logic                     misc_exit;
  logic                     x3_free;

  // Visibility per stage: need, have, value
  logic [LANES-1:0]         w_need_vis;
  logic [LANES-1:0]         w_have_vis;
  visibility_t [LANES-1:0]  w_vis;
  logic [LANES-1:0]         p1_need_vis;
  logic [LANES-1:0]         p1_have_vis;
  visibility_t [LANES-1:0]  p1_vis;
  logic [LANES-1:0]         p2_need_vis;
  logic [LANES-1:0]         p2_have_vis;
  visibility_t [LANES-1:0]  p2_vis;
  logic                     x1_need_vis;
  logic                     x1_have_vis;
  visibility_t              x1_vis;
  logic                     x2_need_vis;
  logic                     x2_have_vis;
  visibility_t              x2_vis;
  logic                     x3_need_vis;
  logic                     x3_have_vis;
  visibility_t              x3_vis;

  // ---------------------------------------------------------------------------
  // Hazards
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] misc_holds;
  logic [SLOTS-1:0] misc_holds_strict;
  logic [LANES-1:0] misc_holds_next;
  logic [SLOTS-1:0] w_holds;
  logic [SLOTS-1:0] lane_head_holds;
  logic [SLOTS-1:0] reread_holds;
  logic             reread_active;
  queue_t           reread_queue;

  for (genvar s = 0; s < SLOTS; s++) begin : g_strict
    assign misc_holds_strict[s] = (x0_valid & (x0_op.queue == head_queue[s]))
                                | (x1_valid & (x1_op.queue == head_queue[s]))
                                | (x2_valid & (x2_op.queue == head_queue[s]))
                                | (x3_valid & (x3_op.queue == head_queue[s]));
  end

  for (genvar l = 0; l < LANES; l++) begin : g_next_holds
    assign misc_holds_next[l] = (x0_valid & (x0_op.queue == lane_next_queue[l]))
                              | (x1_valid & (x1_op.queue == lane_next_queue[l]))
                              | (x2_valid & (x2_op.queue == lane_next_queue[l]))
                              | (x3_valid & (x3_op.queue == lane_next_queue[l]));
  end

  // Misc X3 that exits this cycle hands its result to the next op through
  // the entry, so a lane op behind it need not wait.
  for (genvar s = 0; s < SLOTS; s++) begin : g_hazard
    assign misc_holds[s]        = (x0_valid & (x0_op.queue == head_queue[s]))
                                | (x1_valid & (x1_op.queue == head_queue[s]))
                                | (x2_valid & (x2_op.queue == head_queue[s]))
                                | (x3_valid & (x3_op.queue == head_queue[s]) & ~misc_exit);
    assign w_holds[s]           = (w_valid[0] & ~w_advance[0] & (w_op[0].request.queue == head_queue[s]))
                                | (w_valid[1] & ~w_advance[1] & (w_op[1].request.queue == head_queue[s]));
    assign lane_head_holds[s]   = (lane_head_valid[0] & (head_queue[0] == head_queue[s]))
                                | (lane_head_valid[1] & (head_queue[1] == head_queue[s]));
    assign reread_holds[s]      = reread_active & (reread_queue == head_queue[s]);
  end

  // ---------------------------------------------------------------------------
  // Head re-read
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    REREAD_IDLE    = 2'd0,
    REREAD_REQUEST = 2'd1,
    REREAD_WAIT    = 2'd2,
    REREAD_DONE    = 2'd3
  } reread_state_t;

  reread_state_t    reread_state;
  logic             reread_lane;
  block_t           reread_value;
  logic [LANES-1:0] reread_need;
  logic [LANES-1:0] reread_start;
  logic [LANES-1:0] reread_ready_for;

  for (genvar l = 0; l < LANES; l++) begin : g_reread
    assign reread_need[l]      = lane_head_valid[l] & lane_head[l].is_release & lane_head[l].request.head_reread;
    assign reread_ready_for[l] = ~reread_need[l] | ((reread_state == REREAD_DONE) & (reread_lane == 1'(l)));
  end

  // The re-read waits for any misc op of the queue and for a next-pointer
  // write still held, so that the link store takes that write first.
  assign reread_start[0] = reread_need[0] & head_hit[0] & (reread_state == REREAD_IDLE) & ~misc_holds_strict[0]
                         & ~next_write_valid;
  assign reread_start[1] = reread_need[1] & head_hit[1] & (reread_state == REREAD_IDLE) & ~misc_holds_strict[1]
                         & ~next_write_valid & ~reread_start[0];

  assign reread_active = reread_state != REREAD_IDLE;
  assign reread_queue  = head_queue[reread_lane];

  always_ff @(posedge clk) begin
    if (reset) begin
      reread_state <= REREAD_IDLE;
      reread_lane  <= 1'b0;
      reread_valid <= 1'b0;
    end else begin
      case (reread_state)
        REREAD_IDLE: begin
          if (|reread_start) begin
            reread_state <= REREAD_REQUEST;
            reread_lane  <= reread_start[1];
            reread_valid <= 1'b1;
          end
        end
        REREAD_REQUEST: begin
          if (reread_ready) begin
            reread_state <= REREAD_WAIT;
            reread_valid <= 1'b0;
          end
        end
        REREAD_WAIT: begin
          if (reread_response_valid) begin
            reread_state <= REREAD_DONE;
          end
        end
        default: begin
          if (lane_pass[reread_lane]) begin
            reread_state <= REREAD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (|reread_start) begin
      reread_block <= reread_start[1] ? lane_head[1].request.free_last : lane_head[0].request.free_last;
    end
    if (reread_response_valid) begin
      reread_value <= reread_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Misc op overdue on lane heads
  // ---------------------------------------------------------------------------

  localparam int MISC_PATIENCE = 4;

  logic [2:0]       misc_refusals;
  logic             misc_overdue;
  logic [LANES-1:0] misc_lane_match;
  logic             misc_yield;
  logic [LANES-1:0] misc_turn;
  logic             misc_can_pass;
  logic             misc_hit_pass;
  logic             misc_need_vis;

  always_ff @(posedge clk) begin
    if (reset || misc_pass || !misc_head_valid || !lane_head_holds[MISC]) begin
      misc_refusals <= '0;
      misc_overdue  <= 1'b0;
    end else if (misc_refusals != 3'(MISC_PATIENCE)) begin
      misc_refusals <= misc_refusals + 3'd1;
      misc_overdue  <= misc_refusals == 3'(MISC_PATIENCE - 1);
    end
  end

  // A head that needs a re-read keeps its turn, because its re-read could
  // start in the cycle a fetch passes and read the old tail's next pointer
  // before the fetch writes it.
  for (genvar l = 0; l < LANES; l++) begin : g_misc_match
    assign misc_lane_match[l] = lane_head_valid[l] & (head_queue[l] == head_queue[MISC]);
  end

  assign misc_yield = misc_overdue & ~|(misc_lane_match & reread_need);

  // A lane head of the overdue queue yields only in a cycle in which the
  // misc op passes. Holding it longer would deadlock against a stalled W or
  // a re-read that the misc op itself waits for. A held head also takes no
  // visibility query, since its answer would go to the wrong stage.
  assign misc_turn = misc_lane_match & {LANES{misc_yield}};

  // ---------------------------------------------------------------------------
  // Visibility queries
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] vis_request;
  logic [SLOTS-1:0] vis_grant;
  logic [1:0]       vis_turn;
  logic [1:0]       vis_owner [4];
  logic [1:0]       vis_write;
  logic [1:0]       vis_read;
  logic [1:0]       vis_slot;
  logic [SLOTS-1:0] vis_arrive;

  assign vis_grant = rotate_grant(vis_request, vis_turn);

  always_ff @(posedge clk) begin
    if (reset) begin
      vis_turn               <= '0;
      vis_write              <= '0;
      vis_read               <= '0;
      visibility_query_valid <= 1'b0;
    end else begin
      visibility_query_valid <= |vis_grant;
      if (|vis_grant) begin
        vis_turn  <= (vis_turn == 2'd2) ? 2'd0 : vis_turn + 2'd1;
        vis_write <= vis_write + 2'd1;
      end
      if (visibility_valid) begin
        vis_read <= vis_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|vis_grant) begin
      vis_owner[vis_write]   <= vis_grant[2] ? 2'd2 : {1'b0, vis_grant[1]};
      visibility_query_queue <= vis_grant[2] ? head_queue[2] : (vis_grant[1] ? head_queue[1] : head_queue[0]);
    end
  end

  assign vis_slot = vis_owner[vis_read];

  for (genvar s = 0; s < SLOTS; s++) begin : g_vis_arrive
    assign vis_arrive[s] = visibility_valid & (vis_slot == 2'(s));
  end

  // ---------------------------------------------------------------------------
  // Output FIFOs
  // ---------------------------------------------------------------------------

  // Each slot pushes at most one item per FIFO and cycle. Room is judged from
  // the occupancy alone, assuming every higher-priority slot pushes too.
  logic [SLOTS-1:0]         event_push;
  queue_event_t [SLOTS-1:0] event_item;
  logic [SLOTS-1:0]         event_room;
  logic [SLOTS-1:0]         free_push;
  chain_t [SLOTS-1:0]       free_item;
  logic [SLOTS-1:0]         free_room;
  logic [SLOTS-1:0]         error_push;
  error_report_t [SLOTS-1:0] error_item;
  logic [SLOTS-1:0]         error_room;

  queue_event_t  event_slots [EVENT_DEPTH];
  logic [1:0]    event_write;
  logic [1:0]    event_read;
  logic [2:0]    event_occupancy;
  chain_t        free_slots [FREE_DEPTH];
  logic [1:0]    free_write;
  logic [1:0]    free_read;
  logic [2:0]    free_occupancy;
  error_report_t error_slots [ERROR_DEPTH];
  logic [1:0]    error_write;
  logic [1:0]    error_read;
  logic [2:0]    error_occupancy;
  logic          free_pop;

  for (genvar s = 0; s < SLOTS; s++) begin : g_room
    assign event_room[s] = event_occupancy <= 3'(EVENT_DEPTH - 1 - s);
    assign free_room[s]  = free_occupancy <= 3'(FREE_DEPTH - 1 - s);
    assign error_room[s] = error_occupancy <= 3'(ERROR_DEPTH - 1 - s);
  end

  logic [2:0] event_pushes;
  logic [2:0] free_pushes;
  logic [2:0] error_pushes;

  assign free_pop     = free_valid & free_ready;
  assign event_pushes = 3'(event_push[0]) + 3'(event_push[1]) + 3'(event_push[2]);
  assign free_pushes  = 3'(free_push[0]) + 3'(free_push[1]) + 3'(free_push[2]);
  assign error_pushes = 3'(error_push[0]) + 3'(error_push[1]) + 3'(error_push[2]);

  always_ff @(posedge clk) begin
    if (event_push[0]) begin
      event_slots[event_write] <= event_item[0];
    end
    if (event_push[1]) begin
      event_slots[event_write + 2'(event_push[0])] <= event_item[1];
    end
    if (event_push[2]) begin
      event_slots[event_write + 2'(event_push[0]) + 2'(event_push[1])] <= event_item[2];
    end
    if (free_push[0]) begin
      free_slots[free_write] <= free_item[0];
    end
    if (free_push[1]) begin
      free_slots[free_write + 2'(free_push[0])] <= free_item[1];
    end
    if (free_push[2]) begin
      free_slots[free_write + 2'(free_push[0]) + 2'(free_push[1])] <= free_item[2];
    end
    if (error_push[0]) begin
      error_slots[error_write] <= error_item[0];
    end
    if (error_push[1]) begin
      error_slots[error_write + 2'(error_push[0])] <= error_item[1];
    end
    if (error_push[2]) begin
      error_slots[error_write + 2'(error_push[0]) + 2'(error_push[1])] <= error_item[2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_write     <= '0;
      event_read      <= '0;
      event_occupancy <= '0;
      free_write      <= '0;
      free_read       <= '0;
      free_occupancy  <= '0;
      error_write     <= '0;
      error_read      <= '0;
      error_occupancy <= '0;
    end else begin
      event_write     <= event_write + 2'(event_pushes);
      event_read      <= event_read + 2'(queue_event_valid);
      event_occupancy <= event_occupancy + event_pushes - 3'(queue_event_valid);
      free_write      <= free_write + 2'(free_pushes);
      free_read       <= free_read + 2'(free_pop);
      free_occupancy  <= free_occupancy + free_pushes - 3'(free_pop);
      error_write     <= error_write + 2'(error_pushes);
      error_read      <= error_read + 2'(error_report_valid);
      error_occupancy <= error_occupancy + error_pushes - 3'(error_report_valid);
    end
  end

  // Events and error reports are taken every cycle
  assign queue_event_valid  = event_occupancy != 3'd0;
  assign queue_event        = event_slots[event_read];
  assign error_report_valid = error_occupancy != 3'd0;
  assign error_report       = error_slots[error_read];
  assign free_valid         = free_occupancy != 3'd0;
  assign free_first         = free_slots[free_read].first;
  assign free_last          = free_slots[free_read].last;
  assign free_count         = free_slots[free_read].count;

  // ---------------------------------------------------------------------------
  // Lane pipelines
  // ---------------------------------------------------------------------------

  // Entry writes from the lanes
  logic [LANES-1:0]             w_writes;
  logic [LANES-1:0][9:0]       w_count_after;
  block_t [LANES-1:0]           w_head_after;
  logic [LANES-1:0]             w_error_after;
  logic [LANES-1:0]             w_service_after;
  logic [LANES-1:0]             w_service_kept;
  logic [LANES-1:0]             w_load_ok;
  logic [LANES-1:0]             p2_mirror_write;
  mirror_t [LANES-1:0]          p2_mirror;
  logic [LANES-1:0]             p2_picked;
  logic [LANES-1:0]             p2_lane_yield;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        need_vis;
    logic        can_pass;
    logic        lane_conflict;
    lane_state_t w_context;
    logic        w_error;
    logic        other_service;
    logic        w_mine;
    load_status_t w_status;
    logic        w_completion;

    // L: pass when the entry is cached and free of hazards
    logic no_entry;

    // A load that misses while every entry is in service or filling is
    // answered with a retry, so that the releases behind it can run.
    assign no_entry = ~lane_head[l].is_release & head_miss[l] & cache_full;
    assign need_vis = (~lane_head[l].is_release & ~no_entry) | lane_head[l].request.keep_service;

    if (l == 0) begin : g_first
      assign lane_conflict = 1'b0;
    end else begin : g_second
      assign lane_conflict = lane_head_valid[0] & (head_queue[0] == head_queue[1]);
    end

    assign can_pass = (head_hit[l] | no_entry) & ~misc_holds[l] & ~w_holds[l] & ~lane_conflict & reread_ready_for[l]
                    & w_free[l];

    assign vis_request[l] = can_pass & need_vis & ~(misc_turn[l] & misc_can_pass & ~misc_need_vis);
    assign lane_pass[l]   = can_pass & (~need_vis | vis_grant[l]) & ~(misc_turn[l] & misc_hit_pass);

    // W: read, modify and write the entry in one cycle
    assign w_context.fetch    = entry_fetch[w_entry[l]];
    assign w_context.count    = entry_count[w_entry[l]];
    assign w_context.head     = entry_head[w_entry[l]];
    assign w_context.tail     = entry_tail[w_entry[l]];
    assign w_context.lowwater = entry_lowwater[w_entry[l]];
    assign w_context.log2size = entry_log2size[w_entry[l]];
    assign w_context.enable   = entry_enable[w_entry[l]];
    assign w_error            = entry_error[w_entry[l]];
    assign other_service = entry_service[w_entry[l]] & (entry_lane[w_entry[l]] != 1'(l));
    assign w_mine        = entry_service[w_entry[l]] & (entry_lane[w_entry[l]] == 1'(l));
    assign w_completion  = entry_completion[w_entry[l]];

    always_comb begin
      if (w_no_entry[l]) begin
        w_status = LOAD_RETRY;
      end else if (!w_context.enable || w_error) begin
        w_status = LOAD_NOTHING;
      end else if (other_service) begin
        w_status = LOAD_RETRY;
      end else begin
        w_status = LOAD_OK;
      end
    end

    assign w_count_after[l]   = w_op[l].is_release ? w_context.count - 10'(w_op[l].request.released) : w_context.count;
    assign w_error_after[l]   = w_error | (w_op[l].is_release & w_op[l].request.packet_error);
    assign w_head_after[l]    = (w_op[l].request.released == 7'd0) ? w_context.head
                              : (w_op[l].request.head_reread ? w_reread[l] : w_op[l].request.new_head);
    assign w_service_after[l] = w_op[l].request.keep_service & w_context.enable & ~w_error_after[l] & w_mine;
    assign w_service_kept[l]  = w_op[l].request.keep_service & w_mine;
    assign w_load_ok[l]       = ~w_op[l].is_release & (w_status == LOAD_OK);
    assign w_writes[l]        = w_advance[l] & w_op[l].is_release;

    assign w_free[l]    = ~w_valid[l] | p1_free[l];
    assign w_advance[l] = w_valid[l] & p1_free[l];

    always_ff @(posedge clk) begin
      if (reset) begin
        w_valid[l] <= 1'b0;
      end else if (w_free[l]) begin
        w_valid[l] <= lane_pass[l];
      end
    end

    // Loaded whenever W can take an op, so that the lookup drives only
    // w_valid
    always_ff @(posedge clk) begin
      if (w_free[l]) begin
        w_op[l]       <= lane_head[l];
        w_entry[l]    <= head_entry[l];
        w_lock[l]     <= head_lock[l];
        w_reread[l]   <= reread_value;
        w_need_vis[l] <= need_vis;
        w_no_entry[l] <= no_entry;
      end
    end

    // P1: flags and outputs from the state before and after W
    logic          p1_release;
    release_kept_t p1_request;
    lane_state_t   p1_context;
    release_kept_t w_request_kept;
    logic [9:0]    p1_count_after;
    logic          p1_error_after;
    block_t        p1_head_after;
    logic          p1_service_after;
    load_status_t  p1_status;
    logic          p1_completion;
    logic          p1_no_entry;
    index_t        p1_producer;
    index_t        p1_available;

    assign w_request_kept.released      = w_op[l].request.released;
    assign w_request_kept.free_valid    = w_op[l].request.free_valid;
    assign w_request_kept.free_first    = w_op[l].request.free_first;
    assign w_request_kept.free_last     = w_op[l].request.free_last;
    assign w_request_kept.free_blocks   = w_op[l].request.free_blocks;
    assign w_request_kept.packet_error  = w_op[l].request.packet_error;
    assign w_request_kept.claim_reserve = w_op[l].request.claim_reserve;
    assign w_request_kept.ready_packet  = w_op[l].request.ready_packet;
    assign w_request_kept.keep_service  = w_op[l].request.keep_service;
    assign w_request_kept.hand_back     = w_op[l].request.hand_back;

    always_ff @(posedge clk) begin
      if (w_advance[l]) begin
        p1_entry[l]      <= w_entry[l];
        p1_lock[l]       <= w_lock[l];
        p1_queue[l]      <= w_op[l].request.queue;
        p1_release       <= w_op[l].is_release;
        p1_request       <= w_request_kept;
        p1_context       <= w_context;
        p1_producer      <= entry_producer[w_entry[l]];
        p1_count_after   <= w_count_after[l];
        p1_error_after   <= w_error_after[l];
        p1_head_after    <= w_head_after[l];
        p1_service_after <= w_service_after[l];
        p1_status        <= w_status;
        p1_no_entry      <= w_no_entry[l];
        p1_completion    <= w_completion;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        p1_valid[l] <= 1'b0;
      end else if (p1_free[l]) begin
        p1_valid[l] <= w_advance[l];
      end
    end

    assign p1_free[l]    = ~p1_valid[l] | p2_free[l];
    assign p1_advance[l] = p1_valid[l] & p2_free[l];

    logic       p1_readable;
    logic       p1_lowwater;
    logic       p1_whole;
    chain_t     p1_chain;
    logic       p1_free_needed;
    logic       p1_work;

    // Taken in P1, since W's entry multiplexer leaves no room for a subtract
    assign p1_available = p1_producer - p1_context.fetch;
    assign p1_readable  = readable(p1_context.enable, p1_error_after, p1_available, p1_context.fetch[7:0],
                                   p1_context.log2size, p1_count_after);
    assign p1_lowwater  = p1_readable & (p1_count_after < {4'd0, p1_context.lowwater, 2'd0});
    assign p1_whole     = p1_release & (p1_count_after == 10'd0) & (p1_context.count != 10'd0);
    assign p1_work      = p1_context.enable & ~p1_error_after & ~((p1_available == '0) & (p1_count_after == 10'd0));

    always_comb begin
      if (p1_whole) begin
        p1_chain.first = p1_context.head;
        p1_chain.last  = p1_context.tail;
        p1_chain.count = owned_blocks(p1_context.fetch[1:0], p1_context.count);
      end else begin
        p1_chain.first = p1_request.free_first;
        p1_chain.last  = p1_request.free_last;
        p1_chain.count = 11'(p1_request.free_blocks);
      end
    end

    assign p1_free_needed = p1_whole | (p1_release & p1_request.free_valid & (p1_count_after != 10'd0));

    // P2 registers
    logic           p2_pick_force;
    logic           p2_pick_and;
    logic           p2_readable;
    logic           p2_lowwater;
    logic           p2_holds;
    logic           p2_claim;
    logic           p2_return;
    logic           p2_status_needed;
    status_event_t  p2_status;
    logic           p2_completion;
    logic           p2_free_needed;
    chain_t         p2_chain;
    logic           p2_error_needed;
    logic           p2_respond;
    logic           p2_no_entry;
    load_response_t p2_response;

    always_ff @(posedge clk) begin
      if (p1_advance[l]) begin
        p2_entry[l]            <= p1_entry[l];
        p2_lock[l]             <= p1_lock[l];
        p2_queue[l]            <= p1_queue[l];
        p2_picked[l]           <= ~p1_release & ~p1_no_entry;
        p2_no_entry            <= p1_no_entry;
        p2_pick_force          <= p1_release ? p1_service_after : (p1_status != LOAD_RETRY);
        p2_pick_and            <= p1_release & ~p1_service_after;
        p2_readable            <= p1_readable;
        p2_lowwater            <= p1_lowwater;
        p2_holds               <= p1_count_after != 10'd0;
        p2_claim               <= p1_release & p1_request.claim_reserve & p1_context.enable & ~p1_error_after
                                & (p1_available != '0);
        p2_return              <= p1_release & ((p1_request.released != 7'd0) | p1_request.packet_error);
        p2_status_needed       <= p1_release & ~p1_request.hand_back;
        p2_status.queue        <= p1_queue[l];
        p2_status.ready_packet <= p1_request.ready_packet & p1_work;
        p2_status.work         <= p1_work;
        p2_completion          <= p1_completion & p1_work;
        p2_free_needed         <= p1_free_needed;
        p2_chain               <= p1_chain;
        p2_error_needed        <= p1_release & p1_request.packet_error;
        p2_respond             <= ~p1_release | p1_request.keep_service;
        p2_response.queue      <= p1_queue[l];
        p2_response.status     <= p1_release ? (p1_service_after ? LOAD_OK : LOAD_NOTHING) : p1_status;
        p2_response.head       <= p1_release ? p1_head_after : p1_context.head;
        p2_response.tail       <= p1_context.tail;
        p2_response.count      <= p1_count_after;
        p2_response.fetch      <= p1_context.fetch;
        p2_response.visible    <= p1_context.fetch;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        p2_valid[l] <= 1'b0;
      end else if (p2_free[l]) begin
        p2_valid[l] <= p1_advance[l];
      end
    end

    // P2: send everything at once
    mirror_t       mirror;
    logic [3:0]    mirror_bits;
    logic          pick_value;
    logic          event_needed;
    logic          reserve_is_mine;
    logic          vis_ready;
    visibility_t   vis_now;
    logic          outputs_room;

    // The entry's fields are selected by the decoded entry, an AND-OR one
    // level deep, because the mirror compare feeds the P2 exit.
    always_comb begin
      mirror_bits = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        mirror_bits = mirror_bits | (entry_mirror[e] & {4{p2_lock[l][e]}});
      end
    end

    assign mirror          = mirror_t'(mirror_bits);
    assign reserve_is_mine = reserve_holder_valid & (reserve_holder == p2_queue[l]);

    always_comb begin
      if (p2_pick_force) begin
        pick_value = p2_readable;
      end else if (p2_pick_and) begin
        pick_value = mirror.pick & p2_readable;
      end else begin
        pick_value = mirror.pick;
      end
    end

    assign p2_mirror[l].pick     = pick_value;
    assign p2_mirror[l].lowwater = p2_lowwater;
    assign p2_mirror[l].holds    = p2_holds;
    assign p2_mirror[l].spare    = 1'b0;

    assign event_needed = ((p2_mirror[l] != mirror) & ~p2_no_entry) | (p2_picked[l] & ~|(entry_picked & p2_lock[l]))
                        | (p2_claim & ~reserve_holder_valid) | (p2_return & reserve_is_mine);

    assign event_item[l].queue          = p2_queue[l];
    assign event_item[l].pick_value     = pick_value;
    assign event_item[l].lowwater_value = p2_lowwater;
    assign event_item[l].holds_value    = p2_holds;
    assign event_item[l].fetched        = 1'b0;
    assign event_item[l].picked         = p2_picked[l];
    assign event_item[l].reserve_claim  = p2_claim & ~reserve_holder_valid;
    assign event_item[l].reserve_return = p2_return & reserve_is_mine;

    assign vis_ready = ~p2_need_vis[l] | p2_have_vis[l] | vis_arrive[l];
    assign vis_now   = p2_have_vis[l] ? p2_vis[l] : visibility;

    if (l == 0) begin : g_yield_first
      assign p2_lane_yield[l] = 1'b0;
    end else begin : g_yield_second
      assign p2_lane_yield[l] = p2_valid[0] & (p2_entry[0] == p2_entry[1]);
    end

    assign outputs_room = (~event_needed | event_room[l]) & (~p2_status_needed | status_room[l])
                        & (~p2_free_needed | free_room[l]) & (~p2_error_needed | error_room[l]);

    assign p2_done[l] = p2_valid[l] & vis_ready & outputs_room & ~p2_lane_yield[l];
    assign p2_free[l] = ~p2_valid[l] | p2_done[l];

    assign event_push[l]      = p2_done[l] & event_needed;
    assign status_push[l]     = p2_done[l] & p2_status_needed;
    assign free_push[l]       = p2_done[l] & p2_free_needed;
    assign error_push[l]      = p2_done[l] & p2_error_needed;
    assign free_item[l]       = p2_chain;
    assign error_item[l].queue = p2_queue[l];
    assign error_item[l].cause = CAUSE_PACKET;
    assign p2_mirror_write[l] = p2_done[l] & (p2_mirror[l] != mirror) & ~p2_no_entry;

    // A completion seen while the queue was in service may have made a
    // packet visible that the chainer's hint missed.
    assign status_event[l].queue        = p2_status.queue;
    assign status_event[l].work         = p2_status.work;
    assign status_event[l].ready_packet = p2_status.ready_packet | p2_completion
                                        | (|(entry_completion & p2_lock[l]) & p2_status.work);

    always_ff @(posedge clk) begin
      if (reset) begin
        load_response_valid[l] <= 1'b0;
      end else begin
        load_response_valid[l] <= p2_done[l] & p2_respond;
      end
    end

    always_ff @(posedge clk) begin
      if (p2_done[l] && p2_respond) begin
        load_response[l]         <= p2_response;
        load_response[l].visible <= vis_now.inflight ? vis_now.oldest_start : p2_response.fetch;
      end
    end

    // Visibility answers go to the oldest waiting stage of the lane
    logic arrive_p2;
    logic arrive_p1;
    logic arrive_w;

    assign arrive_p2 = vis_arrive[l] & p2_valid[l] & p2_need_vis[l] & ~p2_have_vis[l];
    assign arrive_p1 = vis_arrive[l] & ~arrive_p2 & p1_valid[l] & p1_need_vis[l] & ~p1_have_vis[l];
    assign arrive_w  = vis_arrive[l] & ~arrive_p2 & ~arrive_p1;

    always_ff @(posedge clk) begin
      if (reset) begin
        p2_need_vis[l] <= 1'b0;
        p2_have_vis[l] <= 1'b0;
        p1_need_vis[l] <= 1'b0;
        p1_have_vis[l] <= 1'b0;
        w_have_vis[l]  <= 1'b0;
      end else begin
        if (p2_free[l]) begin
          p2_need_vis[l] <= p1_advance[l] & p1_need_vis[l];
          p2_have_vis[l] <= p1_have_vis[l] | arrive_p1;
        end else if (arrive_p2) begin
          p2_have_vis[l] <= 1'b1;
        end
        if (p1_free[l]) begin
          p1_need_vis[l] <= w_advance[l] & w_need_vis[l];
          p1_have_vis[l] <= w_have_vis[l] | arrive_w;
        end else if (arrive_p1) begin
          p1_have_vis[l] <= 1'b1;
        end
        if (w_free[l]) begin
          w_have_vis[l] <= 1'b0;
        end else if (arrive_w) begin
          w_have_vis[l] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (p2_free[l]) begin
        p2_vis[l] <= arrive_p1 ? visibility : p1_vis[l];
      end else if (arrive_p2) begin
        p2_vis[l] <= visibility;
      end
      if (p1_free[l]) begin
        p1_vis[l] <= arrive_w ? visibility : w_vis[l];
      end else if (arrive_p1) begin
        p1_vis[l] <= visibility;
      end
      if (arrive_w) begin
        w_vis[l] <= visibility;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Misc pipeline: L
  // ---------------------------------------------------------------------------

  logic misc_bypass_request;
  logic misc_bypass_pass;
  logic x0_open;
  logic x0_space;
  logic x0_wait;
  logic x1_open;
  logic x1_sure;
  logic x1_bypass;
  logic x1_wait;
  logic x1_word_ready;
  logic capture_to_x0;

  assign misc_need_vis = misc_head_need_vis;

  assign x1_open    = ~x1_valid | x1_advance;
  assign x0_advance = x0_valid & x1_open;
  assign x0_open    = ~x0_valid | x0_advance;

  // An op on a cached queue goes from the lookup straight to X1, and only
  // once X0 is empty, so that it never passes an older op. An overdue op
  // stops waiting for lane heads of its queue, which yield to it instead.
  assign misc_can_pass = head_hit[MISC] & ~misc_holds[MISC] & ~w_holds[MISC] & (~lane_head_holds[MISC] | misc_yield)
                       & ~reread_holds[MISC] & ~x0_valid & x1_open;

  // An op without a visibility query that misses reads the bank word and
  // writes it back as it leaves X3, so it takes no cache entry. Its grant
  // comes from the miss arbiter and sends it to X0, which holds it while the
  // read is under way, so that the lookup can go on to the next op. The
  // grant sees only registered X0 to X3 state: X0 is known to empty when X1
  // is empty, or X1 has its word and X2 or X3 is free. The word arrives two
  // cycles after the grant, in X1 when the op has moved on, or else in X0,
  // which keeps it.
  assign x1_sure  = ~x1_valid | (x1_word_ready & (~x2_valid | ~x3_valid));
  assign x0_space = ~x0_valid | x1_sure;

  assign misc_bypass_request = head_valid[MISC] & head_miss[MISC] & ~misc_need_vis & ~misc_holds_strict[MISC]
                             & ~w_holds[MISC] & ~lane_head_holds[MISC] & ~reread_holds[MISC] & x0_space;

  assign vis_request[MISC] = misc_can_pass & misc_need_vis;
  assign misc_hit_pass     = misc_can_pass & (~misc_need_vis | vis_grant[MISC]);
  assign misc_pass         = misc_hit_pass | misc_bypass_pass;

  // Words return in grant order, so X1 takes a word before X0 does
  assign capture_to_x0 = capture_bypass & ~x1_wait;

  // Only the valid bits depend on the lookup. The op registers load whenever
  // their stage can take an op, which keeps the lookup off their load enables.
  always_ff @(posedge clk) begin
    if (reset) begin
      x0_valid <= 1'b0;
      x0_wait  <= 1'b0;
    end else if (x0_open) begin
      x0_valid <= misc_bypass_pass;
      x0_wait  <= 1'b1;
    end else if (capture_to_x0) begin
      x0_wait  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (x0_open) begin
      x0_op <= misc_head;
    end
  end

  context_t x0_saved;

  always_ff @(posedge clk) begin
    if (capture_to_x0) begin
      x0_saved <= bank_read_data[capture_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      x1_valid <= 1'b0;
      x1_wait  <= 1'b0;
    end else if (x1_open) begin
      x1_valid <= x0_valid | misc_hit_pass;
      x1_wait  <= x0_valid & x0_wait & ~capture_to_x0;
    end else if (capture_bypass) begin
      x1_wait  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (x1_open) begin
      x1_op       <= x0_valid ? x0_op : misc_head;
      x1_entry    <= x0_valid ? '0 : head_entry[MISC];
      x1_lock     <= x0_valid ? ENTRIES'(1) : head_lock[MISC];
      x1_need_vis <= misc_need_vis & ~x0_valid;
      x1_bypass   <= x0_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Misc pipeline: X1
  // ---------------------------------------------------------------------------

  // X1 reads the entry. X2 takes the differences of its indices, sizes the
  // read and checks the ranges. The subtracts follow the copy in X2 rather
  // than the RAM output in X1, where the bank's clock-to-output left them no
  // room (-134 ps after placement).
  context_t    x1_word;
  logic        x1_held;
  logic [13:0] x1_ring_mask;
  logic [13:0] x1_ring_slot;

  context_t    x1_saved;

  // Bank word of a bypass op, live in its capture cycle and held after it
  always_ff @(posedge clk) begin
    if (x1_open) begin
      x1_saved <= capture_to_x0 ? bank_read_data[capture_bank] : x0_saved;
    end else if (capture_bypass && x1_wait) begin
      x1_saved <= bank_read_data[capture_bank];
    end
  end

  always_comb begin
    if (!x1_bypass) begin
      x1_word = entry_context[x1_entry];
    end else if (x1_wait) begin
      x1_word = bank_read_data[capture_bank];
    end else begin
      x1_word = x1_saved;
    end
  end

  assign x1_word_ready = ~x1_wait | capture_bypass;
  assign x1_ring_mask  = 14'(((17'd1 << x1_word.log2size) - 17'd1) >> 2);
  assign x1_ring_slot  = x1_word.fetch[15:2] & x1_ring_mask;

  always_comb begin
    x1_held = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      for (int h = 0; h < HELD; h++) begin
        if (held_valid[l][h] && held_queue[l][h] == x1_op.queue) begin
          x1_held = 1'b1;
        end
      end
    end
  end

  assign x1_advance = x1_valid & x2_free & x1_word_ready;

  // The entry stays locked from X1 to the exit, so X2 and X3 work on a copy
  // taken in X1. Only the mirror bits can change meanwhile, through lane ops
  // that finish ahead of them.
  context_t    x2_snapshot;
  logic        x2_bypass;
  index_t      x2_available;
  index_t      x2_difference;
  index_t      x2_consumed;
  logic        x2_held;
  logic [13:0] x2_ring_slot;

  // The copy loads whenever X2 is free, whether or not X1 advances, so that
  // its load enable is one gate behind the exit of X3. X2 is then empty.
  always_ff @(posedge clk) begin
    if (x2_free) begin
      x2_snapshot   <= x1_word;
      x2_bypass     <= x1_bypass;
      x2_op         <= x1_op;
      x2_entry      <= x1_entry;
      x2_lock       <= x1_lock;
      x2_held       <= x1_held;
      x2_ring_slot  <= x1_ring_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      x2_valid <= 1'b0;
    end else if (x2_free) begin
      x2_valid <= x1_advance;
    end
  end

  // ---------------------------------------------------------------------------
  // Misc pipeline: X2
  // ---------------------------------------------------------------------------

  logic [4:0]  x2_length;
  logic [1:0]  x2_beats_low;

  assign x2_available  = x2_snapshot.producer - x2_snapshot.fetch;
  assign x2_difference = x2_op.index - x2_snapshot.fetch;
  assign x2_consumed   = x2_snapshot.fetch - 16'(x2_snapshot.count);
  assign x2_length     = read_length(x2_available, x2_snapshot.fetch[7:0], x2_snapshot.log2size);
  assign x2_beats_low  = x2_snapshot.fetch[1:0];
  assign x2_free      = ~x2_valid | x2_advance;
  assign x2_advance   = x2_valid & x3_free;

  index_t      x3_available;
  logic [4:0]  x3_length;
  logic        x3_readable;
  index_t      x3_difference;
  logic [16:0] x3_space;
  logic        x3_db_readable;
  logic        x3_held;
  logic        x3_shared;
  logic [2:0]  x3_beats;
  logic [14:0] x3_address_low;
  logic [57:0] x3_address;
  index_t      x3_consumed;
  logic [10:0] x3_owned_blocks;
  context_t    x3_snapshot;
  logic        x3_bypass;

  always_ff @(posedge clk) begin
    if (x3_free) begin
      x3_snapshot     <= x2_snapshot;
      x3_bypass       <= x2_bypass;
      x3_op           <= x2_op;
      x3_entry        <= x2_entry;
      x3_lock         <= x2_lock;
      x3_available    <= x2_available;
      x3_length       <= x2_length;
      x3_readable     <= readable(x2_snapshot.enable, x2_snapshot.error, x2_available, x2_snapshot.fetch[7:0],
                                  x2_snapshot.log2size, x2_snapshot.count);
      x3_difference   <= x2_difference;
      x3_space        <= (17'd1 << x2_snapshot.log2size) - 17'(x2_snapshot.count);
      x3_db_readable  <= readable(1'b1, x2_snapshot.error, x2_difference, x2_snapshot.fetch[7:0],
                                  x2_snapshot.log2size, x2_snapshot.count);
      x3_held         <= x2_held;
      x3_shared       <= (x2_beats_low != 2'd0) & (x2_snapshot.count != 10'd0);
      x3_beats        <= 3'((6'(x2_beats_low) + 6'(x2_length) + 6'd3) >> 2);
      x3_address_low  <= {1'b0, x2_snapshot.base[7:0], 6'd0} + 15'(x2_ring_slot);
      x3_consumed     <= x2_consumed;
      x3_owned_blocks <= owned_blocks(x2_beats_low, x2_snapshot.count);
    end
  end

  // ---------------------------------------------------------------------------
  // Misc pipeline: X3
  // ---------------------------------------------------------------------------

  // The ring slot is added to the base in X2 up to bit 13, and the carry is
  // taken through the upper bits in X3, because the whole 58-bit sum missed
  // the cycle after placement.
  assign x3_address = {x3_snapshot.base[51:8] + 44'(x3_address_low[14]), x3_address_low[13:0]};

  typedef enum logic {
    FETCH_ISSUE  = 1'b0,
    FETCH_FINISH = 1'b1
  } fetch_phase_t;

  fetch_phase_t x3_phase;
  context_t     x3_context;
  logic         x3_service;
  mirror_t      x3_mirror;
  logic         x3_vis_ready;
  visibility_t  x3_vis_now;
  logic [2:0]   x3_new_blocks;
  logic         x3_issue;
  logic         x3_lane_busy;
  logic         x3_reserve_is_mine;

  // A cached op takes the mirror bits from the entry, since lane ops may
  // have changed them after X1. A bypass op has the bank's own.
  logic [3:0] x3_entry_mirror;

  always_comb begin
    x3_entry_mirror = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      x3_entry_mirror = x3_entry_mirror | (entry_mirror[e] & {4{x3_lock[e]}});
    end
  end

  always_comb begin
    x3_context = x3_snapshot;
    if (!x3_bypass) begin
      x3_context.reserved = x3_entry_mirror;
    end
  end
  assign x3_service         = |(entry_service & x3_lock) & ~x3_bypass;
  assign x3_mirror          = mirror_t'(x3_context.reserved);
  assign x3_vis_ready       = ~x3_need_vis | x3_have_vis | vis_arrive[MISC];
  assign x3_vis_now         = x3_have_vis ? x3_vis : visibility;
  assign x3_new_blocks      = x3_beats - 3'(x3_shared);
  assign x3_reserve_is_mine = reserve_holder_valid & (reserve_holder == x3_op.queue);

  // Lane ops of the queue that are past W send their events first
  assign x3_lane_busy = (p1_valid[0] & (p1_queue[0] == x3_op.queue)) | (p2_valid[0] & (p2_queue[0] == x3_op.queue))
                      | (p1_valid[1] & (p1_queue[1] == x3_op.queue)) | (p2_valid[1] & (p2_queue[1] == x3_op.queue));

  // The tracker flags a full queue two cycles after the allocation that
  // filled it, and the flag is taken here a cycle later. That is in time for
  // the next fetch of the queue, which passes the lookup only as this one
  // leaves X3.
  logic x3_full;

  always_ff @(posedge clk) begin
    if (x3_free) begin
      x3_full <= full_valid & (full_queue == x2_op.queue);
    end else begin
      x3_full <= full_valid & (full_queue == x3_op.queue);
    end
  end

  // Fetch issue: blocks taken and read allocated in the first X3 cycle, once
  // the previous fetch's allocation and next-pointer write have been taken
  logic x3_channels_free;

  assign x3_channels_free = ~allocation_valid & ~next_write_valid;
  assign x3_issue   = x3_valid & (x3_op.kind == MISC_FETCH) & (x3_phase == FETCH_ISSUE) & x3_readable
                    & x3_channels_free & ~x3_full;
  assign take_valid = x3_issue & (x3_new_blocks != 3'd0);
  assign take_count = x3_new_blocks;

  index_t     after_fetch;
  logic [9:0] after_count;
  block_t     after_head;
  block_t     after_tail;
  logic       after_readable;
  index_t     issue_fetch;
  logic [9:0] issue_count;
  index_t     issue_available;

  assign issue_fetch     = x3_context.fetch + 16'(x3_length);
  assign issue_count     = x3_context.count + 10'(x3_length);
  assign issue_available = x3_available - 16'(x3_length);

  always_ff @(posedge clk) begin
    if (x3_issue) begin
      after_fetch    <= issue_fetch;
      after_count    <= issue_count;
      after_head     <= (x3_context.count == 10'd0) ? ready_blocks[0] : x3_context.head;
      after_tail     <= (x3_new_blocks == 3'd0) ? x3_context.tail : ready_blocks[x3_new_blocks[1:0] - 2'd1];
      after_readable <= readable(x3_context.enable, x3_context.error, issue_available, issue_fetch[7:0],
                                 x3_context.log2size, issue_count);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      x3_phase <= FETCH_ISSUE;
    end else if (misc_exit) begin
      x3_phase <= FETCH_ISSUE;
    end else if (x3_valid && x3_op.kind == MISC_FETCH) begin
      case (x3_phase)
        FETCH_ISSUE: begin
          if (x3_issue) begin
            x3_phase <= FETCH_FINISH;
          end
        end
        default: begin
          x3_phase <= FETCH_FINISH;
        end
      endcase
    end
  end

  // Allocation and next-pointer write, held until taken
  always_ff @(posedge clk) begin
    if (reset) begin
      allocation_valid <= 1'b0;
      next_write_valid <= 1'b0;
    end else begin
      if (x3_issue) begin
        allocation_valid <= 1'b1;
      end else if (allocation_ready) begin
        allocation_valid <= 1'b0;
      end
      if (x3_issue && x3_context.count != 10'd0 && x3_new_blocks != 3'd0) begin
        next_write_valid <= 1'b1;
      end else if (next_write_ready) begin
        next_write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (x3_issue) begin
      allocation.queue       <= x3_op.queue;
      allocation.start       <= x3_context.fetch;
      allocation.length      <= x3_length;
      allocation.first_slot  <= x3_context.fetch[1:0];
      allocation.block_count <= x3_beats;
      allocation.address     <= x3_address;
      if (x3_shared) begin
        allocation.blocks <= {ready_blocks[2], ready_blocks[1], ready_blocks[0], x3_context.tail};
      end else begin
        allocation.blocks <= ready_blocks;
      end
      next_write.block <= x3_context.tail;
      next_write.next  <= ready_blocks[0];
    end
  end

  // Results of each misc op
  logic          x3_ready;
  logic          x3_writes;
  context_t      x3_after;
  mirror_t       x3_values;
  logic          x3_event_needed;
  logic          x3_claim;
  logic          x3_return;
  logic          x3_status_needed;
  status_event_t x3_status;
  logic          x3_free_needed;
  chain_t        x3_chain;
  logic          x3_error_needed;
  error_cause_t  x3_cause;
  logic          x3_accept;
  logic          x3_respond;
  register_status_t x3_register_status;
  logic          x3_reclaim_done;
  logic          x3_reclaim_owns;
  logic          x3_disable_complete;
  logic          x3_rewound_readable;

  assign x3_accept           = {1'b0, x3_difference} <= x3_space;
  assign x3_disable_complete = ~x3_vis_now.inflight & ~x3_service & ~x3_held;
  assign x3_reclaim_done     = x3_context.enable & ~x3_service & ~x3_held & ~x3_vis_now.inflight
                             & (x3_context.count != 10'd0);
  assign x3_reclaim_owns     = (x3_context.count != 10'd0) & ~x3_reclaim_done;
  assign x3_rewound_readable = x3_context.enable & ~x3_context.error
                             & ~((x3_available == '0) & (x3_context.count == 10'd0));

  always_comb begin
    x3_ready           = 1'b1;
    x3_writes          = 1'b0;
    x3_after           = x3_context;
    x3_values          = x3_mirror;
    x3_claim           = 1'b0;
    x3_return          = 1'b0;
    x3_status_needed   = 1'b0;
    x3_status.queue    = x3_op.queue;
    x3_status.ready_packet = 1'b0;
    x3_status.work     = 1'b0;
    x3_free_needed     = 1'b0;
    x3_chain.first     = x3_context.head;
    x3_chain.last      = x3_context.tail;
    x3_chain.count     = x3_owned_blocks;
    x3_error_needed    = 1'b0;
    x3_cause           = CAUSE_DOORBELL;
    x3_respond         = 1'b0;
    x3_register_status = REG_DONE;

    case (x3_op.kind)
      MISC_DOORBELL: begin
        if (x3_context.enable && x3_accept) begin
          x3_writes          = 1'b1;
          x3_after.producer  = x3_op.index;
          x3_values.pick     = x3_service ? x3_db_readable : x3_mirror.pick & x3_db_readable;
          x3_values.lowwater = x3_db_readable & (x3_context.count < {4'd0, x3_context.lowwater, 2'd0});
          x3_status_needed   = (x3_available == '0) & (x3_context.count == 10'd0);
          x3_status.work     = ~x3_context.error & (x3_difference != '0);
        end else if (x3_context.enable) begin
          x3_writes          = 1'b1;
          x3_after.error     = 1'b1;
          x3_values.pick     = 1'b0;
          x3_values.lowwater = 1'b0;
          x3_return          = x3_reserve_is_mine;
          x3_status_needed   = 1'b1;
          x3_error_needed    = 1'b1;
        end
      end

      MISC_FETCH: begin
        // A full queue keeps its flags, since the fetch scheduler holds it
        // back until one of its reads leaves the tracker
        if (x3_readable && x3_full && x3_phase == FETCH_ISSUE) begin
          x3_ready = 1'b1;
        end else if (x3_readable) begin
          x3_ready           = (x3_phase == FETCH_FINISH) & (~allocation_valid | allocation_ready);
          x3_writes          = 1'b1;
          x3_after.fetch     = after_fetch;
          x3_after.count     = after_count;
          x3_after.head      = after_head;
          x3_after.tail      = after_tail;
          x3_values.pick     = x3_mirror.pick & after_readable;
          x3_values.lowwater = after_readable & (after_count < {4'd0, x3_context.lowwater, 2'd0});
          x3_values.holds    = 1'b1;
        end else begin
          x3_values.pick     = 1'b0;
          x3_values.lowwater = 1'b0;
        end
      end

      MISC_RETIRE: begin
        x3_writes          = 1'b1;
        x3_after.error     = 1'b1;
        x3_values.pick     = 1'b0;
        x3_values.lowwater = 1'b0;
        x3_return          = x3_reserve_is_mine;
        x3_status_needed   = 1'b1;
        x3_error_needed    = 1'b1;
        x3_cause           = CAUSE_RESPONSE;
      end

      MISC_COMPLETE: begin
        x3_status_needed       = 1'b1;
        x3_status.work         = x3_rewound_readable;
        x3_status.ready_packet = x3_rewound_readable & x3_op.packet;
      end

      MISC_RECLAIM: begin
        x3_ready = x3_vis_ready;
        if (x3_reclaim_done) begin
          x3_writes              = 1'b1;
          x3_after.fetch         = x3_consumed;
          x3_after.count         = 10'd0;
          x3_after.head          = '0;
          x3_after.tail          = '0;
          x3_values.pick         = x3_mirror.pick & x3_rewound_readable;
          x3_values.lowwater     = x3_rewound_readable & (x3_context.lowwater != 4'd0);
          x3_values.holds        = 1'b0;
          x3_status_needed       = 1'b1;
          x3_status.work         = x3_rewound_readable;
          x3_free_needed         = 1'b1;
        end
      end

      default: begin
        x3_respond = 1'b1;
        case (x3_op.command)
          REG_CONFIG: begin
            if (!x3_context.enable && x3_context.count == 10'd0 && x3_op.log2size >= 4'd4) begin
              x3_writes          = 1'b1;
              x3_after           = '0;
              x3_after.base      = x3_op.base;
              x3_after.log2size  = x3_op.log2size;
              x3_after.lowwater  = x3_op.lowwater;
              x3_after.enable    = x3_op.enable;
              x3_after.producer  = x3_op.index;
              x3_after.fetch     = x3_op.index;
              x3_values          = '0;
              x3_status_needed   = 1'b1;
            end else begin
              x3_register_status = REG_REFUSED;
            end
          end
          REG_DISABLE: begin
            x3_ready           = x3_vis_ready;
            x3_respond         = x3_disable_complete;
            x3_writes          = 1'b1;
            x3_after.enable    = 1'b0;
            x3_values.pick     = 1'b0;
            x3_values.lowwater = 1'b0;
            x3_return          = x3_reserve_is_mine;
            x3_status_needed   = ~x3_op.retry;
            if (x3_disable_complete) begin
              x3_after.fetch  = x3_consumed;
              x3_after.count  = 10'd0;
              x3_after.head   = '0;
              x3_after.tail   = '0;
              x3_values.holds = 1'b0;
              x3_free_needed  = x3_context.count != 10'd0;
            end
          end
          REG_CLEAR_ERROR: begin
            if (!x3_context.enable) begin
              x3_writes      = 1'b1;
              x3_after.error = 1'b0;
            end else begin
              x3_register_status = REG_REFUSED;
            end
          end
          default: begin
            x3_ready = x3_vis_ready;
          end
        endcase
      end
    endcase
  end

  assign x3_event_needed = (x3_values != x3_mirror) | x3_claim | x3_return | (x3_op.kind == MISC_FETCH);

  context_t x3_word;

  always_comb begin
    x3_word          = x3_after;
    x3_word.reserved = x3_values;
  end

  assign event_item[MISC].queue          = x3_op.queue;
  assign event_item[MISC].pick_value     = x3_values.pick;
  assign event_item[MISC].lowwater_value = x3_values.lowwater;
  assign event_item[MISC].holds_value    = x3_values.holds;
  assign event_item[MISC].fetched        = x3_op.kind == MISC_FETCH;
  assign event_item[MISC].picked         = 1'b0;
  assign event_item[MISC].reserve_claim  = x3_claim;
  assign event_item[MISC].reserve_return = x3_return;

  assign misc_exit = x3_valid & x3_ready & ~x3_lane_busy & ~(capture_fill & x3_writes & ~x3_bypass)
                   & ~(bank_put_valid & x3_writes & x3_bypass)
                   & (~x3_event_needed | event_room[MISC]) & (~x3_status_needed | status_room[MISC])
                   & (~x3_free_needed | free_room[MISC]) & (~x3_error_needed | error_room[MISC]);
  assign x3_free   = ~x3_valid | misc_exit;

  assign event_push[MISC]        = misc_exit & x3_event_needed;
  assign status_push[MISC]       = misc_exit & x3_status_needed;
  assign status_event[MISC]      = x3_status;
  assign free_push[MISC]         = misc_exit & x3_free_needed;
  assign free_item[MISC]         = x3_chain;
  assign error_push[MISC]        = misc_exit & x3_error_needed;
  assign error_item[MISC].queue  = x3_op.queue;
  assign error_item[MISC].cause  = x3_cause;

  assign disable_exit     = misc_exit & (x3_op.kind == MISC_REGISTER) & (x3_op.command == REG_DISABLE);
  assign disable_complete = x3_disable_complete;
  assign disable_first    = ~x3_op.retry;

  always_ff @(posedge clk) begin
    if (disable_exit && disable_first) begin
      disable_queue <= x3_op.queue;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      x3_valid <= 1'b0;
    end else if (x3_free) begin
      x3_valid <= x2_advance;
    end
  end

  // Visibility answers go to the oldest waiting misc stage
  logic misc_arrive_x3;
  logic misc_arrive_x2;
  logic misc_arrive_x1;

  assign misc_arrive_x3 = vis_arrive[MISC] & x3_valid & x3_need_vis & ~x3_have_vis;
  assign misc_arrive_x2 = vis_arrive[MISC] & ~misc_arrive_x3 & x2_valid & x2_need_vis & ~x2_have_vis;
  assign misc_arrive_x1 = vis_arrive[MISC] & ~misc_arrive_x3 & ~misc_arrive_x2;

  always_ff @(posedge clk) begin
    if (reset) begin
      x1_have_vis <= 1'b0;
      x2_need_vis <= 1'b0;
      x2_have_vis <= 1'b0;
      x3_need_vis <= 1'b0;
      x3_have_vis <= 1'b0;
    end else begin
      if (x3_free) begin
        x3_need_vis <= x2_advance & x2_need_vis;
        x3_have_vis <= x2_have_vis | misc_arrive_x2;
      end else if (misc_arrive_x3) begin
        x3_have_vis <= 1'b1;
      end
      if (x2_free) begin
        x2_need_vis <= x1_advance & x1_need_vis;
        x2_have_vis <= x1_have_vis | misc_arrive_x1;
      end else if (misc_arrive_x2) begin
        x2_have_vis <= 1'b1;
      end
      if (~x1_valid | x1_advance) begin
        x1_have_vis <= 1'b0;
      end else if (misc_arrive_x1) begin
        x1_have_vis <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (x3_free) begin
      x3_vis <= misc_arrive_x2 ? visibility : x2_vis;
    end else if (misc_arrive_x3) begin
      x3_vis <= visibility;
    end
    if (x2_free) begin
      x2_vis <= misc_arrive_x1 ? visibility : x1_vis;
    end else if (misc_arrive_x2) begin
      x2_vis <= visibility;
    end
    if (misc_arrive_x1) begin
      x1_vis <= visibility;
    end
  end

  // Pulse outputs of the misc slot
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_error_done_valid <= 1'b0;
      reclaim_result_valid    <= 1'b0;
      register_response_valid <= 1'b0;
    end else begin
      retire_error_done_valid <= misc_exit & (x3_op.kind == MISC_RETIRE);
      reclaim_result_valid    <= misc_exit & (x3_op.kind == MISC_RECLAIM);
      register_response_valid <= misc_exit & x3_respond;
    end
  end

  always_ff @(posedge clk) begin
    if (misc_exit) begin
      retire_error_done_entry               <= x3_op.entry;
      reclaim_result.queue                  <= x3_op.queue;
      reclaim_result.done                   <= ~x3_reclaim_owns;
      register_response.status              <= x3_register_status;
      register_response.context_word        <= x3_after;
      register_response.context_word.reserved <= '0;
      register_response.visibility          <= x3_vis_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Misses
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] entry_locked;
  logic [ENTRIES-1:0] entry_matched;
  logic [ENTRIES-1:0] victim_candidates;
  logic [ENTRIES-1:0] victim_onehot;
  entry_index_t       victim;
  entry_index_t       victim_pointer;
  logic               victim_found;
  logic [SLOTS-1:0]   miss_grant;
  logic [LANES-1:0]   look_ahead_grant;
  logic [1:0]         miss_turn;
  logic               miss_fire;
  queue_t             miss_queue;
  logic               deferred_read;

  always_comb begin
    entry_locked = entry_service | entry_filling
                 | (x1_lock & {ENTRIES{x1_valid & ~x1_bypass}})
                 | (x2_lock & {ENTRIES{x2_valid & ~x2_bypass}})
                 | (x3_lock & {ENTRIES{x3_valid & ~x3_bypass}});
    entry_matched = '0;
    for (int l = 0; l < LANES; l++) begin
      entry_locked = entry_locked | (w_lock[l] & {ENTRIES{w_valid[l]}}) | (p1_lock[l] & {ENTRIES{p1_valid[l]}})
                   | (p2_lock[l] & {ENTRIES{p2_valid[l]}});
    end
    for (int s = 0; s < SLOTS; s++) begin
      entry_matched = entry_matched | (head_match[s] & {ENTRIES{head_valid[s]}});
    end
    for (int l = 0; l < LANES; l++) begin
      entry_matched = entry_matched | (next_match[l] & {ENTRIES{lane_next_valid[l]}});
    end
  end

  assign victim_candidates = ~entry_locked & ~entry_matched;
  assign victim_found      = |(victim_onehot & victim_candidates);

  // The victim is chosen a cycle ahead from the candidates of that cycle and
  // checked against the current ones, which keeps the choice off the path
  // from lookup to the bank commands. The entry granted now is left out of
  // the next choice.
  entry_index_t victim_keep;
  entry_index_t victim_move;
  logic         victim_keep_found;
  logic         victim_move_found;

  function automatic entry_index_t victim_choice (input logic [ENTRIES-1:0] candidates,
                                                  input logic [ENTRIES-1:0] valid,
                                                  input logic [ENTRIES-1:0] dirty,
                                                  input entry_index_t       pointer);
    entry_index_t choice;
    if (|(candidates & ~valid)) begin
      choice = first_index(candidates & ~valid);
    end else if (|(candidates & ~dirty)) begin
      choice = first_from(candidates & ~dirty, pointer);
    end else begin
      choice = first_from(candidates, pointer);
    end
    return choice;
  endfunction

  assign victim_keep       = victim_choice(victim_candidates, entry_valid, entry_dirty, victim_pointer);
  assign victim_move       = victim_choice(victim_candidates & ~victim_onehot, entry_valid, entry_dirty, victim_pointer);
  assign victim_keep_found = |victim_candidates;
  assign victim_move_found = |(victim_candidates & ~victim_onehot);

  always_ff @(posedge clk) begin
    if (reset) begin
      victim        <= '0;
      victim_onehot <= '0;
    end else if (miss_allocate) begin
      victim        <= victim_move;
      victim_onehot <= victim_move_found ? ENTRIES'(1) << victim_move : '0;
    end else begin
      victim        <= victim_keep;
      victim_onehot <= victim_keep_found ? ENTRIES'(1) << victim_keep : '0;
    end
  end

  // A bank held by a bypass write-back takes no read this cycle, and a dirty
  // victim waits, because the write-back and the eviction share the write
  // data bus.
  logic [SLOTS-1:0] miss_request;
  logic [LANES-1:0] look_ahead_request;
  logic [SLOTS-1:0] head_bank_free;
  logic [LANES-1:0] next_bank_free;
  logic             victim_ready;
  logic             victim_dirty;
  logic             miss_open;
  logic             miss_bypass;
  logic             miss_allocate;

  for (genvar s = 0; s < SLOTS; s++) begin : g_head_bank
    assign head_bank_free[s] = ~bank_put_valid | (head_queue[s][1:0] != bank_put_bank);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_next_bank
    assign next_bank_free[l] = ~bank_put_valid | (lane_next_queue[l][1:0] != bank_put_bank);
  end

  assign victim_dirty = entry_valid[victim] & entry_dirty[victim];
  assign victim_ready = victim_found & ~(bank_put_valid & victim_dirty);
  assign miss_open    = ~deferred_read & init_done;

  // Every miss waits while a misc op of its queue is in X0 to X3, since
  // a bypass op there has not yet written the bank. A READ, DISABLE or
  // reclaim takes an entry when it misses, and an early fill would hide
  // that write behind a stale copy.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      miss_request[l]       = head_miss[l] & victim_ready & head_bank_free[l] & ~misc_holds_strict[l] & miss_open;
      look_ahead_request[l] = next_miss[l] & victim_ready & next_bank_free[l] & ~misc_holds_next[l] & miss_open;
    end
    if (misc_need_vis) begin
      miss_request[MISC] = head_miss[MISC] & victim_ready & head_bank_free[MISC] & ~misc_holds_strict[MISC] & miss_open;
    end else begin
      miss_request[MISC] = misc_bypass_request & head_bank_free[MISC] & miss_open;
    end
  end

  always_comb begin
    miss_grant       = rotate_grant(miss_request, miss_turn);
    look_ahead_grant = '0;
    if (miss_grant == '0) begin
      look_ahead_grant[0] = look_ahead_request[0];
      look_ahead_grant[1] = look_ahead_request[1] & ~look_ahead_request[0];
    end
  end

  assign miss_fire        = |miss_grant | |look_ahead_grant;
  assign miss_bypass      = miss_grant[MISC] & ~misc_need_vis;
  assign miss_allocate    = miss_fire & ~miss_bypass;
  assign misc_bypass_pass = miss_bypass;

  // Grants are one-hot, so the queue is an AND-OR of the candidates
  always_comb begin
    miss_queue = '0;
    for (int s = 0; s < SLOTS; s++) begin
      miss_queue = miss_queue | (head_queue[s] & {QUEUE_WIDTH{miss_grant[s]}});
    end
    for (int l = 0; l < LANES; l++) begin
      miss_queue = miss_queue | (lane_next_queue[l] & {QUEUE_WIDTH{look_ahead_grant[l]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Context banks
  // ---------------------------------------------------------------------------

  logic [8:0]        init_row;
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [7:0]        bank_address [4];
  logic [127:0]      bank_write_data;
  entry_index_t      writeback_entry;
  logic [127:0]      bank_read_data [4];
  logic              writeback;
  logic [1:0]        writeback_bank;
  logic [1:0]        read_bank;
  logic [7:0]        read_row;
  entry_index_t      read_entry;
  logic              read_now;
  logic              read_bypass;
  logic              capture_is_bypass;

  assign writeback = miss_allocate & victim_dirty;
  assign writeback_bank = entry_queue[victim][1:0];

  // Zeroes every context row, all four banks at once
  always_ff @(posedge clk) begin
    if (reset) begin
      init_row  <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row  <= init_row + 9'd1;
      init_done <= init_row == 9'd256;
    end
  end

  // Bank commands are registered, one cycle after the miss is granted.
  // A write-back and a read in one bank take two cycles.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable   <= '0;
      bank_write    <= '0;
      deferred_read <= 1'b0;
      read_now      <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_enable[b] <= (~init_row[8] & ~init_done)
                        | (bank_put_issue & (bank_put_bank == 2'(b)))
                        | (writeback & (writeback_bank == 2'(b)))
                        | (miss_fire & ~(writeback & (writeback_bank == miss_queue[1:0])) & (miss_queue[1:0] == 2'(b)))
                        | (deferred_read & (read_bank == 2'(b)));
        bank_write[b]  <= (~init_row[8] & ~init_done) | (writeback & (writeback_bank == 2'(b)))
                        | (bank_put_issue & (bank_put_bank == 2'(b)));
      end
      deferred_read <= writeback & (writeback_bank == miss_queue[1:0]);
      read_now      <= (miss_fire & ~(writeback & (writeback_bank == miss_queue[1:0]))) | deferred_read;
    end
  end

  always_ff @(posedge clk) begin
    if (miss_fire) begin
      read_bank   <= miss_queue[1:0];
      read_row    <= miss_queue[9:2];
      read_entry  <= victim;
      read_bypass <= miss_bypass;
    end
    for (int b = 0; b < 4; b++) begin
      if (!init_done) begin
        bank_address[b] <= init_row[7:0];
      end else if (bank_put_issue && bank_put_bank == 2'(b)) begin
        bank_address[b] <= bank_put_row;
      end else if (writeback && writeback_bank == 2'(b)) begin
        bank_address[b] <= entry_queue[victim][9:2];
      end else if (miss_fire) begin
        bank_address[b] <= miss_queue[9:2];
      end else begin
        bank_address[b] <= read_row;
      end
    end
  end

  // The victim's word is stable until its fill, so the write data is taken
  // from the entry in the cycle of the bank write.
  always_ff @(posedge clk) begin
    if (miss_fire) begin
      writeback_entry <= victim;
    end
  end

  always_comb begin
    if (!init_done) begin
      bank_write_data = '0;
    end else if (bank_put_active) begin
      bank_write_data = bank_put_word;
    end else begin
      bank_write_data = entry_context[writeback_entry];
    end
  end

  // A deferred fill read keeps its bank, and the write-back waits behind it
  assign bank_put_issue = bank_put_valid & ~(deferred_read & (read_bank == bank_put_bank));

  // The held word stays until the bank has written it, so the next exit
  // loads the register only once it is empty.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_put_valid  <= 1'b0;
      bank_put_active <= 1'b0;
    end else begin
      bank_put_active <= bank_put_issue;
      if (misc_exit && x3_writes && x3_bypass) begin
        bank_put_valid <= 1'b1;
      end else if (bank_put_issue) begin
        bank_put_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (misc_exit && x3_writes && x3_bypass) begin
      bank_put_bank <= x3_op.queue[1:0];
      bank_put_row  <= x3_op.queue[9:2];
      bank_put_word <= x3_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= 1'b0;
    end else begin
      capture <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      capture_bank   <= read_bank;
      capture_entry  <= read_entry;
      capture_is_bypass <= read_bypass;
    end
  end

  assign capture_fill   = capture & ~capture_is_bypass;
  assign capture_bypass = capture & capture_is_bypass;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x128 u_bank (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_turn      <= '0;
      victim_pointer <= '0;
    end else if (miss_fire) begin
      miss_turn <= (miss_turn == 2'd2) ? 2'd0 : miss_turn + 2'd1;
      if (miss_allocate) begin
        victim_pointer <= victim + 1'b1;
      end
    end
  end

  // Fills and misc exits write whole words over one bus; a misc exit waits
  // for the cycle after a fill.
  context_t full_word;

  always_comb begin
    if (capture_fill) begin
      full_word = bank_read_data[capture_bank];
    end else begin
      full_word = x3_word;
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_usable
    assign entry_capturing[e] = capture_fill & (capture_entry == entry_index_t'(e));
  end

  assign entry_usable = entry_valid | entry_capturing;
  assign cache_full   = &(entry_service | entry_filling);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic       fill_here;
    logic       grant_here;
    logic       misc_here;
    logic       word_enable;
    logic       state_enable;
    logic       word_clk;
    logic       state_clk;
    context_t   word;
    logic [9:0] count;
    block_t     head;
    logic       error;
    mirror_t    mirror;
    logic [9:0] next_count;
    block_t     next_head;
    logic       next_error;
    mirror_t    next_mirror;

    assign fill_here  = capture_fill & (capture_entry == entry_index_t'(e));
    assign grant_here = miss_allocate & victim_onehot[e];
    assign misc_here  = misc_exit & x3_writes & ~x3_bypass & x3_lock[e];

    // Fields that only whole-word writes change
    assign word_enable = fill_here | misc_here;

    clock_gate u_word_gate (
      .clk       (clk),
      .enable    (word_enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= full_word;
    end

    // Fields that lane ops change as well
    always_comb begin
      next_count  = count;
      next_head   = head;
      next_error  = error;
      next_mirror = mirror;
      for (int l = 0; l < LANES; l++) begin
        if (w_writes[l] && w_lock[l][e]) begin
          next_count = w_count_after[l];
          next_head  = w_head_after[l];
          next_error = w_error_after[l];
        end
        if (p2_mirror_write[l] && p2_lock[l][e]) begin
          next_mirror = p2_mirror[l];
        end
      end
      if (word_enable) begin
        next_count  = full_word.count;
        next_head   = full_word.head;
        next_error  = full_word.error;
        next_mirror = mirror_t'(full_word.reserved);
      end
    end

    assign state_enable = word_enable
                        | (w_writes[0] & w_lock[0][e])
                        | (w_writes[1] & w_lock[1][e])
                        | (p2_mirror_write[0] & p2_lock[0][e])
                        | (p2_mirror_write[1] & p2_lock[1][e]);

    clock_gate u_state_gate (
      .clk       (clk),
      .enable    (state_enable),
      .scan_en   (scan_en),
      .gated_clk (state_clk)
    );

    always_ff @(posedge state_clk) begin
      count  <= next_count;
      head   <= next_head;
      error  <= next_error;
      mirror <= next_mirror;
    end

    always_comb begin
      entry_context[e]          = word;
      entry_context[e].count    = count;
      entry_context[e].head     = head;
      entry_context[e].error    = error;
      entry_context[e].reserved = mirror;
    end

    assign entry_producer[e] = word.producer;
    assign entry_fetch[e]    = word.fetch;
    assign entry_count[e]    = count;
    assign entry_head[e]     = head;
    assign entry_tail[e]     = word.tail;
    assign entry_lowwater[e] = word.lowwater;
    assign entry_log2size[e] = word.log2size;
    assign entry_enable[e]   = word.enable;
    assign entry_error[e]    = error;
    assign entry_mirror[e]   = mirror;

    always_ff @(posedge clk) begin
      if (grant_here) begin
        entry_queue[e] <= miss_queue;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[e]      <= 1'b0;
        entry_filling[e]    <= 1'b0;
        entry_dirty[e]      <= 1'b0;
        entry_service[e]    <= 1'b0;
        entry_lane[e]       <= 1'b0;
        entry_completion[e] <= 1'b0;
        entry_picked[e]     <= 1'b0;
      end else if (grant_here) begin
        entry_valid[e]      <= 1'b0;
        entry_filling[e]    <= 1'b1;
        entry_dirty[e]      <= 1'b0;
        entry_completion[e] <= 1'b0;
        entry_picked[e]     <= 1'b0;
      end else if (fill_here) begin
        entry_valid[e]   <= 1'b1;
        entry_filling[e] <= 1'b0;
      end else begin
        if (state_enable) begin
          entry_dirty[e] <= 1'b1;
        end
        for (int l = 0; l < LANES; l++) begin
          if (w_advance[l] && w_lock[l][e]) begin
            if (w_load_ok[l]) begin
              entry_service[e] <= 1'b1;
              entry_lane[e]    <= 1'(l);
            end else if (w_op[l].is_release && entry_service[e] && entry_lane[e] == 1'(l)) begin
              // Keep the mark after an error or DISABLE until a release
              // without keep_service. The chainer may already have sent
              // packets of the merged pick, and their release must still
              // find the queue in service.
              entry_service[e] <= w_service_kept[l];
            end
          end
        end
        if (misc_exit && !x3_bypass && x3_op.kind == MISC_COMPLETE && x3_op.packet && x3_lock[e]) begin
          entry_completion[e] <= 1'b1;
        end else if ((w_advance[0] & (w_load_ok[0] | w_service_after[0]) & w_lock[0][e])
                     || (w_advance[1] & (w_load_ok[1] | w_service_after[1]) & w_lock[1][e])) begin
          entry_completion[e] <= 1'b0;
        end
        if ((p2_done[0] & p2_picked[0] & p2_lock[0][e])
            || (p2_done[1] & p2_picked[1] & p2_lock[1][e])) begin
          entry_picked[e] <= 1'b1;
        end else if (sweep_clear && entry_queue[e][9:5] == sweep_clear_word) begin
          entry_picked[e] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e]) begin
          assert (entry_count[e] <= 10'(MAX_OWNED))
            else $error("context_pipe: queue %0d owns more than %0d descriptors", entry_queue[e], MAX_OWNED);
        end
        for (int f = e + 1; f < ENTRIES; f++) begin
          assert (!(entry_present[e] && entry_present[f] && entry_queue[e] == entry_queue[f]))
            else $error("context_pipe: queue %0d cached twice", entry_queue[e]);
        end
      end
      for (int l = 0; l < LANES; l++) begin
        assert ((!w_valid[l] || w_lock[l] == ENTRIES'(1) << w_entry[l])
                && (!p1_valid[l] || p1_lock[l] == ENTRIES'(1) << p1_entry[l])
                && (!p2_valid[l] || p2_lock[l] == ENTRIES'(1) << p2_entry[l]))
          else $error("context_pipe: lane %0d entry lock differs from its entry", l);
      end
      assert ((!x1_valid || x1_lock == ENTRIES'(1) << x1_entry) && (!x2_valid || x2_lock == ENTRIES'(1) << x2_entry)
              && (!x3_valid || x3_lock == ENTRIES'(1) << x3_entry))
        else $error("context_pipe: misc entry lock differs from its entry");
      if (miss_allocate) begin
        assert (!entry_locked[victim] && !entry_matched[victim] && $onehot(victim_onehot))
          else $error("context_pipe: queue %0d evicted while locked or looked up", entry_queue[victim]);
      end
      if (miss_fire) begin
        assert (!(x0_valid && x0_op.queue == miss_queue) && !(x1_valid && x1_bypass && x1_op.queue == miss_queue) && !(x2_valid && x2_bypass && x2_op.queue == miss_queue)
                && !(x3_valid && x3_bypass && x3_op.queue == miss_queue)
                && !(bank_put_valid && {bank_put_row, bank_put_bank} == miss_queue))
          else $error("context_pipe: bank read of queue %0d before its bypass update is written", miss_queue);
      end
      if (misc_exit && x3_bypass && x3_writes) begin
        for (int e = 0; e < ENTRIES; e++) begin
          assert (!(entry_present[e] && entry_queue[e] == x3_op.queue))
            else $error("context_pipe: bypass update of queue %0d, which is cached", x3_op.queue);
        end
      end
      if (capture_bypass) begin
        assert ((x1_valid && x1_wait) || (x0_valid && x0_wait))
          else $error("context_pipe: bank word of a bypass op with no op waiting for it");
      end
      if (bank_write != 4'd0 && init_done) begin
        assert (!(read_now && bank_write[read_bank]))
          else $error("context_pipe: write-back and fill read in one bank in one cycle");
      end
      if (take_valid) begin
        assert (4'(take_count) <= ready_count)
          else $error("context_pipe: take of %0d beyond %0d ready blocks", take_count, ready_count);
      end
      for (int l = 0; l < LANES; l++) begin
        if (w_valid[l] && w_op[l].is_release && w_op[l].request.released != 7'd0) begin
          assert (entry_service[w_entry[l]] && entry_lane[w_entry[l]] == 1'(l))
            else $error("context_pipe: release of queue %0d not in service on lane %0d", w_op[l].request.queue, l);
          assert (10'(w_op[l].request.released) <= entry_count[w_entry[l]])
            else $error("context_pipe: release beyond the count of queue %0d", w_op[l].request.queue);
        end
      end
      if (visibility_valid) begin
        assert (vis_read != vis_write)
          else $error("context_pipe: visibility answer without a query");
      end
      if (x3_issue) begin
        assert (x3_beats <= 3'd4 && x3_length != 5'd0)
          else $error("context_pipe: read of %0d descriptors over %0d blocks", x3_length, x3_beats);
      end
    end
  end

endmodule
