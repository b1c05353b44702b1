// Lane macros for the miter of the tail table survivor. The tail macro keeps the word at the miter's tracked
// address and returns the old word on a write, as the macro does; a read of any other address returns the
// miter's input word. The cache macro's reads come from the miter's inputs.
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] word;
  logic [31:0] read_q;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in && addr_in == lane_miter.track)
        word <= wd_in;
      read_q <= (addr_in == lane_miter.track) ? word : lane_miter.tail_rd;
    end
  end

  assign rd_out = read_q;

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
