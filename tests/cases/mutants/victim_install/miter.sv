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
  output logic                    lemma_bad,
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
  // Facts of the original lane that the model checker proves along with the claim, so that fewer states stay
  // open: slot 5 never counts below its install position, an open slot 5 that has had no append since its
  // install is the append stage's match, a miss in flight has no match, the match is one-hot, and the append
  // stage's copy of the matched slot's count is current.
  logic [15:0] match;
  logic        fill5;
  logic        lemma_broken;

  assign match = u_gold.a_match;
  assign fill5 = u_gold.tag_state[5] == 2'd1;
  assign lemma_broken =
    (fill5 && !u_gold.tag_closed[5] && u_gold.tag_count[5] < {1'b0, u_gold.tag_install[5]}) ||
    (fill5 && !u_gold.tag_closed[5] && u_gold.tag_count[5] == {1'b0, u_gold.tag_install[5]} &&
     u_gold.tag_install[5] != 3'd0 && !(u_gold.a_valid && match[5])) ||
    (u_gold.miss_wait && !(u_gold.a_valid && match == '0)) ||
    (u_gold.a_valid && (match & (match - 16'd1)) != '0) ||
    (u_gold.a_valid && match != '0 && (u_gold.a_count != u_gold.tag_count[u_gold.a_slot] ||
                                       u_gold.a_closed != u_gold.tag_closed[u_gold.a_slot]));

  // COPIES
  `include "lane_copies.svh"

endmodule
