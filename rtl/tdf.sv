// ============================================================================
// tdf.sv : transmit descriptor fetch engine, top level
// ============================================================================

module tdf
  import tdf_pkg::*;
#(
  parameter int READS_IN_FLIGHT = 32
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Chains are stitched after placement, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  // AXI4 read master
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [63:0]  m_axi_araddr,
  output logic [5:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [5:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // Doorbells
  input  logic         db_valid,
  output logic         db_ready,
  input  logic [9:0]   db_queue,
  input  logic [15:0]  db_producer,

  // Register ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // Descriptor lanes
  output logic         lane0_valid,
  input  logic         lane0_ready,
  output logic [127:0] lane0_desc,
  output logic [9:0]   lane0_queue,
  output logic         lane0_sop,
  output logic         lane0_eop,
  output logic         lane1_valid,
  input  logic         lane1_ready,
  output logic [127:0] lane1_desc,
  output logic [9:0]   lane1_queue,
  output logic         lane1_sop,
  output logic         lane1_eop,

  // Scheduler picks
  input  logic         pick_valid,
  output logic         pick_ready,
  input  logic [9:0]   pick_queue,
  input  logic         pick_port,
  input  logic [1:0]   pick_packets,

  // Queue status
  output logic         qstat_valid,
  input  logic         qstat_ready,
  output logic [9:0]   qstat_queue,
  output logic         qstat_ready_pkt,
  output logic         qstat_work
);

  localparam int HELD = 8;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset_sync;
  logic ring_reset_sync;
  logic core_reset;
  logic ring_reset;

  sync_cell u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_reset_sync)
  );

  sync_cell u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_reset_sync)
  );

  // Resets are held inactive in test mode so that scan shifts through them
  assign core_reset = ~core_reset_sync & ~test_mode;
  assign ring_reset = ~ring_reset_sync & ~test_mode;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Initialisation
  // ---------------------------------------------------------------------------

  logic context_init_done;
  logic link_init_done;
  logic core_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= context_init_done & link_init_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------

  logic                doorbell_valid;
  logic                doorbell_ready;
  doorbell_t           doorbell;

  logic                fetch_valid;
  logic                fetch_ready;
  queue_t              fetch_queue;
  logic                sweep_clear;
  logic [4:0]          sweep_clear_word;
  logic                reclaim_valid;
  logic                reclaim_ready;
  queue_t              reclaim_queue;
  logic                queue_event_valid;
  queue_event_t        queue_event;
  logic                reclaim_result_valid;
  reclaim_result_t     reclaim_result;

  logic [1:0]          load_valid;
  logic [1:0]          load_ready;
  load_request_t [1:0] load_request;
  logic [1:0]          load_response_valid;
  load_response_t [1:0] load_response;
  logic [1:0]          release_valid;
  logic [1:0]          release_ready;
  release_t [1:0]      release_request;
  logic [1:0][HELD-1:0] held_valid;
  queue_t [1:0][HELD-1:0] held_queue;

  logic                allocation_valid;
  logic                allocation_ready;
  allocation_t         allocation;
  logic [6:0]          free_entries;
  logic [6:0]          reads_in_flight;
  logic                full_valid;
  queue_t              full_queue;
  logic                draining;
  logic                visibility_query_valid;
  queue_t              visibility_query_queue;
  logic                visibility_valid;
  visibility_t         visibility;
  logic                retire_error_valid;
  logic                retire_error_ready;
  queue_t              retire_error_queue;
  entry_t              retire_error_entry;
  logic                retire_error_done_valid;
  entry_t              retire_error_done_entry;

  logic [3:0]          ready_count;
  block_t [3:0]        ready_blocks;
  logic                take_valid;
  logic [2:0]          take_count;
  logic                free_valid;
  logic                free_ready;
  block_t              free_first;
  block_t              free_last;
  logic [10:0]         free_count;
  logic [10:0]         free_blocks;

  logic                pop_valid;
  block_t              pop_block;
  logic                pop_next_valid;
  logic                pop_hold;
  block_t              pop_next;
  logic                append_valid;
  logic                append_ready;
  next_write_t         append;
  logic                next_write_valid;
  logic                next_write_ready;
  next_write_t         next_write;
  logic                reread_valid;
  logic                reread_ready;
  block_t              reread_block;
  logic                reread_response_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  link_t               reread_response;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                flags_valid;
  logic                flags_ready;
  flags_write_t        flags;
  logic                flags_done;
  logic [1:0]          walk_valid;
  logic [1:0]          walk_ready;
  block_t [1:0]        walk_block;
  logic [1:0]          walk_response_valid;
  link_t [1:0]         walk_response;

  logic                beat_capture;
  logic                steer_valid;
  logic                steer_ready;
  beat_steer_t         steer;
  logic                fill_done_valid;
  entry_t              fill_done_entry;
  logic [15:0]         fill_write;
  logic [15:0][7:0]    fill_row;
  logic [15:0][127:0]  fill_data;
  logic [15:0]         fill_accepted;

  logic [1:0][1:0]     pool_request_valid;
  pool_request_t [1:0][1:0] pool_request;
  logic [1:0][1:0]     pool_request_taken;
  logic [1:0]          pool_out_valid;
  logic [1:0]          pool_out_early;
  logic [1:0][127:0]   pool_out_descriptor;
  descriptor_tag_t [1:0] pool_out_tag;

  logic [1:0]          pick_space;

  logic                register_valid;
  logic                register_ready;
  register_request_t   register_request;
  logic                register_response_valid;
  register_response_t  register_response;
  logic                error_report_valid;
  error_report_t       error_report;
  logic                reserve_holder_valid;
  queue_t              reserve_holder;
  logic [15:0]         drain_time;

  logic [2:0]          context_status_push;
  status_event_t [2:0] context_status;
  logic [2:0]          context_status_room;
  logic                tracker_status_valid;
  logic                tracker_status_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  status_event_t       tracker_status;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // Doorbells
  // ---------------------------------------------------------------------------

  doorbell_intake u_doorbell_intake (
    .clk            (clk),
    .reset          (core_reset),
    .core_ready     (core_ready),
    .db_valid       (db_valid),
    .db_ready       (db_ready),
    .db_queue       (db_queue),
    .db_producer    (db_producer),
    .doorbell_valid (doorbell_valid),
    .doorbell_ready (doorbell_ready),
    .doorbell       (doorbell)
  );

  // ---------------------------------------------------------------------------
  // Context pipe
  // ---------------------------------------------------------------------------

  context_pipe #(
    .HELD            (HELD),
    .READS_IN_FLIGHT (READS_IN_FLIGHT)
  ) u_context_pipe (
    .clk                     (clk),
    .reset                   (core_reset),
    .test_mode               (test_mode),
    .scan_en                 (scan_en),
    .init_done               (context_init_done),
    .core_ready              (core_ready),
    .doorbell_valid          (doorbell_valid),
    .doorbell_ready          (doorbell_ready),
    .doorbell                (doorbell),
    .fetch_valid             (fetch_valid),
    .fetch_ready             (fetch_ready),
    .fetch_queue             (fetch_queue),
    .reclaim_valid           (reclaim_valid),
    .reclaim_ready           (reclaim_ready),
    .reclaim_queue           (reclaim_queue),
    .queue_event_valid       (queue_event_valid),
    .queue_event             (queue_event),
    .reclaim_result_valid    (reclaim_result_valid),
    .reclaim_result          (reclaim_result),
    .reserve_holder_valid    (reserve_holder_valid),
    .reserve_holder          (reserve_holder),
    .sweep_clear             (sweep_clear),
    .sweep_clear_word        (sweep_clear_word),
    .load_valid              (load_valid),
    .load_ready              (load_ready),
    .load_queue              ({load_request[1].queue, load_request[0].queue}),
    .load_response_valid     (load_response_valid),
    .load_response           (load_response),
    .release_valid           (release_valid),
    .release_ready           (release_ready),
    .release_request         (release_request),
    .held_valid              (held_valid),
    .held_queue              (held_queue),
    .allocation_valid        (allocation_valid),
    .allocation_ready        (allocation_ready),
    .allocation              (allocation),
    .full_valid              (full_valid),
    .full_queue              (full_queue),
    .visibility_query_valid  (visibility_query_valid),
    .visibility_query_queue  (visibility_query_queue),
    .visibility_valid        (visibility_valid),
    .visibility              (visibility),
    .retire_error_valid      (retire_error_valid),
    .retire_error_ready      (retire_error_ready),
    .retire_error_queue      (retire_error_queue),
    .retire_error_entry      (retire_error_entry),
    .retire_error_done_valid (retire_error_done_valid),
    .retire_error_done_entry (retire_error_done_entry),
    .completion_valid        (tracker_status_valid),
    .completion_ready        (tracker_status_ready),
    .completion_queue        (tracker_status.queue),
    .completion_packet       (tracker_status.ready_packet),
    .ready_count             (ready_count),
    .ready_blocks            (ready_blocks),
    .take_valid              (take_valid),
    .take_count              (take_count),
    .free_valid              (free_valid),
    .free_ready              (free_ready),
    .free_first              (free_first),
    .free_last               (free_last),
    .free_count              (free_count),
    .next_write_valid        (next_write_valid),
    .next_write_ready        (next_write_ready),
    .next_write              (next_write),
    .reread_valid            (reread_valid),
    .reread_ready            (reread_ready),
    .reread_block            (reread_block),
    .reread_response_valid   (reread_response_valid),
    .reread_next             (reread_response.next),
    .register_valid          (register_valid),
    .register_ready          (register_ready),
    .register_request        (register_request),
    .register_response_valid (register_response_valid),
    .register_response       (register_response),
    .status_push             (context_status_push),
    .status_event            (context_status),
    .status_room             (context_status_room),
    .error_report_valid      (error_report_valid),
    .error_report            (error_report)
  );

  // ---------------------------------------------------------------------------
  // Fetch scheduler
  // ---------------------------------------------------------------------------

  fetch_scheduler u_fetch_scheduler (
    .clk                  (clk),
    .reset                (core_reset),
    .queue_event_valid    (queue_event_valid),
    .queue_event          (queue_event),
    .reclaim_result_valid (reclaim_result_valid),
    .reclaim_result       (reclaim_result),
    .free_blocks          (free_blocks),
    .ready_count          (ready_count),
    .free_entries         (free_entries),
    .full_valid           (full_valid),
    .full_queue           (full_queue),
    .fetch_valid          (fetch_valid),
    .fetch_ready          (fetch_ready),
    .fetch_queue          (fetch_queue),
    .reclaim_valid        (reclaim_valid),
    .reclaim_ready        (reclaim_ready),
    .reclaim_queue        (reclaim_queue),
    .reserve_holder_valid (reserve_holder_valid),
    .reserve_holder       (reserve_holder),
    .sweep_clear          (sweep_clear),
    .sweep_clear_word     (sweep_clear_word)
  );

  // ---------------------------------------------------------------------------
  // Block allocator and link store
  // ---------------------------------------------------------------------------

  block_allocator u_block_allocator (
    .clk            (clk),
    .reset          (core_reset),
    .link_init_done (link_init_done),
    .ready_count    (ready_count),
    .ready_blocks   (ready_blocks),
    .take_valid     (take_valid),
    .take_count     (take_count),
    .free_valid     (free_valid),
    .free_ready     (free_ready),
    .free_first     (free_first),
    .free_last      (free_last),
    .free_count     (free_count),
    .free_blocks    (free_blocks),
    .pop_valid      (pop_valid),
    .pop_block      (pop_block),
    .pop_next_valid (pop_next_valid),
    .pop_next       (pop_next),
    .pop_hold       (pop_hold),
    .append_valid   (append_valid),
    .append_ready   (append_ready),
    .append         (append)
  );

  link_store u_link_store (
    .clk                   (clk),
    .reset                 (core_reset),
    .test_mode             (test_mode),
    .init_done             (link_init_done),
    .pop_valid             (pop_valid),
    .pop_block             (pop_block),
    .pop_next_valid        (pop_next_valid),
    .pop_next              (pop_next),
    .pop_hold              (pop_hold),
    .append_valid          (append_valid),
    .append_ready          (append_ready),
    .append                (append),
    .next_write_valid      (next_write_valid),
    .next_write_ready      (next_write_ready),
    .next_write            (next_write),
    .reread_valid          (reread_valid),
    .reread_ready          (reread_ready),
    .reread_block          (reread_block),
    .reread_response_valid (reread_response_valid),
    .reread_response       (reread_response),
    .flags_valid           (flags_valid),
    .flags_ready           (flags_ready),
    .flags                 (flags),
    .flags_done            (flags_done),
    .walk_valid            (walk_valid),
    .walk_ready            (walk_ready),
    .walk_block            (walk_block),
    .walk_response_valid   (walk_response_valid),
    .walk_response         (walk_response)
  );

  // ---------------------------------------------------------------------------
  // Read tracker and fill path
  // ---------------------------------------------------------------------------

  read_tracker #(
    .READS_IN_FLIGHT (READS_IN_FLIGHT)
  ) u_read_tracker (
    .clk                     (clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .core_ready              (core_ready),
    .drain_time              (drain_time),
    .allocation_valid        (allocation_valid),
    .allocation_ready        (allocation_ready),
    .allocation              (allocation),
    .free_entries            (free_entries),
    .reads_in_flight         (reads_in_flight),
    .full_valid              (full_valid),
    .full_queue              (full_queue),
    .draining                (draining),
    .visibility_query_valid  (visibility_query_valid),
    .visibility_query_queue  (visibility_query_queue),
    .visibility_valid        (visibility_valid),
    .visibility              (visibility),
    .m_axi_arvalid           (m_axi_arvalid),
    .m_axi_arready           (m_axi_arready),
    .m_axi_araddr            (m_axi_araddr),
    .m_axi_arid              (m_axi_arid),
    .m_axi_arlen             (m_axi_arlen),
    .m_axi_arsize            (m_axi_arsize),
    .m_axi_arburst           (m_axi_arburst),
    .m_axi_rvalid            (m_axi_rvalid),
    .m_axi_rready            (m_axi_rready),
    .m_axi_rid               (m_axi_rid),
    .m_axi_rresp             (m_axi_rresp),
    .m_axi_rlast             (m_axi_rlast),
    .beat_eop                ({m_axi_rdata[480], m_axi_rdata[352], m_axi_rdata[224], m_axi_rdata[96]}),
    .beat_capture            (beat_capture),
    .steer_valid             (steer_valid),
    .steer_ready             (steer_ready),
    .steer                   (steer),
    .fill_done_valid         (fill_done_valid),
    .fill_done_entry         (fill_done_entry),
    .flags_valid             (flags_valid),
    .flags_ready             (flags_ready),
    .flags                   (flags),
    .flags_done              (flags_done),
    .retire_error_valid      (retire_error_valid),
    .retire_error_ready      (retire_error_ready),
    .retire_error_queue      (retire_error_queue),
    .retire_error_entry      (retire_error_entry),
    .retire_error_done_valid (retire_error_done_valid),
    .retire_error_done_entry (retire_error_done_entry),
    .status_valid            (tracker_status_valid),
    .status_ready            (tracker_status_ready),
    .status_event            (tracker_status)
  );

  fill_unit u_fill_unit (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .m_axi_rdata     (m_axi_rdata),
    .beat_capture    (beat_capture),
    .beat_ready      (m_axi_rready),
    .steer_valid     (steer_valid),
    .steer_ready     (steer_ready),
    .steer           (steer),
    .fill_done_valid (fill_done_valid),
    .fill_done_entry (fill_done_entry),
    .fill_write      (fill_write),
    .fill_row        (fill_row),
    .fill_data       (fill_data),
    .fill_accepted   (fill_accepted)
  );

  // ---------------------------------------------------------------------------
  // Pool
  // ---------------------------------------------------------------------------

  pool_store u_pool_store (
    .clk              (clk),
    .reset            (core_reset),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .request_valid    (pool_request_valid),
    .request          (pool_request),
    .request_taken    (pool_request_taken),
    .fill_write       (fill_write),
    .fill_row         (fill_row),
    .fill_data        (fill_data),
    .fill_accepted    (fill_accepted),
    .out_valid        (pool_out_valid),
    .out_early        (pool_out_early),
    .out_descriptor   (pool_out_descriptor),
    .out_tag          (pool_out_tag)
  );

  // ---------------------------------------------------------------------------
  // Chainers
  // ---------------------------------------------------------------------------

  chainer #(
    .LANE (0),
    .HELD (HELD)
  ) u_chainer0 (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .pick_valid          (pick_valid),
    .pick_ready          (pick_ready),
    .pick_queue          (pick_queue),
    .pick_port           (pick_port),
    .pick_packets        (pick_packets),
    .pick_space          (pick_space[0]),
    .load_valid          (load_valid[0]),
    .load_ready          (load_ready[0]),
    .load_request        (load_request[0]),
    .load_response_valid (load_response_valid[0]),
    .load_response       (load_response[0]),
    .release_valid       (release_valid[0]),
    .release_ready       (release_ready[0]),
    .release_request     (release_request[0]),
    .held_valid          (held_valid[0]),
    .held_queue          (held_queue[0]),
    .walk_valid          (walk_valid[0]),
    .walk_ready          (walk_ready[0]),
    .walk_block          (walk_block[0]),
    .walk_response_valid (walk_response_valid[0]),
    .walk_response       (walk_response[0]),
    .request_valid       (pool_request_valid[0]),
    .request             (pool_request[0]),
    .request_taken       (pool_request_taken[0]),
    .out_valid           (pool_out_valid[0]),
    .out_early           (pool_out_early[0]),
    .out_descriptor      (pool_out_descriptor[0]),
    .out_tag             (pool_out_tag[0]),
    .lane_valid          (lane0_valid),
    .lane_ready          (lane0_ready),
    .lane_desc           (lane0_desc),
    .lane_queue          (lane0_queue),
    .lane_sop            (lane0_sop),
    .lane_eop            (lane0_eop)
  );

  chainer #(
    .LANE (1),
    .HELD (HELD)
  ) u_chainer1 (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_en             (scan_en),
    .pick_valid          (pick_valid),
    .pick_ready          (pick_ready),
    .pick_queue          (pick_queue),
    .pick_port           (pick_port),
    .pick_packets        (pick_packets),
    .pick_space          (pick_space[1]),
    .load_valid          (load_valid[1]),
    .load_ready          (load_ready[1]),
    .load_request        (load_request[1]),
    .load_response_valid (load_response_valid[1]),
    .load_response       (load_response[1]),
    .release_valid       (release_valid[1]),
    .release_ready       (release_ready[1]),
    .release_request     (release_request[1]),
    .held_valid          (held_valid[1]),
    .held_queue          (held_queue[1]),
    .walk_valid          (walk_valid[1]),
    .walk_ready          (walk_ready[1]),
    .walk_block          (walk_block[1]),
    .walk_response_valid (walk_response_valid[1]),
    .walk_response       (walk_response[1]),
    .request_valid       (pool_request_valid[1]),
    .request             (pool_request[1]),
    .request_taken       (pool_request_taken[1]),
    .out_valid           (pool_out_valid[1]),
    .out_early           (pool_out_early[1]),
    .out_descriptor      (pool_out_descriptor[1]),
    .out_tag             (pool_out_tag[1]),
    .lane_valid          (lane1_valid),
    .lane_ready          (lane1_ready),
    .lane_desc           (lane1_desc),
    .lane_queue          (lane1_queue),
    .lane_sop            (lane1_sop),
    .lane_eop            (lane1_eop)
  );

  // Picks are taken only when both pick queues have room, since the port of
  // the next pick is not known while pick_ready is registered
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pick_ready <= 1'b0;
    end else begin
      pick_ready <= core_ready & pick_space[0] & pick_space[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Queue status
  // ---------------------------------------------------------------------------

  queue_status u_queue_status (
    .clk                  (clk),
    .reset                (core_reset),
    .context_status_push  (context_status_push),
    .context_status       (context_status),
    .context_status_room  (context_status_room),
    .qstat_valid          (qstat_valid),
    .qstat_ready          (qstat_ready),
    .qstat_queue          (qstat_queue),
    .qstat_ready_pkt      (qstat_ready_pkt),
    .qstat_work           (qstat_work)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  register_ring #(
    .READS_IN_FLIGHT (READS_IN_FLIGHT)
  ) u_register_ring (
    .ring_clk                (ring_clk),
    .ring_reset              (ring_reset),
    .clk                     (clk),
    .core_reset              (core_reset),
    .core_ready              (core_ready),
    .scan_en                 (scan_en),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .register_valid          (register_valid),
    .register_ready          (register_ready),
    .register_request        (register_request),
    .register_response_valid (register_response_valid),
    .register_response       (register_response),
    .free_blocks             (free_blocks),
    .reads_in_flight         (reads_in_flight),
    .draining                (draining),
    .error_report_valid      (error_report_valid),
    .error_report            (error_report),
    .drain_time              (drain_time)
  );

endmodule
