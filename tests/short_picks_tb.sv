// ============================================================================
// short_picks_tb.sv : rate of one-packet picks over eight queues
// ============================================================================

`timescale 1ns/1ps

// The agents and the scoreboard are those of the top-level testbench
module short_picks_tb;

  import tdf_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  clk_period = 1.12;
  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  initial begin
    #(1.37);
    forever begin
      #(2.0) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_fall <= cycle;
      end
      core_in_reset <= 1'b1;
      if (cycle > core_fall + 4) begin
        reset_acted <= 1'b1;
      end
    end else if (core_in_reset) begin
      core_in_reset <= 1'b0;
      core_rise     <= cycle;
    end
  end

  // ===========================================================================
  // Design and agents
  // ===========================================================================

  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [63:0]  m_axi_araddr;
  logic [5:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [511:0] m_axi_rdata;
  logic [5:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         db_valid;
  logic         db_ready;
  logic [9:0]   db_queue;
  logic [15:0]  db_producer;
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         lane0_valid;
  logic         lane0_ready;
  logic [127:0] lane0_desc;
  logic [9:0]   lane0_queue;
  logic         lane0_sop;
  logic         lane0_eop;
  logic         lane1_valid;
  logic         lane1_ready;
  logic [127:0] lane1_desc;
  logic [9:0]   lane1_queue;
  logic         lane1_sop;
  logic         lane1_eop;
  logic         pick_valid;
  logic         pick_ready;
  logic [9:0]   pick_queue;
  logic         pick_port;
  logic [1:0]   pick_packets;
  logic         qstat_valid;
  logic         qstat_ready;
  logic [9:0]   qstat_queue;
  logic         qstat_ready_pkt;
  logic         qstat_work;
  logic [15:0]  scan_out;

  tdf dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arid      (m_axi_arid),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .db_valid        (db_valid),
    .db_ready        (db_ready),
    .db_queue        (db_queue),
    .db_producer     (db_producer),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .lane0_valid     (lane0_valid),
    .lane0_ready     (lane0_ready),
    .lane0_desc      (lane0_desc),
    .lane0_queue     (lane0_queue),
    .lane0_sop       (lane0_sop),
    .lane0_eop       (lane0_eop),
    .lane1_valid     (lane1_valid),
    .lane1_ready     (lane1_ready),
    .lane1_desc      (lane1_desc),
    .lane1_queue     (lane1_queue),
    .lane1_sop       (lane1_sop),
    .lane1_eop       (lane1_eop),
    .pick_valid      (pick_valid),
    .pick_ready      (pick_ready),
    .pick_queue      (pick_queue),
    .pick_port       (pick_port),
    .pick_packets    (pick_packets),
    .qstat_valid     (qstat_valid),
    .qstat_ready     (qstat_ready),
    .qstat_queue     (qstat_queue),
    .qstat_ready_pkt (qstat_ready_pkt),
    .qstat_work      (qstat_work)
  );

  axi_read_slave u_memory (
    .clk     (clk),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arid    (m_axi_arid),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rid     (m_axi_rid),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  doorbell_driver u_doorbells (
    .clk         (clk),
    .db_valid    (db_valid),
    .db_ready    (db_ready),
    .db_queue    (db_queue),
    .db_producer (db_producer)
  );

  pick_driver u_scheduler (
    .clk             (clk),
    .pick_valid      (pick_valid),
    .pick_ready      (pick_ready),
    .pick_queue      (pick_queue),
    .pick_port       (pick_port),
    .pick_packets    (pick_packets),
    .qstat_valid     (qstat_valid),
    .qstat_ready     (qstat_ready),
    .qstat_queue     (qstat_queue),
    .qstat_ready_pkt (qstat_ready_pkt),
    .qstat_work      (qstat_work)
  );

  lane_sink #(.LANE(0)) u_lane0 (
    .clk   (clk),
    .valid (lane0_valid),
    .ready (lane0_ready),
    .desc  (lane0_desc),
    .queue (lane0_queue),
    .sop   (lane0_sop),
    .eop   (lane0_eop)
  );

  lane_sink #(.LANE(1)) u_lane1 (
    .clk   (clk),
    .valid (lane1_valid),
    .ready (lane1_ready),
    .desc  (lane1_desc),
    .queue (lane1_queue),
    .sop   (lane1_sop),
    .eop   (lane1_eop)
  );

  ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ===========================================================================
  // Register access
  // ===========================================================================

  task automatic reg_write(input logic [15:0] address, input logic [15:0] value);
    logic [3:0]  answer;
    logic [15:0] data;
    u_ring.access(RING_WRITE, address, value, answer, data);
    if (answer != RING_WRITE_RSP) begin
      fail($sformatf("ring write of %h to %h: answer %h, data %h", value, address, answer, data));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [15:0] value);
    logic [3:0] answer;
    u_ring.access(RING_READ, address, 16'h0000, answer, value);
    if (answer != RING_READ_RSP) begin
      fail($sformatf("ring read of %h: answer %h, data %h", address, answer, value));
    end
  endtask

  task automatic queue_config(input int queue, input int log2size, input int lowwater);
    logic [63:0] base;
    base = base_of(queue);
    reg_write(REG_CFG_BASE0, base[27:12]);
    reg_write(REG_CFG_BASE1, base[43:28]);
    reg_write(REG_CFG_BASE2, base[59:44]);
    reg_write(REG_CFG_BASE3, {12'h000, base[63:60]});
    reg_write(REG_CFG_RING, {7'h00, 1'b1, 4'(lowwater), 4'(log2size)});
    reg_write(REG_CFG_START, 16'h0000);
    reg_write(REG_QSEL, 16'(queue));
    reg_write(REG_COMMAND, {13'h0, CMD_CONFIG});
    host_configure(queue, log2size, lowwater, 16'h0000);
  endtask

  // Visible index at the fetch index, and the low-water prefetch done
  task automatic wait_visible(input int queue, input int limit);
    logic [15:0] producer;
    logic [15:0] fetch;
    logic [15:0] visible;
    logic [15:0] count;
    for (int attempt = 0; attempt < limit; attempt++) begin
      reg_write(REG_QSEL, 16'(queue));
      reg_write(REG_COMMAND, {13'h0, CMD_READ});
      reg_read(REG_RB_PRODUCER, producer);
      reg_read(REG_RB_FETCH, fetch);
      reg_read(REG_RB_VISIBLE, visible);
      reg_read(REG_RB_COUNT, count);
      if (visible == fetch && (fetch == producer || count >= 16'd60)) begin
        return;
      end
    end
    fail($sformatf("queue %0d: producer %0d, fetch %0d, visible %0d, count %0d after %0d reads", queue, producer,
                   fetch, visible, count, limit));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  int     length;
  int     rounds;
  int     queues [8];
  longint first_cycle;
  longint last_cycle;
  longint base_count;
  longint total;
  int     rate;

  initial begin
    logic [3:0]  answer;
    logic [15:0] value;
    if (!$value$plusargs("length=%d", length)) begin
      length = 3;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 40;
    end
    if (!$value$plusargs("trace=%d", trace_queue)) begin
      trace_queue = -1;
    end
    host_clear();
    u_doorbells.spacing = 4;
    repeat (24) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    do begin
      u_ring.access(RING_READ, REG_STATUS, 16'h0000, answer, value);
    end while (!(answer == RING_READ_RSP && value[0]));

    // Queues across the four context banks, alternating ports
    for (int place = 0; place < 8; place++) begin
      queues[place] = 9 * place + 5;
      queue_config(queues[place], 10, 15);
      u_scheduler.serve(queues[place], place % 2);
    end

    // One warm-up packet and the burst's packets, prefetched on the low-water
    // mark of 60 descriptors, which also keeps fetching during the burst
    for (int place = 0; place < 8; place++) begin
      for (int packet = 0; packet <= rounds; packet++) begin
        host_write_packet(queues[place], length);
      end
      u_doorbells.push(queues[place], written[queues[place]], 1'b0);
    end
    repeat (200) @(posedge clk);
    for (int place = 0; place < 8; place++) begin
      wait_visible(queues[place], 50);
    end

    // Warm-up pick of each queue. The picks come only once the packets are
    // visible, because a pick that releases nothing claims the escape
    // reserve and its queue is reclaimed after it.
    for (int attempt = 0; attempt < 20 && lane_count[0] + lane_count[1] < longint'(8 * length); attempt++) begin
      for (int place = 0; place < 8; place++) begin
        if (packets_done[queues[place]] == 0) begin
          u_scheduler.push(queues[place], place % 2, 1);
        end
      end
      repeat (300) @(posedge clk);
    end
    if (lane_count[0] + lane_count[1] != longint'(8 * length)) begin
      fail($sformatf("warm-up sent %0d descriptors, expected %0d", lane_count[0] + lane_count[1], 8 * length));
    end
    for (int place = 0; place < 8; place++) begin
      wait_visible(queues[place], 50);
    end
    repeat (100) @(posedge clk);

    // Burst of one-packet picks, every queue once per round
    base_count  = lane_count[0] + lane_count[1];
    total       = longint'(8 * length * rounds);
    first_cycle = cycle;
    fork
      begin
        for (int round = 0; round < rounds; round++) begin
          for (int place = 0; place < 8; place++) begin
            u_scheduler.push(queues[place], place % 2, 1);
          end
        end
      end
    join_none
    while (lane_count[0] + lane_count[1] < base_count + total && cycle < first_cycle + 200000) begin
      @(posedge clk);
    end
    last_cycle = cycle;
    rate = int'(((lane_count[0] + lane_count[1] - base_count) * 1000) / (last_cycle - first_cycle));
    $display("SHORT_PICKS length %0d: %0d descriptors in %0d cycles, %0d per 1000 cycles (lane0 %0d, lane1 %0d in all)",
             length, lane_count[0] + lane_count[1] - base_count, last_cycle - first_cycle, rate, lane_count[0],
             lane_count[1]);
    if (lane_count[0] + lane_count[1] != base_count + total) begin
      fail($sformatf("%0d of %0d descriptors sent", lane_count[0] + lane_count[1] - base_count, total));
    end
    for (int place = 0; place < 8; place++) begin
      if (packets_done[queues[place]] != packets_posted[queues[place]]) begin
        fail($sformatf("queue %0d: %0d of %0d packets sent", queues[place], packets_done[queues[place]],
                       packets_posted[queues[place]]));
      end
    end
    repeat (50) @(posedge clk);
    if (errors == 0) begin
      $display("SHORT_PICKS PASS");
    end else begin
      $display("SHORT_PICKS FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(1.12 * 400000);
    abort("short_picks_tb: watchdog");
    $finish;
  end

endmodule
