// ============================================================================
// review_probe.sv : assertions on bank, misc and link-store hazards
// ============================================================================

`timescale 1ns/1ps

// Bound into tdf by tests/review_bind.sv. It reads nets only. Each check
// prints a REVIEW ERROR line and counts into tdf_tb_pkg::errors, so a bench
// that ends with errors fails. The limits come from the plusargs below and
// are set per case by tests/review_tb.sv.
module review_probe #(
  parameter int READS = 32
) (
  input logic        clk,
  input logic        reset,

  // Context banks
  input logic        context_ready,
  input logic        put_issue,
  input logic [1:0]  put_bank,
  input logic        writeback,
  input logic [1:0]  writeback_bank,
  input logic        miss_fire,
  input logic [9:0]  miss_queue,
  input logic        deferred_read,
  input logic [1:0]  read_bank,
  input logic        misc_exit,
  input logic        exit_writes,
  input logic        exit_bypass,
  input logic [9:0]  exit_queue,
  input logic        put_valid,

  // Misc lookup
  input logic        misc_head_valid,
  input logic [9:0]  misc_head_queue,
  input logic [2:0]  misc_head_kind,
  input logic        misc_pass,
  input logic        misc_lane_held,

  // Tracker
  input logic        allocation_valid,
  input logic        allocation_ready,
  input logic [6:0]  reads_in_flight,
  input logic        allocation_fire,
  input logic [5:0]  allocate_index,
  input logic [63:0] released,

  // Link store
  input logic        link_ready,
  input logic        flags_valid,
  input logic        flags_ready,
  input logic        next_request,
  input logic [9:0]  next_request_block,
  input logic        next_writeback,
  input logic [9:0]  next_writeback_block,
  input logic        next_writeback_grant,
  input logic [1:0]  walk_valid,
  input logic [1:0]  walk_ready,
  input logic [1:0][9:0] walk_block,
  input logic [1:0]  walk_trusted
);

  import tdf_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  int misc_age_limit  = 0;
  int lane_hold_limit = 0;
  int flags_age_limit = 0;

  initial begin
    if (!$value$plusargs("misc_age_limit=%d", misc_age_limit)) begin
      misc_age_limit = 0;
    end
    if (!$value$plusargs("lane_hold_limit=%d", lane_hold_limit)) begin
      lane_hold_limit = 0;
    end
    if (!$value$plusargs("flags_age_limit=%d", flags_age_limit)) begin
      flags_age_limit = 0;
    end
  end

  function automatic void probe_fail(input string text);
    $display("REVIEW ERROR cycle %0d: %s", cycle, text);
    fail(text);
  endfunction

  // ---------------------------------------------------------------------------
  // Context banks: one access per bank and cycle
  // ---------------------------------------------------------------------------

  longint exit_meets_grant = 0;
  longint exit_meets_writeback = 0;
  longint put_cycles = 0;
  longint bank_checks = 0;

  always @(posedge clk) begin
    int accesses [4];
    logic [1:0] miss_bank;
    if (!reset && context_ready) begin
      miss_bank = miss_queue[1:0];
      for (int b = 0; b < 4; b++) begin
        accesses[b] = int'(put_issue && put_bank == 2'(b))
                    + int'(writeback && writeback_bank == 2'(b))
                    + int'(miss_fire && !(writeback && writeback_bank == miss_bank) && miss_bank == 2'(b))
                    + int'(deferred_read && read_bank == 2'(b));
        if (accesses[b] > 1) begin
          probe_fail($sformatf("context bank %0d: %0d accesses in one cycle (write-back register %0d, victim write %0d, read %0d, deferred read %0d)",
                               b, accesses[b], put_issue && put_bank == 2'(b), writeback && writeback_bank == 2'(b),
                               miss_fire && miss_bank == 2'(b), deferred_read && read_bank == 2'(b)));
        end
      end
      bank_checks++;
      if (misc_exit && exit_writes && exit_bypass && miss_fire && miss_bank == exit_queue[1:0]) begin
        exit_meets_grant++;
      end
      if (misc_exit && exit_writes && exit_bypass && writeback && writeback_bank == exit_queue[1:0]) begin
        exit_meets_writeback++;
      end
      if (put_issue) begin
        put_cycles++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Misc lookup age
  // ---------------------------------------------------------------------------

  int     misc_age = 0;
  int     misc_age_most = 0;
  int     lane_hold = 0;
  int     lane_hold_most = 0;
  longint lane_hold_cycles = 0;

  always @(posedge clk) begin
    if (reset || !misc_head_valid || misc_pass) begin
      misc_age  = 0;
      lane_hold = 0;
    end else begin
      misc_age++;
      if (misc_lane_held) begin
        lane_hold++;
        lane_hold_cycles++;
      end else begin
        lane_hold = 0;
      end
      if (misc_age > misc_age_most) begin
        misc_age_most = misc_age;
      end
      if (lane_hold > lane_hold_most) begin
        lane_hold_most = lane_hold;
      end
      if (misc_age_limit > 0 && misc_age == misc_age_limit) begin
        probe_fail($sformatf("misc op of kind %0d on queue %0d has waited %0d cycles in the lookup",
                             misc_head_kind, misc_head_queue, misc_age));
      end
      if (lane_hold_limit > 0 && lane_hold == lane_hold_limit) begin
        probe_fail($sformatf("misc op of kind %0d on queue %0d held by lane heads of its queue for %0d cycles",
                             misc_head_kind, misc_head_queue, lane_hold));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tracker: a fetch in X3 never waits on a full table
  // ---------------------------------------------------------------------------

  longint allocation_waits = 0;
  int     allocation_wait = 0;
  int     allocation_wait_most = 0;
  longint issued_at [64];
  int     read_life_least = 1 << 30;
  int     read_life_most  = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (allocation_valid && int'(reads_in_flight) >= READS) begin
        probe_fail($sformatf("fetch allocation waits with all %0d tracker entries in flight", READS));
      end
      if (allocation_valid && !allocation_ready) begin
        allocation_wait++;
        allocation_waits++;
        if (allocation_wait > allocation_wait_most) begin
          allocation_wait_most = allocation_wait;
        end
      end else begin
        allocation_wait = 0;
      end
      if (allocation_fire) begin
        issued_at[allocate_index] = cycle;
      end
      for (int i = 0; i < READS; i++) begin
        if (released[i]) begin
          if (int'(cycle - issued_at[i]) < read_life_least) begin
            read_life_least = int'(cycle - issued_at[i]);
          end
          if (int'(cycle - issued_at[i]) > read_life_most) begin
            read_life_most = int'(cycle - issued_at[i]);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Link store: flags request age, walks against next-pointer updates
  // ---------------------------------------------------------------------------

  int     flags_age = 0;
  int     flags_age_most = 0;
  longint flags_wait_cycles = 0;
  longint next_since = 0;
  int     next_latency_most = 0;
  bit     next_open = 1'b0;
  longint walks_under_update = 0;
  longint walks = 0;
  longint walk_held_cycles = 0;

  always @(posedge clk) begin
    bit pending;
    if (reset || !link_ready) begin
      flags_age = 0;
      next_open = 1'b0;
    end else begin
      if (flags_valid && !flags_ready) begin
        flags_age++;
        flags_wait_cycles++;
        if (flags_age > flags_age_most) begin
          flags_age_most = flags_age;
        end
        if (flags_age_limit > 0 && flags_age == flags_age_limit) begin
          probe_fail($sformatf("flags write request has waited %0d cycles for its link bank", flags_age));
        end
      end else begin
        flags_age = 0;
      end

      // Cycles from a next-pointer request to its write into the bank
      if (next_request && !next_open) begin
        next_open  = 1'b1;
        next_since = cycle;
      end
      if (next_open && next_writeback_grant) begin
        next_open = 1'b0;
        if (int'(cycle - next_since) > next_latency_most) begin
          next_latency_most = int'(cycle - next_since);
        end
      end

      // A walk that reads a block whose next pointer is still on its way
      // may use that pointer only when the chainer does not trust it
      for (int l = 0; l < 2; l++) begin
        if (walk_valid[l] && !walk_ready[l] && next_request && next_request_block == walk_block[l]) begin
          walk_held_cycles++;
        end
        if (walk_valid[l] && walk_ready[l]) begin
          walks++;
          pending = (next_request && next_request_block == walk_block[l])
                  || (next_writeback && next_writeback_block == walk_block[l]);
          if (pending) begin
            walks_under_update++;
            if (walk_trusted[l]) begin
              probe_fail($sformatf("chainer %0d walks block %0d and trusts its next pointer while the next-pointer write of that block is pending",
                                   l, walk_block[l]));
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  final begin
    $display("REVIEW bank checks %0d cycles, write-back register writes %0d, bypass exits meeting a grant to their bank %0d, meeting a victim write to their bank %0d",
             bank_checks, put_cycles, exit_meets_grant, exit_meets_writeback);
    $display("REVIEW misc lookup: longest wait %0d cycles, longest hold by lane heads of its queue %0d cycles, %0d cycles held in all",
             misc_age_most, lane_hold_most, lane_hold_cycles);
    $display("REVIEW tracker: allocation waited %0d cycles in all, %0d at most; read life %0d to %0d cycles",
             allocation_waits, allocation_wait_most, read_life_least, read_life_most);
    $display("REVIEW link store: flags request waited %0d cycles in all, %0d at most; next-pointer write %0d cycles at most from request to bank; %0d walks, %0d of them on a block with its next pointer pending",
             flags_wait_cycles, flags_age_most, next_latency_most, walks, walks_under_update);
    $display("REVIEW link store: walks waited %0d cycles on a block whose next-pointer request was not yet taken",
             walk_held_cycles);
  end

endmodule
