// ============================================================================
// link_store_probe.sv : why the link banks refuse chainer walks
// ============================================================================

`timescale 1ns/1ps

// Bound into link_store by tests/throughput_bind.sv. Its counting window
// follows the same plusargs as that of context_pipe_probe.
module link_store_probe (
  input logic       clk,
  input logic       reset,
  input logic [1:0] walk_valid,
  input logic [1:0] walk_ready,
  input logic [1:0] walk_pop,
  input logic [1:0] walk_writeback,
  input logic [1:0] walk_append,
  input logic [1:0] walk_next,
  input logic [1:0] walk_reread,
  input logic [1:0] walk_flags,
  input logic [3:0] bank_busy,
  input logic       pop_valid,
  input logic       flags_valid,
  input logic       flags_ready
);

  import tdf_tb_pkg::*;

  localparam int REASONS = 8;

  string names [REASONS] = '{
    "free-list pop on the bank",
    "write-back on the bank",
    "free-chain append on the bank",
    "next-pointer read on the bank",
    "head re-read on the bank",
    "flags read on the bank",
    "other lane's walk on the bank",
    "other"
  };

  longint counts [REASONS];
  longint window;
  longint pops;
  longint flag_writes;
  longint flag_waits;
  longint busy_banks;
  int     probe_after;
  int     probe_cycles;
  int     probe_until;
  bit     open_window;
  bit     closed;

  initial begin
    for (int r = 0; r < REASONS; r++) begin
      counts[r] = 0;
    end
    window      = 0;
    pops        = 0;
    flag_writes = 0;
    flag_waits  = 0;
    busy_banks  = 0;
    open_window = 1'b0;
    closed      = 1'b0;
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

  function automatic int reason_of(input int l);
    if (walk_pop[l]) begin
      return 0;
    end
    if (walk_writeback[l]) begin
      return 1;
    end
    if (walk_append[l]) begin
      return 2;
    end
    if (walk_next[l]) begin
      return 3;
    end
    if (walk_reread[l]) begin
      return 4;
    end
    if (walk_flags[l]) begin
      return 5;
    end
    return 6;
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
      for (int l = 0; l < 2; l++) begin
        if (walk_valid[l] && !walk_ready[l]) begin
          counts[reason_of(l)]++;
        end
      end
      if (pop_valid) begin
        pops++;
      end
      if (flags_valid && flags_ready) begin
        flag_writes++;
      end
      if (flags_valid && !flags_ready) begin
        flag_waits++;
      end
      busy_banks += $countones(bank_busy);
    end
  end

  final begin
    $display("PROBE link store over %0d cycles: %0d pops, %0d flags writes, %0d cycles with a flags write waiting, %0.2f banks busy per cycle",
             window, pops, flag_writes, flag_waits, (window == 0) ? 0.0 : real'(busy_banks) / real'(window));
    for (int r = 0; r < REASONS; r++) begin
      if (counts[r] != 0) begin
        $display("PROBE   walk refused, %-32s %7d", names[r], counts[r]);
      end
    end
  end

endmodule
