// ============================================================================
// tdf_pkg.sv : shared sizes and channel types
// ============================================================================

package tdf_pkg;

  // Channel fields are named queue throughout, which Verilator flags as a
  // C++ word
  /* verilator lint_off SYMRSVDWORD */

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int QUEUES          = 1024;
  localparam int QUEUE_WIDTH     = 10;
  localparam int BLOCKS          = 1024;
  localparam int BLOCK_WIDTH     = 10;
  localparam int INDEX_WIDTH     = 16;
  localparam int ENTRY_WIDTH     = 6;
  localparam int MAX_READ        = 16;
  localparam int OWNED_WAITING   = 256;
  localparam int RESERVE_BLOCKS  = 8;
  localparam int LOWWATER_FLOOR  = 256;
  localparam int RECLAIM_LOW     = 72;
  localparam int SCAN_CHAINS     = 16;

  // A queue owns the round trip that its tracker share covers at one
  // descriptor per cycle, and the descriptors that wait in the pool
  function automatic int max_owned (input int reads_in_flight);
    return 8 * reads_in_flight + OWNED_WAITING;
  endfunction

  // Tracker entries one queue may hold. Above half of the table, so that
  // only one queue at a time can be at the limit.
  function automatic int max_queue_entries (input int reads_in_flight);
    return 3 * reads_in_flight / 4;
  endfunction

  typedef logic [QUEUE_WIDTH-1:0] queue_t;
  typedef logic [BLOCK_WIDTH-1:0] block_t;
  typedef logic [INDEX_WIDTH-1:0] index_t;
  typedef logic [ENTRY_WIDTH-1:0] entry_t;

  // ---------------------------------------------------------------------------
  // Context word
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [51:0] base;
    logic [3:0]  reserved;
    logic        error;
    logic        enable;
    logic [3:0]  log2size;
    logic [3:0]  lowwater;
    block_t      tail;
    block_t      head;
    logic [9:0]  count;
    index_t      fetch;
    index_t      producer;
  } context_t;

  // ---------------------------------------------------------------------------
  // Link word
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [17:0] unused;
    logic [3:0]  eop;
    block_t      next;
  } link_t;

  // ---------------------------------------------------------------------------
  // Doorbell
  // ---------------------------------------------------------------------------

  typedef struct packed {
    queue_t queue;
    index_t producer;
  } doorbell_t;

  // ---------------------------------------------------------------------------
  // Chainer and context pipe
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    LOAD_OK      = 2'd0,
    LOAD_NOTHING = 2'd1,
    LOAD_RETRY   = 2'd2
  } load_status_t;

  typedef struct packed {
    queue_t     queue;
    logic [1:0] packets;
  } load_request_t;

  // Answer to a load, and to a release that keeps the queue in service
  typedef struct packed {
    queue_t       queue;
    load_status_t status;
    block_t       head;
    block_t       tail;
    logic [9:0]   count;
    index_t       fetch;
    index_t       visible;
  } load_response_t;

  typedef struct packed {
    queue_t     queue;
    logic [6:0] released;
    block_t     new_head;
    logic       head_reread;
    logic       free_valid;
    block_t     free_first;
    block_t     free_last;
    logic [4:0] free_blocks;
    logic       packet_error;
    logic       claim_reserve;
    logic       ready_packet;
    logic       keep_service;
    logic       hand_back;
  } release_t;

  // ---------------------------------------------------------------------------
  // Fetch scheduler and context pipe
  // ---------------------------------------------------------------------------

  // Scheduler bits of one queue
  typedef struct packed {
    queue_t queue;
    logic   pick_value;
    logic   lowwater_value;
    logic   holds_value;
    logic   picked;
    logic   fetched;
    logic   reserve_claim;
    logic   reserve_return;
  } queue_event_t;

  typedef struct packed {
    queue_t queue;
    logic   done;
  } reclaim_result_t;

  // ---------------------------------------------------------------------------
  // Read tracker
  // ---------------------------------------------------------------------------

  typedef struct packed {
    queue_t          queue;
    index_t          start;
    logic [4:0]      length;
    logic [1:0]      first_slot;
    logic [2:0]      block_count;
    block_t [3:0]    blocks;
    logic [57:0]     address;
  } allocation_t;

  typedef struct packed {
    logic   inflight;
    index_t oldest_start;
  } visibility_t;

  typedef struct packed {
    block_t     block;
    logic [3:0] slots;
    logic [3:0] eop;
  } flags_write_t;

  typedef struct packed {
    block_t block;
    block_t next;
  } next_write_t;

  // ---------------------------------------------------------------------------
  // Fill path
  // ---------------------------------------------------------------------------

  typedef struct packed {
    entry_t     entry;
    block_t     block;
    logic [3:0] slots;
    logic       last;
  } beat_steer_t;

  // ---------------------------------------------------------------------------
  // Pool reads
  // ---------------------------------------------------------------------------

  typedef struct packed {
    queue_t queue;
    logic   sop;
    logic   eop;
  } descriptor_tag_t;

  typedef struct packed {
    logic [3:0]      bank;
    logic [7:0]      row;
    descriptor_tag_t tag;
  } pool_request_t;

  // ---------------------------------------------------------------------------
  // Register ring and context pipe
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    REG_READ        = 2'd0,
    REG_CONFIG      = 2'd1,
    REG_DISABLE     = 2'd2,
    REG_CLEAR_ERROR = 2'd3
  } register_kind_t;

  typedef struct packed {
    register_kind_t kind;
    queue_t         queue;
    logic [51:0]    base;
    logic [3:0]     log2size;
    logic [3:0]     lowwater;
    logic           enable;
    index_t         start;
  } register_request_t;

  typedef enum logic [1:0] {
    REG_DONE     = 2'd0,
    REG_REFUSED  = 2'd1,
    REG_RESET    = 2'd2
  } register_status_t;

  typedef struct packed {
    register_status_t status;
    context_t         context_word;
    visibility_t      visibility;
  } register_response_t;

  typedef enum logic [1:0] {
    CAUSE_RESPONSE = 2'd1,
    CAUSE_PACKET   = 2'd2,
    CAUSE_DOORBELL = 2'd3
  } error_cause_t;

  typedef struct packed {
    queue_t       queue;
    error_cause_t cause;
  } error_report_t;

  typedef struct packed {
    queue_t queue;
    logic   ready_packet;
    logic   work;
  } status_event_t;

  /* verilator lint_on SYMRSVDWORD */

endpackage
