// Lane macros whose reads come from the miter's inputs, so that both copies see the same words.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  // Only the miter compares the pins, so the model leaves them unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = clk ^ ce_in ^ we_in ^ ^addr_in ^ ^wd_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rd_out = lane_miter.tail_rd;

endmodule

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = rclk ^ wclk ^ ren_in ^ ^raddr_in ^ wen_in ^ ^waddr_in ^ ^wdata_in ^ ^wmask_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rdata_out = lane_miter.cache_rd;

endmodule

// The proof's own step turns each gate into the enable of the registers behind it.
(* blackbox *)
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule
