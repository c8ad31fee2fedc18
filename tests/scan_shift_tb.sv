// ============================================================================
// scan_shift_tb.sv : shift random data through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 128;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode, both clocks at 10 ns, every other input held low
  tdf u_tdf (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .m_axi_arready (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rdata   ('0),
    .m_axi_rid     ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   (1'b0),
    .db_valid      (1'b0),
    .db_queue      ('0),
    .db_producer   ('0),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .lane0_ready   (1'b0),
    .lane1_ready   (1'b0),
    .pick_valid    (1'b0),
    .pick_queue    ('0),
    .pick_port     (1'b0),
    .pick_packets  ('0),
    .qstat_ready   (1'b0),
    .m_axi_arvalid (),
    .m_axi_araddr  (),
    .m_axi_arid    (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_rready  (),
    .db_ready      (),
    .ring_out_valid(),
    .ring_out_data (),
    .lane0_valid   (),
    .lane0_desc    (),
    .lane0_queue   (),
    .lane0_sop     (),
    .lane0_eop     (),
    .lane1_valid   (),
    .lane1_desc    (),
    .lane1_queue   (),
    .lane1_sop     (),
    .lane1_eop     (),
    .pick_ready    (),
    .qstat_valid   (),
    .qstat_queue   (),
    .qstat_ready_pkt(),
    .qstat_work    ()
  );

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------

  int length   [CHAINS];
  int inverted [CHAINS];
  int longest = 0;

  initial begin
    string path;
    int    file;
    int    chain;
    int    count;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL scan_shift: no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan_shift: cannot open %0s", path);
      $finish;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d", chain, length[chain], inverted[chain]) == 3) begin
      count++;
      if (length[chain] > longest) longest = length[chain];
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("FAIL scan_shift: %0d chains in %0s, %0d expected", count, path, CHAINS);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  // Data changes on the falling edge and scan_out is sampled just before the
  // next one. After rising edge n the last flop of a chain of length L holds
  // the bit that was presented before edge n - L + 1.
  logic [CHAINS-1:0] sent [$];
  int errors   [CHAINS];
  int compared [CHAINS];
  int first    [CHAINS];

  initial begin
    int cycles;
    int failures;
    #1;
    failures = 0;
    cycles = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
      first[chain] = -1;
    end

    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clk);
      scan_in = $urandom;
      sent.push_back(scan_in);
      @(posedge clk);
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int                source;
        logic [CHAINS-1:0] word;
        logic              expected;
        source = edge_count - length[chain] + 1;
        if (source < 0) continue;
        word = sent[source];
        expected = word[chain] ^ (inverted[chain] != 0);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          errors[chain]++;
          if (first[chain] < 0) first[chain] = edge_count;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] >= MARGIN) begin
        $display("PASS scan_chain/%0d: %0d flops, %0s, %0d bits compared", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted", compared[chain]);
      end else begin
        $display("FAIL scan_chain/%0d: %0d flops, %0d of %0d bits wrong, first after edge %0d",
                 chain, length[chain], errors[chain], compared[chain], first[chain]);
        failures++;
      end
    end
    $display("scan_shift: %0d failures in %0d shift cycles", failures, cycles);
    $finish;
  end

endmodule
