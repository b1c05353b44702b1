// Unit testbench of one bin slice against a list model of the tile test.
`timescale 1ns / 1ps

module hnb_slice_unit_tb;
  import hnb_pkg::*;

  parameter int LANES = 8;

  // RUN SETTINGS
  string test_name;
  int    seed;
  int    phase_arg;
  int    descriptors;
  int    pop_percent;
  int    grant_percent;
  int    pool_blocks;
  int    region_tiles;                           // width of the region that bounds land in, half as high
  int    max_box;                                // largest box side in pixels
  int    frames;
  int    group;                                  // descriptors a tile in one-tile runs, 0 for random bounds
  int    gap_percent;                            // idle cycles on the descriptor link
  int    rows = 32;                              // slice tiles, as variables so loops stay loops
  int    columns = 64;

  // DUT PORTS
  logic                    core_clk = 1'b0;
  logic                    core_rst_n = 1'b0;
  logic [1:0]              slice_phase;
  logic                    desc_valid = 1'b0;
  logic [DESC_W-1:0]       desc_data = '0;
  logic                    desc_credit;
  logic [BLOCK_ADDR_W-1:0] cfg_list_base = '0;
  logic [BLOCK_ADDR_W-1:0] cfg_tail_base = '0;
  logic                    cfg_epoch = 1'b0;
  logic                    alloc_valid = 1'b0;
  logic [BLOCK_ADDR_W-1:0] alloc_addr = '0;
  logic                    alloc_empty = 1'b0;
  logic                    alloc_epoch = 1'b0;
  logic                    alloc_credit;
  logic                    flush_valid;
  logic [BEAT_ADDR_W-1:0]  flush_addr;
  logic [BEAT_W-1:0]       flush_data;
  logic [31:0]             flush_strb;
  logic                    flush_last;
  logic                    flush_eof;
  logic                    flush_credit = 1'b0;
  logic [3:0]              stat_appends;
  logic [3:0]              stat_drops;
  logic                    stat_idle;
  logic                    bist_en = 1'b0;
  logic                    bist_we = 1'b0;
  logic                    bist_re = 1'b0;
  logic [7:0]              bist_addr = '0;
  logic                    bist_wdata = 1'b0;
  logic                    bist_clear = 1'b0;
  logic [15:0]             bist_fail;
  logic [11:0]             scan_out;

  always #0.476 core_clk = ~core_clk;

  hnb_slice #(.LANES(LANES)) dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .slice_phase (slice_phase),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_credit (desc_credit),
    .cfg_list_base(cfg_list_base),
    .cfg_tail_base(cfg_tail_base),
    .cfg_epoch   (cfg_epoch),
    .alloc_valid (alloc_valid),
    .alloc_addr  (alloc_addr),
    .alloc_empty (alloc_empty),
    .alloc_epoch (alloc_epoch),
    .alloc_credit(alloc_credit),
    .flush_valid (flush_valid),
    .flush_addr  (flush_addr),
    .flush_data  (flush_data),
    .flush_strb  (flush_strb),
    .flush_last  (flush_last),
    .flush_eof   (flush_eof),
    .flush_credit(flush_credit),
    .stat_appends(stat_appends),
    .stat_drops  (stat_drops),
    .stat_idle   (stat_idle),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .scan_in     (12'd0),
    .scan_out    (scan_out)
  );

  // MODEL STATE
  logic [32:0]  expected [2048][$];               // payloads of each slice tile, in order
  logic [31:0]  memory [int unsigned];            // L2 words by address / 4
  int           errors = 0;
  longint       appends_seen = 0;
  longint       drops_seen = 0;
  longint       beats_seen = 0;
  longint       entries_seen = 0;
  longint       cycle = 0;
  bit           eof_seen = 1'b0;
  int           pool_next;
  int           pool_limit;
  int           desc_credits = DESC_CREDITS;
  int           alloc_credits = GRANT_CREDITS;
  int           flush_queue = 0;
  bit           granting = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle % 2000 == 0 && $test$plusargs("progress")) begin
      $display("cycle %0d credits %0d pop %0d hold %0d head %0d room %b init %b", cycle, desc_credits,
               dut.desc_pop, dut.hold, dut.head_valid, dut.lane_room, dut.lane_init);
      $fflush;
    end
  end

  // TILE TEST OF THE INTERFACE DESCRIPTION
  function automatic bit tile_hit(input int tx, input int ty, input int b [8]);
    int s0;
    int d0;
    s0 = 32 * tx + 32 * ty;
    d0 = 32 * tx - 32 * ty;
    return 32 * tx <= b[1] && 32 * tx + 31 >= b[0] && 32 * ty <= b[3] && 32 * ty + 31 >= b[2] &&
           s0 <= b[5] && s0 + 62 >= b[4] && d0 - 31 <= b[7] && d0 + 31 >= b[6];
  endfunction

  function automatic logic [DESC_W-1:0] make_desc(input int b [8], input logic [32:0] payload, input bit eof);
    logic [DESC_W-1:0] d;
    d = '0;
    for (int f = 0; f < 8; f++)
      d[18*f +: 18] = 18'(b[f]);
    d[D_ID +: 24] = payload[23:0];
    d[D_DEPTH +: 3] = payload[26:24];
    d[D_PATH +: 6] = payload[32:27];
    d[D_EOF] = eof;
    return d;
  endfunction

  // DESCRIPTOR LINK
  always @(posedge core_clk)
    if (desc_credit)
      desc_credits++;

  task automatic send_desc(input logic [DESC_W-1:0] d);
    while (desc_credits == 0 || ($urandom % 100) >= 100 - gap_percent) begin
      desc_valid = 1'b0;
      @(posedge core_clk) #0.2;
    end
    desc_credits--;
    desc_valid = 1'b1;
    desc_data = d;
    @(posedge core_clk) #0.2;
    desc_valid = 1'b0;
  endtask

  task automatic random_bound(output int b [8]);
    int x0;
    int y0;
    int w;
    int h;
    int shrink_s;
    int shrink_d;
    x0 = int'($urandom % (32 * region_tiles));
    y0 = int'($urandom % (16 * region_tiles));
    w = int'($urandom % max_box);
    h = int'($urandom % max_box);
    if ($urandom % 50 == 0) begin
      x0 = x0 - 200;
      y0 = y0 - 100;
    end
    b[0] = x0;
    b[1] = x0 + w;
    b[2] = y0;
    b[3] = y0 + h;
    shrink_s = int'($urandom % (w / 2 + h / 2 + 1));
    shrink_d = int'($urandom % (w / 2 + h / 2 + 1));
    b[4] = b[0] + b[2] + (($urandom % 2 == 0) ? shrink_s : 0);
    b[5] = b[1] + b[3] - (($urandom % 2 == 0) ? shrink_s : 0);
    b[6] = b[0] - b[3] + (($urandom % 2 == 0) ? shrink_d : 0);
    b[7] = b[1] - b[2] - (($urandom % 2 == 0) ? shrink_d : 0);
  endtask

  // A small box inside one tile of this slice. Group g takes slice tile column g mod 64 and row g / 64, so
  // successive groups go to successive lanes, as successive depth-6 patches do in the chip's deep run.
  task automatic tile_bound(input int g, output int b [8]);
    int tx;
    int ty;
    tx = 2 * (g % columns) + phase_arg % 2;
    ty = 2 * ((g / columns) % rows) + phase_arg / 2;
    b[0] = 32 * tx + 4 + int'($urandom % 8);
    b[1] = b[0] + 4 + int'($urandom % 12);
    b[2] = 32 * ty + 4 + int'($urandom % 8);
    b[3] = b[2] + 4 + int'($urandom % 12);
    b[4] = b[0] + b[2];
    b[5] = b[1] + b[3];
    b[6] = b[0] - b[3];
    b[7] = b[1] - b[2];
  endtask

  // ALLOCATOR
  // Inputs change 0.2 ns after the rising edge, as if from registers.
  always @(posedge core_clk)
    if (alloc_credit)
      alloc_credits++;

  always @(posedge core_clk) #0.2 begin
    alloc_valid = 1'b0;
    if (granting && alloc_credits > 0 && ($urandom % 100) < grant_percent) begin
      alloc_credits--;
      alloc_valid = 1'b1;
      alloc_epoch = cfg_epoch;
      if (pool_next < pool_limit) begin
        alloc_addr = BLOCK_ADDR_W'(pool_next);
        alloc_empty = 1'b0;
        pool_next = pool_next + 1;
      end else begin
        alloc_addr = '0;
        alloc_empty = 1'b1;
      end
    end
  end

  // FLUSH LINK
  bit                     second_due = 1'b0;
  logic [BEAT_ADDR_W-1:0] second_addr;

  always @(posedge core_clk) #0.2 begin
    flush_credit = 1'b0;
    if (flush_queue > 0 && ($urandom % 100) < pop_percent) begin
      flush_queue--;
      flush_credit = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (flush_valid) begin
      flush_queue = flush_queue + 1;
      if (flush_queue > FLUSH_CREDITS)
        fail("flush queue overflow");
      if (second_due && (flush_eof || flush_addr != second_addr))
        fail($sformatf("second beat missing or at %h", flush_addr));
      if (flush_eof) begin
        if (flush_strb != '0)
          fail("marker with strobes");
        if (eof_seen)
          fail("second marker");
        eof_seen = 1'b1;
        second_due = 1'b0;
      end else begin
        beats_seen++;
        if (!second_due && !flush_last) begin
          if (flush_addr[0])
            fail("two-beat burst starts in the upper half");
          second_due = 1'b1;
          second_addr = flush_addr + 1'b1;
        end else begin
          if (!flush_last)
            fail("burst longer than two beats");
          second_due = 1'b0;
        end
        for (int w = 0; w < 8; w++) begin
          if (flush_strb[4*w +: 4] == 4'hf) begin
            int unsigned key;
            key = {flush_addr, 3'(w)};
            if (memory.exists(key))
              fail($sformatf("word %h written twice", key * 4));
            memory[key] = flush_data[32*w +: 32];
          end else if (flush_strb[4*w +: 4] != 4'h0) begin
            fail("strobe not of whole words");
          end
        end
      end
    end else if (second_due) begin
      fail("beats of a burst not adjacent");
      second_due = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    appends_seen += longint'(stat_appends);
    drops_seen += longint'(stat_drops);
  end

  // TRACE
  always @(posedge core_clk) #0.2
    if ($test$plusargs("trace") && cycle > 40 && cycle < 50)
      $display("%0d pin v%0d id %h | q v%0d id %h | conv v%0d id %h | write %0d e0 %h qx %h cs %0d count %0d credits %0d", cycle, desc_valid, desc_data[D_ID +: 24],
               dut.desc_valid_q, dut.desc_data_q[D_ID +: 24], dut.u_input.conv_valid, dut.u_input.conv_q.payload[23:0],
               dut.u_input.write_ptr, dut.u_input.g_entry[0].stored.payload[23:0], dut.desc_data_q[53:0], dut.u_input.conv_q.s_high, dut.u_input.count, desc_credits);

  always @(posedge core_clk) #0.2
    if ($test$plusargs("trace") && cycle >= 289 && cycle < 293)
      $display("%0d lane2 state %0d count %0d cx %0d-%0d cy %0d-%0d u %0d-%0d v %0d-%0d walk %0d,%0d st %0d hit %0d step %0d", cycle, dut.g_lane[2].u_lane.state, dut.g_lane[2].u_lane.queue_count, dut.g_lane[2].u_lane.head.cx0, dut.g_lane[2].u_lane.head.cx1, dut.g_lane[2].u_lane.head.cy0, dut.g_lane[2].u_lane.head.cy1, dut.g_lane[2].u_lane.head.u_low, dut.g_lane[2].u_lane.head.u_high, dut.g_lane[2].u_lane.head.v_low, dut.g_lane[2].u_lane.head.v_high, dut.g_lane[2].u_lane.walk_cx, dut.g_lane[2].u_lane.walk_cy,
               dut.g_lane[2].u_lane.walk_started,
               dut.g_lane[2].u_lane.tile_hit, dut.g_lane[2].u_lane.walk_step);

  always @(posedge core_clk)
    if ($test$plusargs("trace") && dut.desc_pop)
      $display("%0d pop id %h count %0d read %0d conv %0d", cycle, dut.head.payload[23:0], dut.u_input.count,
               dut.u_input.read_ptr, dut.u_input.conv_valid);

  for (genvar l = 0; l < LANES; l++) begin : g_trace
    always @(posedge core_clk) begin
      if ($test$plusargs("trace")) begin
        if (dut.g_lane[l].u_lane.a_append || dut.g_lane[l].u_lane.a_drop)
          $display("%0d lane %0d append tile %h slot %0d count %0d id %h drop %0d move %0d", cycle, l,
                   dut.g_lane[l].u_lane.a_tile, dut.g_lane[l].u_lane.a_slot, dut.g_lane[l].u_lane.a_count,
                   dut.g_lane[l].u_lane.a_payload[23:0], dut.g_lane[l].u_lane.a_drop, dut.g_lane[l].u_lane.move);
        if (dut.g_lane[l].u_lane.miss_read)
          $display("%0d lane %0d miss tile %h", cycle, l, dut.g_lane[l].u_lane.a_tile);
        if (dut.g_lane[l].u_lane.evict)
          $display("%0d lane %0d evict %b tile %h addr %h count %0d install %0d empty %0d", cycle, l,
                   dut.g_lane[l].u_lane.victim, dut.g_lane[l].u_lane.v_tile, dut.g_lane[l].u_lane.v_addr,
                   dut.g_lane[l].u_lane.v_count, dut.g_lane[l].u_lane.v_install, dut.g_lane[l].u_lane.v_empty);
        if (dut.g_lane[l].u_lane.install)
          $display("%0d lane %0d install slot %b word %h", cycle, l, dut.g_lane[l].u_lane.miss_slot,
                   dut.g_lane[l].u_lane.miss_word);
        if (dut.g_lane[l].u_lane.next_load)
          $display("%0d lane %0d read-out pick %b", cycle, l, dut.g_lane[l].u_lane.read_pick);
        if (dut.g_lane[l].u_lane.read_start)
          $display("%0d lane %0d read-out start slot %0d pos %0d last %0d block %h", cycle, l,
                   dut.g_lane[l].u_lane.next_slot, dut.g_lane[l].u_lane.next_pos, dut.g_lane[l].u_lane.next_last,
                   dut.g_lane[l].u_lane.next_block);
        if (dut.g_lane[l].u_lane.walk_step && dut.g_lane[l].u_lane.tile_hit)
          $display("%0d t=%0t lane %0d hit tile %0d,%0d id %h", cycle, $realtime, l, dut.g_lane[l].u_lane.cur_cx,
                   dut.g_lane[l].u_lane.cur_cy, dut.g_lane[l].u_lane.head.payload[23:0]);
      end
    end
  end

  // LANE STALL COUNTS
  longint starved [LANES];
  longint walk_blocked [LANES];
  longint miss_stall [LANES];
  longint fill_stall [LANES];
  longint slot_wait [LANES];
  longint walk_steps [LANES];
  longint pop_blocked = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_stats
    always @(posedge core_clk) begin
      if (dut.g_lane[l].u_lane.run && !dut.g_lane[l].u_lane.head_valid)
        starved[l]++;
      if (dut.g_lane[l].u_lane.walk_step)
        walk_steps[l]++;
      if (dut.g_lane[l].u_lane.run && dut.g_lane[l].u_lane.head_valid && !dut.g_lane[l].u_lane.head.eof &&
          !dut.g_lane[l].u_lane.walk_step)
        walk_blocked[l]++;
      if (dut.g_lane[l].u_lane.a_valid && !dut.g_lane[l].u_lane.a_hit)
        miss_stall[l]++;
      if (dut.g_lane[l].u_lane.a_valid && dut.g_lane[l].u_lane.a_hit && !dut.g_lane[l].u_lane.a_free)
        fill_stall[l]++;
      if (dut.g_lane[l].u_lane.want_slot)
        slot_wait[l]++;
    end
  end

  always @(posedge core_clk)
    if (dut.head_valid && !dut.hold && (dut.lane_room | ~dut.head_lanes) != '1)
      pop_blocked++;

  // INPUT POP SPAN
  longint first_pop = -1;
  longint last_pop = -1;
  longint pops = 0;

  always @(posedge core_clk)
    if (dut.desc_pop) begin
      if (first_pop < 0)
        first_pop = cycle;
      last_pop = cycle;
      pops++;
    end

  task automatic print_stalls();
    for (int l = 0; l < LANES; l++)
      $display("lane %0d: %0d steps, %0d starved, %0d walk blocked, %0d miss, %0d fill wait, %0d slot wait", l,
               walk_steps[l], starved[l], walk_blocked[l], miss_stall[l], fill_stall[l], slot_wait[l]);
    $display("input pops blocked by a full lane queue: %0d", pop_blocked);
  endtask

  // CHECK OF ONE FRAME
  function automatic logic [63:0] read_entry(input int unsigned block, input int pos, output bit present);
    int unsigned key;
    key = (block * 64 + 8 * pos) / 4;
    present = memory.exists(key) && memory.exists(key + 1);
    if (!present)
      return '0;
    return {memory[key + 1], memory[key]};
  endfunction

  task automatic check_frame(input int list_base, input int tail_base);
    int p0;
    int p1;
    longint listed;
    longint missing;
    int tail_words;
    p0 = phase_arg % 2;
    p1 = phase_arg / 2;
    listed = 0;
    missing = 0;
    tail_words = 0;
    for (int ly = 0; ly < rows; ly++) begin
      for (int lx = 0; lx < columns; lx++) begin
        int tx;
        int ty;
        int unsigned block;
        int count;
        int n;
        bit closed;
        int unsigned tail_key;
        logic [31:0] tail_word;
        tx = 2 * lx + p0;
        ty = 2 * ly + p1;
        block = list_base + 128 * ty + tx;
        n = expected[lx + 64 * ly].size();
        count = 0;
        closed = 1'b0;
        for (int i = 0; i < n; i++) begin
          bit present;
          logic [63:0] e;
          e = read_entry(block, count, present);
          if (!present) begin
            fail($sformatf("tile %0d,%0d entry %0d missing in block %h", tx, ty, i, block));
            break;
          end
          listed++;
          if (e[32:0] != expected[lx + 64 * ly][i])
            fail($sformatf("tile %0d,%0d entry %0d is %h, expected %h", tx, ty, i, e[32:0],
                           expected[lx + 64 * ly][i]));
          if (e[37:33] != '0 || (count != 7 && e[63:38] != '0))
            fail($sformatf("tile %0d,%0d entry %0d has stray bits %h", tx, ty, i, e));
          count++;
          if (count == 8) begin
            if (e[63:38] == '0) begin
              closed = 1'b1;
              missing += n - i - 1;
              break;
            end
            block = int'(e[63:38]);
            count = 0;
          end
        end
        tail_key = (tail_base * 64 + 1024 * (8 * (p0 + 2 * p1) + (lx % 4) + 4 * (ly % 2)) +
                    4 * ((lx / 4) + 16 * (ly / 2))) / 4;
        if (!memory.exists(tail_key)) begin
          fail($sformatf("tail of tile %0d,%0d not written", tx, ty));
        end else begin
          tail_words++;
          tail_word = memory[tail_key];
          if (tail_word != {26'(block), 2'b00, closed ? 4'd8 : 4'(count)})
            fail($sformatf("tail of tile %0d,%0d is %h, expected %h", tx, ty, tail_word,
                           {26'(block), 2'b00, closed ? 4'd8 : 4'(count)}));
        end
      end
    end
    entries_seen = 0;
    foreach (memory[key])
      entries_seen++;
    if (entries_seen != 2 * listed + tail_words)
      fail($sformatf("%0d words written, %0d listed entries and %0d tails", entries_seen, listed, tail_words));
    if (appends_seen != listed)
      fail($sformatf("stat_appends counted %0d, lists hold %0d", appends_seen, listed));
    if (drops_seen != missing)
      fail($sformatf("stat_drops counted %0d, lists miss %0d", drops_seen, missing));
    $display("frame: %0d entries listed, %0d dropped, %0d beats, %0d pool blocks used", listed, missing,
             beats_seen, pool_next - 4096 * 64);
  endtask

  // MBIST
  task automatic bist_pass(input bit write, input bit value);
    for (int a = 0; a < 256; a++) begin
      bist_we = write;
      bist_re = !write;
      bist_addr = 8'(a);
      bist_wdata = value;
      @(posedge core_clk) #0.2;
    end
    bist_we = 1'b0;
    bist_re = 1'b0;
  endtask

  task automatic bist_run(input logic [15:0] expected);
    bist_clear = 1'b1;
    @(posedge core_clk) #0.2;
    bist_clear = 1'b0;
    bist_pass(1'b1, 1'b0);
    bist_pass(1'b0, 1'b0);
    bist_pass(1'b1, 1'b1);
    bist_pass(1'b0, 1'b1);
    repeat (16) @(posedge core_clk) #0.2;
    if (bist_fail != expected)
      fail($sformatf("bist_fail %h, expected %h", bist_fail, expected));
    else
      $display("mbist: fail bits %h as expected", bist_fail);
  endtask

  // STIMULUS
  initial begin
    int list_base;
    int tail_base;
    int b [8];
    longint start_cycle;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "dense";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("phase=%d", phase_arg))
      phase_arg = 1;
    if (!$value$plusargs("frames=%d", frames))
      frames = 2;
    void'($urandom(seed));
    slice_phase = 2'(phase_arg);
    descriptors = 3000;
    group = 0;
    gap_percent = 10;
    pop_percent = 100;
    grant_percent = 60;
    pool_blocks = 1 << 20;
    region_tiles = 16;
    max_box = 96;
    if (test_name == "wide") begin
      region_tiles = 128;
      max_box = 64;
      descriptors = 6000;
    end else if (test_name == "stalls") begin
      pop_percent = 15;
      grant_percent = 20;
    end else if (test_name == "exhaust") begin
      pool_blocks = 40;
    end else if (test_name == "rate") begin
      region_tiles = 8;
      max_box = 128;
      descriptors = 4000;
    end else if (test_name == "lowlocal") begin
      region_tiles = 40;
      max_box = 128;
      descriptors = 4000;
    end else if (test_name == "newtile") begin
      descriptors = 4096;
      group = 16;
      gap_percent = 0;
      grant_percent = 100;
    end

    void'($value$plusargs("descriptors=%d", descriptors));
    void'($value$plusargs("region=%d", region_tiles));
    void'($value$plusargs("pop=%d", pop_percent));
    void'($value$plusargs("grant=%d", grant_percent));
    void'($value$plusargs("pool=%d", pool_blocks));
    void'($value$plusargs("box=%d", max_box));
    void'($value$plusargs("group=%d", group));
    void'($value$plusargs("gap=%d", gap_percent));
    repeat (20) @(posedge core_clk) #0.2;
    $display("reset released at cycle %0d", cycle);
    $fflush;
    core_rst_n = 1'b1;
    repeat (10) @(posedge core_clk) #0.2;

    if (test_name == "mbist") begin
      bist_en = 1'b1;
      @(posedge core_clk) #0.2;
      bist_run('0);
      hnb_fault_pkg::fault_inst = "g_lane[3].u_lane.u_tail";
      hnb_fault_pkg::fault_bit = 5;
      hnb_fault_pkg::fault_value = 1'b0;
      hnb_fault_pkg::fault_on = 1'b1;
      bist_run(LANES == 8 ? 16'h0080 : 16'h0080);
      hnb_fault_pkg::fault_inst = "g_lane[2].u_lane.u_cache";
      hnb_fault_pkg::fault_value = 1'b1;
      bist_run(16'h0010);
      if (LANES == 4) begin
        hnb_fault_pkg::fault_inst = "g_lane[1].u_lane.g_tail_odd.u_tail";
        bist_run(16'h0200);
      end
      hnb_fault_pkg::fault_on = 1'b0;
      bist_en = 1'b0;
      frames = 0;
    end

    for (int frame = 0; frame < frames; frame++) begin
      list_base = 1024 + 16384 * frame;
      tail_base = list_base + 8192;
      foreach (expected[t])
        expected[t].delete();
      memory.delete();
      appends_seen = 0;
      drops_seen = 0;
      beats_seen = 0;
      eof_seen = 1'b0;
      first_pop = -1;
      pops = 0;
      @(posedge core_clk) #0.2;
      cfg_list_base = BLOCK_ADDR_W'(list_base);
      cfg_tail_base = BLOCK_ADDR_W'(tail_base);
      @(posedge core_clk) #0.2;
      pool_next = 4096 * 64;
      pool_limit = pool_next + pool_blocks;
      cfg_epoch = !cfg_epoch;
      granting = 1'b1;
      start_cycle = cycle;
      repeat (4) @(posedge core_clk) #0.2;

      for (int n = 0; n < descriptors; n++) begin
        logic [32:0] payload;
        if (group > 0)
          tile_bound(n / group, b);
        else
          random_bound(b);
        payload = {6'($urandom), 3'($urandom), 24'(n + 65536 * frame)};
        for (int ly = 0; ly < rows && !$test$plusargs("nomodel"); ly++)
          for (int lx = 0; lx < columns; lx++)
            if (tile_hit(2 * lx + phase_arg % 2, 2 * ly + phase_arg / 2, b))
              expected[lx + 64 * ly].push_back(payload);
        if ($test$plusargs("trace"))
          $display("desc id %h bound %p", payload[23:0], b);
        send_desc(make_desc(b, payload, 1'b0));
      end
      $display("rate: %0d entries and %0d beats in %0d cycles of descriptors", appends_seen, beats_seen,
               cycle - start_cycle);
      while (pops < descriptors && cycle - start_cycle < 400000)
        @(posedge core_clk) #0.2;
      $display("input: %0d pops from cycle %0d to %0d", pops, first_pop, last_pop);
      // A lane that misses on each new tile loses two cycles there, which gave 4,608 cycles for this case's 4,096
      // descriptors. One cycle in four new tiles is allowed for the moves and grants around them.
      if (test_name == "newtile" && last_pop - first_pop + 1 > descriptors + descriptors / group / 4)
        fail($sformatf("%0d descriptors took %0d cycles at the input", descriptors, last_pop - first_pop + 1));
      // Each lane takes more tiles a frame than it has slots, and every tile keeps an empty slot once its second
      // block fills. The lane gives those up early, so no append waits for a free slot.
      for (int l = 0; l < LANES; l++)
        if (test_name == "newtile" && slot_wait[l] != 0)
          fail($sformatf("lane %0d: appends waited %0d cycles for a free slot", l, slot_wait[l]));
      if ($test$plusargs("stalls"))
        print_stalls();
      b = '{131071, -131072, 131071, -131072, 131071, -131072, 131071, -131072};
      send_desc(make_desc(b, '0, 1'b1));

      while (!eof_seen && cycle - start_cycle < 400000)
        @(posedge core_clk) #0.2;
      repeat (20) @(posedge core_clk) #0.2;
      if (!eof_seen)
        fail("no frame-end marker");
      $display("frame %0d of test %s: %0d cycles for %0d descriptors", frame, test_name, cycle - start_cycle,
               descriptors);
      check_frame(list_base, tail_base);
      if (!stat_idle)
        fail("slice not idle after the frame");
      // Grants of the old epoch stay queued into the next frame start, where they must be dropped.
      repeat (50) @(posedge core_clk) #0.2;
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
