// Lane 6 beside a mutated copy whose append status stays low, with no constraint on the inputs.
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

  logic lemma_broken;

  assign lemma_broken = 1'b0;

  // COPIES
  `include "lane_copies.svh"

endmodule
