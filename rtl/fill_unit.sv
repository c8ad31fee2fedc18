// ============================================================================
// fill_unit.sv : R beat registers and per-leg fill buffers
// ============================================================================

module fill_unit
  import tdf_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // Beat at the pins and its steering from the tracker
  input  logic [511:0]       m_axi_rdata,
  input  logic               beat_capture,
  input  logic               beat_ready,
  input  logic               steer_valid,
  output logic               steer_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  beat_steer_t        steer,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               fill_done_valid,
  output entry_t             fill_done_entry,

  // Pool bank writes
  output logic [15:0]        fill_write,
  output logic [15:0][7:0]   fill_row,
  output logic [15:0][127:0] fill_data,
  input  logic [15:0]        fill_accepted
);

  localparam int LEGS  = 2;
  localparam int SLOTS = 2;

  // ---------------------------------------------------------------------------
  // F0 at the pins
  // ---------------------------------------------------------------------------

  logic         beat_clock;
  logic [511:0] beat_register;
  logic         beat_valid;
  logic         leg_load;

  // The beat register is clocked whenever RREADY is high, not only when a
  // beat arrives. RVALID comes from the pins late in the cycle, and the clock
  // gate's enable must settle earlier than a register's input. A beat held in
  // F0 never meets RREADY high, so a capture without RVALID loses nothing.
  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_ready),
    .scan_en   (scan_en),
    .gated_clk (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_register <= m_axi_rdata;
  end

  // F1 moves in step with the tracker's steer register
  assign leg_load = beat_valid & (~steer_valid | steer_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_capture | (beat_valid & ~leg_load);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && beat_ready && beat_valid) begin
      assert (leg_load)
        else $error("fill_unit: RREADY high while F0 holds a beat that does not move");
    end
  end

  // ---------------------------------------------------------------------------
  // F1, one per leg
  // ---------------------------------------------------------------------------

  // Both legs take every beat because the leg is known only once the
  // steering lookup is done, a cycle later than the data
  logic [LEGS-1:0][511:0] leg_register;

  for (genvar leg = 0; leg < LEGS; leg++) begin : g_leg
    logic         leg_clock;
    logic [511:0] beat;

    clock_gate u_leg_gate (
      .clk       (clk),
      .enable    (leg_load),
      .scan_en   (scan_en),
      .gated_clk (leg_clock)
    );

    always_ff @(posedge leg_clock) begin
      beat <= beat_register;
    end

    assign leg_register[leg] = beat;
  end

  // ---------------------------------------------------------------------------
  // Fill buffer, two beats per leg
  // ---------------------------------------------------------------------------

  logic [LEGS-1:0][SLOTS-1:0]             slot_valid;
  logic [LEGS-1:0][SLOTS-1:0]             slot_group;
  logic [LEGS-1:0][SLOTS-1:0][7:0]        slot_row;
  logic [LEGS-1:0][SLOTS-1:0][3:0]        slot_pending;
  entry_t [LEGS-1:0][SLOTS-1:0]           slot_entry;
  logic [LEGS-1:0][SLOTS-1:0][3:0][127:0] slot_data;
  logic [LEGS-1:0][SLOTS-1:0]             slot_load;
  logic [LEGS-1:0][SLOTS-1:0]             slot_retire;
  logic [LEGS-1:0][SLOTS-1:0][3:0]        slot_written;
  logic                                   steer_leg;
  logic                                   steer_take;

  assign steer_leg   = steer.block[9];
  assign steer_ready = ~&slot_valid[steer_leg];

  // A beat with no slot belongs to no read in flight and is dropped here
  assign steer_take = steer_valid & steer_ready & (|steer.slots);

  always_comb begin
    for (int leg = 0; leg < LEGS; leg++) begin
      slot_load[leg][0] = steer_take & (steer_leg == 1'(leg)) & ~slot_valid[leg][0];
      slot_load[leg][1] = steer_take & (steer_leg == 1'(leg)) & slot_valid[leg][0];
    end
  end

  for (genvar leg = 0; leg < LEGS; leg++) begin : g_buffer
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic              slot_clock;
      logic [3:0][127:0] data;
      logic [7:0]        row;
      logic              group;
      entry_t            entry;

      clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (slot_load[leg][slot]),
        .scan_en   (scan_en),
        .gated_clk (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        data  <= leg_register[leg];
        row   <= steer.block[7:0];
        group <= steer.block[8];
        entry <= steer.entry;
      end

      assign slot_data[leg][slot]  = data;
      assign slot_row[leg][slot]   = row;
      assign slot_group[leg][slot] = group;
      assign slot_entry[leg][slot] = entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank writes
  // ---------------------------------------------------------------------------

  // Slot 0 goes first when both beats want one bank. Each bank of a leg is
  // written from whichever beat of that leg targets its group.
  logic [15:0] first_wants;
  logic [15:0] second_wants;
  logic [15:0] second_writes;

  always_comb begin
    for (int bank = 0; bank < 16; bank++) begin
      first_wants[bank]   = slot_valid[bank / 8][0] & (slot_group[bank / 8][0] == 1'((bank / 4) % 2)) & slot_pending[bank / 8][0][bank % 4];
      second_wants[bank]  = slot_valid[bank / 8][1] & (slot_group[bank / 8][1] == 1'((bank / 4) % 2)) & slot_pending[bank / 8][1][bank % 4];
      second_writes[bank] = second_wants[bank] & ~first_wants[bank];
      fill_write[bank]    = first_wants[bank] | second_wants[bank];
      fill_row[bank]      = (slot_row[bank / 8][0] & {8{first_wants[bank]}}) | (slot_row[bank / 8][1] & {8{second_writes[bank]}});
      fill_data[bank]     = (slot_data[bank / 8][0][bank % 4] & {128{first_wants[bank]}}) | (slot_data[bank / 8][1][bank % 4] & {128{second_writes[bank]}});
    end
  end

  always_comb begin
    for (int leg = 0; leg < LEGS; leg++) begin
      for (int j = 0; j < 4; j++) begin
        slot_written[leg][0][j] = fill_accepted[8 * leg + 4 * int'(slot_group[leg][0]) + j];
        slot_written[leg][1][j] = fill_accepted[8 * leg + 4 * int'(slot_group[leg][1]) + j] & second_writes[8 * leg + 4 * int'(slot_group[leg][1]) + j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Retirement, one beat a cycle
  // ---------------------------------------------------------------------------

  logic [3:0] done_vector;
  logic [3:0] done_select;

  always_comb begin
    for (int leg = 0; leg < LEGS; leg++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        done_vector[2 * leg + slot] = slot_valid[leg][slot] & (slot_pending[leg][slot] == 4'd0);
      end
    end
    done_select = done_vector & ~(done_vector - 4'd1);
    for (int leg = 0; leg < LEGS; leg++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_retire[leg][slot] = done_select[2 * leg + slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid      <= '0;
      slot_pending    <= '0;
      fill_done_valid <= 1'b0;
    end else begin
      for (int leg = 0; leg < LEGS; leg++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_load[leg][slot]) begin
            slot_valid[leg][slot]   <= 1'b1;
            slot_pending[leg][slot] <= steer.slots;
          end else begin
            slot_pending[leg][slot] <= slot_pending[leg][slot] & ~slot_written[leg][slot];
            if (slot_retire[leg][slot]) begin
              slot_valid[leg][slot] <= 1'b0;
            end
          end
        end
      end
      fill_done_valid <= |done_vector;
    end
  end

  always_ff @(posedge clk) begin
    if (|done_vector) begin
      fill_done_entry <= slot_entry[done_select[3:2] != 2'd0][done_select[1] | done_select[3]];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (beat_capture) begin
        assert (!beat_valid || leg_load)
          else $error("fill_unit: beat arrived with F0 held");
      end
    end
  end

endmodule
