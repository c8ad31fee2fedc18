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

  // P4 edge outputs to the lane output registers
  output logic [1:0]               out_valid,
  output logic [1:0]               out_early,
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
  // Lane pipelines P1 to P4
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

    // Edge outputs, where an early descriptor leads its predecessor by one cycle
    assign out_valid[lane]      = p4_valid;
    assign out_early[lane]      = p4_early;
    assign out_descriptor[lane] = p4_data;
    assign out_tag[lane]        = p4_tag;

  end

  // Both lanes never read one bank in one cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(|(read_by[0] & read_by[1])))
        else $error("pool_store: two lane reads on one bank");
    end
  end

endmodule
