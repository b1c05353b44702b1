// Lane 6 beside its mutated copy, with the macros' reads shared and no constraint on the inputs.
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
  input  logic                    bist_en,
  input  logic                    bist_we,
  input  logic                    bist_re,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_wdata,
  input  logic                    bist_clear,
  input  logic [31:0]             tail_rd,
  input  logic [63:0]             cache_rd,
  output logic                    bad,
  output logic [7:0]              lemma_bad,
  // The proof's own step makes this input a net, driven from the registers' next values.
  input  logic                    next_differs
);

  localparam int MITER_LANE = 6;

  // START
  // The reset holds for the first 16 cycles, longer than any pipeline of the lane.
  logic [4:0] start_count = '0;
  logic       rst_n;
  logic       frame_start_lane;

  always_ff @(posedge clk)
    if (start_count != 5'd16)
      start_count <= start_count + 1'b1;

  assign rst_n = rst_in && start_count == 5'd16;
  assign frame_start_lane = frame_start;

  // LEMMAS
  // Facts of the original lane that the model checker proves along with the claim, each on a bit of its own, so
  // that fewer states stay open. They hold from the end of the first reset on, and the last bit holds during it.
  // 0: an open filling slot 5 never counts below its install position.
  // 1: an open filling slot 5 whose count equals a nonzero install position is the append stage's match.
  // 2: a miss in flight has a valid append stage with no match.
  // 3: the slot that a miss installs into is one free slot.
  // 4: the slots that the read-out holds are being read, and they differ.
  // 5: the choices made a cycle ahead (free slot, read-out, victim, eviction slot) hold one slot at most.
  // 6: no early install is taken in the cycle of a miss install.
  // 7: while the first reset holds, what the reset clears is clear, and the eviction slot is from its second cycle.
  logic [7:0]  lemma_fail;
  logic [7:0]  lemma_broken;
  logic [15:0] match;
  logic [15:0] miss_slot;
  logic [15:0] states_set;
  logic        open5;
  logic [3:0]  count5;
  logic [2:0]  install5;
  logic        in_reset;

  function automatic logic many(input logic [15:0] value);
    return (value & (value - 16'd1)) != '0;
  endfunction

  assign match = u_gold.a_match;
  assign miss_slot = u_gold.miss_slot;
  assign open5 = u_gold.fill_slots[5] && !u_gold.tag_closed[5];
  assign count5 = u_gold.tag_count[5];
  assign install5 = u_gold.tag_install[5];
  assign in_reset = start_count != 5'd0 && start_count != 5'd16;

  always_comb
    for (int k = 0; k < 16; k++)
      states_set[k] = u_gold.tag_state[k] != 2'd0;

  assign lemma_fail[0] = open5 && count5 < {1'b0, install5};
  assign lemma_fail[1] = open5 && count5 == {1'b0, install5} && install5 != 3'd0 && !(u_gold.a_valid && match[5]);
  assign lemma_fail[2] = u_gold.miss_wait && !(u_gold.a_valid && match == '0);
  assign lemma_fail[3] = u_gold.miss_wait && (many(miss_slot) || miss_slot == '0 ||
                                              (miss_slot & u_gold.free_slots) != miss_slot);
  assign lemma_fail[4] = (u_gold.next_valid && !u_gold.read_slots[u_gold.next_slot]) ||
                         (u_gold.read_active && !u_gold.read_slots[u_gold.read_slot]) ||
                         (u_gold.next_valid && u_gold.read_active && u_gold.next_slot == u_gold.read_slot);
  assign lemma_fail[5] = many(u_gold.free_pick_q) || many(u_gold.read_pick_q) || many(u_gold.victim_q) ||
                         many(u_gold.evict_slot_q);
  assign lemma_fail[6] = u_gold.miss_wait && u_gold.fetch_valid;
  assign lemma_fail[7] = in_reset && (u_gold.a_valid || u_gold.miss_wait || u_gold.fetch_valid || u_gold.l_valid ||
                                      u_gold.next_valid || u_gold.read_active || u_gold.evict_q ||
                                      u_gold.free_pick_q != '0 || u_gold.victim_q != '0 ||
                                      u_gold.read_pick_q != '0 || states_set != '0 ||
                                      (start_count != 5'd1 && u_gold.evict_slot_q != '0));
  assign lemma_broken = start_count == 5'd16 ? {1'b0, lemma_fail[6:0]} : {lemma_fail[7], 7'd0};

  // COPIES
  `include "lane_copies.svh"

endmodule
