// ============================================================================
// read_tracker_probe.sv : occupancy of the in-flight table
// ============================================================================

`timescale 1ns/1ps

// Bound into read_tracker by tests/throughput_bind.sv. Its counting window
// follows the same plusargs as that of context_pipe_probe.
module read_tracker_probe (
  input logic       clk,
  input logic       reset,
  input logic       allocation_valid,
  input logic       allocation_ready,
  input logic [4:0] allocation_length,
  input logic [6:0] free_entries,
  input logic [6:0] reads_in_flight,
  input logic       arvalid,
  input logic       arready,
  input logic [5:0] arid,
  input logic [7:0] arlen,
  input logic [5:0] allocate_index,
  input logic       rvalid,
  input logic       rready,
  input logic [5:0] rid,
  input logic [63:0] complete,
  input logic [63:0] released
);

  import tdf_tb_pkg::*;

  longint window;
  longint reads;
  longint descriptors;
  longint occupancy;
  longint full_cycles;
  longint allocation_waits;
  longint ar_waits;
  longint allocated_at [64];
  longint issued_at    [64];
  longint last_beat_at [64];
  longint complete_at  [64];
  int     beats_left   [64];
  bit     was_complete [64];
  longint phase [4];
  longint retired;
  int     probe_after;
  int     probe_cycles;
  int     probe_until;
  bit     open_window;
  bit     closed;

  initial begin
    window           = 0;
    reads            = 0;
    descriptors      = 0;
    occupancy        = 0;
    full_cycles      = 0;
    allocation_waits = 0;
    ar_waits         = 0;
    open_window      = 1'b0;
    retired          = 0;
    for (int k = 0; k < 4; k++) begin
      phase[k] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      allocated_at[i] = 0;
      issued_at[i]    = 0;
      last_beat_at[i] = 0;
      complete_at[i]  = 0;
      beats_left[i]   = 0;
      was_complete[i] = 1'b0;
    end
    closed           = 1'b0;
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
    // Times of each read, kept outside the window too
    if (!reset) begin
      if (allocation_valid && allocation_ready) begin
        allocated_at[allocate_index] = cycle;
        was_complete[allocate_index] = 1'b0;
      end
      if (arvalid && arready) begin
        issued_at[arid]  = cycle;
        beats_left[arid] = int'(arlen) + 1;
      end
      if (rvalid && rready && beats_left[rid] > 0) begin
        beats_left[rid]--;
        if (beats_left[rid] == 0) begin
          last_beat_at[rid] = cycle;
        end
      end
      for (int i = 0; i < 64; i++) begin
        if (complete[i] && !was_complete[i] && beats_left[i] == 0 && last_beat_at[i] >= issued_at[i]) begin
          was_complete[i] = 1'b1;
          complete_at[i]  = cycle;
        end
        if (released[i]) begin
          if (open_window) begin
            retired++;
            phase[0] += issued_at[i] - allocated_at[i];
            phase[1] += last_beat_at[i] - issued_at[i];
            phase[2] += complete_at[i] - last_beat_at[i];
            phase[3] += cycle - complete_at[i];
          end
          was_complete[i] = 1'b0;
        end
      end
    end
    if (!reset && open_window) begin
      window++;
      occupancy += longint'(reads_in_flight);
      if (free_entries == 7'd0) begin
        full_cycles++;
      end
      if (allocation_valid && allocation_ready) begin
        reads++;
        descriptors += longint'(allocation_length);
      end
      if (allocation_valid && !allocation_ready) begin
        allocation_waits++;
      end
      if (arvalid && !arready) begin
        ar_waits++;
      end
    end
  end

  final begin
    $display("PROBE tracker over %0d cycles: %0d reads of %0.2f descriptors, %0.1f entries in flight on average (%0.0f cycles each), no free entry in %0d cycles, allocation waiting %0d, AR waiting %0d",
             window, reads, (reads == 0) ? 0.0 : real'(descriptors) / real'(reads),
             (window == 0) ? 0.0 : real'(occupancy) / real'(window),
             (reads == 0) ? 0.0 : real'(occupancy) / real'(reads), full_cycles, allocation_waits, ar_waits);
    if (retired != 0) begin
      $display("PROBE tracker, %0d reads retired: allocation to AR %0.1f, AR to last beat %0.1f, last beat to complete %0.1f, complete to retired %0.1f cycles",
               retired, real'(phase[0]) / real'(retired), real'(phase[1]) / real'(retired),
               real'(phase[2]) / real'(retired), real'(phase[3]) / real'(retired));
    end
  end

endmodule
