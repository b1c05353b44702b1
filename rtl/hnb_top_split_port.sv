// Top registers beside the split partition's east edge: T1, configuration, BIST command and returns.
module hnb_top_split_port
  import hnb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // DESCRIPTOR STAGE T1
  input  logic               split_desc_valid,
  input  logic [DESC_W-1:0]  split_desc_data,
  output logic               t1_valid,
  output logic [DESC_W-1:0]  t1_data,

  // CONFIGURATION
  input  logic [13:0]        split_tiles,
  input  logic               epoch,
  output logic [13:0]        cfg_split_tiles,
  output logic               cfg_epoch,

  // BIST COMMAND
  input  logic               bist_en_in,
  input  logic               bist_we_in,
  input  logic               bist_re_in,
  input  logic [7:0]         bist_addr_in,
  input  logic               bist_wdata_in,
  input  logic               bist_clear_in,
  output logic               bist_en,
  output logic               bist_we,
  output logic               bist_re,
  output logic [7:0]         bist_addr,
  output logic               bist_wdata,
  output logic               bist_clear,

  // RETURNS FROM THE SPLIT
  input  logic               split_stat_split,
  input  logic [5:0]         split_bist_fail,
  output logic               split_pass,
  output logic [5:0]         bist_fail
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      cfg_epoch <= 1'b0;
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_clear <= 1'b0;
      split_pass <= 1'b0;
      bist_fail <= '0;
    end else begin
      t1_valid <= split_desc_valid;
      cfg_epoch <= epoch;
      bist_en <= bist_en_in;
      bist_we <= bist_we_in;
      bist_re <= bist_re_in;
      bist_clear <= bist_clear_in;
      split_pass <= split_stat_split;
      bist_fail <= split_bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    cfg_split_tiles <= split_tiles;
    bist_addr <= bist_addr_in;
    bist_wdata <= bist_wdata_in;
  end

  hnb_top_dreg #(.WIDTH(DESC_W)) u_t1 (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (split_desc_valid),
    .d      (split_desc_data),
    .q      (t1_data)
  );

endmodule
