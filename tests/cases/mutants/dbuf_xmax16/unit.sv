// Word 0 of the descriptor buffer as the slice input converts it, with the largest x in the input range.
module dbuf_convert_unit
  import hnb_pkg::*;
  import hnb_slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 wen,
  input  logic [6:0]           waddr,
  input  logic [63:0]          wdata_in,
  input  logic                 ren,
  input  logic [6:0]           raddr,
  input  logic                 bist_en,
  input  logic                 bist_we,
  input  logic                 bist_re,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_wdata,
  input  logic                 bist_clear,
  output logic                 bist_fail,

  input  logic [1:0]           phase,
  input  logic                 in_valid,
  input  logic [DESC_W-1:64]   upper,
  output logic                 head_valid,
  output slice_desc_t          head,
  output logic [7:0]           head_lanes,
  input  logic                 pop,
  output logic                 empty
);

  logic signed [BOUND_W-1:0] xmax_in;
  logic                      xmax_inside;
  logic [63:0]               wdata;
  logic [63:0]               rdata;

  // ASSUMPTION
  // A 16.4 input lies in [-32768, 32767.9375], so the largest x of any bound lies in [-32767, 32769].
  // A word outside that range is written with the largest x at 0, and every word inside passes unchanged.
  assign xmax_in = wdata_in[D_XMAX +: BOUND_W];
  assign xmax_inside = xmax_in >= -18'sd32767 && xmax_in <= 18'sd32769;
  assign wdata = xmax_inside ? wdata_in : {wdata_in[63:D_XMAX + BOUND_W], {BOUND_W{1'b0}}, wdata_in[D_XMAX-1:0]};

  // DESCRIPTOR BUFFER WORD 0
  hnb_sram_rf u_dbuf0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .wen       (wen),
    .waddr     (waddr),
    .wdata     (wdata),
    .wmask     ({64{1'b1}}),
    .ren       (ren),
    .raddr     (raddr),
    .rdata     (rdata),
    .bist_en   (bist_en),
    .bist_we   (bist_we),
    .bist_re   (bist_re),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_clear(bist_clear),
    .bist_fail (bist_fail)
  );

  // SLICE INPUT
  // The word reaches the slice through the split's output register and three more registers that
  // copy it unchanged, which the unit leaves out: the slice may take a word read at any time.
  hnb_slice_input u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .phase     (phase),
    .in_valid  (in_valid),
    .in_data   ({upper, rdata}),
    .head_valid(head_valid),
    .head      (head),
    .head_lanes(head_lanes),
    .pop       (pop),
    .empty     (empty)
  );

endmodule
