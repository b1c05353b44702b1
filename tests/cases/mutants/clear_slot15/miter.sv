// Lane 6 beside its mutated copy, with long resets and frame starts only between frames.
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
  logic [4:0] low_count = '0;
  logic       rst_n;
  logic       frame_start_lane;

  always_ff @(posedge clk)
    if (start_count != 5'd16)
      start_count <= start_count + 1'b1;

  // ASSUMPTIONS
  // The core reset holds low for at least 16 cycles (implementation plan, Resets), so a reset that the input
  // ends early is held on. A frame starts only while the lane is idle or done, which the slice keeps and the
  // lane's frame_start_between_frames assertion checks, so a start at any other time is dropped.
  always_ff @(posedge clk)
    low_count <= rst_n ? 5'd0 : low_count + 5'(low_count != 5'd16);

  assign rst_n = rst_in && start_count == 5'd16 && (low_count == 5'd0 || low_count == 5'd16);
  assign frame_start_lane = frame_start && (!rst_n || u_gold.state == 3'd0 || u_gold.state == 3'd7);

  // LEMMAS
  // Facts of the original lane that the model checker proves along with the claim, so that fewer states stay
  // open: a reset edge clears the eviction, nothing is in flight once the run is over, no slot fills from the
  // table step until the next start, and slot 15 of the copy parts from the original only for one reset cycle.
  logic after_run;
  logic quiet;
  logic lemma_broken;

  assign after_run = u_gold.state inside {3'd0, 3'd4, 3'd5, 3'd6, 3'd7};
  assign quiet = u_gold.state inside {3'd0, 3'd6, 3'd7};
  assign lemma_broken =
    (low_count != 5'd0 && u_gold.evict_q) ||
    (after_run && (u_gold.l_valid || u_gold.a_valid || u_gold.miss_wait || u_gold.fetch_valid)) ||
    (quiet && u_gold.fill_slots != '0) ||
    (u_mut.tag_state[15] != u_gold.tag_state[15] && !(low_count == 5'd1 && u_gold.tag_state[15] == 2'd0));

  // COPIES
  `include "lane_copies.svh"

endmodule
