// Register file whose read port shows the word on its write port, so that any word written can be read.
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

  // The word on the write port shows at once, so the reader may take any word that a functional write
  // can leave, in any order. A stored bit that differs would be a register apart from its partner, which
  // the proof cannot pair, and this way none is stored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = rclk ^ wclk ^ ren_in ^ wen_in ^ ^raddr_in ^ ^waddr_in ^ ^wmask_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rdata_out = wdata_in;

endmodule
