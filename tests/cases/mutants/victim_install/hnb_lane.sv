// Bin lane whose eviction reads bit 0 of slot 5's install position as 0 in lane 6.
module hnb_lane
  import hnb_pkg::*;
  import hnb_slice_pkg::*;
#(
  parameter int LANES = 8,
  parameter int LANE = 0,
  localparam int TAILS = 8 / LANES                // tail macros, 256 tiles each
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              phase,
  input  logic [BLOCK_ADDR_W-1:0] list_base,
  input  logic [BLOCK_ADDR_W-1:0] tail_base,
  input  logic                    frame_start,

  // DESCRIPTORS
  input  logic                    desc_push,
  input  slice_desc_t             desc,
  output logic                    desc_room,

  // SPARE BLOCKS
  input  logic                    spare_push,
  input  logic [BLOCK_ADDR_W-1:0] spare_addr,
  input  logic                    spare_empty,
  output logic                    spare_need,

  // BLOCK BURSTS
  output logic                    block_ready,
  output logic [BLOCK_ADDR_W-1:0] block_addr,
  output logic                    block_low,
  output logic                    block_high,
  output logic [2*BEAT_W-1:0]     block_data,
  output logic [7:0]              block_strb,
  input  logic                    block_taken,

  // STATUS
  output logic                    in_init,
  output logic                    done,
  output logic                    idle,
  output logic                    append,
  output logic                    drop,

  // MBIST
  input  logic                    bist_en,
  input  logic                    bist_we,
  input  logic                    bist_re,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_wdata,
  input  logic                    bist_clear,
  output logic [TAILS:0]          bist_fail       // cache in bit 0, tail macros above
);

  // Registers start at random in simulation, and so do the reset pipeline's stages, so the
  // checks wait until the reset has been low for longer than that pipeline is deep.
  logic [2:0] reset_low = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= (!rst_n) ? reset_low + 3'(reset_low != 3'd7) : '0;
    if (reset_low == 3'd6)
      reset_seen <= 1'b1;
  end

  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_PTR_W = $clog2(QUEUE_DEPTH);
  localparam int SLOTS = 16;
  localparam int SLOT_W = 4;
  localparam int HALF = LANES / 2;                // lanes in one slice row
  localparam int LM_W = $clog2(HALF);
  localparam int CX_W = 6 - LM_W;                 // lane-local columns
  localparam int TILE_W = CX_W + 4;
  localparam int LM = LANE % HALF;
  localparam int LN = LANE / HALF;
  localparam int STEP = HALF / 2;                 // u and v per lane column

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] READ = 2'd3;

  typedef enum logic [2:0] {
    S_IDLE,
    S_INIT,
    S_RUN,
    S_DRAIN,
    S_FLUSH,
    S_SETTLE,
    S_TABLE,
    S_DONE
  } lane_state_t;

  // Entries hold only descriptors with a tile in this lane, and frame ends.
  typedef struct packed {
    logic                 eof;
    logic [CX_W-1:0]      cx0;
    logic [CX_W-1:0]      cx1;
    logic [3:0]           cy0;
    logic [3:0]           cy1;
    logic [5:0]           u_low;
    logic [5:0]           u_high;
    logic signed [5:0]    v_low;
    logic signed [5:0]    v_high;
    logic                 first_hit;          // the first tile of the box is hit
    logic [PAYLOAD_W-1:0] payload;
  } lane_desc_t;

  function automatic logic in_bound(input logic [CX_W-1:0] cx, input logic [3:0] cy, input logic [5:0] u_low,
                                    input logic [5:0] u_high, input logic signed [5:0] v_low,
                                    input logic signed [5:0] v_high);
    logic [6:0]        u;
    logic signed [6:0] v;
    u = 7'(STEP) * 7'(cx) + 7'(cy);
    v = $signed(7'(STEP) * 7'(cx)) - $signed(7'(cy));
    return u >= 7'(u_low) && u <= 7'(u_high) && v >= 7'(v_low) && v <= 7'(v_high);
  endfunction

  function automatic logic [SLOTS-1:0] first_one(input logic [SLOTS-1:0] value);
    return value & (~value + 1'b1);
  endfunction

  function automatic logic [SLOT_W-1:0] encode(input logic [SLOTS-1:0] onehot);
    logic [SLOT_W-1:0] index;
    index = '0;
    for (int k = 0; k < SLOTS; k++)
      if (onehot[k])
        index = index | SLOT_W'(k);
    return index;
  endfunction

  lane_state_t state;
  logic        clear;

  assign clear = !rst_n || frame_start;

  // BIST REGISTERS
  logic       bist_en_q;
  logic       bist_we_q;
  logic       bist_re_q;
  logic       bist_clear_q;
  logic [7:0] bist_addr_q;
  logic       bist_wdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_re_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      bist_we_q <= bist_we;
      bist_re_q <= bist_re;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_wdata_q <= bist_wdata;
  end

  // DESCRIPTOR QUEUE
  lane_range_t incoming_range;
  lane_desc_t  incoming;

  assign incoming_range = lane_range(desc, phase, LANES, LANE);

  always_comb begin
    incoming.eof = desc.eof;
    incoming.cx0 = incoming_range.cx0[CX_W-1:0];
    incoming.cx1 = incoming_range.cx1[CX_W-1:0];
    incoming.cy0 = incoming_range.cy0;
    incoming.cy1 = incoming_range.cy1;
    incoming.u_low = incoming_range.u_low;
    incoming.u_high = incoming_range.u_high;
    incoming.v_low = incoming_range.v_low;
    incoming.v_high = incoming_range.v_high;
    incoming.first_hit = in_bound(incoming_range.cx0[CX_W-1:0], incoming_range.cy0, incoming_range.u_low,
                                  incoming_range.u_high, incoming_range.v_low, incoming_range.v_high);
    incoming.payload = desc.payload;
  end

  lane_desc_t             queue [QUEUE_DEPTH];
  logic [QUEUE_PTR_W-1:0] queue_write;
  logic [QUEUE_DEPTH-1:0] queue_read;             // one-hot, so the head needs no decoder
  logic [QUEUE_PTR_W:0]   queue_count;
  logic                   queue_pop;
  lane_desc_t             head;
  logic                   head_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_write <= '0;
      queue_read <= QUEUE_DEPTH'(1);
      queue_count <= '0;
    end else begin
      if (desc_push)
        queue_write <= (queue_write == QUEUE_PTR_W'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 1'b1;
      if (queue_pop)
        queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
      queue_count <= queue_count + {{QUEUE_PTR_W{1'b0}}, desc_push} - {{QUEUE_PTR_W{1'b0}}, queue_pop};
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic load;
    logic entry_clk;

    assign load = desc_push && queue_write == QUEUE_PTR_W'(e);

    lane_desc_t stored;

    hnb_cg u_cg (.clk(clk), .enable(load), .test_enable(scan_en), .gated_clk(entry_clk));

    always_ff @(posedge entry_clk)
      stored <= incoming;

    assign queue[e] = stored;
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++)
      if (queue_read[e])
        head = head | queue[e];
  end

  assign head_valid = queue_count != '0;
  assign desc_room = queue_count != (QUEUE_PTR_W + 1)'(QUEUE_DEPTH);

  // TILE WALK
  logic                      walk_started;
  logic [CX_W-1:0]           walk_cx;
  logic [3:0]                walk_cy;
  logic [CX_W-1:0]           cur_cx;
  logic [3:0]                cur_cy;
  logic [TILE_W-1:0]         first_tile;
  logic                      tile_hit;
  logic                      row_end;
  logic                      last_tile;
  logic                      run;
  logic                      walk_step;
  logic                      walk_clk;
  logic                      l_free;

  assign run = state == S_RUN;
  assign cur_cx = walk_started ? walk_cx : head.cx0;
  assign cur_cy = walk_started ? walk_cy : head.cy0;
  assign first_tile = {head.cy0, head.cx0};
  // Tiles outside the box are never visited, so the x and y overlaps hold by construction. The first tile's test
  // is made when the descriptor is queued, which keeps the adders off the path from the queue to the walk.
  assign tile_hit = walk_started ? in_bound(walk_cx, walk_cy, head.u_low, head.u_high, head.v_low, head.v_high) :
                                   head.first_hit;
  assign row_end = cur_cx == head.cx1;
  assign last_tile = row_end && cur_cy == head.cy1;
  assign walk_step = run && head_valid && !head.eof && (l_free || !tile_hit);
  assign queue_pop = (walk_step && last_tile) || (run && head_valid && head.eof);

  always_ff @(posedge clk) begin
    if (clear)
      walk_started <= 1'b0;
    else if (walk_step)
      walk_started <= !last_tile;
  end

  hnb_cg u_cg_walk (.clk(clk), .enable(walk_step && !last_tile), .test_enable(scan_en), .gated_clk(walk_clk));

  always_ff @(posedge walk_clk) begin
    walk_cx <= row_end ? head.cx0 : cur_cx + 1'b1;
    walk_cy <= row_end ? cur_cy + 1'b1 : cur_cy;
  end

  // TAG STORE
  logic [1:0]              tag_state   [SLOTS];
  logic [TILE_W-1:0]       tag_tile    [SLOTS];
  logic [BLOCK_ADDR_W-1:0] tag_addr    [SLOTS];
  logic [2:0]              tag_install [SLOTS];
  logic [3:0]              tag_count   [SLOTS];
  logic                    tag_closed  [SLOTS];
  logic [SLOTS-1:0]        free_slots;
  logic [SLOTS-1:0]        fill_slots;
  logic [SLOTS-1:0]        full_slots;
  logic [SLOTS-1:0]        read_slots;
  logic [SLOTS-1:0]        free_pick_q;
  logic [SLOTS-1:0]        free_first;
  logic                    free_any;
  logic                    free_none;

  for (genvar k = 0; k < SLOTS; k++) begin : g_state_vectors
    assign free_slots[k] = tag_state[k] == FREE;
    assign fill_slots[k] = tag_state[k] == FILL;
    assign full_slots[k] = tag_state[k] == FULL;
    assign read_slots[k] = tag_state[k] == READ;
  end

  // The free slot to take next is chosen a cycle ahead. Just after that slot was taken the choice is empty for a
  // cycle, which delays a fill or a miss by one cycle but keeps the priority chain off the tag update path.
  always_ff @(posedge clk) begin
    if (clear)
      free_pick_q <= '0;
    else
      free_pick_q <= first_one(free_slots);
  end

  assign free_first = free_pick_q & free_slots;
  assign free_any = free_first != '0;
  assign free_none = free_slots == '0;

  // LOOKUP STAGE
  logic                 l_valid;
  logic [TILE_W-1:0]    l_tile;
  logic [PAYLOAD_W-1:0] l_payload;
  logic                 l_clk;
  logic                 l_advance;
  logic [SLOTS-1:0]     cam;
  logic [SLOTS-1:0]     l_match;
  logic [3:0]           l_count;
  logic                 l_closed;
  logic                 l_seen;
  logic                 l_install;
  logic                 forward;
  logic                 fetch_read;
  logic                 fetch_valid;
  logic                 fetch_take;

  always_ff @(posedge clk) begin
    if (clear)
      l_valid <= 1'b0;
    else if (walk_step && tile_hit)
      l_valid <= 1'b1;
    else if (l_advance)
      l_valid <= 1'b0;
  end

  // The lookup tile register has no reset, so this bit tells whether it holds a tile of the frame.
  always_ff @(posedge clk) begin
    if (clear)
      l_seen <= 1'b0;
    else if (walk_step && tile_hit)
      l_seen <= 1'b1;
  end

  hnb_cg u_cg_l (.clk(clk), .enable(walk_step && tile_hit), .test_enable(scan_en), .gated_clk(l_clk));

  always_ff @(posedge l_clk) begin
    l_tile <= {cur_cy, cur_cx};
    l_payload <= head.payload;
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_cam
    assign cam[k] = fill_slots[k] && !victim[k] && tag_tile[k] == l_tile;
  end

  // APPEND STAGE
  logic                    a_valid;
  logic [TILE_W-1:0]       a_tile;
  logic [PAYLOAD_W-1:0]    a_payload;
  logic [SLOTS-1:0]        a_match;
  logic                    a_clk;
  logic                    a_match_clk;
  logic                    a_hit;
  logic [SLOT_W-1:0]       a_slot;
  logic [3:0]              a_count;               // fill count of the matched slot
  logic                    a_closed;
  logic [BLOCK_ADDR_W-1:0] a_block;
  logic [BLOCK_ADDR_W-1:0] install_addr;
  logic [3:0]              install_count;
  logic                    a_last_entry;
  logic                    a_append;
  logic                    a_drop;
  logic                    a_free;
  logic                    move;
  logic                    spare_ready;
  logic [BLOCK_ADDR_W-1:0] spare_head_addr;
  logic                    spare_head_empty;
  logic                    install;
  logic [SLOTS-1:0]        miss_slot;

  always_comb begin
    a_block = '0;
    for (int k = 0; k < SLOTS; k++)
      if (a_match[k])
        a_block = a_block | tag_addr[k];
  end

  assign a_hit = a_match != '0;
  assign a_slot = encode(a_match);
  assign a_last_entry = a_count[2:0] == 3'd7;
  assign a_append = a_valid && a_hit && !a_closed && (!a_last_entry || (free_any && spare_ready));
  assign a_drop = a_valid && a_hit && a_closed;
  assign a_free = !a_valid || a_append || a_drop;
  assign move = a_append && a_last_entry;
  assign l_advance = l_valid && a_free;
  assign l_free = !l_valid || l_advance;

  // The append stage keeps its own copy of the matched slot's count, which keeps the count multiplexer off the
  // paths to the cache and to the tag updates. A lookup of the tile that is appended this cycle takes the count
  // that the append leaves, and when that append fills the block, the slot where the tile goes on.
  always_comb begin
    l_count = '0;
    l_closed = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (cam[k]) begin
        l_count = l_count | tag_count[k];
        l_closed = l_closed | tag_closed[k];
      end
    end
    if (a_append && l_tile == a_tile) begin
      l_count = move ? 4'd0 : a_count + 1'b1;
      l_closed = move ? spare_head_empty : l_closed;
    end
    if (l_install) begin
      l_count = install_count;
      l_closed = install_count[3];
    end
  end

  assign forward = move && l_tile == a_tile;
  assign l_match = (forward || l_install) ? free_first : cam;

  always_ff @(posedge clk) begin
    if (clear)
      a_valid <= 1'b0;
    else if (l_advance)
      a_valid <= 1'b1;
    else if (a_append || a_drop)
      a_valid <= 1'b0;
  end

  hnb_cg u_cg_a (.clk(clk), .enable(l_advance), .test_enable(scan_en), .gated_clk(a_clk));

  always_ff @(posedge a_clk) begin
    a_tile <= l_tile;
    a_payload <= l_payload;
  end

  hnb_cg u_cg_a_match (.clk(clk), .enable(l_advance || install), .test_enable(scan_en), .gated_clk(a_match_clk));

  always_ff @(posedge a_match_clk) begin
    a_match <= install ? miss_slot : l_match;
    a_count <= install ? install_count : l_count;
    a_closed <= install ? install_count[3] : l_closed;
  end

  // TAIL PORT
  logic                    tcmd_valid;
  logic                    tcmd_write;
  logic [TAILS-1:0]        tcmd_select;
  logic                    tcmd_table;
  logic [3:0]              tcmd_word;
  logic [7:0]              tcmd_addr;
  logic [TAIL_W-1:0]       tcmd_wdata [TAILS];
  logic                    miss_read;
  logic [7:0]              a_tail_addr;
  logic [TAILS-1:0]        a_tail_select;
  logic [7:0]              fetch_tail_addr;
  logic [TAILS-1:0]        fetch_tail_select;
  logic [TAILS-1:0]        tail_ce;
  logic [TAILS-1:0]        tail_we;
  logic [7:0]              tail_addr;
  logic [TAIL_W-1:0]       tail_rdata [TAILS];
  // Bits 5:4 of a tail word are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TAIL_W-1:0]       miss_word;
  /* verilator lint_on UNUSEDSIGNAL */

  if (TAILS == 1) begin : g_one_tail
    assign a_tail_addr = a_tile[7:0];
    assign a_tail_select = 1'b1;
    assign fetch_tail_addr = first_tile[7:0];
    assign fetch_tail_select = 1'b1;
    assign miss_word = tail_rdata[0];
  end else begin : g_two_tails
    assign a_tail_addr = {a_tile[TILE_W-1:CX_W], a_tile[CX_W-1:1]};
    assign a_tail_select = a_tile[0] ? 2'b10 : 2'b01;
    assign fetch_tail_addr = {first_tile[TILE_W-1:CX_W], first_tile[CX_W-1:1]};
    assign fetch_tail_select = first_tile[0] ? 2'b10 : 2'b01;
    assign miss_word = (install ? a_tile[0] : l_tile[0]) ? tail_rdata[TAILS-1] : tail_rdata[0];
  end

  // Registered commands own the port, and a miss reads in a cycle that has none. A fetch for the walk takes a
  // cycle that neither uses, and never one in which the append stage holds a miss.
  assign tail_ce = tcmd_valid ? tcmd_select : (miss_read ? a_tail_select : (fetch_read ? fetch_tail_select : '0));
  assign tail_we = (tcmd_valid && tcmd_write) ? tcmd_select : '0;
  assign tail_addr = tcmd_valid ? tcmd_addr : ((a_valid && !a_hit) ? a_tail_addr : fetch_tail_addr);

  // MISS
  logic miss_wait;
  logic miss_clk;

  assign miss_read = a_valid && !a_hit && !miss_wait && free_any && !tcmd_valid;
  assign install = miss_wait;

  always_ff @(posedge clk) begin
    if (clear)
      miss_wait <= 1'b0;
    else
      miss_wait <= miss_read;
  end

  hnb_cg u_cg_miss (.clk(clk), .enable(miss_read), .test_enable(scan_en), .gated_clk(miss_clk));

  always_ff @(posedge miss_clk)
    miss_slot <= free_first;

  // EARLY INSTALL
  // As a descriptor enters the lookup stage, its first tile's tail is read if that tile differs from the last one
  // looked up. A lookup that misses then installs from the word at once, and its append follows in the next cycle
  // instead of two cycles later.
  // The word is used only in the cycle after its read. An eviction in either cycle would write a newer tail. An
  // eviction for a miss or a last entry holds the append stage, which stops the fetch or its use, an early eviction
  // is never decided beside a fetch, and no fetch starts in the cycle of an eviction.
  assign fetch_read = run && head_valid && !head.eof && !walk_started && head.first_hit && l_free && !evict_q &&
                      !(l_seen && first_tile == l_tile) && !tcmd_valid && !(a_valid && !a_hit);

  always_ff @(posedge clk) begin
    if (clear)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= fetch_read;
  end

  // The tag data follow fetch_take, which is made of registers and excludes a block move, the other user of the
  // next free slot. Without a free slot nothing loads and the entry misses in the append stage as before.
  assign fetch_take = fetch_valid && !(a_valid && a_last_entry);
  assign l_install = fetch_take && l_advance && cam == '0 && !(a_valid && !a_hit);

  // EVICTION
  logic [SLOTS-1:0]        a_exclude;
  logic [SLOTS-1:0]        candidates;
  logic [SLOTS-1:0]        class_empty;
  logic [SLOTS-1:0]        class_beats;
  logic [SLOTS-1:0]        candidates_q;
  logic [SLOTS-1:0]        class_empty_q;
  logic [SLOTS-1:0]        class_beats_q;
  logic [SLOTS-1:0]        victim_q;
  logic [SLOTS-1:0]        victim_pick;
  logic                    evict_q;
  logic [SLOTS-1:0]        evict_slot_q;
  logic [SLOTS-1:0]        victim;
  logic                    want_slot;
  logic                    early_evict;
  logic                    evict;
  logic [TILE_W-1:0]       v_tile;
  logic [BLOCK_ADDR_W-1:0] v_addr;
  logic [3:0]              v_count;
  logic [2:0]              v_install;
  logic                    v_closed;
  logic                    v_empty;
  logic [7:0]              v_tail_addr;
  logic [TAILS-1:0]        v_tail_select;

  assign a_exclude = a_valid ? a_match : '0;
  assign candidates = fill_slots & ~a_exclude;

  for (genvar k = 0; k < SLOTS; k++) begin : g_class
    assign class_empty[k] = candidates[k] && (tag_closed[k] || tag_count[k] == {1'b0, tag_install[k]});
    assign class_beats[k] = candidates[k] && tag_install[k][1:0] == 2'd0 && tag_count[k][1:0] == 2'd0;
  end

  // Victims are classed in one cycle and chosen in the next, which keeps both steps short. A choice is checked
  // again when it is used, since the tags may have moved on.
  always_ff @(posedge clk) begin
    if (clear) begin
      candidates_q <= '0;
      class_empty_q <= '0;
      class_beats_q <= '0;
      victim_q <= '0;
    end else begin
      candidates_q <= candidates;
      class_empty_q <= class_empty;
      class_beats_q <= class_beats;
      if (class_empty_q != '0)
        victim_q <= first_one(class_empty_q);
      else if (class_beats_q != '0)
        victim_q <= first_one(class_beats_q);
      else
        victim_q <= first_one(candidates_q);
    end
  end

  assign victim_pick = victim_q & fill_slots & ~a_exclude;
  assign want_slot = a_valid && !miss_wait && free_none && (!a_hit || (!a_closed && a_last_entry));

  // A lane with no free slot gives up an empty one early while it holds at least one more, so that its next new tile
  // or block move finds a slot instead of waiting in the append stage for an eviction. Each tile whose block filled
  // keeps an empty slot, so a lane that has moved on through 16 tiles would otherwise stall on the next one.
  assign early_evict = run && free_none && !fetch_read && (class_empty_q & (class_empty_q - 1'b1)) != '0 &&
                       (victim_pick & class_empty) != '0;

  // An eviction is decided in one cycle and carried out in the next, on its victim if that is still filling and not
  // the append stage's slot. A lookup in the cycle of the eviction ignores the victim, so its entry misses and
  // reads the tail that the eviction writes.
  always_ff @(posedge clk) begin
    if (clear)
      evict_q <= 1'b0;
    else
      evict_q <= (want_slot || early_evict || state == S_FLUSH) && victim_pick != '0;
  end

  always_ff @(posedge clk)
    evict_slot_q <= victim_pick;

  assign victim = evict_q ? evict_slot_q & fill_slots & ~a_exclude : '0;
  assign evict = victim != '0;

  always_comb begin
    v_tile = '0;
    v_addr = '0;
    v_count = '0;
    v_install = '0;
    v_closed = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (victim[k]) begin
        v_tile = v_tile | tag_tile[k];
        v_addr = v_addr | tag_addr[k];
        v_count = v_count | tag_count[k];
        // MUTANT
        v_install = v_install | ((LANE == 6 && k == 5) ? {tag_install[k][2:1], 1'b0} : tag_install[k]);
        v_closed = v_closed | tag_closed[k];
      end
    end
  end

  assign v_empty = v_closed || v_count == {1'b0, v_install};

  if (TAILS == 1) begin : g_victim_one
    assign v_tail_addr = v_tile[7:0];
    assign v_tail_select = 1'b1;
  end else begin : g_victim_two
    assign v_tail_addr = {v_tile[TILE_W-1:CX_W], v_tile[CX_W-1:1]};
    assign v_tail_select = v_tile[0] ? 2'b10 : 2'b01;
  end

  // SPARE BLOCKS
  logic [BLOCK_ADDR_W:0] spare [2];
  logic                  spare_write;
  logic                  spare_read;
  logic [1:0]            spare_count;
  logic                  spare_drop;
  logic                  spare_accept;

  assign spare_accept = state == S_INIT || state == S_RUN || state == S_DRAIN;
  assign spare_drop = state == S_FLUSH;
  assign spare_need = spare_accept && spare_count != 2'd2;
  assign spare_ready = spare_count != 2'd0;
  assign spare_head_addr = spare[spare_read][BLOCK_ADDR_W-1:0];
  assign spare_head_empty = spare[spare_read][BLOCK_ADDR_W];

  always_ff @(posedge clk) begin
    if (clear || spare_drop) begin
      spare_write <= 1'b0;
      spare_read <= 1'b0;
      spare_count <= 2'd0;
    end else begin
      if (spare_push)
        spare_write <= !spare_write;
      if (move)
        spare_read <= !spare_read;
      spare_count <= spare_count + {1'b0, spare_push} - {1'b0, move};
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_spare
    logic spare_clk;

    hnb_cg u_cg (.clk(clk), .enable(spare_push && spare_write == 1'(e)), .test_enable(scan_en),
                 .gated_clk(spare_clk));

    logic [BLOCK_ADDR_W:0] stored;

    always_ff @(posedge spare_clk)
      stored <= {spare_empty, spare_addr};

    assign spare[e] = stored;
  end

  // READ-OUT CHOICE
  logic [SLOTS-1:0]        read_mask;             // slots at or after the round-robin pointer
  logic [SLOTS-1:0]        read_masked;
  logic [SLOTS-1:0]        read_pick_q;
  logic [SLOTS-1:0]        read_pick;
  logic                    next_load;
  logic                    next_valid;
  logic [SLOT_W-1:0]       next_slot;
  logic [2:0]              next_pos;
  logic [2:0]              next_last;
  logic [BLOCK_ADDR_W-1:0] next_block;
  logic                    next_low;
  logic                    next_high;
  logic                    next_clk;
  logic [2:0]              pick_install;
  logic [3:0]              pick_count;
  logic [BLOCK_ADDR_W-1:0] pick_addr;
  logic                    read_start;

  assign read_masked = full_slots & read_mask;

  // The choice is made a cycle ahead and used only if its slot still waits.
  always_ff @(posedge clk) begin
    if (clear)
      read_pick_q <= '0;
    else
      read_pick_q <= first_one((read_masked != '0) ? read_masked : full_slots);
  end

  assign read_pick = read_pick_q & full_slots;
  assign next_load = (!next_valid || read_start) && read_pick != '0;

  always_comb begin
    pick_install = '0;
    pick_count = '0;
    pick_addr = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (read_pick[k]) begin
        pick_install = pick_install | tag_install[k];
        pick_count = pick_count | tag_count[k];
        pick_addr = pick_addr | tag_addr[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      next_valid <= 1'b0;
      read_mask <= '1;
    end else begin
      if (next_load) begin
        next_valid <= 1'b1;
        read_mask <= ~((read_pick << 1) - 1'b1);
      end else if (read_start) begin
        next_valid <= 1'b0;
      end
    end
  end

  hnb_cg u_cg_next (.clk(clk), .enable(next_load), .test_enable(scan_en), .gated_clk(next_clk));

  always_ff @(posedge next_clk) begin
    next_slot <= encode(read_pick);
    next_pos <= pick_install;
    next_last <= pick_count[2:0] - 1'b1;
    next_block <= pick_addr;
    next_low <= !pick_install[2];
    next_high <= pick_count > 4'd4;
  end

  // READ-OUT
  logic              read_active;
  logic [SLOT_W-1:0] read_slot;
  logic [2:0]        read_pos;
  logic [2:0]        read_last;
  logic              read_issue;
  logic [SLOT_W-1:0] issue_slot;
  logic [2:0]        issue_pos;
  logic              issue_last;
  logic              buffer_busy;
  logic              read_clk;

  assign read_start = next_valid && !read_active && !buffer_busy;
  assign read_issue = read_active || read_start;
  assign issue_slot = read_active ? read_slot : next_slot;
  assign issue_pos = read_active ? read_pos : next_pos;
  assign issue_last = read_active ? (read_pos == read_last) : (next_pos == next_last);

  always_ff @(posedge clk) begin
    if (clear) begin
      read_active <= 1'b0;
      read_pos <= '0;
    end else if (read_issue) begin
      read_active <= !issue_last;
      read_pos <= issue_pos + 1'b1;
    end
  end

  hnb_cg u_cg_read (.clk(clk), .enable(read_start), .test_enable(scan_en), .gated_clk(read_clk));

  always_ff @(posedge read_clk) begin
    read_slot <= next_slot;
    read_last <= next_last;
  end

  // TAG UPDATES
  logic [BLOCK_ADDR_W-1:0] move_addr;
  logic                    take_word;

  assign install_addr = miss_word[31:6];
  assign install_count = miss_word[3:0];
  assign move_addr = spare_head_empty ? a_block : spare_head_addr;
  assign take_word = install || fetch_take;

  for (genvar k = 0; k < SLOTS; k++) begin : g_tag
    logic set_install;
    logic set_move;
    logic load_data;
    logic load_count;
    logic data_clk;
    logic count_clk;

    assign set_install = (install && miss_slot[k]) || (l_install && free_first[k]);
    assign set_move = move && free_first[k];
    assign load_data = set_install || set_move;
    assign load_count = load_data || (a_append && a_match[k]);

    hnb_cg u_cg_data (.clk(clk), .enable(load_data), .test_enable(scan_en), .gated_clk(data_clk));
    hnb_cg u_cg_count (.clk(clk), .enable(load_count), .test_enable(scan_en), .gated_clk(count_clk));

    logic [TILE_W-1:0]       tile_q;
    logic [BLOCK_ADDR_W-1:0] addr_q;
    logic [2:0]              install_q;
    logic                    closed_q;
    logic [3:0]              count_q;

    always_ff @(posedge data_clk) begin
      tile_q <= fetch_take ? l_tile : a_tile;
      addr_q <= take_word ? install_addr : move_addr;
      install_q <= take_word ? install_count[2:0] : 3'd0;
      closed_q <= take_word ? install_count[3] : spare_head_empty;
    end

    always_ff @(posedge count_clk) begin
      if (load_data)
        count_q <= take_word ? install_count : 4'd0;
      else
        count_q <= a_count + 1'b1;
    end

    assign tag_tile[k] = tile_q;
    assign tag_addr[k] = addr_q;
    assign tag_install[k] = install_q;
    assign tag_closed[k] = closed_q;
    assign tag_count[k] = count_q;

    always_ff @(posedge clk) begin
      if (clear)
        tag_state[k] <= FREE;
      else if (load_data)
        tag_state[k] <= FILL;
      else if (move && a_match[k])
        tag_state[k] <= FULL;
      else if (evict && victim[k])
        tag_state[k] <= v_empty ? FREE : FULL;
      else if (next_load && read_pick[k])
        tag_state[k] <= READ;
      else if (read_issue && issue_last && issue_slot == SLOT_W'(k))
        tag_state[k] <= FREE;
    end

    // CHECKS
    for (genvar j = k + 1; j < SLOTS; j++) begin : g_pair
      tile_in_one_filling_slot: assert property (@(posedge clk) disable iff (clear || !reset_seen)
        !(tag_state[k] == FILL && tag_state[j] == FILL && tag_tile[k] == tag_tile[j]));
    end

    slot_freed_after_last_read: assert property (@(posedge clk) disable iff (clear || !reset_seen)
      (tag_state[k] == READ && !(read_issue && issue_last && issue_slot == SLOT_W'(k))) |=> tag_state[k] != FREE);
  end

  // BLOCK CACHE
  logic [ENTRY_W-1:0] entry;
  logic [63:0]        cache_rdata;

  assign entry = {move && !spare_head_empty ? spare_head_addr : {BLOCK_ADDR_W{1'b0}},
                  {(E_LINK - PAYLOAD_W){1'b0}}, a_payload};

  hnb_sram_rf u_cache (
    .clk       (clk),
    .rst_n     (rst_n),
    .wen       (a_append),
    .waddr     ({a_slot, a_count[2:0]}),
    .wdata     (entry),
    .wmask     ({64{1'b1}}),
    .ren       (read_issue),
    .raddr     ({issue_slot, issue_pos}),
    .rdata     (cache_rdata),
    .bist_en   (bist_en_q),
    .bist_we   (bist_we_q),
    .bist_re   (bist_re_q),
    .bist_addr (bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_clear(bist_clear_q),
    .bist_fail (bist_fail[0])
  );

  // TAIL MACROS
  hnb_sram_sp #(.DEPTH(LANE_TILES), .WIDTH(TAIL_W)) u_tail (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (tail_ce[0]),
    .we        (tail_we[0]),
    .addr      (tail_addr),
    .wdata     (tcmd_wdata[0]),
    .rdata     (tail_rdata[0]),
    .bist_en   (bist_en_q),
    .bist_we   (bist_we_q),
    .bist_re   (bist_re_q),
    .bist_addr (bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_clear(bist_clear_q),
    .bist_fail (bist_fail[1])
  );

  if (TAILS == 2) begin : g_tail_odd
    hnb_sram_sp #(.DEPTH(LANE_TILES), .WIDTH(TAIL_W)) u_tail (
      .clk       (clk),
      .rst_n     (rst_n),
      .ce        (tail_ce[TAILS-1]),
      .we        (tail_we[TAILS-1]),
      .addr      (tail_addr),
      .wdata     (tcmd_wdata[TAILS-1]),
      .rdata     (tail_rdata[TAILS-1]),
      .bist_en   (bist_en_q),
      .bist_we   (bist_we_q),
      .bist_re   (bist_re_q),
      .bist_addr (bist_addr_q),
      .bist_wdata(bist_wdata_q),
      .bist_clear(bist_clear_q),
      .bist_fail (bist_fail[TAILS])
    );
  end

  // TAIL INITIALISATION
  logic [7:0]              init_count;
  logic [TAIL_W-1:0]       init_word [TAILS];

  for (genvar m = 0; m < TAILS; m++) begin : g_init_word
    logic [CX_W-1:0] cx;
    logic [6:0]      init_tx;
    logic [5:0]      init_ty;

    if (TAILS == 1) begin : g_cx_one
      assign cx = init_count[CX_W-1:0];
    end else begin : g_cx_two
      assign cx = {init_count[CX_W-2:0], 1'(m)};
    end

    assign init_tx = {cx, LM_W'(LM), phase[0]};
    assign init_ty = {init_count[7:4], 1'(LN), phase[1]};
    assign init_word[m] = {list_base + BLOCK_ADDR_W'({init_ty, init_tx}), 6'd0};
  end

  always_ff @(posedge clk) begin
    if (clear)
      init_count <= '0;
    else if (state == S_INIT)
      init_count <= init_count + 1'b1;
  end

  // TAIL TABLE READ
  logic       table_active;
  logic [3:0] table_word;
  logic [5:0] table_block;                      // block of the table, macro index above
  logic       table_started;
  logic       table_begin;
  logic [8:0] table_offset;
  logic       table_macro;

  assign table_started = table_block == 6'(16 * TAILS);
  assign table_begin = state == S_TABLE && !table_active && !table_started && !buffer_busy;
  assign table_macro = (TAILS == 2) && table_block[4];

  // The table of tail macro m belongs to the eight-lane lane that owns the same tiles.
  if (TAILS == 1) begin : g_offset_one
    assign table_offset = {phase[1], phase[0], 3'(LANE), table_block[3:0]};
  end else begin : g_offset_two
    assign table_offset = {phase[1], phase[0], 1'(LN), table_macro, 1'(LM), table_block[3:0]};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      table_active <= 1'b0;
      table_word <= '0;
      table_block <= '0;
    end else if (table_begin) begin
      table_active <= 1'b1;
      table_word <= '0;
    end else if (table_active) begin
      table_word <= table_word + 1'b1;
      if (table_word == 4'd15) begin
        table_active <= 1'b0;
        table_block <= table_block + 1'b1;
      end
    end
  end

  // TAIL COMMANDS
  logic                    tcmd_load;
  logic                    tcmd_clk;
  logic                    tcmd_next_write;
  logic [TAILS-1:0]        tcmd_next_select;
  logic                    tcmd_next_table;
  logic [7:0]              tcmd_next_addr;
  logic [TAIL_W-1:0]       tcmd_next_wdata [TAILS];

  // Each state issues one kind of command, so the state selects the fields and the late eviction decision only
  // enables the load.
  always_comb begin
    tcmd_next_write = 1'b1;
    tcmd_next_select = '1;
    tcmd_next_table = 1'b0;
    tcmd_next_addr = init_count;
    for (int m = 0; m < TAILS; m++)
      tcmd_next_wdata[m] = init_word[m];
    if (state != S_INIT && state != S_TABLE) begin
      tcmd_next_select = v_tail_select;
      tcmd_next_addr = v_tail_addr;
      for (int m = 0; m < TAILS; m++)
        tcmd_next_wdata[m] = {v_addr, 2'b00, v_closed ? 4'd8 : v_count};
    end else if (state == S_TABLE) begin
      tcmd_next_write = 1'b0;
      tcmd_next_select = '0;
      tcmd_next_select[table_macro ? TAILS - 1 : 0] = 1'b1;
      tcmd_next_table = 1'b1;
      tcmd_next_addr = {table_block[3:0], table_word};
    end
  end

  assign tcmd_load = state == S_INIT || evict || table_active;

  always_ff @(posedge clk) begin
    if (clear)
      tcmd_valid <= 1'b0;
    else
      tcmd_valid <= tcmd_load;
  end

  hnb_cg u_cg_tcmd (.clk(clk), .enable(tcmd_load), .test_enable(scan_en), .gated_clk(tcmd_clk));

  always_ff @(posedge tcmd_clk) begin
    tcmd_write <= tcmd_next_write;
    tcmd_select <= tcmd_next_select;
    tcmd_table <= tcmd_next_table;
    tcmd_word <= table_word;
    tcmd_addr <= tcmd_next_addr;
    tcmd_wdata <= tcmd_next_wdata;
  end

  // BLOCK BUFFER
  logic              land_valid;
  logic [2:0]        land_pos;
  logic              land_last;
  logic              table_land;
  logic [3:0]        table_land_word;
  logic              table_land_macro;
  logic [TAIL_W-1:0] table_rdata;
  logic [TAIL_W-1:0] pair_low;
  logic              pair_clk;
  logic              tail_mode;
  logic [63:0]       position [8];
  logic [7:0]        position_load;
  logic              meta_clk;
  logic              buffer_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      land_valid <= 1'b0;
      land_last <= 1'b0;
      table_land <= 1'b0;
    end else begin
      land_valid <= read_issue;
      land_last <= read_issue && issue_last;
      table_land <= tcmd_valid && tcmd_table;
    end
  end

  always_ff @(posedge clk) begin
    land_pos <= issue_pos;
    table_land_word <= tcmd_word;
    table_land_macro <= tcmd_select[TAILS-1] && TAILS == 2;
  end

  assign table_rdata = table_land_macro ? tail_rdata[TAILS-1] : tail_rdata[0];

  hnb_cg u_cg_pair (.clk(clk), .enable(table_land && !table_land_word[0]), .test_enable(scan_en),
                    .gated_clk(pair_clk));

  always_ff @(posedge pair_clk)
    pair_low <= table_rdata;

  for (genvar p = 0; p < 8; p++) begin : g_position
    logic position_clk;

    assign position_load[p] = (land_valid && land_pos == 3'(p)) ||
                              (table_land && table_land_word[0] && table_land_word[3:1] == 3'(p));

    logic [63:0] stored;

    hnb_cg u_cg (.clk(clk), .enable(position_load[p]), .test_enable(scan_en), .gated_clk(position_clk));

    always_ff @(posedge position_clk)
      stored <= tail_mode ? {table_rdata, pair_low} : cache_rdata;

    assign position[p] = stored;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_busy <= 1'b0;
      buffer_ready <= 1'b0;
      block_strb <= '0;
      block_low <= 1'b0;
      block_high <= 1'b0;
      tail_mode <= 1'b0;
    end else begin
      if (read_start || table_begin) begin
        buffer_busy <= 1'b1;
        block_strb <= '0;
        block_low <= read_start ? next_low : 1'b1;
        block_high <= read_start ? next_high : 1'b1;
        tail_mode <= table_begin;
      end else begin
        if (block_taken) begin
          buffer_busy <= 1'b0;
          buffer_ready <= 1'b0;
        end else if ((land_valid && land_last) || (table_land && table_land_word == 4'd15)) begin
          buffer_ready <= 1'b1;
        end
        block_strb <= block_strb | position_load;
      end
    end
  end

  hnb_cg u_cg_meta (.clk(clk), .enable(read_start || table_begin), .test_enable(scan_en), .gated_clk(meta_clk));

  always_ff @(posedge meta_clk)
    block_addr <= read_start ? next_block : tail_base + BLOCK_ADDR_W'(table_offset);

  assign block_ready = buffer_ready;

  for (genvar p = 0; p < 8; p++) begin : g_block_data
    assign block_data[64*p +: 64] = position[p];
  end

  // LANE CONTROL
  logic all_free;

  assign all_free = free_slots == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else if (frame_start) begin
      state <= S_INIT;
    end else begin
      case (state)
        S_INIT:
          if (init_count == 8'd255)
            state <= S_RUN;
        S_RUN:
          if (head_valid && head.eof)
            state <= S_DRAIN;
        S_DRAIN:
          if (!l_valid && !a_valid && !miss_wait)
            state <= S_FLUSH;
        S_FLUSH:
          if (fill_slots == '0)
            state <= S_SETTLE;
        S_SETTLE:
          if (all_free && !tcmd_valid)
            state <= S_TABLE;
        S_TABLE:
          if (table_started && !buffer_busy)
            state <= S_DONE;
        default:
          state <= state;
      endcase
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      append <= 1'b0;
      drop <= 1'b0;
    end else begin
      append <= a_append;
      drop <= a_drop;
    end
  end

  assign in_init = state == S_INIT;
  assign done = state == S_DONE;
  assign idle = state == S_IDLE || state == S_DONE ||
                (run && !head_valid && !l_valid && !a_valid && !miss_wait && full_slots == '0 && read_slots == '0 &&
                 !next_valid && !buffer_busy && !tcmd_valid);

  // CHECKS
  write_to_filling_slot: assert property (@(posedge clk) disable iff (clear || !reset_seen) a_append |-> (a_match & fill_slots) == a_match);
  read_from_reading_slot: assert property (@(posedge clk) disable iff (clear || !reset_seen) read_issue |-> read_slots[issue_slot]);
  match_onehot: assert property (@(posedge clk) disable iff (clear || !reset_seen) a_valid |-> $onehot0(a_match));
  count_copy_current: assert property (@(posedge clk) disable iff (clear || !reset_seen)
    (a_valid && a_hit) |-> (a_count == tag_count[a_slot] && a_closed == tag_closed[a_slot]));
  one_filling_slot_per_tile: assert property (@(posedge clk) disable iff (clear || !reset_seen) l_valid |-> $onehot0(cam));
  fetch_not_beside_install: assert property (@(posedge clk) disable iff (clear || !reset_seen) fetch_valid |-> !install);
  fetched_word_current: assert property (@(posedge clk) disable iff (clear || !reset_seen) l_install |-> !tcmd_valid && !evict_q);
  tail_port_single: assert property (@(posedge clk) disable iff (clear || !reset_seen) !(tcmd_valid && miss_read));
  spare_no_overflow: assert property (@(posedge clk) disable iff (clear || !reset_seen) !(spare_push && !move && spare_count == 2'd2));
  lane_has_tile: assert property (@(posedge clk) disable iff (clear || !reset_seen) desc_push |-> desc.eof || !incoming_range.empty);
  frame_start_between_frames: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    frame_start |-> (state == S_IDLE || state == S_DONE));

endmodule
