// ============================================================================
// ring_bridge.sv : core side of the register ring bridge
// ============================================================================

module ring_bridge
  import tdf_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset,
  input  logic               core_ready,
  input  logic               scan_en,

  // Ring side, held stable while request is high
  input  logic               request,
  input  logic               request_command,
  input  logic [1:0]         request_select,
  input  logic               request_write,
  input  logic               request_clear,
  input  register_request_t  request_register,
  output logic               acknowledge,
  output register_status_t   answer_status,
  output logic [15:0]        answer_data,
  output logic [139:0]       answer_readback,

  // Drain time, fetched from the ring side after every core reset
  output logic               drain_request,
  input  logic               drain_acknowledge,
  input  logic [15:0]        drain_hold,
  output logic [15:0]        drain_time,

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
  input  error_report_t      error_report
);

  typedef enum logic [2:0] {
    BRIDGE_IDLE   = 3'd0,
    BRIDGE_CHECK  = 3'd1,
    BRIDGE_ISSUE  = 3'd2,
    BRIDGE_WAIT   = 3'd3,
    BRIDGE_ANSWER = 3'd4
  } bridge_state_t;

  typedef enum logic [1:0] {
    DRAIN_SETTLE = 2'd0,
    DRAIN_ASK    = 2'd1,
    DRAIN_DONE   = 2'd2
  } drain_state_t;

  // Read-back copy of a queue, as the ring node keeps it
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

  localparam logic [1:0] SELECT_STATUS = 2'd0;
  localparam logic [1:0] SELECT_FREE   = 2'd1;
  localparam logic [1:0] SELECT_ACTIVE = 2'd2;

  // ===========================================================================
  // Synchronizers
  // ===========================================================================

  logic request_sync;
  logic drain_acknowledge_sync;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  sync_cell u_drain_sync (
    .clk (clk),
    .d   (drain_acknowledge),
    .q   (drain_acknowledge_sync)
  );

  // ===========================================================================
  // Requests
  // ===========================================================================

  bridge_state_t     state;
  logic [1:0]        settle;
  logic              aborted;
  logic              copied_command;
  logic [1:0]        copied_select;
  logic              copied_write;
  logic              copied_clear;
  logic [15:0]       last_error;
  logic              capture;
  logic              copy_clk;
  logic              context_clk;
  logic [15:0]       read_value;
  logic              request_released;

  // A request still high after a core reset has been answered by the ring
  // node, so only a request raised after one low cycle is served. This also
  // keeps the answer registers stable while the ring node may sample them.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_released <= 1'b0;
    end else if (!request_sync) begin
      request_released <= 1'b1;
    end
  end

  assign capture = (state == BRIDGE_IDLE) & request_sync & request_released;

  // The payload is copied once and used only if the request is still high
  // two cycles later, so a ring reset during the copy cannot start a command
  // made of reset staging registers
  clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copied_command   <= request_command;
    copied_select    <= request_select;
    copied_write     <= request_write;
    copied_clear     <= request_clear;
    register_request <= request_register;
  end

  always_comb begin
    case (copied_select)
      SELECT_STATUS: read_value = {14'd0, draining, core_ready};
      SELECT_FREE:   read_value = {5'd0, free_blocks};
      SELECT_ACTIVE: read_value = {9'd0, reads_in_flight};
      default:       read_value = last_error;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state       <= BRIDGE_IDLE;
      settle      <= '0;
      aborted     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        BRIDGE_IDLE: begin
          aborted <= 1'b0;
          settle  <= '0;
          if (capture) begin
            state <= BRIDGE_CHECK;
          end
        end
        BRIDGE_CHECK: begin
          settle <= settle + 1'b1;
          if (!request_sync) begin
            state <= BRIDGE_IDLE;
          end else if (settle == 2'd2) begin
            if (core_ready && copied_command) begin
              state <= BRIDGE_ISSUE;
            end else begin
              state       <= BRIDGE_ANSWER;
              acknowledge <= 1'b1;
            end
          end
        end
        BRIDGE_ISSUE: begin
          if (!request_sync) begin
            aborted <= 1'b1;
          end
          if (register_ready) begin
            state <= BRIDGE_WAIT;
          end
        end
        BRIDGE_WAIT: begin
          if (!request_sync) begin
            aborted <= 1'b1;
          end
          // A command that the ring side gave up still completes in the core
          if (register_response_valid) begin
            if (aborted || !request_sync) begin
              state <= BRIDGE_IDLE;
            end else begin
              state       <= BRIDGE_ANSWER;
              acknowledge <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            state       <= BRIDGE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  assign register_valid = state == BRIDGE_ISSUE;

  // Answer, held while acknowledge is high
  always_ff @(posedge clk) begin
    if (state == BRIDGE_CHECK && settle == 2'd2) begin
      if (core_ready) begin
        answer_status <= REG_DONE;
      end else begin
        answer_status <= REG_RESET;
      end
      answer_data <= read_value;
    end else if (state == BRIDGE_WAIT && register_response_valid) begin
      answer_status <= register_response.status;
    end
  end

  clock_gate u_context_gate (
    .clk       (clk),
    .enable    ((state == BRIDGE_WAIT) & register_response_valid),
    .scan_en   (scan_en),
    .gated_clk (context_clk)
  );

  readback_t answer;
  /* verilator lint_off UNUSEDSIGNAL */
  context_t  word;
  /* verilator lint_on UNUSEDSIGNAL */

  // The reserved bits of the context word hold the context cache's own flags
  assign word = register_response.context_word;

  always_ff @(posedge context_clk) begin
    answer.base     <= word.base;
    answer.error    <= word.error;
    answer.enable   <= word.enable;
    answer.lowwater <= word.lowwater;
    answer.log2size <= word.log2size;
    answer.producer <= word.producer;
    answer.fetch    <= word.fetch;
    answer.visible  <= register_response.visibility.inflight ? register_response.visibility.oldest_start
                                                             : word.fetch;
    answer.count    <= word.count;
    answer.head     <= word.head;
    answer.tail     <= word.tail;
  end

  assign answer_readback = answer;

  // ===========================================================================
  // Last error
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_error <= '0;
    end else if (error_report_valid) begin
      last_error <= {1'b1, 1'b0, 2'(error_report.cause), 2'b00, error_report.queue};
    end else if (state == BRIDGE_CHECK && settle == 2'd2 && core_ready
                 && copied_write && copied_clear) begin
      last_error <= '0;
    end
  end

  // ===========================================================================
  // Drain time
  // ===========================================================================

  // The default holds until the ring side's value arrives, well within the
  // initialization after a core reset
  drain_state_t drain_state;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_state   <= DRAIN_SETTLE;
      drain_request <= 1'b0;
      drain_time    <= 16'h0800;
    end else begin
      if (drain_state == DRAIN_SETTLE && !drain_acknowledge_sync) begin
        drain_state   <= DRAIN_ASK;
        drain_request <= 1'b1;
      end else if (drain_state == DRAIN_ASK && drain_acknowledge_sync) begin
        drain_state   <= DRAIN_DONE;
        drain_request <= 1'b0;
        drain_time    <= drain_hold;
      end
    end
  end

endmodule
