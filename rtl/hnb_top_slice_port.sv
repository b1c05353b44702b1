// Top registers beside a slice's west pins: T2, configuration, grant, BIST command and returns.
module hnb_top_slice_port
  import hnb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // DESCRIPTOR STAGE T2
  input  logic                    t1_valid,
  input  logic [DESC_W-1:0]       t1_data,
  output logic                    desc_valid,
  output logic [DESC_W-1:0]       desc_data,

  // CONFIGURATION
  input  logic [BLOCK_ADDR_W-1:0] list_base,
  input  logic [BLOCK_ADDR_W-1:0] tail_base,
  input  logic                    epoch,
  output logic [BLOCK_ADDR_W-1:0] cfg_list_base,
  output logic [BLOCK_ADDR_W-1:0] cfg_tail_base,
  output logic                    cfg_epoch,

  // BLOCK GRANT
  input  logic                    grant_valid,
  input  logic [BLOCK_ADDR_W-1:0] grant_addr,
  input  logic                    grant_empty,
  input  logic                    grant_epoch,
  output logic                    alloc_valid,
  output logic [BLOCK_ADDR_W-1:0] alloc_addr,
  output logic                    alloc_empty,
  output logic                    alloc_epoch,

  // BIST COMMAND
  input  logic                    bist_en_in,
  input  logic                    bist_we_in,
  input  logic                    bist_re_in,
  input  logic [7:0]              bist_addr_in,
  input  logic                    bist_wdata_in,
  input  logic                    bist_clear_in,
  output logic                    bist_en,
  output logic                    bist_we,
  output logic                    bist_re,
  output logic [7:0]              bist_addr,
  output logic                    bist_wdata,
  output logic                    bist_clear,

  // RETURNS FROM THE SLICE
  input  logic                    slice_desc_credit,
  input  logic                    slice_alloc_credit,
  input  logic [3:0]              slice_appends,
  input  logic [3:0]              slice_drops,
  input  logic [15:0]             slice_bist_fail,
  output logic                    desc_credit,
  output logic                    alloc_credit,
  output logic [3:0]              appends,
  output logic [3:0]              drops,
  output logic [15:0]             bist_fail
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      cfg_epoch <= 1'b0;
      alloc_valid <= 1'b0;
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_clear <= 1'b0;
      desc_credit <= 1'b0;
      alloc_credit <= 1'b0;
      appends <= '0;
      drops <= '0;
      bist_fail <= '0;
    end else begin
      desc_valid <= t1_valid;
      cfg_epoch <= epoch;
      alloc_valid <= grant_valid;
      bist_en <= bist_en_in;
      bist_we <= bist_we_in;
      bist_re <= bist_re_in;
      bist_clear <= bist_clear_in;
      desc_credit <= slice_desc_credit;
      alloc_credit <= slice_alloc_credit;
      appends <= slice_appends;
      drops <= slice_drops;
      bist_fail <= slice_bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    cfg_list_base <= list_base;
    cfg_tail_base <= tail_base;
    bist_addr <= bist_addr_in;
    bist_wdata <= bist_wdata_in;
  end

  hnb_top_dreg #(.WIDTH(DESC_W)) u_t2 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (t1_valid),
    .d      (t1_data),
    .q      (desc_data)
  );

  hnb_top_dreg #(.WIDTH(BLOCK_ADDR_W + 2)) u_grant (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (grant_valid),
    .d      ({grant_addr, grant_empty, grant_epoch}),
    .q      ({alloc_addr, alloc_empty, alloc_epoch})
  );

endmodule
