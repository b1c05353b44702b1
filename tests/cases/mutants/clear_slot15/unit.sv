// Lane 6 of eight with its macros as boxes, long resets and frame starts only between frames.
module lane6_starts_unit
  import hnb_pkg::*;
  import hnb_slice_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_in,
  input  logic                    scan_en,
  input  logic [1:0]              phase,
  input  logic [BLOCK_ADDR_W-1:0] list_base,
  input  logic [BLOCK_ADDR_W-1:0] tail_base,
  input  logic                    frame_start,
  input  logic                    desc_push,
  input  slice_desc_t             desc,
  output logic                    desc_room,
  input  logic                    spare_push,
  input  logic [BLOCK_ADDR_W-1:0] spare_addr,
  input  logic                    spare_empty,
  output logic                    spare_need,
  output logic                    block_ready,
  output logic [BLOCK_ADDR_W-1:0] block_addr,
  output logic                    block_low,
  output logic                    block_high,
  output logic [2*BEAT_W-1:0]     block_data,
  output logic [7:0]              block_strb,
  input  logic                    block_taken,
  output logic                    in_init,
  output logic                    done,
  output logic                    idle,
  output logic                    append,
  output logic                    drop,
  input  logic                    bist_en,
  input  logic                    bist_we,
  input  logic                    bist_re,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_wdata,
  input  logic                    bist_clear,
  output logic [1:0]              bist_fail
);

  logic [4:0] low_count;
  logic       rst_n;
  logic       started;
  logic       frame_start_lane;

  // ASSUMPTIONS
  // The core reset holds low for at least 16 cycles (implementation plan, Resets), so a reset that the input
  // ends early is held on. A frame starts only while the lane is idle, before its first start since the reset,
  // or done, which the slice keeps and the lane's frame_start_between_frames assertion checks.
  always_ff @(posedge clk)
    low_count <= rst_n ? 5'd0 : low_count + 5'(low_count != 5'd16);

  assign rst_n = rst_in && (low_count == 5'd0 || low_count == 5'd16);

  always_ff @(posedge clk)
    if (!rst_n)
      started <= 1'b0;
    else if (frame_start_lane)
      started <= 1'b1;

  assign frame_start_lane = frame_start && (!rst_n || !started || done);

  hnb_lane #(.LANES(8), .LANE(6)) u_lane (.*, .frame_start(frame_start_lane));

endmodule
