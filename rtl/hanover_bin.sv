// Hanover-BIN top level: broadcast, block allocator, AXI4 master, registers and MBIST.
module hanover_bin
  import hnb_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               lite_clk,
  input  logic               lite_rst_n,

  // PATCH INPUT
  input  logic               patch_valid,
  output logic               patch_ready,
  input  logic [PATCH_W-1:0] patch_data,

  // AXI4 WRITE MASTER
  output logic               axi_awvalid,
  input  logic               axi_awready,
  output logic [1:0]         axi_awid,
  output logic [31:0]        axi_awaddr,
  output logic [7:0]         axi_awlen,
  output logic [2:0]         axi_awsize,
  output logic [1:0]         axi_awburst,
  output logic               axi_wvalid,
  input  logic               axi_wready,
  output logic [255:0]       axi_wdata,
  output logic [31:0]        axi_wstrb,
  output logic               axi_wlast,
  input  logic               axi_bvalid,
  output logic               axi_bready,
  input  logic [1:0]         axi_bid,
  input  logic [1:0]         axi_bresp,

  // AXI4-LITE SLAVE
  input  logic               lite_awvalid,
  output logic               lite_awready,
  input  logic [11:0]        lite_awaddr,
  input  logic               lite_wvalid,
  output logic               lite_wready,
  input  logic [31:0]        lite_wdata,
  input  logic [3:0]         lite_wstrb,
  output logic               lite_bvalid,
  input  logic               lite_bready,
  output logic [1:0]         lite_bresp,
  input  logic               lite_arvalid,
  output logic               lite_arready,
  input  logic [11:0]        lite_araddr,
  output logic               lite_rvalid,
  input  logic               lite_rready,
  output logic [31:0]        lite_rdata,
  output logic [1:0]         lite_rresp,

  // STATUS
  output logic               stat_busy,
  output logic               stat_frame_done,
  output logic               stat_error,
  output logic               stat_mbist_done,
  output logic               stat_mbist_fail,

  // TEST
  input  logic               mbist_mode,
  input  logic               scan_en,
  input  logic [CHAINS-1:0]  scan_in,
  output logic [CHAINS-1:0]  scan_out
);

endmodule
