// Register file on core_clk: configuration, frame control, status, counters and BIST results.
module hnb_top_regs
  import hnb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          mbist_mode,

  // REQUESTS FROM THE AXI4-LITE SLAVE
  input  logic                          lite_request,
  input  logic                          lite_request_write,
  input  logic [9:0]                    lite_request_addr,
  input  logic [31:0]                   lite_request_wdata,
  output logic                          ack,
  output logic                          ack_error,
  output logic [31:0]                   ack_rdata,

  // CONFIGURATION
  output logic [13:0]                   split_tiles,
  output logic [BLOCK_ADDR_W-1:0]       list_base,
  output logic [BLOCK_ADDR_W-1:0]       tail_base,
  output logic [BLOCK_ADDR_W-1:0]       pool_base,
  output logic [BLOCK_ADDR_W-1:0]       pool_limit,
  output logic                          epoch,

  // FRAME
  output logic                          frame_start,
  output logic                          frame_active,
  input  logic                          flush_done,
  input  logic                          axi_error,
  input  logic                          pool_empty,

  // COUNTER EVENTS
  input  logic                          t1_valid,
  input  logic                          t1_last,
  input  logic                          t1_eof,
  input  logic                          split_pass,
  input  logic                          block_granted,
  input  logic [SLICES-1:0][3:0]        appends,
  input  logic [SLICES-1:0][3:0]        drops,

  // MBIST
  output logic                          mbist_start,
  input  logic                          mbist_finish,
  input  logic [MACROS-1:0]             mbist_fail_live,
  input  logic [MACROS-1:0]             mbist_fail,
  input  logic [31:0]                   mbist_cycles,

  // STATUS PINS
  output logic                          stat_busy,
  output logic                          stat_frame_done,
  output logic                          stat_error,
  output logic                          stat_mbist_done,
  output logic                          stat_mbist_fail
);

  // Word addresses
  localparam logic [9:0] A_CTRL = 10'h000;
  localparam logic [9:0] A_STATUS = 10'h001;
  localparam logic [9:0] A_SPLIT_TILES = 10'h002;
  localparam logic [9:0] A_LIST_BASE = 10'h003;
  localparam logic [9:0] A_TAIL_BASE = 10'h004;
  localparam logic [9:0] A_POOL_BASE = 10'h005;
  localparam logic [9:0] A_POOL_LIMIT = 10'h006;
  localparam logic [9:0] A_PATCHES = 10'h008;
  localparam logic [9:0] A_DESCRIPTORS = 10'h009;
  localparam logic [9:0] A_APPENDS = 10'h00A;
  localparam logic [9:0] A_DROPS = 10'h00B;
  localparam logic [9:0] A_BLOCKS = 10'h00C;
  localparam logic [9:0] A_CYCLES = 10'h00D;
  localparam logic [9:0] A_SPLITS = 10'h00E;
  localparam logic [9:0] A_MBIST_FAIL0 = 10'h010;
  localparam logic [9:0] A_MBIST_FAIL1 = 10'h011;
  localparam logic [9:0] A_MBIST_FAIL2 = 10'h012;
  localparam logic [9:0] A_MBIST_CYCLES = 10'h013;

  logic        request_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [31:0] wdata_q;
  logic        access;
  logic        do_write;
  logic        do_read;
  logic        config_write;
  logic        read_only;
  logic        mapped;
  logic        refused;
  logic [31:0] read_data;

  logic        mode_q;
  logic        mode_prev_q;
  logic        start_allowed;
  logic        bist_allowed;
  logic        frame_request;
  logic        bist_request;
  logic        clear_error;
  logic        auto_bist;
  logic        frame_active_d;
  logic        bist_active;
  logic        bist_active_d;
  logic        pool_exhausted;
  logic        pool_exhausted_d;
  logic        axi_failed;
  logic        axi_failed_d;
  logic        frame_done_event;

  logic        patch_event;
  logic        desc_event;
  logic        block_event;
  logic        pass_event;
  logic [5:0]  append_sum;
  logic [5:0]  drop_sum;
  logic [31:0] patches;
  logic [31:0] descriptors;
  logic [31:0] appended;
  logic [31:0] dropped;
  logic [31:0] blocks;
  logic [31:0] cycles;
  logic [31:0] splits;

  // REQUEST CAPTURE FROM LITE_CLK
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_q <= 1'b0;
    else
      request_q <= lite_request;
  end

  always_ff @(posedge clk) begin
    write_q <= lite_request_write;
    addr_q <= lite_request_addr;
    wdata_q <= lite_request_wdata;
  end

  assign access = request_q & ~ack;
  assign do_write = access & write_q;
  assign do_read = access & ~write_q;

  // DECODE
  always_comb begin
    mapped = 1'b1;
    read_only = 1'b0;
    read_data = 32'd0;
    case (addr_q)
      A_CTRL: read_data = 32'd0;
      A_STATUS: begin
        read_only = 1'b1;
        read_data = {25'd0, axi_failed, pool_exhausted, stat_mbist_fail, stat_mbist_done,
                     stat_error, stat_frame_done, stat_busy};
      end
      A_SPLIT_TILES: read_data = {18'd0, split_tiles};
      A_LIST_BASE: read_data = {list_base, 6'd0};
      A_TAIL_BASE: read_data = {tail_base, 6'd0};
      A_POOL_BASE: read_data = {pool_base, 6'd0};
      A_POOL_LIMIT: read_data = {pool_limit, 6'd0};
      A_PATCHES: begin
        read_only = 1'b1;
        read_data = patches;
      end
      A_DESCRIPTORS: begin
        read_only = 1'b1;
        read_data = descriptors;
      end
      A_APPENDS: begin
        read_only = 1'b1;
        read_data = appended;
      end
      A_DROPS: begin
        read_only = 1'b1;
        read_data = dropped;
      end
      A_BLOCKS: begin
        read_only = 1'b1;
        read_data = blocks;
      end
      A_CYCLES: begin
        read_only = 1'b1;
        read_data = cycles;
      end
      A_SPLITS: begin
        read_only = 1'b1;
        read_data = splits;
      end
      A_MBIST_FAIL0: begin
        read_only = 1'b1;
        read_data = mbist_fail[31:0];
      end
      A_MBIST_FAIL1: begin
        read_only = 1'b1;
        read_data = mbist_fail[63:32];
      end
      A_MBIST_FAIL2: begin
        read_only = 1'b1;
        read_data = {26'd0, mbist_fail[MACROS-1:64]};
      end
      A_MBIST_CYCLES: begin
        read_only = 1'b1;
        read_data = mbist_cycles;
      end
      default: mapped = 1'b0;
    endcase
  end

  // CONTROL WRITES
  assign start_allowed = ~stat_busy & ~mode_q;
  assign bist_allowed = ~stat_busy & mode_q;
  assign frame_request = do_write & (addr_q == A_CTRL) & wdata_q[0];
  assign bist_request = do_write & (addr_q == A_CTRL) & wdata_q[2];
  assign clear_error = do_write & (addr_q == A_CTRL) & wdata_q[1];
  assign auto_bist = mode_q & ~mode_prev_q & ~stat_busy & ~frame_start;

  assign config_write = do_write & (addr_q >= A_SPLIT_TILES) & (addr_q <= A_POOL_LIMIT) & ~stat_busy;

  always_comb begin
    refused = 1'b0;
    if (!mapped)
      refused = 1'b1;
    else if (write_q) begin
      if (read_only)
        refused = 1'b1;
      else if (addr_q == A_CTRL)
        refused = (wdata_q[0] & ~start_allowed) | (wdata_q[2] & ~bist_allowed);
      else
        refused = stat_busy;
    end
  end

  // ANSWER
  // The answer stays until the slave drops its request, at least two core cycles.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ack <= 1'b0;
    else if (!request_q)
      ack <= 1'b0;
    else if (access)
      ack <= 1'b1;
  end

  hnb_top_dreg #(.WIDTH(33)) u_answer (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (access),
    .d      ({refused, (do_read && mapped) ? read_data : 32'd0}),
    .q      ({ack_error, ack_rdata})
  );

  // CONFIGURATION REGISTERS
  hnb_top_creg #(.WIDTH(14), .RESET(14'd4)) u_split_tiles (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (config_write & (addr_q == A_SPLIT_TILES)),
    .d      (wdata_q[13:0]),
    .q      (split_tiles)
  );

  hnb_top_creg #(.WIDTH(BLOCK_ADDR_W)) u_list_base (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (config_write & (addr_q == A_LIST_BASE)),
    .d      (wdata_q[31:6]),
    .q      (list_base)
  );

  hnb_top_creg #(.WIDTH(BLOCK_ADDR_W)) u_tail_base (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (config_write & (addr_q == A_TAIL_BASE)),
    .d      (wdata_q[31:6]),
    .q      (tail_base)
  );

  hnb_top_creg #(.WIDTH(BLOCK_ADDR_W)) u_pool_base (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (config_write & (addr_q == A_POOL_BASE)),
    .d      (wdata_q[31:6]),
    .q      (pool_base)
  );

  hnb_top_creg #(.WIDTH(BLOCK_ADDR_W)) u_pool_limit (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (config_write & (addr_q == A_POOL_LIMIT)),
    .d      (wdata_q[31:6]),
    .q      (pool_limit)
  );

  // FRAME AND BIST STATE
  assign frame_done_event = frame_active & flush_done;
  assign frame_active_d = frame_start | (frame_active & ~flush_done);
  assign bist_active_d = mbist_start | (bist_active & ~mbist_finish);
  assign pool_exhausted_d = pool_empty | (pool_exhausted & ~clear_error);
  assign axi_failed_d = axi_error | (axi_failed & ~clear_error);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
      mode_prev_q <= 1'b0;
      frame_start <= 1'b0;
      mbist_start <= 1'b0;
      frame_active <= 1'b0;
      bist_active <= 1'b0;
      epoch <= 1'b0;
      pool_exhausted <= 1'b0;
      axi_failed <= 1'b0;
      stat_busy <= 1'b0;
      stat_frame_done <= 1'b0;
      stat_error <= 1'b0;
      stat_mbist_done <= 1'b0;
      stat_mbist_fail <= 1'b0;
    end else begin
      mode_q <= mbist_mode;
      mode_prev_q <= mode_q;
      frame_start <= frame_request & start_allowed;
      mbist_start <= (bist_request & bist_allowed) | auto_bist;
      frame_active <= frame_active_d;
      bist_active <= bist_active_d;
      if (frame_start)
        epoch <= ~epoch;
      pool_exhausted <= pool_exhausted_d;
      axi_failed <= axi_failed_d;
      stat_busy <= frame_active_d | bist_active_d;
      if (frame_start)
        stat_frame_done <= 1'b0;
      else if (frame_done_event)
        stat_frame_done <= 1'b1;
      stat_error <= pool_exhausted_d | axi_failed_d;
      if (mbist_start) begin
        stat_mbist_done <= 1'b0;
        stat_mbist_fail <= 1'b0;
      end else if (mbist_finish) begin
        stat_mbist_done <= 1'b1;
        stat_mbist_fail <= |mbist_fail_live;
      end
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      patch_event <= 1'b0;
      desc_event <= 1'b0;
      block_event <= 1'b0;
      pass_event <= 1'b0;
      append_sum <= '0;
      drop_sum <= '0;
    end else begin
      patch_event <= t1_valid & t1_last;
      desc_event <= t1_valid & ~t1_eof;
      block_event <= block_granted;
      pass_event <= split_pass;
      append_sum <= 6'(appends[0]) + 6'(appends[1]) + 6'(appends[2]) + 6'(appends[3]);
      drop_sum <= 6'(drops[0]) + 6'(drops[1]) + 6'(drops[2]) + 6'(drops[3]);
    end
  end

  hnb_top_counter #(.INC_W(1)) u_patches (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (frame_start),
    .increment(patch_event),
    .count    (patches)
  );

  hnb_top_counter #(.INC_W(1)) u_descriptors (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (frame_start),
    .increment(desc_event),
    .count    (descriptors)
  );

  hnb_top_counter #(.INC_W(6)) u_appends (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (frame_start),
    .increment(append_sum),
    .count    (appended)
  );

  hnb_top_counter #(.INC_W(6)) u_drops (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (frame_start),
    .increment(drop_sum),
    .count    (dropped)
  );

  hnb_top_counter #(.INC_W(1)) u_blocks (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (frame_start),
    .increment(block_event),
    .count    (blocks)
  );

  hnb_top_counter #(.INC_W(1)) u_cycles (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (frame_start),
    .increment(frame_active),
    .count    (cycles)
  );

  hnb_top_counter #(.INC_W(1)) u_splits (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (frame_start),
    .increment(pass_event),
    .count    (splits)
  );

endmodule
