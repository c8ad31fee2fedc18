// ============================================================================
// context_pipe_probe.sv : wait counters of the context pipe slots
// ============================================================================

`timescale 1ns/1ps

// Bound into context_pipe by tests/throughput_bind.sv. It only reads the
// pipe's nets, so the design behaves as without it. The counting window
// opens in the first cycle in which both lanes together have sent
// +probe_after descriptors and stays open for +probe_cycles cycles, or
// until +probe_until descriptors have been sent.
module context_pipe_probe (
  input logic       clk,
  input logic       reset,
  input logic       init_done,

  // Lane slots
  input logic [1:0] lane_head_valid,
  input logic [1:0] lane_head_release,
  input logic [6:0] lane0_released,
  input logic [6:0] lane1_released,
  input logic [1:0] lane_pass,
  input logic [2:0] head_hit,
  input logic [2:0] head_miss,
  input logic [2:0] head_present,
  input logic [2:0] misc_holds,
  input logic [2:0] misc_holds_strict,
  input logic [2:0] w_holds,
  input logic [2:0] lane_head_holds,
  input logic [2:0] reread_holds,
  input logic [1:0] reread_ready_for,
  input logic       lane_conflict,
  input logic [1:0] w_free,
  input logic [2:0] vis_request,
  input logic [2:0] vis_grant,
  input logic       cache_full,

  // Misses
  input logic       victim_found,
  input logic       victim_ready,
  input logic [2:0] head_bank_free,
  input logic       miss_open,
  input logic [2:0] miss_request,
  input logic [2:0] miss_grant,

  // Misc slot
  input logic       misc_head_valid,
  input logic       misc_pass,
  input logic       misc_need_vis,
  input logic [2:0] misc_head_kind,
  input logic       x1_open,
  input logic       bypass_space,
  input logic       x1_valid,
  input logic       x1_word_ready,
  input logic       x2_valid,
  input logic       x2_free,
  input logic       x3_valid,
  input logic [2:0] x3_kind,
  input logic       x3_issue_phase,
  input logic       x3_readable,
  input logic       x3_channels_free,
  input logic       x3_ready,
  input logic       x3_lane_busy,
  input logic       x3_fill_clash,
  input logic       x3_put_clash,
  input logic       x3_room,
  input logic       misc_exit,

  // Misc sources
  input logic       fetch_valid,
  input logic       fetch_ready,
  input logic       doorbell_valid,
  input logic       doorbell_ready,
  input logic       completion_valid,
  input logic       completion_ready,
  input logic       reclaim_valid,
  input logic       reclaim_ready,
  input logic       allocation_valid,
  input logic       allocation_ready,
  input logic       next_write_valid
);

  import tdf_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Reasons
  // ---------------------------------------------------------------------------

  localparam int REASONS = 24;

  typedef enum int {
    IDLE            = 0,
    PASS            = 1,
    HIT_FILLING     = 2,
    MISC_SAME_QUEUE = 3,
    W_SAME_QUEUE    = 4,
    LANE0_SAME      = 5,
    REREAD          = 6,
    W_BUSY          = 7,
    VIS_PORT        = 8,
    MISS_NO_VICTIM  = 9,
    MISS_PUT_BUSY   = 10,
    MISS_BANK_HELD  = 11,
    MISS_MISC_QUEUE = 12,
    MISS_DEFERRED   = 13,
    MISS_LOST       = 14,
    MISS_GRANTED    = 15,
    LANE_SAME_QUEUE = 16,
    X1_FETCH_ISSUE  = 17,
    X1_FETCH_FINISH = 18,
    X1_X3_OTHER     = 19,
    X1_WORD         = 20,
    X1_X2           = 21,
    MISS_X1_SPACE   = 22,
    OTHER           = 23
  } reason_t;

  string names [REASONS] = '{
    "idle (no op at the head)",
    "passed lookup",
    "hit on an entry still filling",
    "misc op of the queue in the misc stages",
    "stalled lane W on the queue",
    "lane 0 head on the queue",
    "head re-read outstanding",
    "own W stage full",
    "visibility port taken",
    "miss, no victim (entries pinned)",
    "miss, dirty victim behind write-back",
    "miss, bank held by bypass write-back",
    "miss, misc op of the queue in the misc stages",
    "miss, deferred fill read",
    "miss, arbiter gave another slot",
    "miss granted (fill under way)",
    "lane head or W on the queue",
    "X1 full, fetch in X3 before issue",
    "X1 full, fetch in X3 after issue",
    "X1 full, other op held in X3",
    "X1 full, waiting for its bank word",
    "X1 full, X2 held by X3",
    "bypass miss, no stage free for its word",
    "other"
  };

  longint counts [3][REASONS];
  longint x3_kind_cycles [8];
  longint x3_fetch_issue_wait;
  longint x3_fetch_allocation_wait;
  longint x3_exit_blocked [5];
  longint fetch_waiting;
  longint doorbell_waiting;
  longint completion_waiting;
  longint reclaim_waiting;
  longint fetches;
  longint releases [2];
  longint empty_releases [2];
  longint released [2];
  longint loads [2];
  longint window_cycles;

  int     probe_after;
  int     probe_cycles;
  int     probe_until;
  bit     open_window;
  bit     closed;
  longint opened_at;
  string  probe_name;

  initial begin
    for (int s = 0; s < 3; s++) begin
      for (int r = 0; r < REASONS; r++) begin
        counts[s][r] = 0;
      end
    end
    for (int k = 0; k < 8; k++) begin
      x3_kind_cycles[k] = 0;
    end
    for (int k = 0; k < 5; k++) begin
      x3_exit_blocked[k] = 0;
    end
    x3_fetch_issue_wait      = 0;
    x3_fetch_allocation_wait = 0;
    fetch_waiting            = 0;
    doorbell_waiting         = 0;
    completion_waiting       = 0;
    reclaim_waiting          = 0;
    fetches                  = 0;
    for (int l = 0; l < 2; l++) begin
      releases[l]       = 0;
      empty_releases[l] = 0;
      released[l]       = 0;
      loads[l]          = 0;
    end
    window_cycles            = 0;
    open_window              = 1'b0;
    closed                   = 1'b0;
    opened_at                = 0;
    if (!$value$plusargs("probe_after=%d", probe_after)) begin
      probe_after = 6000;
    end
    if (!$value$plusargs("probe_cycles=%d", probe_cycles)) begin
      probe_cycles = 5000;
    end
    if (!$value$plusargs("probe_until=%d", probe_until)) begin
      probe_until = 0;
    end
    if (!$value$plusargs("probe_name=%s", probe_name)) begin
      probe_name = "run";
    end
  end

  // ---------------------------------------------------------------------------
  // Classification
  // ---------------------------------------------------------------------------

  // Reason of a miss that has not been granted
  function automatic reason_t miss_reason(input int s);
    if (miss_grant[s]) begin
      return MISS_GRANTED;
    end
    if (misc_holds_strict[s]) begin
      return MISS_MISC_QUEUE;
    end
    if (!victim_found && !(s == 2 && !misc_need_vis)) begin
      return MISS_NO_VICTIM;
    end
    if (!victim_ready && !(s == 2 && !misc_need_vis)) begin
      return MISS_PUT_BUSY;
    end
    if (!head_bank_free[s]) begin
      return MISS_BANK_HELD;
    end
    if (!miss_open) begin
      return MISS_DEFERRED;
    end
    if (miss_request[s]) begin
      return MISS_LOST;
    end
    return OTHER;
  endfunction

  // Reason why X1 cannot take the misc head
  function automatic reason_t x1_reason();
    if (x1_valid && !x1_word_ready) begin
      return X1_WORD;
    end
    if (x3_valid && !misc_exit) begin
      if (x3_kind == 3'd1 && x3_issue_phase) begin
        return X1_FETCH_ISSUE;
      end
      if (x3_kind == 3'd1) begin
        return X1_FETCH_FINISH;
      end
      return X1_X3_OTHER;
    end
    return X1_X2;
  endfunction

  function automatic reason_t lane_reason(input int l);
    if (!lane_head_valid[l]) begin
      return IDLE;
    end
    if (lane_pass[l]) begin
      return PASS;
    end
    if (head_miss[l] && !(~lane_head_release[l] & cache_full)) begin
      if (misc_holds_strict[l] && !miss_grant[l]) begin
        return MISS_MISC_QUEUE;
      end
      return miss_reason(l);
    end
    if (head_present[l] && !head_hit[l]) begin
      return HIT_FILLING;
    end
    if (misc_holds[l]) begin
      return MISC_SAME_QUEUE;
    end
    if (w_holds[l]) begin
      return W_SAME_QUEUE;
    end
    if (l == 1 && lane_conflict) begin
      return LANE0_SAME;
    end
    if (!reread_ready_for[l]) begin
      return REREAD;
    end
    if (!w_free[l]) begin
      return W_BUSY;
    end
    if (vis_request[l] && !vis_grant[l]) begin
      return VIS_PORT;
    end
    return OTHER;
  endfunction

  function automatic reason_t misc_reason();
    if (!misc_head_valid) begin
      return IDLE;
    end
    if (misc_pass) begin
      return PASS;
    end
    if (head_present[2] && !head_hit[2]) begin
      return HIT_FILLING;
    end
    if (head_hit[2]) begin
      if (misc_holds[2]) begin
        return MISC_SAME_QUEUE;
      end
      if (w_holds[2] || lane_head_holds[2]) begin
        return LANE_SAME_QUEUE;
      end
      if (reread_holds[2]) begin
        return REREAD;
      end
      if (!x1_open) begin
        return x1_reason();
      end
      if (vis_request[2] && !vis_grant[2]) begin
        return VIS_PORT;
      end
      return OTHER;
    end
    // Miss: a query takes an entry, any other op bypasses the cache
    if (misc_need_vis) begin
      return miss_reason(2);
    end
    if (misc_holds_strict[2]) begin
      return MISS_MISC_QUEUE;
    end
    if (w_holds[2] || lane_head_holds[2]) begin
      return LANE_SAME_QUEUE;
    end
    if (reread_holds[2]) begin
      return REREAD;
    end
    if (!bypass_space) begin
      return (x1_valid && !x1_word_ready) ? X1_WORD : x1_reason();
    end
    return miss_reason(2);
  endfunction

  // ---------------------------------------------------------------------------
  // Counting
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    longint sent;
    sent = lane_count[0] + lane_count[1];
    if (!reset && init_done && !closed) begin
      if (!open_window && sent >= longint'(probe_after)) begin
        open_window = 1'b1;
        opened_at   = cycle;
      end
      if (open_window && ((probe_cycles != 0 && window_cycles >= longint'(probe_cycles))
                          || (probe_until != 0 && sent >= longint'(probe_until)))) begin
        open_window = 1'b0;
        closed      = 1'b1;
      end
    end
    if (open_window && !reset) begin
      window_cycles++;
      counts[0][lane_reason(0)]++;
      counts[1][lane_reason(1)]++;
      counts[2][misc_reason()]++;
      if (x3_valid) begin
        x3_kind_cycles[x3_kind]++;
        if (x3_kind == 3'd1 && x3_issue_phase && x3_readable && !x3_channels_free) begin
          x3_fetch_issue_wait++;
        end
        if (x3_kind == 3'd1 && !x3_issue_phase && !x3_ready) begin
          x3_fetch_allocation_wait++;
        end
        if (!misc_exit && x3_ready) begin
          if (x3_lane_busy) begin
            x3_exit_blocked[0]++;
          end else if (x3_fill_clash) begin
            x3_exit_blocked[1]++;
          end else if (x3_put_clash) begin
            x3_exit_blocked[2]++;
          end else if (!x3_room) begin
            x3_exit_blocked[3]++;
          end else begin
            x3_exit_blocked[4]++;
          end
        end
      end
      for (int l = 0; l < 2; l++) begin
        if (lane_pass[l] && lane_head_release[l]) begin
          releases[l]++;
          released[l] += (l == 0) ? longint'(lane0_released) : longint'(lane1_released);
          if (((l == 0) ? lane0_released : lane1_released) == 7'd0) begin
            empty_releases[l]++;
          end
        end else if (lane_pass[l]) begin
          loads[l]++;
        end
      end
      if (misc_exit && x3_kind == 3'd1) begin
        fetches++;
      end
      if (fetch_valid && !fetch_ready) begin
        fetch_waiting++;
      end
      if (doorbell_valid && !doorbell_ready) begin
        doorbell_waiting++;
      end
      if (completion_valid && !completion_ready) begin
        completion_waiting++;
      end
      if (reclaim_valid && !reclaim_ready) begin
        reclaim_waiting++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  function automatic string share(input longint part, input longint whole);
    if (whole == 0) begin
      return "    -";
    end
    return $sformatf("%5.1f", 100.0 * real'(part) / real'(whole));
  endfunction

  final begin
    string kinds [6];
    kinds = '{"doorbell", "fetch", "read error", "register", "reclaim", "completion"};
    $display("PROBE %s: context pipe over %0d cycles from cycle %0d", probe_name, window_cycles, opened_at);
    $display("PROBE %-42s %14s %14s %14s", "state of the head op", "lane 0", "lane 1", "misc");
    for (int r = 0; r < REASONS; r++) begin
      if (counts[0][r] == 0 && counts[1][r] == 0 && counts[2][r] == 0) begin
        continue;
      end
      $display("PROBE %-42s %7d %s%% %7d %s%% %7d %s%%", names[r],
               counts[0][r], share(counts[0][r], window_cycles),
               counts[1][r], share(counts[1][r], window_cycles),
               counts[2][r], share(counts[2][r], window_cycles));
    end
    $display("PROBE X3 occupancy by kind (cycles, share of window):");
    for (int k = 0; k < 6; k++) begin
      $display("PROBE   %-12s %7d %s%%", kinds[k], x3_kind_cycles[k], share(x3_kind_cycles[k], window_cycles));
    end
    $display("PROBE fetches through X3 %0d, %0.2f X3 cycles each; before issue waiting for the previous allocation %0d, after issue waiting for the tracker %0d",
             fetches, (fetches == 0) ? 0.0 : real'(x3_kind_cycles[1]) / real'(fetches), x3_fetch_issue_wait,
             x3_fetch_allocation_wait);
    $display("PROBE X3 exit held: lane op of the queue %0d, fill capture %0d, write-back register %0d, output room %0d, other %0d",
             x3_exit_blocked[0], x3_exit_blocked[1], x3_exit_blocked[2], x3_exit_blocked[3], x3_exit_blocked[4]);
    for (int l = 0; l < 2; l++) begin
      $display("PROBE lane %0d: %0d loads, %0d releases (%0d empty), %0d descriptors released", l, loads[l],
               releases[l], empty_releases[l], released[l]);
    end
    $display("PROBE misc sources waiting at the misc FIFO: fetch %0d, doorbell %0d, completion %0d, reclaim %0d cycles",
             fetch_waiting, doorbell_waiting, completion_waiting, reclaim_waiting);
  end

endmodule
