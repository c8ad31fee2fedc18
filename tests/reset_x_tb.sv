// ============================================================================
// reset_x_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // Control outputs are checked from these edges after the resets fall:
  // two synchronizer stages, the reset itself and the port register, with
  // margin. Payload outputs are only reported.
  localparam int CORE_START  = 8;
  localparam int RING_START  = 4;
  localparam int RESET_RING  = 16;
  localparam int AFTER_RESET = 400;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  wire         m_axi_arvalid;
  wire  [63:0] m_axi_araddr;
  wire  [5:0]  m_axi_arid;
  wire  [7:0]  m_axi_arlen;
  wire  [2:0]  m_axi_arsize;
  wire  [1:0]  m_axi_arburst;
  wire         m_axi_rready;
  wire         db_ready;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  wire         lane0_valid;
  wire         lane0_sop;
  wire         lane0_eop;
  wire         lane1_valid;
  wire         lane1_sop;
  wire         lane1_eop;
  wire         pick_ready;
  wire         qstat_valid;
  wire  [9:0]  qstat_queue;
  wire         qstat_ready_pkt;
  wire         qstat_work;
  wire  [15:0] scan_out;

  // Functional mode, every input idle and every ready low
  tdf u_tdf (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (512'h0),
    .m_axi_rid      (6'h0),
    .m_axi_rresp    (2'h0),
    .m_axi_rlast    (1'b0),
    .db_valid       (1'b0),
    .db_ready       (db_ready),
    .db_queue       (10'h0),
    .db_producer    (16'h0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .lane0_valid    (lane0_valid),
    .lane0_ready    (1'b0),
    .lane0_desc     (),
    .lane0_queue    (),
    .lane0_sop      (lane0_sop),
    .lane0_eop      (lane0_eop),
    .lane1_valid    (lane1_valid),
    .lane1_ready    (1'b0),
    .lane1_desc     (),
    .lane1_queue    (),
    .lane1_sop      (lane1_sop),
    .lane1_eop      (lane1_eop),
    .pick_valid     (1'b0),
    .pick_ready     (pick_ready),
    .pick_queue     (10'h0),
    .pick_port      (1'b0),
    .pick_packets   (2'h0),
    .qstat_valid    (qstat_valid),
    .qstat_ready    (1'b0),
    .qstat_queue    (qstat_queue),
    .qstat_ready_pkt(qstat_ready_pkt),
    .qstat_work     (qstat_work)
  );

  always #0.56 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  int core_cycle = 0;
  int ring_cycle = 0;
  int release_cycle = -1;

  always @(posedge clk) core_cycle <= core_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  initial begin
    repeat (RESET_RING) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    release_cycle = core_cycle;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  localparam int CONTROLS = 8;
  int first_unknown [CONTROLS];
  int samples = 0;

  function automatic string control_name(int index);
    case (index)
      0: return "m_axi_arvalid";
      1: return "m_axi_rready";
      2: return "db_ready";
      3: return "lane0_valid";
      4: return "lane1_valid";
      5: return "pick_ready";
      6: return "qstat_valid";
      7: return "ring_out_valid";
      default: return "none";
    endcase
  endfunction

  wire [6:0] core_controls = {qstat_valid, pick_ready, lane1_valid, lane0_valid,
                              db_ready, m_axi_rready, m_axi_arvalid};

  initial begin
    for (int index = 0; index < CONTROLS; index++) first_unknown[index] = -1;
  end

  always @(negedge clk) begin
    if (core_cycle >= CORE_START) begin
      samples++;
      for (int index = 0; index < 7; index++) begin
        if (core_controls[index] !== 1'b0 && core_controls[index] !== 1'b1 && first_unknown[index] < 0)
          first_unknown[index] = core_cycle;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle >= RING_START && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1 && first_unknown[7] < 0)
      first_unknown[7] = ring_cycle;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  initial begin
    int failures;
    failures = 0;
    wait (release_cycle >= 0);
    repeat (AFTER_RESET) @(posedge clk);
    @(negedge clk);

    for (int index = 0; index < CONTROLS; index++) begin
      if (first_unknown[index] < 0) begin
        $display("PASS reset_x/%0s: known from cycle %0d", control_name(index), index == 7 ? RING_START : CORE_START);
      end else begin
        $display("FAIL reset_x/%0s: unknown at %0s cycle %0d", control_name(index),
                 index == 7 ? "ring_clk" : "clk", first_unknown[index]);
        failures++;
      end
    end

    // Payload is defined only while its valid is high
    if (^{m_axi_araddr, m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst} === 1'bx)
      $display("NOTE reset_x: AR payload unknown while m_axi_arvalid is %b", m_axi_arvalid);
    if (^{qstat_queue, qstat_ready_pkt, qstat_work} === 1'bx)
      $display("NOTE reset_x: qstat payload unknown while qstat_valid is %b", qstat_valid);
    if (^{lane0_sop, lane0_eop, lane1_sop, lane1_eop} === 1'bx)
      $display("NOTE reset_x: lane flags unknown while the lanes are idle");
    if (^ring_out_data === 1'bx)
      $display("NOTE reset_x: ring_out_data unknown while ring_out_valid is %b", ring_out_valid);

    $display("reset_x: after initialization db_ready %b, pick_ready %b, m_axi_rready %b",
             db_ready, pick_ready, m_axi_rready);
    $display("reset_x: %0d failures, %0d clk samples, reset released at clk cycle %0d, ended at %0d",
             failures, samples, release_cycle, core_cycle);
    $finish;
  end

endmodule
