// Single-port macro with its BIST multiplexer and read compare.
module hnb_sram_sp #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ce,
  input  logic             we,
  input  logic [AW-1:0]    addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,

  input  logic             bist_en,
  input  logic             bist_we,
  input  logic             bist_re,
  input  logic [7:0]       bist_addr,
  input  logic             bist_wdata,
  input  logic             bist_clear,
  output logic             bist_fail
);

  logic             bist_in_range;
  logic             mem_ce;
  logic             mem_we;
  logic [AW-1:0]    mem_addr;
  logic [WIDTH-1:0] mem_wdata;
  logic             check_q;
  logic             expect_q;
  logic             mismatch;

  // BIST MULTIPLEXER
  assign bist_in_range = ({24'd0, bist_addr} < DEPTH);
  assign mem_ce = bist_en ? ((bist_we | bist_re) & bist_in_range) : ce;
  assign mem_we = bist_en ? bist_we : we;
  assign mem_addr = bist_en ? bist_addr[AW-1:0] : addr;
  assign mem_wdata = bist_en ? {WIDTH{bist_wdata}} : wdata;

  // MACRO
  generate
    if (DEPTH == 64 && WIDTH == 256) begin : g_64x256
      fakeram7_64x256 u_mem (
        .clk    (clk),
        .ce_in  (mem_ce),
        .we_in  (mem_we),
        .addr_in(mem_addr),
        .wd_in  (mem_wdata),
        .rd_out (rdata)
      );
    end else begin : g_256x32
      fakeram7_256x32 u_mem (
        .clk    (clk),
        .ce_in  (mem_ce),
        .we_in  (mem_we),
        .addr_in(mem_addr),
        .wd_in  (mem_wdata),
        .rd_out (rdata)
      );
    end
  endgenerate

  // READ COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      check_q <= bist_en & bist_re & ~bist_we & bist_in_range;
      expect_q <= bist_wdata;
    end
  end

  assign mismatch = check_q & (rdata != {WIDTH{expect_q}});

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear)
      bist_fail <= 1'b0;
    else if (mismatch)
      bist_fail <= 1'b1;
  end

endmodule
