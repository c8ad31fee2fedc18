// ============================================================================
// pool_latency_tb.sv : pool read latency at the lane ports
// ============================================================================

`timescale 1ns/1ps

// The agents and the scoreboard are those of the top-level testbench. Each
// read is followed from the chainer's P0 request register to the cycle in
// which its descriptor first stands at the lane port.
module pool_latency_tb;

  import tdf_tb_pkg::*;

  localparam int CYCLES = 5;
  localparam int PHASES = 3;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real   clk_period = 1.12;
  logic  clk        = 1'b0;
  logic  ring_clk   = 1'b0;
  logic  rst_n      = 1'b0;
  logic  ring_rst_n = 1'b0;
  int    watchdog   = 200000;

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
    if (cycle == longint'(watchdog)) begin
      abort($sformatf("pool_latency_tb: still running after %0d cycles", watchdog));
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
  // Register access and queue commands
  // ===========================================================================

  task automatic reg_write(input logic [15:0] address, input logic [15:0] value);
    logic [3:0]  answer;
    logic [15:0] data;
    u_ring.access(RING_WRITE, address, value, answer, data);
    if (answer != RING_WRITE_RSP) begin
      fail($sformatf("ring write of %h to %h: answer %h, data %h", value, address, answer, data));
    end
  endtask

  task automatic queue_config(input int queue, input int log2size, input int lowwater, input logic [15:0] start);
    logic [63:0] base;
    base = base_of(queue);
    reg_write(REG_CFG_BASE0, base[27:12]);
    reg_write(REG_CFG_BASE1, base[43:28]);
    reg_write(REG_CFG_BASE2, base[59:44]);
    reg_write(REG_CFG_BASE3, {12'h000, base[63:60]});
    reg_write(REG_CFG_RING, {7'h00, 1'b1, 4'(lowwater), 4'(log2size)});
    reg_write(REG_CFG_START, start);
    reg_write(REG_QSEL, 16'(queue));
    reg_write(REG_COMMAND, {13'h0, CMD_CONFIG});
    host_configure(queue, log2size, lowwater, start);
  endtask

  // ===========================================================================
  // Posting, picking and waiting
  // ===========================================================================

  task automatic post(input int queue, input int length);
    host_write_packet(queue, length);
    u_doorbells.push(queue, written[queue], 1'b0);
  endtask

  task automatic pick(input int queue, input int port, input int packets);
    u_scheduler.push(queue, port, packets);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_doorbells();
    while (!u_doorbells.idle()) begin
      @(posedge clk);
    end
  endtask

  // Picks a queue until every posted packet has left, every gap cycles and
  // a step more that runs through 0 to 15, so that streams on the two lanes
  // meet at every bank offset
  task automatic drain(input int queue, input int port, input int packets, input int gap, input int step,
                       input int limit, input string what);
    int waited;
    int turn;
    waited = 0;
    turn   = 0;
    while (posted[queue] != written[queue] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    while (packets_done[queue] < packets_posted[queue] && waited < limit) begin
      pick(queue, port, packets);
      wait_cycles(gap + (turn * step) % 16);
      waited += gap + (turn * step) % 16;
      turn++;
    end
    if (packets_done[queue] < packets_posted[queue]) begin
      fail($sformatf("%s: queue %0d sent %0d of %0d packets in %0d cycles", what, queue,
                     packets_done[queue], packets_posted[queue], limit));
    end
  endtask

  // ===========================================================================
  // Read probe
  // ===========================================================================

  logic [1:0][1:0]                   p0_valid;
  tdf_pkg::pool_request_t [1:0][1:0] p0_request;
  logic [1:0][1:0]                   p0_taken;
  logic [1:0]                        port_valid;
  logic [1:0]                        port_ready;
  logic [1:0][9:0]                   port_queue;
  logic [1:0]                        port_sop;
  logic [1:0]                        port_eop;
  logic [1:0]                        port_desc_eop;

  assign p0_valid[0]   = dut.u_chainer0.request_valid;
  assign p0_request[0] = dut.u_chainer0.request;
  assign p0_taken[0]   = dut.u_chainer0.request_taken;
  assign p0_valid[1]   = dut.u_chainer1.request_valid;
  assign p0_request[1] = dut.u_chainer1.request;
  assign p0_taken[1]   = dut.u_chainer1.request_taken;

  assign port_valid    = {lane1_valid, lane0_valid};
  assign port_ready    = {lane1_ready, lane0_ready};
  assign port_queue    = {lane1_queue, lane0_queue};
  assign port_sop      = {lane1_sop, lane0_sop};
  assign port_eop      = {lane1_eop, lane0_eop};
  assign port_desc_eop = {lane1_desc[96], lane0_desc[96]};

  typedef struct {
    int     order;
    int     bank;
    int     row;
    int     queue;
    bit     sop;
    bit     eop;
    bit     second;
    longint stand;
    longint taken;
  } read_t;

  read_t  standing       [2][$];
  read_t  flight         [2][$];
  int     next_sequence  [2] = '{0, 0};
  longint last_predicted [2] = '{-100, -100};
  bit     port_was_valid [2] = '{1'b0, 1'b0};
  bit     port_was_ready [2] = '{1'b0, 1'b0};

  bit     measuring   = 1'b0;
  int     phase_index = 0;
  string  phase_name  = "";
  int     phase_errors;
  int     failures    = 0;

  // Uncontended reads by phase, lane and bank, and reads behind a conflict
  int     free_count [PHASES][2][16];
  int     free_low   [PHASES][2][16];
  int     free_high  [PHASES][2][16];
  int     held_count [PHASES][2];
  int     held_most  [PHASES][2];
  int     ahead      [PHASES][2];
  int     together   [PHASES];
  int     conflicts  [PHASES];

  function automatic void latency_fail(input string text);
    phase_errors++;
    if (phase_errors <= 12) begin
      $display("FAIL pool_latency/%0s: cycle %0d, %s", phase_name, cycle, text);
    end
  endfunction

  // Reads are told apart by their pool slot, which no two reads of a lane
  // in flight share
  function automatic void p0_step(input int lane);
    read_t now [$];
    for (int index = 0; index < 2; index++) begin
      if (p0_valid[lane][index]) begin
        int    found;
        read_t entry;
        found = -1;
        for (int place = 0; place < standing[lane].size(); place++) begin
          if (standing[lane][place].bank == int'(p0_request[lane][index].bank)
              && standing[lane][place].row == int'(p0_request[lane][index].row)) begin
            found = place;
          end
        end
        if (found >= 0) begin
          entry = standing[lane][found];
          standing[lane].delete(found);
        end else begin
          entry.order = next_sequence[lane];
          entry.bank     = int'(p0_request[lane][index].bank);
          entry.row      = int'(p0_request[lane][index].row);
          entry.queue    = int'(p0_request[lane][index].tag.queue);
          entry.sop      = p0_request[lane][index].tag.sop;
          entry.eop      = p0_request[lane][index].tag.eop;
          entry.stand    = cycle;
          next_sequence[lane]++;
        end
        if (p0_taken[lane][index]) begin
          int position;
          entry.taken  = cycle;
          entry.second = (index == 1);
          position = flight[lane].size();
          while (position > 0 && flight[lane][position - 1].order > entry.order) begin
            position--;
          end
          flight[lane].insert(position, entry);
        end else begin
          now.push_back(entry);
        end
      end
    end
    if (standing[lane].size() != 0) begin
      latency_fail($sformatf("lane %0d: read of bank %0d row %0d left P0 without being taken",
                             lane, standing[lane][0].bank, standing[lane][0].row));
    end
    standing[lane] = now;
  endfunction

  // A descriptor stands at the port in the first cycle of its valid. The
  // lanes are always ready, so the model sends each one CYCLES after its
  // take at P0, or the cycle after its predecessor if that is later.
  function automatic void port_step(input int lane);
    read_t  entry;
    longint predicted;
    int     latency;
    bit     alone;
    if (!port_ready[lane]) begin
      latency_fail($sformatf("lane %0d not ready, the figures assume a ready lane", lane));
    end
    if (!port_valid[lane] || (port_was_valid[lane] && !port_was_ready[lane])) begin
      return;
    end
    if (flight[lane].size() == 0) begin
      latency_fail($sformatf("lane %0d: descriptor at the port with no read taken", lane));
      return;
    end
    entry = flight[lane].pop_front();
    if (int'(port_queue[lane]) != entry.queue || port_sop[lane] != entry.sop || port_eop[lane] != entry.eop
        || port_desc_eop[lane] != entry.eop) begin
      latency_fail($sformatf("lane %0d: queue %0d sop %0d eop %0d at the port, read of bank %0d was queue %0d sop %0d eop %0d",
                             lane, port_queue[lane], port_sop[lane], port_eop[lane], entry.bank, entry.queue,
                             entry.sop, entry.eop));
    end
    predicted = entry.taken + CYCLES;
    alone     = entry.stand == entry.taken && !entry.second && predicted > last_predicted[lane];
    if (predicted <= last_predicted[lane]) begin
      predicted = last_predicted[lane] + 1;
    end
    last_predicted[lane] = predicted;
    latency = int'(cycle - entry.stand);
    if (alone) begin
      if (free_count[phase_index][lane][entry.bank] == 0 || latency < free_low[phase_index][lane][entry.bank]) begin
        free_low[phase_index][lane][entry.bank] = latency;
      end
      if (free_count[phase_index][lane][entry.bank] == 0 || latency > free_high[phase_index][lane][entry.bank]) begin
        free_high[phase_index][lane][entry.bank] = latency;
      end
      free_count[phase_index][lane][entry.bank]++;
      if (latency != CYCLES) begin
        latency_fail($sformatf("lane %0d bank %0d: %0d cycles from P0 to lane%0d_desc without contention, %0d expected",
                               lane, entry.bank, latency, lane, CYCLES));
      end
    end else begin
      held_count[phase_index][lane]++;
      if (entry.second) begin
        ahead[phase_index][lane]++;
      end
      if (latency > held_most[phase_index][lane]) begin
        held_most[phase_index][lane] = latency;
      end
      if (cycle != predicted) begin
        latency_fail($sformatf("lane %0d bank %0d: read behind a conflict at the port %0d cycles after its take, %0d expected",
                               lane, entry.bank, int'(cycle - entry.taken), int'(predicted - entry.taken)));
      end
    end
  endfunction

  always @(posedge clk) begin
    if (measuring && !core_in_reset) begin
      if (p0_valid[0][0] && p0_valid[1][0]) begin
        together[phase_index]++;
        if (p0_request[0][0].bank == p0_request[1][0].bank) begin
          conflicts[phase_index]++;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        p0_step(lane);
        port_step(lane);
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      port_was_valid[lane] = port_valid[lane];
      port_was_ready[lane] = port_ready[lane];
    end
  end

  // ===========================================================================
  // Phases
  // ===========================================================================

  int lengths [12] = '{16, 5, 11, 3, 16, 1, 7, 9, 13, 2, 15, 4};

  // Eight queues drained on lane 0, on lane 1 or on both. With both lanes,
  // lane 0 streams packets of 16 while lane 1 sends short packets two per
  // pick, so that the lanes now and then meet on one bank.
  task automatic phase(input int index, input string name, input int first, input int lanes);
    phase_index  = index;
    phase_name   = name;
    phase_errors = 0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int bank = 0; bank < 16; bank++) begin
        free_count[index][lane][bank] = 0;
      end
      held_count[index][lane] = 0;
      ahead[index][lane]      = 0;
      held_most[index][lane]  = 0;
    end
    together[index]  = 0;
    conflicts[index] = 0;
    for (int place = 0; place < 8; place++) begin
      queue_config(first + place, 10, 15, 16'h0000);
      if (lanes == 3 && place % 2 == 1) begin
        for (int packet = 0; packet < 40; packet++) begin
          post(first + place, 2 + packet % 4);
        end
      end else if (lanes == 3) begin
        for (int packet = 0; packet < 28; packet++) begin
          post(first + place, 16);
        end
      end else begin
        for (int packet = 0; packet < 12; packet++) begin
          post(first + place, lengths[(packet + place) % 12]);
        end
      end
    end
    wait_doorbells();
    wait_cycles(600);

    measuring = 1'b1;
    fork
      if (lanes != 2) begin
        for (int place = 0; place < 8; place++) begin
          if (lanes == 1 || place % 2 == 0) begin
            drain(first + place, 0, 4, (lanes == 3) ? 72 : 24, 0, 8000, name);
          end
        end
      end
      if (lanes != 1) begin
        for (int place = 0; place < 8; place++) begin
          if (lanes == 2 || place % 2 == 1) begin
            drain(first + place, 1, (lanes == 3) ? 2 : 4, (lanes == 3) ? 12 : 24, (lanes == 3) ? 5 : 0, 8000, name);
          end
        end
      end
    join
    wait_cycles(40);
    measuring = 1'b0;

    for (int lane = 0; lane < 2; lane++) begin
      if (standing[lane].size() != 0 || flight[lane].size() != 0) begin
        latency_fail($sformatf("lane %0d: %0d reads at P0 and %0d taken without reaching the port",
                               lane, standing[lane].size(), flight[lane].size()));
        standing[lane].delete();
        flight[lane].delete();
      end
    end
    report(index, lanes);
  endtask

  // Figures by bank, and every bank of an active lane must have been read
  // without contention at the same latency, within the limit
  task automatic report(input int index, input int lanes);
    int figure;
    figure = -1;
    for (int lane = 0; lane < 2; lane++) begin
      string line;
      int    reads;
      if ((lanes & (1 << lane)) == 0) begin
        continue;
      end
      line  = "";
      reads = 0;
      for (int bank = 0; bank < 16; bank++) begin
        if (free_count[index][lane][bank] == 0) begin
          line = {line, " -"};
          latency_fail($sformatf("lane %0d bank %0d read no descriptor without contention", lane, bank));
          continue;
        end
        reads += free_count[index][lane][bank];
        if (free_low[index][lane][bank] == free_high[index][lane][bank]) begin
          line = {line, $sformatf(" %0d", free_low[index][lane][bank])};
        end else begin
          line = {line, $sformatf(" %0d-%0d", free_low[index][lane][bank], free_high[index][lane][bank])};
        end
        if (figure < 0) begin
          figure = free_low[index][lane][bank];
        end
        if (free_low[index][lane][bank] != figure || free_high[index][lane][bank] != figure) begin
          latency_fail($sformatf("lane %0d bank %0d: %0d to %0d cycles, unequal to the %0d of other banks",
                                 lane, bank, free_low[index][lane][bank], free_high[index][lane][bank], figure));
        end
      end
      $display("pool_latency/%0s lane %0d, cycles from P0 to lane%0d_desc by bank 0 to 15:%0s (%0d reads)",
               phase_name, lane, lane, line, reads);
      if (held_count[index][lane] > 0) begin
        $display("pool_latency/%0s lane %0d, %0d reads behind a bank conflict (%0d read ahead of their predecessor), at most %0d cycles from P0",
                 phase_name, lane, held_count[index][lane], ahead[index][lane], held_most[index][lane]);
      end
    end
    if (lanes == 3) begin
      $display("pool_latency/%0s: both lanes at P0 in %0d cycles, %0d of them on one bank",
               phase_name, together[index], conflicts[index]);
    end
    if (figure > CYCLES) begin
      latency_fail($sformatf("%0d cycles from P0 to the lane port, the limit is %0d", figure, CYCLES));
    end
    if (phase_errors == 0) begin
      $display("PASS pool_latency/%0s: %0d cycles on every bank", phase_name, figure);
    end else begin
      $display("FAIL pool_latency/%0s: %0d errors", phase_name, phase_errors);
      failures++;
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    logic [3:0]  answer;
    logic [15:0] value;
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

    phase(0, "lane0", 40, 1);
    phase(1, "lane1", 60, 2);
    phase(2, "both", 80, 3);

    wait_cycles(200);
    $display("pool_latency: %0d failures, %0d scoreboard errors", failures, errors);
    if (errors == 0 && failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors + failures);
    end
    $finish;
  end

endmodule
