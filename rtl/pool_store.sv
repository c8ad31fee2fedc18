// ============================================================================
// pool_store.sv : descriptor pool banks and lane read pipelines
// ============================================================================

module pool_store
  import tdf_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_mode,
  input  logic                     scan_en,

  // P0 candidates, index 0 is next in lane order
  input  logic [1:0][1:0]          request_valid,
  input  pool_request_t [1:0][1:0] request,
  output logic [1:0][1:0]          request_taken,

  // Fill writes
  input  logic [15:0]              fill_write,
  input  logic [15:0][7:0]         fill_row,
  input  logic [15:0][127:0]       fill_data,
  output logic [15:0]              fill_accepted,

  // P5 lane outputs
  output logic [1:0]               out_valid,
  output logic [1:0][127:0]        out_descriptor,
  output descriptor_tag_t [1:0]    out_tag
);

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------

  logic                  priority_lane;
  logic                  conflict;
  logic [1:0]            displaced;
  logic [1:0]            lane_read;
  logic [1:0]            lane_early;
  pool_request_t [1:0]   lane_request;
  logic [1:0][15:0]      read_by;
  logic [15:0]           bank_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_lane <= 1'b0;
    end else begin
      priority_lane <= ~priority_lane;
    end
  end

  assign conflict = request_valid[0][0] & request_valid[1][0]
                  & (request[0][0].bank == request[1][0].bank);

  assign displaced[0] = conflict & priority_lane;
  assign displaced[1] = conflict & ~priority_lane;

  // The displaced lane reads its next descriptor if that one misses the
  // contested bank, and reads the displaced one next cycle with priority
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_select
    assign request_taken[lane][0] = request_valid[lane][0] & ~displaced[lane];
    assign request_taken[lane][1] = displaced[lane] & request_valid[lane][1]
                                  & (request[lane][1].bank != request[1-lane][0].bank);
    assign lane_read[lane]        = request_taken[lane][0] | request_taken[lane][1];
    assign lane_early[lane]       = request_taken[lane][1];
    assign lane_request[lane]     = request_taken[lane][1] ? request[lane][1] : request[lane][0];

    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
      assign read_by[lane][bank] = lane_read[lane] & (lane_request[lane].bank == bank);
    end
  end

  assign bank_read     = read_by[0] | read_by[1];
  assign fill_accepted = fill_write & ~bank_read;

  // ---------------------------------------------------------------------------
  // P1 bank read
  // ---------------------------------------------------------------------------

  logic [15:0][127:0]    bank_data;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [7:0] address;

    always_comb begin
      if (read_by[0][bank]) begin
        address = lane_request[0].row;
      end else if (read_by[1][bank]) begin
        address = lane_request[1].row;
      end else begin
        address = fill_row[bank];
      end
    end

    sram_256x128 u_bank (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (bank_read[bank] | fill_write[bank]),
      .write      (fill_accepted[bank]),
      .address    (address),
      .write_data (fill_data[bank]),
      .read_data  (bank_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Lane pipelines P1 to P5
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 2; lane++) begin : g_pipe

    // Stage control
    logic                  p1_valid;
    logic                  p1_early;
    logic [3:0]            p1_bank;
    descriptor_tag_t       p1_tag;
    logic                  p2_valid;
    logic                  p2_early;
    logic [1:0]            p2_group;
    descriptor_tag_t       p2_tag;
    logic                  p3_valid;
    logic                  p3_early;
    descriptor_tag_t       p3_tag;
    logic [127:0]          p3_data;
    logic                  p4_valid;
    logic                  p4_early;
    descriptor_tag_t       p4_tag;
    logic [127:0]          p4_data;

    always_ff @(posedge clk) begin
      if (reset) begin
        p1_valid <= 1'b0;
        p2_valid <= 1'b0;
        p3_valid <= 1'b0;
        p4_valid <= 1'b0;
      end else begin
        p1_valid <= lane_read[lane];
        p2_valid <= p1_valid;
        p3_valid <= p2_valid;
        p4_valid <= p3_valid;
      end
    end

    always_ff @(posedge clk) begin
      p1_early <= lane_early[lane];
      p1_bank  <= lane_request[lane].bank;
      p1_tag   <= lane_request[lane].tag;
      p2_early <= p1_early;
      p2_group <= p1_bank[3:2];
      p2_tag   <= p1_tag;
      p3_early <= p2_early;
      p3_tag   <= p2_tag;
      p4_early <= p3_early;
      p4_tag   <= p3_tag;
    end

    // P2 group gather, one register per group in its channel
    logic [127:0]      p2_data [4];

    for (genvar group = 0; group < 4; group++) begin : g_group
      logic         group_clk;
      logic [127:0] gathered;
      logic [3:0]   source;

      assign source = {2'(group), p1_bank[1:0]};

      clock_gate u_gate (
        .clk       (clk),
        .enable    (p1_valid & (p1_bank[3:2] == group)),
        .scan_en   (scan_en),
        .gated_clk (group_clk)
      );

      always_ff @(posedge group_clk) begin
        gathered <= bank_data[source];
      end

      // Icarus takes a nested genvar as an index only through a constant copy
      localparam int GROUP = group;

      assign p2_data[GROUP] = gathered;
    end

    // P3 corner gather and P4 edge register
    always_ff @(posedge clk) begin
      p3_data <= p2_data[p2_group];
      p4_data <= p3_data;
    end

    // P5 lane output with one slot of reorder slack. A descriptor read ahead
    // of its predecessor waits in its slot until the predecessor arrives,
    // which is always the next cycle because the lane then holds priority.
    logic [1:0]            slot_valid;
    logic [1:0]            slot_waiting;
    logic                  head;
    logic [1:0][127:0]     slot_data;
    descriptor_tag_t [1:0] slot_tag;
    logic                  emit;
    logic [1:0]            remain;
    logic                  free_slot;
    logic                  waiting_remains;

    assign emit            = slot_valid[head] & ~slot_waiting[head];
    assign remain[0]       = slot_valid[0] & ~(emit & ~head);
    assign remain[1]       = slot_valid[1] & ~(emit & head);
    assign free_slot       = remain[0];
    assign waiting_remains = |(remain & slot_waiting);

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_valid   <= 2'b00;
        slot_waiting <= 2'b00;
        head         <= 1'b0;
      end else begin
        if (p4_valid) begin
          slot_valid              <= remain;
          slot_valid[free_slot]   <= 1'b1;
          slot_waiting            <= 2'b00;
          slot_waiting[free_slot] <= p4_early;
          if (waiting_remains | ~|remain) begin
            head <= free_slot;
          end else begin
            head <= remain[1];
          end
        end else begin
          slot_valid <= remain;
          if (emit) begin
            head <= ~head;
          end
        end
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic            slot_clk;
      logic [127:0]    held_data;
      descriptor_tag_t held_tag;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (p4_valid & (free_slot == slot)),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        held_data <= p4_data;
        held_tag  <= p4_tag;
      end

      localparam int SLOT = slot;

      assign slot_data[SLOT] = held_data;
      assign slot_tag[SLOT]  = held_tag;
    end

    assign out_valid[lane]      = emit;
    assign out_descriptor[lane] = slot_data[head];
    assign out_tag[lane]        = slot_tag[head];

    // Reorder and latency checks. A descriptor leaves no earlier than 5
    // cycles after its read was taken, and no later than 7.
    logic [6:0] taken_history;
    logic [3:0] in_flight;

    always_ff @(posedge clk) begin
      if (reset) begin
        taken_history <= '0;
        in_flight     <= '0;
      end else begin
        taken_history <= {taken_history[5:0], lane_read[lane]};
        in_flight     <= in_flight + 4'(lane_read[lane]) - 4'(emit);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (int'(in_flight) >= $countones(taken_history[3:0]) && int'(in_flight) <= $countones(taken_history))
          else $error("pool_store lane %0d: descriptor outside the 5 to 7 cycle window", lane);
        if (|(slot_valid & slot_waiting)) begin
          assert (p4_valid && !p4_early)
            else $error("pool_store lane %0d: early descriptor without its predecessor", lane);
        end
        if (p4_valid) begin
          assert (!(remain[0] && remain[1]))
            else $error("pool_store lane %0d: reorder slots overrun", lane);
        end
      end
    end

  end

  // Both lanes never read one bank in one cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(|(read_by[0] & read_by[1])))
        else $error("pool_store: two lane reads on one bank");
    end
  end

endmodule
