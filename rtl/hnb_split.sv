// Split partition: bounds patches and subdivides them into descriptors.
module hnb_split
  import hnb_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,     // from the top's reset pipeline

  // PATCH INPUT
  input  logic               patch_valid,
  output logic               patch_ready,
  /* verilator lint_off UNUSEDSIGNAL */     // flag bits above the end of frame are reserved
  input  logic [PATCH_W-1:0] patch_data,
  /* verilator lint_on UNUSEDSIGNAL */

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
  /* verilator lint_off UNUSEDSIGNAL */     // the chains are stitched after placement
  input  logic [7:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]         scan_out
);

  localparam int NET = 32 * COORD_W;
  localparam int QUEUE_DEPTH = 7;
  localparam int SPACE_W = $clog2(QUEUE_DEPTH + 1);

  // PIN REGISTERS
  logic        rst_n;
  logic [13:0] split_tiles_q;
  logic        epoch_q;
  logic        credit_q;
  logic        bist_en_q;
  logic        bist_we_q;
  logic        bist_re_q;
  logic [7:0]  bist_addr_q;
  logic        bist_wdata_q;
  logic        bist_clear_q;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    split_tiles_q <= cfg_split_tiles;
    epoch_q <= cfg_epoch;
    credit_q <= desc_credit;
    bist_en_q <= bist_en;
    bist_we_q <= bist_we;
    bist_re_q <= bist_re;
    bist_addr_q <= bist_addr;
    bist_wdata_q <= bist_wdata;
    bist_clear_q <= bist_clear;
  end

  // INPUT QUEUE
  logic                     queue_valid;
  logic [PATCH_FLAGS_LSB:0] queue_patch;
  logic                     queue_ready;
  logic                     input_active;

  hnb_split_input u_input (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .patch_valid(patch_valid),
    .patch_ready(patch_ready),
    .patch_data (patch_data[PATCH_FLAGS_LSB:0]),
    .epoch      (epoch_q),
    .out_valid  (queue_valid),
    .out_patch  (queue_patch),
    .out_ready  (queue_ready),
    .active     (input_active)
  );

  // SPLIT LOOP
  logic                 next_valid;
  logic                 next_from_pool;
  logic                 next_root;
  logic                 next_replay;
  logic                 next_keep_high;
  logic [12:0]          next_meta;
  logic [NET-1:0]       pool_rdata;
  logic [NET-1:0]       pool_wdata;
  logic                 pass_valid;
  logic [12:0]          pass_meta;
  logic [8*BOUND_W-1:0] pass_bound_low;
  logic [8*BOUND_W-1:0] pass_bound_high;
  logic [13:0]          pass_count_low;
  logic [13:0]          pass_count_high;
  logic                 early_valid;
  logic [12:0]          early_meta;
  logic                 loop_active;

  hnb_split_loop u_loop (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .next_valid     (next_valid),
    .next_from_pool (next_from_pool),
    .next_root      (next_root),
    .next_replay    (next_replay),
    .next_keep_high (next_keep_high),
    .next_meta      (next_meta),
    .root_points    (queue_patch[16*POINT_W-1:0]),
    .pool_rdata     (pool_rdata),
    .pool_wdata     (pool_wdata),
    .pass_valid     (pass_valid),
    .pass_meta      (pass_meta),
    .pass_bound_low (pass_bound_low),
    .pass_bound_high(pass_bound_high),
    .pass_count_low (pass_count_low),
    .pass_count_high(pass_count_high),
    .early_valid    (early_valid),
    .early_meta     (early_meta),
    .active         (loop_active)
  );

  // DECISION STAGE
  logic         pool_ce;
  logic         pool_we;
  logic [5:0]   pool_addr;
  logic [5:0]   seg_free_count;
  logic [4:0]   seg_low;
  logic [4:0]   seg_high;
  logic         alloc_low;
  logic         alloc_high;
  logic         link;
  logic [4:0]   link_from;
  logic         head_push;
  logic         head_eof;
  logic [SPACE_W-1:0] queue_space;
  logic         order_room;
  logic         push_first;
  logic [180:0] data_first;
  logic         push_second;
  logic [180:0] data_second;
  logic         split_pass;
  logic         commit_active;
  logic         bypass_open;
  logic         reader_active;
  logic [4:0]   reader_seg;
  logic         reader_yield;
  logic         bypass_ready;
  logic         bypass_due;
  logic         bypass;
  logic [180:0] bypass_data;

  hnb_split_commit #(.SPACE_W(SPACE_W)) u_commit (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .split_tiles    (split_tiles_q),
    .pass_valid     (pass_valid),
    .pass_meta      (pass_meta),
    .pass_bound_low (pass_bound_low),
    .pass_bound_high(pass_bound_high),
    .pass_count_low (pass_count_low),
    .pass_count_high(pass_count_high),
    .next_valid     (next_valid),
    .next_from_pool (next_from_pool),
    .next_root      (next_root),
    .next_replay    (next_replay),
    .next_keep_high (next_keep_high),
    .next_meta      (next_meta),
    .patch_valid    (queue_valid),
    .patch_id       (queue_patch[PATCH_ID_LSB +: ID_W]),
    .patch_eof      (queue_patch[PATCH_FLAGS_LSB]),
    .patch_take     (queue_ready),
    .pool_ce        (pool_ce),
    .pool_we        (pool_we),
    .pool_addr      (pool_addr),
    .seg_free_count (seg_free_count),
    .seg_low        (seg_low),
    .seg_high       (seg_high),
    .alloc_low      (alloc_low),
    .alloc_high     (alloc_high),
    .link           (link),
    .link_from      (link_from),
    .head_push      (head_push),
    .head_eof       (head_eof),
    .queue_space    (queue_space),
    .order_room     (order_room),
    .push_first     (push_first),
    .data_first     (data_first),
    .push_second    (push_second),
    .data_second    (data_second),
    .early_valid    (early_valid),
    .early_meta     (early_meta),
    .bypass_open    (bypass_open),
    .reader_active  (reader_active),
    .reader_seg     (reader_seg),
    .bypass_ready   (bypass_ready),
    .bypass_due     (bypass_due),
    .reader_yield   (reader_yield),
    .bypass         (bypass),
    .bypass_data    (bypass_data),
    .split_pass     (split_pass),
    .active         (commit_active)
  );

  // DESCRIPTOR QUEUE
  logic         head_valid;
  logic [180:0] head_data;

  hnb_split_queue #(.WIDTH(181), .DEPTH(QUEUE_DEPTH)) u_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_first (push_first),
    .data_first (data_first),
    .push_second(push_second),
    .data_second(data_second),
    .space      (queue_space),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  // DESCRIPTOR BUFFER AND OUTPUT
  logic              dbuf_write;
  logic [6:0]        dbuf_waddr;
  logic [DESC_W-1:0] dbuf_wdata;
  logic              dbuf_read;
  logic [6:0]        dbuf_raddr;
  logic [DESC_W-1:0] dbuf_rdata;
  logic              output_active;

  hnb_split_output u_output (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .seg_free_count(seg_free_count),
    .seg_low       (seg_low),
    .seg_high      (seg_high),
    .alloc_low     (alloc_low),
    .alloc_high    (alloc_high),
    .link          (link),
    .link_from     (link_from),
    .head_push     (head_push),
    .head_eof      (head_eof),
    .order_room    (order_room),
    .queue_valid   (head_valid),
    .queue_data    (head_data),
    .write_enable  (dbuf_write),
    .write_addr    (dbuf_waddr),
    .write_data    (dbuf_wdata),
    .read_enable   (dbuf_read),
    .read_addr     (dbuf_raddr),
    .read_data     (dbuf_rdata),
    .bypass_open   (bypass_open),
    .reader_active (reader_active),
    .reader_seg    (reader_seg),
    .reader_yield  (reader_yield),
    .bypass_ready  (bypass_ready),
    .bypass_due    (bypass_due),
    .bypass        (bypass),
    .bypass_data   (bypass_data),
    .credit        (credit_q),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .active        (output_active)
  );

  // MACROS
  logic [5:0] macro_fail;


  hnb_sram_sp #(.DEPTH(64), .WIDTH(256)) u_pool0 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .ce        (pool_ce),
    .we        (pool_we),
    .addr      (pool_addr),
    .wdata     (pool_wdata[255:0]),
    .rdata     (pool_rdata[255:0]),
    .bist_en   (bist_en_q),
    .bist_we   (bist_we_q),
    .bist_re   (bist_re_q),
    .bist_addr (bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_clear(bist_clear_q),
    .bist_fail (macro_fail[0])
  );

  hnb_sram_sp #(.DEPTH(64), .WIDTH(256)) u_pool1 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .ce        (pool_ce),
    .we        (pool_we),
    .addr      (pool_addr),
    .wdata     (pool_wdata[511:256]),
    .rdata     (pool_rdata[511:256]),
    .bist_en   (bist_en_q),
    .bist_we   (bist_we_q),
    .bist_re   (bist_re_q),
    .bist_addr (bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_clear(bist_clear_q),
    .bist_fail (macro_fail[1])
  );

  hnb_sram_sp #(.DEPTH(64), .WIDTH(256)) u_pool2 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .ce        (pool_ce),
    .we        (pool_we),
    .addr      (pool_addr),
    .wdata     (pool_wdata[767:512]),
    .rdata     (pool_rdata[767:512]),
    .bist_en   (bist_en_q),
    .bist_we   (bist_we_q),
    .bist_re   (bist_re_q),
    .bist_addr (bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_clear(bist_clear_q),
    .bist_fail (macro_fail[2])
  );

  hnb_sram_rf u_dbuf0 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .wen       (dbuf_write),
    .waddr     (dbuf_waddr),
    .wdata     (dbuf_wdata[63:0]),
    .wmask     ({64{1'b1}}),
    .ren       (dbuf_read),
    .raddr     (dbuf_raddr),
    .rdata     (dbuf_rdata[63:0]),
    .bist_en   (bist_en_q),
    .bist_we   (bist_we_q),
    .bist_re   (bist_re_q),
    .bist_addr (bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_clear(bist_clear_q),
    .bist_fail (macro_fail[3])
  );

  hnb_sram_rf u_dbuf1 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .wen       (dbuf_write),
    .waddr     (dbuf_waddr),
    .wdata     (dbuf_wdata[127:64]),
    .wmask     ({64{1'b1}}),
    .ren       (dbuf_read),
    .raddr     (dbuf_raddr),
    .rdata     (dbuf_rdata[127:64]),
    .bist_en   (bist_en_q),
    .bist_we   (bist_we_q),
    .bist_re   (bist_re_q),
    .bist_addr (bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_clear(bist_clear_q),
    .bist_fail (macro_fail[4])
  );

  hnb_sram_rf u_dbuf2 (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .wen       (dbuf_write),
    .waddr     (dbuf_waddr),
    .wdata     (dbuf_wdata[191:128]),
    .wmask     ({64{1'b1}}),
    .ren       (dbuf_read),
    .raddr     (dbuf_raddr),
    .rdata     (dbuf_rdata[191:128]),
    .bist_en   (bist_en_q),
    .bist_we   (bist_we_q),
    .bist_re   (bist_re_q),
    .bist_addr (bist_addr_q),
    .bist_wdata(bist_wdata_q),
    .bist_clear(bist_clear_q),
    .bist_fail (macro_fail[5])
  );

  // STATUS AND TEST OUTPUTS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stat_split <= 1'b0;
      stat_idle <= 1'b1;
      bist_fail <= '0;
    end else begin
      stat_split <= split_pass;
      stat_idle <= ~(input_active | loop_active | commit_active | output_active);
      bist_fail <= macro_fail;
    end
  end

  // The flow stitches the chains after placement.
  assign scan_out = '0;

endmodule
