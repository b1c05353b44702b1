// Lane 1 beside its mutated copy, BIST off. Each copy keeps its own word of the tail macro at one address that
// the model checker picks, and reads of other addresses return a word from the miter's inputs to both copies.
module lane_miter
  import hnb_pkg::*;
  import hnb_slice_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_in,
  input  logic [1:0]              phase,
  input  logic [BLOCK_ADDR_W-1:0] list_base,
  input  logic [BLOCK_ADDR_W-1:0] tail_base,
  input  logic                    frame_start,
  input  logic                    desc_push,
  input  slice_desc_t             desc,
  input  logic                    spare_push,
  input  logic [BLOCK_ADDR_W-1:0] spare_addr,
  input  logic                    spare_empty,
  input  logic                    block_taken,
  input  logic [7:0]              track_in,
  input  logic [31:0]             tail_rd,
  input  logic [63:0]             cache_rd,
  output logic                    bad,
  output logic [18:0]             lemma_bad,
  // The proof's own step makes this input a net, driven from the registers' next values.
  input  logic                    next_differs
);

  localparam int MITER_LANE = 1;

  // START
  // The reset holds for the first 16 cycles, longer than any pipeline of the lane.
  logic [4:0] start_count = '0;
  logic       rst_n;

  always_ff @(posedge clk)
    if (start_count != 5'd16)
      start_count <= start_count + 1'b1;

  assign rst_n = rst_in && start_count == 5'd16;

  // TRACKED ADDRESS
  // The address is taken from the input in the first cycle, while the reset keeps the tail port idle, and held.
  logic [7:0] track;

  always_ff @(posedge clk)
    if (start_count == 5'd0)
      track <= track_in;

  // COPIES
  `define LANE_OUTPUTS(P) \
    logic                    P``_desc_room; \
    logic                    P``_spare_need; \
    logic                    P``_block_ready; \
    logic [BLOCK_ADDR_W-1:0] P``_block_addr; \
    logic                    P``_block_low; \
    logic                    P``_block_high; \
    logic [2*BEAT_W-1:0]     P``_block_data; \
    logic [7:0]              P``_block_strb; \
    logic                    P``_in_init; \
    logic                    P``_done; \
    logic                    P``_idle; \
    logic                    P``_append; \
    logic                    P``_drop; \
    logic [1:0]              P``_bist_fail;

  `define LANE_PORTS(P) \
    .clk, .rst_n, .scan_en(1'b0), .phase, .list_base, .tail_base, .frame_start, .desc_push, .desc, \
    .desc_room(P``_desc_room), .spare_push, .spare_addr, .spare_empty, .spare_need(P``_spare_need), \
    .block_ready(P``_block_ready), .block_addr(P``_block_addr), .block_low(P``_block_low), \
    .block_high(P``_block_high), .block_data(P``_block_data), .block_strb(P``_block_strb), .block_taken, \
    .in_init(P``_in_init), .done(P``_done), .idle(P``_idle), .append(P``_append), .drop(P``_drop), \
    .bist_en(1'b0), .bist_we(1'b0), .bist_re(1'b0), .bist_addr(8'd0), .bist_wdata(1'b0), .bist_clear(1'b0), \
    .bist_fail(P``_bist_fail)

  // The tail macro's write pins are left out: the copies may write different words, and what a later read
  // returns is held in each copy's own word and read register.
  `define LANE_SEEN(P) \
    {P``_desc_room, P``_spare_need, P``_block_ready, P``_block_addr, P``_block_low, P``_block_high, P``_block_data, \
     P``_block_strb, P``_in_init, P``_done, P``_idle, P``_append, P``_drop, P``_bist_fail, \
     u_``P.u_tail.g_256x32.u_mem.ce_in, u_``P.u_tail.g_256x32.u_mem.addr_in, \
     u_``P.u_cache.u_mem.ren_in, u_``P.u_cache.u_mem.raddr_in, \
     u_``P.u_cache.u_mem.wen_in, u_``P.u_cache.u_mem.waddr_in, u_``P.u_cache.u_mem.wdata_in, \
     u_``P.u_cache.u_mem.wmask_in}

  `LANE_OUTPUTS(gold)
  `LANE_OUTPUTS(mut)

  hnb_lane #(.LANES(8), .LANE(MITER_LANE)) u_gold (`LANE_PORTS(gold));
  hnb_lane_mutant #(.LANES(8), .LANE(MITER_LANE)) u_mut (`LANE_PORTS(mut));

  assign bad = (start_count == 5'd16 && `LANE_SEEN(gold) != `LANE_SEEN(mut)) || next_differs;
  // LEMMAS
  // Facts of the two copies that the model checker proves along with the claim, each on a bit of its own. They
  // hold in every cycle, the first reset's included.
  // 0: where the copies' read registers differ, no step takes the word this cycle (a write also reads).
  // 1: the copies' command write bits differ on a command due only if it is a table command, which the copy
  //    writes and the original reads.
  // 2: where the tracked words differ, no access to the tracked address is due before a write to it: the lane is
  //    idle, done, initialising up to that address, in its table step past it, or in its first run cycle with the
  //    initialisation's last write due there.
  // 3: outside the run and drain steps, no lookup, append or miss is in flight.
  // 4: from the start to the end of the first reset, the lane is idle with no command or append due, and the
  //    copies' tracked words and read registers agree.
  // 5: the idle and done steps have no command due and no table burst.
  // 6: from the start of a frame to its initialisation's end, and in the table and done steps, every slot is free
  //    and no eviction is due.
  // 7: a table command reads in the original and writes in the copy.
  // 8: before the table step, the table has not started, and no table command or word is due.
  // 9: a command due selects the one tail macro, and a table command due is the one before the table's position,
  //    which counts words of the burst only while it runs and stops at 256.
  // 10: while the lane initialises, the command due writes the word before the count, and none is due at count 0.
  // 11: the slots that the read-out holds are being read, they differ, and its next choice holds one slot at most.
  // 12: the block buffer takes tail words only in the table and done steps, with no cache word landing.
  // 13: the slot that a miss installs into is one free slot, and the free slot chosen ahead is one slot at most.
  // 14: the append stage's match holds filling slots only.
  // 15: the append stage's match is one slot at most, and that slot holds the append stage's tile.
  // 16: no two filling slots hold one tile.
  // 17: a miss in the append stage has no filling slot of its tile.
  // 18: a miss in flight has a valid append stage with no match, and no early install is taken beside it.
  logic [31:0] word_gold;
  logic [31:0] word_mut;
  logic        words_differ;
  logic [8:0]  table_next;
  logic        write_due;
  logic [18:0] lemma_fail;
  logic        two_tiles;
  logic        a_tile_held;
  logic [8:0]  table_pos;
  logic        all_free;
  logic        in_reset;
  logic        was_init;                           // the lane initialised in the cycle before

  always_comb begin
    two_tiles = 1'b0;
    a_tile_held = 1'b0;
    for (int p = 0; p < 16; p++) begin
      if (u_gold.fill_slots[p] && u_gold.tag_tile[p] == u_gold.a_tile)
        a_tile_held = 1'b1;
      for (int q = p + 1; q < 16; q++)
        if (u_gold.fill_slots[p] && u_gold.fill_slots[q] && u_gold.tag_tile[p] == u_gold.tag_tile[q])
          two_tiles = 1'b1;
    end
  end

  always_ff @(posedge clk)
    was_init <= u_gold.state == 3'd1;

  assign word_gold = u_gold.u_tail.g_256x32.u_mem.word;
  assign word_mut = u_mut.u_tail.g_256x32.u_mem.word;
  assign words_differ = word_gold != word_mut;
  // The next table address that is not yet read: the command due now, or else the table's own position.
  assign table_next = (u_gold.tcmd_valid && u_gold.tcmd_table) ? {1'b0, u_gold.tcmd_addr} :
                      u_gold.table_started ? 9'd256 :
                      {1'b0, u_gold.table_block[3:0], u_gold.table_active ? u_gold.table_word : 4'd0};
  assign write_due = u_gold.tcmd_valid && u_gold.tcmd_write && u_gold.tcmd_addr == track;

  assign lemma_fail[0] = u_gold.u_tail.g_256x32.u_mem.read_q != u_mut.u_tail.g_256x32.u_mem.read_q &&
                         (u_gold.table_land || u_gold.install || u_gold.fetch_valid);
  assign lemma_fail[1] = u_gold.tcmd_valid && u_gold.tcmd_write != u_mut.tcmd_write &&
                         !(u_gold.tcmd_table && u_mut.tcmd_write);
  assign lemma_fail[2] = words_differ &&
                         !(u_gold.state == 3'd0 || u_gold.state == 3'd7 ||
                           (u_gold.state == 3'd1 && (u_gold.tcmd_valid ? u_gold.tcmd_addr : u_gold.init_count) <= track) ||
                           (u_gold.state == 3'd6 && table_next > {1'b0, track}) ||
                           (u_gold.state == 3'd2 && was_init && write_due && !u_gold.tcmd_table && track == 8'd255));
  assign lemma_fail[3] = !(u_gold.state == 3'd2 || u_gold.state == 3'd3) &&
                         (u_gold.a_valid || u_gold.l_valid || u_gold.miss_wait || u_gold.fetch_valid);
  assign in_reset = start_count != 5'd16;
  assign lemma_fail[4] = in_reset && (u_gold.state != 3'd0 || u_gold.tcmd_valid || words_differ || u_gold.a_valid ||
                                      u_gold.evict_q || u_gold.table_active ||
                                      u_gold.u_tail.g_256x32.u_mem.read_q != u_mut.u_tail.g_256x32.u_mem.read_q);
  assign all_free = u_gold.free_slots == '1;
  assign lemma_fail[5] = (u_gold.state == 3'd0 || u_gold.state == 3'd7) && (u_gold.tcmd_valid || u_gold.table_active);
  assign lemma_fail[6] = (u_gold.state == 3'd0 || u_gold.state == 3'd1 || u_gold.state == 3'd6 || u_gold.state == 3'd7) &&
                         (!all_free || u_gold.evict_q);
  assign lemma_fail[7] = u_gold.tcmd_table && (u_gold.tcmd_write || !u_mut.tcmd_write);
  assign lemma_fail[8] = u_gold.state != 3'd6 && u_gold.state != 3'd7 &&
                         (u_gold.table_active || u_gold.table_block != '0 || (u_gold.tcmd_valid && u_gold.tcmd_table) ||
                          u_gold.table_land);
  assign table_pos = {u_gold.table_block[4:0], 4'd0} + {5'd0, u_gold.table_word};
  assign lemma_fail[9] = (u_gold.tcmd_valid && u_gold.tcmd_select != 1'b1) ||
                         (u_gold.tcmd_valid && u_gold.tcmd_table && {1'b0, u_gold.tcmd_addr} != table_pos - 9'd1) ||
                         (!u_gold.table_active && u_gold.table_word != '0) || u_gold.table_block > 6'd16 ||
                         (u_gold.table_block == 6'd16 && u_gold.table_active);
  assign lemma_fail[10] = u_gold.state == 3'd1 &&
                          (u_gold.tcmd_valid ? !(u_gold.tcmd_write && !u_gold.tcmd_table &&
                                                 u_gold.tcmd_addr == u_gold.init_count - 8'd1)
                                             : u_gold.init_count != 8'd0);
  assign lemma_fail[11] = (u_gold.next_valid && !u_gold.read_slots[u_gold.next_slot]) ||
                          (u_gold.read_active && !u_gold.read_slots[u_gold.read_slot]) ||
                          (u_gold.next_valid && u_gold.read_active && u_gold.next_slot == u_gold.read_slot) ||
                          (u_gold.read_pick_q & (u_gold.read_pick_q - 16'd1)) != '0;
  assign lemma_fail[12] = u_gold.tail_mode && !((u_gold.state == 3'd6 || u_gold.state == 3'd7) && !u_gold.land_valid);
  assign lemma_fail[13] = (u_gold.miss_wait && (u_gold.miss_slot == '0 ||
                                                 (u_gold.miss_slot & (u_gold.miss_slot - 16'd1)) != '0 ||
                                                 (u_gold.miss_slot & u_gold.free_slots) != u_gold.miss_slot)) ||
                          (u_gold.free_pick_q & (u_gold.free_pick_q - 16'd1)) != '0;
  assign lemma_fail[14] = u_gold.a_valid && (u_gold.a_match & u_gold.fill_slots) != u_gold.a_match;
  assign lemma_fail[15] = u_gold.a_valid && ((u_gold.a_match & (u_gold.a_match - 16'd1)) != '0 ||
                                             (u_gold.a_match != '0 && u_gold.tag_tile[u_gold.a_slot] != u_gold.a_tile));
  assign lemma_fail[16] = two_tiles;
  assign lemma_fail[17] = u_gold.a_valid && u_gold.a_match == '0 && a_tile_held;
  assign lemma_fail[18] = u_gold.miss_wait && (!u_gold.a_valid || u_gold.a_match != '0 || u_gold.fetch_valid);
  assign lemma_bad = lemma_fail;

  `undef LANE_OUTPUTS
  `undef LANE_PORTS
  `undef LANE_SEEN

endmodule
