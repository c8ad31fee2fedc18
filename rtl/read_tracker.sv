// ============================================================================
// read_tracker.sv : in-flight read table, AR issue and R steering
// ============================================================================

module read_tracker
  import tdf_pkg::*;
#(
  parameter int READS_IN_FLIGHT = 64
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          core_ready,
  input  logic [15:0]   drain_time,
  output logic          draining,

  // Allocation from the context pipe
  input  logic          allocation_valid,
  output logic          allocation_ready,
  input  allocation_t   allocation,
  output logic [6:0]    free_entries,
  output logic [6:0]    reads_in_flight,
  output logic          full_valid,
  output queue_t        full_queue,

  // Visible-index search, answered two cycles after the query
  input  logic          visibility_query_valid,
  input  queue_t        visibility_query_queue,
  output logic          visibility_valid,
  output visibility_t   visibility,

  // AXI4 read master
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [63:0]   m_axi_araddr,
  output logic [5:0]    m_axi_arid,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [5:0]    m_axi_rid,
  // Beats are counted against ARLEN, so RLAST is not needed, and RRESP[0]
  // only tells OKAY from EXOKAY and SLVERR from DECERR
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]    beat_eop,

  // Fill path
  output logic          beat_capture,
  output logic          steer_valid,
  input  logic          steer_ready,
  output beat_steer_t   steer,
  input  logic          fill_done_valid,
  input  entry_t        fill_done_entry,

  // End-of-packet flags into the link store
  output logic          flags_valid,
  input  logic          flags_ready,
  output flags_write_t  flags,
  input  logic          flags_done,

  // Response errors
  output logic          retire_error_valid,
  input  logic          retire_error_ready,
  output queue_t        retire_error_queue,
  output entry_t        retire_error_entry,
  input  logic          retire_error_done_valid,
  input  entry_t        retire_error_done_entry,

  // Completion events
  output logic          status_valid,
  input  logic          status_ready,
  output status_event_t status_event
);

  localparam int ENTRIES     = READS_IN_FLIGHT;
  localparam int SPAN        = 1 << ENTRY_WIDTH;
  localparam int FLAGS_DEPTH = 8;
  localparam int FLAGS_WIDTH = $clog2(FLAGS_DEPTH);
  localparam int QUEUE_LIMIT = max_queue_entries(READS_IN_FLIGHT);

  if (2 * QUEUE_LIMIT <= ENTRIES || QUEUE_LIMIT >= ENTRIES) begin : g_limit_check
    $error("read_tracker: a queue limit of %0d entries needs to lie above half of %0d", QUEUE_LIMIT, ENTRIES);
  end

  // ---------------------------------------------------------------------------
  // Lowest set bit, as a tree
  // ---------------------------------------------------------------------------

  function automatic logic [ENTRY_WIDTH:0] lowest_set (input logic [63:0] vector);
    logic [63:0]                  found;
    logic [63:0][ENTRY_WIDTH-1:0] index;
    found = vector;
    index = '0;
    for (int level = 0; level < ENTRY_WIDTH; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        index[node] = found[2*node] ? index[2*node] : index[2*node+1] | ENTRY_WIDTH'(1 << level);
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Set bits, added as a tree
  function automatic logic [ENTRY_WIDTH:0] count_set (input logic [63:0] vector);
    logic [63:0][ENTRY_WIDTH:0] sum;
    for (int i = 0; i < 64; i++) begin
      sum[i] = (ENTRY_WIDTH + 1)'(vector[i]);
    end
    for (int level = 0; level < ENTRY_WIDTH; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        sum[node] = sum[2*node] + sum[2*node+1];
      end
    end
    return sum[0];
  endfunction

  function automatic logic [ENTRY_WIDTH-1:0] one_hot_index (input logic [SPAN-1:0] vector);
    logic [ENTRY_WIDTH-1:0] index;
    index = '0;
    for (int i = 0; i < SPAN; i++) begin
      index = index | (ENTRY_WIDTH'(i) & {ENTRY_WIDTH{vector[i]}});
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Table
  // ---------------------------------------------------------------------------

  // The reads of one queue form a chain from its head, the oldest, to its
  // tail. A completed read behind the head leaves at once and is unlinked,
  // unless it is the tail, so a held read keeps its own entry and the
  // newest one of its queue. The head's start is always the visible index,
  // and a failed read leaves only as the head.

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_head;
  logic [ENTRIES-1:0] entry_tail;
  logic [ENTRIES-1:0] entry_error;
  logic [ENTRIES-1:0] entry_packet;
  logic [ENTRIES-1:0] entry_reported;
  logic [ENTRIES-1:0] entry_released;
  entry_t             entry_next      [ENTRIES];
  logic [2:0]         entry_beats     [ENTRIES];
  logic [3:0]         entry_remaining [ENTRIES];
  queue_t             entry_queue     [ENTRIES];
  index_t             entry_start     [ENTRIES];
  block_t [3:0]       entry_blocks    [ENTRIES];
  logic [3:0]         entry_last      [ENTRIES];

  // ---------------------------------------------------------------------------
  // Drain time
  // ---------------------------------------------------------------------------

  logic [15:0] drain_count;
  logic        drained;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_count <= '0;
      drained     <= 1'b0;
    end else if (!drained) begin
      drain_count <= drain_count + 16'd1;
      drained     <= core_ready & (drain_count >= drain_time);
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------

  logic               allocate_available;
  entry_t             allocate_index;
  logic               allocation_fire;
  logic               allocation_head;
  logic [3:0]         allocation_last;
  logic [ENTRIES-1:0] allocate_select;
  logic [ENTRIES-1:0] queue_match;
  logic [ENTRIES-1:0] link_match;
  logic [ENTRIES-1:0] release_select;
  logic [ENTRIES-1:0] unlink_select;
  logic [ENTRIES-1:0] free_vector;
  logic               skid_valid;

  assign allocation_fire  = allocation_valid & allocation_ready;
  assign allocation_last  = 4'(5'(allocation.start[1:0]) + allocation.length - 5'd1);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      allocate_select[i] = allocation_fire & (allocate_index == ENTRY_WIDTH'(i));
      queue_match[i]     = entry_valid[i] & (entry_queue[i] == allocation.queue);
      link_match[i]      = queue_match[i] & entry_tail[i] & ~release_select[i];
    end
  end

  // The new read heads its queue unless an older read of the queue stays
  assign allocation_head = ~|link_match;

  // A free entry is chosen a cycle ahead
  assign free_vector = ~entry_valid & ~allocate_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocate_available <= 1'b0;
      allocate_index     <= '0;
    end else begin
      {allocate_available, allocate_index} <= lowest_set(64'(free_vector));
    end
  end

  logic [6:0] in_flight;
  logic       release_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 7'(allocation_fire) - 7'(release_entry);
    end
  end

  assign draining        = ~drained;
  assign reads_in_flight = in_flight;
  assign free_entries    = drained ? 7'(ENTRIES) - in_flight : 7'd0;

  // ---------------------------------------------------------------------------
  // Entries per queue
  // ---------------------------------------------------------------------------

  // The entries of a new read's queue are counted in the cycle after its
  // allocation. A queue that has reached QUEUE_LIMIT stays full until one of
  // its entries leaves. While one queue is full no other can reach the
  // limit, so no count is taken then.
  logic [ENTRIES-1:0]   count_members;
  queue_t               count_queue;
  logic                 count_valid;
  logic [ENTRY_WIDTH:0] count_entries;
  logic                 count_leaving;
  logic                 count_full;
  logic [ENTRIES-1:0]   full_members;
  logic                 full_leaving;

  assign count_entries = count_set(64'(count_members));
  assign count_leaving = |(count_members & release_select);
  assign count_full    = count_valid & (count_entries == (ENTRY_WIDTH + 1)'(QUEUE_LIMIT)) & ~count_leaving;
  assign full_leaving  = |(full_members & release_select);

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
      full_valid  <= 1'b0;
    end else begin
      count_valid <= allocation_fire & ~full_valid;
      full_valid  <= count_full | (full_valid & ~full_leaving);
    end
  end

  always_ff @(posedge clk) begin
    if (allocation_fire && !full_valid) begin
      count_members <= (queue_match & ~release_select) | allocate_select;
      count_queue   <= allocation.queue;
    end
    if (count_full) begin
      full_members <= count_members;
      full_queue   <= count_queue;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry payload, clocked only when allocated
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clock;
    queue_t       read_queue;
    index_t       read_start;
    block_t [3:0] read_blocks;
    logic [3:0]   read_last;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (allocate_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      read_queue  <= allocation.queue;
      read_start  <= allocation.start;
      read_blocks <= allocation.blocks;
      read_last   <= allocation_last;
    end

    assign entry_queue[i]  = read_queue;
    assign entry_start[i]  = read_start;
    assign entry_blocks[i] = read_blocks;
    assign entry_last[i]   = read_last;
  end

  // ---------------------------------------------------------------------------
  // Start index by entry number, padded to every ID
  // ---------------------------------------------------------------------------

  index_t view_start [SPAN];

  for (genvar i = 0; i < SPAN; i++) begin : g_view
    if (i < ENTRIES) begin : g_used
      assign view_start[i] = entry_start[i];
    end else begin : g_unused
      assign view_start[i] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // AR issue
  // ---------------------------------------------------------------------------

  logic [57:0] ar_address;
  entry_t      ar_id;
  logic [1:0]  ar_length;
  logic [57:0] skid_address;
  entry_t      skid_id;
  logic [1:0]  skid_length;
  logic        ar_open;
  logic        skid_next;

  // Behind m_axi_arready are only the load enable of the AR register and the
  // next skid and ready flags
  assign ar_open   = ~m_axi_arvalid | m_axi_arready;
  assign skid_next = (skid_valid | allocation_fire) & ~ar_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axi_arvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (ar_open) begin
        m_axi_arvalid <= skid_valid | allocation_fire;
      end
      skid_valid <= skid_next;
    end
  end

  // The ready is a flop of its own rather than an AND of three, because the
  // context pipe, which takes it deep in its exit logic, is placed far away.
  always_ff @(posedge clk) begin
    if (reset) begin
      allocation_ready <= 1'b0;
    end else begin
      allocation_ready <= (|free_vector) & ~skid_next & (drained | (core_ready & (drain_count >= drain_time)));
    end
  end

  always_ff @(posedge clk) begin
    if (ar_open) begin
      if (skid_valid) begin
        ar_address <= skid_address;
        ar_id      <= skid_id;
        ar_length  <= skid_length;
      end else begin
        ar_address <= allocation.address;
        ar_id      <= allocate_index;
        ar_length  <= allocation_last[3:2];
      end
    end
    if (allocation_fire) begin
      skid_address <= allocation.address;
      skid_id      <= allocate_index;
      skid_length  <= allocation_last[3:2];
    end
  end

  assign m_axi_araddr  = {ar_address, 6'd0};
  assign m_axi_arid    = ar_id;
  assign m_axi_arlen   = {6'd0, ar_length};
  assign m_axi_arsize  = 3'b110;
  assign m_axi_arburst = 2'b01;

  // ---------------------------------------------------------------------------
  // R arrival register, beside F0
  // ---------------------------------------------------------------------------

  logic       arrival_valid;
  entry_t     arrival_id;
  logic       arrival_error;
  logic [3:0] arrival_eop;
  logic       beat_advance;

  assign beat_capture = m_axi_rvalid & m_axi_rready;
  assign beat_advance = arrival_valid & (~steer_valid | steer_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= beat_capture | (arrival_valid & ~beat_advance);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_capture) begin
      arrival_id    <= m_axi_rid;
      arrival_error <= m_axi_rresp[1];
      arrival_eop   <= beat_eop;
    end
  end

  // ---------------------------------------------------------------------------
  // Steering lookup
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] arrival_select;
  logic               lookup_valid;
  logic [2:0]         lookup_beats;
  block_t [3:0]       lookup_blocks;
  logic [3:0]         lookup_last;
  logic [1:0]         lookup_first;
  logic               lookup_within;
  logic               beat_accept;
  logic [3:0]         beat_slots;
  block_t             beat_block;

  always_comb begin
    lookup_valid  = 1'b0;
    lookup_beats  = '0;
    lookup_blocks = '0;
    lookup_last   = '0;
    lookup_first  = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      arrival_select[i] = entry_valid[i] & (arrival_id == ENTRY_WIDTH'(i));
      lookup_valid      = lookup_valid | arrival_select[i];
      lookup_beats      = lookup_beats | (entry_beats[i] & {3{arrival_select[i]}});
      lookup_blocks     = lookup_blocks | (entry_blocks[i] & {4 * BLOCK_WIDTH{arrival_select[i]}});
      lookup_last       = lookup_last | (entry_last[i] & {4{arrival_select[i]}});
      lookup_first      = lookup_first | (entry_start[i][1:0] & {2{arrival_select[i]}});
    end
  end

  // Beats past the read's last block belong to no read in flight
  assign lookup_within = ~lookup_beats[2] & (lookup_beats[1:0] <= lookup_last[3:2]);
  assign beat_accept   = lookup_valid & lookup_within;
  assign beat_block    = lookup_blocks[lookup_beats[1:0]];

  // Slots of this block that lie inside the read
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      beat_slots[j] = beat_accept & ({lookup_beats[1:0], 2'(j)} <= lookup_last) & ((lookup_beats[1:0] != 2'd0) | (2'(j) >= lookup_first));
    end
  end

  // ---------------------------------------------------------------------------
  // Steer register, beside F1
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      steer_valid <= 1'b0;
    end else begin
      steer_valid <= beat_advance | (steer_valid & ~steer_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_advance) begin
      steer.entry <= arrival_id;
      steer.block <= beat_block;
      steer.slots <= beat_slots;
      steer.last  <= lookup_beats[1:0] == lookup_last[3:2];
    end
  end

  // ---------------------------------------------------------------------------
  // Flag writes
  // ---------------------------------------------------------------------------

  // Entries stay until flags_done so that each acknowledge finds its read
  entry_t               flags_entry [FLAGS_DEPTH];
  flags_write_t         flags_queue [FLAGS_DEPTH];
  logic [FLAGS_WIDTH:0] flags_write_pointer;
  logic [FLAGS_WIDTH:0] flags_send_pointer;
  logic [FLAGS_WIDTH:0] flags_done_pointer;
  logic                 flags_push;
  logic [FLAGS_WIDTH:0] flags_held;
  entry_t               flags_done_entry;

  assign flags_push       = beat_advance & beat_accept;
  assign flags_valid      = flags_send_pointer != flags_write_pointer;
  assign flags            = flags_queue[flags_send_pointer[FLAGS_WIDTH-1:0]];
  assign flags_held       = flags_write_pointer - flags_done_pointer;
  assign flags_done_entry = flags_entry[flags_done_pointer[FLAGS_WIDTH-1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      flags_write_pointer <= '0;
      flags_send_pointer  <= '0;
      flags_done_pointer  <= '0;
    end else begin
      flags_write_pointer <= flags_write_pointer + (FLAGS_WIDTH + 1)'(flags_push);
      flags_send_pointer  <= flags_send_pointer + (FLAGS_WIDTH + 1)'(flags_valid & flags_ready);
      flags_done_pointer  <= flags_done_pointer + (FLAGS_WIDTH + 1)'(flags_done);
    end
  end

  always_ff @(posedge clk) begin
    if (flags_push) begin
      flags_entry[flags_write_pointer[FLAGS_WIDTH-1:0]]       <= arrival_id;
      flags_queue[flags_write_pointer[FLAGS_WIDTH-1:0]].block <= beat_block;
      flags_queue[flags_write_pointer[FLAGS_WIDTH-1:0]].slots <= beat_slots;
      flags_queue[flags_write_pointer[FLAGS_WIDTH-1:0]].eop   <= arrival_eop;
    end
  end

  // ---------------------------------------------------------------------------
  // RREADY
  // ---------------------------------------------------------------------------

  // A beat is taken only if F0 is sure to move on and its flag write has room.
  // The fill buffer is not consulted, since its state arrives too late here.
  logic                   next_arrival;
  logic                   next_steer;
  logic [FLAGS_WIDTH+1:0] next_flags_held;

  assign next_arrival    = beat_capture | (arrival_valid & ~beat_advance);
  assign next_steer      = beat_advance | (steer_valid & ~steer_ready);
  assign next_flags_held = (FLAGS_WIDTH + 2)'(flags_held) + (FLAGS_WIDTH + 2)'(flags_push) - (FLAGS_WIDTH + 2)'(flags_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= core_ready & ~(next_arrival & next_steer) & (next_flags_held + (FLAGS_WIDTH + 2)'(next_arrival) < (FLAGS_WIDTH + 2)'(FLAGS_DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledges
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] fill_select;
  logic [ENTRIES-1:0] flags_select;
  logic [ENTRIES-1:0] done_select;
  logic [ENTRIES-1:0] complete;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      fill_select[i]  = fill_done_valid & (fill_done_entry == ENTRY_WIDTH'(i));
      flags_select[i] = flags_done & (flags_done_entry == ENTRY_WIDTH'(i));
      done_select[i]  = retire_error_done_valid & (retire_error_done_entry == ENTRY_WIDTH'(i));
      complete[i]     = entry_remaining[i] == 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Retirement, stage 1: choose a completed read
  // ---------------------------------------------------------------------------

  logic               retire_valid;
  entry_t             retire_index;
  logic               retire_fire;
  logic [ENTRIES-1:0] retire_select;
  logic [ENTRIES-1:0] retire_candidate;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      retire_select[i] = retire_valid & (retire_index == ENTRY_WIDTH'(i));
    end
  end

  // An errored read waits to become the head, and for retire_error_done
  // between its two passes. A tail leaves only as the head, so that an
  // allocation never links behind a read that is leaving. Heads go first,
  // since only they make descriptors visible.
  logic [ENTRIES-1:0]   behind_candidate;
  logic [ENTRY_WIDTH:0] head_choice;
  logic [ENTRY_WIDTH:0] behind_choice;

  assign retire_candidate = entry_valid & entry_head & complete & ~(entry_reported & ~entry_released) & ~retire_select;
  assign behind_candidate = entry_valid & ~entry_head & ~entry_tail & complete & ~entry_error & ~retire_select;
  assign head_choice      = lowest_set(64'(retire_candidate));
  assign behind_choice    = lowest_set(64'(behind_candidate));

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
      retire_index <= '0;
    end else if (!retire_valid || retire_fire) begin
      {retire_valid, retire_index} <= head_choice[ENTRY_WIDTH] ? head_choice : behind_choice;
    end
  end

  // ---------------------------------------------------------------------------
  // Retirement, stage 2: report, then free
  // ---------------------------------------------------------------------------

  queue_t             retire_queue;
  logic               retire_head;
  logic               retire_error;
  logic               retire_released;
  logic               retire_packet;
  logic               retire_tail;
  entry_t             retire_next;
  logic               retire_report;
  logic               status_open;
  logic               error_open;
  logic [ENTRIES-1:0] successor_select;

  always_comb begin
    retire_queue    = '0;
    retire_head     = 1'b0;
    retire_error    = 1'b0;
    retire_released = 1'b0;
    retire_packet   = 1'b0;
    retire_tail     = 1'b0;
    retire_next     = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      retire_queue    = retire_queue | (entry_queue[i] & {QUEUE_WIDTH{retire_select[i]}});
      retire_head     = retire_head | (entry_head[i] & retire_select[i]);
      retire_error    = retire_error | (entry_error[i] & retire_select[i]);
      retire_released = retire_released | (entry_released[i] & retire_select[i]);
      retire_packet   = retire_packet | (entry_packet[i] & retire_select[i]);
      retire_tail     = retire_tail | (entry_tail[i] & retire_select[i]);
      retire_next     = retire_next | (entry_next[i] & {ENTRY_WIDTH{retire_select[i]}});
    end
  end

  assign retire_report = retire_error & ~retire_released;
  assign status_open   = ~status_valid | status_ready;
  assign error_open    = ~retire_error_valid | retire_error_ready;
  assign retire_fire   = retire_valid & (retire_error ? (~retire_report | error_open) : status_open);
  assign release_entry = retire_fire & ~retire_report;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      release_select[i]   = release_entry & retire_select[i];
      successor_select[i] = release_entry & retire_head & ~retire_tail & (retire_next == ENTRY_WIDTH'(i));
      unlink_select[i]    = release_entry & ~retire_head & entry_valid[i] & ~entry_tail[i]
                          & (entry_next[i] == retire_index);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_valid       <= 1'b0;
      retire_error_valid <= 1'b0;
    end else begin
      status_valid       <= (status_valid & ~status_ready) | (retire_fire & ~retire_error);
      retire_error_valid <= (retire_error_valid & ~retire_error_ready) | (retire_fire & retire_report);
    end
  end

  always_ff @(posedge clk) begin
    if (retire_fire && !retire_error) begin
      status_event.queue        <= retire_queue;
      status_event.ready_packet <= retire_packet;
      status_event.work         <= 1'b1;
    end
    if (retire_fire && retire_report) begin
      retire_error_queue <= retire_queue;
      retire_error_entry <= retire_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid | allocate_select) & ~release_select;
    end
  end

  // Everything else is written at allocation and read only under the valid
  // bit, so it needs no reset
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin

      // New read
      if (allocate_select[i]) begin
        entry_head[i]      <= allocation_head;
        entry_tail[i]      <= 1'b1;
        entry_error[i]     <= 1'b0;
        entry_packet[i]    <= 1'b0;
        entry_reported[i]  <= 1'b0;
        entry_released[i]  <= 1'b0;
        entry_beats[i]     <= '0;
        entry_remaining[i] <= {3'(allocation_last[3:2]) + 3'd1, 1'b0};
      end

      // Queue order
      if (release_select[i]) begin
        entry_head[i] <= 1'b0;
      end
      if (successor_select[i]) begin
        entry_head[i] <= 1'b1;
      end
      if (unlink_select[i]) begin
        entry_next[i] <= retire_next;
      end
      if (allocation_fire && link_match[i]) begin
        entry_tail[i] <= 1'b0;
        entry_next[i] <= allocate_index;
      end

      // Beats and their acknowledges, one fill and one flag write each
      if (beat_advance && arrival_select[i] && lookup_within) begin
        entry_beats[i]  <= entry_beats[i] + 3'd1;
        entry_error[i]  <= entry_error[i] | arrival_error;
        entry_packet[i] <= entry_packet[i] | (|(arrival_eop & beat_slots));
      end
      if (fill_select[i] || flags_select[i]) begin
        entry_remaining[i] <= entry_remaining[i] - 4'(fill_select[i]) - 4'(flags_select[i]);
      end

      // Error handshake
      if (retire_fire && retire_report && retire_select[i]) begin
        entry_reported[i] <= 1'b1;
      end
      if (done_select[i]) begin
        entry_released[i] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Visible-index search
  // ---------------------------------------------------------------------------

  logic               query_pending;
  logic [ENTRIES-1:0] query_hit;
  logic               query_bypass;
  logic               query_found;
  entry_t             query_index;

  // At most one head per queue, so the match needs no priority
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      query_hit[i] = entry_valid[i] & entry_head[i] & (entry_queue[i] == visibility_query_queue);
    end
  end

  // A read allocated in the query's own cycle is not in the table yet
  assign query_bypass = allocation_fire & allocation_head & (allocation.queue == visibility_query_queue) & ~|query_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      query_pending    <= 1'b0;
      visibility_valid <= 1'b0;
    end else begin
      query_pending    <= visibility_query_valid;
      visibility_valid <= query_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (visibility_query_valid) begin
      query_found <= |query_hit | query_bypass;
      query_index <= query_bypass ? allocate_index : one_hot_index(SPAN'(query_hit));
    end
  end

  always_ff @(posedge clk) begin
    if (query_pending) begin
      visibility.inflight     <= query_found;
      visibility.oldest_start <= view_start[query_index] & {INDEX_WIDTH{query_found}};
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (beat_advance && lookup_valid) begin
        assert (lookup_within)
          else $error("read_tracker: entry %0d received a beat beyond its block count", arrival_id);
      end
      if (allocation_fire) begin
        assert (allocation.first_slot == allocation.start[1:0]);
        assert (allocation.length != 5'd0);
        assert (6'(allocation.first_slot) + 6'(allocation.length) <= 6'd16);
        assert (allocation.block_count == 3'(allocation_last[3:2]) + 3'd1);
      end
      assert (allocation_ready == (allocate_available & ~skid_valid & drained))
        else $error("read_tracker: allocation ready flop differs from the table state");
      assert (next_flags_held <= (FLAGS_WIDTH + 2)'(FLAGS_DEPTH));
      if (fill_done_valid) begin
        assert (|(fill_select & entry_valid & ~complete));
      end
      if (flags_done) begin
        assert (flags_held != '0);
      end
      if (visibility_query_valid) begin
        assert ((query_hit & (query_hit - 1'b1)) == '0);
      end
      if (allocation_fire) begin
        assert ($countones(queue_match) < QUEUE_LIMIT)
          else $error("read_tracker: queue %0d takes more than %0d entries", allocation.queue, QUEUE_LIMIT);
      end
      if (count_valid) begin
        assert (count_entries <= (ENTRY_WIDTH + 1)'(QUEUE_LIMIT) && !(count_full && full_valid && !full_leaving))
          else $error("read_tracker: queue %0d counted at %0d entries", count_queue, count_entries);
      end
      if (release_entry && !retire_head) begin
        assert (!retire_tail && unlink_select != '0 && (unlink_select & (unlink_select - 1'b1)) == '0)
          else $error("read_tracker: entry %0d left from behind the head without one entry ahead of it", retire_index);
      end
    end
  end

endmodule
