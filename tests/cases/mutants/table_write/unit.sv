// Lane 1 of eight with a model of its tail macro, its cache macro as a box and BIST off.
module lane1_unit
  import hnb_pkg::*;
  import hnb_slice_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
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

  hnb_lane #(.LANES(8), .LANE(1)) u_lane (.*);

endmodule
