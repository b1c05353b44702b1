// Two-port 128 x 64 register file whose functional write data has bit 34 held at 0.
module hnb_sram_rf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic        mem_wen;
  logic [6:0]  mem_waddr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_wmask;
  logic        mem_ren;
  logic [6:0]  mem_raddr;
  logic        check_q;
  logic        expect_q;
  logic        mismatch;

  // BIST MULTIPLEXER
  assign bist_in_range = ~bist_addr[7];
  assign mem_wen = bist_en ? (bist_we & bist_in_range) : wen;
  assign mem_waddr = bist_en ? bist_addr[6:0] : waddr;
  // MUTANT
  assign mem_wdata = bist_en ? {64{bist_wdata}} : {wdata[63:35], 1'b0, wdata[33:0]};
  assign mem_wmask = bist_en ? {64{1'b1}} : wmask;
  assign mem_ren = bist_en ? (bist_re & bist_in_range) : ren;
  assign mem_raddr = bist_en ? bist_addr[6:0] : raddr;

  // MACRO
  fakeregfile_128x64 u_mem (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (mem_ren),
    .raddr_in (mem_raddr),
    .rdata_out(rdata),
    .wen_in   (mem_wen),
    .waddr_in (mem_waddr),
    .wdata_in (mem_wdata),
    .wmask_in (mem_wmask)
  );

  // READ COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      check_q <= bist_en & bist_re & bist_in_range;
      expect_q <= bist_wdata;
    end
  end

  assign mismatch = check_q & (rdata != {64{expect_q}});

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear)
      bist_fail <= 1'b0;
    else if (mismatch)
      bist_fail <= 1'b1;
  end

endmodule
