// Split partition: bounds patches and subdivides them into descriptors.
module hnb_split
  import hnb_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,     // from the top's reset pipeline

  // PATCH INPUT
  input  logic               patch_valid,
  output logic               patch_ready,
  input  logic [PATCH_W-1:0] patch_data,

  // CONFIGURATION
  input  logic [13:0]        cfg_split_tiles,
  input  logic               cfg_epoch,      // toggles at every frame start

  // DESCRIPTOR LINK
  output logic               desc_valid,
  output logic [DESC_W-1:0]  desc_data,
  input  logic               desc_credit,

  // STATUS
  output logic               stat_split,     // one split pass this cycle
  output logic               stat_idle,

  // MBIST
  input  logic               bist_en,
  input  logic               bist_we,
  input  logic               bist_re,
  input  logic [7:0]         bist_addr,
  input  logic               bist_wdata,
  input  logic               bist_clear,
  output logic [5:0]         bist_fail,

  // SCAN
  input  logic               scan_en,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

endmodule
