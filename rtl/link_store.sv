// ============================================================================
// link_store.sv : four link banks with per-bank arbitration
// ============================================================================

module link_store
  import tdf_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  output logic         init_done,

  // Free-list pop, served in the cycle presented
  input  logic         pop_valid,
  input  block_t       pop_block,
  output logic         pop_next_valid,
  output block_t       pop_next,
  output logic         pop_hold,

  // Free-chain append, a plain write
  input  logic         append_valid,
  output logic         append_ready,
  input  next_write_t  append,

  // Next pointer of a queue's old tail, keeping its flags
  input  logic         next_write_valid,
  output logic         next_write_ready,
  input  next_write_t  next_write,

  // Head re-read
  input  logic         reread_valid,
  output logic         reread_ready,
  input  block_t       reread_block,
  output logic         reread_response_valid,
  output link_t        reread_response,

  // End-of-packet flags, keeping the next pointer and the other slots
  input  logic         flags_valid,
  output logic         flags_ready,
  input  flags_write_t flags,
  output logic         flags_done,

  // Chainer walks
  input  logic [1:0]   walk_valid,
  output logic [1:0]   walk_ready,
  input  block_t [1:0] walk_block,
  output logic [1:0]   walk_response_valid,
  output link_t [1:0]  walk_response
);

  localparam int BANKS = 4;

  // ---------------------------------------------------------------------------
  // Initialization as one free chain
  // ---------------------------------------------------------------------------

  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_row  <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row  <= init_row + 8'd1;
      init_done <= init_row == 8'd255;
    end
  end

  // Block (g, r) links to (g + 1, r), and (3, r) to (0, r + 1)
  function automatic link_t chain_word (input logic [1:0] bank, input logic [7:0] row);
    link_t word;
    word = '0;
    if (bank == 2'd3) begin
      word.next = {2'd0, row + 8'd1};
    end else begin
      word.next = {bank + 2'd1, row};
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // Request banks
  // ---------------------------------------------------------------------------

  link_t [BANKS-1:0] read_data;
  logic [BANKS-1:0]  pop_hit;
  logic [1:0]        append_bank;
  logic [1:0]        flags_bank;
  logic [1:0]        next_bank;
  logic [1:0]        reread_bank;
  logic [1:0][1:0]   walk_bank;

  assign append_bank  = append.block[9:8];
  assign flags_bank   = flags.block[9:8];
  assign next_bank    = next_write.block[9:8];
  assign reread_bank  = reread_block[9:8];
  assign walk_bank[0] = walk_block[0][9:8];
  assign walk_bank[1] = walk_block[1][9:8];

  always_comb begin
    for (int g = 0; g < BANKS; g++) begin
      pop_hit[g] = pop_valid & (pop_block[9:8] == 2'(g));
    end
  end

  // ---------------------------------------------------------------------------
  // Read-modify-write, one engine for next pointers and one for flags
  // ---------------------------------------------------------------------------

  localparam int NEXT  = 0;
  localparam int FLAGS = 1;

  logic [1:0]       rmw_valid;
  logic [1:0][1:0]  rmw_bank;
  logic [1:0][7:0]  rmw_row;
  logic [1:0]       rmw_can;
  logic [1:0]       rmw_go;
  logic [1:0]       rmw_load;
  logic [1:0]       writeback_valid;
  logic [1:0][1:0]  writeback_bank;
  logic [1:0][7:0]  writeback_row;
  logic [1:0]       writeback_fresh;
  link_t [1:0]      writeback_held;
  link_t [1:0]      writeback_base;
  link_t [1:0]      writeback_word;
  logic [1:0]       writeback_grant;
  logic [3:0]       writeback_slots;
  logic [3:0]       writeback_eop;
  block_t           writeback_next;
  next_write_t      next_taken;
  flags_write_t     flags_taken;
  flags_write_t     flags_kept;
  flags_write_t     flags_now;
  logic [BANKS-1:0] writeback_busy;
  logic [BANKS-1:0] overdue_busy;
  logic [BANKS-1:0] upper_busy;
  logic [BANKS-1:0] middle_busy;
  logic [BANKS-1:0] lower_busy;

  assign rmw_valid[NEXT]  = next_write_valid;
  assign rmw_valid[FLAGS] = flags_valid;
  assign rmw_bank[NEXT]   = next_bank;
  assign rmw_bank[FLAGS]  = flags_bank;
  assign rmw_row[NEXT]    = next_write.block[7:0];
  assign rmw_row[FLAGS]   = flags.block[7:0];

  // Write-back targets. A flags request is taken on every free cycle and
  // kept while a pop holds its write-back, so no pop reaches a load enable.
  assign flags_now = writeback_fresh[FLAGS] ? flags_taken : flags_kept;

  assign writeback_bank[NEXT]  = next_taken.block[9:8];
  assign writeback_row[NEXT]   = next_taken.block[7:0];
  assign writeback_next        = next_taken.next;
  assign writeback_bank[FLAGS] = flags_now.block[9:8];
  assign writeback_row[FLAGS]  = flags_now.block[7:0];
  assign writeback_slots       = flags_now.slots;
  assign writeback_eop         = flags_now.eop;

  // The word read for the merge is on the macro output only in the cycle
  // after the read, so it is held while a pop keeps the bank
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      writeback_base[k]  = writeback_fresh[k] ? read_data[writeback_bank[k]] : writeback_held[k];
      writeback_grant[k] = writeback_valid[k] & ~pop_hit[writeback_bank[k]];
    end
    writeback_word[NEXT]      = writeback_base[NEXT];
    writeback_word[NEXT].next = writeback_next;
    writeback_word[FLAGS]     = writeback_base[FLAGS];
    for (int j = 0; j < 4; j++) begin
      writeback_word[FLAGS].eop[j] = writeback_slots[j] ? writeback_eop[j] : writeback_base[FLAGS].eop[j];
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // Pop first, then pending write-backs, an overdue walk, the append, the
  // next-pointer read, the flags read, the re-read and the other walks. A
  // bank with a write-back pending takes no new read-modify-write, so every
  // read of a word follows its last write.
  localparam int WALK_PATIENCE = 4;

  logic             append_can;
  logic             reread_can;
  logic [1:0]       walk_can;
  logic             walk_turn;
  logic             walk_lead;
  logic             walk_first;
  logic             walk_second;
  logic [BANKS-1:0] walk_wanted;
  logic [1:0]       walk_held;
  logic [1:0][1:0]  walk_refusals;
  logic [1:0][1:0]  walk_waited;
  logic [1:0]       walk_late;
  logic [1:0]       walk_overdue;
  logic [1:0]       walk_clear;

  // The flags read leaves a bank that a chainer's walk waits for, because
  // the lane stalls without the link word while a flags write only delays a
  // read's completion. The walk requests are registers, so the flags engine
  // sees them early, and it leaves the bank even when the walk then loses it
  // to another requester.
  always_comb begin
    for (int g = 0; g < BANKS; g++) begin
      walk_wanted[g] = (walk_valid[0] & (walk_bank[0] == 2'(g))) | (walk_valid[1] & (walk_bank[1] == 2'(g)));
    end
  end

  // A walk of a block whose next-pointer write the engine has not taken yet
  // waits, because the read behind that write can complete first and the
  // walk would return the old pointer. Once taken, writeback_busy holds the
  // bank until the write is in it.
  assign walk_held[0] = next_write_valid & (next_write.block == walk_block[0]);
  assign walk_held[1] = next_write_valid & (next_write.block == walk_block[1]);

  // Overdue walks. A walk refused WALK_PATIENCE cycles in a row goes ahead of
  // everything but the write-backs for one grant. The count and the late
  // flag are cleared by the registered grant, so that no pop decision
  // reaches them. A chainer can withdraw a walk that it no longer needs, so
  // the late flag counts only while a walk is presented, and a walk that
  // follows a withdrawn one keeps its count.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      walk_waited[k]  = walk_response_valid[k] ? 2'd0 : walk_refusals[k];
      walk_overdue[k] = walk_late[k] & walk_valid[k] & ~walk_response_valid[k];
    end
  end

  // The allocator pops nothing while a walk is overdue, or held for a second
  // cycle. Without this a run of pops of one bank refuses a walk, or the
  // next-pointer request that holds it, for as long as the ready FIFO
  // refills. The term comes from flops alone, so it stays off the pop loop,
  // and a withdrawn walk can hold the pops for one more cycle.
  logic [1:0] walk_was_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_was_held <= '0;
    end else begin
      walk_was_held <= walk_valid & walk_held;
    end
  end

  assign pop_hold = |(walk_late & ~walk_response_valid) | |walk_was_held;

  assign walk_lead = (walk_overdue[0] != walk_overdue[1]) ? walk_overdue[1] : walk_turn;

  always_comb begin
    for (int g = 0; g < BANKS; g++) begin
      writeback_busy[g] = (writeback_valid[NEXT] & (writeback_bank[NEXT] == 2'(g))) | (writeback_valid[FLAGS] & (writeback_bank[FLAGS] == 2'(g)));
      overdue_busy[g]   = (walk_overdue[0] & (walk_bank[0] == 2'(g))) | (walk_overdue[1] & (walk_bank[1] == 2'(g)));
      upper_busy[g]     = writeback_busy[g] | overdue_busy[g] | (append_valid & (append_bank == 2'(g)));
    end
  end

  assign append_can = append_valid & ~writeback_busy[append_bank] & ~overdue_busy[append_bank];

  // Each engine takes a new word when its register is free or writing back.
  // The next pointer goes ahead of the flags, because a fetch waits for it in
  // the context pipe, and it comes at most once per fetch. The bank choice
  // assumes that every write-back goes ahead and the pop only cancels at the
  // end, to keep the macro output out of the other banks' arbitration.
  always_comb begin
    rmw_can[NEXT]  = rmw_valid[NEXT] & ~upper_busy[rmw_bank[NEXT]] & ~writeback_valid[NEXT];
    rmw_can[FLAGS] = rmw_valid[FLAGS] & ~upper_busy[rmw_bank[FLAGS]] & ~walk_wanted[rmw_bank[FLAGS]]
                   & ~(rmw_can[NEXT] & (rmw_bank[NEXT] == rmw_bank[FLAGS]));
    for (int k = 0; k < 2; k++) begin
      rmw_go[k] = init_done & rmw_can[k] & ~pop_hit[rmw_bank[k]] & (~writeback_valid[k] | writeback_grant[k]);
    end
    // The next-pointer engine starts only with its register empty, so its
    // payload can load without the pop. It runs at most once per fetch.
    rmw_load[NEXT]  = init_done & rmw_can[NEXT];
    rmw_load[FLAGS] = init_done & rmw_can[FLAGS];
    for (int g = 0; g < BANKS; g++) begin
      middle_busy[g] = upper_busy[g] | (rmw_can[NEXT] & (rmw_bank[NEXT] == 2'(g))) | (rmw_can[FLAGS] & (rmw_bank[FLAGS] == 2'(g)));
    end
  end

  assign reread_can = reread_valid & ~middle_busy[reread_bank];

  always_comb begin
    for (int g = 0; g < BANKS; g++) begin
      lower_busy[g] = middle_busy[g] | (reread_can & (reread_bank == 2'(g)));
    end
  end

  // Walk priority alternates every cycle. An overdue walk finds its own
  // bank busy here and is granted beside this chain, from early terms only,
  // so the late busy term passes no new gate before the final OR.
  assign walk_first  = walk_valid[walk_turn] & ~walk_held[walk_turn] & ~lower_busy[walk_bank[walk_turn]];
  assign walk_second = walk_valid[~walk_turn] & ~walk_held[~walk_turn] & ~lower_busy[walk_bank[~walk_turn]]
                     & ~(walk_first & (walk_bank[0] == walk_bank[1]));

  // Overdue grants, one lane a bank, the lead as for two overdue walks
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      walk_clear[k] = walk_overdue[k] & ~walk_held[k] & ~writeback_busy[walk_bank[k]];
    end
  end

  assign walk_can[0] = (walk_turn ? walk_second : walk_first)
                     | (walk_clear[0] & ~(walk_clear[1] & walk_lead & (walk_bank[0] == walk_bank[1])));
  assign walk_can[1] = (walk_turn ? walk_first : walk_second)
                     | (walk_clear[1] & ~(walk_clear[0] & ~walk_lead & (walk_bank[0] == walk_bank[1])));

  assign append_ready     = init_done & append_can & ~pop_hit[append_bank];
  assign next_write_ready = rmw_go[NEXT];
  assign flags_ready      = rmw_go[FLAGS];
  assign reread_ready     = init_done & reread_can & ~pop_hit[reread_bank];
  assign walk_ready[0]    = init_done & walk_can[0] & ~pop_hit[walk_bank[0]];
  assign walk_ready[1]    = init_done & walk_can[1] & ~pop_hit[walk_bank[1]];

  // A held walk starts its count again, so that its claim lasts at most one
  // cycle and never keeps the next-pointer engine from the request it waits for
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_turn     <= 1'b0;
      walk_refusals <= '0;
      walk_late     <= '0;
    end else begin
      walk_turn <= ~walk_turn;
      for (int k = 0; k < 2; k++) begin
        if (!walk_valid[k] || walk_held[k]) begin
          walk_refusals[k] <= 2'd0;
        end else if (walk_waited[k] != 2'(WALK_PATIENCE - 1)) begin
          walk_refusals[k] <= walk_waited[k] + 2'd1;
        end
        walk_late[k] <= walk_valid[k] & ~walk_held[k] & (walk_waited[k] >= 2'(WALK_PATIENCE - 1));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar g = 0; g < BANKS; g++) begin : g_bank
    logic [1:0]  writeback_here;
    logic        append_here;
    logic [1:0]  rmw_here;
    logic        reread_here;
    logic [1:0]  walk_here;
    logic        rest_enable;
    logic        rest_write;
    logic [7:0]  rest_address;
    logic        bank_enable;
    logic        bank_write;
    logic [7:0]  bank_address;
    logic [31:0] bank_data;

    assign writeback_here[NEXT]  = writeback_valid[NEXT] & (writeback_bank[NEXT] == 2'(g));
    assign writeback_here[FLAGS] = writeback_valid[FLAGS] & (writeback_bank[FLAGS] == 2'(g));
    assign append_here           = append_can & (append_bank == 2'(g));
    assign rmw_here[NEXT]        = rmw_can[NEXT] & (rmw_bank[NEXT] == 2'(g));
    assign rmw_here[FLAGS]       = rmw_can[FLAGS] & (rmw_bank[FLAGS] == 2'(g));
    assign reread_here           = reread_can & (reread_bank == 2'(g));
    assign walk_here[0]          = walk_can[0] & (walk_bank[0] == 2'(g));
    assign walk_here[1]          = walk_can[1] & (walk_bank[1] == 2'(g));

    assign rest_enable = (|writeback_here) | append_here | (|rmw_here) | reread_here | (|walk_here);
    assign rest_write  = (|writeback_here) | append_here;

    always_comb begin
      if (writeback_here[NEXT]) begin
        rest_address = writeback_row[NEXT];
      end else if (writeback_here[FLAGS]) begin
        rest_address = writeback_row[FLAGS];
      end else if (append_here) begin
        rest_address = append.block[7:0];
      end else if (rmw_here[NEXT]) begin
        rest_address = rmw_row[NEXT];
      end else if (rmw_here[FLAGS]) begin
        rest_address = rmw_row[FLAGS];
      end else if (reread_here) begin
        rest_address = reread_block[7:0];
      end else if (walk_here[0]) begin
        rest_address = walk_block[0][7:0];
      end else begin
        rest_address = walk_block[1][7:0];
      end
    end

    // The pop is the last select before the macro, to keep the pop loop short
    assign bank_enable  = ~init_done | pop_hit[g] | rest_enable;
    assign bank_write   = ~init_done | (~pop_hit[g] & rest_write);
    assign bank_address = ~init_done ? init_row : (pop_hit[g] ? pop_block[7:0] : rest_address);
    assign bank_data    = ~init_done ? chain_word(2'(g), init_row) : (writeback_here[NEXT] ? writeback_word[NEXT] : (writeback_here[FLAGS] ? writeback_word[FLAGS] : {22'd0, append.next}));

    sram_256x32 u_bank (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_data),
      .read_data  (read_data[g]),
      .test_mode  (test_mode)
    );
  end

  // ---------------------------------------------------------------------------
  // Write-back registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= '0;
      flags_done      <= 1'b0;
    end else begin
      writeback_valid <= (writeback_valid & ~writeback_grant) | rmw_go;
      flags_done      <= writeback_grant[FLAGS];
    end
  end

  // The held copies are loaded in every write-back cycle, to keep the pop
  // off their load enables
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      writeback_fresh[k] <= rmw_go[k];
      if (writeback_valid[k]) begin
        writeback_held[k] <= writeback_base[k];
      end
    end
    if (rmw_load[NEXT]) begin
      next_taken <= next_write;
    end
    if (rmw_load[FLAGS]) begin
      flags_taken <= flags;
    end
    if (writeback_valid[FLAGS]) begin
      flags_kept <= flags_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Read responses, straight from the macro outputs
  // ---------------------------------------------------------------------------

  logic [1:0]      pop_bank_read;
  logic [1:0]      reread_bank_read;
  logic [1:0][1:0] walk_bank_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_next_valid        <= 1'b0;
      reread_response_valid <= 1'b0;
      walk_response_valid   <= '0;
    end else begin
      pop_next_valid        <= pop_valid;
      reread_response_valid <= reread_ready;
      walk_response_valid   <= walk_ready;
    end
  end

  always_ff @(posedge clk) begin
    pop_bank_read    <= pop_block[9:8];
    reread_bank_read <= reread_bank;
    walk_bank_read   <= walk_bank;
  end

  assign pop_next         = read_data[pop_bank_read].next;
  assign reread_response  = read_data[reread_bank_read];
  assign walk_response[0] = read_data[walk_bank_read[0]];
  assign walk_response[1] = read_data[walk_bank_read[1]];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset) begin
      if (pop_valid) begin
        assert (init_done);
        assert (!(append_valid && pop_block == append.block))
          else $error("link_store: pop of block %0d before its append", pop_block);
      end
      for (int k = 0; k < 2; k++) begin
        if (pop_valid && writeback_valid[k]) begin
          assert (pop_block != {writeback_bank[k], writeback_row[k]})
            else $error("link_store: pop of block %0d with a write-back pending", pop_block);
        end
        if (append_ready && writeback_valid[k]) begin
          assert (append.block != {writeback_bank[k], writeback_row[k]});
        end
        for (int m = 0; m < 2; m++) begin
          if (rmw_go[k] && writeback_valid[m]) begin
            assert ({rmw_bank[k], rmw_row[k]} != {writeback_bank[m], writeback_row[m]})
              else $error("link_store: read-modify-write of block %0d would lose an update", {rmw_bank[k], rmw_row[k]});
          end
        end
      end
      if (rmw_go[NEXT] && rmw_go[FLAGS]) begin
        assert (rmw_bank[NEXT] != rmw_bank[FLAGS]);
      end
    end
  end

endmodule
