// ============================================================================
// chainer.sv : pick service, link walk and lane output
// ============================================================================

module chainer
  import tdf_pkg::*;
#(
  parameter int LANE         = 0,
  parameter int HELD         = 8,
  parameter int OUTPUT_DEPTH = 9
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Scheduler picks
  input  logic                  pick_valid,
  input  logic                  pick_ready,
  input  queue_t                pick_queue,
  input  logic                  pick_port,
  input  logic [1:0]            pick_packets,
  output logic                  pick_space,

  // Context pipe
  output logic                  load_valid,
  input  logic                  load_ready,
  output load_request_t         load_request,
  input  logic                  load_response_valid,
  input  load_response_t        load_response,
  output logic                  release_valid,
  input  logic                  release_ready,
  output release_t              release_request,
  output logic [HELD-1:0]       held_valid,
  output queue_t [HELD-1:0]     held_queue,

  // Link walk
  output logic                  walk_valid,
  input  logic                  walk_ready,
  output block_t                walk_block,
  input  logic                  walk_response_valid,
  input  link_t                 walk_response,

  // Pool reads
  output logic [1:0]            request_valid,
  output pool_request_t [1:0]   request,
  input  logic [1:0]            request_taken,
  input  logic                  out_valid,
  input  logic                  out_early,
  input  logic [127:0]          out_descriptor,
  input  descriptor_tag_t       out_tag,

  // Descriptor lane
  output logic                  lane_valid,
  input  logic                  lane_ready,
  output logic [127:0]          lane_desc,
  output queue_t                lane_queue,
  output logic                  lane_sop,
  output logic                  lane_eop
);

  // ===========================================================================
  // Sizes and types
  // ===========================================================================

  localparam int SLOT_WIDTH   = $clog2(HELD);
  localparam int ENTRIES      = 3;
  localparam int PINNED       = 4;
  localparam int RECORDS      = 3;
  localparam int SEGMENTS     = 8;
  localparam int RELEASES     = 3;
  localparam int OUTPUT_WIDTH = $clog2(OUTPUT_DEPTH);
  localparam int CREDIT_WIDTH = $clog2(OUTPUT_DEPTH + 1);

  typedef logic [SLOT_WIDTH:0] slot_pointer_t;
  typedef logic [1:0]          ring_t;

  typedef enum logic [2:0] {
    ENTRY_LOAD      = 3'd0,
    ENTRY_LOADING   = 3'd1,
    ENTRY_WALK_HEAD = 3'd2,
    ENTRY_WAIT_HEAD = 3'd3,
    ENTRY_WALK_NEXT = 3'd4,
    ENTRY_WAIT_NEXT = 3'd5,
    ENTRY_READY     = 3'd6,
    ENTRY_YIELD     = 3'd7
  } entry_state_t;

  // Loaded context of a pick waiting for its service
  typedef struct packed {
    index_t     consumed;
    index_t     ahead;
    block_t     head;
    block_t     tail;
    logic       ok;
    logic       has_data;
    logic [5:0] distance;
    logic       head_next_trusted;
  } loaded_t;

  // Link word as walked, with the slots and next pointer it can vouch for
  typedef struct packed {
    block_t      block;
    logic [13:0] base;
    logic [3:0]  eop;
    logic [3:0]  trusted;
    block_t      next;
    logic        next_trusted;
  } record_t;

  typedef struct packed {
    logic        live;
    logic        chain;
    logic        replace;
    logic        second;
    ring_t       entry;
    block_t      block;
    logic [13:0] base;
    logic [3:0]  trusted;
    logic        next_trusted;
  } walk_tag_t;

  // Run of descriptors in one block, with sop and eop only at its ends
  typedef struct packed {
    queue_t     queue_number;
    block_t     block;
    logic [1:0] first;
    logic [1:0] last;
    logic       sop;
    logic       eop;
  } segment_t;

  typedef struct packed {
    release_t   content;
    logic [7:0] target;
    logic       yield;
    ring_t      entry;
  } release_entry_t;

  typedef struct packed {
    logic [127:0] descriptor;
    queue_t       queue_number;
    logic         sop;
  } lane_entry_t;

  // Slots below the visible index, by its distance from the block start
  function automatic logic [3:0] trusted_slots(logic [5:0] distance);
    for (int slot = 0; slot < 4; slot++) begin
      trusted_slots[slot] = distance > 6'(slot);
    end
  endfunction

  // Index step for queues of three entries
  function automatic ring_t ring_add(ring_t index, ring_t amount);
    logic [2:0] sum;
    sum = 3'(index) + 3'(amount);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : 2'(sum);
  endfunction

  // Forward declarations
  logic                   finish;
  logic                   merge;
  logic                   activate;
  logic                   release_accept;
  logic                   release_space;
  logic                   yield_done;
  release_entry_t         release_next;
  logic [1:0]             release_count;
  walk_tag_t              walk_tag_next;
  walk_tag_t              walk_tag_head;
  logic                   walk_push;
  logic                   prefetch_push;
  logic                   direct_push;
  logic                   start_waits_second;
  logic [ENTRIES-1:0]     head_fill;
  logic [ENTRIES-1:0]     second_fill;

  // ===========================================================================
  // Pick input register
  // ===========================================================================

  logic       pick_in_valid;
  queue_t     pick_in_queue;
  logic [1:0] pick_in_packets;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_in_valid <= 1'b0;
    end else begin
      pick_in_valid <= pick_valid & pick_ready & (pick_port == LANE[0]);
    end
  end

  always_ff @(posedge clk) begin
    pick_in_queue   <= pick_queue;
    pick_in_packets <= pick_packets;
  end

  // ===========================================================================
  // Pick slots
  // ===========================================================================

  logic [HELD-1:0]        slot_valid;
  queue_t [HELD-1:0]      slot_queue;
  logic [HELD-1:0][1:0]   slot_packets;
  logic [HELD-1:0]        slot_merge;

  slot_pointer_t          write_pointer;
  slot_pointer_t          load_pointer;
  slot_pointer_t          active_pointer;
  slot_pointer_t          release_pointer;
  slot_pointer_t          next_pointer;
  logic [SLOT_WIDTH-1:0]  write_slot;
  logic [SLOT_WIDTH-1:0]  load_slot;
  logic [SLOT_WIDTH-1:0]  release_slot;
  logic [SLOT_WIDTH-1:0]  next_slot;
  logic [SLOT_WIDTH:0]    occupancy;
  logic                   load_mark_merge;
  logic                   load_allocate;

  assign write_slot   = write_pointer[SLOT_WIDTH-1:0];
  assign load_slot    = load_pointer[SLOT_WIDTH-1:0];
  assign release_slot = release_pointer[SLOT_WIDTH-1:0];
  assign next_pointer = active_pointer + 1'b1;
  assign next_slot    = next_pointer[SLOT_WIDTH-1:0];
  assign occupancy    = write_pointer - release_pointer;

  // Two picks can still arrive after pick_space falls
  assign pick_space = (occupancy + (SLOT_WIDTH+1)'(pick_in_valid)) <= (SLOT_WIDTH+1)'(HELD - 2);

  assign held_valid = slot_valid;
  assign held_queue = slot_queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer   <= '0;
      release_pointer <= '0;
      slot_valid      <= '0;
    end else begin
      if (pick_in_valid) begin
        write_pointer          <= write_pointer + 1'b1;
        slot_valid[write_slot] <= 1'b1;
      end
      if (release_accept && !release_next.yield) begin
        release_pointer          <= release_pointer + 1'b1;
        slot_valid[release_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_mark_merge || load_allocate) begin
      slot_merge[load_slot] <= load_mark_merge;
    end
  end

  for (genvar slot = 0; slot < HELD; slot++) begin : g_slot
    logic       slot_clk;
    queue_t     picked_queue;
    logic [1:0] picked_packets;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (pick_in_valid & (write_slot == SLOT_WIDTH'(slot))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      picked_queue   <= pick_in_queue;
      picked_packets <= pick_in_packets;
    end

    assign slot_queue[slot]   = picked_queue;
    assign slot_packets[slot] = picked_packets;
  end

  // ===========================================================================
  // Loads
  // ===========================================================================

  // Picks are taken in order. A pick that follows an open pick of its own
  // queue continues that service. A pick whose queue is held by any other
  // older pick waits for that pick's release.
  logic [HELD-1:0]        older;
  logic [HELD-1:0]        same_queue;
  logic                   older_same;
  logic                   previous_same;
  logic                   previous_open;
  logic [SLOT_WIDTH-1:0]  previous_slot;
  logic [SLOT_WIDTH:0]    window;
  logic                   load_waiting;

  assign window        = load_pointer - release_pointer;
  assign previous_slot = load_slot - 1'b1;
  assign load_waiting  = load_pointer != write_pointer;

  for (genvar slot = 0; slot < HELD; slot++) begin : g_older
    logic [SLOT_WIDTH-1:0] distance;

    assign distance         = SLOT_WIDTH'(slot) - release_slot;
    assign older[slot]      = (SLOT_WIDTH+1)'(distance) < window;
    assign same_queue[slot] = slot_queue[slot] == slot_queue[load_slot];
  end

  assign older_same    = |(older & same_queue);
  assign previous_same = older[previous_slot] & same_queue[previous_slot];
  assign previous_open = load_pointer != active_pointer;

  // Loaded contexts, in pick order. At most PINNED queues of a lane are
  // loaded and not yet released, so that both lanes together never fill the
  // context cache with queues in service.
  entry_state_t [ENTRIES-1:0]  entry_state;
  queue_t [ENTRIES-1:0]        entry_queue;
  loaded_t [ENTRIES-1:0]       entry_loaded;
  logic [ENTRIES-1:0][3:0]     entry_head_eop;
  block_t [ENTRIES-1:0]        entry_head_next;
  logic [ENTRIES-1:0][3:0]     entry_second_eop;
  block_t [ENTRIES-1:0]        entry_second_next;
  ring_t                       entry_write;
  ring_t                       entry_read;
  logic [1:0]                  entry_count;
  logic [ENTRIES-1:0]          entry_match;
  logic [2:0]                  pinned;
  ring_t                       load_entry;
  logic                        load_found;
  logic                        load_accept;
  logic                        load_retry;
  logic [ENTRIES-1:0]          entry_retried;
  logic [ENTRIES-1:0]          entry_behind;
  logic                        older_waiting;
  logic [ENTRIES-1:0]          yield_wanted;
  ring_t                       yield_entry;
  logic                        yield_push;
  index_t                      response_consumed;
  index_t                      response_ahead;
  logic [5:0]                  response_distance;
  logic                        response_has_data;

  assign load_mark_merge = load_waiting & older_same & previous_same & previous_open;
  assign load_allocate   = load_waiting & ~older_same & (entry_count != 2'(ENTRIES));

  always_comb begin
    load_found = 1'b0;
    load_entry = entry_read;
    for (int offset = ENTRIES - 1; offset >= 0; offset--) begin
      if (2'(offset) < entry_count && entry_state[ring_add(entry_read, 2'(offset))] == ENTRY_LOAD) begin
        load_found = 1'b1;
        load_entry = ring_add(entry_read, 2'(offset));
      end
    end
  end

  // Loaded queues stay a prefix of the lane's pick order, which keeps the
  // two lanes out of a cycle of picks waiting for each other's queues. Loads
  // behind a retried load wait for its answer, and a queue loaded behind one
  // is handed back with an empty release.
  always_comb begin
    entry_behind  = '0;
    older_waiting = 1'b0;
    for (int offset = 0; offset < ENTRIES; offset++) begin
      if (2'(offset) < entry_count) begin
        entry_behind[ring_add(entry_read, 2'(offset))] = older_waiting;
        older_waiting = older_waiting | entry_retried[ring_add(entry_read, 2'(offset))]
                      | (entry_state[ring_add(entry_read, 2'(offset))] == ENTRY_LOAD)
                      | (entry_state[ring_add(entry_read, 2'(offset))] == ENTRY_YIELD);
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_yield
    assign yield_wanted[entry] = entry_behind[entry] & entry_loaded[entry].ok
                               & ((entry_state[entry] == ENTRY_WALK_HEAD)
                                 | (entry_state[entry] == ENTRY_WALK_NEXT)
                                 | (entry_state[entry] == ENTRY_READY));
  end

  assign yield_entry = yield_wanted[0] ? 2'd0 : yield_wanted[1] ? 2'd1 : 2'd2;
  assign yield_push  = |yield_wanted & ~finish & release_space;

  assign load_valid           = load_found & ~entry_behind[load_entry] & (pinned < 3'(PINNED));
  assign load_request.queue   = entry_queue[load_entry];
  assign load_request.packets = '0;
  assign load_accept          = load_valid & load_ready;
  assign load_retry           = |entry_match & (load_response.status == LOAD_RETRY);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_match
    assign entry_match[entry] = load_response_valid & (entry_state[entry] == ENTRY_LOADING)
                              & (entry_queue[entry] == load_response.queue);
  end

  assign response_consumed = load_response.fetch - index_t'(load_response.count);
  assign response_ahead    = load_response.visible - response_consumed;
  assign response_distance = (|response_ahead[15:5] ? 6'd31 : {1'b0, response_ahead[4:0]})
                           + 6'(response_consumed[1:0]);
  assign response_has_data = (load_response.status == LOAD_OK) & (response_ahead != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      load_pointer <= '0;
      entry_write  <= '0;
      entry_read   <= '0;
      entry_count  <= '0;
      pinned       <= '0;
    end else begin
      if (load_mark_merge || load_allocate) begin
        load_pointer <= load_pointer + 1'b1;
      end
      if (load_allocate) begin
        entry_write <= ring_add(entry_write, 2'd1);
      end
      if (activate) begin
        entry_read <= ring_add(entry_read, 2'd1);
      end
      entry_count <= entry_count + 2'(load_allocate) - 2'(activate);
      pinned      <= pinned + 3'(load_accept) - 3'(load_retry)
                   - 3'(release_accept & !release_request.keep_service);
    end
  end

  // Context, head link word and second link word
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic       loaded_clk;
    logic       head_clk;
    logic       second_clk;
    loaded_t    loaded;
    logic [3:0] head_eop;
    block_t     head_next;
    logic [3:0] second_eop;
    block_t     second_next;
    logic       second_wanted;

    assign second_wanted = loaded.head_next_trusted & (loaded.distance > 6'd4);

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_state[entry] <= ENTRY_LOAD;
      end else if (load_allocate && entry_write == 2'(entry)) begin
        entry_state[entry] <= ENTRY_LOAD;
      end else if (load_accept && load_entry == 2'(entry)) begin
        entry_state[entry] <= ENTRY_LOADING;
      end else if (entry_match[entry]) begin
        if (load_response.status == LOAD_RETRY) begin
          entry_state[entry] <= ENTRY_LOAD;
        end else if (response_has_data) begin
          entry_state[entry] <= direct_push ? ENTRY_WAIT_HEAD : ENTRY_WALK_HEAD;
        end else begin
          entry_state[entry] <= ENTRY_READY;
        end
      end else if (yield_push && yield_entry == 2'(entry)) begin
        entry_state[entry] <= ENTRY_YIELD;
      end else if (yield_done && release_next.entry == 2'(entry)) begin
        entry_state[entry] <= ENTRY_LOAD;
      end else if (prefetch_push && walk_tag_next.entry == 2'(entry)) begin
        entry_state[entry] <= walk_tag_next.second ? ENTRY_WAIT_NEXT : ENTRY_WAIT_HEAD;
      end else if (head_fill[entry]) begin
        entry_state[entry] <= second_wanted ? ENTRY_WALK_NEXT : ENTRY_READY;
      end else if (second_fill[entry]) begin
        entry_state[entry] <= ENTRY_READY;
      end
    end

    always_ff @(posedge clk) begin
      if (load_allocate && entry_write == 2'(entry)) begin
        entry_queue[entry] <= slot_queue[load_slot];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_retried[entry] <= 1'b0;
      end else if (load_allocate && entry_write == 2'(entry)) begin
        entry_retried[entry] <= 1'b0;
      end else if (entry_match[entry]) begin
        entry_retried[entry] <= load_response.status == LOAD_RETRY;
      end
    end

    clock_gate u_loaded_gate (
      .clk       (clk),
      .enable    (entry_match[entry]),
      .scan_en   (scan_en),
      .gated_clk (loaded_clk)
    );

    always_ff @(posedge loaded_clk) begin
      loaded.consumed          <= response_consumed;
      loaded.ahead             <= response_ahead;
      loaded.head              <= load_response.head;
      loaded.tail              <= load_response.tail;
      loaded.ok                <= load_response.status == LOAD_OK;
      loaded.has_data          <= response_has_data;
      loaded.distance          <= response_distance;
      loaded.head_next_trusted <= load_response.head != load_response.tail;
    end

    clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_fill[entry]),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_eop  <= walk_response.eop;
      head_next <= walk_response.next;
    end

    clock_gate u_second_gate (
      .clk       (clk),
      .enable    (second_fill[entry]),
      .scan_en   (scan_en),
      .gated_clk (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_eop  <= walk_response.eop;
      second_next <= walk_response.next;
    end

    assign entry_loaded[entry]      = loaded;
    assign entry_head_eop[entry]    = head_eop;
    assign entry_head_next[entry]   = head_next;
    assign entry_second_eop[entry]  = second_eop;
    assign entry_second_next[entry] = second_next;
  end

  // ===========================================================================
  // Service state
  // ===========================================================================

  logic           service_busy;
  queue_t         service_queue;
  index_t         position;
  index_t         ahead;
  block_t         tail;
  logic           service_ok;
  logic           broken;
  logic [1:0]     packets_left;
  logic [4:0]     open_length;
  logic           open_written;
  logic [1:0]     segment_start;
  logic [2:0]     refresh_pending;
  block_t         previous_block;
  logic [6:0]     release_low;
  block_t         release_head;
  logic           release_head_known;
  logic [6:0]     commit_low;
  block_t         commit_block;
  block_t         commit_next;
  logic           commit_next_trusted;
  block_t         last_full;
  logic [7:0]     commit_total;

  // Walked link words of the service, front first
  record_t [RECORDS-1:0] records;
  ring_t                 record_read;
  logic [1:0]            record_count;
  ring_t                 last_index;
  record_t               front;
  block_t                last_block;
  logic [13:0]           last_base;
  block_t                last_next;
  logic                  last_next_trusted;
  logic                  front_valid;

  assign last_index  = ring_add(record_read, record_count - 2'd1);
  assign front       = records[record_read];
  assign last_block        = records[last_index].block;
  assign last_base         = records[last_index].base;
  assign last_next         = records[last_index].next;
  assign last_next_trusted = records[last_index].next_trusted;
  assign front_valid = record_count != 2'd0;

  // ===========================================================================
  // Scan of the front block
  // ===========================================================================

  index_t     refresh_ahead;
  index_t     ahead_base;
  index_t     ahead_stepped;
  logic       ahead_zero;
  logic       ahead_wide;
  logic [5:0] ahead_clipped;
  logic       at_end;
  logic [1:0] start_slot;
  logic [5:0] front_distance;
  logic [5:0] last_distance;
  logic [3:0] in_range;
  logic [3:0] eop_hit;
  logic       eop_found;
  logic [1:0] eop_slot;
  logic       range_full;
  logic [2:0] step_count;
  logic [5:0] packet_total;
  logic       packet_error;
  logic       error_now;
  logic       scan_ready;
  logic       need_rewalk;
  logic       write_needed;
  logic       segment_space;
  logic       step;
  logic       step_commit;
  logic       step_tentative;
  logic       last_packet;
  logic       finish_wanted;
  logic       pop_front;
  logic       reaches_end;
  logic       ready_seen;
  logic       hint_hold;
  logic       chain_answered;
  logic       refresh;
  logic       resync;

  assign ahead_zero    = ahead == '0;
  assign ahead_wide    = |ahead[15:2];
  assign ahead_clipped = |ahead[15:5] ? 6'd31 : {1'b0, ahead[4:0]};
  assign at_end        = position[15:2] != front.base;
  assign start_slot    = position[1:0];

  // Distances to the visible index
  assign front_distance = ahead_clipped + (at_end ? 6'd4 : 6'(start_slot));
  assign last_distance  = front_distance - {2'd0, 2'(record_count - 2'd1), 2'b00};

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      in_range[slot] = (2'(slot) >= start_slot)
                     & (ahead_wide | (2'(slot - int'(start_slot)) < ahead[1:0]));
    end
  end

  assign eop_hit     = in_range & front.eop;
  assign need_rewalk = service_busy & service_ok & front_valid & ~at_end & ~ahead_zero
                     & |(in_range & ~front.trusted);

  always_comb begin
    eop_found = 1'b0;
    eop_slot  = 2'd3;
    for (int slot = 3; slot >= 0; slot--) begin
      if (eop_hit[slot]) begin
        eop_found = 1'b1;
        eop_slot  = 2'(slot);
      end
    end
  end

  assign range_full = in_range[3];

  always_comb begin
    if (eop_found) begin
      step_count = 3'(eop_slot - start_slot) + 3'd1;
    end else if (range_full) begin
      step_count = 3'd4 - 3'(start_slot);
    end else begin
      step_count = 3'(ahead[1:0]);
    end
  end

  // Sixteen visible descriptors without an end of packet are an error
  assign packet_total = 6'(open_length) + 6'(step_count);
  assign packet_error = eop_found ? (packet_total > 6'd16) : (packet_total >= 6'd16);

  assign scan_ready    = service_busy & service_ok & front_valid & ~at_end & ~ahead_zero
                       & ~need_rewalk;
  assign error_now     = scan_ready & packet_error;
  assign write_needed  = eop_found | range_full;
  assign last_packet   = packets_left == 2'd0;
  // Continuation by the next pick
  assign merge         = slot_valid[next_slot]
                       & ((load_pointer != next_pointer) ? slot_merge[next_slot] : load_mark_merge);
  assign release_space = release_count != 2'(RELEASES);

  // A pick finishes after its last packet, at the visible index, on an
  // error, or at once when the queue is stopped. A service that ends must
  // first collect every refresh it asked for.
  always_comb begin
    finish_wanted = 1'b0;
    if (service_busy) begin
      if (!service_ok) begin
        finish_wanted = 1'b1;
      end else if (error_now || (scan_ready && eop_found && last_packet && segment_space && !hint_hold)) begin
        finish_wanted = 1'b1;
      end else if (ahead_zero && refresh_pending == 3'd0) begin
        finish_wanted = 1'b1;
      end
    end
  end

  // Short picks can merge faster than their refreshes return, so a merge
  // waits while the refresh count is at its limit
  assign finish = finish_wanted & release_space
                & ((merge & (refresh_pending != 3'd7)) | (refresh_pending == 3'd0));

  always_comb begin
    step = 1'b0;
    if (scan_ready && !packet_error) begin
      step = ~write_needed | segment_space;
      if (eop_found && last_packet) begin
        step = segment_space & finish;
      end
    end
  end

  assign step_commit    = step & eop_found;
  assign step_tentative = step & ~eop_found & range_full;
  assign reaches_end    = step & (eop_found ? (eop_slot == 2'd3) : range_full);
  assign pop_front      = (at_end | reaches_end) & (record_count >= 2'd2);

  // A further complete packet: a second end of packet in range in the front
  // block, or a trusted one in a walked link word behind it
  logic [RECORDS-1:0] record_eop;
  logic               front_more;
  logic               behind_eop;

  for (genvar index = 0; index < RECORDS; index++) begin : g_record_eop
    assign record_eop[index] = |(records[index].eop & records[index].trusted);
  end

  assign front_more = (eop_hit[0] & |eop_hit[3:1]) | (eop_hit[1] & |eop_hit[3:2]) | (eop_hit[2] & eop_hit[3]);
  assign behind_eop = (record_count >= 2'd2) & record_eop[ring_add(record_read, 2'd1)]
                    | (record_count == 2'd3) & record_eop[ring_add(record_read, 2'd2)];
  assign ready_seen = front_more | behind_eop;

  // ===========================================================================
  // Release bookkeeping
  // ===========================================================================

  // Released and freed counts need only the low bits of the indices
  logic [6:0] commit_low_next;
  block_t     commit_block_next;
  block_t     commit_next_next;
  logic       commit_trusted_next;
  block_t     last_full_next;
  logic [6:0] released;
  logic [4:0] freed;
  logic       boundary;
  block_t     new_head;
  logic       head_reread;
  release_t   finished;

  always_comb begin
    commit_low_next     = commit_low;
    commit_block_next   = commit_block;
    commit_next_next    = commit_next;
    commit_trusted_next = commit_next_trusted;
    last_full_next      = last_full;
    if (step_commit) begin
      commit_low_next     = position[6:0] + 7'(step_count);
      commit_block_next   = front.block;
      commit_next_next    = front.next;
      commit_trusted_next = front.next_trusted;
      last_full_next      = (eop_slot == 2'd3) ? front.block : previous_block;
    end
  end

  assign released    = commit_low_next - release_low;
  assign freed       = commit_low_next[6:2] - release_low[6:2];
  assign boundary    = commit_low_next[1:0] == 2'd0;
  assign new_head    = (released == '0) ? release_head
                     : boundary ? commit_next_next : commit_block_next;
  assign head_reread = (released != '0) & boundary & ~commit_trusted_next;

  always_comb begin
    finished.queue         = service_queue;
    finished.released      = released;
    finished.new_head      = new_head;
    finished.head_reread   = head_reread;
    finished.free_valid    = freed != '0;
    finished.free_first    = release_head;
    finished.free_last     = last_full_next;
    finished.free_blocks   = freed;
    finished.packet_error  = error_now;
    finished.claim_reserve = (released == '0) & service_ok & ~error_now;
    finished.ready_packet  = step_commit & ready_seen;
    finished.keep_service  = merge;
    finished.hand_back     = 1'b0;
  end

  // ===========================================================================
  // Service registers
  // ===========================================================================

  slot_pointer_t candidate_pointer;
  loaded_t       starting;
  record_t       start_head;
  record_t       start_second;
  logic          start_has_second;

  // Start of the next pick
  assign candidate_pointer = service_busy ? next_pointer : active_pointer;
  assign starting          = entry_loaded[entry_read];
  // A pick may start before the walk of its second block returns. That walk
  // then joins the chain, except in the cycle its answer arrives.
  assign activate          = (~service_busy | (finish & ~merge)) & (candidate_pointer != load_pointer)
                           & (entry_count != 2'd0) & ~second_fill[entry_read]
                           & ((entry_state[entry_read] == ENTRY_READY)
                             | (entry_state[entry_read] == ENTRY_WALK_NEXT)
                             | (entry_state[entry_read] == ENTRY_WAIT_NEXT));
  assign start_waits_second = entry_state[entry_read] == ENTRY_WAIT_NEXT;

  assign start_head.block          = starting.head;
  assign start_head.base           = starting.consumed[15:2];
  assign start_head.eop            = entry_head_eop[entry_read];
  assign start_head.trusted        = trusted_slots(starting.distance);
  assign start_head.next           = entry_head_next[entry_read];
  assign start_head.next_trusted   = starting.head_next_trusted;
  assign start_second.block        = entry_head_next[entry_read];
  assign start_second.base         = starting.consumed[15:2] + 14'd1;
  assign start_second.eop          = entry_second_eop[entry_read];
  assign start_second.trusted      = trusted_slots(starting.distance - 6'd4);
  assign start_second.next         = entry_second_next[entry_read];
  assign start_second.next_trusted = entry_head_next[entry_read] != starting.tail;
  assign start_has_second          = (entry_state[entry_read] == ENTRY_READY)
                                   & starting.head_next_trusted & (starting.distance > 6'd4);

  assign refresh = load_response_valid & ~|entry_match & (refresh_pending != 3'd0);
  assign resync  = refresh & ahead_zero & (load_response.count != '0)
                 & (position == response_consumed);

  // Distance to the visible index, kept as a register so that no 16-bit
  // subtract sits in front of the walk and entry decisions
  assign refresh_ahead = load_response.visible - position;
  assign ahead_base    = refresh ? refresh_ahead : ahead;
  assign ahead_stepped = ahead_base - index_t'(step_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      service_busy    <= 1'b0;
      active_pointer  <= '0;
      refresh_pending <= 3'd0;
      commit_total    <= '0;
    end else begin
      if (activate) begin
        service_busy <= 1'b1;
      end else if (finish) begin
        service_busy <= merge;
      end
      if (finish) begin
        active_pointer <= next_pointer;
      end
      refresh_pending <= refresh_pending + 3'(finish & merge) - 3'(refresh);
      if (step_commit) begin
        commit_total <= commit_total + 8'(packet_total);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (activate) begin
      service_queue      <= entry_queue[entry_read];
      position           <= starting.consumed;
      ahead              <= starting.ahead;
      tail               <= starting.tail;
      service_ok         <= starting.ok;
      broken             <= 1'b0;
      packets_left       <= slot_packets[candidate_pointer[SLOT_WIDTH-1:0]];
      open_length        <= '0;
      open_written       <= 1'b0;
      segment_start      <= starting.consumed[1:0];
      release_low        <= starting.consumed[6:0];
      release_head       <= starting.head;
      release_head_known <= 1'b1;
      commit_low         <= starting.consumed[6:0];
    end else begin
      ahead <= step ? ahead_stepped : ahead_base;
      if (refresh) begin
        tail       <= load_response.tail;
        service_ok <= (load_response.status == LOAD_OK) & ~broken & ~error_now;
      end else if (error_now) begin
        service_ok <= 1'b0;
      end
      if (error_now) begin
        broken <= 1'b1;
      end
      if (step) begin
        position <= position + index_t'(step_count);
        if (eop_found) begin
          open_length   <= '0;
          open_written  <= 1'b0;
          packets_left  <= packets_left - 1'b1;
          segment_start <= eop_slot + 2'd1;
        end else begin
          open_length  <= 5'(packet_total);
          open_written <= open_written | range_full;
          if (range_full) begin
            segment_start <= 2'd0;
          end
        end
      end
      commit_low          <= commit_low_next;
      commit_block        <= commit_block_next;
      commit_next         <= commit_next_next;
      commit_next_trusted <= commit_trusted_next;
      last_full           <= last_full_next;
      if (finish && merge) begin
        packets_left <= slot_packets[next_slot];
        release_low  <= commit_low_next;
        if (released != '0) begin
          release_head       <= new_head;
          release_head_known <= ~head_reread;
        end
      end
      if (resync) begin
        release_head       <= load_response.head;
        release_head_known <= 1'b1;
      end else if (pop_front && !release_head_known) begin
        release_head       <= records[ring_add(record_read, 2'd1)].block;
        release_head_known <= 1'b1;
      end
      if (pop_front) begin
        previous_block <= front.block;
      end
    end
  end

  // ===========================================================================
  // Walks
  // ===========================================================================

  walk_tag_t [3:0]     walk_tags;
  logic [3:0]          walk_live;
  logic [1:0]          walk_tag_read;
  logic [1:0]          walk_tag_count;
  logic [1:0]          walk_tag_write;
  logic [1:0]          walk_waiting;
  logic [1:0]          walk_send;
  logic                walk_wanted;
  logic                walk_free;
  logic                walk_dead;
  logic                walk_leave;
  logic                walk_dropped;
  logic                start_joins;
  logic                chain_busy;
  logic                restart_pending;
  block_t              restart_block;
  logic                flush;
  logic                chain_allowed;
  logic                chain_restart;
  logic                chain_append;
  logic                chain_replace;
  logic                chain_follow;
  logic [5:0]          arriving_distance;
  logic                last_next_visible;
  logic                prefetch_found;
  ring_t               prefetch_entry;
  logic                prefetch_second;
  logic                direct_found;
  ring_t               direct_entry;
  logic [3:0]          walk_chain;
  logic [5:0]          restart_distance;

  assign walk_tag_head  = walk_tags[walk_tag_read];
  assign walk_tag_write = walk_tag_read + walk_tag_count;

  // Chain restart on a stale front block or a restarted queue
  assign flush = need_rewalk | resync;

  assign last_next_visible = last_distance > 6'd4;
  assign restart_distance  = ahead_clipped + 6'(start_slot);

  // Chain walks before prefetches
  assign chain_allowed = service_busy & ~chain_busy & ~flush & ~(finish & ~merge);
  assign chain_restart = chain_allowed & restart_pending;
  assign chain_append  = chain_allowed & ~restart_pending & front_valid & (record_count != 2'(RECORDS))
                       & last_next_visible & last_next_trusted;
  assign chain_replace = chain_allowed & ~restart_pending & front_valid
                       & last_next_visible & ~last_next_trusted;

  // The next chain walk leaves in the cycle the second record arrives, with
  // its block taken straight from the answer. The decision itself uses only
  // registers, so the link word feeds nothing but the tag data.
  assign arriving_distance = front_distance - 6'd4;
  assign chain_follow      = service_busy & ~flush & ~(finish & ~merge) & ~restart_pending
                           & walk_response_valid & walk_tag_head.live & walk_tag_head.chain
                           & ~walk_tag_head.replace & (record_count == 2'd1)
                           & (arriving_distance > 6'd4) & walk_tag_head.next_trusted;

  // Prefetches go in pick order. Only the oldest entry that is not ready
  // walks, so no walk of a later pick waits on the port ahead of one that
  // the next service needs.
  logic  walk_open;
  ring_t walk_open_entry;

  always_comb begin
    prefetch_found  = 1'b0;
    prefetch_entry  = entry_read;
    prefetch_second = 1'b0;
    walk_open       = 1'b0;
    walk_open_entry = entry_read;
    for (int offset = 0; offset < ENTRIES; offset++) begin
      if (2'(offset) < entry_count && !walk_open
          && entry_state[ring_add(entry_read, 2'(offset))] != ENTRY_READY) begin
        walk_open       = 1'b1;
        walk_open_entry = ring_add(entry_read, 2'(offset));
      end
    end
    if (walk_open && !entry_behind[walk_open_entry]
        && (entry_state[walk_open_entry] == ENTRY_WALK_HEAD || entry_state[walk_open_entry] == ENTRY_WALK_NEXT)) begin
      prefetch_found  = 1'b1;
      prefetch_entry  = walk_open_entry;
      prefetch_second = entry_state[walk_open_entry] == ENTRY_WALK_NEXT;
    end
  end

  // Head walk straight from a load answer
  assign direct_found = response_has_data & |(entry_match & ~entry_behind) & ~prefetch_found
                      & entry_match[walk_open_entry];
  assign direct_entry = entry_match[2] ? 2'd2 : entry_match[1] ? 2'd1 : 2'd0;

  always_comb begin
    walk_tag_next       = '0;
    walk_tag_next.live  = 1'b1;
    walk_tag_next.chain = 1'b1;
    walk_tag_next.entry = prefetch_found ? prefetch_entry : direct_entry;
    if (chain_restart) begin
      walk_tag_next.block   = restart_block;
      walk_tag_next.base    = position[15:2];
      walk_tag_next.trusted = trusted_slots(restart_distance);
    end else if (chain_append) begin
      walk_tag_next.block   = last_next;
      walk_tag_next.base    = last_base + 14'd1;
      walk_tag_next.trusted = trusted_slots(last_distance - 6'd4);
    end else if (chain_replace) begin
      walk_tag_next.block   = last_block;
      walk_tag_next.base    = last_base;
      walk_tag_next.trusted = trusted_slots(last_distance);
      walk_tag_next.replace = 1'b1;
    end else if (chain_follow) begin
      walk_tag_next.block   = walk_response.next;
      walk_tag_next.base    = walk_tag_head.base + 14'd1;
      walk_tag_next.trusted = trusted_slots(arriving_distance - 6'd4);
    end else if (prefetch_found) begin
      walk_tag_next.chain   = 1'b0;
      walk_tag_next.second  = prefetch_second;
      walk_tag_next.block   = prefetch_second ? entry_head_next[prefetch_entry]
                                              : entry_loaded[prefetch_entry].head;
      walk_tag_next.base    = entry_loaded[prefetch_entry].consumed[15:2] + 14'd1;
      walk_tag_next.trusted = trusted_slots(entry_loaded[prefetch_entry].distance - 6'd4);
    end else begin
      walk_tag_next.chain = 1'b0;
      walk_tag_next.block = load_response.head;
    end
    if (walk_tag_next.chain) begin
      walk_tag_next.next_trusted = walk_tag_next.block != tail;
    end else begin
      walk_tag_next.next_trusted = walk_tag_next.block != entry_loaded[prefetch_entry].tail;
    end
  end

  // Requests wait in the tag queue, so a flush or a start also covers one
  // not yet sent. The decision sees only the registered count of waiting
  // requests, because walk_ready follows a link bank's output.
  assign walk_wanted   = chain_restart | chain_append | chain_replace | chain_follow | prefetch_found | direct_found;
  assign walk_free     = walk_waiting != 2'd2;
  assign walk_push     = walk_wanted & walk_free;
  assign prefetch_push = walk_push & ~walk_tag_next.chain & prefetch_found;
  assign direct_push   = walk_push & ~walk_tag_next.chain & ~prefetch_found;
  assign start_joins   = activate & prefetch_push & (prefetch_entry == entry_read);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_fill
    assign head_fill[entry]   = walk_response_valid & walk_tag_head.live & ~walk_tag_head.chain
                              & ~walk_tag_head.second & (walk_tag_head.entry == 2'(entry));
    assign second_fill[entry] = walk_response_valid & walk_tag_head.live & ~walk_tag_head.chain
                              & walk_tag_head.second & (walk_tag_head.entry == 2'(entry));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_waiting <= '0;
      walk_send    <= '0;
      walk_dropped <= 1'b0;
    end else begin
      walk_waiting <= walk_leave ? walk_waiting + 2'(walk_push) - 2'd1 : walk_waiting + 2'(walk_push);
      walk_send    <= walk_send + 2'(walk_leave);
      walk_dropped <= walk_dead & ~walk_ready;
    end
  end

  // A request dropped while it waits leaves the port in its next cycle,
  // granted or not, so that the walks behind it do not wait for its grant.
  // It stays presented in that cycle, because walk_valid feeds the link
  // store's arbitration and must stay a register term.
  assign walk_valid = walk_waiting != 2'd0;
  assign walk_dead  = walk_valid & ~walk_live[walk_send];
  assign walk_leave = walk_valid & (walk_ready | ~walk_live[walk_send]);
  assign walk_block = walk_tags[walk_send].block;

  logic record_push;
  logic record_replace;
  logic chain_response;

  assign chain_response = walk_response_valid & walk_tag_head.live & walk_tag_head.chain & ~flush;
  assign record_push    = chain_response & ~walk_tag_head.replace;
  assign record_replace = chain_response & walk_tag_head.replace;

  // While no later pick waits, the last packet of a pick that sees no
  // further packet waits for a chain walk in flight and for the cycle after
  // its answer or after the start, in which the next walk is decided (longer
  // while two walks wait), so that the release sees the link words up to the
  // visible index
  assign hint_hold = (chain_busy | chain_answered) & ~slot_valid[next_slot] & ~behind_eop & ~front_more;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_tag_read   <= '0;
      walk_tag_count  <= '0;
      walk_live       <= '0;
      walk_chain      <= '0;
      chain_busy      <= 1'b0;
      chain_answered  <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      // A withdrawn tag leaves the queue one cycle after it leaves the port,
      // as an answered one does, so the two never leave in the same cycle
      walk_tag_read  <= walk_tag_read + 2'(walk_response_valid | walk_dropped);
      walk_tag_count <= walk_tag_count + 2'(walk_push) - 2'(walk_response_valid | walk_dropped);
      // A second walk decided as its pick starts joins the new chain
      if (walk_push) begin
        walk_live[walk_tag_write]  <= 1'b1;
        walk_chain[walk_tag_write] <= walk_tag_next.chain | start_joins;
      end
      // Chain walks in flight belong to a dropped chain, and the second walk
      // of a starting pick joins the new one
      for (int offset = 0; offset < 3; offset++) begin
        if (2'(offset) < walk_tag_count) begin
          if ((flush || activate || (finish && !merge)) && walk_chain[walk_tag_read + 2'(offset)]) begin
            walk_live[walk_tag_read + 2'(offset)] <= 1'b0;
          end
          if (activate && !walk_chain[walk_tag_read + 2'(offset)]
              && walk_tags[walk_tag_read + 2'(offset)].entry == entry_read) begin
            if (start_waits_second && walk_tags[walk_tag_read + 2'(offset)].second) begin
              walk_chain[walk_tag_read + 2'(offset)] <= 1'b1;
            end else begin
              walk_live[walk_tag_read + 2'(offset)] <= 1'b0;
            end
          end
        end
      end
      chain_answered <= activate | (chain_response | chain_answered & ~walk_free) & ~(finish & ~merge);
      if (flush) begin
        chain_busy      <= 1'b0;
        restart_pending <= 1'b1;
      end else if (activate) begin
        chain_busy      <= start_waits_second | start_joins;
        restart_pending <= 1'b0;
      end else if (finish && !merge) begin
        chain_busy      <= 1'b0;
        restart_pending <= 1'b0;
      end else begin
        if (walk_push && walk_tag_next.chain) begin
          chain_busy <= 1'b1;
        end else if (chain_response) begin
          chain_busy <= 1'b0;
        end
        if (walk_push && chain_restart) begin
          restart_pending <= 1'b0;
        end
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_walk_tag
    logic      tag_clk;
    walk_tag_t stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (walk_push & (walk_tag_write == 2'(index))),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      stored <= walk_tag_next;
    end

    always_comb begin
      walk_tags[index]       = stored;
      walk_tags[index].live  = walk_live[index];
      walk_tags[index].chain = walk_chain[index];
    end
  end

  always_ff @(posedge clk) begin
    if (resync) begin
      restart_block <= load_response.head;
    end else if (need_rewalk) begin
      restart_block <= front.block;
    end
  end

  // Record queue
  record_t      incoming;
  ring_t        record_slot;
  logic [2:0]   record_load;

  assign incoming.block        = walk_tag_head.block;
  assign incoming.base         = walk_tag_head.base;
  assign incoming.eop          = walk_response.eop;
  assign incoming.trusted      = walk_tag_head.trusted;
  assign incoming.next         = walk_response.next;
  assign incoming.next_trusted = walk_tag_head.next_trusted;

  assign record_slot = record_replace ? last_index : ring_add(record_read, record_count);

  always_comb begin
    for (int index = 0; index < RECORDS; index++) begin
      if (activate) begin
        record_load[index] = (index == 0) | (index == 1) & start_has_second;
      end else begin
        record_load[index] = (record_push | record_replace) & (record_slot == 2'(index));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_read  <= '0;
      record_count <= '0;
    end else if (activate) begin
      record_read  <= '0;
      record_count <= starting.has_data ? (start_has_second ? 2'd2 : 2'd1) : 2'd0;
    end else if (flush || (finish && !merge)) begin
      record_count <= '0;
    end else begin
      record_read  <= pop_front ? ring_add(record_read, 2'd1) : record_read;
      record_count <= record_count + 2'(record_push) - 2'(pop_front);
    end
  end

  for (genvar index = 0; index < RECORDS; index++) begin : g_record
    logic    record_clk;
    record_t stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (record_load[index]),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (activate) begin
        stored <= (index == 0) ? start_head : start_second;
      end else begin
        stored <= incoming;
      end
    end

    assign records[index] = stored;
  end

  // ===========================================================================
  // Segment queue
  // ===========================================================================

  segment_t [SEGMENTS-1:0] segments;
  logic [3:0]              segment_write;
  logic [3:0]              segment_commit;
  logic [3:0]              segment_read;
  segment_t                segment_new;
  segment_t                segment_head;
  logic                    segment_available;
  logic                    issue_started;
  logic [1:0]              issue_slot;
  logic [1:0]              slot_now;
  logic                    issue_valid;
  logic                    issue_accept;
  pool_request_t           issue_request;

  assign segment_space = (segment_write - segment_read) != 4'(SEGMENTS);

  assign segment_new.queue_number = service_queue;
  assign segment_new.block        = front.block;
  assign segment_new.first        = segment_start;
  assign segment_new.last         = eop_found ? eop_slot : 2'd3;
  assign segment_new.sop          = ~open_written;
  assign segment_new.eop          = eop_found;

  // An unfinished packet is dropped when its service ends
  always_ff @(posedge clk) begin
    if (reset) begin
      segment_write  <= '0;
      segment_commit <= '0;
    end else if (finish && !merge && !step_commit) begin
      segment_write <= segment_commit;
    end else begin
      if (step_commit || step_tentative) begin
        segment_write <= segment_write + 1'b1;
      end
      if (step_commit) begin
        segment_commit <= segment_write + 1'b1;
      end
    end
  end

  for (genvar index = 0; index < SEGMENTS; index++) begin : g_segment
    logic     segment_clk;
    segment_t stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((step_commit | step_tentative) & (segment_write[2:0] == 3'(index))),
      .scan_en   (scan_en),
      .gated_clk (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      stored <= segment_new;
    end

    assign segments[index] = stored;
  end

  // One pool request per descriptor
  assign segment_head      = segments[segment_read[2:0]];
  assign segment_available = segment_read != segment_commit;
  assign slot_now          = issue_started ? issue_slot : segment_head.first;

  assign issue_request.bank      = {segment_head.block[9:8], slot_now};
  assign issue_request.row       = segment_head.block[7:0];
  assign issue_request.tag.queue = segment_head.queue_number;
  assign issue_request.tag.sop   = segment_head.sop & (slot_now == segment_head.first);
  assign issue_request.tag.eop   = segment_head.eop & (slot_now == segment_head.last);

  logic [CREDIT_WIDTH-1:0] credits;
  logic                    consumed;

  assign issue_valid  = segment_available & ((credits != '0) | consumed);
  assign issue_accept = issue_valid & (~request_valid[1] | |request_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      segment_read  <= '0;
      issue_started <= 1'b0;
    end else if (issue_accept) begin
      if (slot_now == segment_head.last) begin
        segment_read  <= segment_read + 1'b1;
        issue_started <= 1'b0;
      end else begin
        issue_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_accept) begin
      issue_slot <= slot_now + 2'd1;
    end
  end

  // ===========================================================================
  // P0 request pair
  // ===========================================================================

  logic          remain_valid0;
  logic          remain_valid1;
  pool_request_t remain0;

  assign remain_valid0 = request_taken[0] ? request_valid[1] : request_valid[0];
  assign remain_valid1 = request_valid[1] & ~|request_taken;
  assign remain0       = request_taken[0] ? request[1] : request[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 2'b00;
    end else begin
      request_valid[0] <= remain_valid0 | issue_accept;
      request_valid[1] <= remain_valid1 | (remain_valid0 & issue_accept);
    end
  end

  always_ff @(posedge clk) begin
    request[0] <= remain_valid0 ? remain0 : issue_request;
    if (!remain_valid1) begin
      request[1] <= issue_request;
    end
  end

  // Requests taken by the pool, counted for the release of each pick
  logic [7:0] taken_total;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_total <= '0;
    end else if (|request_taken) begin
      taken_total <= taken_total + 1'b1;
    end
  end

  // ===========================================================================
  // Releases
  // ===========================================================================

  release_entry_t [RELEASES-1:0] releases;
  ring_t                         release_read;
  ring_t                         release_write;
  logic [7:0]                    release_lag;
  release_t                      yielded;

  assign release_next = releases[release_read];
  assign release_write = ring_add(release_read, release_count);
  assign release_lag  = taken_total - release_next.target;

  // Empty release of a queue loaded behind a retried or waiting load,
  // marked so that it makes no status event
  always_comb begin
    yielded           = '0;
    yielded.queue     = entry_queue[yield_entry];
    yielded.new_head  = entry_loaded[yield_entry].head;
    yielded.hand_back = 1'b1;
  end

  // Blocks are freed only after every read of the pick has reached its bank
  assign release_valid   = (release_count != '0) & (release_lag < 8'd128);
  assign release_request = release_next.content;
  assign release_accept  = release_valid & release_ready;

  // A yielded queue is loaded again only after its release, because loads
  // and releases reach the context pipe on separate channels
  assign yield_done      = release_accept & release_next.yield;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_read  <= '0;
      release_count <= '0;
    end else begin
      if (release_accept) begin
        release_read <= ring_add(release_read, 2'd1);
      end
      release_count <= release_count + 2'(finish | yield_push) - 2'(release_accept);
    end
  end

  for (genvar index = 0; index < RELEASES; index++) begin : g_release
    logic           release_clk;
    release_entry_t stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    ((finish | yield_push) & (release_write == 2'(index))),
      .scan_en   (scan_en),
      .gated_clk (release_clk)
    );

    always_ff @(posedge release_clk) begin
      stored.content <= finish ? finished : yielded;
      stored.yield   <= ~finish;
      stored.entry   <= yield_entry;
      stored.target  <= commit_total + (step_commit ? 8'(packet_total) : 8'd0);
    end

    assign releases[index] = stored;
  end

  // ===========================================================================
  // Lane output
  // ===========================================================================

  // Every descriptor from P4 enters the FIFO, and the one on the lane stays
  // there until its transfer is seen through the registered ready. The ready
  // input itself only enables the output register, which is P5 and takes the
  // arriving descriptor straight from P4 when nothing is held ahead of it.
  // An early descriptor is written one entry past its predecessor and is
  // counted when the predecessor arrives, always in the next cycle.
  lane_entry_t [OUTPUT_DEPTH-1:0] lane_entries;
  logic [OUTPUT_WIDTH-1:0]        lane_head;
  logic [OUTPUT_WIDTH-1:0]        lane_write;
  logic [OUTPUT_WIDTH:0]          lane_count;
  logic [OUTPUT_WIDTH-1:0]        head_now;
  logic [OUTPUT_WIDTH:0]          count_now;
  logic [OUTPUT_WIDTH-1:0]        following;
  logic                           following_held;
  lane_entry_t                    arriving;
  lane_entry_t                    lane_next;
  logic                           lane_next_valid;
  logic                           in_order;
  logic                           early_held;
  logic [OUTPUT_WIDTH-1:0]        write_place;
  logic [OUTPUT_WIDTH-1:0]        write_after;
  logic                           ready_seen_q;
  logic                           valid_seen_q;

  assign arriving.descriptor   = out_descriptor;
  assign arriving.queue_number = out_tag.queue;
  assign arriving.sop          = out_tag.sop;

  assign consumed       = ready_seen_q & valid_seen_q;
  assign head_now       = (lane_head == OUTPUT_WIDTH'(OUTPUT_DEPTH - 1) && consumed) ? '0
                        : lane_head + OUTPUT_WIDTH'(consumed);
  assign count_now      = lane_count - (OUTPUT_WIDTH+1)'(consumed);
  assign following      = (head_now == OUTPUT_WIDTH'(OUTPUT_DEPTH - 1) && lane_valid) ? '0
                        : head_now + OUTPUT_WIDTH'(lane_valid);
  assign following_held = count_now > (OUTPUT_WIDTH+1)'(lane_valid);

  assign in_order    = out_valid & ~out_early;
  assign write_after = (lane_write == OUTPUT_WIDTH'(OUTPUT_DEPTH - 1)) ? '0 : lane_write + 1'b1;
  assign write_place = out_early ? write_after : lane_write;

  assign lane_next       = following_held ? lane_entries[following] : arriving;
  assign lane_next_valid = following_held | in_order;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_head    <= '0;
      lane_write   <= '0;
      lane_count   <= '0;
      ready_seen_q <= 1'b0;
      valid_seen_q <= 1'b0;
      early_held   <= 1'b0;
    end else begin
      lane_head    <= head_now;
      lane_count   <= count_now + (OUTPUT_WIDTH+1)'(in_order) + (OUTPUT_WIDTH+1)'(early_held);
      ready_seen_q <= lane_ready;
      valid_seen_q <= lane_valid;
      early_held   <= out_valid & out_early;
      if (in_order && early_held) begin
        lane_write <= (write_after == OUTPUT_WIDTH'(OUTPUT_DEPTH - 1)) ? '0 : write_after + 1'b1;
      end else if (in_order) begin
        lane_write <= write_after;
      end
    end
  end

  for (genvar entry = 0; entry < OUTPUT_DEPTH; entry++) begin : g_lane_entry
    logic        entry_clk;
    lane_entry_t stored;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (out_valid & (write_place == OUTPUT_WIDTH'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arriving;
    end

    assign lane_entries[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
    end else if (~lane_valid | lane_ready) begin
      lane_valid <= lane_next_valid;
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (~lane_valid | lane_ready),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    lane_desc  <= lane_next.descriptor;
    lane_queue <= lane_next.queue_number;
    lane_sop   <= lane_next.sop;
    lane_eop   <= lane_next.descriptor[96];
  end

  // Credits cover every request from P0 until its transfer is seen
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_WIDTH'(OUTPUT_DEPTH);
    end else begin
      credits <= credits - CREDIT_WIDTH'(issue_accept) + CREDIT_WIDTH'(consumed);
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  queue_t packet_queue;
  logic   packet_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_open <= 1'b0;
    end else if (lane_valid && lane_ready) begin
      packet_open  <= ~lane_eop;
      packet_queue <= lane_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (credits + CREDIT_WIDTH'(consumed) <= CREDIT_WIDTH'(OUTPUT_DEPTH))
        else $error("chainer %0d: credit count above the FIFO depth", LANE);
      if (out_valid) begin
        assert (count_now + (OUTPUT_WIDTH+1)'(early_held) + (OUTPUT_WIDTH+1)'(out_early) < (OUTPUT_WIDTH+1)'(OUTPUT_DEPTH))
          else $error("chainer %0d: lane FIFO overrun", LANE);
      end
      if (early_held) begin
        assert (in_order)
          else $error("chainer %0d: early descriptor without its predecessor", LANE);
      end
      if (out_valid) begin
        assert (out_tag.eop == out_descriptor[96])
          else $error("chainer %0d: end of packet flag disagrees with the descriptor", LANE);
      end
      if (lane_valid && lane_ready) begin
        assert (lane_sop == !packet_open)
          else $error("chainer %0d: packet start out of order", LANE);
        assert (!packet_open || lane_queue == packet_queue)
          else $error("chainer %0d: packet interleaved with another queue", LANE);
      end
      if (service_busy && front_valid) begin
        assert (front.base == position[15:2] || front.base + 14'd1 == position[15:2])
          else $error("chainer %0d: front link word is not the block of the scan position", LANE);
      end
      assert (walk_send + walk_waiting == walk_tag_write)
        else $error("chainer %0d: walk send pointer lost its tag", LANE);
      if (walk_response_valid) begin
        assert (walk_response.unused == '0)
          else $error("chainer %0d: link word with stray upper bits", LANE);
      end
      if (load_response_valid) begin
        assert (|entry_match || refresh_pending != 3'd0)
          else $error("chainer %0d: load response nobody waits for", LANE);
      end
      if (refresh) begin
        assert (load_response.queue == service_queue)
          else $error("chainer %0d: refresh for a queue out of service", LANE);
      end
      if (finish && released != '0 && !head_reread) begin
        assert (release_head_known)
          else $error("chainer %0d: release from an unknown head", LANE);
      end
    end
  end

endmodule
