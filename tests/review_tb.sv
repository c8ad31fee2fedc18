// ============================================================================
// review_tb.sv : cases of the throughput change review
// ============================================================================

`timescale 1ns/1ps

// The agents and the scoreboard are those of the top-level testbench, and
// tests/review_probe.sv is bound into the design. +case selects one case.
module review_tb;

  import tdf_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real   clk_period = 1.12;
  logic  clk        = 1'b0;
  logic  ring_clk   = 1'b0;
  logic  rst_n      = 1'b0;
  logic  ring_rst_n = 1'b0;
  string name       = "v1";
  int    watchdog   = 60000;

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
      abort($sformatf("review_tb: case %s still running after %0d cycles", name, watchdog));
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

  task automatic reg_read(input logic [15:0] address, output logic [15:0] value);
    logic [3:0] answer;
    u_ring.access(RING_READ, address, 16'h0000, answer, value);
    if (answer != RING_READ_RSP) begin
      fail($sformatf("ring read of %h: answer %h, data %h", address, answer, value));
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

  task automatic queue_state(input int queue, output logic [15:0] producer, output logic [15:0] fetch,
                             output logic [15:0] visible, output logic [15:0] count);
    reg_write(REG_QSEL, 16'(queue));
    reg_write(REG_COMMAND, {13'h0, CMD_READ});
    reg_read(REG_RB_PRODUCER, producer);
    reg_read(REG_RB_FETCH, fetch);
    reg_read(REG_RB_VISIBLE, visible);
    reg_read(REG_RB_COUNT, count);
  endtask

  // The producer index read back must be the last one posted
  task automatic check_producer(input int queue, input string what);
    logic [15:0] producer;
    logic [15:0] fetch;
    logic [15:0] visible;
    logic [15:0] count;
    queue_state(queue, producer, fetch, visible, count);
    if (producer != posted[queue]) begin
      fail($sformatf("%s: queue %0d reads back producer %0d, the host posted %0d (fetch %0d, count %0d)",
                     what, queue, producer, posted[queue], fetch, count));
    end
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

  // Picks a queue every gap cycles until every posted packet has left
  task automatic drain(input int queue, input int port, input int gap, input int limit, input string what);
    int waited;
    waited = 0;
    while (posted[queue] != written[queue] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    while (packets_done[queue] < packets_posted[queue] && waited < limit) begin
      pick(queue, port, 4);
      wait_cycles(gap);
      waited += gap;
    end
    if (packets_done[queue] < packets_posted[queue]) begin
      fail($sformatf("%s: queue %0d sent %0d of %0d packets in %0d cycles", what, queue,
                     packets_done[queue], packets_posted[queue], limit));
    end
  endtask

  // Last status event with work, per queue
  longint work_at [QUEUES];

  always @(posedge clk) begin
    if (qstat_valid && qstat_ready && qstat_work) begin
      work_at[qstat_queue] = cycle;
    end
  end

  function automatic bit sent_all(input int queue);
    return packets_done[queue] == packets_posted[queue] && written[queue] == posted[queue];
  endfunction

  // ===========================================================================
  // Sustained traffic
  // ===========================================================================

  localparam int TRAFFIC = 64;

  int  traffic_list  [TRAFFIC];
  int  traffic_count = 0;
  int  traffic_place = 0;
  bit  traffic_on    = 1'b0;
  int  length_low    [QUEUES];
  int  length_high   [QUEUES];
  int  most_posted   [QUEUES];

  // Whole packets up to most_posted unsent descriptors, within ring room
  task automatic top_up(input int queue);
    int room;
    int total;
    int length;
    room = host_room(queue);
    if (most_posted[queue] - int'(16'(written[queue] - delivered[queue])) < room) begin
      room = most_posted[queue] - int'(16'(written[queue] - delivered[queue]));
    end
    if (room > 32) begin
      room = 32;
    end
    if (room < length_high[queue]) begin
      return;
    end
    total = 0;
    while (total + length_high[queue] <= room) begin
      length = length_low[queue] + int'($urandom % (length_high[queue] - length_low[queue] + 1));
      host_write_packet(queue, length);
      total += length;
    end
    u_doorbells.push(queue, written[queue], 1'b0);
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (traffic_on && traffic_count > 0 && u_doorbells.filled < 4) begin
        top_up(traffic_list[traffic_place]);
        traffic_place = (traffic_place + 1) % traffic_count;
      end
    end
  end

  function automatic void traffic(input int queue, input int low, input int high, input int most, input int port);
    length_low[queue]  = low;
    length_high[queue] = high;
    most_posted[queue] = most;
    traffic_list[traffic_count] = queue;
    traffic_count++;
    u_scheduler.serve(queue, port);
  endfunction

  // Rate of both lanes over a window, in descriptors per 1,000 cycles
  task automatic measure(input int window, output int total, output int lane0, output int lane1);
    longint first0;
    longint first1;
    first0 = lane_count[0];
    first1 = lane_count[1];
    wait_cycles(window);
    lane0 = int'(((lane_count[0] - first0) * 1000) / longint'(window));
    lane1 = int'(((lane_count[1] - first1) * 1000) / longint'(window));
    total = lane0 + lane1;
  endtask

  task automatic wait_sent(input longint amount, input int limit);
    longint target;
    int     waited;
    target = lane_count[0] + lane_count[1] + amount;
    waited = 0;
    while (lane_count[0] + lane_count[1] < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Stops the traffic and waits until every posted packet has left
  task automatic settle(input int limit);
    int  waited;
    bit  done;
    traffic_on = 1'b0;
    waited = 0;
    do begin
      done = u_doorbells.idle();
      for (int place = 0; place < traffic_count; place++) begin
        done &= packets_done[traffic_list[place]] == packets_posted[traffic_list[place]];
      end
      @(posedge clk);
      waited++;
    end while (!done && waited < limit);
    for (int place = 0; place < traffic_count; place++) begin
      int queue;
      queue = traffic_list[place];
      if (packets_done[queue] != packets_posted[queue]) begin
        fail($sformatf("queue %0d: %0d of %0d packets sent %0d cycles after the traffic stopped",
                       queue, packets_done[queue], packets_posted[queue], waited));
      end
    end
  endtask

  // ===========================================================================
  // Cases
  // ===========================================================================

  // Eight loads of other queues, which evict every queue loaded before them
  task automatic evict_with(input int first, input int step);
    for (int place = 0; place < 8; place++) begin
      post(first + step * place, 2);
    end
    wait_doorbells();
    wait_cycles(150);
    for (int place = 0; place < 8; place++) begin
      pick(first + step * place, place % 2, 1);
    end
    for (int place = 0; place < 8; place++) begin
      drain(first + step * place, place % 2, 40, 2000, "eviction");
    end
  endtask

  // V1: a bypass op leaves X3 while the next op of its bank is granted
  task automatic case_v1();
    int queue_a;
    int queue_b;
    queue_a = 1;
    queue_b = 5;
    u_memory.round_trip = 40;
    queue_config(queue_a, 10, 1, 16'h0000);
    queue_config(queue_b, 10, 1, 16'h0000);
    for (int place = 0; place < 8; place++) begin
      queue_config(200 + 3 * place, 10, 1, 16'h0000);
    end
    for (int pass = 0; pass < 4; pass++) begin
      for (int gap = 0; gap <= 8; gap++) begin
        // Both queues cached and dirty, then evicted
        post(queue_a, 2);
        post(queue_b, 2);
        wait_doorbells();
        wait_cycles(120);
        pick(queue_a, 0, 1);
        pick(queue_b, 1, 1);
        drain(queue_a, 0, 40, 2000, "v1 warm-up");
        drain(queue_b, 1, 40, 2000, "v1 warm-up");
        evict_with(200, 3);

        // DB(A), then DB(B) or a pick of B that misses in the same bank
        host_write_packet(queue_a, 3);
        host_write_packet(queue_b, 3);
        u_doorbells.spacing = gap;
        u_doorbells.push(queue_a, written[queue_a], 1'b0);
        if (pass % 2 == 0) begin
          u_doorbells.push(queue_b, written[queue_b], 1'b0);
        end else begin
          @(posedge clk);
          while (!db_valid) begin
            @(posedge clk);
          end
          wait_cycles(gap);
          pick(queue_b, 1, 1);
          wait_cycles(40);
          u_doorbells.push(queue_b, written[queue_b], 1'b0);
        end
        wait_doorbells();
        wait_cycles(60);
        check_producer(queue_a, $sformatf("v1 pass %0d gap %0d", pass, gap));
        check_producer(queue_b, $sformatf("v1 pass %0d gap %0d", pass, gap));
        drain(queue_a, 0, 40, 2000, $sformatf("v1 pass %0d gap %0d", pass, gap));
        drain(queue_b, 1, 40, 2000, $sformatf("v1 pass %0d gap %0d", pass, gap));
      end
    end
    u_doorbells.spacing = 4;
  endtask

  // V2: a misc op of an uncached queue waits in L while a pick of its queue
  // misses, with the bank kept busy by fills of other queues of that bank
  task automatic case_v2();
    int     queue;
    longint rung;
    longint longest_event;
    longest_event = 0;
    queue = 2;
    u_memory.round_trip = 40;
    queue_config(queue, 10, 1, 16'h0000);
    for (int place = 0; place < 12; place++) begin
      queue_config(102 + 4 * place, 10, 15, 16'h0000);
      traffic(102 + 4 * place, 1, 2, 24, place % 2);
    end
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    wait_cycles(1500);
    for (int round = 0; round < 3; round++) begin
      for (int offset = -2; offset <= 8; offset++) begin
        host_write_packet(queue, 3);
        u_doorbells.push(queue, written[queue], 1'b0);
        while (!(db_valid && db_ready && db_queue == 10'(queue))) begin
          @(posedge clk);
        end
        rung = cycle;
        if (offset > 0) begin
          wait_cycles(offset);
        end
        if (offset >= 0) begin
          pick(queue, (round + offset) % 2, 1);
        end
        // The interface gives the status event no bound in cycles, so after
        // its 80 cycles the case waits as long as its drains do. With the
        // bank kept busy the event once came 99 cycles after the doorbell.
        wait_cycles(80);
        for (int waited = 0; waited < 3000 && work_at[queue] < rung; waited++) begin
          @(posedge clk);
        end
        if (work_at[queue] < rung) begin
          fail($sformatf("v2 round %0d offset %0d: no status event with work for queue %0d after its doorbell",
                         round, offset, queue));
        end
        if (work_at[queue] - rung > longest_event) begin
          longest_event = work_at[queue] - rung;
        end
        check_producer(queue, $sformatf("v2 round %0d offset %0d", round, offset));
        drain(queue, round % 2, 40, 3000, $sformatf("v2 round %0d offset %0d", round, offset));
        if (!sent_all(queue)) begin
          fail($sformatf("v2 round %0d offset %0d: queue %0d kept %0d descriptors", round, offset, queue,
                         16'(posted[queue] - delivered[queue])));
        end
      end
    end
    $display("v2: longest wait from a doorbell to its status event with work %0d cycles", longest_event);
    settle(5000);
  endtask

  // V3: every tracker entry in flight with data held back, fetches waiting
  task automatic case_v3();
    longint held_at;
    longint freed_at;
    longint ar_after;
    int     reads_before;
    u_memory.round_trip = 100000;
    u_memory.jitter     = 0;
    for (int place = 0; place < 12; place++) begin
      queue_config(300 + 5 * place, 10, 1, 16'h0000);
      post(300 + 5 * place, 16);
      post(300 + 5 * place, 16);
      post(300 + 5 * place, 16);
      post(300 + 5 * place, 16);
    end
    wait_doorbells();
    for (int place = 0; place < 12; place++) begin
      pick(300 + 5 * place, place % 2, 4);
    end
    while (u_memory.in_flight < reads_limit && cycle < 20000) begin
      @(posedge clk);
    end
    held_at = cycle;
    note($sformatf("v3: %0d reads in flight with their data held", u_memory.in_flight));
    if (u_memory.in_flight != reads_limit) begin
      fail($sformatf("v3: only %0d reads in flight, the case needs all %0d", u_memory.in_flight, reads_limit));
    end

    // More picks while the table is full keep fetches offered and waiting
    for (int place = 0; place < 12; place++) begin
      pick(300 + 5 * place, place % 2, 4);
    end
    wait_cycles(400);
    if (u_memory.reads != longint'(reads_limit)) begin
      fail($sformatf("v3: %0d reads issued with every entry in flight", u_memory.reads));
    end

    // Every held read returns at once
    freed_at = cycle;
    reads_before   = int'(u_memory.reads);
    u_memory.round_trip = 40;
    for (int id = 0; id < 64; id++) begin
      if (u_memory.busy[id]) begin
        u_memory.due[id]      = cycle;
        u_memory.deadline[id] = cycle + 4 * longint'(u_memory.beats[id]);
      end
    end
    while (int'(u_memory.reads) == reads_before && cycle < freed_at + 2000) begin
      @(posedge clk);
    end
    ar_after = cycle - freed_at;
    note($sformatf("v3: first AR %0d cycles after the held data was let go", ar_after));
    $display("FIGURE v3_ar_resume_cycles %0d", ar_after);
    if (ar_after > 200) begin
      fail($sformatf("v3: AR issue resumed %0d cycles after the data returned, bound 200", ar_after));
    end
    for (int place = 0; place < 12; place++) begin
      drain(300 + 5 * place, place % 2, 60, 6000, "v3");
    end
  endtask

  // V4: one queue picked on both ports on nearly every cycle
  longint v4_events;
  longint v4_last_event;
  int     v4_gap_most;
  bit     v4_watch = 1'b0;

  always @(posedge clk) begin
    if (v4_watch && qstat_valid && qstat_ready) begin
      if (v4_last_event != 0 && int'(cycle - v4_last_event) > v4_gap_most) begin
        v4_gap_most = int'(cycle - v4_last_event);
      end
      v4_last_event = cycle;
      v4_events++;
    end
  end

  task automatic case_v4();
    int     queue;
    int     other;
    longint end_cycle;
    queue = 9;
    other = 14;
    u_memory.round_trip = 20;
    u_memory.jitter     = 2;
    queue_config(queue, 10, 4, 16'h0000);
    queue_config(other, 10, 4, 16'h0000);
    length_low[queue]  = 1;
    length_high[queue] = 3;
    most_posted[queue] = 64;
    traffic_list[0] = queue;
    length_low[other]  = 1;
    length_high[other] = 3;
    most_posted[other] = 64;
    traffic_list[1] = other;
    traffic_count = 2;
    traffic_on = 1'b1;
    wait_cycles(300);
    v4_events     = 0;
    v4_last_event = 0;
    v4_gap_most   = 0;
    v4_watch      = 1'b1;
    end_cycle = cycle + 4000;
    fork
      begin
        int turn;
        turn = 0;
        while (cycle < end_cycle) begin
          if (u_scheduler.filled < 4) begin
            pick(queue, turn % 2, 1);
            if (turn % 16 == 15) begin
              pick(other, 1, 2);
            end
            turn++;
          end
          @(posedge clk);
        end
      end
    join

    // The queue held in service on lane 0 by long packets while port 1
    // picks it on every cycle that the pick port allows
    length_low[queue]  = 8;
    length_high[queue] = 16;
    end_cycle = cycle + 3000;
    fork
      begin
        int turn;
        turn = 0;
        while (cycle < end_cycle) begin
          if (u_scheduler.filled < 4) begin
            pick(queue, (turn % 8 == 0) ? 0 : 1, (turn % 8 == 0) ? 4 : 1);
            if (turn % 16 == 15) begin
              pick(other, 1, 2);
            end
            turn++;
          end
          @(posedge clk);
        end
      end
    join
    v4_watch = 1'b0;
    $display("FIGURE v4_status_events %0d", v4_events);
    $display("FIGURE v4_status_gap_most %0d", v4_gap_most);
    note($sformatf("v4: %0d status events in 7000 cycles, widest gap %0d cycles; lanes sent %0d and %0d",
                   v4_events, v4_gap_most, lane_count[0], lane_count[1]));
    if (v4_gap_most > 500) begin
      fail($sformatf("v4: status events stopped for %0d cycles", v4_gap_most));
    end
    traffic_on = 1'b0;
    wait_doorbells();
    drain(queue, 0, 40, 4000, "v4");
    drain(other, 1, 40, 4000, "v4");
  endtask

  // V5: queues whose blocks all lie in link bank 0, sent as packets that
  // cross blocks on both lanes, while other queues keep reads in flight
  task automatic case_v5();
    int queue;
    u_memory.round_trip = 60;
    u_memory.jitter     = 4;
    u_doorbells.spacing = 12;
    for (int place = 0; place < 16; place++) begin
      queue_config(500 + place, 10, 15, 16'h0000);
    end

    // Doorbells of four descriptors in turn, one low-water read each, so
    // that queue 500 + p takes blocks of link bank p mod 4 off the free list
    for (int round = 0; round < 24; round++) begin
      for (int place = 0; place < 16; place++) begin
        queue = 500 + place;
        host_write_packet(queue, (round % 2 == 0) ? 3 : 1);
        u_doorbells.push(queue, written[queue], 1'b0);
      end
    end
    wait_doorbells();
    wait_cycles(300);
    u_doorbells.spacing = 2;

    // Bank-0 queues on both lanes, the others filling behind them
    for (int place = 0; place < 16; place++) begin
      queue = 500 + place;
      if (place % 4 == 0) begin
        traffic(queue, 3, 3, 96, (place / 4) % 2);
      end else begin
        traffic(queue, 3, 6, 96, place % 2);
      end
    end
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    wait_cycles(4000);
    settle(6000);
  endtask

  // V6: short reads that share the queue's tail block, the queue picked as
  // soon as its status event arrives, and fast host reads
  task automatic case_v6();
    int queue;
    u_memory.round_trip = 4;
    u_memory.jitter     = 0;
    u_memory.switch_percent = 10;
    u_doorbells.spacing = 1;
    for (int place = 0; place < 8; place++) begin
      queue = 600 + place;
      queue_config(queue, 10, 1, 16'h0000);
      traffic(queue, 1, 3, (place < 4) ? 6 : 40, place % 2);
    end
    u_scheduler.probe_gap = 4;
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    wait_cycles(5000);
    settle(6000);
  endtask

  // V6 with a run of link-bank-0 blocks at the free-list head: queues whose
  // lists hold only bank-0 blocks are drained, so their blocks return as one
  // run, and fast reads of many queues with shared tail blocks pop through it
  int pop_run;
  int pop_run_most;
  logic [1:0] pop_bank_last;

  always @(posedge clk) begin
    if (dut.u_link_store.pop_valid) begin
      if (pop_run > 0 && dut.u_link_store.pop_block[9:8] == pop_bank_last) begin
        pop_run++;
      end else begin
        pop_run = 1;
      end
      pop_bank_last = dut.u_link_store.pop_block[9:8];
      if (pop_run > pop_run_most) begin
        pop_run_most = pop_run;
      end
    end
  end

  task automatic case_v6_run();
    int queue;
    u_memory.round_trip = 40;
    u_memory.jitter     = 4;
    u_doorbells.spacing = 12;
    for (int place = 0; place < 16; place++) begin
      queue_config(500 + place, 10, 15, 16'h0000);
    end
    for (int round = 0; round < 24; round++) begin
      for (int place = 0; place < 16; place++) begin
        queue = 500 + place;
        host_write_packet(queue, (round % 2 == 0) ? 3 : 1);
        u_doorbells.push(queue, written[queue], 1'b0);
      end
    end
    wait_doorbells();
    wait_cycles(300);
    u_doorbells.spacing = 1;
    for (int place = 0; place < 16; place += 4) begin
      drain(500 + place, (place / 4) % 2, 30, 4000, "v6_run bank-0 queues");
    end
    pop_run_most = 0;

    u_memory.round_trip     = 4;
    u_memory.jitter         = 0;
    u_memory.switch_percent = 10;
    for (int place = 0; place < 16; place++) begin
      queue = 520 + place;
      queue_config(queue, 10, 1, 16'h0000);
      traffic(queue, 1, 3, 12, place % 2);
    end
    for (int place = 0; place < 8; place++) begin
      queue = 540 + place;
      queue_config(queue, 10, 15, 16'h0000);
      traffic(queue, 8, 16, 384, place % 2);
    end
    u_scheduler.probe_gap = 4;
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    wait_cycles(6000);
    $display("FIGURE v6_run_pop_run_most %0d", pop_run_most);
    settle(8000);
  endtask

  // V7 and V8: sustained traffic at a given host round trip
  task automatic sustained(input int round_trip, input int first, input int step, input int count, input string figure);
    int total;
    int lane0;
    int lane1;
    u_memory.round_trip     = round_trip;
    u_memory.jitter         = 8;
    u_memory.switch_percent = 30;
    u_doorbells.spacing     = 4;
    for (int place = 0; place < count; place++) begin
      queue_config(first + step * place, 10, 12, 16'(place * 1040));
      traffic(first + step * place, 1, 4, 384, place % 2);
    end
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    wait_sent(3000, 12000);
    measure(4000, total, lane0, lane1);
    $display("FIGURE %s %0d", figure, total);
    note($sformatf("%s: lane0 %0d, lane1 %0d per 1000 cycles over 4000 cycles, round trip %0d, %0d queues from %0d by %0d",
                   figure, lane0, lane1, round_trip, count, first, step));
    u_memory.round_trip = 40;
    settle(24000);
  endtask

  // V8 with one pick per 2-descriptor packet, fed round robin over the
  // queues ahead of the pick port
  task automatic short_picks(input int round_trip, input int step, input string figure);
    int     total;
    int     lane0;
    int     lane1;
    bit     feeding;
    u_memory.round_trip = round_trip;
    u_memory.jitter     = 8;
    u_doorbells.spacing = 2;
    for (int place = 0; place < 16; place++) begin
      queue_config(step * place, 10, 12, 16'(place * 1040));
      length_low[step * place]  = 2;
      length_high[step * place] = 2;
      most_posted[step * place] = 128;
      traffic_list[place] = step * place;
    end
    traffic_count = 16;
    traffic_on    = 1'b1;
    wait_cycles(2000);
    feeding = 1'b1;
    fork
      begin
        int place;
        place = 0;
        while (feeding) begin
          while (u_scheduler.filled < 8) begin
            pick(step * (place % 16), place % 2, 1);
            place++;
          end
          @(posedge clk);
        end
      end
    join_none
    wait_cycles(1000);
    measure(4000, total, lane0, lane1);
    feeding = 1'b0;
    $display("FIGURE %s %0d", figure, total);
    note($sformatf("%s: lane0 %0d, lane1 %0d per 1000 cycles over 4000 cycles, one 2-descriptor packet per pick over 16 queues 0 to %0d by %0d, round trip %0d",
                   figure, lane0, lane1, 15 * step, step, round_trip));
    traffic_on = 1'b0;
    wait_doorbells();
    for (int place = 0; place < 16; place++) begin
      drain(step * place, place % 2, 40, 8000, figure);
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    logic [3:0]  answer;
    logic [15:0] value;
    int          round_trip;
    if (!$value$plusargs("case=%s", name)) begin
      name = "v1";
    end
    if (!$value$plusargs("trace=%d", trace_queue)) begin
      trace_queue = -1;
    end
    if (!$value$plusargs("round_trip=%d", round_trip)) begin
      round_trip = 256;
    end
    if (!$value$plusargs("watchdog=%d", watchdog)) begin
      watchdog = 60000;
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      length_low[queue]  = 1;
      length_high[queue] = 4;
      most_posted[queue] = 64;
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
    reg_read(REG_PARAMS, value);
    reads_limit = int'(value[6:0]);

    // The drain time is cut to 64 cycles, which the host model is told
    reg_write(REG_DRAIN_TIME, 16'd64);
    drain_cycles = 64;

    case (name)
      "v1":        case_v1();
      "v2":        case_v2();
      "v3":        case_v3();
      "v4":        case_v4();
      "v5":        case_v5();
      "v6":        case_v6();
      "v6_run":    case_v6_run();
      "sustained": sustained(round_trip, 5, 9, 40, $sformatf("sustained_rt%0d", round_trip));
      "one_bank":  sustained(round_trip, 0, 4, 16, "one_bank");
      "spread":    sustained(round_trip, 0, 9, 16, "spread");
      "one_bank_short": short_picks(round_trip, 4, "one_bank_short");
      "spread_short":   short_picks(round_trip, 9, "spread_short");
      default:     fail($sformatf("unknown case %s", name));
    endcase

    wait_cycles(200);
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_open[lane]) begin
        fail($sformatf("lane%0d stopped inside a packet of queue %0d", lane, lane_queue[lane]));
      end
    end
    $display("SUMMARY case %s: lane0 %0d lane1 %0d descriptors, %0d reads (most %0d in flight), %0d picks, %0d status events, %0d cycles",
             name, lane_count[0], lane_count[1], u_memory.reads, u_memory.most_in_flight, u_scheduler.taken,
             status_events, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
