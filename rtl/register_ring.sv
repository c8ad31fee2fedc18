// ============================================================================
// register_ring.sv : register ring node and global registers
// ============================================================================

module register_ring
  import tdf_pkg::*;
#(
  parameter int READS_IN_FLIGHT = 64
) (
  input  logic               ring_clk,
  input  logic               ring_reset,
  input  logic               clk,
  input  logic               core_reset,
  input  logic               core_ready,
  input  logic               scan_en,

  // Ring
  input  logic               ring_in_valid,
  input  logic [15:0]        ring_in_data,
  output logic               ring_out_valid,
  output logic [15:0]        ring_out_data,

  // Core
  output logic               register_valid,
  input  logic               register_ready,
  output register_request_t  register_request,
  input  logic               register_response_valid,
  input  register_response_t register_response,
  input  logic [10:0]        free_blocks,
  input  logic [6:0]         reads_in_flight,
  input  logic               draining,
  input  logic               error_report_valid,
  input  error_report_t      error_report,
  output logic [15:0]        drain_time
);

  // ===========================================================================
  // Codes and addresses
  // ===========================================================================

  localparam logic [3:0]  READ_REQUEST    = 4'h1;
  localparam logic [3:0]  WRITE_REQUEST   = 4'h2;
  localparam logic [3:0]  READ_RESPONSE   = 4'h9;
  localparam logic [3:0]  WRITE_RESPONSE  = 4'hA;
  localparam logic [3:0]  ERROR_RESPONSE  = 4'hE;

  localparam logic [15:0] STATUS_BUSY     = 16'h0001;
  localparam logic [15:0] STATUS_RESET    = 16'h0002;
  localparam logic [15:0] STATUS_ADDRESS  = 16'h0003;
  localparam logic [15:0] STATUS_ACCESS   = 16'h0004;
  localparam logic [15:0] STATUS_REFUSED  = 16'h0005;

  localparam logic [15:0] ID_VALUE        = 16'h7DF1;
  localparam logic [15:0] VERSION_VALUE   = 16'h0100;
  localparam logic [15:0] DRAIN_DEFAULT   = 16'h0800;

  localparam logic [15:0] ADDRESS_ID           = 16'h0000;
  localparam logic [15:0] ADDRESS_VERSION      = 16'h0001;
  localparam logic [15:0] ADDRESS_PARAMS       = 16'h0002;
  localparam logic [15:0] ADDRESS_DRAIN_TIME   = 16'h0003;
  localparam logic [15:0] ADDRESS_STATUS       = 16'h0010;
  localparam logic [15:0] ADDRESS_FREE_BLOCKS  = 16'h0011;
  localparam logic [15:0] ADDRESS_READS_ACTIVE = 16'h0012;
  localparam logic [15:0] ADDRESS_LAST_ERROR   = 16'h0013;
  localparam logic [15:0] ADDRESS_QSEL         = 16'h0020;
  localparam logic [15:0] ADDRESS_COMMAND      = 16'h0021;
  localparam logic [15:0] ADDRESS_CFG_BASE0    = 16'h0028;
  localparam logic [15:0] ADDRESS_CFG_BASE1    = 16'h0029;
  localparam logic [15:0] ADDRESS_CFG_BASE2    = 16'h002A;
  localparam logic [15:0] ADDRESS_CFG_BASE3    = 16'h002B;
  localparam logic [15:0] ADDRESS_CFG_RING     = 16'h002C;
  localparam logic [15:0] ADDRESS_CFG_START    = 16'h002D;
  localparam logic [15:0] ADDRESS_RB_BASE0     = 16'h0030;
  localparam logic [15:0] ADDRESS_RB_BASE1     = 16'h0031;
  localparam logic [15:0] ADDRESS_RB_BASE2     = 16'h0032;
  localparam logic [15:0] ADDRESS_RB_BASE3     = 16'h0033;
  localparam logic [15:0] ADDRESS_RB_RING      = 16'h0034;
  localparam logic [15:0] ADDRESS_RB_PRODUCER  = 16'h0035;
  localparam logic [15:0] ADDRESS_RB_FETCH     = 16'h0036;
  localparam logic [15:0] ADDRESS_RB_VISIBLE   = 16'h0037;
  localparam logic [15:0] ADDRESS_RB_COUNT     = 16'h0038;
  localparam logic [15:0] ADDRESS_RB_HEAD      = 16'h0039;
  localparam logic [15:0] ADDRESS_RB_TAIL      = 16'h003A;

  typedef enum logic [1:0] {
    NODE_IDLE   = 2'd0,
    NODE_ANSWER = 2'd1,
    NODE_BRIDGE = 2'd2,
    NODE_RETURN = 2'd3
  } node_state_t;

  // Read-back copy of a queue
  typedef struct packed {
    logic [51:0] base;
    logic        error;
    logic        enable;
    logic [3:0]  lowwater;
    logic [3:0]  log2size;
    index_t      producer;
    index_t      fetch;
    index_t      visible;
    logic [9:0]  count;
    block_t      head;
    block_t      tail;
  } readback_t;

  // ===========================================================================
  // Input and packet framing
  // ===========================================================================

  logic        idle_seen;
  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  word;
  logic        for_node;
  logic        for_node_now;
  logic        request_in;
  logic        forward;
  logic [15:0] forward_word;

  // Words are taken only after an idle input cycle, so a packet that was
  // already arriving when the reset ended is dropped whole and never framed
  // from its middle
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      idle_seen <= 1'b0;
      in_valid  <= 1'b0;
      word      <= '0;
      for_node  <= 1'b0;
    end else begin
      idle_seen <= idle_seen | ~ring_in_valid;
      in_valid  <= ring_in_valid & idle_seen;
      if (in_valid && word != 2'd2) begin
        word <= word + 1'b1;
      end else begin
        word <= '0;
      end
      if (in_valid && word == 2'd0) begin
        for_node <= request_in & (in_data[11:8] == 4'd0);
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Requests with hop count 0 stop here, other requests lose one hop
  assign request_in   = (in_data[15:12] == READ_REQUEST) | (in_data[15:12] == WRITE_REQUEST);
  assign for_node_now = (word == 2'd0) ? request_in & (in_data[11:8] == 4'd0) : for_node;
  assign forward      = in_valid & ~for_node_now;
  assign forward_word = (word == 2'd0 && request_in) ? {in_data[15:12], in_data[11:8] - 4'd1, in_data[7:0]}
                                                      : in_data;

  // Request for this node
  logic        arrived;
  logic        incoming_write;
  logic [7:0]  incoming_tag;
  logic [15:0] incoming_address;
  logic [15:0] incoming_data;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      arrived <= 1'b0;
    end else begin
      arrived <= in_valid & for_node_now & (word == 2'd2);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid && for_node_now) begin
      case (word)
        2'd0:    begin
          incoming_write <= in_data[15:12] == WRITE_REQUEST;
          incoming_tag   <= in_data[7:0];
        end
        2'd1:    incoming_address <= in_data;
        default: incoming_data    <= in_data;
      endcase
    end
  end

  // ===========================================================================
  // Forwarding and responses
  // ===========================================================================

  // Forwarded words wait here while a response is sent, for at most three
  // cycles, and catch up in idle input cycles
  logic [3:0][15:0] forward_words;
  logic [1:0]       forward_read;
  logic [1:0]       forward_write;
  logic [2:0]       forward_count;
  logic             forward_pop;

  logic             main_pending;
  // Every response command has bit 3 set, so only the low bits are held
  logic [2:0]       main_command;
  logic [7:0]       main_tag;
  logic [15:0]      main_address;
  logic [15:0]      main_data;
  logic             busy_pending;
  logic [7:0]       busy_tag;
  logic [15:0]      busy_address;
  logic             sending;
  logic             sending_busy;
  logic [1:0]       send_word;
  logic             start_main;
  logic             start_busy;
  logic             main_sent;
  logic             busy_sent;

  assign forward_pop = ~sending & (forward_count != '0);
  assign start_main  = ~sending & (forward_count == '0) & main_pending;
  assign start_busy  = ~sending & (forward_count == '0) & ~main_pending & busy_pending;
  assign main_sent   = sending & ~sending_busy & (send_word == 2'd2);
  assign busy_sent   = sending & sending_busy & (send_word == 2'd2);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      forward_read  <= '0;
      forward_write <= '0;
      forward_count <= '0;
    end else begin
      if (forward) begin
        forward_write <= forward_write + 1'b1;
      end
      if (forward_pop) begin
        forward_read <= forward_read + 1'b1;
      end
      forward_count <= forward_count + 3'(forward) - 3'(forward_pop);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      forward_words[forward_write] <= forward_word;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      sending        <= 1'b0;
      sending_busy   <= 1'b0;
      send_word      <= '0;
    end else begin
      ring_out_valid <= sending | forward_pop | start_main | start_busy;
      if (sending) begin
        send_word <= send_word + 1'b1;
        if (send_word == 2'd2) begin
          sending <= 1'b0;
        end
      end else if (start_main || start_busy) begin
        sending      <= 1'b1;
        sending_busy <= start_busy;
        send_word    <= 2'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (sending) begin
      case (send_word)
        2'd1:    ring_out_data <= sending_busy ? busy_address : main_address;
        default: ring_out_data <= sending_busy ? STATUS_BUSY : main_data;
      endcase
    end else if (forward_pop) begin
      ring_out_data <= forward_words[forward_read];
    end else if (start_busy) begin
      ring_out_data <= {ERROR_RESPONSE, 4'd0, busy_tag};
    end else begin
      ring_out_data <= {1'b1, main_command, 4'd0, main_tag};
    end
  end

  // ===========================================================================
  // Registers held in the ring node
  // ===========================================================================

  logic [15:0] drain_register;
  queue_t      queue_select;
  logic [51:0] config_base;
  logic [3:0]  config_log2size;
  logic [3:0]  config_lowwater;
  logic        config_enable;
  index_t      config_start;
  readback_t   readback;
  logic        register_write;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      drain_register  <= DRAIN_DEFAULT;
      queue_select    <= '0;
      config_base     <= '0;
      config_log2size <= '0;
      config_lowwater <= '0;
      config_enable   <= 1'b0;
      config_start    <= '0;
    end else if (register_write) begin
      case (incoming_address)
        ADDRESS_DRAIN_TIME: drain_register      <= incoming_data;
        ADDRESS_QSEL:       queue_select        <= incoming_data[9:0];
        ADDRESS_CFG_BASE0:  config_base[15:0]   <= incoming_data;
        ADDRESS_CFG_BASE1:  config_base[31:16]  <= incoming_data;
        ADDRESS_CFG_BASE2:  config_base[47:32]  <= incoming_data;
        ADDRESS_CFG_BASE3:  config_base[51:48]  <= incoming_data[3:0];
        ADDRESS_CFG_RING:   begin
          config_log2size <= incoming_data[3:0];
          config_lowwater <= incoming_data[7:4];
          config_enable   <= incoming_data[8];
        end
        default:            config_start        <= incoming_data;
      endcase
    end
  end

  // ===========================================================================
  // Request execution
  // ===========================================================================

  node_state_t       node_state;
  logic              immediate;
  logic              to_core;
  logic [3:0]        immediate_command;
  logic [15:0]       immediate_data;
  logic [15:0]       read_data;
  logic              readable;
  logic              writable;
  logic              known;
  logic              core_register;
  logic              command_write;
  logic [2:0]        command_code;
  logic              command_known;
  register_kind_t    command_kind;

  logic              request;
  logic              request_command;
  logic [1:0]        request_select;
  logic              request_write;
  logic              request_clear;
  register_kind_t    request_kind;
  register_request_t request_register;
  logic              acknowledge;
  logic              acknowledge_sync;
  register_status_t  answer_status;
  logic [15:0]       answer_data;
  readback_t         answer_readback;
  logic              answer_taken;
  logic              readback_load;
  logic              core_up;

  always_comb begin
    readable  = 1'b1;
    writable  = 1'b0;
    read_data = '0;
    case (incoming_address)
      ADDRESS_ID:          read_data = ID_VALUE;
      ADDRESS_VERSION:     read_data = VERSION_VALUE;
      ADDRESS_PARAMS:      read_data = 16'(READS_IN_FLIGHT);
      ADDRESS_DRAIN_TIME:  begin
        read_data = drain_register;
        writable  = 1'b1;
      end
      ADDRESS_QSEL:        begin
        read_data = {6'd0, queue_select};
        writable  = 1'b1;
      end
      ADDRESS_COMMAND:     read_data = '0;
      ADDRESS_CFG_BASE0:   begin
        read_data = config_base[15:0];
        writable  = 1'b1;
      end
      ADDRESS_CFG_BASE1:   begin
        read_data = config_base[31:16];
        writable  = 1'b1;
      end
      ADDRESS_CFG_BASE2:   begin
        read_data = config_base[47:32];
        writable  = 1'b1;
      end
      ADDRESS_CFG_BASE3:   begin
        read_data = {12'd0, config_base[51:48]};
        writable  = 1'b1;
      end
      ADDRESS_CFG_RING:    begin
        read_data = {7'd0, config_enable, config_lowwater, config_log2size};
        writable  = 1'b1;
      end
      ADDRESS_CFG_START:   begin
        read_data = config_start;
        writable  = 1'b1;
      end
      ADDRESS_RB_BASE0:    read_data = readback.base[15:0];
      ADDRESS_RB_BASE1:    read_data = readback.base[31:16];
      ADDRESS_RB_BASE2:    read_data = readback.base[47:32];
      ADDRESS_RB_BASE3:    read_data = {12'd0, readback.base[51:48]};
      ADDRESS_RB_RING:     read_data = {6'd0, readback.error, readback.enable, readback.lowwater,
                                        readback.log2size};
      ADDRESS_RB_PRODUCER: read_data = readback.producer;
      ADDRESS_RB_FETCH:    read_data = readback.fetch;
      ADDRESS_RB_VISIBLE:  read_data = readback.visible;
      ADDRESS_RB_COUNT:    read_data = {6'd0, readback.count};
      ADDRESS_RB_HEAD:     read_data = {6'd0, readback.head};
      ADDRESS_RB_TAIL:     read_data = {6'd0, readback.tail};
      default:             readable = 1'b0;
    endcase
  end

  assign core_register = (incoming_address == ADDRESS_STATUS) | (incoming_address == ADDRESS_FREE_BLOCKS)
                       | (incoming_address == ADDRESS_READS_ACTIVE) | (incoming_address == ADDRESS_LAST_ERROR);
  assign known         = readable | core_register;
  assign command_write = incoming_write & (incoming_address == ADDRESS_COMMAND);
  assign command_code  = incoming_data[2:0];
  assign command_known = (command_code >= 3'd1) & (command_code <= 3'd4);

  always_comb begin
    case (command_code)
      3'd1:    command_kind = REG_CONFIG;
      3'd2:    command_kind = REG_READ;
      3'd3:    command_kind = REG_DISABLE;
      default: command_kind = REG_CLEAR_ERROR;
    endcase
  end

  // Core registers and known commands cross the bridge, the rest is
  // answered here
  assign to_core = known & (incoming_write ? (command_write & command_known)
                                             | (incoming_address == ADDRESS_LAST_ERROR)
                                           : core_register);

  always_comb begin
    immediate_command = ERROR_RESPONSE;
    immediate_data    = STATUS_ADDRESS;
    if (!known) begin
      immediate_data = STATUS_ADDRESS;
    end else if (to_core && !core_up) begin
      immediate_data = STATUS_RESET;
    end else if (incoming_write && command_write) begin
      immediate_data = STATUS_REFUSED;
    end else if (incoming_write && !writable) begin
      immediate_data = STATUS_ACCESS;
    end else if (incoming_write) begin
      immediate_command = WRITE_RESPONSE;
      immediate_data    = '0;
    end else begin
      immediate_command = READ_RESPONSE;
      immediate_data    = read_data;
    end
  end

  assign immediate      = (node_state == NODE_IDLE) & arrived & (~to_core | ~core_up);
  assign register_write = immediate & incoming_write & writable;

  // Bridge answer, taken once the acknowledge is seen
  assign answer_taken  = (node_state == NODE_BRIDGE) & request & acknowledge_sync;
  assign readback_load = answer_taken & request_command & (request_kind == REG_READ)
                       & (answer_status == REG_DONE);

  sync_cell u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // The core state is followed here so that accesses during a core reset
  // and initialization are answered at once instead of holding the node
  sync_cell u_core_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_up)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      node_state   <= NODE_IDLE;
      request      <= 1'b0;
      main_pending <= 1'b0;
      busy_pending <= 1'b0;
    end else begin
      case (node_state)
        NODE_IDLE: begin
          if (arrived) begin
            if (to_core && core_up) begin
              node_state <= NODE_BRIDGE;
            end else begin
              node_state   <= NODE_ANSWER;
              main_pending <= 1'b1;
            end
          end
        end
        NODE_ANSWER: begin
          if (main_sent) begin
            node_state   <= NODE_IDLE;
            main_pending <= 1'b0;
          end
        end
        NODE_BRIDGE: begin
          // A new request waits until the previous acknowledge has fallen.
          // A core reset abandons the request, which is then answered RESET.
          if (answer_taken || !core_up) begin
            request      <= 1'b0;
            node_state   <= NODE_RETURN;
            main_pending <= 1'b1;
          end else if (!request && !acknowledge_sync) begin
            request <= 1'b1;
          end
        end
        default: begin
          if (main_sent) begin
            main_pending <= 1'b0;
          end
          if (!acknowledge_sync && (!main_pending || main_sent)) begin
            node_state <= NODE_IDLE;
          end
        end
      endcase

      // One request at a time: the next one is refused with BUSY, and one
      // more while that answer waits is dropped
      if (arrived && node_state != NODE_IDLE && !busy_pending) begin
        busy_pending <= 1'b1;
      end else if (busy_sent) begin
        busy_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (arrived && node_state != NODE_IDLE && !busy_pending) begin
      busy_tag     <= incoming_tag;
      busy_address <= incoming_address;
    end
  end

  // Main response
  always_ff @(posedge ring_clk) begin
    if (node_state == NODE_IDLE && arrived) begin
      main_tag     <= incoming_tag;
      main_address <= incoming_address;
      main_command <= immediate_command[2:0];
      main_data    <= immediate_data;
    end else if (answer_taken) begin
      if (answer_status == REG_RESET) begin
        main_command <= ERROR_RESPONSE[2:0];
        main_data    <= STATUS_RESET;
      end else if (answer_status == REG_REFUSED) begin
        main_command <= ERROR_RESPONSE[2:0];
        main_data    <= STATUS_REFUSED;
      end else if (request_write) begin
        main_command <= WRITE_RESPONSE[2:0];
        main_data    <= '0;
      end else begin
        main_command <= READ_RESPONSE[2:0];
        main_data    <= answer_data;
      end
    end else if (node_state == NODE_BRIDGE && !core_up) begin
      main_command <= ERROR_RESPONSE[2:0];
      main_data    <= STATUS_RESET;
    end
  end

  // Bridge payload, stable while the request is high
  always_ff @(posedge ring_clk) begin
    if (node_state == NODE_IDLE && arrived && to_core) begin
      request_command <= command_write;
      request_write   <= incoming_write;
      request_clear   <= incoming_data[15];
      request_kind    <= command_kind;
      case (incoming_address)
        ADDRESS_STATUS:       request_select <= 2'd0;
        ADDRESS_FREE_BLOCKS:  request_select <= 2'd1;
        ADDRESS_READS_ACTIVE: request_select <= 2'd2;
        default:              request_select <= 2'd3;
      endcase
    end
  end

  always_comb begin
    request_register.kind     = request_kind;
    request_register.queue    = queue_select;
    request_register.base     = config_base;
    request_register.log2size = config_log2size;
    request_register.lowwater = config_lowwater;
    request_register.enable   = config_enable;
    request_register.start    = config_start;
  end

  // Read-back registers read as zero until the first READ after a ring reset
  logic      readback_clk;
  logic      readback_valid;
  readback_t readback_held;

  clock_gate u_readback_gate (
    .clk       (ring_clk),
    .enable    (readback_load),
    .scan_en   (scan_en),
    .gated_clk (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_held <= answer_readback;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      readback_valid <= 1'b0;
    end else if (readback_load) begin
      readback_valid <= 1'b1;
    end
  end

  assign readback = readback_valid ? readback_held : '0;

  // ===========================================================================
  // Drain time for the core
  // ===========================================================================

  logic        drain_request;
  logic        drain_request_sync;
  logic        drain_acknowledge;
  logic [15:0] drain_hold;

  sync_cell u_drain_sync (
    .clk (ring_clk),
    .d   (drain_request),
    .q   (drain_request_sync)
  );

  // The hold register is loaded only while the acknowledge is low, so it is
  // stable whenever the core can see the acknowledge high
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      drain_acknowledge <= 1'b0;
    end else begin
      drain_acknowledge <= drain_request_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (drain_request_sync && !drain_acknowledge) begin
      drain_hold <= drain_register;
    end
  end

  // ===========================================================================
  // Core side
  // ===========================================================================

  ring_bridge u_bridge (
    .clk                     (clk),
    .core_reset              (core_reset),
    .core_ready              (core_ready),
    .scan_en                 (scan_en),
    .request                 (request),
    .request_command         (request_command),
    .request_select          (request_select),
    .request_write           (request_write),
    .request_clear           (request_clear),
    .request_register        (request_register),
    .acknowledge             (acknowledge),
    .answer_status           (answer_status),
    .answer_data             (answer_data),
    .answer_readback         (answer_readback),
    .drain_request           (drain_request),
    .drain_acknowledge       (drain_acknowledge),
    .drain_hold              (drain_hold),
    .drain_time              (drain_time),
    .register_valid          (register_valid),
    .register_ready          (register_ready),
    .register_request        (register_request),
    .register_response_valid (register_response_valid),
    .register_response       (register_response),
    .free_blocks             (free_blocks),
    .reads_in_flight         (reads_in_flight),
    .draining                (draining),
    .error_report_valid      (error_report_valid),
    .error_report            (error_report)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge ring_clk) begin
    if (!ring_reset) begin
      assert (!(forward && !forward_pop && forward_count == 3'd4))
        else $error("register_ring: forwarding buffer overrun");
    end
  end

endmodule
