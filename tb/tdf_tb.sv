// ============================================================================
// tdf_tb.sv : self-checking top-level testbench of tdf
// ============================================================================

`timescale 1ns/1ps

module tdf_tb;

  import tdf_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real   clk_period  = 1.12;
  real   ring_period = 4.0;
  logic  clk         = 1'b0;
  logic  ring_clk    = 1'b0;
  logic  rst_n       = 1'b0;
  logic  ring_rst_n  = 1'b0;
  string test        = "workload";
  int    seed        = 1;
  longint watchdog   = 200000;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.12;
    end
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  // The ring clock starts off phase so that its edges drift across clk
  initial begin
    #(1.37);
    forever begin
      #(ring_period / 2.0) ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (!core_in_reset || scan_shift) begin
        core_fall <= cycle;
      end
      core_in_reset <= 1'b1;
      if (core_in_reset && cycle > core_fall + 4) begin
        reset_acted <= 1'b1;
      end
    end else if (core_in_reset) begin
      core_in_reset <= 1'b0;
      core_rise     <= cycle;
    end
  end

  // ===========================================================================
  // Design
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

  // The sign-off builds the design's default size. TDF_READS_IN_FLIGHT
  // gives another one for the bench's own builds.
`ifdef TDF_READS_IN_FLIGHT
  tdf #(.READS_IN_FLIGHT(`TDF_READS_IN_FLIGHT)) dut (
`else
  tdf dut (
`endif
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (scan_shift),
    .scan_en         (scan_shift),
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

  // ===========================================================================
  // Agents
  // ===========================================================================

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
  // Reset behaviour of the ports
  // ===========================================================================

  bit seen_db_ready;
  bit seen_pick_ready;
  bit seen_rready;

  initial begin
    seen_db_ready   = 1'b0;
    seen_pick_ready = 1'b0;
    seen_rready     = 1'b0;
  end

  always @(posedge clk) begin
    bit quiet;
    quiet = (core_in_reset && cycle > core_fall + 4) || (!core_in_reset && cycle > core_rise && cycle <= core_rise + INIT_CYCLES);
    if (quiet) begin
      if (db_ready || pick_ready || m_axi_rready) begin
        fail($sformatf("ready high in reset or initialization (db %0d pick %0d rready %0d), reset ended at cycle %0d",
                       db_ready, pick_ready, m_axi_rready, core_rise));
      end
      if (m_axi_arvalid || lane0_valid || lane1_valid || qstat_valid) begin
        fail($sformatf("valid high in reset or initialization (ar %0d lane0 %0d lane1 %0d qstat %0d), reset ended at cycle %0d",
                       m_axi_arvalid, lane0_valid, lane1_valid, qstat_valid, core_rise));
      end
    end
    if (core_in_reset) begin
      seen_db_ready   <= 1'b0;
      seen_pick_ready <= 1'b0;
      seen_rready     <= 1'b0;
    end else begin
      if (db_ready) begin
        seen_db_ready <= 1'b1;
      end
      if (pick_ready) begin
        seen_pick_ready <= 1'b1;
      end
      if (m_axi_rready) begin
        seen_rready <= 1'b1;
      end
      if (cycle == core_rise + INIT_CYCLES + 10 && !(seen_db_ready && seen_pick_ready && seen_rready)) begin
        fail($sformatf("ready outputs not up 265 cycles after reset (db %0d pick %0d rready %0d)",
                       seen_db_ready, seen_pick_ready, seen_rready));
      end
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  always @(posedge clk) begin
    if (cycle == watchdog) begin
      abort($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog));
    end
  end

  // ===========================================================================
  // Host traffic
  // ===========================================================================

  localparam int TRAFFIC = 256;

  int  traffic_list  [TRAFFIC];
  int  traffic_count = 0;
  int  traffic_place = 0;
  bit  traffic_on    = 1'b0;
  int  length_low    [QUEUES];
  int  length_high   [QUEUES];
  int  outstanding   [QUEUES];
  int  batch         [QUEUES];
  int  budget        [QUEUES];

  // The traffic process draws from traffic_stream and the tests from
  // test_stream
  random_stream traffic_stream = new(1, 2);
  random_stream test_stream    = new(1, 1);

  initial begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      length_low[queue]  = 1;
      length_high[queue] = 4;
      outstanding[queue] = 256;
      batch[queue]       = 16;
      budget[queue]      = 0;
    end
    for (int place = 0; place < TRAFFIC; place++) begin
      traffic_list[place] = 0;
    end
  end

  function automatic int pick_length(input int queue, input int room);
    int length;
    length = length_low[queue] + int'(traffic_stream.draw() % (length_high[queue] - length_low[queue] + 1));
    return (length > room) ? room : length;
  endfunction

  // Writes whole packets and rings the doorbell, within ring room and budget.
  // The last packet of a budget may be shorter than the range allows.
  task automatic top_up(input int queue);
    int room;
    int total;
    int length;
    room = host_room(queue);
    if (outstanding[queue] - int'(16'(written[queue] - delivered[queue])) < room) begin
      room = outstanding[queue] - int'(16'(written[queue] - delivered[queue]));
    end
    if (room > batch[queue]) begin
      room = batch[queue];
    end
    if (room < length_high[queue]) begin
      return;
    end
    total = 0;
    while (total + length_high[queue] <= room && (budget[queue] < 0 || total < budget[queue])) begin
      length = pick_length(queue, room - total);
      if (budget[queue] >= 0 && length > budget[queue] - total) begin
        length = budget[queue] - total;
      end
      host_write_packet(queue, length);
      total += length;
    end
    if (budget[queue] > 0) begin
      budget[queue] -= total;
    end
    u_doorbells.push(queue, written[queue], 1'b0);
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (traffic_on && traffic_count > 0 && u_doorbells.filled < 4 && !core_in_reset) begin
        int queue;
        queue = traffic_list[traffic_place];
        traffic_place = (traffic_place + 1) % traffic_count;
        if (ring_live[queue] && !expect_error[queue] && budget[queue] != 0) begin
          top_up(queue);
        end
      end
    end
  end

  function automatic void traffic(input int queue, input int low, input int high, input int most, input int amount);
    length_low[queue]  = low;
    length_high[queue] = high;
    outstanding[queue] = most;
    budget[queue]      = amount;
    traffic_list[traffic_count] = queue;
    traffic_count++;
  endfunction

  function automatic void traffic_none();
    traffic_count = 0;
    traffic_place = 0;
  endfunction

  // ===========================================================================
  // Register ring access
  // ===========================================================================

  logic [15:0] staged       [16];
  bit          staged_known [16];

  initial begin
    for (int place = 0; place < 16; place++) begin
      staged[place]       = '0;
      staged_known[place] = 1'b0;
    end
  end

  function automatic string answer_name(input logic [3:0] answer, input logic [15:0] value);
    if (answer == 4'h0) begin
      return "no response";
    end
    if (answer == RING_ERROR_RSP) begin
      return $sformatf("error response, status %0d", value);
    end
    return $sformatf("command %h, data %h", answer, value);
  endfunction

  task automatic reg_read(input logic [15:0] address, output logic [15:0] value);
    logic [3:0] answer;
    u_ring.access(RING_READ, address, 16'h0000, answer, value);
    if (answer != RING_READ_RSP) begin
      fail($sformatf("ring read of %h: %s", address, answer_name(answer, value)));
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [15:0] value);
    logic [3:0]  answer;
    logic [15:0] data;
    u_ring.access(RING_WRITE, address, value, answer, data);
    if (answer != RING_WRITE_RSP) begin
      fail($sformatf("ring write of %h to %h: %s", value, address, answer_name(answer, data)));
    end else if (data != 16'h0000) begin
      fail($sformatf("ring write of %h: response data %h, expected 0", address, data));
    end
  endtask

  task automatic reg_expect(input logic [3:0] command, input logic [15:0] address, input logic [15:0] data,
                            input logic [3:0] expected, input logic [15:0] value, input string what);
    logic [3:0]  answer;
    logic [15:0] seen_value;
    u_ring.access(command, address, data, answer, seen_value);
    if (answer != expected || seen_value != value) begin
      fail($sformatf("%s: %s, expected %s", what, answer_name(answer, seen_value), answer_name(expected, value)));
    end
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [15:0] mask, input logic [15:0] expected, input string what);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value & mask, expected & mask));
    end
  endtask

  task automatic stage(input logic [15:0] address, input logic [15:0] value);
    int place;
    place = int'(address - REG_QSEL);
    if (!staged_known[place] || staged[place] != value) begin
      reg_write(address, value);
      staged[place]       = value;
      staged_known[place] = 1'b1;
    end
  endtask

  function automatic void forget_staging();
    for (int place = 0; place < 16; place++) begin
      staged_known[place] = 1'b0;
    end
  endfunction

  // Polls STATUS through initialization, which answers RESET until it ends
  task automatic wait_init(input bit first_access_checks);
    logic [3:0]  answer;
    logic [15:0] value;
    int          tries;
    tries = 0;
    forever begin
      u_ring.access(RING_READ, REG_STATUS, 16'h0000, answer, value);
      tries++;
      if (answer == RING_READ_RSP && value[0]) begin
        break;
      end
      if (answer == RING_ERROR_RSP && value == STATUS_RESET) begin
        if (!core_in_reset && cycle > core_rise + INIT_CYCLES + 64) begin
          fail("STATUS still answers RESET long after initialization");
        end
      end else if (!(answer == RING_READ_RSP && !value[0])) begin
        fail($sformatf("STATUS during initialization: %s", answer_name(answer, value)));
        if (answer == 4'h0) begin
          break;
        end
      end
      if (tries > 200) begin
        fail("initialization never finished");
        break;
      end
    end
    if (first_access_checks) begin
      reg_check(REG_FREE_BLOCKS, 16'hFFFF, 16'd1024, "free blocks after initialization");
      reg_check(REG_READS_ACTIVE, 16'hFFFF, 16'd0, "reads in flight after initialization");
    end
  endtask

  // ===========================================================================
  // Queue commands
  // ===========================================================================

  task automatic command(input int queue, input logic [2:0] code, output logic [3:0] answer, output logic [15:0] value);
    stage(REG_QSEL, 16'(queue));
    u_ring.access(RING_WRITE, REG_COMMAND, {13'h0, code}, answer, value);
  endtask

  // The host takes the queue as live only once CONFIG has completed, since
  // doorbells for a disabled queue are dropped.
  task automatic queue_config(input int queue, input int log2size, input int lowwater, input logic [15:0] start);
    logic [3:0]  answer;
    logic [15:0] value;
    logic [63:0] base;
    base = base_of(queue);
    stage(REG_CFG_BASE0, base[27:12]);
    stage(REG_CFG_BASE1, base[43:28]);
    stage(REG_CFG_BASE2, base[59:44]);
    stage(REG_CFG_BASE3, {12'h000, base[63:60]});
    stage(REG_CFG_RING, {7'h00, 1'b1, 4'(lowwater), 4'(log2size)});
    stage(REG_CFG_START, start);
    command(queue, CMD_CONFIG, answer, value);
    if (answer != RING_WRITE_RSP) begin
      fail($sformatf("CONFIG of queue %0d: %s", queue, answer_name(answer, value)));
    end
    host_configure(queue, log2size, lowwater, start);
  endtask

  task automatic queue_disable(input int queue);
    logic [3:0]  answer;
    logic [15:0] value;
    stage(REG_QSEL, 16'(queue));
    disable_sent(queue);
    command(queue, CMD_DISABLE, answer, value);
    if (answer != RING_WRITE_RSP) begin
      fail($sformatf("DISABLE of queue %0d: %s", queue, answer_name(answer, value)));
    end else begin
      disable_done(queue, u_ring.result_clk);
    end
    ring_live[queue]  = 1'b0;
    stopped_at[queue] = cycle;
    mark_stop(queue);
  endtask

  task automatic queue_clear_error(input int queue);
    logic [3:0]  answer;
    logic [15:0] value;
    error_shown[queue] = 1'b0;
    command(queue, CMD_CLEAR_ERROR, answer, value);
    if (answer != RING_WRITE_RSP) begin
      fail($sformatf("CLEAR_ERROR of queue %0d: %s", queue, answer_name(answer, value)));
    end
  endtask

  // Reads back the ring word and the indices of a queue
  task automatic queue_state(input int queue, output logic [15:0] ring, output logic [15:0] producer,
                             output logic [15:0] fetch, output logic [15:0] visible, output logic [15:0] count);
    logic [3:0]  answer;
    logic [15:0] value;
    command(queue, CMD_READ, answer, value);
    if (answer != RING_WRITE_RSP) begin
      fail($sformatf("READ of queue %0d: %s", queue, answer_name(answer, value)));
    end
    reg_read(REG_RB_RING, ring);
    reg_read(REG_RB_PRODUCER, producer);
    reg_read(REG_RB_FETCH, fetch);
    reg_read(REG_RB_VISIBLE, visible);
    reg_read(REG_RB_COUNT, count);
  endtask

  // Takes a failed or stopped queue out and brings it back at its consumed index
  task automatic queue_recover(input int queue);
    logic [15:0] ring;
    logic [15:0] producer;
    logic [15:0] fetch;
    logic [15:0] visible;
    logic [15:0] count;
    int          log2size;
    int          lowwater;
    log2size = int'(ring_log2[queue]);
    lowwater = int'(ring_lowwater[queue]);
    trace(queue, "recovery");
    queue_disable(queue);
    trace(queue, "disabled");
    wait_lanes_quiet(queue, 4000);
    queue_state(queue, ring, producer, fetch, visible, count);
    if (ring[8] || count != 16'd0) begin
      fail($sformatf("queue %0d after DISABLE: ring word %h count %0d, expected disabled and empty", queue, ring, count));
    end
    if (fetch != delivered[queue]) begin
      fail($sformatf("queue %0d after DISABLE: fetch index %0d, but descriptors up to %0d were sent",
                     queue, fetch, delivered[queue]));
    end
    if (ring[9]) begin
      queue_clear_error(queue);
    end
    queue_config(queue, log2size, lowwater, fetch);
  endtask

  // Waits until no descriptor of a queue has been seen on a lane for a while
  task automatic wait_lanes_quiet(input int queue, input int limit);
    int quiet;
    int waited;
    logic [15:0] last;
    last   = delivered[queue];
    quiet  = 0;
    waited = 0;
    while (quiet < 64 && waited < limit) begin
      @(posedge clk);
      waited++;
      quiet = (delivered[queue] == last && !lane_open[0] && !lane_open[1]) ? quiet + 1 : 0;
      last = delivered[queue];
    end
  endtask

  // ===========================================================================
  // Posting and picking
  // ===========================================================================

  task automatic post(input int queue, input int length);
    host_write_packet(queue, length);
    u_doorbells.push(queue, written[queue], 1'b0);
  endtask

  // Writes descriptors without ending the packet
  task automatic post_open(input int queue, input int length);
    for (int slot = 0; slot < length; slot++) begin
      eop_table[queue][written[queue] % WINDOW] = 1'b0;
      written[queue] = written[queue] + 16'd1;
    end
    u_doorbells.push(queue, written[queue], 1'b0);
  endtask

  // Ends an open packet with length more descriptors
  task automatic post_close(input int queue, input int length);
    host_write_packet(queue, length);
    u_doorbells.push(queue, written[queue], 1'b0);
  endtask

  task automatic pick(input int queue, input int port, input int packets);
    u_scheduler.push(queue, port, packets);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Cycles between packet starts on each lane, while interval_on is set
  bit     interval_on = 1'b0;
  longint start_last  [2];
  int     start_gaps  [2];
  int     start_widest [2];
  longint start_times [2][$];
  longint interval_from;

  always @(posedge clk) begin
    bit taken [2];
    taken[0] = lane0_valid && lane0_ready && lane0_sop;
    taken[1] = lane1_valid && lane1_ready && lane1_sop;
    for (int lane = 0; lane < 2; lane++) begin
      if (taken[lane] && interval_on) begin
        if (start_last[lane] != 0) begin
          start_gaps[lane]++;
          if (int'(cycle - start_last[lane]) > start_widest[lane]) begin
            start_widest[lane] = int'(cycle - start_last[lane]);
          end
        end
        start_last[lane] = cycle;
        start_times[lane].push_back(cycle);
      end
    end
  end

  function automatic void intervals_clear();
    for (int lane = 0; lane < 2; lane++) begin
      start_last[lane]   = 0;
      start_gaps[lane]   = 0;
      start_widest[lane] = 0;
      start_times[lane].delete();
    end
    interval_from = cycle;
  endfunction

  // Fewest packet starts on a lane in any span of 1,000 cycles from the
  // clear to now. The count changes only at a start, so the spans that
  // begin at the clear or just after a start cover every minimum.
  function automatic int least_starts(input int lane);
    int     least;
    int     count;
    int     last;
    longint begin_at;
    longint now;
    now   = cycle;
    least = -1;
    last  = 0;
    for (int first = -1; first < start_times[lane].size(); first++) begin
      begin_at = (first < 0) ? interval_from : start_times[lane][first] + 1;
      if (begin_at + 1000 > now + 1) begin
        break;
      end
      while (last < start_times[lane].size() && start_times[lane][last] < begin_at + 1000) begin
        last++;
      end
      count = last - first - 1;
      if (least < 0 || count < least) begin
        least = count;
      end
    end
    return least;
  endfunction

  // Fixed picks in turn over a list, kept ahead of the pick port
  localparam int FEED = 16;

  int  feed_queue   [FEED];
  int  feed_port    [FEED];
  int  feed_count   = 0;
  int  feed_packets = 1;
  bit  feed_on      = 1'b0;

  initial begin
    int place;
    place = 0;
    forever begin
      @(posedge clk);
      while (feed_on && feed_count > 0 && u_scheduler.filled < 8) begin
        pick(feed_queue[place % feed_count], feed_port[place % feed_count], feed_packets);
        place++;
      end
    end
  end

  function automatic void feed(input int queue, input int port);
    feed_queue[feed_count] = queue;
    feed_port[feed_count]  = port;
    feed_count++;
  endfunction

  function automatic bit all_sent();
    for (int place = 0; place < traffic_count; place++) begin
      int queue;
      queue = traffic_list[place];
      if (ring_live[queue] && !expect_error[queue] && packets_done[queue] != packets_posted[queue]) begin
        return 1'b0;
      end
    end
    return u_doorbells.idle();
  endfunction

  // Stops new traffic and waits for every posted packet of the traffic queues
  task automatic settle(input int limit);
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while (!all_sent() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_sent()) begin
      for (int place = 0; place < traffic_count; place++) begin
        int queue;
        queue = traffic_list[place];
        if (ring_live[queue] && !expect_error[queue] && packets_done[queue] != packets_posted[queue]) begin
          fail($sformatf("queue %0d: %0d of %0d packets sent after %0d cycles (sent to index %0d, producer %0d, status work %0d, last lane transfers at cycles %0d and %0d)",
                         queue, packets_done[queue], packets_posted[queue], waited, delivered[queue], posted[queue],
                         status_work[queue], u_lane0.last_taken, u_lane1.last_taken));
        end
      end
    end
  endtask

  // Waits until a queue has sent count more packets
  task automatic wait_packets(input int queue, input int count, input int limit, input string what);
    int target;
    int waited;
    target = packets_done[queue] + count;
    waited = 0;
    while (packets_done[queue] < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (packets_done[queue] < target) begin
      fail($sformatf("%s: queue %0d sent %0d of %0d packets in %0d cycles", what, queue,
                     count - (target - packets_done[queue]), count, limit));
    end
  endtask

  // ===========================================================================
  // Start and end of a run
  // ===========================================================================

  task automatic start_up();
    logic [15:0] value;
    host_clear();
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(24);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    reg_check(REG_ID, 16'hFFFF, ID_VALUE, "identification");
    reg_read(REG_PARAMS, value);
    reads_limit = int'(value[6:0]);
    if (reads_limit < 32 || reads_limit > 64) begin
      fail($sformatf("PARAMS gives %0d reads in flight, outside 32 to 64", reads_limit));
      reads_limit = 64;
    end
    drain_cycles = int'(DRAIN_DEFAULT);
    wait_init(1'b1);
  endtask

  // Core reset of length clk cycles in the middle of whatever runs
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (length) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    forget_staging();
  endtask

  // Scan shift with both resets held low, then back to func. The resets
  // act only once test_mode has fallen, so each is held for its own
  // minimum after that.
  task automatic shift_then_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_cycles(8);
    @(negedge clk);
    scan_shift = 1'b1;
    wait_cycles(length);
    @(negedge clk);
    scan_shift = 1'b0;
    shift_end  = cycle;
    repeat (6) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    forget_staging();
    host_forget_all();
    repeat (6) @(posedge ring_clk);
    wait_init(1'b1);
  endtask

  // Final checks: ordering gaps, status and the pool
  task automatic finish_run();
    traffic_on = 1'b0;
    u_scheduler.automatic_picks = 1'b1;
    u_lane0.stopped = 1'b0;
    u_lane1.stopped = 1'b0;
    u_lane0.ready_percent = 100;
    u_lane1.ready_percent = 100;
    u_scheduler.port_stopped[0] = 1'b0;
    u_scheduler.port_stopped[1] = 1'b0;
    wait_cycles(400);
    u_scheduler.automatic_picks = 1'b0;
    wait_cycles(200);
    if (u_memory.pending_reads() != 0) begin
      fail($sformatf("%0d host reads still waiting for data at the end", u_memory.pending_reads()));
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (lane_open[lane]) begin
        fail($sformatf("lane%0d stopped inside a packet of queue %0d, next index %0d", lane, lane_queue[lane], lane_next[lane]));
      end
    end

    // The pool count needs every queue to answer DISABLE, so it is left out
    // once a run has failed
    for (int queue = 0; queue < QUEUES && errors == 0; queue++) begin
      if (!ring_used[queue]) begin
        continue;
      end
      if (seen[queue] != '0) begin
        fail($sformatf("queue %0d: descriptors after index %0d were sent but index %0d never was",
                       queue, delivered[queue], delivered[queue]));
      end
      if (status_seen[queue]) begin
        bit work;
        work = ring_live[queue] && !expect_error[queue] && posted[queue] != delivered[queue];
        if (status_work[queue] != work) begin
          fail($sformatf("queue %0d: last status event gives work %0d, expected %0d (producer %0d, sent to %0d)",
                         queue, status_work[queue], work, posted[queue], delivered[queue]));
        end
      end
      // Queues that may still own blocks are taken out before the pool count
      if (ring_live[queue] && (expect_error[queue] || posted[queue] != delivered[queue] || written[queue] != posted[queue])) begin
        queue_disable(queue);
      end
    end
    if (errors == 0) begin
      reg_check(REG_FREE_BLOCKS, 16'hFFFF, 16'd1024, "free blocks once every queue is empty");
      reg_check(REG_READS_ACTIVE, 16'hFFFF, 16'd0, "reads in flight at the end");
    end

    $display("SUMMARY test %s: lane0 %0d lane1 %0d descriptors, %0d reads (most %0d in flight, worst latency %0d), %0d stale beats, %0d error reads, %0d picks, %0d status events, %0d ring accesses, %0d cycles",
             test, lane_count[0], lane_count[1], u_memory.reads, u_memory.most_in_flight, u_memory.worst_latency,
             u_memory.stale_beats, u_memory.error_reads, u_scheduler.taken, status_events, u_ring.accesses, cycle);
    note($sformatf("stops: %0d stop events taken, %0d picks allowed as continued services, %0d DISABLE responses, at most %0d descriptors of a queue on a lane after one",
                   stops_armed, stop_exempt, disables_answered, most_after_response));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Helpers shared by the tests
  // ---------------------------------------------------------------------------

  // Picks a queue until every posted packet has left, for queues fetched on picks
  task automatic drain_queue(input int queue, input int port, input int gap, input int limit, input string what);
    int waited;
    waited = 0;
    while (!u_doorbells.idle()) begin
      @(posedge clk);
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

  task automatic wait_until_idle(input int queue, input int limit);
    int waited;
    waited = 0;
    while ((packets_done[queue] != packets_posted[queue] || !u_doorbells.idle()) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (packets_done[queue] != packets_posted[queue]) begin
      fail($sformatf("queue %0d: %0d of %0d packets sent after %0d cycles", queue, packets_done[queue],
                     packets_posted[queue], limit));
    end
  endtask

  // Error bit, LAST_ERROR and the status event after an error of a queue
  task automatic check_error(input int queue, input int cause, input longint since, input string what);
    logic [15:0] value;
    logic [15:0] ring;
    logic [15:0] producer;
    logic [15:0] fetch;
    logic [15:0] visible;
    logic [15:0] count;
    reg_read(REG_LAST_ERROR, value);
    if (!value[15] || int'(value[13:12]) != cause || int'(value[9:0]) != queue) begin
      fail($sformatf("%s: LAST_ERROR %h, expected cause %0d on queue %0d", what, value, cause, queue));
    end
    reg_write(REG_LAST_ERROR, 16'h0000);
    reg_check(REG_LAST_ERROR, 16'hFFFF, value, "LAST_ERROR after writing 0");
    reg_write(REG_LAST_ERROR, 16'h8000);
    reg_check(REG_LAST_ERROR, 16'hFFFF, 16'h0000, "LAST_ERROR after clearing");
    queue_state(queue, ring, producer, fetch, visible, count);
    if (!ring[9]) begin
      fail($sformatf("%s: error bit of queue %0d is clear (ring word %h)", what, queue, ring));
    end
    if (!status_seen[queue] || status_work[queue] || status_packet[queue] || status_time[queue] < since) begin
      fail($sformatf("%s: no status event with work 0 for queue %0d since cycle %0d", what, queue, since));
    end
  endtask

  // Rate of both lanes over a window, in descriptors per 1,000 cycles
  task automatic measure(input int window, output int total, output int lane0, output int lane1);
    longint first0;
    longint first1;
    first0 = lane_count[0];
    first1 = lane_count[1];
    wait_cycles(window);
    lane0 = int'(((lane_count[0] - first0) * 1000 + longint'(window / 2)) / longint'(window));
    lane1 = int'(((lane_count[1] - first1) * 1000 + longint'(window / 2)) / longint'(window));
    total = int'(((lane_count[0] + lane_count[1] - first0 - first1) * 1000 + longint'(window / 2)) / longint'(window));
  endtask

  task automatic wait_delivered(input longint amount, input int limit);
    longint target;
    int     waited;
    target = lane_count[0] + lane_count[1] + amount;
    waited = 0;
    while (lane_count[0] + lane_count[1] < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // Every descriptor bit must have been sent at 0 and at 1 on each lane and
  // ring slot, or a pool bit stuck at one value could pass unseen
  task automatic check_descriptor_bits(input string what);
    logic [127:0] missing;
    for (int lane = 0; lane < 2; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        missing = ~(bits_high[lane][slot] & bits_low[lane][slot]);
        if (missing != '0) begin
          fail($sformatf("%s: lane%0d slot %0d never sent bits %h at both values", what, lane, slot, missing));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // workload: sustained traffic over many queues at the covered round trip
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int queue;
    int total;
    int lane0;
    int lane1;
    longint busy_sent;
    longint picks;
    watchdog = 90000;
    u_memory.round_trip     = 8 * reads_limit;
    u_memory.jitter         = 8;
    u_memory.switch_percent = 30;
    u_doorbells.spacing     = 4;

    // Queues 0 and 4 share context bank 0 and carry the longest packets
    for (int place = 0; place < 40; place++) begin
      queue = (place < 2) ? 4 * place : 9 * place + 5;
      queue_config(queue, 10, 12, 16'(place * 1040));
      if (place < 2) begin
        traffic(queue, 2, 8, 512, -1);
      end else begin
        traffic(queue, 1, 4, 384, -1);
      end
      batch[queue] = 32;
      u_scheduler.serve(queue, place % 2);
    end
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;

    wait_delivered(6000, 20000);
    u_memory.worst_latency = 0;
    busy_sent = longint'(16'(delivered[0] - start_index[0])) + longint'(16'(delivered[4] - start_index[4]));
    picks = u_scheduler.taken;
    measure(5000, total, lane0, lane1);
    picks = u_scheduler.taken - picks;
    busy_sent = longint'(16'(delivered[0] - start_index[0])) + longint'(16'(delivered[4] - start_index[4])) - busy_sent;
    $display("FIGURE desc_per_kcycle %0d", total);
    note($sformatf("workload window of 5000 cycles: lane0 %0d, lane1 %0d per 1000 cycles, %0d picks; queues 0 and 4 sent %0d descriptors",
                   lane0, lane1, picks, busy_sent));
    note($sformatf("worst read latency %0d cycles in the window, against a covered round trip of %0d",
                   u_memory.worst_latency, 8 * reads_limit));
    if (busy_sent * 40 < longint'(total) * 5) begin
      fail($sformatf("queues 0 and 4 sent %0d descriptors in the window, under half of their fair share of the %0d sent",
                     busy_sent, total * 5));
    end
    check_descriptor_bits("workload");
    u_memory.round_trip = 40;
    settle(20000);
    u_scheduler.automatic_picks = 1'b0;
    u_scheduler.serve_none();
    traffic_none();
    wide_workload();
  endtask

  // The largest set of queues that low-water fetches keep supplied at the
  // covered round trip (tb/README.rst, section 5), the host keeping at most
  // one read beyond the low-water mark posted per queue
  task automatic wide_workload();
    int     queue;
    int     count;
    int     lowwater;
    int     total;
    int     lane0;
    int     lane1;
    longint picks;
    count    = 0;
    lowwater = 0;
    for (int mark = 1; mark <= 15; mark++) begin
      int most;
      most = 768 / (mark + 5);
      if ((4 * mark - 1) * most >= 16 * reads_limit && most > count) begin
        count    = most;
        lowwater = mark;
      end
    end
    u_memory.round_trip = 8 * reads_limit;
    for (int place = 0; place < count; place++) begin
      queue = 400 + 5 * place;
      queue_config(queue, 8, lowwater, 16'(place * 300));
      traffic(queue, 1, 4, 4 * lowwater + 16, -1);
      u_scheduler.serve(queue, place % 2);
    end
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    wait_delivered(6000, 20000);
    picks = u_scheduler.taken;
    measure(5000, total, lane0, lane1);
    picks = u_scheduler.taken - picks;
    $display("FIGURE wide_desc_per_kcycle %0d", total);
    note($sformatf("wide workload of %0d queues, low-water mark %0d: lane0 %0d, lane1 %0d per 1000 cycles, %0d picks in the window",
                   count, lowwater, lane0, lane1, picks));
    u_memory.round_trip = 40;
    settle(20000);
  endtask

  // ---------------------------------------------------------------------------
  // lanes: one busy queue per port, one queue on both ports, pick limits
  // ---------------------------------------------------------------------------

  // Every condition of the interface specification's full rate holds in
  // the short-packet case, which must come within 4% of one descriptor per
  // cycle on each lane
  localparam int FULL_PORT0 = 130;
  localparam int FULL_PORT1 = 131;
  localparam int FULL_RATE  = 960;

  task automatic test_lanes();
    int     total;
    int     lane0;
    int     lane1;
    int     earlier;
    longint since;
    watchdog = 100000;

    // Short packets at full rate, one queue per port
    one_queue_rate(FULL_PORT0, FULL_PORT1, 4, lane0, lane1);
    note($sformatf("one queue per port, packets of 4 descriptors in picks of 4: lane0 %0d, lane1 %0d descriptors per 1000 cycles",
                   lane0, lane1));
    if (lane0 < FULL_RATE || lane1 < FULL_RATE) begin
      fail($sformatf("one queue per port, packets of 4 descriptors in picks of 4: lane0 %0d, lane1 %0d per 1000 cycles, expected %0d or more each",
                     lane0, lane1, FULL_RATE));
    end

    // One busy queue per port at the covered round trip
    u_memory.round_trip = 8 * reads_limit;
    u_memory.jitter     = 4;
    queue_config(1, 10, 15, 16'h0000);
    queue_config(6, 10, 15, 16'h8000);
    traffic(1, 4, 4, 960, -1);
    traffic(6, 4, 4, 960, -1);
    batch[1] = 64;
    batch[6] = 64;
    u_scheduler.serve(1, 0);
    u_scheduler.serve(6, 1);
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    wait_delivered(3000, 20000);
    measure(3000, total, lane0, lane1);
    note($sformatf("one busy queue per port: lane0 %0d, lane1 %0d descriptors per 1000 cycles", lane0, lane1));

    // The 512 descriptors a queue may own cover the round trip itself, so
    // only the engine's own loop from release to refetch is allowed as loss.
    if (lane0 < 900 || lane1 < 900) begin
      fail($sformatf("one busy queue per port at a %0d-cycle round trip: lane0 %0d, lane1 %0d per 1000 cycles, expected 900 or more each",
                     8 * reads_limit, lane0, lane1));
    end
    u_memory.round_trip = 60;
    settle(10000);
    traffic_none();
    u_scheduler.serve_none();

    // One queue picked for both ports
    queue_config(7, 9, 6, 16'h0123);
    traffic(7, 1, 16, 400, 1500);
    u_scheduler.serve(7, 0);
    u_scheduler.serve(7, 1);
    traffic_on = 1'b1;
    wait_cycles(500);
    while (budget[7] != 0 && cycle < watchdog - 20000) begin
      wait_cycles(100);
    end
    settle(10000);
    note($sformatf("queue 7 on both ports: %0d packets on lane0, %0d on lane1", started[7][0], started[7][1]));
    if (started[7][0] == 0 || started[7][1] == 0) begin
      fail("queue 7 was picked for both ports but used only one lane");
    end
    u_scheduler.automatic_picks = 1'b0;
    u_scheduler.serve_none();
    traffic_none();

    // At most the picked number of packets per pick
    queue_config(9, 6, 15, 16'h0040);
    for (int packet = 0; packet < 12; packet++) begin
      host_write_packet(9, 2);
    end
    u_doorbells.push(9, written[9], 1'b0);
    wait_cycles(300);
    for (int round = 0; round < 5; round++) begin
      int limit;
      int expected;
      limit    = (round == 4) ? 4 : round + 1;
      expected = (packets_waiting(9) < limit) ? packets_waiting(9) : limit;
      earlier  = packets_done[9];
      pick(9, round % 2, limit);
      wait_cycles(300);
      if (packets_done[9] - earlier != expected) begin
        fail($sformatf("pick of %0d packets on port %0d sent %0d packets, expected %0d",
                       limit, round % 2, packets_done[9] - earlier, expected));
      end
    end
    limit_hints();

    // Status port stopped. Doorbells on twelve empty queues and two picks on
    // port 0 fill the status FIFO, so the release of queue 20 on port 1
    // waits for room while the loads of four more picks queue behind it.
    u_memory.round_trip = 60;
    for (int queue = 20; queue < 25; queue++) begin
      queue_config(queue, 6, 15, 16'(queue * 300));
      post(queue, 2);
      post(queue, 3);
    end
    for (int queue = 50; queue < 62; queue++) begin
      queue_config(queue, 4, 0, 16'(queue * 5));
    end
    wait_cycles(400);
    u_scheduler.status_ready_percent = 0;
    for (int queue = 50; queue < 62; queue++) begin
      post(queue, 1);
    end
    wait_cycles(100);
    pick(50, 0, 1);
    pick(51, 0, 1);
    wait_cycles(100);
    pick(20, 1, 1);
    wait_cycles(100);
    for (int queue = 21; queue < 25; queue++) begin
      pick(queue, 1, 1);
    end
    wait_cycles(800);
    u_scheduler.status_ready_percent = 100;
    since = cycle;
    for (int queue = 20; queue < 25; queue++) begin
      while (packets_done[queue] == 0 && cycle < since + 2000) begin
        @(posedge clk);
      end
      if (packets_done[queue] == 0) begin
        fail($sformatf("status port stopped: queue %0d sent nothing on port 1 in %0d cycles after it ran again",
                       queue, cycle - since));
      end
    end
    for (int queue = 50; queue < 62; queue++) begin
      drain_queue(queue, 0, 40, 2000, "status port stopped");
    end
    for (int queue = 20; queue < 25; queue++) begin
      drain_queue(queue, 1, 40, 2000, "status port stopped");
    end

    status_levels();
    status_order();
    held_read();
  endtask

  // A pick stopped by its packet limit with two more complete packets
  // visible, for packets of 1 to 8 descriptors and limits of 1 to 3. The
  // end-of-service event must carry qstat_ready_pkt.
  localparam int LIMIT_FIRST = 200;

  task automatic limit_hints();
    int queue;
    int events;
    int sent;
    int waited;
    int missing;
    u_memory.round_trip = 60;
    u_memory.jitter     = 4;
    for (int length = 1; length <= 8; length++) begin
      for (int limit = 1; limit <= 3; limit++) begin
        queue = LIMIT_FIRST + 3 * (length - 1) + limit - 1;
        queue_config(queue, 8, 15, 16'(queue * 40));
        for (int packet = 0; packet < limit + 2; packet++) begin
          host_write_packet(queue, length);
        end
        u_doorbells.push(queue, written[queue], 1'b0);
      end
    end
    wait_cycles(500);
    missing = 0;
    for (int length = 1; length <= 8; length++) begin
      for (int limit = 1; limit <= 3; limit++) begin
        queue  = LIMIT_FIRST + 3 * (length - 1) + limit - 1;
        events = status_count[queue];
        sent   = packets_done[queue];
        pick(queue, queue % 2, limit);
        waited = 0;
        while ((status_count[queue] == events || packets_done[queue] - sent < limit) && waited < 400) begin
          @(posedge clk);
          waited++;
        end
        wait_cycles(40);
        if (packets_done[queue] - sent != limit) begin
          fail($sformatf("limit hints: pick of %0d packets of %0d descriptors on queue %0d sent %0d packets",
                         limit, length, queue, packets_done[queue] - sent));
        end
        if (status_count[queue] == events) begin
          fail($sformatf("limit hints: no status event for the pick of queue %0d", queue));
        end else if (!status_packet[queue]) begin
          missing++;
          fail($sformatf("limit hints: pick of %0d packets of %0d descriptors on queue %0d ended with qstat_ready_pkt 0 and %0d complete packets visible",
                         limit, length, queue, packets_waiting(queue)));
        end
      end
    end
    note($sformatf("limit hints: %0d of 24 end-of-service events without qstat_ready_pkt", missing));
    for (int place = 0; place < 24; place++) begin
      drain_queue(LIMIT_FIRST + place, (LIMIT_FIRST + place) % 2, 40, 2000, "limit hints");
    end
  endtask

  // ---------------------------------------------------------------------------
  // misses: cases that fail on the design, run outside the sign-off's runs
  // ---------------------------------------------------------------------------

  task automatic test_misses();
    watchdog = 40000;
    ready_hint();
    short_picks();
  endtask


  // Short picks, one 3-descriptor packet each over four queues per port,
  // against the one descriptor per cycle per lane of the specification
  localparam int SHORT_FIRST = 64;

  task automatic short_picks();
    int total;
    int lane0;
    int lane1;
    u_memory.round_trip = 60;
    u_memory.jitter     = 4;
    for (int place = 0; place < 8; place++) begin
      queue_config(SHORT_FIRST + place, 10, 15, 16'(place * 3000));
      traffic(SHORT_FIRST + place, 3, 3, 240, -1);
      batch[SHORT_FIRST + place] = 48;
      feed(SHORT_FIRST + place, place % 2);
    end
    feed_packets = 1;
    traffic_on = 1'b1;
    wait_cycles(1000);
    feed_on = 1'b1;
    wait_cycles(1000);
    measure(2000, total, lane0, lane1);
    $display("FIGURE short_pick_desc_per_kcycle %0d", total);
    note($sformatf("picks of one 3-descriptor packet over eight queues: lane0 %0d, lane1 %0d per 1000 cycles", lane0, lane1));
    if (lane0 < 1000 || lane1 < 1000) begin
      fail($sformatf("picks of one 3-descriptor packet over eight queues: lane0 %0d, lane1 %0d per 1000 cycles, expected 1000 each",
                     lane0, lane1));
    end
    feed_on    = 1'b0;
    feed_count = 0;
    wait_cycles(100);
    for (int place = 0; place < 8; place++) begin
      u_scheduler.serve(SHORT_FIRST + place, place % 2);
    end
    u_scheduler.automatic_picks = 1'b1;
    settle(10000);
    u_scheduler.automatic_picks = 1'b0;
    u_scheduler.serve_none();
    traffic_none();
  endtask

  // The first read of queue 3, empty until it posts 600 descriptors at once,
  // is held for sixteen round trips while eight other queues run. The held
  // queue may stop, every other queue must keep sending.
  localparam int HELD_QUEUE = 3;
  localparam int HELD_FIRST = 90;

  task automatic held_read();
    int     hold;
    int     window;
    int     fewest;
    int     slowest;
    int     earlier [8];
    int     reads_before;
    longint lanes_before;
    longint since;
    window = 16 * reads_limit;
    hold   = 128 * reads_limit;
    u_memory.round_trip     = 8 * reads_limit;
    u_memory.jitter         = 8;
    u_memory.switch_percent = 30;
    queue_config(HELD_QUEUE, 10, 12, 16'h0000);
    u_scheduler.serve(HELD_QUEUE, 1);
    for (int place = 0; place < 8; place++) begin
      queue_config(HELD_FIRST + place, 10, 12, 16'(place * 1040));
      traffic(HELD_FIRST + place, 1, 4, 384, -1);
      batch[HELD_FIRST + place] = 32;
      u_scheduler.serve(HELD_FIRST + place, place % 2);
    end
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    wait_cycles(3000);

    // The hold starts with the first read of the queue, so the windows start
    // when that read is seen
    u_memory.hold_queue = HELD_QUEUE;
    u_memory.hold_count = 1;
    u_memory.hold_until = cycle + longint'(hold + 500);
    for (int packet = 0; packet < 150; packet++) begin
      host_write_packet(HELD_QUEUE, 4);
    end
    u_doorbells.push(HELD_QUEUE, written[HELD_QUEUE], 1'b0);
    while (u_memory.held_reads(HELD_QUEUE) == 0 && cycle < u_memory.hold_until - longint'(hold)) begin
      @(posedge clk);
    end
    if (u_memory.held_reads(HELD_QUEUE) == 0) begin
      fail($sformatf("held read: no read of queue %0d was held", HELD_QUEUE));
    end
    reads_before = reads_of[HELD_QUEUE];
    while (cycle + longint'(window) <= u_memory.hold_until) begin
      for (int place = 0; place < 8; place++) begin
        earlier[place] = packets_done[HELD_FIRST + place];
      end
      lanes_before = lane_count[0] + lane_count[1];
      wait_cycles(window);
      fewest  = 1 << 30;
      slowest = 0;
      for (int place = 0; place < 8; place++) begin
        if (packets_done[HELD_FIRST + place] - earlier[place] < fewest) begin
          fewest  = packets_done[HELD_FIRST + place] - earlier[place];
          slowest = HELD_FIRST + place;
        end
      end
      note($sformatf("held read: %0d descriptors on both lanes in %0d cycles, queue %0d sent the fewest packets, %0d; queue %0d read %0d more times",
                     lane_count[0] + lane_count[1] - lanes_before, window, slowest, fewest, HELD_QUEUE,
                     reads_of[HELD_QUEUE] - reads_before));
      if (fewest == 0) begin
        fail($sformatf("held read: queue %0d sent no packet in %0d cycles while a read of queue %0d was held",
                       slowest, window, HELD_QUEUE));
      end
    end
    if (packets_done[HELD_QUEUE] != 0) begin
      fail($sformatf("held read: queue %0d sent %0d packets before its first read completed", HELD_QUEUE,
                     packets_done[HELD_QUEUE]));
    end

    wait_cycles(2 * window);
    u_memory.hold_queue = -1;
    u_memory.round_trip = 60;
    since = cycle;
    while (packets_done[HELD_QUEUE] < packets_posted[HELD_QUEUE] && cycle < since + 12000) begin
      @(posedge clk);
    end
    if (packets_done[HELD_QUEUE] < packets_posted[HELD_QUEUE]) begin
      fail($sformatf("held read: queue %0d sent %0d of %0d packets after its read returned", HELD_QUEUE,
                     packets_done[HELD_QUEUE], packets_posted[HELD_QUEUE]));
    end
    settle(20000);
    u_scheduler.automatic_picks = 1'b0;
    u_scheduler.serve_none();
    traffic_none();
  endtask

  // qstat_ready_pkt of queues that hold only an open packet, picked every
  // 40 cycles while sixteen other queues are read and sent
  localparam int HINT_OPEN  = 100;
  localparam int HINT_OTHER = 110;

  task automatic ready_hint();
    longint since;
    u_memory.round_trip = 120;
    u_memory.jitter     = 20;
    for (int place = 0; place < 8; place++) begin
      queue_config(HINT_OPEN + place, 8, 2, 16'(place * 64));
      post_open(HINT_OPEN + place, 6);
    end
    for (int place = 0; place < 16; place++) begin
      queue_config(HINT_OTHER + place, 9, 15, 16'(place * 512));
      traffic(HINT_OTHER + place, 1, 4, 200, -1);
      u_scheduler.serve(HINT_OTHER + place, place % 2);
    end
    wait_cycles(400);
    traffic_on   = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    hint_checked = 1'b1;
    since = cycle;
    while (cycle < since + 4000) begin
      for (int place = 0; place < 8 && cycle < since + 4000; place++) begin
        pick(HINT_OPEN + place, place % 2, 1);
        wait_cycles(40);
      end
    end
    hint_checked = 1'b0;
    settle(20000);
    u_scheduler.automatic_picks = 1'b0;
    u_scheduler.serve_none();
    traffic_none();
    for (int place = 0; place < 8; place++) begin
      post_close(HINT_OPEN + place, 1);
      drain_queue(HINT_OPEN + place, place % 2, 40, 2000, "ready hint");
    end
  endtask

  // Status FIFO levels. With qstat_ready low, one event waits at the port
  // and each source stalls at its own number of events behind it: misc at
  // 6, lane 1 at 7 and lane 0 at 8. A stalled misc event holds the misc ops
  // behind it, so a later fetch does not issue, and a stalled release holds
  // the load of the next pick of its lane, so that pick sends nothing.
  localparam int LEVEL_EMPTY = 32;
  localparam int LEVEL_PROBE = 40;
  localparam int LEVEL_PICK  = 43;

  task automatic expect_read(input int queue, input bit wanted, input int limit, input string what);
    int earlier;
    earlier = reads_of[queue];
    wait_cycles(limit);
    if ((reads_of[queue] != earlier) != wanted) begin
      fail($sformatf("status levels, %s: queue %0d %s", what, queue,
                     wanted ? "was not read" : "was read while the misc path should stall"));
    end
  endtask

  task automatic expect_sent(input int queue, input int port, input bit wanted, input int limit, input string what);
    int earlier;
    earlier = packets_done[queue];
    pick(queue, port, 1);
    wait_cycles(limit);
    if ((packets_done[queue] != earlier) != wanted) begin
      fail($sformatf("status levels, %s: pick of queue %0d on port %0d %s", what, queue, port,
                     wanted ? "sent nothing" : "was sent while its lane should stall"));
    end
  endtask

  task automatic status_levels();
    int     order [9];
    int     expected [9];
    int     taken;
    longint seen;
    longint since;

    // Each probe queue owns one unsent packet, so its next doorbell emits no
    // event and only fetches. Each pick queue holds one visible packet.
    for (int place = 0; place < 6; place++) begin
      queue_config(LEVEL_EMPTY + place, 4, 0, 16'(place * 16));
    end
    for (int place = 0; place < 3; place++) begin
      queue_config(LEVEL_PROBE + place, 6, 15, 16'(place * 64));
      post(LEVEL_PROBE + place, 4);
    end
    for (int place = 0; place < 6; place++) begin
      queue_config(LEVEL_PICK + place, 6, 15, 16'(place * 64));
      post(LEVEL_PICK + place, 2);
    end
    wait_cycles(400);
    u_scheduler.status_ready_percent = 0;
    wait_cycles(20);

    // Misc: five events behind the first, a completion as the sixth, then
    // the next completion stalls
    for (int place = 0; place < 6; place++) begin
      post(LEVEL_EMPTY + place, 1);
    end
    wait_cycles(100);
    post(LEVEL_PROBE, 4);
    expect_read(LEVEL_PROBE, 1'b1, 200, "five misc events waiting");
    post(LEVEL_PROBE + 1, 4);
    expect_read(LEVEL_PROBE + 1, 1'b1, 200, "six misc events waiting");
    post(LEVEL_PROBE + 2, 4);
    expect_read(LEVEL_PROBE + 2, 1'b0, 300, "a completion stalled at six events");

    // Lane 1 takes a seventh event, lane 0 an eighth
    expect_sent(LEVEL_PICK, 1, 1'b1, 200, "six events waiting");
    expect_sent(LEVEL_PICK + 1, 1, 1'b1, 200, "seven events waiting");
    expect_sent(LEVEL_PICK + 2, 1, 1'b0, 300, "a lane 1 release stalled at seven events");
    expect_sent(LEVEL_PICK + 3, 0, 1'b1, 200, "seven events waiting");
    expect_sent(LEVEL_PICK + 4, 0, 1'b1, 200, "eight events waiting");
    expect_sent(LEVEL_PICK + 5, 0, 1'b0, 300, "a lane 0 release stalled at eight events");

    // The nine events held leave first, in the order they were taken
    expected = '{LEVEL_EMPTY, LEVEL_EMPTY + 1, LEVEL_EMPTY + 2, LEVEL_EMPTY + 3, LEVEL_EMPTY + 4, LEVEL_EMPTY + 5,
                 LEVEL_PROBE, LEVEL_PICK, LEVEL_PICK + 3};
    taken = 0;
    seen  = status_events;
    since = cycle;
    u_scheduler.status_ready_percent = 100;
    while (taken < 9 && cycle < since + 200) begin
      @(negedge clk);
      if (status_events != seen) begin
        order[taken] = status_last;
        taken++;
        seen = status_events;
      end
    end
    for (int place = 0; place < 9; place++) begin
      if (place >= taken || order[place] != expected[place]) begin
        fail($sformatf("status levels: event %0d after the stall was %s, expected queue %0d", place + 1,
                       (place < taken) ? $sformatf("queue %0d", order[place]) : "missing", expected[place]));
        break;
      end
    end
    while ((packets_done[LEVEL_PICK + 2] == 0 || packets_done[LEVEL_PICK + 5] == 0) && cycle < since + 500) begin
      @(posedge clk);
    end
    if (packets_done[LEVEL_PICK + 2] == 0 || packets_done[LEVEL_PICK + 5] == 0) begin
      fail($sformatf("status levels: the stalled picks of queues %0d and %0d sent %0d and %0d packets in 500 cycles after the stall",
                     LEVEL_PICK + 2, LEVEL_PICK + 5, packets_done[LEVEL_PICK + 2], packets_done[LEVEL_PICK + 5]));
    end
    for (int place = 0; place < 6; place++) begin
      drain_queue(LEVEL_EMPTY + place, place % 2, 40, 2000, "status levels");
    end
    for (int place = 0; place < 3; place++) begin
      drain_queue(LEVEL_PROBE + place, place % 2, 40, 2000, "status levels");
    end
  endtask

  // Status events of the three sources close together. Each round, with
  // qstat_ready low, two picks of empty queues per port end their services
  // and two doorbells that leave the producer index where it was give misc
  // events, the doorbells moved against the picks from round to round. Every
  // event must leave once, and each source's events in their own order.
  localparam int ORDER_FIRST = 70;

  task automatic status_order();
    int     queue_of_place [6];
    int     source_of_place [6];
    int     order [6];
    int     taken;
    int     last_place [3];
    int     first_source [3];
    int     leads [3];
    string  rounds;
    longint seen;
    longint since;
    for (int place = 0; place < 6; place++) begin
      queue_config(ORDER_FIRST + place, 4, 0, 16'(place * 16));
    end
    wait_cycles(200);
    leads = '{0, 0, 0};
    rounds = "";
    for (int round = 0; round < 12; round++) begin
      u_scheduler.status_ready_percent = 0;
      wait_cycles(4);
      for (int place = 0; place < 6; place++) begin
        queue_of_place[place]  = ORDER_FIRST + place;
        source_of_place[place] = place / 2;
      end
      if (round % 2 == 0) begin
        pick(ORDER_FIRST, 0, 1);
        pick(ORDER_FIRST + 2, 1, 1);
        pick(ORDER_FIRST + 1, 0, 1);
        pick(ORDER_FIRST + 3, 1, 1);
      end else begin
        pick(ORDER_FIRST + 2, 1, 1);
        pick(ORDER_FIRST, 0, 1);
        pick(ORDER_FIRST + 3, 1, 1);
        pick(ORDER_FIRST + 1, 0, 1);
      end
      wait_cycles(round);
      u_doorbells.push(ORDER_FIRST + 4, written[ORDER_FIRST + 4], 1'b0);
      u_doorbells.push(ORDER_FIRST + 5, written[ORDER_FIRST + 5], 1'b0);
      wait_cycles(80);
      taken = 0;
      seen  = status_events;
      since = cycle;
      u_scheduler.status_ready_percent = 100;
      while (cycle < since + 60) begin
        @(negedge clk);
        if (status_events != seen) begin
          if (taken < 6) begin
            order[taken] = status_last;
          end
          taken++;
          seen = status_events;
        end
      end
      if (taken != 6) begin
        fail($sformatf("status order, round %0d: %0d events left the port, expected 6", round, taken));
        continue;
      end

      // Source 0 is the end of a port 0 service, 1 of port 1, 2 misc
      last_place   = '{-1, -1, -1};
      first_source = '{-1, -1, -1};
      for (int place = 0; place < 6; place++) begin
        int source;
        int rank;
        if (order[place] < ORDER_FIRST || order[place] >= ORDER_FIRST + 6) begin
          fail($sformatf("status order, round %0d: event %0d is of queue %0d", round, place + 1, order[place]));
          continue;
        end
        source = (order[place] - ORDER_FIRST) / 2;
        rank = (order[place] - ORDER_FIRST) % 2;
        if (rank != last_place[source] + 1) begin
          fail($sformatf("status order, round %0d: event %0d is of queue %0d, out of its source's order",
                         round, place + 1, order[place]));
        end
        last_place[source] = rank;
        if (place == 0) begin
          leads[source]++;
        end
        rounds = {rounds, $sformatf("%0d", source)};
      end
      rounds = {rounds, " "};
    end
    note($sformatf("status order: the first event of a round came from port 0's services %0d times, port 1's %0d and misc %0d",
                   leads[0], leads[1], leads[2]));
    note({"status order: sources by round (0 port 0, 1 port 1, 2 misc): ", rounds});
  endtask

  // ---------------------------------------------------------------------------
  // ordering: read sizing, partial blocks, block boundaries, head re-read,
  // reused blocks and out-of-order completion
  // ---------------------------------------------------------------------------

  task automatic test_ordering();
    watchdog = 60000;
    u_memory.round_trip     = 40;
    u_memory.jitter         = 6;
    u_memory.switch_percent = 50;

    // Odd-length doorbells, prefetched and picked
    queue_config(10, 6, 15, 16'h0000);
    queue_config(11, 7, 0, 16'h0001);
    for (int round = 0; round < 2; round++) begin
      for (int length = 1; length <= 15; length += 2) begin
        post(10, length);
        post(11, length);
        wait_cycles(3 * length);
      end
      drain_queue(10, 0, 40, 4000, "odd doorbells, prefetched");
      drain_queue(11, 1, 40, 4000, "odd doorbells, picked");
    end

    // A 3-descriptor then a 2-descriptor doorbell, one packet and two
    queue_config(12, 5, 0, 16'h0000);
    queue_config(13, 5, 15, 16'h0002);
    for (int delay = 0; delay < 60; delay += 12) begin
      post_open(12, 3);
      post_open(13, 3);
      wait_cycles(delay + 60);
      pick(12, 0, 1);
      pick(13, 1, 1);
      wait_cycles(delay);
      post_close(12, 2);
      post_close(13, 2);
      drain_queue(12, 0, 50, 3000, "3 then 2 descriptors, one packet");
      drain_queue(13, 1, 50, 3000, "3 then 2 descriptors, one packet, prefetched");
      post(12, 3);
      wait_cycles(delay);
      post(12, 2);
      post(13, 3);
      pick(13, 1, 1);
      wait_cycles(delay);
      post(13, 2);
      drain_queue(12, 0, 50, 3000, "3 then 2 descriptors, two packets");
      drain_queue(13, 1, 50, 3000, "3 then 2 descriptors, two packets, prefetched");
    end

    // Queue drained exactly at a block boundary, then posted again
    queue_config(14, 6, 0, 16'h0000);
    for (int round = 0; round < 6; round++) begin
      post(14, 4);
      post(14, (round % 2 == 0) ? 4 : 8);
      drain_queue(14, round % 2, 50, 3000, "drain at a block boundary");
      wait_cycles(20);
    end

    // Fetch arriving during a pick, so the head block's next pointer is re-read
    queue_config(15, 6, 1, 16'h0000);
    for (int offset = 0; offset < 32; offset++) begin
      post(15, 4);
      wait_cycles(120);
      if (offset % 2 == 0) begin
        post(15, 4);
        wait_cycles(offset / 2);
        pick(15, 0, 1);
      end else begin
        pick(15, 0, 1);
        wait_cycles(offset / 2);
        post(15, 4);
      end
      wait_cycles(150);
      drain_queue(15, 1, 40, 2000, "fetch during a pick");
    end

    // Second pick of an empty queue placed around the fetch that the first
    // one asked for, on the same port and on the other
    queue_config(18, 6, 0, 16'h0000);
    for (int gap = 0; gap < 48; gap++) begin
      post(18, 4);
      wait_cycles(20);
      pick(18, 0, 1);
      wait_cycles(gap % 24);
      pick(18, gap / 24, 1);
      drain_queue(18, 1, 40, 2000, "second pick around a fetch");
    end

    // Merged picks on a slow lane, where the first ends on its tail block
    // and a read completes behind it
    queue_config(19, 8, 15, 16'h0000);
    for (int delay = 0; delay < 8; delay++) begin
      for (int packet = 0; packet < 4; packet++) begin
        post(19, 4);
      end
      wait_cycles(200);
      u_lane0.ready_percent = 10;
      pick(19, 0, 4);
      wait_cycles(4 * delay);
      post(19, 4);
      pick(19, 0, 1);
      wait_packets(19, 4, 3000, "merged picks on a slow lane");
      u_lane0.ready_percent = 100;
      drain_queue(19, 0, 40, 2000, "merged picks on a slow lane");
    end

    // Cycle the pool so that the next reads land in reused blocks
    queue_config(16, 10, 15, 16'h1000);
    traffic(16, 4, 4, 900, 5200);
    batch[16] = 64;
    u_scheduler.serve(16, 1);
    u_scheduler.automatic_picks = 1'b1;
    traffic_on = 1'b1;
    while (budget[16] != 0 && cycle < watchdog - 30000) begin
      wait_cycles(100);
    end
    settle(8000);
    u_scheduler.automatic_picks = 1'b0;
    u_scheduler.serve_none();
    traffic_none();

    // Pick during a read into a reused block, with the queue's first read
    // held back so that its later reads complete first
    queue_config(17, 8, 15, 16'h0000);
    u_memory.hold_queue = 17;
    u_memory.hold_count = 1;
    u_memory.hold_until = cycle + 600;
    post(17, 4);
    wait_cycles(30);
    post(17, 3);
    post(17, 1);
    post(17, 4);
    for (int round = 0; round < 20; round++) begin
      pick(17, round % 2, 4);
      wait_cycles(25);
    end
    if (packets_done[17] != 0 || lane_has_last[0][17] || lane_has_last[1][17]) begin
      fail("queue 17 sent descriptors while its first read was still in flight");
    end
    wait_cycles(200);
    drain_queue(17, 0, 40, 3000, "reads completed out of order");
    u_memory.hold_queue = -1;
  endtask

  // ---------------------------------------------------------------------------
  // errors: error responses, backward and out-of-range doorbells, long packets
  // ---------------------------------------------------------------------------

  task automatic error_on_read(input int queue, input int beat, input string what);
    longint since;
    int     waited;
    since = cycle;
    u_memory.error_beat  = beat;
    u_memory.error_queue = queue;
    u_memory.error_count = 1;
    waited = 0;
    while (error_at[queue] == 0 && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    if (error_at[queue] == 0) begin
      fail($sformatf("%s: no read of queue %0d was hit", what, queue));
      u_memory.error_count = 0;
      return;
    end
    wait_cycles(200);
    check_error(queue, CAUSE_RESPONSE, since, what);
    queue_recover(queue);
  endtask

  task automatic test_errors();
    logic [15:0] ring;
    logic [15:0] producer;
    logic [15:0] fetch;
    logic [15:0] visible;
    logic [15:0] count;
    logic [15:0] value;
    longint      since;
    int          start;
    watchdog = 120000;
    u_memory.round_trip = 80;
    u_memory.jitter     = 20;
    for (int queue = 40; queue < 48; queue++) begin
      queue_config(queue, 8, 4, 16'(queue * 300));
      traffic(queue, 1, 6, 200, -1);
      u_scheduler.serve(queue, queue % 2);
    end
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    wait_cycles(1500);

    // Error responses on chosen beats
    error_on_read(40, 0, "SLVERR on the first beat");
    error_on_read(41, -2, "DECERR on the last beat");
    error_on_read(42, 1, "error on a middle beat");

    // Several reads of one queue in flight when the error comes back
    u_memory.hold_queue = 43;
    u_memory.hold_count = 3;
    u_memory.hold_until = cycle + 400;
    error_on_read(43, -1, "error with more reads in flight");
    u_memory.hold_queue = -1;

    // Errors at random over all queues
    u_memory.error_beat      = -1;
    u_memory.error_per_mille = 15;
    wait_cycles(3000);
    u_memory.error_per_mille = 0;
    wait_cycles(1000);
    reg_write(REG_LAST_ERROR, 16'h8000);
    for (int queue = 40; queue < 48; queue++) begin
      if (expect_error[queue]) begin
        queue_recover(queue);
      end
    end
    wait_cycles(1000);

    // Backward doorbell: the producer moves behind the fetch index
    budget[44] = 0;
    wait_until_idle(44, 5000);
    wait_cycles(200);
    since = cycle;
    expect_error[44] = 1'b1;
    u_doorbells.push(44, posted[44] - 16'd3, 1'b1);
    wait_cycles(300);
    error_known(44);
    check_error(44, CAUSE_DOORBELL, since, "backward doorbell");
    queue_state(44, ring, producer, fetch, visible, count);
    if (producer != posted[44]) begin
      fail($sformatf("backward doorbell moved the producer index of queue 44 to %0d from %0d", producer, posted[44]));
    end
    queue_recover(44);
    budget[44] = -1;

    // Doorbell past the consumed index plus the ring size
    budget[45] = 0;
    wait_until_idle(45, 5000);
    wait_cycles(200);
    since = cycle;
    expect_error[45] = 1'b1;
    u_doorbells.push(45, delivered[45] + 16'd261, 1'b1);
    wait_cycles(300);
    error_known(45);
    check_error(45, CAUSE_DOORBELL, since, "doorbell beyond the ring");
    queue_recover(45);
    budget[45] = -1;

    // Packet of 17 descriptors
    budget[46] = 0;
    wait_until_idle(46, 5000);
    wait_cycles(200);
    since = cycle;
    expect_error[46] = 1'b1;
    start = int'(written[46]);
    host_write_packet(46, 17);
    for (int slot = 0; slot < 17; slot++) begin
      poisoned[46][(start + slot) % WINDOW] = 1'b1;
    end
    u_doorbells.push(46, written[46], 1'b0);
    wait_cycles(200);

    // The engine may fetch the two reads of this packet late, since the
    // order of waiting fetches is free, so pick until the error shows
    for (int tries = 0; tries < 20; tries++) begin
      if (status_seen[46] && !status_work[46] && status_time[46] >= since) begin
        break;
      end
      pick(46, 0, 1);
      wait_cycles(200);
    end
    wait_cycles(300);
    error_known(46);
    check_error(46, CAUSE_PACKET, since, "packet of 17 descriptors");
    queue_recover(46);
    budget[46] = -1;

    // Doorbell to a disabled queue is dropped without an error
    budget[47] = 0;
    wait_until_idle(47, 5000);
    queue_disable(47);
    queue_state(47, ring, producer, fetch, visible, count);
    u_doorbells.push(47, producer + 16'd4, 1'b1);
    wait_cycles(200);
    reg_check(REG_LAST_ERROR, 16'hFFFF, 16'h0000, "doorbell to a disabled queue");
    queue_state(47, ring, value, fetch, visible, count);
    if (value != producer || ring[9]) begin
      fail($sformatf("doorbell to disabled queue 47 changed it: producer %0d to %0d, ring word %h", producer, value, ring));
    end
    queue_config(47, 8, 4, fetch);
    budget[47] = -1;

    wait_cycles(1000);
    settle(20000);
  endtask

  // ---------------------------------------------------------------------------
  // pool: one port stopped, rate-shaped queues, the escape reserve
  // ---------------------------------------------------------------------------

  int free_seen = 1024;

  task automatic sample_free(inout int lowest);
    logic [15:0] value;
    reg_read(REG_FREE_BLOCKS, value);
    free_seen = int'(value);
    if (free_seen < lowest) begin
      lowest = free_seen;
    end
    if (value > 16'd1024) begin
      fail($sformatf("FREE_BLOCKS reads %0d", value));
    end
  endtask

  // Polls FREE_BLOCKS until it reads most or less, or until limit cycles pass
  task automatic wait_free(input int most, input int limit, inout int lowest);
    longint deadline;
    deadline = cycle + longint'(limit);
    sample_free(lowest);
    while (free_seen > most && cycle < deadline) begin
      sample_free(lowest);
    end
  endtask

  // No pick fetch of a queue without the reserve takes the pool below the
  // reserve of 8 blocks
  task automatic check_reserve_kept(input int lowest, input string what);
    if (lowest < 8) begin
      fail($sformatf("%s: free blocks fell to %0d, inside the reserve of 8", what, lowest));
    end
  endtask

  // One packet from slot start, posted and picked with the pool exhausted,
  // can only be fetched through the reserve
  task automatic reserve_packet(input int queue, input int start, input int length, input string what);
    int lowest;
    lowest = 1024;
    queue_config(queue, 6, 0, 16'(start));
    post(queue, length);
    sample_free(lowest);
    note($sformatf("queue %0d, %0d descriptors from slot %0d %s: picked with %0d free blocks", queue, length, start, what,
                   free_seen));
    // FREE_BLOCKS counts the free-list tail, which is never allocated, so a
    // pick fetch without the reserve needs 13 on the register
    if (free_seen > 12) begin
      fail($sformatf("queue %0d %s: %0d free blocks, so the packet does not need the reserve", queue, what, free_seen));
    end
    wait_cycles(40);
    drain_queue(queue, queue % 2, 40, 2500, $sformatf("%0d descriptors from slot %0d through the reserve %s", length, start, what));
    if (packets_done[queue] == packets_posted[queue]) begin
      wait_cycles(200);
      lowest = 1024;
      sample_free(lowest);
      check_reserve_kept(lowest, $sformatf("owners taking the blocks of queue %0d", queue));
    end
  endtask

  localparam int FIRST_OWNER = 800;
  localparam int LAST_OWNER  = 808;

  // Owners of one open packet each while the pool is exhausted. The idle
  // ones lie in groups 6, 11 and 18 and are never picked. One kept owner in
  // each group is picked every KEPT_GAP cycles, well inside a sweep pass.
  localparam int IDLE_OWNERS = 3;
  localparam int IDLE_OWNER [IDLE_OWNERS] = '{196, 356, 580};
  localparam int GROUPS      = 32;
  localparam int KEPT_GAP    = 300;

  bit     sweep_watch = 1'b0;
  longint reclaim_at [IDLE_OWNERS];
  int     kept_reads [GROUPS];

  function automatic int kept_owner(input int group);
    return group * 32 + 24;
  endfunction

  // The first status event of each idle owner after the mark is its reclaim
  task automatic watch_sweep();
    longint mark [IDLE_OWNERS];
    for (int place = 0; place < IDLE_OWNERS; place++) begin
      mark[place]       = status_time[IDLE_OWNER[place]];
      reclaim_at[place] = 0;
    end
    while (sweep_watch) begin
      @(negedge clk);
      for (int place = 0; place < IDLE_OWNERS; place++) begin
        if (reclaim_at[place] == 0 && status_time[IDLE_OWNER[place]] != mark[place]) begin
          reclaim_at[place] = status_time[IDLE_OWNER[place]];
          note($sformatf("sweep: idle owner %0d reclaimed at cycle %0d", IDLE_OWNER[place], reclaim_at[place]));
        end
      end
    end
  endtask

  task automatic pick_kept_owners();
    while (sweep_watch) begin
      for (int group = 0; group < GROUPS && sweep_watch; group++) begin
        pick(kept_owner(group), group % 2, 1);
        wait_cycles(KEPT_GAP / GROUPS);
      end
    end
  endtask

  // A reclaim rewinds the fetch index, so a kept owner that was reclaimed
  // is read again once the pool has recovered
  task automatic check_kept_owners();
    int reclaimed;
    reclaimed = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (reads_of[kept_owner(group)] != kept_reads[group]) begin
        fail($sformatf("sweep: owner %0d, picked every %0d cycles, was reclaimed and read %0d times after its first read",
                       kept_owner(group), KEPT_GAP, reads_of[kept_owner(group)] - kept_reads[group]));
        reclaimed++;
      end
    end
    note($sformatf("sweep: %0d of %0d owners picked every %0d cycles were reclaimed", reclaimed, GROUPS, KEPT_GAP));
  endtask

  // Idle owners are reclaimed in ascending group order from wherever the
  // sweep stood
  task automatic check_sweep();
    logic [15:0] ring;
    logic [15:0] producer;
    logic [15:0] fetch;
    logic [15:0] visible;
    logic [15:0] count;
    int          order [IDLE_OWNERS];
    int          descents;

    for (int place = 0; place < IDLE_OWNERS; place++) begin
      if (reclaim_at[place] == 0) begin
        fail($sformatf("sweep: idle owner %0d was not reclaimed while the pool was exhausted", IDLE_OWNER[place]));
        return;
      end
      queue_state(IDLE_OWNER[place], ring, producer, fetch, visible, count);
      if (count != 16'd0) begin
        fail($sformatf("sweep: idle owner %0d still owns %0d descriptors after its reclaim", IDLE_OWNER[place], count));
      end
    end

    for (int place = 0; place < IDLE_OWNERS; place++) begin
      order[place] = place;
    end
    for (int pass = 0; pass < IDLE_OWNERS; pass++) begin
      for (int place = 0; place + 1 < IDLE_OWNERS; place++) begin
        if (reclaim_at[order[place]] > reclaim_at[order[place + 1]]) begin
          int swap;
          swap             = order[place];
          order[place]     = order[place + 1];
          order[place + 1] = swap;
        end
      end
    end
    descents = 0;
    for (int place = 0; place < IDLE_OWNERS; place++) begin
      if (IDLE_OWNER[order[place]] > IDLE_OWNER[order[(place + 1) % IDLE_OWNERS]]) begin
        descents++;
      end
    end
    if (descents != 1) begin
      fail($sformatf("sweep: idle owners reclaimed in the order %0d, %0d, %0d, which does not follow the groups round robin",
                     IDLE_OWNER[order[0]], IDLE_OWNER[order[1]], IDLE_OWNER[order[2]]));
    end
  endtask

  task automatic test_pool();
    int     lowest;
    longint earlier;
    longint since;
    watchdog = 80000;
    lowest   = 1024;
    u_memory.round_trip = 300;
    u_memory.jitter     = 40;

    // Port 1 queues prefetch on their low-water marks while port 1 stands still
    u_lane1.stopped = 1'b1;
    u_scheduler.port_stopped[1] = 1'b1;
    for (int queue = 100; queue < 172; queue++) begin
      queue_config(queue, 8, 12, 16'(queue * 64));
      traffic(queue, 4, 4, 64, 64);
      batch[queue] = 64;
      u_scheduler.serve(queue, 1);
    end
    traffic_on = 1'b1;
    wait_cycles(1500);
    for (int round = 0; round < 4; round++) begin
      sample_free(lowest);
      wait_cycles(100);
    end

    // The 72 queues want 864 blocks. Low-water fetches stop at 256 free
    // blocks, and two fetches decided just above that can take 8 more.
    note($sformatf("port 1 stopped: low-water prefetch left %0d free blocks", free_seen));
    if (lowest < 248 || free_seen > 256) begin
      fail($sformatf("low-water prefetch with port 1 stopped: free blocks down to %0d and now %0d, expected 248 to 256",
                     lowest, free_seen));
    end
    for (int queue = 100; queue < 104; queue++) begin
      pick(queue, 1, 4);
    end

    // Port 0 must keep going, and a queue that owns nothing gets its blocks
    for (int queue = 60; queue < 68; queue++) begin
      queue_config(queue, 8, 0, 16'(queue * 16));
      traffic(queue, 1, 4, 120, -1);
      u_scheduler.serve(queue, 0);
    end
    u_scheduler.automatic_picks = 1'b1;
    queue_config(90, 6, 0, 16'h0003);
    post(90, 16);
    drain_queue(90, 0, 40, 3000, "queue owning nothing picked with port 1 stopped");
    for (int round = 0; round < 3; round++) begin
      earlier = lane_count[0];
      wait_cycles(1000);
      sample_free(lowest);
      if (lane_count[0] - earlier < 100) begin
        fail($sformatf("port 0 sent %0d descriptors in 1000 cycles with port 1 stopped (free blocks down to %0d)",
                       lane_count[0] - earlier, lowest));
      end
    end

    // Port 1 runs again, its queues rate-shaped so that they hold blocks
    for (int queue = 100; queue < 172; queue++) begin
      u_scheduler.shaped_gap[queue] = 2500;
    end
    u_lane1.stopped = 1'b0;
    u_scheduler.port_stopped[1] = 1'b0;
    for (int round = 0; round < 4; round++) begin
      earlier = lane_count[0];
      wait_cycles(1000);
      sample_free(lowest);
      if (lane_count[0] - earlier < 100) begin
        fail($sformatf("port 0 sent %0d descriptors in 1000 cycles beside rate-shaped queues", lane_count[0] - earlier));
      end
    end
    for (int queue = 100; queue < 172; queue++) begin
      u_scheduler.shaped_gap[queue] = 0;
    end
    settle(20000);
    traffic_none();
    u_scheduler.serve_none();
    u_scheduler.automatic_picks = 1'b0;
    wait_cycles(300);
    reg_check(REG_FREE_BLOCKS, 16'hFFFF, 16'd1024, "free blocks once the port 1 queues have drained");
    u_memory.round_trip = 120;
    u_memory.jitter     = 20;

    // Open packets of 6 descriptors, fetched on their low-water marks
    for (int place = 0; place < IDLE_OWNERS; place++) begin
      queue_config(IDLE_OWNER[place], 8, 2, 16'(IDLE_OWNER[place] * 16));
      post_open(IDLE_OWNER[place], 6);
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (ring_live[kept_owner(group)]) begin
        queue_disable(kept_owner(group));
      end
      queue_config(kept_owner(group), 8, 2, 16'(kept_owner(group) * 16));
      post_open(kept_owner(group), 6);
    end
    wait_cycles(400);
    for (int group = 0; group < GROUPS; group++) begin
      kept_reads[group] = reads_of[kept_owner(group)];
    end
    sweep_watch = 1'b1;
    fork
      watch_sweep();
      pick_kept_owners();
    join_none

    // Nine owners post 600 descriptors each. A low-water mark of 1 fetches
    // the first 16, and one pick sends them and asks for the rest, which
    // would be 1,152 blocks. No owner is picked again, so each keeps a fetch
    // wanted by a pick while the pool is exhausted, and no owner is reclaimed.
    for (int queue = FIRST_OWNER; queue <= LAST_OWNER; queue++) begin
      queue_config(queue, 10, 1, 16'(queue * 1000));
      for (int packet = 0; packet < 150; packet++) begin
        host_write_packet(queue, 4);
      end
      u_doorbells.push(queue, written[queue], 1'b0);
    end
    wait_cycles(400);
    lowest = 1024;
    for (int queue = FIRST_OWNER; queue <= LAST_OWNER; queue++) begin
      pick(queue, queue % 2, 4);
    end
    wait_free(12, 6000, lowest);
    wait_cycles(500);
    sample_free(lowest);
    note($sformatf("nine owners with fetches waiting: %0d free blocks", free_seen));
    if (free_seen > 12) begin
      fail($sformatf("nine owners left %0d free blocks, so the reserve cases cannot run", free_seen));
    end
    check_reserve_kept(lowest, "owners filling the pool");

    // R11: a read error of the holder returns the reserve. The holder
    // claims it because its fetch cannot issue with the pool exhausted.
    since = cycle;
    queue_config(740, 6, 0, 16'h0003);
    post(740, 16);
    u_memory.error_queue = 740;
    u_memory.error_beat  = 0;
    u_memory.error_count = 1;
    wait_cycles(40);
    pick(740, 0, 1);
    while (error_at[740] == 0 && cycle < since + 3000) begin
      @(posedge clk);
    end
    u_memory.error_count = 0;
    if (error_at[740] == 0) begin
      fail("reserve holder 740 was never fetched with the pool exhausted");
    end else begin
      wait_cycles(100);
      check_error(740, CAUSE_RESPONSE, since, "read error of the reserve holder");
    end
    lowest = 1024;
    wait_cycles(200);
    sample_free(lowest);
    check_reserve_kept(lowest, "owners taking the blocks of the failed holder");
    reserve_packet(730, 0, 16, "after a read error of the holder");

    // M2: picks of queues with nothing posted leave the reserve free
    for (int queue = 710; queue < 718; queue++) begin
      queue_config(queue, 6, 0, 16'h0000);
      pick(queue, queue % 2, 1);
    end
    wait_cycles(200);
    reserve_packet(731, 0, 16, "after picks of queues with nothing posted");

    // A release of exactly four descriptors on port 1 returns the reserve
    reserve_packet(733, 0, 4, "on port 1");

    // S3: a 16-descriptor packet from slot 3 needs two reads of four
    // blocks through the reserve
    reserve_packet(720, 3, 16, "after a holder of 4 descriptors");
    reserve_packet(721, 3, 16, "after the previous holder");

    check_sweep();

    // The owners drain
    for (int queue = FIRST_OWNER; queue <= LAST_OWNER; queue++) begin
      u_scheduler.serve(queue, queue % 2);
    end
    u_scheduler.automatic_picks = 1'b1;
    since = cycle;
    for (int queue = FIRST_OWNER; queue <= LAST_OWNER; queue++) begin
      while (packets_done[queue] < packets_posted[queue] && cycle < since + 12000) begin
        @(posedge clk);
      end
      if (packets_done[queue] < packets_posted[queue]) begin
        fail($sformatf("owner %0d sent %0d of %0d packets in %0d cycles",
                       queue, packets_done[queue], packets_posted[queue], cycle - since));
        break;
      end
    end

    // The kept owners are still picked while the pool recovers
    wait_cycles(1000);
    check_kept_owners();
    sweep_watch = 1'b0;
    wait_cycles(KEPT_GAP / GROUPS);
    queue_recover(740);
  endtask

  // ---------------------------------------------------------------------------
  // tracker: full tracker, AR back-pressure, ring wrap and 4 KB boundaries
  // ---------------------------------------------------------------------------

  task automatic test_tracker();
    logic [15:0] value;
    logic [15:0] ring;
    logic [15:0] producer;
    logic [15:0] fetch;
    logic [15:0] visible;
    logic [15:0] count;
    int          most;
    watchdog = 60000;
    most = 0;
    u_memory.round_trip     = 1500;
    u_memory.jitter         = 200;
    u_memory.ready_percent  = 40;
    u_memory.switch_percent = 70;

    // Rings of 1,024 and 32,768 slots starting off a multiple of 16, the
    // smallest ring, and a 4 KB ring that ends on the boundary
    queue_config(20, 10, 15, 16'hFFF5);
    traffic(20, 1, 16, 900, 2600);
    u_scheduler.serve(20, 0);
    queue_config(21, 4, 2, 16'h0007);
    traffic(21, 1, 3, 8, 300);
    u_scheduler.serve(21, 1);
    queue_config(22, 15, 15, 16'h7FF0);
    traffic(22, 1, 16, 900, 1500);
    u_scheduler.serve(22, 1);
    queue_config(23, 8, 15, 16'h00FA);
    traffic(23, 1, 8, 180, 800);
    u_scheduler.serve(23, 0);

    // Enough queues to keep every tracker entry busy
    for (int queue = 200; queue < 232; queue++) begin
      queue_config(queue, 9, 15, 16'(queue * 48));
      traffic(queue, 1, 8, 300, -1);
      u_scheduler.serve(queue, queue % 2);
    end
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    for (int round = 0; round < 10; round++) begin
      wait_cycles(600);
      reg_read(REG_READS_ACTIVE, value);
      if (int'(value) > reads_limit) begin
        fail($sformatf("READS_ACTIVE reads %0d, over the %0d entries", value, reads_limit));
      end
      if (int'(value) > most) begin
        most = int'(value);
      end
    end
    note($sformatf("tracker: %0d reads in flight at most at the port, READS_ACTIVE up to %0d", u_memory.most_in_flight, most));
    if (u_memory.most_in_flight < reads_limit) begin
      fail($sformatf("the tracker never filled: at most %0d of %0d reads in flight", u_memory.most_in_flight, reads_limit));
    end

    // Short round trip to finish the wrapping queues
    for (int queue = 200; queue < 232; queue++) begin
      budget[queue] = 0;
    end
    u_memory.round_trip    = 60;
    u_memory.jitter        = 20;
    u_memory.ready_percent = 80;
    while ((budget[20] != 0 || budget[21] != 0 || budget[22] != 0 || budget[23] != 0) && cycle < watchdog - 20000) begin
      wait_cycles(100);
    end
    settle(20000);
    if (16'(delivered[20] - start_index[20]) < 16'd2048) begin
      fail($sformatf("queue 20 sent only %0d descriptors, short of two ring wraps", 16'(delivered[20] - start_index[20])));
    end

    // Picks on a stopped lane fetch a queue up to 512 owned descriptors,
    // and fetching resumes as releases lower the count
    u_scheduler.automatic_picks = 1'b0;
    queue_config(24, 10, 0, 16'h0000);
    for (int packet = 0; packet < 40; packet++) begin
      host_write_packet(24, 16);
    end
    u_doorbells.push(24, written[24], 1'b0);
    wait_cycles(50);
    u_lane1.stopped = 1'b1;
    for (int round = 0; round < 4; round++) begin
      pick(24, 1, 1);
      wait_cycles(300);
    end
    queue_state(24, ring, producer, fetch, visible, count);
    note($sformatf("queue 24 behind a stopped lane: count %0d, fetch %0d, visible %0d", count, fetch, visible));
    if (count > 16'd512 || 16'(fetch - delivered[24]) > 16'd512) begin
      fail($sformatf("queue 24 owns %0d descriptors with fetch %0d and %0d sent, over 512", count, fetch, delivered[24]));
    end
    u_lane1.stopped = 1'b0;
    drain_queue(24, 1, 40, 8000, "queue 24 after the owned limit");

    scan_order(33, 39);
  endtask

  // Two queues of one 32-queue word, the second at bit 7 of the word, each
  // picked once with 20 aligned reads of 16 descriptors posted. Both keep a
  // pick fetch wanted until their last read, and the round robin must then
  // serve them in turn.
  task automatic scan_order(input int first, input int second);
    int     reads_first;
    int     reads_second;
    int     last;
    int     checked;
    longint since;
    longint mark_first;
    longint mark_second;

    queue_config(first, 10, 0, 16'h0000);
    queue_config(second, 10, 0, 16'h0100);
    for (int packet = 0; packet < 20; packet++) begin
      host_write_packet(first, 16);
      host_write_packet(second, 16);
    end
    u_doorbells.push(first, written[first], 1'b0);
    u_doorbells.push(second, written[second], 1'b0);
    wait_cycles(100);
    reads_first  = reads_of[first];
    reads_second = reads_of[second];
    mark_first   = status_time[first];
    mark_second  = status_time[second];

    // Both flags are set once both services have ended
    pick(first, 0, 1);
    pick(second, 1, 1);
    since = cycle;
    while ((status_time[first] == mark_first || status_time[second] == mark_second) && cycle < since + 1000) begin
      @(posedge clk);
    end
    if (status_time[first] == mark_first || status_time[second] == mark_second) begin
      fail($sformatf("scan order: no status event ended the picks of queues %0d and %0d", first, second));
      return;
    end
    if (reads_of[first] - reads_first >= 20 || reads_of[second] - reads_second >= 20) begin
      fail($sformatf("scan order: queue %0d had %0d reads and queue %0d %0d before both were flagged",
                     first, reads_of[first] - reads_first, second, reads_of[second] - reads_second));
      return;
    end

    // Reads while both still want one, sampled between edges so that each
    // AR is seen alone
    last    = -1;
    checked = 0;
    since   = cycle;
    while (reads_of[first] - reads_first < 20 && reads_of[second] - reads_second < 20 && cycle < since + 3000) begin
      int total_first;
      int total_second;
      total_first  = reads_of[first];
      total_second = reads_of[second];
      @(negedge clk);
      if (reads_of[first] != total_first) begin
        if (last == first) begin
          fail($sformatf("scan order: queue %0d read twice in a row with queue %0d of its word waiting (%0d and %0d reads)",
                         first, second, reads_of[first] - reads_first, reads_of[second] - reads_second));
          break;
        end
        last = first;
        checked++;
      end
      if (reads_of[second] != total_second) begin
        if (last == second) begin
          fail($sformatf("scan order: queue %0d read twice in a row with queue %0d of its word waiting (%0d and %0d reads)",
                         second, first, reads_of[second] - reads_second, reads_of[first] - reads_first));
          break;
        end
        last = second;
        checked++;
      end
    end
    note($sformatf("scan order: %0d reads of queues %0d and %0d checked in turn", checked, first, second));
    if (checked < 8 && errors == 0) begin
      fail($sformatf("scan order: only %0d reads of queues %0d and %0d seen while both were flagged", checked, first, second));
    end

    drain_queue(first, 0, 40, 4000, "scan order, first queue");
    drain_queue(second, 1, 40, 4000, "scan order, second queue");
  endtask

  // ---------------------------------------------------------------------------
  // queues: many one-descriptor queues, disable in flight
  // ---------------------------------------------------------------------------

  localparam int MANY = 160;

  task automatic test_queues();
    logic [15:0] ring;
    logic [15:0] producer;
    logic [15:0] fetch;
    logic [15:0] visible;
    logic [15:0] count;
    logic [15:0] value;
    longint      returned;
    int          waiting;
    watchdog = 70000;
    u_memory.round_trip = 30;
    u_memory.jitter     = 4;

    // Many queues post and send one descriptor each
    for (int queue = 300; queue < 300 + MANY; queue++) begin
      queue_config(queue, 4, 1, 16'h0000);
      post(queue, 1);
      pick(queue, queue % 2, 1);
    end
    for (int round = 0; round < 6; round++) begin
      wait_cycles(200);
      waiting = 0;
      for (int queue = 300; queue < 300 + MANY; queue++) begin
        if (packets_done[queue] == 0) begin
          pick(queue, queue % 2, 1);
          waiting++;
        end
      end
    end
    wait_cycles(300);
    for (int queue = 300; queue < 300 + MANY; queue++) begin
      if (packets_done[queue] != 1) begin
        fail($sformatf("one-descriptor queue %0d sent %0d packets", queue, packets_done[queue]));
      end
    end
    reg_check(REG_FREE_BLOCKS, 16'hFFFF, 16'd1024, "free blocks after many one-descriptor queues");

    // Then a new queue
    queue_config(1000, 8, 0, 16'h0100);
    for (int packet = 0; packet < 4; packet++) begin
      post(1000, 4);
    end
    drain_queue(1000, 0, 60, 3000, "new queue after many one-descriptor queues");

    // Disable while a pick is in service on a slow lane
    queue_config(30, 9, 8, 16'h0200);
    for (int packet = 0; packet < 24; packet++) begin
      host_write_packet(30, 12);
    end
    u_doorbells.push(30, written[30], 1'b0);
    u_lane0.ready_percent = 10;
    wait_cycles(300);
    for (int round = 0; round < 4; round++) begin
      pick(30, 0, 4);
    end
    returned = cycle;
    while (!lane_has_last[0][30] && cycle < returned + 3000) begin
      @(posedge clk);
    end
    if (!lane_has_last[0][30]) begin
      fail("queue 30 never started on lane 0");
    end
    queue_disable(30);
    u_lane0.ready_percent = 100;
    wait_lanes_quiet(30, 3000);
    queue_state(30, ring, producer, fetch, visible, count);
    if (ring[8] || count != 16'd0 || fetch != delivered[30] || producer != posted[30]) begin
      fail($sformatf("queue 30 after DISABLE in a pick: ring word %h count %0d fetch %0d producer %0d, expected sent to %0d, producer %0d",
                     ring, count, fetch, producer, delivered[30], posted[30]));
    end
    note($sformatf("queue 30 was disabled after %0d of %0d descriptors", 16'(delivered[30] - start_index[30]), 24 * 12));

    // Doorbell and pick after the disable do nothing
    u_doorbells.push(30, producer + 16'd4, 1'b1);
    pick(30, 0, 4);
    wait_cycles(300);
    queue_state(30, ring, value, fetch, visible, count);
    if (value != producer) begin
      fail($sformatf("doorbell after DISABLE moved the producer of queue 30 from %0d to %0d", producer, value));
    end

    // Disable waits for a read in flight
    queue_config(31, 8, 15, 16'h0000);
    u_memory.hold_queue = 31;
    u_memory.hold_count = -1;
    u_memory.hold_until = cycle + 900;
    post(31, 4);
    post(31, 4);
    wait_cycles(80);
    returned = u_memory.hold_until;
    queue_disable(31);
    if (cycle < returned) begin
      fail($sformatf("DISABLE of queue 31 completed at cycle %0d, earlier its read returned at cycle %0d", cycle, returned));
    end
    u_memory.hold_queue = -1;

    // Stops that land with picks loaded and queued
    stop_loaded(32, 1'b0, "DISABLE with picks loaded");
    stop_loaded(35, 1'b1, "read error with picks loaded");
    disable_tail(38, 0, DISABLE_TAIL);
    disable_tail(39, 1, DISABLE_TAIL);
    disable_tail(40, 0, DISABLE_TAIL + 1);
    disable_tail(41, 1, DISABLE_TAIL + 1);

    // Both queues back in service
    queue_state(30, ring, producer, fetch, visible, count);
    queue_config(30, 9, 8, fetch);
    queue_state(31, ring, producer, fetch, visible, count);
    queue_config(31, 8, 15, fetch);
    traffic(30, 8, 16, 300, 400);
    traffic(31, 1, 4, 200, 400);
    u_scheduler.serve(30, 0);
    u_scheduler.serve(31, 1);
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    while ((budget[30] != 0 || budget[31] != 0) && cycle < watchdog - 20000) begin
      wait_cycles(100);
    end
    settle(10000);
    u_scheduler.automatic_picks = 1'b0;
    u_scheduler.serve_none();
    traffic_none();

    pick_rates();
  endtask

  // A queue with many visible packets, picked on both ports in turn with a
  // queue of its own port between its picks, so that no later pick of it
  // continues a service. Both lanes run at 20% ready, so their output FIFOs
  // are full and picks wait loaded and queued when the DISABLE or the error
  // lands. Picks of the queue go on for 300 cycles after its stop event.
  task automatic stop_loaded(input int queue, input bit by_error, input string what);
    int     late [2];
    longint since;
    longint event_at;
    int     waited;
    bit     answered;
    string  cause;
    cause = by_error ? "error was armed" : "DISABLE was sent";
    for (int place = 0; place < 3; place++) begin
      queue_config(queue + place, 10, 15, 16'(place * 500 + 7));
      for (int packet = 0; packet < 40; packet++) begin
        host_write_packet(queue + place, 4 + (packet * 5) % 13);
      end
      u_doorbells.push(queue + place, written[queue + place], 1'b0);
    end
    wait_cycles(400);
    u_lane0.ready_percent = 20;
    u_lane1.ready_percent = 20;
    feed(queue, 0);
    feed(queue + 1, 0);
    feed(queue, 1);
    feed(queue + 2, 1);
    feed_packets = 2;
    feed_on      = 1'b1;
    waited = 0;
    while ((started[queue][0] < 3 || started[queue][1] < 3) && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (started[queue][0] < 3 || started[queue][1] < 3) begin
      fail($sformatf("%s: queue %0d started %0d and %0d packets on the lanes", what, queue, started[queue][0], started[queue][1]));
    end

    // The first 40 packets are read by now, so the error hits a read of
    // these, behind many visible packets
    for (int packet = 0; packet < 10; packet++) begin
      host_write_packet(queue, 4 + (packet * 7) % 13);
    end
    u_doorbells.push(queue, written[queue], 1'b0);
    since = cycle;
    if (by_error) begin
      u_memory.error_beat  = 0;
      u_memory.error_queue = queue;
      u_memory.error_count = 1;
    end
    // The DISABLE runs beside the watch of its stop event. A flag joins
    // them because a fork-join here did not compile in the sign-off's
    // bench build.
    answered = by_error;
    if (!by_error) begin
      fork
        begin
          queue_disable(queue);
          answered = 1'b1;
        end
      join_none
    end
    waited = 0;
    while (!stop_armed[queue] && waited < 8000) begin
      @(posedge clk);
      waited++;
    end
    event_at = cycle;
    wait_cycles(300);
    late[0] = picked[queue][0] - picked_at_stop[queue][0];
    late[1] = picked[queue][1] - picked_at_stop[queue][1];
    feed_queue[0] = queue + 1;
    feed_queue[2] = queue + 2;
    wait (answered);
    if (!stop_armed[queue]) begin
      fail($sformatf("%s: no stop event of queue %0d was seen", what, queue));
    end
    note($sformatf("%s: stop event of queue %0d %0d cycles after the %s, %0d and %0d packets picked after it in 300 cycles",
                   what, queue, event_at - since, cause, late[0], late[1]));
    if (late[0] == 0 || late[1] == 0) begin
      fail($sformatf("%s: no pick of queue %0d on both ports after its stop event", what, queue));
    end
    if (by_error) begin
      check_error(queue, CAUSE_RESPONSE, since, what);
      queue_disable(queue);
    end
    feed_on    = 1'b0;
    feed_count = 0;
    u_lane0.ready_percent = 100;
    u_lane1.ready_percent = 100;
    wait_lanes_quiet(queue, 3000);
    note($sformatf("%s: %0d and %0d descriptors of queue %0d on the lanes after the DISABLE's write response",
                   what, after_response[queue][0], after_response[queue][1], queue));
    for (int place = 1; place < 3; place++) begin
      drain_queue(queue + place, place - 1, 80, 6000, what);
    end
  endtask

  // One pick of four 16-descriptor packets on a lane at 10% ready, and a
  // DISABLE once its second packet has started. No pick follows, so the
  // DISABLE completes as the service ends. The lane stops with left
  // descriptors of the service still to send and runs again once the write
  // response has come, or after 200 cycles. With nine left they all wait in
  // the pipeline and FIFO, and with ten the service cannot end before the
  // lane runs again.
  task automatic disable_tail(input int queue, input int port, input int left);
    logic [15:0] last;
    int          waited;
    int          held;
    bit          answered;
    queue_config(queue, 10, 15, 16'(port * 300 + 5));
    for (int packet = 0; packet < 8; packet++) begin
      host_write_packet(queue, 16);
    end
    u_doorbells.push(queue, written[queue], 1'b0);
    wait_cycles(300);
    lane_ready(port, 10);
    pick(queue, port, 4);
    waited = 0;
    while (started[queue][port] < 2 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    last = start_index[queue] + 16'd63;
    // DISABLE beside the lane stop
    answered = 1'b0;
    fork
      begin
        queue_disable(queue);
        answered = 1'b1;
      end
    join_none
    waited = 0;
    while (!(lane_has_last[port][queue] && lane_last[port][queue] == last - 16'(left)) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    lane_stop(port, 1'b1);
    held = 0;
    while (!disable_answered[queue] && held < 200) begin
      @(posedge clk);
      held++;
    end
    wait_cycles(20);
    lane_stop(port, 1'b0);
    wait (answered);
    lane_ready(port, 100);
    wait_lanes_quiet(queue, 3000);
    note($sformatf("DISABLE at the end of a service on lane %0d, lane stopped with %0d left: %0d descriptors of queue %0d after the write response, lane held %0d cycles",
                   port, left, after_response[queue][port], queue, held + 20));
    if (delivered[queue] != last + 16'd1) begin
      fail($sformatf("DISABLE at the end of a service on lane %0d: queue %0d sent up to index %0d, expected the four picked packets to %0d",
                     port, queue, delivered[queue], last));
    end
  endtask

  task automatic lane_ready(input int port, input int percent);
    if (port == 0) begin
      u_lane0.ready_percent = percent;
    end else begin
      u_lane1.ready_percent = percent;
    end
  endtask

  task automatic lane_stop(input int port, input bit stopped);
    if (port == 0) begin
      u_lane0.stopped = stopped;
    end else begin
      u_lane1.stopped = stopped;
    end
  endtask

  // Back-to-back picks of one packet each, fed ahead of the pick port, with
  // every packet visible. Gives the packet starts per 1,000 cycles, the
  // fewest starts in any 1,000 cycles and the widest gap between packet
  // starts on each lane.
  localparam int TIMING_WINDOW = 4000;

  task automatic pick_timing(input string what, input int first, input int count, input int length,
                             output int rate [2], output int least [2], output int widest [2]);
    int total;
    int lane0;
    int lane1;
    u_memory.round_trip = 60;
    u_memory.jitter     = 4;
    for (int place = 0; place < count; place++) begin
      queue_config(first + place, 10, 15, 16'(place * 3000));
      traffic(first + place, length, length, 240, -1);
      batch[first + place] = 16 * length;
      feed(first + place, place % 2);
    end
    feed_packets = 1;
    traffic_on = 1'b1;
    wait_cycles(1000);
    feed_on = 1'b1;
    wait_cycles(1000);
    intervals_clear();
    interval_on = 1'b1;
    measure(TIMING_WINDOW, total, lane0, lane1);
    interval_on = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      rate[lane]   = int'((longint'(start_gaps[lane]) * 1000 + TIMING_WINDOW / 2) / TIMING_WINDOW);
      least[lane]  = least_starts(lane);
      widest[lane] = start_widest[lane];
    end
    note($sformatf("%s: %0d and %0d picks per 1000 cycles, fewest %0d and %0d in 1000 cycles, widest gap %0d and %0d cycles, lanes %0d and %0d descriptors per 1000 cycles",
                   what, rate[0], rate[1], least[0], least[1], widest[0], widest[1], lane0, lane1));
    feed_on    = 1'b0;
    feed_count = 0;
    wait_cycles(100);
    for (int place = 0; place < count; place++) begin
      u_scheduler.serve(first + place, place % 2);
    end
    u_scheduler.automatic_picks = 1'b1;
    settle(10000);
    u_scheduler.automatic_picks = 1'b0;
    u_scheduler.serve_none();
    traffic_none();
  endtask

  // Least rates of short picks, interface specification section 16.1. The
  // rate of merged picks must hold in every 1,000 cycles of the window, not
  // only on average, so that a service that stalls now and then is seen.
  localparam int MERGED_STARTS  = 340;
  localparam int ROTATING_GAP   = 27;

  task automatic pick_rates();
    int rate [2];
    int least [2];
    int widest [2];
    pick_timing("merged picks, one queue per port, 1 descriptor", 600, 2, 1, rate, least, widest);
    if (least[0] < MERGED_STARTS || least[1] < MERGED_STARTS) begin
      fail($sformatf("merged 1-descriptor picks: %0d and %0d packets in the slowest 1000 cycles, expected %0d or more on each lane",
                     least[0], least[1], MERGED_STARTS));
    end
    pick_timing("rotating picks, four queues per port, 3 descriptors", 610, 8, 3, rate, least, widest);
    if (widest[0] > ROTATING_GAP || widest[1] > ROTATING_GAP) begin
      fail($sformatf("rotating 3-descriptor picks: packet starts up to %0d and %0d cycles apart, expected %0d or less on each lane",
                     widest[0], widest[1], ROTATING_GAP));
    end
  endtask

  // ---------------------------------------------------------------------------
  // services: status events of waiting picks, short picks beside refill
  // reads
  // ---------------------------------------------------------------------------

  task automatic test_services();
    watchdog = 400000;
    rotating_refills();
    waiting_loads();
  endtask

  // Picks of one 3-descriptor packet over four queues per port, a pick
  // offered in every cycle that pick_ready allows, while the host keeps each
  // queue up to 512 descriptors ahead and its refill reads run. Each round
  // starts the queues afresh and draws the host, lane and traffic values
  // from its own seed.
  localparam int REFILL_FIRST  = 20;
  localparam int REFILL_ROUNDS = 24;
  localparam int REFILL_WINDOW = 6000;

  task automatic rotating_refills();
    int total;
    int lane0;
    int lane1;
    int widest [2];
    u_memory.round_trip = 60;
    u_memory.jitter     = 4;
    u_doorbells.spacing = 4;
    widest = '{0, 0};
    for (int round = 0; round < REFILL_ROUNDS; round++) begin
      u_memory.stream.reseed(seed + 1000 * (round + 1), 3);
      u_lane0.stream.reseed(seed + 1000 * (round + 1), 5);
      u_lane1.stream.reseed(seed + 1000 * (round + 1), 6);
      traffic_stream.reseed(seed + 1000 * (round + 1), 2);
      for (int place = 0; place < 8; place++) begin
        if (ring_live[REFILL_FIRST + place]) begin
          queue_disable(REFILL_FIRST + place);
        end
        queue_config(REFILL_FIRST + place, 12, 15, 16'(place * 3000 + round * 700));
        traffic(REFILL_FIRST + place, 3, 3, 512, -1);
        feed(REFILL_FIRST + place, place % 2);
      end
      feed_packets = 1;
      traffic_on = 1'b1;
      wait_cycles(1000);
      feed_on = 1'b1;
      wait_cycles(1000);
      intervals_clear();
      interval_on = 1'b1;
      measure(REFILL_WINDOW, total, lane0, lane1);
      interval_on = 1'b0;
      note($sformatf("rotating picks beside refills, round %0d: widest gap %0d and %0d cycles, lanes %0d and %0d descriptors per 1000 cycles",
                     round, start_widest[0], start_widest[1], lane0, lane1));
      if (start_widest[0] > ROTATING_GAP || start_widest[1] > ROTATING_GAP) begin
        fail($sformatf("rotating 3-descriptor picks beside refill reads, round %0d: packet starts up to %0d and %0d cycles apart, expected %0d or less on each lane",
                       round, start_widest[0], start_widest[1], ROTATING_GAP));
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (start_widest[lane] > widest[lane]) begin
          widest[lane] = start_widest[lane];
        end
      end
      feed_on    = 1'b0;
      feed_count = 0;
      wait_cycles(100);
      for (int place = 0; place < 8; place++) begin
        u_scheduler.serve(REFILL_FIRST + place, place % 2);
      end
      u_scheduler.automatic_picks = 1'b1;
      settle(10000);
      u_scheduler.automatic_picks = 1'b0;
      u_scheduler.serve_none();
      traffic_none();
    end
    $display("FIGURE rotating_refills_lane0_widest_gap %0d", widest[0]);
    $display("FIGURE rotating_refills_lane1_widest_gap %0d", widest[1]);
  endtask

  // Queue 10 picked on port 0 and on port 1, and queue 20 on port 1, in
  // three consecutive cycles. The second pick waits for the first service of
  // its queue and the third waits behind it. Every service ends with exactly
  // one status event of its queue, and nothing else happens to either queue.
  localparam int WAIT_FIRST  = 10;
  localparam int WAIT_SECOND = 20;

  task automatic waiting_loads();
    int events_first;
    int events_second;
    int sent_first;
    int sent_second;
    u_memory.round_trip = 60;
    u_memory.jitter     = 4;
    if (ring_live[WAIT_SECOND]) begin
      queue_disable(WAIT_SECOND);
    end
    queue_config(WAIT_FIRST, 10, 15, 16'h0000);
    queue_config(WAIT_SECOND, 10, 15, 16'h2000);
    for (int packet = 0; packet < 20; packet++) begin
      host_write_packet(WAIT_FIRST, 2);
      host_write_packet(WAIT_SECOND, 2);
    end
    u_doorbells.push(WAIT_FIRST, written[WAIT_FIRST], 1'b0);
    u_doorbells.push(WAIT_SECOND, written[WAIT_SECOND], 1'b0);
    wait_cycles(600);
    for (int round = 0; round < 4; round++) begin
      events_first  = status_count[WAIT_FIRST];
      events_second = status_count[WAIT_SECOND];
      sent_first    = packets_done[WAIT_FIRST];
      sent_second   = packets_done[WAIT_SECOND];
      @(negedge clk);
      pick(WAIT_FIRST, 0, 1);
      pick(WAIT_FIRST, 1, 1);
      pick(WAIT_SECOND, 1, 1);
      wait_cycles(600);
      note($sformatf("waiting loads, round %0d: queue %0d sent %0d packets with %0d events, queue %0d sent %0d with %0d events",
                     round, WAIT_FIRST, packets_done[WAIT_FIRST] - sent_first, status_count[WAIT_FIRST] - events_first,
                     WAIT_SECOND, packets_done[WAIT_SECOND] - sent_second, status_count[WAIT_SECOND] - events_second));
      if (packets_done[WAIT_FIRST] - sent_first != 2 || packets_done[WAIT_SECOND] - sent_second != 1) begin
        fail($sformatf("waiting loads, round %0d: queues %0d and %0d sent %0d and %0d packets, expected 2 and 1",
                       round, WAIT_FIRST, WAIT_SECOND, packets_done[WAIT_FIRST] - sent_first,
                       packets_done[WAIT_SECOND] - sent_second));
      end
      if (status_count[WAIT_FIRST] - events_first != 2) begin
        fail($sformatf("waiting loads, round %0d: queue %0d gave %0d status events for its two pick services, expected 2",
                       round, WAIT_FIRST, status_count[WAIT_FIRST] - events_first));
      end
      if (status_count[WAIT_SECOND] - events_second != 1) begin
        fail($sformatf("waiting loads, round %0d: queue %0d gave %0d status events for its one pick service, expected 1",
                       round, WAIT_SECOND, status_count[WAIT_SECOND] - events_second));
      end
    end
    drain_queue(WAIT_FIRST, 0, 40, 3000, "waiting loads");
    drain_queue(WAIT_SECOND, 1, 40, 3000, "waiting loads");
  endtask

  // ---------------------------------------------------------------------------
  // sweep: rarely picked queues and the reserve holder while the pool is short
  // ---------------------------------------------------------------------------

  // Busy queues on port 0, each kept 300 descriptors ahead in packets of 8 to
  // 16 and picked for one packet in about 30% of cycles, keep the pool below
  // 72 free blocks.
  localparam int BUSY_FIRST = 400;
  localparam int BUSY_COUNT = 24;
  localparam int POOL_SHORT = 72;

  random_stream busy_stream = new(1, 8);
  bit           busy_on     = 1'b0;

  task automatic busy_picks();
    int place;
    int roll;
    place = 0;
    while (busy_on) begin
      @(posedge clk);
      roll = int'(busy_stream.draw() % 100);
      if (roll < 30 && u_scheduler.filled == 0) begin
        pick(BUSY_FIRST + place, 0, 1);
        place = (place + 1) % BUSY_COUNT;
      end
    end
  endtask

  task automatic test_sweep();
    int lowest;
    watchdog = 150000;
    u_memory.round_trip = 40;
    u_memory.jitter     = 4;
    for (int place = 0; place < BUSY_COUNT; place++) begin
      queue_config(BUSY_FIRST + place, 9, 0, 16'(place * 700));
      traffic(BUSY_FIRST + place, 8, 16, 300, -1);
      batch[BUSY_FIRST + place] = 32;
    end
    traffic_on = 1'b1;
    busy_on    = 1'b1;
    fork
      busy_picks();
    join_none
    lowest = 1024;
    wait_free(POOL_SHORT - 1, 6000, lowest);
    note($sformatf("busy queues: %0d free blocks", free_seen));
    if (free_seen >= POOL_SHORT) begin
      fail($sformatf("busy queues left %0d free blocks, so the sweep cases cannot run", free_seen));
    end

    rare_picks(700, 1500);
    rare_picks(701, 3000);
    holder_refetch(720);

    busy_on = 1'b0;
    wait_cycles(10);
    for (int place = 0; place < BUSY_COUNT; place++) begin
      u_scheduler.serve(BUSY_FIRST + place, 0);
    end
    u_scheduler.automatic_picks = 1'b1;
    settle(30000);
    u_scheduler.automatic_picks = 1'b0;
    u_scheduler.serve_none();
    traffic_none();
  endtask

  // Samples FREE_BLOCKS until count cycles have passed
  task automatic sample_for(input int count, inout int highest);
    longint deadline;
    int     lowest;
    deadline = cycle + longint'(count);
    lowest   = 1024;
    while (cycle < deadline) begin
      sample_free(lowest);
      if (free_seen > highest) begin
        highest = free_seen;
      end
    end
  endtask

  // One packet of 4 descriptors on a queue picked on port 1 for one packet
  // every gap cycles. It must be sent within four picks.
  localparam int RARE_PICKS = 4;

  task automatic rare_picks(input int queue, input int gap);
    int highest;
    int lowest;
    int picks;
    highest = 0;
    lowest  = 1024;
    queue_config(queue, 8, 0, 16'(queue * 16));
    post(queue, 4);
    picks = 0;
    while (picks < RARE_PICKS && packets_done[queue] == 0) begin
      pick(queue, 1, 1);
      picks++;
      sample_for(gap, highest);
    end
    note($sformatf("rare picks: queue %0d picked every %0d cycles, %0d picks, %0d of 1 packet sent, at most %0d free blocks",
                   queue, gap, picks, packets_done[queue], highest));
    if (highest >= POOL_SHORT) begin
      fail($sformatf("rare picks of queue %0d: %0d free blocks, so the pool was not short", queue, highest));
    end
    if (packets_done[queue] == 0) begin
      fail($sformatf("rare picks: queue %0d, picked every %0d cycles with the pool short, sent nothing in %0d picks",
                     queue, gap, RARE_PICKS));
    end
    drain_queue(queue, 1, 40, 3000, "rare picks");
  endtask

  // Reads of one queue whose windows lie below the end of an earlier read
  // of it since the mark, which only a rewind allows
  int reread_queue   = -1;
  int reread_reach   = 0;
  int reread_count   = 0;
  int reread_total   = 0;

  always @(posedge clk) begin
    int window;
    if (m_axi_arvalid && m_axi_arready && reread_queue >= 0 && queue_of(m_axi_araddr) == reread_queue) begin
      window = int'((m_axi_araddr - ring_base[reread_queue]) >> 6);
      reread_total++;
      if (window < reread_reach) begin
        reread_count++;
        trace(reread_queue, $sformatf("read again from window %0d, reads reached window %0d", window, reread_reach));
      end
      if (window + int'(m_axi_arlen) + 1 > reread_reach) begin
        reread_reach = window + int'(m_axi_arlen) + 1;
      end
    end
  end

  // The queue gets 40 packets of 4 to 12 descriptors and two picks 2,000
  // cycles apart. Its first read is held until after the second pick, so
  // both picks release nothing and the queue holds the escape reserve. No
  // pick follows for 20,000 cycles. Its reads are contiguous and no reclaim
  // takes it while a pick's fetch is wanted, so a read of a window that has
  // been read before follows a rewind, when only the low-water mark asks
  // for a fetch, and with the pool short none may issue.
  localparam int HOLDER_QUIET = 20000;

  task automatic holder_refetch(input int queue);
    int highest;
    int windows;
    highest = 0;
    queue_config(queue, 15, 6, 16'h0000);
    for (int packet = 0; packet < 40; packet++) begin
      host_write_packet(queue, 4 + int'(test_stream.draw() % 9));
    end
    windows = (int'(written[queue]) + 3) / 4;
    u_memory.hold_reads[queue] = 1;
    @(negedge clk);
    reread_queue = queue;
    reread_reach = 0;
    reread_count = 0;
    reread_total = 0;
    u_doorbells.push(queue, written[queue], 1'b0);
    wait_cycles(50);
    pick(queue, 1, 1);
    sample_for(2000, highest);
    pick(queue, 1, 1);
    sample_for(200, highest);
    note($sformatf("reserve holder: queue %0d read %0d times up to window %0d of %0d before its first read returned, %0d packets sent",
                   queue, reread_total, reread_reach, windows, packets_done[queue]));
    if (packets_done[queue] != 0) begin
      fail($sformatf("reserve holder %0d: the two picks sent %0d packets, so it does not hold the reserve",
                     queue, packets_done[queue]));
    end
    reread_total = 0;
    u_memory.release_held(queue);
    sample_for(HOLDER_QUIET, highest);
    note($sformatf("reserve holder: queue %0d read %0d times in %0d cycles without a pick, %0d of them over read windows, at most %0d free blocks",
                   queue, reread_total, HOLDER_QUIET, reread_count, highest));
    if (highest > 256) begin
      fail($sformatf("reserve holder %0d: %0d free blocks, so low-water fetches were allowed", queue, highest));
    end
    if (reread_count != 0) begin
      fail($sformatf("reserve holder %0d: read again %0d times in %0d cycles without a pick, with at most %0d free blocks",
                     queue, reread_count, HOLDER_QUIET, highest));
    end
    reread_queue = -1;
    drain_queue(queue, 1, 40, 6000, "reserve holder");
  endtask

  // ---------------------------------------------------------------------------
  // reads: round trips near the covered one and held reads
  // ---------------------------------------------------------------------------

  task automatic test_reads();
    watchdog = 150000;
    note($sformatf("reads: %0d reads in flight", reads_limit));
    deep_round_trip();
    held_heads();
    held_queue();
    queue_limit();
  endtask

  // Queue 200 on port 0 and queue 301 on port 1, each with picks of four
  // 16-descriptor packets always waiting, at a first beat 40 cycles inside
  // the covered round trip. Each lane must reach 900 descriptors per 1,000
  // cycles.
  localparam int DEEP_PORT0 = 200;
  localparam int DEEP_PORT1 = 301;
  localparam int DEEP_RATE  = 900;

  task automatic deep_round_trip();
    int lane0;
    int lane1;
    one_queue_rate(DEEP_PORT0, DEEP_PORT1, 16, lane0, lane1);
    $display("FIGURE round_trip_lane0_desc_per_kcycle %0d", lane0);
    $display("FIGURE round_trip_lane1_desc_per_kcycle %0d", lane1);
    note($sformatf("one queue per port, first beat %0d cycles after AR: lane0 %0d, lane1 %0d descriptors per 1000 cycles",
                   8 * reads_limit - 40, lane0, lane1));
    if (lane0 < DEEP_RATE || lane1 < DEEP_RATE) begin
      fail($sformatf("one queue per port at a first beat %0d cycles after AR, %0d reads in flight: lane0 %0d, lane1 %0d per 1000 cycles, expected %0d or more each",
                     8 * reads_limit - 40, reads_limit, lane0, lane1, DEEP_RATE));
    end
  endtask

  // One queue per port, picks of four packets of the given length always
  // waiting, a first beat 40 cycles inside the covered round trip and no
  // jitter. Gives each lane's descriptors per 1,000 cycles over 4,000
  // cycles, then sends what is left.
  task automatic one_queue_rate(input int queue0, input int queue1, input int length, output int lane0, output int lane1);
    int total;
    int first_beat;
    first_beat = 8 * reads_limit - 40;
    // The slave schedules the last beat at round_trip, and the first of four
    // beats 12 cycles earlier
    u_memory.round_trip = first_beat + 12;
    u_memory.jitter     = 0;
    queue_config(queue0, 12, 0, 16'h0000);
    queue_config(queue1, 12, 0, 16'h6000);
    traffic(queue0, length, length, 960, -1);
    traffic(queue1, length, length, 960, -1);
    batch[queue0] = 64;
    batch[queue1] = 64;
    feed(queue0, 0);
    feed(queue1, 1);
    feed_packets = 4;
    traffic_on = 1'b1;
    wait_cycles(1000);
    feed_on = 1'b1;
    wait_delivered(6000, 20000);
    measure(4000, total, lane0, lane1);
    feed_on    = 1'b0;
    feed_count = 0;
    u_memory.round_trip = 60;
    u_memory.jitter     = 4;
    wait_cycles(100);
    u_scheduler.serve(queue0, 0);
    u_scheduler.serve(queue1, 1);
    u_scheduler.automatic_picks = 1'b1;
    settle(20000);
    u_scheduler.automatic_picks = 1'b0;
    u_scheduler.serve_none();
    traffic_none();
  endtask

  // One queue per 32 reads in flight posts 40 packets of 16 descriptors, is
  // picked once, and has its first read held, so its later reads wait
  // behind it. A queue of port 1 with four packets of 2 descriptors, picked
  // twice, must then be fetched and send them while the reads are held.
  localparam int HEAD_FIRST = 500;
  localparam int HEAD_OTHER = 520;

  task automatic held_heads();
    int          holders;
    logic [15:0] active;
    longint      since;
    holders = reads_limit / 32;
    u_memory.round_trip = 100;
    u_memory.jitter     = 8;
    for (int place = 0; place < holders; place++) begin
      queue_config(HEAD_FIRST + place, 10, 0, 16'(place * 2048));
      for (int packet = 0; packet < 40; packet++) begin
        host_write_packet(HEAD_FIRST + place, 16);
      end
      u_memory.hold_reads[HEAD_FIRST + place] = 1;
      u_doorbells.push(HEAD_FIRST + place, written[HEAD_FIRST + place], 1'b0);
    end
    wait_cycles(100);
    for (int place = 0; place < holders; place++) begin
      pick(HEAD_FIRST + place, 0, 1);
    end
    wait_cycles(3000);
    reg_read(REG_READS_ACTIVE, active);
    note($sformatf("held heads: %0d queues with a held first read, %0d reads in flight", holders, active));

    queue_config(HEAD_OTHER, 8, 0, 16'h0040);
    for (int packet = 0; packet < 4; packet++) begin
      host_write_packet(HEAD_OTHER, 2);
    end
    u_doorbells.push(HEAD_OTHER, written[HEAD_OTHER], 1'b0);
    wait_cycles(100);
    since = cycle;
    pick(HEAD_OTHER, 1, 4);
    wait_cycles(1000);
    pick(HEAD_OTHER, 1, 4);
    while (packets_done[HEAD_OTHER] < 4 && cycle < since + 5000) begin
      @(posedge clk);
    end
    if (packets_done[HEAD_OTHER] < 4) begin
      fail($sformatf("held heads: queue %0d, picked twice, sent %0d of 4 packets and was read %0d times in %0d cycles while %0d queues had a held read (%0d reads in flight)",
                     HEAD_OTHER, packets_done[HEAD_OTHER], reads_of[HEAD_OTHER], cycle - since, holders, active));
    end
    for (int place = 0; place < holders; place++) begin
      u_memory.release_held(HEAD_FIRST + place);
    end
    for (int place = 0; place < holders; place++) begin
      drain_queue(HEAD_FIRST + place, 0, 100, 20000, "held heads");
    end
    drain_queue(HEAD_OTHER, 1, 40, 3000, "held heads");
  endtask

  // Queue 540 posts 40 packets of 16 descriptors, is picked once, and the
  // host holds the data of every read of it. Queue 541 of port 1 then posts
  // four packets of 2 descriptors and is picked twice, 500 cycles apart. It
  // must be fetched and send all four while the reads of 540 stay held.
  localparam int HOLD_QUEUE = 540;
  localparam int HOLD_OTHER = 541;
  localparam int HOLD_LIMIT = 5000;

  task automatic held_queue();
    logic [15:0] active;
    int          held;
    longint      since;
    u_memory.round_trip = 100;
    u_memory.jitter     = 8;
    queue_config(HOLD_QUEUE, 10, 0, 16'h0100);
    for (int packet = 0; packet < 40; packet++) begin
      host_write_packet(HOLD_QUEUE, 16);
    end

    // Each read carries at least one descriptor, so this holds every read
    u_memory.hold_reads[HOLD_QUEUE] = 40 * 16;
    u_doorbells.push(HOLD_QUEUE, written[HOLD_QUEUE], 1'b0);
    wait_cycles(100);
    pick(HOLD_QUEUE, 0, 1);
    wait_cycles(3000);
    reg_read(REG_READS_ACTIVE, active);
    held = u_memory.held_reads(HOLD_QUEUE);
    note($sformatf("held queue: queue %0d has %0d reads held, %0d of %0d reads in flight",
                   HOLD_QUEUE, held, active, reads_limit));

    queue_config(HOLD_OTHER, 8, 0, 16'h0080);
    for (int packet = 0; packet < 4; packet++) begin
      host_write_packet(HOLD_OTHER, 2);
    end
    u_doorbells.push(HOLD_OTHER, written[HOLD_OTHER], 1'b0);
    wait_cycles(100);
    since = cycle;
    pick(HOLD_OTHER, 1, 4);
    wait_cycles(500);
    pick(HOLD_OTHER, 1, 4);
    while (packets_done[HOLD_OTHER] < 4 && cycle < since + HOLD_LIMIT) begin
      @(posedge clk);
    end
    note($sformatf("held queue: queue %0d sent %0d of 4 packets, read %0d times, in %0d cycles from its first pick",
                   HOLD_OTHER, packets_done[HOLD_OTHER], reads_of[HOLD_OTHER], cycle - since));
    if (packets_done[HOLD_OTHER] < 4) begin
      fail($sformatf("held queue: queue %0d, picked twice, sent %0d of 4 packets and was read %0d times in %0d cycles while the host held every read of queue %0d (%0d reads held, %0d of %0d in flight)",
                     HOLD_OTHER, packets_done[HOLD_OTHER], reads_of[HOLD_OTHER], HOLD_LIMIT, HOLD_QUEUE,
                     held, active, reads_limit));
    end
    if (packets_done[HOLD_QUEUE] != 0) begin
      fail($sformatf("held queue: queue %0d sent %0d packets with its first read held", HOLD_QUEUE, packets_done[HOLD_QUEUE]));
    end

    u_memory.release_held(HOLD_QUEUE);
    drain_queue(HOLD_QUEUE, 0, 100, 20000, "held queue");
    drain_queue(HOLD_OTHER, 1, 40, 3000, "held queue");
  endtask

  // Queue 560 keeps far more descriptors posted than its limit of reads in
  // flight can carry, with picks standing on port 0, and the host holds
  // every read of it. Once the queue is at its limit, the host returns its
  // two oldest reads with their data due 1 to LIMIT_GAPS cycles apart, one
  // pair per gap, in LIMIT_PASSES passes. The queue must be back at its
  // limit LIMIT_SETTLE cycles after each pair.
  //
  // Each pair starts after a random delay of 0 to 15 cycles. Without it
  // every pass meets the standing picks at the same phase and repeats the
  // timing of the one before. The gaps reach 72 cycles because at 64 reads
  // in flight the owned limit (48 reads of 16) binds as well, so a read is
  // issued again only once a returned packet has been sent.
  localparam int LIMIT_QUEUE  = 560;
  localparam int LIMIT_GAPS   = 72;
  localparam int LIMIT_PASSES = 5;
  localparam int LIMIT_SETTLE = 200;

  task automatic queue_limit();
    int     limit;
    int     count;
    int     first;
    int     second;
    int     fewest;
    int     most;
    int     slowest;
    longint since;
    longint due;
    limit = reads_limit * 3 / 4;
    u_memory.round_trip = 100;
    u_memory.jitter     = 8;
    queue_config(LIMIT_QUEUE, 12, 0, 16'h0200);
    traffic(LIMIT_QUEUE, 16, 16, 960, -1);
    batch[LIMIT_QUEUE] = 64;

    // Every read stays held until the case returns it
    u_memory.hold_reads[LIMIT_QUEUE] = 1_000_000;
    traffic_on = 1'b1;
    wait_cycles(200);
    pick(LIMIT_QUEUE, 0, 4);
    u_scheduler.serve(LIMIT_QUEUE, 0);
    u_scheduler.automatic_picks = 1'b1;

    // Up to the limit
    since = cycle;
    while (u_memory.queue_reads(LIMIT_QUEUE) < limit && cycle < since + 3000) begin
      @(posedge clk);
    end
    wait_cycles(LIMIT_SETTLE);
    count = u_memory.queue_reads(LIMIT_QUEUE);
    note($sformatf("queue limit: queue %0d has %0d reads in flight, all held, %0d cycles after its first pick",
                   LIMIT_QUEUE, count, cycle - since));
    if (count != limit) begin
      fail($sformatf("queue limit: queue %0d has %0d reads in flight with every read held and %0d descriptors posted ahead, expected its limit of %0d",
                     LIMIT_QUEUE, count, int'(16'(posted[LIMIT_QUEUE] - delivered[LIMIT_QUEUE])), limit));
    end

    // Pairs of returns
    fewest  = count;
    most    = count;
    slowest = 0;
    since   = cycle;
    for (int pass = 0; pass < LIMIT_PASSES; pass++) begin
      for (int gap = 1; gap <= LIMIT_GAPS; gap++) begin
        wait_cycles(int'(test_stream.draw() % 16));
        due    = cycle + 2 + longint'(gap);
        first  = u_memory.release_oldest_held(LIMIT_QUEUE, cycle + 2);
        second = u_memory.release_oldest_held(LIMIT_QUEUE, due);
        while (cycle < due + LIMIT_SETTLE) begin
          @(posedge clk);
          if (u_memory.queue_reads(LIMIT_QUEUE) != limit && cycle > due + longint'(slowest)) begin
            slowest = int'(cycle - due);
          end
        end
        count  = u_memory.queue_reads(LIMIT_QUEUE);
        fewest = (count < fewest) ? count : fewest;
        most   = (count > most) ? count : most;
        if (count != limit) begin
          fail($sformatf("queue limit: queue %0d has %0d reads in flight %0d cycles after the host returned its two oldest reads (IDs %0d and %0d) with their data due %0d cycles apart, expected its limit of %0d",
                         LIMIT_QUEUE, count, LIMIT_SETTLE, first, second, gap, limit));
        end
      end
    end
    note($sformatf("queue limit: queue %0d had %0d to %0d reads in flight after %0d pairs of returns 1 to %0d cycles apart, limit %0d, in %0d cycles; below the limit at most %0d cycles after the second return was due",
                   LIMIT_QUEUE, fewest, most, LIMIT_PASSES * LIMIT_GAPS, LIMIT_GAPS, limit, cycle - since, slowest));

    u_memory.release_held(LIMIT_QUEUE);
    settle(20000);
    u_scheduler.automatic_picks = 1'b0;
    u_scheduler.serve_none();
    traffic_none();
  endtask

  // ---------------------------------------------------------------------------
  // core_reset: reset in mid-traffic, stale responses, first cycle after reset
  // ---------------------------------------------------------------------------

  task automatic test_core_reset();
    longint      fall;
    longint      rise;
    int          waited;
    bit          disable_done;
    logic [3:0]  disable_answer;
    logic [15:0] disable_value;
    watchdog = 40000;
    reg_write(REG_DRAIN_TIME, 16'd1500);
    reg_check(REG_DRAIN_TIME, 16'hFFFF, 16'd1500, "DRAIN_TIME");
    stage(REG_QSEL, 16'd77);
    u_memory.round_trip = 300;
    u_memory.jitter     = 100;
    u_lane0.ready_percent = 70;
    u_lane1.ready_percent = 85;
    for (int queue = 70; queue < 78; queue++) begin
      queue_config(queue, 8, 6, 16'(queue * 100));
      traffic(queue, 1, 6, 200, -1);
      u_scheduler.serve(queue, queue % 2);
    end
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    wait_cycles(3000);
    if (u_memory.pending_reads() == 0) begin
      fail("no host read in flight when the core reset starts");
    end

    // A DISABLE of queue 77 waits for a held read when the reset starts
    u_memory.hold_queue = 77;
    u_memory.hold_count = -1;
    u_memory.hold_until = cycle + 100000;
    waited = 0;
    while (u_memory.held_reads(77) == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (u_memory.held_reads(77) == 0) begin
      fail("no read of queue 77 was held before the core reset");
    end
    disable_done = 1'b0;
    fork
      begin
        u_ring.access(RING_WRITE, REG_COMMAND, {13'h0, CMD_DISABLE}, disable_answer, disable_value);
        disable_done = 1'b1;
      end
    join_none
    wait_cycles(200);
    if (disable_done) begin
      fail($sformatf("DISABLE of queue 77 answered %s while a read of the queue was held",
                     answer_name(disable_answer, disable_value)));
    end

    // Reset with reads, picks and doorbells in flight
    @(negedge clk);
    rst_n = 1'b0;
    fall = cycle;
    traffic_on = 1'b0;
    u_scheduler.automatic_picks = 1'b0;
    wait_cycles(6);
    drain_cycles = 1500;
    u_memory.hold_queue = -1;
    u_memory.retime_pending(fall + 160, 900);
    host_forget_all();
    u_doorbells.flush();
    u_scheduler.flush();

    // Waiting at the ports when the reset ends
    u_doorbells.push(70, 16'd5, 1'b1);
    pick(70, 0, 1);

    // Register accesses during the reset run beside it, so that a missing
    // answer cannot stretch the reset
    fork
      begin
        wait (disable_done);
        if (disable_answer != RING_ERROR_RSP || disable_value != STATUS_RESET) begin
          fail($sformatf("DISABLE executing when the core reset started: %s, expected status RESET",
                         answer_name(disable_answer, disable_value)));
        end
        reg_expect(RING_READ, REG_STATUS, 16'h0000, RING_ERROR_RSP, STATUS_RESET, "STATUS during a core reset");
        reg_check(REG_ID, 16'hFFFF, ID_VALUE, "ID during a core reset");
      end
    join_none
    while (cycle < fall + 160) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    rise = cycle + 1;
    note($sformatf("core reset held from cycle %0d to %0d", fall, rise));

    wait_init(1'b0);
    reg_check(REG_STATUS, 16'h0003, 16'h0003, "STATUS early in the drain time");
    reg_check(REG_FREE_BLOCKS, 16'hFFFF, 16'd1024, "free blocks after the reset");
    reg_check(REG_READS_ACTIVE, 16'hFFFF, 16'd0, "reads in flight after the reset");
    reg_check(REG_DRAIN_TIME, 16'hFFFF, 16'd1500, "DRAIN_TIME through a core reset");
    reg_check(REG_QSEL, 16'hFFFF, 16'd77, "QSEL through a core reset");
    while (cycle < rise + 1450) begin
      @(posedge clk);
    end
    if (u_memory.pending_reads() != 0) begin
      fail($sformatf("%0d stale reads still waiting near the end of the drain time", u_memory.pending_reads()));
    end
    note($sformatf("%0d stale beats were returned after the reset", u_memory.stale_beats));
    if (u_memory.stale_beats == 0) begin
      fail("no stale beat was returned after the reset");
    end
    while (cycle < rise + 1600) begin
      @(posedge clk);
    end
    reg_check(REG_STATUS, 16'h0003, 16'h0001, "STATUS after the drain time");

    // Traffic again from new start indices
    forget_staging();
    for (int queue = 70; queue < 78; queue++) begin
      queue_config(queue, 8, 6, 16'(queue * 100 + 7));
      budget[queue] = 600;
    end
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    while (cycle < watchdog - 20000) begin
      bit busy;
      busy = 1'b0;
      for (int queue = 70; queue < 78; queue++) begin
        if (budget[queue] != 0) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      wait_cycles(100);
    end
    settle(20000);
  endtask

  // ---------------------------------------------------------------------------
  // ring_reset: ring reset alone while the core keeps running
  // ---------------------------------------------------------------------------

  // Packets that leave the node in answer to the ones sent around a ring
  // reset, and which of them whole_packets found
  logic [15:0] reply_word [8][3];
  bit          reply_seen [8];

  // Every packet seen from place on must be one whole reply from the list,
  // each at most once. A packet lost whole leaves no reply.
  function automatic void whole_packets(input int place, input int count, input string what);
    int hit;
    for (int packet = 0; packet < 8; packet++) begin
      reply_seen[packet] = 1'b0;
    end
    for (int look = place; look < u_ring.seen_count; look++) begin
      hit = -1;
      for (int packet = 0; packet < count; packet++) begin
        if (!reply_seen[packet] && u_ring.seen_word[look % 256][0] == reply_word[packet][0]
            && u_ring.seen_word[look % 256][1] == reply_word[packet][1]
            && u_ring.seen_word[look % 256][2] == reply_word[packet][2]) begin
          hit = packet;
          break;
        end
      end
      if (hit < 0) begin
        fail($sformatf("%s: packet %h %h %h is no whole reply to a packet sent", what, u_ring.seen_word[look % 256][0],
                       u_ring.seen_word[look % 256][1], u_ring.seen_word[look % 256][2]));
      end else begin
        reply_seen[hit] = 1'b1;
      end
    end
  endfunction

  // Ring reset of four cycles with a train of count packets whose first W0
  // the node samples offset cycles after the first rising edge with
  // ring_rst_n high. The train holds up to three packets: a read of ID for
  // this node, a write request passing with hop count 2 and a read response
  // passing. A read request passing with hop count 3 follows after one idle
  // cycle.
  task automatic reset_with_train(input int offset, input int count, input logic [7:0] tag);
    longint first;
    longint after;
    int     place;
    u_ring.train_word0[0] = {RING_READ, 4'h0, tag};
    u_ring.train_word1[0] = REG_ID;
    u_ring.train_word2[0] = 16'h0000;
    u_ring.train_word0[1] = {RING_WRITE, 4'h2, tag};
    u_ring.train_word1[1] = 16'h0100 + 16'(tag);
    u_ring.train_word2[1] = 16'h5A00 + 16'(tag);
    u_ring.train_word0[2] = {RING_READ_RSP, 4'h0, tag};
    u_ring.train_word1[2] = 16'h0200 + 16'(tag);
    u_ring.train_word2[2] = 16'hA500 + 16'(tag);
    for (int packet = 0; packet < 3; packet++) begin
      reply_word[packet] = '{u_ring.train_word0[packet], u_ring.train_word1[packet], u_ring.train_word2[packet]};
    end
    reply_word[0] = '{{RING_READ_RSP, 4'h0, tag}, REG_ID, ID_VALUE};
    reply_word[1][0] = {RING_WRITE, 4'h1, tag};
    reply_word[count] = '{{RING_READ, 4'h2, tag}, 16'h0300 + 16'(tag), 16'hC300 + 16'(tag)};
    place = u_ring.seen_count;
    fork
      ring_reset(4);
      begin
        repeat (4 + offset) @(negedge ring_clk);
        u_ring.send_train(count, first);
        u_ring.send({RING_READ, 4'h3, tag}, 16'h0300 + 16'(tag), 16'hC300 + 16'(tag), after);
      end
    join
    repeat (40) @(posedge ring_clk);
    if (first != u_ring.reset_rise + 1 + longint'(offset) || after != first + longint'(3 * count + 1)) begin
      abort($sformatf("ring packets meant for offset %0d sent at offsets %0d and %0d", offset,
                      first - u_ring.reset_rise - 1, after - u_ring.reset_rise - 1));
    end
    whole_packets(place, count + 1, $sformatf("train of %0d at offset %0d from the ring reset", count, offset));
  endtask

  // Ring reset while a DISABLE waits for a read that the host holds for
  // 2,500 cycles. After the reset a ring-domain read must be answered at
  // once, and the first core-domain read only once the DISABLE has
  // completed, with its data. A request sent while that read waits gets
  // BUSY, and accesses are normal afterwards.
  task automatic reset_during_disable(input int queue);
    logic [15:0] ring;
    logic [15:0] producer;
    logic [15:0] fetch;
    logic [15:0] visible;
    logic [15:0] count;
    longint      first;
    longint      returned;
    longint      asked;
    int          place;
    int          second;
    int          found;
    int          waited;
    queue_config(queue, 8, 15, 16'h0000);
    u_memory.hold_queue = queue;
    u_memory.hold_count = -1;
    u_memory.hold_until = cycle + 2500;
    post(queue, 4);
    post(queue, 4);
    pick(queue, 0, 1);
    waited = 0;
    while (u_memory.held_reads(queue) == 0 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (u_memory.held_reads(queue) == 0) begin
      fail($sformatf("ring reset during a DISABLE: no read of queue %0d was held", queue));
    end
    stage(REG_QSEL, 16'(queue));
    u_ring.send({RING_WRITE, 4'h0, 8'hD0}, REG_COMMAND, {13'h0, CMD_DISABLE}, first);
    repeat (30) @(posedge ring_clk);
    ring_reset(8);
    repeat (4) @(posedge ring_clk);

    // The held read returns in the background
    returned = 0;
    fork
      begin
        while (u_memory.held_reads(queue) != 0) begin
          @(posedge clk);
        end
        returned = cycle;
      end
    join_none

    // Ring-domain register at once
    place = u_ring.seen_count;
    u_ring.send({RING_READ, 4'h0, 8'hD1}, REG_ID, 16'h0000, first);
    u_ring.wait_packet(place, 16'h80D1, 16'h80FF, 40, found);
    if (found < 0 || u_ring.seen_word[found % 256][0][15:12] != RING_READ_RSP || u_ring.seen_word[found % 256][2] != ID_VALUE) begin
      fail("ring reset during a DISABLE: ID not answered with its value within 40 ring cycles");
    end

    // First core-domain access waits for the DISABLE, and a second request
    // meanwhile gets BUSY
    place = u_ring.seen_count;
    asked = cycle;
    u_ring.send({RING_READ, 4'h0, 8'hD2}, REG_STATUS, 16'h0000, first);
    repeat (100) @(posedge ring_clk);
    second = u_ring.seen_count;
    u_ring.send({RING_READ, 4'h0, 8'hD3}, REG_ID, 16'h0000, first);
    u_ring.wait_packet(second, 16'h80D3, 16'h80FF, 40, found);
    if (found < 0 || u_ring.seen_word[found % 256][0][15:12] != RING_ERROR_RSP || u_ring.seen_word[found % 256][2] != STATUS_BUSY) begin
      fail($sformatf("ring reset during a DISABLE: a request while the first STATUS read waits was answered with %s, expected BUSY",
                     (found < 0) ? "nothing" : answer_name(u_ring.seen_word[found % 256][0][15:12], u_ring.seen_word[found % 256][2])));
    end
    u_ring.wait_packet(place, 16'h80D2, 16'h80FF, 1500, found);
    if (found < 0) begin
      fail("ring reset during a DISABLE: the first STATUS read after the reset was never answered");
    end else if (u_ring.seen_word[found % 256][0][15:12] != RING_READ_RSP || !u_ring.seen_word[found % 256][2][0]) begin
      fail($sformatf("ring reset during a DISABLE: the first STATUS read after the reset, sent at cycle %0d, was answered at cycle %0d with %s, expected its data once the DISABLE completed (held read of queue %0d returned at cycle %0d)",
                     asked, u_ring.seen_clk[found % 256],
                     answer_name(u_ring.seen_word[found % 256][0][15:12], u_ring.seen_word[found % 256][2]), queue, returned));
    end else if (returned == 0 || u_ring.seen_clk[found % 256] < returned) begin
      fail($sformatf("ring reset during a DISABLE: the first STATUS read after the reset was answered at cycle %0d, before the held read of queue %0d returned",
                     u_ring.seen_clk[found % 256], queue));
    end else begin
      note($sformatf("ring reset during a DISABLE: first STATUS read answered %0d cycles after it was sent, %0d after the held read returned",
                     u_ring.seen_clk[found % 256] - asked, u_ring.seen_clk[found % 256] - returned));
    end

    // Then normal
    while (returned == 0) begin
      @(posedge clk);
    end
    repeat (20) @(posedge ring_clk);
    reg_check(REG_STATUS, 16'h0001, 16'h0001, "STATUS after the DISABLE cut by a ring reset completed");
    queue_state(queue, ring, producer, fetch, visible, count);
    if (ring[8] || count != 16'd0) begin
      fail($sformatf("ring reset during a DISABLE: queue %0d reads back ring word %h count %0d", queue, ring, count));
    end
    ring_live[queue]  = 1'b0;
    stopped_at[queue] = cycle;
    mark_stop(queue);
    u_memory.hold_queue = -1;
  endtask

  task automatic test_ring_reset();
    logic [15:0] ring;
    logic [15:0] producer;
    logic [15:0] fetch;
    logic [15:0] visible;
    logic [15:0] count;
    longint      first;
    longint      earlier;
    int          place;
    int          found;
    int          waited;
    logic [15:0] value;
    string       handled;
    watchdog = 30000;
    u_memory.round_trip = 100;
    u_memory.jitter     = 30;
    for (int queue = 80; queue < 88; queue++) begin
      queue_config(queue, 8, 6, 16'(queue * 50));
      traffic(queue, 1, 6, 200, -1);
      u_scheduler.serve(queue, queue % 2);
    end
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;
    wait_cycles(2000);

    // A DISABLE that waits for a held read is executing when the ring resets
    reg_write(REG_DRAIN_TIME, 16'h1234);
    queue_config(50, 8, 15, 16'h0000);
    u_memory.hold_queue = 50;
    u_memory.hold_count = -1;
    u_memory.hold_until = cycle + 1500;
    post(50, 4);
    post(50, 4);

    // Fetches for picks go ahead of those for low-water marks, so the
    // busy queues would keep queue 50 waiting without a pick
    pick(50, 0, 1);
    waited = 0;
    while (u_memory.held_reads(50) == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (u_memory.held_reads(50) == 0) begin
      reg_read(REG_FREE_BLOCKS, value);
      fail($sformatf("no read of queue 50 was in flight when its DISABLE was sent, %0d blocks free", value));
    end
    stage(REG_QSEL, 16'd50);
    u_ring.send({RING_WRITE, 4'h0, 8'hA0}, REG_COMMAND, {13'h0, CMD_DISABLE}, first);
    repeat (30) @(posedge ring_clk);
    earlier = lane_count[0] + lane_count[1];
    ring_reset(8);

    // A packet in the first cycle after the reset may be lost, never mangled
    place = u_ring.seen_count;
    u_ring.send_now({RING_READ, 4'h0, 8'hA1}, REG_ID, 16'h0000);
    u_ring.wait_packet(place, 16'h80A1, 16'h80FF, 200, found);
    reply_word[0] = '{{RING_READ_RSP, 4'h0, 8'hA1}, REG_ID, ID_VALUE};
    whole_packets(place, 1, "ring access in the first cycle after the reset");
    if (found >= 0) begin
      if (u_ring.seen_word[found % 256][0][15:12] != RING_READ_RSP || u_ring.seen_word[found % 256][2] != ID_VALUE) begin
        fail($sformatf("ring access in the first cycle after the reset answered %h %h %h", u_ring.seen_word[found % 256][0],
                       u_ring.seen_word[found % 256][1], u_ring.seen_word[found % 256][2]));
      end
      note("ring access in the first cycle after the ring reset was handled");
    end else begin
      note("ring access in the first cycle after the ring reset was dropped");
    end

    // Ring-domain registers are back at their reset values
    reg_check(REG_DRAIN_TIME, 16'hFFFF, DRAIN_DEFAULT, "DRAIN_TIME after a ring reset");
    reg_check(REG_QSEL, 16'hFFFF, 16'h0000, "QSEL after a ring reset");
    reg_check(REG_CFG_BASE0, 16'hFFFF, 16'h0000, "CFG_BASE0 after a ring reset");
    reg_check(REG_CFG_RING, 16'hFFFF, 16'h0000, "CFG_RING after a ring reset");
    reg_check(REG_CFG_START, 16'hFFFF, 16'h0000, "CFG_START after a ring reset");
    if (lane_count[0] + lane_count[1] - earlier < 100) begin
      fail("the lanes stopped during the ring reset");
    end

    // The core finished the DISABLE whose response was lost
    for (int round = 0; round < 20; round++) begin
      queue_state(50, ring, producer, fetch, visible, count);
      if (!ring[8]) begin
        break;
      end
      wait_cycles(300);
    end
    if (ring[8] || count != 16'd0) begin
      fail($sformatf("queue 50 after a DISABLE cut by a ring reset: ring word %h count %0d", ring, count));
    end
    ring_live[50]  = 1'b0;
    stopped_at[50] = cycle;
    mark_stop(50);
    u_memory.hold_queue = -1;

    // Ring resets at each step of a core-register read and of a READ
    // command, whose answers must then never appear
    for (int round = 0; round < 24; round++) begin
      logic [7:0]  tag;
      tag   = 8'hC0 + 8'(round);
      place = u_ring.seen_count;
      if (round % 2 == 0) begin
        u_ring.send({RING_READ, 4'h0, tag}, REG_FREE_BLOCKS, 16'h0000, first);
      end else begin
        stage(REG_QSEL, 16'd80);
        place = u_ring.seen_count;
        u_ring.send({RING_WRITE, 4'h0, tag}, REG_COMMAND, {13'h0, CMD_READ}, first);
      end
      repeat (round / 4) @(posedge ring_clk);
      ring_reset(4);
      repeat (4) @(posedge ring_clk);
      reg_check(REG_ID, 16'hFFFF, ID_VALUE, "ID after a ring reset that cut a request");
      u_ring.wait_packet(place, {8'h80, tag}, 16'h80FF, 0, found);
      if (found >= 0 && u_ring.seen_cycle[found % 256] >= u_ring.reset_rise) begin
        fail($sformatf("response %h %h %h to a request cut by a ring reset came after the reset",
                       u_ring.seen_word[found % 256][0], u_ring.seen_word[found % 256][1], u_ring.seen_word[found % 256][2]));
      end
    end
    reg_check(REG_DRAIN_TIME, 16'hFFFF, DRAIN_DEFAULT, "DRAIN_TIME after repeated ring resets");

    // A packet starting less than four cycles after the reset's end is lost
    // whole or handled, and so is every packet behind it without a gap. A
    // packet after an idle cycle three or more cycles after the end is
    // handled.
    handled = "";
    for (int offset = -3; offset <= 5; offset++) begin
      for (int count = 1; count <= 3; count += 2) begin
        int          seen;
        logic [7:0]  tag;
        tag = 8'hE0 + 8'(2 * (offset + 3)) + 8'(count / 3);
        reset_with_train(offset, count, tag);
        seen = 0;
        for (int packet = 0; packet < count; packet++) begin
          seen += int'(reply_seen[packet]);
        end
        if (offset >= 4 && seen != count) begin
          fail($sformatf("train of %0d at offset %0d from the ring reset: %0d of %0d packets handled", count, offset,
                         seen, count));
        end
        if (offset + 3 * count >= 3 && !reply_seen[count]) begin
          fail($sformatf("packet after the train of %0d at offset %0d from the ring reset and one idle cycle was lost",
                         count, offset));
        end
        handled = {handled, $sformatf(" %0d+%0d", seen, reply_seen[count])};
        reg_check(REG_ID, 16'hFFFF, ID_VALUE, "ID after packets at the end of a ring reset");
      end
    end
    note({"packets handled of 1+1 and 3+1 sent at offsets -3 to 5 from the ring reset:", handled});
    reset_during_disable(51);
    wait_cycles(1000);
    settle(20000);
  endtask

  // ---------------------------------------------------------------------------
  // registers: every register, queue commands, forwarding, BUSY
  // ---------------------------------------------------------------------------

  task automatic check_forward(input int place, input logic [15:0] word0, input logic [15:0] word1, input logic [15:0] word2,
                               input longint sent, input int slack, input string what);
    int found;
    int latency;
    u_ring.wait_packet(place, word0, 16'hFFFF, 100, found);
    if (found < 0) begin
      fail($sformatf("%s: packet %h %h %h was not forwarded", what, word0, word1, word2));
      return;
    end
    latency = int'(u_ring.seen_cycle[found % 256] - sent);
    if (u_ring.seen_word[found % 256][1] != word1 || u_ring.seen_word[found % 256][2] != word2) begin
      fail($sformatf("%s: forwarded as %h %h %h, expected %h %h %h", what, u_ring.seen_word[found % 256][0],
                     u_ring.seen_word[found % 256][1], u_ring.seen_word[found % 256][2], word0, word1, word2));
    end
    if (latency < 2 || latency > 2 + slack) begin
      fail($sformatf("%s: forwarded after %0d ring cycles, expected %0d", what, latency, 2));
    end
  endtask

  // An error recorded between the master's read of LAST_ERROR and its clear
  // is cleared with the one read, while its queue keeps the error bit and
  // its status event. An error after the clear is recorded again.
  task automatic backward_doorbell(input int queue, input string what);
    longint since;
    since = cycle;
    expect_error[queue] = 1'b1;
    u_doorbells.push(queue, posted[queue] - 16'd1, 1'b1);
    while (!(status_seen[queue] && !status_work[queue] && status_time[queue] >= since) && cycle < since + 400) begin
      @(posedge clk);
    end
    if (!(status_seen[queue] && !status_work[queue] && status_time[queue] >= since)) begin
      fail($sformatf("%s: no status event with work 0 for queue %0d", what, queue));
    end
    error_known(queue);
  endtask

  task automatic clear_race(input int first, input int second);
    logic [15:0] value;
    logic [15:0] ring;
    logic [15:0] producer;
    logic [15:0] fetch;
    logic [15:0] visible;
    logic [15:0] count;
    for (int queue = first; queue <= second; queue++) begin
      queue_config(queue, 6, 0, 16'h0040);
      post(queue, 2);
      drain_queue(queue, 0, 60, 1000, "LAST_ERROR clear race");
    end
    backward_doorbell(first, "error read before the clear");
    reg_check(REG_LAST_ERROR, 16'hFFFF, 16'h8000 | 16'(CAUSE_DOORBELL << 12) | 16'(first), "LAST_ERROR before the clear");
    backward_doorbell(second, "error between the read and the clear");
    reg_write(REG_LAST_ERROR, 16'h8000);
    reg_check(REG_LAST_ERROR, 16'hFFFF, 16'h0000, "LAST_ERROR after a clear that follows a second error");
    queue_state(second, ring, producer, fetch, visible, count);
    if (!ring[9]) begin
      fail($sformatf("LAST_ERROR clear race: error bit of queue %0d cleared with the register (ring word %h)", second, ring));
    end
    if (!status_seen[second] || status_work[second]) begin
      fail($sformatf("LAST_ERROR clear race: last status event of queue %0d gives work %0d", second, status_work[second]));
    end
    backward_doorbell(first, "error after the clear");
    reg_check(REG_LAST_ERROR, 16'hFFFF, 16'h8000 | 16'(CAUSE_DOORBELL << 12) | 16'(first), "LAST_ERROR for an error after the clear");
    reg_write(REG_LAST_ERROR, 16'h8000);
    queue_recover(first);
    queue_recover(second);
  endtask

  task automatic test_registers();
    logic [15:0] ring;
    logic [15:0] producer;
    logic [15:0] fetch;
    logic [15:0] visible;
    logic [15:0] count;
    logic [15:0] value;
    logic [15:0] word0 [8];
    logic [15:0] word1 [8];
    logic [15:0] word2 [8];
    logic [15:0] missing [10];
    logic [15:0] read_only [17];
    longint      first;
    int          place;
    int          found;
    watchdog = 40000;
    u_memory.round_trip = 40;

    // State left before a scan shift is cleared by the resets after it
    while (cycle < core_rise + 2200) begin
      @(posedge clk);
    end
    reg_write(REG_DRAIN_TIME, 16'h1234);
    queue_config(2, 6, 4, 16'h0000);
    post(2, 4);
    wait_cycles(200);
    reg_check(REG_FREE_BLOCKS, 16'hFFFF, 16'd1023, "FREE_BLOCKS before the scan shift");
    shift_then_reset(64);
    queue_state(2, ring, producer, fetch, visible, count);
    if (ring != 16'h0000 || producer != 16'h0000 || count != 16'h0000) begin
      fail($sformatf("queue 2 after a scan shift and reset: ring word %h producer %0d count %0d, expected zeros",
                     ring, producer, count));
    end
    while (cycle < core_rise + 2200) begin
      @(posedge clk);
    end

    // Global registers
    reg_check(REG_ID, 16'hFFFF, ID_VALUE, "ID");
    reg_check(REG_VERSION, 16'hFFFF, VERSION_VALUE, "VERSION");
    reg_check(REG_PARAMS, 16'h007F, 16'(reads_limit), "PARAMS");
    reg_check(REG_DRAIN_TIME, 16'hFFFF, DRAIN_DEFAULT, "DRAIN_TIME at reset");
    reg_check(REG_STATUS, 16'h0003, 16'h0001, "STATUS after the drain time");
    reg_check(REG_FREE_BLOCKS, 16'hFFFF, 16'd1024, "FREE_BLOCKS");
    reg_check(REG_READS_ACTIVE, 16'hFFFF, 16'd0, "READS_ACTIVE");
    reg_check(REG_LAST_ERROR, 16'hFFFF, 16'h0000, "LAST_ERROR at reset");
    reg_write(REG_DRAIN_TIME, 16'hA5A5);
    reg_check(REG_DRAIN_TIME, 16'hFFFF, 16'hA5A5, "DRAIN_TIME written");
    reg_write(REG_DRAIN_TIME, 16'h5A5A);
    reg_check(REG_DRAIN_TIME, 16'hFFFF, 16'h5A5A, "DRAIN_TIME written");
    reg_write(REG_DRAIN_TIME, DRAIN_DEFAULT);
    reg_write(REG_LAST_ERROR, 16'h8000);
    reg_check(REG_LAST_ERROR, 16'hFFFF, 16'h0000, "LAST_ERROR cleared with no error");

    // Read-only registers refuse writes and keep their value
    read_only = '{REG_ID, REG_VERSION, REG_PARAMS, REG_STATUS, REG_FREE_BLOCKS, REG_READS_ACTIVE,
                  REG_RB_BASE0, REG_RB_BASE1, REG_RB_BASE2, REG_RB_BASE3, REG_RB_RING, REG_RB_PRODUCER,
                  REG_RB_FETCH, REG_RB_VISIBLE, REG_RB_COUNT, REG_RB_HEAD, REG_RB_TAIL};
    for (int index = 0; index < 17; index++) begin
      reg_expect(RING_WRITE, read_only[index], 16'h1234, RING_ERROR_RSP, STATUS_ACCESS,
                 $sformatf("write to read-only register %h", read_only[index]));
    end
    reg_check(REG_ID, 16'hFFFF, ID_VALUE, "ID after a write");
    reg_check(REG_FREE_BLOCKS, 16'hFFFF, 16'd1024, "FREE_BLOCKS after a write");

    // Addresses without a register
    missing = '{16'h0004, 16'h000F, 16'h0014, 16'h001F, 16'h0022, 16'h0027, 16'h002E, 16'h003B, 16'h0100, 16'hFFFF};
    for (int index = 0; index < 10; index++) begin
      reg_expect(RING_READ, missing[index], 16'h0000, RING_ERROR_RSP, STATUS_ADDRESS, $sformatf("read of %h", missing[index]));
      reg_expect(RING_WRITE, missing[index], 16'h0001, RING_ERROR_RSP, STATUS_ADDRESS, $sformatf("write of %h", missing[index]));
    end

    // Queue selection and staging registers
    forget_staging();
    reg_write(REG_QSEL, 16'h03FF);
    reg_check(REG_QSEL, 16'h03FF, 16'h03FF, "QSEL");
    reg_write(REG_QSEL, 16'h0155);
    reg_check(REG_QSEL, 16'h03FF, 16'h0155, "QSEL");
    reg_check(REG_COMMAND, 16'hFFFF, 16'h0000, "COMMAND reads as 0");
    for (int index = 0; index < 3; index++) begin
      reg_write(REG_CFG_BASE0 + 16'(index), 16'hFFFF);
      reg_check(REG_CFG_BASE0 + 16'(index), 16'hFFFF, 16'hFFFF, "CFG_BASE");
      reg_write(REG_CFG_BASE0 + 16'(index), 16'h5AC3 ^ 16'(index));
      reg_check(REG_CFG_BASE0 + 16'(index), 16'hFFFF, 16'h5AC3 ^ 16'(index), "CFG_BASE");
    end
    reg_write(REG_CFG_BASE3, 16'h000F);
    reg_check(REG_CFG_BASE3, 16'h000F, 16'h000F, "CFG_BASE3");
    reg_write(REG_CFG_RING, 16'h01FF);
    reg_check(REG_CFG_RING, 16'h01FF, 16'h01FF, "CFG_RING");
    reg_write(REG_CFG_RING, 16'h00A5);
    reg_check(REG_CFG_RING, 16'h01FF, 16'h00A5, "CFG_RING");
    reg_write(REG_CFG_START, 16'hC3A5);
    reg_check(REG_CFG_START, 16'hFFFF, 16'hC3A5, "CFG_START");
    forget_staging();

    // CONFIG and READ
    queue_config(5, 6, 2, 16'h1230);
    queue_state(5, ring, producer, fetch, visible, count);
    if (ring[9:0] != 10'h126 || producer != 16'h1230 || fetch != 16'h1230 || visible != 16'h1230 || count != 16'd0) begin
      fail($sformatf("queue 5 after CONFIG: ring %h producer %h fetch %h visible %h count %0d", ring, producer, fetch, visible, count));
    end
    reg_check(REG_RB_BASE0, 16'hFFFF, ring_base[5][27:12], "RB_BASE0");
    reg_check(REG_RB_BASE1, 16'hFFFF, ring_base[5][43:28], "RB_BASE1");
    reg_check(REG_RB_BASE2, 16'hFFFF, ring_base[5][59:44], "RB_BASE2");
    reg_check(REG_RB_BASE3, 16'h000F, {12'h000, ring_base[5][63:60]}, "RB_BASE3");
    post(5, 3);
    post(5, 3);
    wait_cycles(300);
    queue_state(5, ring, producer, fetch, visible, count);
    if (producer != 16'h1236 || fetch != 16'h1236 || visible != 16'h1236 || count != 16'd6) begin
      fail($sformatf("queue 5 with 6 descriptors fetched: producer %h fetch %h visible %h count %0d", producer, fetch, visible, count));
    end
    reg_read(REG_RB_HEAD, value);
    if (value > 16'd1023) begin
      fail($sformatf("RB_HEAD reads %h", value));
    end
    reg_read(REG_RB_TAIL, value);
    if (value > 16'd1023) begin
      fail($sformatf("RB_TAIL reads %h", value));
    end
    reg_check(REG_FREE_BLOCKS, 16'hFFFF, 16'd1022, "FREE_BLOCKS with two blocks held");
    pick(5, 1, 4);
    wait_packets(5, 2, 300, "queue 5");
    wait_cycles(50);
    queue_state(5, ring, producer, fetch, visible, count);
    if (count != 16'd0 || fetch != 16'h1236) begin
      fail($sformatf("queue 5 after its pick: fetch %h count %0d", fetch, count));
    end
    reg_check(REG_FREE_BLOCKS, 16'hFFFF, 16'd1024, "FREE_BLOCKS after the pick");

    // Refused commands
    stage(REG_QSEL, 16'd5);
    reg_expect(RING_WRITE, REG_COMMAND, {13'h0, CMD_CONFIG}, RING_ERROR_RSP, STATUS_REFUSED, "CONFIG of an enabled queue");
    reg_expect(RING_WRITE, REG_COMMAND, {13'h0, CMD_CLEAR_ERROR}, RING_ERROR_RSP, STATUS_REFUSED, "CLEAR_ERROR of an enabled queue");
    for (int code = 0; code < 8; code++) begin
      if (code == 0 || code > 4) begin
        reg_expect(RING_WRITE, REG_COMMAND, 16'(code), RING_ERROR_RSP, STATUS_REFUSED, $sformatf("command code %0d", code));
      end
    end
    queue_disable(5);
    stage(REG_CFG_RING, 16'h0123);
    reg_expect(RING_WRITE, REG_COMMAND, {13'h0, CMD_CONFIG}, RING_ERROR_RSP, STATUS_REFUSED, "CONFIG with a ring of 8");
    queue_clear_error(5);
    queue_state(5, ring, producer, fetch, visible, count);
    if (ring[8] || ring[9]) begin
      fail($sformatf("queue 5 after DISABLE: ring word %h", ring));
    end
    queue_config(5, 6, 2, fetch);

    // LAST_ERROR keeps the latest error until bit 15 is written
    post(5, 2);
    wait_cycles(200);
    pick(5, 0, 1);
    wait_packets(5, 1, 300, "queue 5");
    wait_cycles(100);
    expect_error[5] = 1'b1;
    u_doorbells.push(5, posted[5] - 16'd2, 1'b1);
    wait_cycles(200);
    error_known(5);
    reg_check(REG_LAST_ERROR, 16'hFFFF, 16'h8000 | 16'(CAUSE_DOORBELL << 12) | 16'd5, "LAST_ERROR after a backward doorbell");
    reg_write(REG_LAST_ERROR, 16'h7FFF);
    reg_check(REG_LAST_ERROR, 16'hFFFF, 16'h8000 | 16'(CAUSE_DOORBELL << 12) | 16'd5, "LAST_ERROR after writing 0x7FFF");
    reg_write(REG_LAST_ERROR, 16'h8000);
    reg_check(REG_LAST_ERROR, 16'hFFFF, 16'h0000, "LAST_ERROR after clearing");
    queue_recover(5);
    clear_race(11, 12);

    // Packets for other nodes pass with the hop count lowered, others unchanged
    word0 = '{16'h13A0, 16'h90A1, 16'hA5A2, 16'hE0A3, 16'h50A4, 16'h21A5, 16'h0000, 16'h0000};
    word1 = '{16'h1111, 16'h0010, 16'h0021, 16'h0010, 16'h7777, 16'h0003, 16'h0000, 16'h0000};
    word2 = '{16'h2222, 16'hBEEF, 16'h0000, 16'h0003, 16'h8888, 16'h4444, 16'h0000, 16'h0000};
    for (int index = 0; index < 6; index++) begin
      place = u_ring.seen_count;
      u_ring.send(word0[index], word1[index], word2[index], first);
      check_forward(place, (word0[index][15:12] == RING_READ || word0[index][15:12] == RING_WRITE) ?
                    word0[index] - 16'h0100 : word0[index], word1[index], word2[index], first, 0,
                    $sformatf("packet %h", word0[index]));
      repeat (8) @(posedge ring_clk);
    end

    // A second request while the first executes gets BUSY
    queue_config(6, 8, 15, 16'h0000);
    u_memory.hold_queue = 6;
    u_memory.hold_count = -1;
    u_memory.hold_until = cycle + 600;
    post(6, 4);
    wait_cycles(80);
    stage(REG_QSEL, 16'd6);
    place = u_ring.seen_count;
    u_ring.send({RING_WRITE, 4'h0, 8'hB0}, REG_COMMAND, {13'h0, CMD_DISABLE}, first);
    repeat (4) @(posedge ring_clk);
    u_ring.send({RING_READ, 4'h0, 8'hB1}, REG_ID, 16'h0000, first);
    u_ring.wait_packet(place, 16'h80B1, 16'h80FF, 300, found);
    if (found < 0 || u_ring.seen_word[found % 256][0][15:12] != RING_ERROR_RSP || u_ring.seen_word[found % 256][2] != STATUS_BUSY) begin
      fail("request to a busy node did not get a BUSY response");
    end
    u_ring.wait_packet(place, 16'h80B0, 16'h80FF, 2000, found);
    if (found < 0 || u_ring.seen_word[found % 256][0][15:12] != RING_WRITE_RSP) begin
      fail("DISABLE held by a read in flight never completed");
    end
    if (cycle < u_memory.hold_until) begin
      fail("DISABLE completed earlier the read of its queue returned");
    end
    ring_live[6]  = 1'b0;
    stopped_at[6] = cycle;
    mark_stop(6);
    u_memory.hold_queue = -1;

    // A response waits for a gap in a train of packets passing through
    place = u_ring.seen_count;
    u_ring.send({RING_READ, 4'h0, 8'hB2}, REG_FREE_BLOCKS, 16'h0000, first);
    for (int index = 0; index < 6; index++) begin
      word0[index] = {RING_READ_RSP, 4'h0, 8'hC0 + 8'(index)};
      word1[index] = 16'h0100 + 16'(index);
      word2[index] = 16'h0200 + 16'(index);
      u_ring.train_word0[index] = word0[index];
      u_ring.train_word1[index] = word1[index];
      u_ring.train_word2[index] = word2[index];
    end
    u_ring.send_train(6, first);
    for (int index = 0; index < 6; index++) begin
      check_forward(place, word0[index], word1[index], word2[index], first + longint'(3 * index), 3,
                    $sformatf("packet %0d of a train", index));
    end
    u_ring.wait_packet(place, 16'h80B2, 16'h80FF, 300, found);
    if (found < 0 || u_ring.seen_word[found % 256][0][15:12] != RING_READ_RSP || u_ring.seen_word[found % 256][2] != 16'd1024) begin
      fail("read response during a train of packets was lost or wrong");
    end

    // A drain time of 0 removes the hold after the next core reset
    reg_write(REG_DRAIN_TIME, 16'h0000);
    stage(REG_QSEL, 16'd9);
    core_reset(12);
    host_forget_all();
    drain_cycles = 0;
    wait_init(1'b1);
    reg_check(REG_STATUS, 16'h0003, 16'h0001, "STATUS with a drain time of 0");
    reg_check(REG_QSEL, 16'hFFFF, 16'd9, "QSEL through a core reset");
    forget_staging();
    queue_config(8, 6, 2, 16'h0000);
    post(8, 2);
    post(8, 2);
    drain_queue(8, 0, 60, 2000, "queue 8 after a reset without drain time");

    // Packets of 17 descriptors picked on idle ports, from slots 3 and 0
    for (int port = 0; port < 2; port++) begin
      longint since;
      int     start;
      queue_config(20 + port, 6, 0, 16'h0010 + 16'(port));
      post(20 + port, 3);
      drain_queue(20 + port, port, 60, 1000, "packet before the long one");
      since = cycle;
      expect_error[20 + port] = 1'b1;
      start = int'(written[20 + port]);
      host_write_packet(20 + port, 17);
      for (int slot = 0; slot < 17; slot++) begin
        poisoned[20 + port][(start + slot) % WINDOW] = 1'b1;
      end
      u_doorbells.push(20 + port, written[20 + port], 1'b0);
      for (int tries = 0; tries < 8; tries++) begin
        if (status_seen[20 + port] && !status_work[20 + port] && status_time[20 + port] >= since) begin
          break;
        end
        pick(20 + port, port, 1);
        wait_cycles(150);
      end
      error_known(20 + port);
      check_error(20 + port, CAUSE_PACKET, since, $sformatf("packet of 17 descriptors on idle port %0d", port));
      queue_disable(20 + port);
    end

    // Reads of a core register meeting the start of a short core reset.
    // Each is answered either before the reset or with status RESET.
    for (int step = 0; step < 30; step++) begin
      bit          done;
      logic [3:0]  answer;
      logic [15:0] value;
      int          offset;
      offset = (step < 24) ? step : 24 + 4 * (step - 24);
      done   = 1'b0;
      fork
        begin
          u_ring.access(RING_READ, REG_STATUS, 16'h0000, answer, value);
          done = 1'b1;
        end
      join_none
      wait_cycles(offset);
      core_reset(4);
      host_forget_all();
      u_doorbells.flush();
      u_scheduler.flush();
      wait (done);
      if (!(answer == RING_READ_RSP && value[1:0] == 2'b01) && !(answer == RING_ERROR_RSP && value == STATUS_RESET)) begin
        fail($sformatf("STATUS read %0d cycles before a core reset: %s, expected INIT_DONE or status RESET",
                       offset, answer_name(answer, value)));
      end
      wait_init(1'b1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // random: mixed traffic with back-pressure, errors, disables and stops
  // ---------------------------------------------------------------------------

  task automatic test_random();
    int queues [24];
    int queue;
    int log2size;
    int high;
    int action;
    watchdog = 80000;
    u_memory.round_trip     = 40 + int'(test_stream.draw() % 500);
    u_memory.jitter         = int'(test_stream.draw() % 60);
    u_memory.ready_percent  = 60 + int'(test_stream.draw() % 41);
    u_memory.switch_percent = int'(test_stream.draw() % 80);
    u_lane0.ready_percent   = 50 + int'(test_stream.draw() % 51);
    u_lane1.ready_percent   = 50 + int'(test_stream.draw() % 51);
    u_doorbells.spacing     = 1 + int'(test_stream.draw() % 6);
    u_scheduler.status_ready_percent = 85 + int'(test_stream.draw() % 16);
    note($sformatf("round trip %0d, AR ready %0d%%, lanes ready %0d%% and %0d%%, doorbell spacing %0d",
                   u_memory.round_trip, u_memory.ready_percent, u_lane0.ready_percent, u_lane1.ready_percent,
                   u_doorbells.spacing));

    for (int place = 0; place < 24; place++) begin
      queue    = (place * 37 + int'(test_stream.draw() % 37)) % QUEUES;
      while (ring_used[queue]) begin
        queue = (queue + 1) % QUEUES;
      end
      queues[place] = queue;
      log2size = 4 + int'(test_stream.draw() % 7);
      queue_config(queue, log2size, int'(test_stream.draw() % 16), 16'(test_stream.draw()));
      high = 1 + int'(test_stream.draw() % 16);
      if (high > host_room(queue)) begin
        high = host_room(queue);
      end
      traffic(queue, 1 + int'(test_stream.draw() % high), high, 64 + int'(test_stream.draw() % 400), 200 + int'(test_stream.draw() % 500));
      batch[queue] = 16 + int'(test_stream.draw() % 48);
      case (test_stream.draw() % 3)
        0: u_scheduler.serve(queue, 0);
        1: u_scheduler.serve(queue, 1);
        default: begin
          u_scheduler.serve(queue, 0);
          u_scheduler.serve(queue, 1);
        end
      endcase
    end
    traffic_on = 1'b1;
    u_scheduler.automatic_picks = 1'b1;

    for (int round = 0; round < 10; round++) begin
      wait_cycles(1200);
      queue  = queues[test_stream.draw() % 24];
      action = int'(test_stream.draw() % 5);
      case (action)
        0: begin
          if (ring_live[queue] && !expect_error[queue]) begin
            queue_recover(queue);
          end
        end
        1: begin
          u_memory.error_beat  = -1;
          u_memory.error_queue = queue;
          u_memory.error_count = 1;
        end
        2: begin
          u_lane0.stopped = 1'b1;
          wait_cycles(400);
          u_lane0.stopped = 1'b0;
        end
        3: begin
          u_scheduler.port_stopped[1] = 1'b1;
          wait_cycles(400);
          u_scheduler.port_stopped[1] = 1'b0;
        end
        default: begin
          u_memory.ready_percent = 20 + int'(test_stream.draw() % 81);
        end
      endcase
    end
    u_memory.error_count = 0;
    wait_cycles(1000);
    for (int place = 0; place < 24; place++) begin
      if (ring_live[queues[place]] && expect_error[queues[place]]) begin
        queue_recover(queues[place]);
      end
    end
    while (cycle < watchdog - 25000) begin
      bit busy;
      busy = 1'b0;
      for (int place = 0; place < 24; place++) begin
        if (budget[queues[place]] != 0 && ring_live[queues[place]] && !expect_error[queues[place]]) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      wait_cycles(100);
    end
    settle(20000);
  endtask

  // Each test runs in its own process, so that Verilator compiles them apart
  int    test_number   = 0;
  bit    test_finished = 1'b0;
  string names [15];

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trace=%d", trace_queue)) begin
      trace_queue = -1;
    end
    test_stream.reseed(seed, 1);
    traffic_stream.reseed(seed, 2);
    u_memory.stream.reseed(seed, 3);
    u_memory.retime_stream.reseed(seed, 4);
    u_lane0.stream.reseed(seed, 5);
    u_lane1.stream.reseed(seed, 6);
    u_scheduler.stream.reseed(seed, 7);
    busy_stream.reseed(seed, 8);
    start_up();
    names = '{"workload", "lanes", "ordering", "errors", "pool", "tracker", "queues", "core_reset", "ring_reset",
              "registers", "random", "misses", "services", "sweep", "reads"};
    for (int index = 0; index < 15; index++) begin
      if (test == names[index]) begin
        test_number = index + 1;
      end
    end
    if (test_number == 0) begin
      fail($sformatf("unknown test %s", test));
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_number == 1);
    test_workload();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 2);
    test_lanes();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 3);
    test_ordering();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 4);
    test_errors();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 5);
    test_pool();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 6);
    test_tracker();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 7);
    test_queues();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 8);
    test_core_reset();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 9);
    test_ring_reset();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 10);
    test_registers();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 11);
    test_random();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 12);
    test_misses();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 13);
    test_services();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 14);
    test_sweep();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_number == 15);
    test_reads();
    test_finished = 1'b1;
  end

  initial begin
    wait (test_finished);
    finish_run();
  end

endmodule
