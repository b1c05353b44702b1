// Bin slice: tests the tiles of one interleave phase and builds their lists.
module hnb_slice
  import hnb_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [1:0]             slice_phase,    // tie-off: tx mod 2 in bit 0, ty mod 2 in bit 1

  // DESCRIPTOR LINK
  input  logic                   desc_valid,
  input  logic [DESC_W-1:0]      desc_data,
  output logic                   desc_credit,

  // CONFIGURATION
  input  logic [BLOCK_ADDR_W-1:0] cfg_list_base,
  input  logic [BLOCK_ADDR_W-1:0] cfg_tail_base,
  input  logic                   cfg_epoch,      // toggles at every frame start

  // BLOCK ALLOCATOR LINK
  input  logic                   alloc_valid,
  input  logic [BLOCK_ADDR_W-1:0] alloc_addr,
  input  logic                   alloc_empty,    // pool exhausted, no block
  input  logic                   alloc_epoch,
  output logic                   alloc_credit,

  // FLUSH LINK
  output logic                   flush_valid,
  output logic [BEAT_ADDR_W-1:0] flush_addr,
  output logic [BEAT_W-1:0]      flush_data,
  output logic [31:0]            flush_strb,
  output logic                   flush_last,     // last beat of a burst
  output logic                   flush_eof,      // frame-end marker, no data
  input  logic                   flush_credit,

  // STATUS
  output logic [3:0]             stat_appends,
  output logic [3:0]             stat_drops,
  output logic                   stat_idle,

  // MBIST
  input  logic                   bist_en,
  input  logic                   bist_we,
  input  logic                   bist_re,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_wdata,
  input  logic                   bist_clear,
  output logic [15:0]            bist_fail,

  // SCAN
  input  logic                   scan_en,
  input  logic [11:0]            scan_in,
  output logic [11:0]            scan_out
);

endmodule
