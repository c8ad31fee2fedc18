// ============================================================================
// chainer_probe.sv : service state counters of a chainer
// ============================================================================

`timescale 1ns/1ps

// Bound into chainer by tests/throughput_bind.sv. Its counting window
// follows the same plusargs as that of context_pipe_probe.
module chainer_probe #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic       reset,
  input logic       lane_valid,
  input logic       lane_ready,
  input logic       service_busy,
  input logic       step,
  input logic       scan_ready,
  input logic       front_valid,
  input logic       segment_space,
  input logic       finish_wanted,
  input logic       finish,
  input logic       activate,
  input logic       picks_waiting,
  input logic [1:0] entry_count,
  input logic [2:0] front_state,
  input logic       load_valid,
  input logic       load_ready,
  input logic       response_valid,
  input logic       pinned_full,
  input logic       service_ok,
  input logic       at_end,
  input logic       ahead_zero,
  input logic       need_rewalk,
  input logic       walk_valid,
  input logic       walk_ready,
  input logic       chain_busy,
  input logic       restart_pending,
  input logic       last_next_visible,
  input logic       last_next_trusted,
  input logic [1:0] walk_waiting
);

  import tdf_tb_pkg::*;

  localparam int STATES = 24;

  string names [STATES] = '{
    "service, step taken",
    "service, segment queue full",
    "service, no walked block",
    "service, finish waiting",
    "service, other",
    "idle, no pick",
    "idle, front entry to load",
    "idle, front entry loading",
    "idle, front entry head walk to send",
    "idle, front entry head walk out",
    "idle, front entry second walk to send",
    "idle, front entry second walk out",
    "idle, front entry ready",
    "idle, front entry yielding",
    "idle, picks not yet in an entry",
    "idle, other",
    "service, next block walk out",
    "service, at the visible index",
    "service, block walked before its flags",
    "service, queue stopped",
    "service, next block walk waiting to be sent",
    "service, next block walk restarting",
    "service, next block not yet visible",
    "service, next block walk not asked"
  };

  longint counts [STATES];
  longint lane_sent;
  longint load_requests;
  longint load_waits;
  longint pinned_waits;
  longint window;
  longint walks;
  longint walk_refused;
  longint chain_cycles;
  int     probe_after;
  int     probe_cycles;
  int     probe_until;
  bit     open_window;
  bit     closed;

  initial begin
    for (int s = 0; s < STATES; s++) begin
      counts[s] = 0;
    end
    lane_sent     = 0;
    load_requests = 0;
    load_waits    = 0;
    pinned_waits  = 0;
    window        = 0;
    walks         = 0;
    walk_refused  = 0;
    chain_cycles  = 0;
    open_window   = 1'b0;
    closed        = 1'b0;
    if (!$value$plusargs("probe_after=%d", probe_after)) begin
      probe_after = 6000;
    end
    if (!$value$plusargs("probe_cycles=%d", probe_cycles)) begin
      probe_cycles = 5000;
    end
    if (!$value$plusargs("probe_until=%d", probe_until)) begin
      probe_until = 0;
    end
  end

  function automatic int state_of();
    if (service_busy) begin
      if (step) begin
        return 0;
      end
      if (scan_ready && !segment_space) begin
        return 1;
      end
      if (!scan_ready && !finish_wanted) begin
        if (!service_ok) begin
          return 19;
        end
        if (!front_valid) begin
          return 2;
        end
        if (at_end) begin
          if (walk_waiting != 2'd0 && chain_busy) begin
            return 20;
          end
          if (chain_busy) begin
            return 16;
          end
          if (restart_pending) begin
            return 21;
          end
          if (!last_next_visible) begin
            return 22;
          end
          return 23;
        end
        if (ahead_zero) begin
          return 17;
        end
        if (need_rewalk) begin
          return 18;
        end
        return 4;
      end
      if (finish_wanted && !finish) begin
        return 3;
      end
      return 4;
    end
    if (!picks_waiting) begin
      return 5;
    end
    if (entry_count == 2'd0) begin
      return 14;
    end
    if (front_state <= 3'd6) begin
      return 6 + int'(front_state);
    end
    if (front_state == 3'd7) begin
      return 13;
    end
    return 15;
  endfunction

  always @(posedge clk) begin
    longint sent;
    sent = lane_count[0] + lane_count[1];
    if (!reset && !closed) begin
      if (!open_window && sent >= longint'(probe_after)) begin
        open_window = 1'b1;
      end
      if (open_window && ((probe_cycles != 0 && window >= longint'(probe_cycles))
                          || (probe_until != 0 && sent >= longint'(probe_until)))) begin
        open_window = 1'b0;
        closed      = 1'b1;
      end
    end
    if (!reset && open_window) begin
      window++;
      counts[state_of()]++;
      if (lane_valid && lane_ready) begin
        lane_sent++;
      end
      if (load_valid && load_ready) begin
        load_requests++;
      end
      if (load_valid && !load_ready) begin
        load_waits++;
      end
      if (pinned_full) begin
        pinned_waits++;
      end
      if (walk_valid && walk_ready) begin
        walks++;
      end
      if (walk_valid && !walk_ready) begin
        walk_refused++;
      end
      if (chain_busy) begin
        chain_cycles++;
      end
    end
  end

  final begin
    $display("PROBE chainer %0d over %0d cycles: %0d descriptors sent, %0d loads, %0d cycles with a load refused, %0d cycles at the pinned limit with a load to send",
             LANE, window, lane_sent, load_requests, load_waits, pinned_waits);
    $display("PROBE chainer %0d: %0d walks sent, %0d cycles with a walk refused by the link store, %0d cycles with a chain walk out",
             LANE, walks, walk_refused, chain_cycles);
    for (int s = 0; s < STATES; s++) begin
      if (counts[s] != 0) begin
        $display("PROBE   chainer %0d %-40s %7d %5.1f%%", LANE, names[s], counts[s],
                 100.0 * real'(counts[s]) / real'(window));
      end
    end
  end

endmodule
