module hnb_tb;
  import hnb_tb_pkg::*;

  // CLOCKS, RESETS AND MODE PINS
  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic lite_sample = 1'b0;
  logic core_rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic mbist_mode = 1'b0;
  logic core_rst_next = 1'b0;
  logic lite_rst_next = 1'b0;
  logic mbist_next = 1'b0;
  logic scan_en = 1'b0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;

  // DUT PORTS
  logic patch_valid;
  logic patch_ready;
  logic [671:0] patch_data;
  logic axi_awvalid;
  logic axi_awready;
  logic [1:0] axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bid;
  logic [1:0] axi_bresp;
  logic lite_awvalid;
  logic lite_awready;
  logic [11:0] lite_awaddr;
  logic lite_wvalid;
  logic lite_wready;
  logic [31:0] lite_wdata;
  logic [3:0] lite_wstrb;
  logic lite_bvalid;
  logic lite_bready;
  logic [1:0] lite_bresp;
  logic lite_arvalid;
  logic lite_arready;
  logic [11:0] lite_araddr;
  logic lite_rvalid;
  logic lite_rready;
  logic [31:0] lite_rdata;
  logic [1:0] lite_rresp;
  logic stat_busy;
  logic stat_frame_done;
  logic stat_error;
  logic stat_mbist_done;
  logic stat_mbist_fail;

  // RUN STATE
  typedef enum int {ACT_NONE, ACT_ENTRIES, ACT_DESCRIPTORS, ACT_SPLITS, ACT_APPENDS, ACT_PROBES, ACT_LITE_RESET} action_t;

  string test_name = "";
  string cases_folder = "tests/cases";
  string case_folder = "";
  string case_list [$];                          // cases run one after the other
  bit frame_test = 1'b1;
  action_t action = ACT_NONE;                    // done in parallel with the first frame
  string figure = "";
  real goal = 0.0;
  int max_frames = 64;
  int clear_after = -1;                          // bit k: CLEAR_ERROR after frame k
  bit need_exhaust = 1'b0;
  bit test_done = 1'b0;
  longint watchdog_edges = 60000;
  longint frame_start_edge = 0;
  longint frame_done_edge = -1;
  bit frame_done_armed = 1'b0;
  bit frame_abort = 1'b0;                        // the frame stalled, so waits inside it give up
  longint w_entries_at_start = 0;
  logic [6:0] sticky = '0;                       // error bits that STATUS should hold
  bit measure_ok = 1'b0;
  real measured_rate = 0.0;
  int window_from = 0;                           // ACT_APPENDS window, in accepted patches
  int window_to = 0;
  bit busy_probes_done = 1'b0;
  int run_frames = 0;                            // frames finished in this run
  logic [31:0] start_ctrl = FRAME_START;         // CTRL value that starts the next frame
  logic [1:0] start_want = OKAY;
  bit start_clears = 1'b0;                       // the start also clears the error bits

  // The lite clock toggles on every core rising edge, so its rising edges fall on odd core edges. The pins that
  // the flow drives change here, at the falling edge, like every other input.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 4.0);
      core_edge++;
      sample_clk = 1'b1;
      lite_sample = core_edge % 2 == 1;
      #(period_ns / 4.0);
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      sample_clk = 1'b0;
      lite_sample = 1'b0;
      #(drive_delay());
      core_rst_n = core_rst_next;
      mbist_mode = mbist_next;
      if (lite_clk)
        lite_rst_n = lite_rst_next;
      #(period_ns / 2.0 - drive_delay());
      core_clk = 1'b0;
    end
  end

  hanover_bin dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lite_clk        (lite_clk),
    .lite_rst_n      (lite_rst_n),
    .patch_valid     (patch_valid),
    .patch_ready     (patch_ready),
    .patch_data      (patch_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .lite_awvalid    (lite_awvalid),
    .lite_awready    (lite_awready),
    .lite_awaddr     (lite_awaddr),
    .lite_wvalid     (lite_wvalid),
    .lite_wready     (lite_wready),
    .lite_wdata      (lite_wdata),
    .lite_wstrb      (lite_wstrb),
    .lite_bvalid     (lite_bvalid),
    .lite_bready     (lite_bready),
    .lite_bresp      (lite_bresp),
    .lite_arvalid    (lite_arvalid),
    .lite_arready    (lite_arready),
    .lite_araddr     (lite_araddr),
    .lite_rvalid     (lite_rvalid),
    .lite_rready     (lite_rready),
    .lite_rdata      (lite_rdata),
    .lite_rresp      (lite_rresp),
    .stat_busy       (stat_busy),
    .stat_frame_done (stat_frame_done),
    .stat_error      (stat_error),
    .stat_mbist_done (stat_mbist_done),
    .stat_mbist_fail (stat_mbist_fail),
    .mbist_mode      (mbist_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  hnb_tb_l2 u_l2 (
    .core_clk    (core_clk),
    .sample_clk  (sample_clk),
    .core_rst_n  (core_rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bready  (axi_bready),
    .axi_bvalid  (axi_bvalid),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

  hnb_tb_lite u_lite (
    .lite_clk     (lite_clk),
    .lite_sample  (lite_sample),
    .lite_rst_n   (lite_rst_n),
    .lite_awvalid (lite_awvalid),
    .lite_awready (lite_awready),
    .lite_awaddr  (lite_awaddr),
    .lite_wvalid  (lite_wvalid),
    .lite_wready  (lite_wready),
    .lite_wdata   (lite_wdata),
    .lite_wstrb   (lite_wstrb),
    .lite_bvalid  (lite_bvalid),
    .lite_bready  (lite_bready),
    .lite_bresp   (lite_bresp),
    .lite_arvalid (lite_arvalid),
    .lite_arready (lite_arready),
    .lite_araddr  (lite_araddr),
    .lite_rvalid  (lite_rvalid),
    .lite_rready  (lite_rready),
    .lite_rdata   (lite_rdata),
    .lite_rresp   (lite_rresp)
  );

  hnb_tb_patch u_patch (
    .core_clk    (core_clk),
    .sample_clk  (sample_clk),
    .patch_valid (patch_valid),
    .patch_ready (patch_ready),
    .patch_data  (patch_data)
  );

  hnb_tb_lists u_lists ();

  // PORT RULES AROUND RESET
  always @(posedge sample_clk) begin
    if (core_checks_on(core_edge)) begin
      checks++;
      if (core_in_reset(core_edge)) begin
        if (patch_ready || axi_awvalid || axi_wvalid || axi_bready)
          fail($sformatf("core_rst_n sampled low from edge %0d to %0d: at edge %0d patch_ready %0d awvalid %0d wvalid %0d bready %0d",
                         reset_low_edge, reset_high_edge - 1, core_edge, patch_ready, axi_awvalid, axi_wvalid, axi_bready));
        if (stat_busy || stat_frame_done || stat_error || stat_mbist_done || stat_mbist_fail)
          fail($sformatf("a status output is high at edge %0d, inside the core reset", core_edge));
      end else begin
        if (!axi_bready)
          fail($sformatf("axi_bready is low at edge %0d while the block is out of reset", core_edge));
        if (!frame_open && !core_reset_pending(core_edge) && (axi_awvalid || axi_wvalid))
          fail("an AXI write request is valid outside a frame");
      end
    end
  end

  // FRAME_DONE of the previous frame stays high until FRAME_START acts, so the new one counts only after it fell.
  always @(posedge sample_clk) begin
    if (!stat_frame_done)
      frame_done_armed = 1'b1;
    else if (frame_done_armed && frame_done_edge < 0 && frame_open && core_checks_on(core_edge) && !core_in_reset(core_edge))
      frame_done_edge = core_edge;
  end

  always @(posedge sample_clk) begin
    if (core_edge > watchdog_edges) begin
      fail($sformatf("watchdog: the run passed %0d core cycles", watchdog_edges));
      verdict();
    end
  end

  // VERDICT
  task automatic verdict();
    @(negedge core_clk);
    $display("test %s: %0d checks, %0d failures", test_name, checks, errors);
    $display("FIGURE cycles %0d", core_edge);
    if (checks == 0)
      $display("BENCH FAIL: no check ran");
    else if (!test_done)
      $display("BENCH FAIL: the test did not reach its end");
    else if (errors > 0)
      $display("BENCH FAIL: %0d failures", errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // WAITING
  task automatic edges(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_edge(input longint number);
    while (core_edge < number)
      @(posedge core_clk);
  endtask

  // Status outputs are read at the falling edge, where they are stable.
  task automatic settle();
    @(negedge core_clk);
  endtask

  task automatic axi_profile(input int aw_pct, input int w_pct, input int delay_min, input int delay_max);
    aw_ready_pct = aw_pct;
    w_ready_pct = w_pct;
    b_delay_min = delay_min;
    b_delay_max = delay_max;
    stall_every = 0;
    stall_length = 0;
    stall_channels = 3;
    b_error_every = 0;
  endtask

  // REGISTER SERVICE
  // Register accesses run in one process, so that each call site holds only a request and a wait.
  typedef enum int {OP_WRITE, OP_READ} op_t;

  int op_posted = 0;
  int op_served = 0;
  op_t op_kind = OP_READ;
  logic [11:0] op_addr = '0;
  logic [31:0] op_data = '0;
  logic [31:0] op_mask = '0;
  logic [1:0] op_want = OKAY;
  bit op_compare = 1'b0;
  string op_what = "";
  logic [31:0] op_result = '0;

  always begin
    logic [1:0] resp;
    logic [31:0] data;
    bit done;
    wait (op_posted != op_served);
    u_lite.start(op_kind == OP_WRITE, op_addr, op_data);
    u_lite.finish_wait(resp, data, done);
    checks++;
    if (!done)
      fail($sformatf("%s: %s of %h was dropped", op_what, op_kind == OP_WRITE ? "write" : "read", op_addr));
    else if (resp != op_want)
      fail($sformatf("%s: %s of %h got response %0d, expected %0d", op_what, op_kind == OP_WRITE ? "write" : "read",
                     op_addr, resp, op_want));
    else if (op_compare && (data & op_mask) != (op_data & op_mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", op_what, op_addr, data, op_data, op_mask));
    op_result = data;
    op_served++;
  end

  task automatic reg_access(input op_t kind, input logic [11:0] addr, input logic [31:0] data, input logic [31:0] mask,
                            input logic [1:0] want, input bit compare, input string what);
    op_kind = kind;
    op_addr = addr;
    op_data = data;
    op_mask = mask;
    op_want = want;
    op_compare = compare;
    op_what = what;
    op_posted++;
    wait (op_served == op_posted);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] want, input string what);
    reg_access(OP_WRITE, addr, data, '0, want, 1'b0, what);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] want = OKAY);
    reg_access(OP_READ, addr, '0, '0, want, 1'b0, "read");
    data = op_result;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask, input string what);
    reg_access(OP_READ, addr, want, mask, OKAY, 1'b1, what);
  endtask

  // RESETS
  task automatic power_on();
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    reset_low_edge = 1;
    reset_high_edge = 21;
    core_checks_from = 6;
    wait_edge(20);
    core_rst_next = 1'b1;
    lite_rst_next = 1'b1;
    wait_edge(reset_high_edge + 5);
  endtask

  // Called at rising edge e: core_rst_n is sampled low at edges e + 1 to e + length.
  task automatic core_reset(input int length);
    reset_low_edge = core_edge + 1;
    reset_high_edge = core_edge + 1 + length;
    frame_open = 1'b0;
    patches_open = 1'b0;
    patch_run = 1'b0;
    sticky = '0;
    core_rst_next = 1'b0;
    wait_edge(reset_high_edge - 1);
    core_rst_next = 1'b1;
  endtask

  task automatic out_of_reset();
    wait_edge(reset_high_edge + 4);
  endtask

  task automatic check_reset_values(input string what);
    settle();
    checks++;
    if (stat_busy || stat_frame_done || stat_error || stat_mbist_done || stat_mbist_fail)
      fail($sformatf("%s: a status output is high", what));
    reg_expect(R_STATUS, 32'h0, 32'h7f, what);
    reg_expect(R_SPLIT_TILES, 32'd4, 32'h3fff, what);
    reg_expect(R_LIST_BASE, 32'h0, 32'hffff_ffff, what);
    reg_expect(R_POOL_LIMIT, 32'h0, 32'hffff_ffc0, what);
    reg_expect(R_PATCHES, 32'h0, 32'hffff_ffff, what);
    reg_expect(R_APPENDS, 32'h0, 32'hffff_ffff, what);
    reg_expect(R_MBIST_FAIL0, 32'h0, 32'hffff_ffff, what);
  endtask

  // FRAMES
  task automatic program_case();
    reg_write(R_SPLIT_TILES, c_split_tiles(), OKAY, "SPLIT_TILES");
    reg_write(R_LIST_BASE, case_config[1], OKAY, "LIST_BASE");
    reg_write(R_TAIL_BASE, case_config[2], OKAY, "TAIL_BASE");
    reg_write(R_POOL_BASE, case_config[3], OKAY, "POOL_BASE");
    reg_write(R_POOL_LIMIT, case_config[4], OKAY, "POOL_LIMIT");
    reg_expect(R_SPLIT_TILES, c_split_tiles(), 32'h3fff, "SPLIT_TILES read back");
    reg_expect(R_LIST_BASE, c_list_base(), 32'hffff_ffff, "LIST_BASE read back");
    reg_expect(R_TAIL_BASE, c_tail_base(), 32'hffff_ffc0, "TAIL_BASE read back");
    reg_expect(R_POOL_BASE, c_pool_base(), 32'hffff_ffc0, "POOL_BASE read back");
    reg_expect(R_POOL_LIMIT, c_pool_limit(), 32'hffff_ffc0, "POOL_LIMIT read back");
    list_base = c_list_base();
    tail_base = c_tail_base();
    pool_base = c_pool_base();
    pool_limit = c_pool_limit();
  endtask

  task automatic frame_start();
    logic [31:0] status;
    frame_number++;
    frame_open = 1'b1;
    patches_open = 1'b1;
    patch_run = 1'b0;
    patch_next = 0;
    patch_total = case_patch_count;
    patches_accepted = 0;
    eof_edge = -1;
    error_responses = 0;
    frame_done_edge = -1;
    frame_done_armed = 1'b0;
    frame_abort = 1'b0;
    w_entries_at_start = w_entries;
    reg_write(R_CTRL, start_ctrl, start_want, $sformatf("CTRL %h to start a frame", start_ctrl));
    frame_start_edge = u_lite.accept_edge;

    // busy, and counters clear, before any patch is offered
    reg_read(R_STATUS, status);
    settle();
    checks += 2;
    if (status[S_BUSY] != 1'b1 || status[S_FRAME_DONE] != 1'b0)
      fail($sformatf("STATUS after CTRL %h is %h", start_ctrl, status));
    if (start_clears) begin
      checks++;
      if (status[S_ERROR] || status[S_POOL_EXHAUSTED] || status[S_AXI_ERROR])
        fail($sformatf("CLEAR_ERROR written with FRAME_START left STATUS at %h", status));
      sticky = '0;
    end
    start_ctrl = FRAME_START;
    start_want = OKAY;
    start_clears = 1'b0;
    if (!stat_busy || stat_frame_done)
      fail("stat_busy or stat_frame_done is wrong after FRAME_START");
    reg_expect(R_DESCRIPTORS, 32'h0, 32'hffff_ffff, "DESCRIPTORS after FRAME_START");
    reg_expect(R_APPENDS, 32'h0, 32'hffff_ffff, "APPENDS after FRAME_START");
    patch_run = 1'b1;
  endtask

  function automatic bit frame_running();
    return frame_done_edge < 0 && !frame_abort;
  endfunction

  function automatic longint frame_timeout();
    return 30000 + 16 * longint'(case_patch_count) + 3 * longint'(case_summary[2]);
  endfunction

  // Gives up after the frame's time limit, or after 5,000 cycles in which no patch and no write beat was accepted.
  task automatic wait_frame_done(output bit ok);
    longint limit;
    longint last_progress;
    int last_patches;
    longint last_beats;
    limit = core_edge + frame_timeout();
    last_progress = core_edge;
    last_patches = patches_accepted;
    last_beats = w_beats;
    while (frame_done_edge < 0 && core_edge < limit && core_edge < last_progress + 5000) begin
      @(posedge core_clk);
      if (patches_accepted != last_patches || w_beats != last_beats) begin
        last_progress = core_edge;
        last_patches = patches_accepted;
        last_beats = w_beats;
      end
    end
    ok = frame_done_edge >= 0;
    frame_abort = !ok;
    checks++;
    if (!ok) begin
      logic [31:0] counters [4];
      fail($sformatf("FRAME_DONE did not rise: %0d of %0d patches accepted, %0d of %0d entries written, %0s",
                     patches_accepted, case_patch_count, w_entries - w_entries_at_start, case_summary[2],
                     core_edge >= limit ? "frame time limit reached" : "no progress for 5,000 cycles"));
      reg_read(R_PATCHES, counters[0]);
      reg_read(R_DESCRIPTORS, counters[1]);
      reg_read(R_SPLITS, counters[2]);
      reg_read(R_APPENDS, counters[3]);
      $display("stalled frame: PATCHES %0d, DESCRIPTORS %0d, SPLITS %0d, APPENDS %0d, the model %0d, %0d, %0d and %0d",
               counters[0], counters[1], counters[2], counters[3], case_summary[0], case_summary[1], case_summary[3],
               case_summary[2]);
    end
    edges(2);
    frame_open = 1'b0;
  endtask

  task automatic clear_errors();
    reg_write(R_CTRL, CLEAR_ERROR, OKAY, "CLEAR_ERROR");
    sticky = '0;
    edges(2);
    reg_expect(R_STATUS, 32'h0, (1 << S_ERROR) | (1 << S_POOL_EXHAUSTED) | (1 << S_AXI_ERROR), "STATUS after CLEAR_ERROR");
    settle();
    checks++;
    if (stat_error)
      fail("stat_error is still high after CLEAR_ERROR");
  endtask

  // Checks status, counters and lists once FRAME_DONE has risen.
  task automatic check_frame_end();
    logic [31:0] status;
    logic [31:0] blocks;
    logic [31:0] appends;
    logic [31:0] drops;
    logic [31:0] cycles;
    logic [6:0] want_status;
    longint kept;
    int closed;
    longint pool_blocks;

    pool_blocks = pool_size(pool_base, pool_limit);
    if (case_exhaust)
      sticky[S_POOL_EXHAUSTED] = 1'b1;
    if (error_responses > 0)
      sticky[S_AXI_ERROR] = 1'b1;
    want_status = sticky | (1 << S_FRAME_DONE);
    want_status[S_ERROR] = sticky[S_POOL_EXHAUSTED] | sticky[S_AXI_ERROR];
    reg_read(R_STATUS, status);

    // Inside the margin the block decides whether the pool runs out, so STATUS is taken as read and the rules
    // below hold it to BLOCKS, DROPS and the lists.
    if (case_margin) begin
      sticky[S_POOL_EXHAUSTED] = status[S_POOL_EXHAUSTED];
      want_status[S_POOL_EXHAUSTED] = status[S_POOL_EXHAUSTED];
      want_status[S_ERROR] = want_status[S_POOL_EXHAUSTED] | want_status[S_AXI_ERROR];
    end
    settle();
    checks += 2;
    if (status[6:0] != want_status)
      fail($sformatf("STATUS at frame end is %h, expected %h", status[6:0], want_status));
    if (stat_busy || !stat_frame_done || stat_error != want_status[S_ERROR])
      fail($sformatf("status outputs at frame end: busy %0d frame_done %0d error %0d", stat_busy, stat_frame_done, stat_error));

    reg_expect(R_PATCHES, case_summary[0], 32'hffff_ffff, "PATCHES");
    reg_expect(R_DESCRIPTORS, case_summary[1], 32'hffff_ffff, "DESCRIPTORS");
    reg_expect(R_SPLITS, case_summary[3], 32'hffff_ffff, "SPLITS");
    reg_read(R_APPENDS, appends);
    reg_read(R_DROPS, drops);
    reg_read(R_BLOCKS, blocks);

    // CYCLES is frozen and counts from FRAME_START
    reg_read(R_CYCLES, cycles);
    reg_expect(R_CYCLES, cycles, 32'hffff_ffff, "CYCLES frozen after FRAME_DONE");
    checks++;
    if (longint'(cycles) < frame_done_edge - frame_start_edge - 24 || longint'(cycles) > frame_done_edge - frame_start_edge + 24)
      fail($sformatf("CYCLES is %0d, the bench saw %0d from FRAME_START to FRAME_DONE", cycles, frame_done_edge - frame_start_edge));

    u_lists.blocks_granted = blocks;
    u_lists.posted++;
    wait (u_lists.served == u_lists.posted);
    kept = u_lists.kept_entries;
    closed = u_lists.closed_lists;

    checks += 3;
    if (case_margin) begin
      if (kept != appends || kept + drops != case_summary[2])
        fail($sformatf("%0d entries kept, APPENDS %0d, DROPS %0d, the model appends %0d", kept, appends, drops, case_summary[2]));
      if (drops > 0 && closed == 0)
        fail($sformatf("DROPS is %0d, but no list is closed", drops));
      if (closed > 0 && !status[S_POOL_EXHAUSTED])
        fail($sformatf("%0d lists are closed, but POOL_EXHAUSTED is clear", closed));
      if ((closed > 0 || status[S_POOL_EXHAUSTED]) && blocks != pool_blocks)
        fail($sformatf("the pool ran out (%0d lists closed, POOL_EXHAUSTED %0d), but BLOCKS is %0d of %0d", closed,
                       status[S_POOL_EXHAUSTED], blocks, pool_blocks));
      $display("pool of %0d blocks for %0d linked: BLOCKS %0d, %0d lists closed, DROPS %0d, POOL_EXHAUSTED %0d",
               pool_blocks, case_summary[4], blocks, closed, drops, status[S_POOL_EXHAUSTED]);
    end else if (!case_exhaust) begin
      if (appends != case_summary[2] || drops != 0)
        fail($sformatf("APPENDS %0d and DROPS %0d, the model %0d and 0", appends, drops, case_summary[2]));
      if (blocks < case_summary[4] || blocks > case_summary[4] + 96)
        fail($sformatf("BLOCKS is %0d for %0d blocks linked", blocks, case_summary[4]));
      if (closed != 0)
        fail("a list was closed although the pool was not exhausted");
    end else begin
      if (kept != appends || kept + drops != case_summary[2])
        fail($sformatf("%0d entries kept, APPENDS %0d, DROPS %0d, the model appends %0d", kept, appends, drops, case_summary[2]));
      if (blocks != pool_blocks)
        fail($sformatf("BLOCKS is %0d with the pool of %0d blocks exhausted", blocks, pool_blocks));
      if (closed == 0 || drops == 0)
        fail("the pool was to be exhausted, but no list was closed or no entry dropped");
    end
    $display("frame %0d: %0d cycles, %0d patches, %0d appends, %0d drops, %0d blocks of a pool of %0d for %0d linked, STATUS %h",
             frame_number, cycles, case_summary[0], appends, drops, blocks, pool_blocks, case_summary[4], status[6:0]);
  endtask

  // ACTIONS DURING A FRAME
  // Writes while BUSY is high change nothing: a configuration write mid-frame, and FRAME_START while the frame drains.
  task automatic probe_busy_frame();
    while (patches_accepted < case_patch_count / 2 && eof_edge < 0 && frame_running())
      @(posedge core_clk);
    reg_write(R_SPLIT_TILES, c_split_tiles() + 3, SLVERR, "SPLIT_TILES while busy");
    reg_expect(R_SPLIT_TILES, c_split_tiles(), 32'h3fff, "SPLIT_TILES after a write while busy");

    while (eof_edge < 0 && frame_running())
      @(posedge core_clk);
    reg_write(R_CTRL, FRAME_START, SLVERR, "FRAME_START while the frame drains");
    reg_write(R_POOL_BASE, pool_base + 64, SLVERR, "POOL_BASE while busy");
    reg_expect(R_POOL_BASE, pool_base, 32'hffff_ffc0, "POOL_BASE after a write while busy");

    // CTRL pairs while busy: every refused bit gives SLVERR, and CLEAR_ERROR still acts
    reg_write(R_CTRL, FRAME_START | MBIST_START, SLVERR, "FRAME_START and MBIST_START while busy");
    reg_expect(R_STATUS, 32'h1, 32'h7f, "STATUS after FRAME_START and MBIST_START while busy");
    raise_axi_error("before FRAME_START and CLEAR_ERROR while busy");
    reg_write(R_CTRL, FRAME_START | CLEAR_ERROR, SLVERR, "FRAME_START and CLEAR_ERROR while busy");
    reg_expect(R_STATUS, 32'h1, 32'h7f, "STATUS after FRAME_START and CLEAR_ERROR while busy");
    error_responses = 0;
    raise_axi_error("before CLEAR_ERROR and MBIST_START while busy");
    reg_write(R_CTRL, CLEAR_ERROR | MBIST_START, SLVERR, "CLEAR_ERROR and MBIST_START while busy");
    reg_expect(R_STATUS, 32'h1, 32'h7f, "STATUS after CLEAR_ERROR and MBIST_START while busy");
    error_responses = 0;

    // the frame ends with AXI_ERROR set, for the idle pairs after it
    raise_axi_error("at the end of the busy probes");
    checks++;
    if (frame_done_edge >= 0)
      fail("the frame finished draining before the busy probes were done, so they prove nothing");
    else
      busy_probes_done = 1'b1;
  endtask

  // Answers the next burst with SLVERR and waits until STATUS shows it.
  task automatic raise_axi_error(input string what);
    logic [31:0] status;
    int polls;
    b_error_count = 1;
    polls = 0;
    status = '0;
    while (!status[S_AXI_ERROR] && polls < 200 && frame_running()) begin
      reg_read(R_STATUS, status);
      polls++;
    end
    checks++;
    if (!status[S_AXI_ERROR])
      fail($sformatf("%s: an error response did not set STATUS.AXI_ERROR", what));
  endtask

`ifdef HNB_BENCH_PROBES
  // WINDOW STALL COUNTS
  // These probes reach into the slices and lanes, so only the make target builds them. Over the measuring window
  // they count the cycles without a write beat and, for each slice, its appends and the lane cycles lost by cause.
  bit     window_open = 1'b0;
  longint window_cycles;
  longint w_idle;
  longint w_unoffered;
  longint split_idle;
  longint slice_appends [4];
  longint slice_blocked [4];
  longint lane_miss [4];
  longint lane_slot_wait [4];
  longint lane_fill_wait [4];

`define HNB_LANE_COUNT(SLICE) \
  for (genvar l = 0; l < 8; l++) begin : g_probe_lane``SLICE \
    always @(posedge sample_clk) begin \
      if (window_open) begin \
        if (dut.u_slice``SLICE.g_lane[l].u_lane.a_append) \
          slice_appends[SLICE]++; \
        if (dut.u_slice``SLICE.g_lane[l].u_lane.a_valid && !dut.u_slice``SLICE.g_lane[l].u_lane.a_hit) \
          lane_miss[SLICE]++; \
        if (dut.u_slice``SLICE.g_lane[l].u_lane.want_slot) \
          lane_slot_wait[SLICE]++; \
        if (dut.u_slice``SLICE.g_lane[l].u_lane.a_valid && dut.u_slice``SLICE.g_lane[l].u_lane.a_hit && \
            !dut.u_slice``SLICE.g_lane[l].u_lane.a_free) \
          lane_fill_wait[SLICE]++; \
      end \
    end \
  end \
  always @(posedge sample_clk) \
    if (window_open && dut.u_slice``SLICE.head_valid && !dut.u_slice``SLICE.hold && !dut.u_slice``SLICE.desc_pop) \
      slice_blocked[SLICE]++;

  `HNB_LANE_COUNT(0)
  `HNB_LANE_COUNT(1)
  `HNB_LANE_COUNT(2)
  `HNB_LANE_COUNT(3)
`undef HNB_LANE_COUNT

  always @(posedge sample_clk) begin
    if (window_open) begin
      window_cycles++;
      if (!(axi_wvalid && axi_wready))
        w_idle++;
      if (!axi_wvalid)
        w_unoffered++;
      if (!dut.split_desc_valid)
        split_idle++;
    end
  end

  task automatic open_window();
    window_cycles = 0;
    w_idle = 0;
    w_unoffered = 0;
    split_idle = 0;
    for (int s = 0; s < 4; s++) begin
      slice_appends[s] = 0;
      slice_blocked[s] = 0;
      lane_miss[s] = 0;
      lane_slot_wait[s] = 0;
      lane_fill_wait[s] = 0;
    end
    window_open = 1'b1;
  endtask

  // PROOF ASSUMPTIONS
  // The proofs of the surviving mutants take these facts of the surrounding logic as given, so every run checks
  // them inside the design on every cycle.
  always @(posedge sample_clk) begin
    if (core_checks_on(core_edge) && dut.u_split.rst_n) begin
      if (dut.u_split.u_dbuf0.wen && !dut.u_split.u_dbuf0.bist_en) begin
        if ($signed(dut.u_split.u_dbuf0.wdata[35:18]) < -18'sd32767 ||
            $signed(dut.u_split.u_dbuf0.wdata[35:18]) > 18'sd32769)
          fail($sformatf("a descriptor with the largest x %0d, outside [-32767, 32769], enters the buffer",
                         $signed(dut.u_split.u_dbuf0.wdata[35:18])));
      end
      if (dut.u_split.u_commit.pool_free_q[47:0] == '0)
        fail("pending-half pool entries 0 to 47 are all taken");
    end
  end

`define HNB_LANE_FACTS(SLICE) \
  for (genvar l = 0; l < 8; l++) begin : g_facts_lane``SLICE \
    int          low_cycles = 0; \
    logic [255:0] table_words = '0; \
    always @(posedge sample_clk) begin \
      if (!dut.u_slice``SLICE.g_lane[l].u_lane.rst_n) begin \
        low_cycles++; \
      end else begin \
        if (core_checks_on(core_edge) && low_cycles > 0 && low_cycles < 16) \
          fail($sformatf("slice %0d lane %0d: its reset held low for %0d cycles, under 16", SLICE, l, low_cycles)); \
        low_cycles = 0; \
      end \
      if (core_checks_on(core_edge) && dut.u_slice``SLICE.g_lane[l].u_lane.rst_n) begin \
        if (dut.u_slice``SLICE.g_lane[l].u_lane.frame_start && \
            dut.u_slice``SLICE.g_lane[l].u_lane.state != 3'd0 && dut.u_slice``SLICE.g_lane[l].u_lane.state != 3'd7) \
          fail($sformatf("slice %0d lane %0d: a frame start in state %0d", SLICE, l, \
                         dut.u_slice``SLICE.g_lane[l].u_lane.state)); \
        if (dut.u_slice``SLICE.g_lane[l].u_lane.evict && !dut.u_slice``SLICE.g_lane[l].u_lane.v_closed && \
            dut.u_slice``SLICE.g_lane[l].u_lane.v_install != 3'd0 && \
            dut.u_slice``SLICE.g_lane[l].u_lane.v_count <= {1'b0, dut.u_slice``SLICE.g_lane[l].u_lane.v_install}) \
          fail($sformatf("slice %0d lane %0d: an open victim with count %0d at or below its install position %0d", \
                         SLICE, l, dut.u_slice``SLICE.g_lane[l].u_lane.v_count, \
                         dut.u_slice``SLICE.g_lane[l].u_lane.v_install)); \
        if (dut.u_slice``SLICE.g_lane[l].u_lane.tail_ce[0]) begin \
          if (dut.u_slice``SLICE.g_lane[l].u_lane.tail_we[0]) \
            table_words[dut.u_slice``SLICE.g_lane[l].u_lane.tail_addr] = 1'b0; \
          if (dut.u_slice``SLICE.g_lane[l].u_lane.tcmd_valid && dut.u_slice``SLICE.g_lane[l].u_lane.tcmd_table) \
            table_words[dut.u_slice``SLICE.g_lane[l].u_lane.tail_addr] = 1'b1; \
          else if (!dut.u_slice``SLICE.g_lane[l].u_lane.tail_we[0] && \
                   table_words[dut.u_slice``SLICE.g_lane[l].u_lane.tail_addr]) \
            fail($sformatf("slice %0d lane %0d: tail word %0d read before a write since the table step read it", \
                           SLICE, l, dut.u_slice``SLICE.g_lane[l].u_lane.tail_addr)); \
        end \
      end \
    end \
  end

  `HNB_LANE_FACTS(0)
  `HNB_LANE_FACTS(1)
  `HNB_LANE_FACTS(2)
  `HNB_LANE_FACTS(3)
`undef HNB_LANE_FACTS

  task automatic close_window();
    window_open = 1'b0;
    $display("window stalls: %0d cycles, %0d without a write beat (%0d with none offered), split output idle in %0d",
             window_cycles, w_idle, w_unoffered, split_idle);
    for (int s = 0; s < 4; s++)
      $display("window stalls: slice %0d, %0d appends, input held by a lane %0d, lane cycles with a miss %0d, waiting for a slot %0d, with a hit waiting %0d",
               s, slice_appends[s], slice_blocked[s], lane_miss[s], lane_slot_wait[s], lane_fill_wait[s]);
  endtask
`endif

  // Entries written per 1,000 cycles while the frame's entries go from 20% to 80% written.
  task automatic measure_entries();
    longint low;
    longint high;
    longint edge0;
    longint entries0;
    longint beats0 [4];
    low = w_entries_at_start + case_summary[2] / 5;
    high = w_entries_at_start + 4 * longint'(case_summary[2]) / 5;
    while (w_entries < low && frame_running())
      @(posedge core_clk);
    edge0 = core_edge;
    entries0 = w_entries;
    beats0 = w_beats_by_id;
`ifdef HNB_BENCH_PROBES
    open_window();
`endif
    while (w_entries < high && frame_running())
      @(posedge core_clk);
`ifdef HNB_BENCH_PROBES
    close_window();
`endif
    checks++;
    if (core_edge - edge0 < 200 || !frame_running()) begin
      fail($sformatf("the measuring window is %0d cycles, too short to measure", core_edge - edge0));
      return;
    end
    measured_rate = real'(w_entries - entries0) * 1000.0 / real'(core_edge - edge0);
    measure_ok = 1'b1;
    $display("window: edges %0d to %0d, %0d entries, write beats of slices 0 to 3: %0d %0d %0d %0d", edge0, core_edge,
             w_entries - entries0, w_beats_by_id[0] - beats0[0], w_beats_by_id[1] - beats0[1],
             w_beats_by_id[2] - beats0[2], w_beats_by_id[3] - beats0[3]);
  endtask

  // A counter's rate per 1,000 cycles while it goes from 10% to 90% of its final value, polled over AXI4-Lite.
  // Each read is timed by its address handshake, so the fixed read latency cancels.
  task automatic measure_counter(input logic [11:0] addr, input longint total);
    logic [31:0] value;
    logic [31:0] value0;
    longint edge0;
    edge0 = -1;
    value0 = '0;
    forever begin
      reg_read(addr, value);
      if (edge0 < 0 && value >= total / 10) begin
        edge0 = u_lite.accept_edge;
        value0 = value;
      end else if (edge0 >= 0 && value >= 9 * total / 10) begin
        break;
      end
      if (!frame_running())
        break;
    end
    checks++;
    if (edge0 < 0 || u_lite.accept_edge - edge0 < 200 || !frame_running()) begin
      fail($sformatf("counter %h: the measuring window is too short to measure", addr));
      return;
    end
    measured_rate = real'(value - value0) * 1000.0 / real'(u_lite.accept_edge - edge0);
    measure_ok = 1'b1;
    $display("window: edges %0d to %0d, counter %h from %0d to %0d", edge0, u_lite.accept_edge, addr, value0, value);
  endtask

  // APPENDS per 1,000 cycles from the acceptance of patch window_from to that of patch window_to, polled over
  // AXI4-Lite and timed by each read's address handshake.
  task automatic measure_appends();
    logic [31:0] value0;
    logic [31:0] value;
    longint edge0;
    checks++;
    if (window_to > case_patch_count || window_from >= window_to) begin
      fail($sformatf("the APPENDS window from patch %0d to %0d does not fit the case's %0d patches", window_from,
                     window_to, case_patch_count));
      return;
    end
    while (patches_accepted < window_from && frame_running())
      @(posedge core_clk);
    reg_read(R_APPENDS, value0);
    edge0 = u_lite.accept_edge;
`ifdef HNB_BENCH_PROBES
    open_window();
`endif
    while (patches_accepted < window_to && frame_running())
      @(posedge core_clk);
    reg_read(R_APPENDS, value);
`ifdef HNB_BENCH_PROBES
    close_window();
`endif
    checks++;
    if (u_lite.accept_edge - edge0 < 200 || !frame_running()) begin
      fail($sformatf("the APPENDS window is %0d cycles, too short to measure", u_lite.accept_edge - edge0));
      return;
    end
    measured_rate = real'(value - value0) * 1000.0 / real'(u_lite.accept_edge - edge0);
    measure_ok = 1'b1;
    $display("window: patches %0d to %0d, edges %0d to %0d, APPENDS from %0d to %0d", window_from, window_to, edge0,
             u_lite.accept_edge, value0, value);
  endtask

  // Lite reset alone in the middle of a frame: a read in flight is dropped, and a read offered at the first lite edge
  // that samples lite_rst_n high is accepted at the next one and answered with the register unchanged.
  task automatic lite_reset_in_frame();
    longint high_edge;
    bit in_flight_dropped;
    logic [1:0] resp;
    logic [31:0] data;
    bit done;
    while (patches_accepted < case_patch_count / 4 && eof_edge < 0 && frame_running())
      @(posedge lite_clk);
    u_lite.start(1'b0, R_STATUS, '0);
    @(posedge lite_clk);
    lite_rst_next = 1'b0;
    repeat (3)
      @(posedge lite_clk);
    high_edge = core_edge + 2;
    lite_rst_next = 1'b1;
    in_flight_dropped = u_lite.dropped;
    u_lite.start(1'b0, R_SPLIT_TILES, '0);
    u_lite.finish_wait(resp, data, done);
    checks += 2;
    if (!done || resp != OKAY || data[13:0] != c_split_tiles())
      fail($sformatf("read in the first cycle after the lite reset gave response %0d, data %h", resp, data));
    if (u_lite.accept_edge != high_edge + 2)
      fail($sformatf("lite_rst_n first sampled high at edge %0d: the read offered there was accepted at edge %0d, not %0d",
                     high_edge, u_lite.accept_edge, high_edge + 2));
    $display("lite reset: sampled low at 3 lite edges up to edge %0d, the read in flight was %s, the first read after it accepted at edge %0d",
             high_edge - 2, in_flight_dropped ? "dropped" : "answered", u_lite.accept_edge);
  endtask

  // ONE FRAME
  task automatic run_frame(input action_t frame_action, output bit ok);
    program_case();
    frame_start();
    fork
      wait_frame_done(ok);
      case (frame_action)
        ACT_ENTRIES: measure_entries();
        ACT_DESCRIPTORS: measure_counter(R_DESCRIPTORS, case_summary[1]);
        ACT_SPLITS: measure_counter(R_SPLITS, case_summary[3]);
        ACT_APPENDS: measure_appends();
        ACT_PROBES: probe_busy_frame();
        ACT_LITE_RESET: lite_reset_in_frame();
        default: ;
      endcase
    join
    if (ok)
      check_frame_end();
  endtask

  // Measurement of a case after the first: action, figure and goal.
  task automatic case_plan(input string name, output action_t plan_action, output string plan_figure, output real plan_goal);
    plan_action = ACT_NONE;
    plan_figure = "";
    plan_goal = 0.0;
    case (name)
      "tworow": begin
        plan_action = ACT_ENTRIES;
        plan_figure = "two_slice_appends_per_kcycle";
        plan_goal = 3900.0;
      end
      "mixdeep": begin
        plan_action = ACT_DESCRIPTORS;
        plan_figure = "mixed_descriptors_per_kcycle";
      end
      // always ready, and bvalid seen one edge after its response falls due, so 2 to 12 cycles after the last beat
      "shuffled": begin
        axi_profile(100, 100, 1, 11);
        window_from = 800;
        window_to = 3800;
        plan_action = ACT_APPENDS;
        plan_figure = "shuffled_appends_per_kcycle";
      end
      default: ;
    endcase
  endtask

  // CTRL PAIRS BETWEEN FRAMES
  // In the twoframe run the first frame starts with MBIST_START beside FRAME_START, the second with CLEAR_ERROR
  // beside it while AXI_ERROR is set, and CLEAR_ERROR with MBIST_START follows the second while AXI_ERROR is set.
  task automatic before_frame();
    if (test_name != "twoframe")
      return;
    if (run_frames == 0) begin
      start_ctrl = FRAME_START | MBIST_START;
      start_want = SLVERR;
    end else if (run_frames == 1) begin
      checks++;
      if (!sticky[S_AXI_ERROR])
        fail("the first frame did not end with AXI_ERROR set, so CLEAR_ERROR at the next start shows nothing");
      start_ctrl = FRAME_START | CLEAR_ERROR;
      start_clears = 1'b1;
      b_error_count = 1;
    end
  endtask

  task automatic after_frame();
    if (test_name != "twoframe" || run_frames != 2)
      return;
    checks++;
    if (!sticky[S_AXI_ERROR])
      fail("the second frame did not end with AXI_ERROR set, so CLEAR_ERROR after it shows nothing");
    reg_write(R_CTRL, CLEAR_ERROR | MBIST_START, SLVERR, "CLEAR_ERROR and MBIST_START while idle");
    sticky = '0;
    reg_expect(R_STATUS, 32'h2, 32'h7f, "STATUS after CLEAR_ERROR and MBIST_START while idle");
    edges(64);
    settle();
    checks++;
    if (stat_busy || stat_mbist_done)
      fail("MBIST_START outside BIST mode started a run");
  endtask

  // Runs every frame of a case in turn. Only the first frame of a case gets its action.
  task automatic run_case(input string name, input bit first, output bit ok);
    string folder;
    int frame;
    action_t plan_action;
    string plan_figure;
    real plan_goal;
    frame = 0;
    ok = 1'b0;
    if (first) begin
      plan_action = action;
      plan_figure = figure;
      plan_goal = goal;
    end else begin
      case_plan(name, plan_action, plan_figure, plan_goal);
    end
    forever begin
      folder = frame == 0 ? {cases_folder, "/", name} : $sformatf("%s/%s/frame%0d", cases_folder, name, frame);
      load_case(folder, ok);
      if (!ok)
        return;
      checks++;
      if (first && frame == 0 && need_exhaust && !case_exhaust) begin
        fail("the case's first frame does not expect the pool to run out");
        ok = 1'b0;
        return;
      end
      measure_ok = 1'b0;
      before_frame();
      run_frame(frame == 0 ? plan_action : ACT_NONE, ok);
      if (!ok)
        return;
      run_frames++;
      if (frame == 0 && plan_figure != "") begin
        if (!measure_ok) begin
          ok = 1'b0;
          return;
        end
        $display("FIGURE %s %0d", plan_figure, longint'(measured_rate + 0.5));
        checks++;
        if (plan_goal > 0.0 && measured_rate < plan_goal)
          fail($sformatf("%s is %0.1f, below the goal of %0.0f", plan_figure, measured_rate, plan_goal));
      end
      if (frame == 0 && plan_action == ACT_PROBES) begin
        checks++;
        if (!busy_probes_done)
          fail("the busy probes did not run");
      end
      after_frame();
      if (clear_after[frame % 32] && sticky != 0)
        clear_errors();
      frame++;
      if (!case_config[6][1] || frame >= max_frames)
        break;
    end
  endtask

  // REGISTER MAP
  task automatic register_map();
    logic [31:0] value;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    reg_read(12'h01C, value, SLVERR);
    checks++;
    if (value != 0)
      fail("an unmapped address reads nonzero");
    reg_read(12'h800, value, SLVERR);
    checks++;
    if (value != 0)
      fail("an unmapped address reads nonzero");
    reg_write(R_STATUS, 32'hffff_ffff, SLVERR, "write to STATUS");
    reg_write(R_APPENDS, 32'h1, SLVERR, "write to APPENDS");
    reg_write(12'h03C, 32'h1234_5678, SLVERR, "write to an unmapped address");
    reg_expect(R_STATUS, 32'h0, 32'h7f, "STATUS after a write to it");
    reg_expect(R_APPENDS, 32'h0, 32'hffff_ffff, "APPENDS after a write to it");
    reg_expect(R_CTRL, 32'h0, 32'hffff_ffff, "CTRL reads zero");
    reg_write(R_LIST_BASE, 32'hffff_ffff, OKAY, "LIST_BASE");
    reg_expect(R_LIST_BASE, 32'hffff_ffc0, 32'hffff_ffff, "LIST_BASE low bits read zero");
    reg_write(R_SPLIT_TILES | 12'h3, 32'h0000_1234, OKAY, "SPLIT_TILES with low address bits set");
    reg_expect(R_SPLIT_TILES | 12'h2, 32'h0000_1234, 32'h3fff, "SPLIT_TILES through low address bits");
    reg_write(R_CTRL, CLEAR_ERROR, OKAY, "CLEAR_ERROR while idle");

    // lite_wstrb is ignored
    u_lite.strobe = 4'h0;
    reg_write(R_POOL_LIMIT, 32'h0012_3440, OKAY, "POOL_LIMIT with no strobes");
    u_lite.strobe = 4'hf;
    reg_expect(R_POOL_LIMIT, 32'h0012_3440, 32'hffff_ffc0, "POOL_LIMIT written with no strobes");

    // a write and a read waiting together: the write is served first
    u_lite.write_read(R_TAIL_BASE, 32'h0abc_d000, R_TAIL_BASE, write_resp, read_resp, value);
    checks++;
    if (write_resp != OKAY || read_resp != OKAY || value[31:6] != 26'(32'h0abc_d000 >> 6))
      fail($sformatf("write and read of TAIL_BASE together: responses %0d and %0d, read %h", write_resp, read_resp, value));

    // address and data offered apart, in either order
    u_lite.data_lag = 3;
    reg_write(R_POOL_BASE, 32'h0004_5680, OKAY, "POOL_BASE with its data three lite cycles behind the address");
    u_lite.data_lag = -3;
    reg_write(R_SPLIT_TILES, 32'h0000_2bcd, OKAY, "SPLIT_TILES with its data three lite cycles ahead of the address");
    u_lite.data_lag = 0;
    reg_expect(R_POOL_BASE, 32'h0004_5680, 32'hffff_ffc0, "POOL_BASE written with its data behind the address");
    reg_expect(R_SPLIT_TILES, 32'h0000_2bcd, 32'h3fff, "SPLIT_TILES written with its data ahead of the address");

    // responses taken late
    u_lite.ready_lag = 2;
    reg_write(R_LIST_BASE, 32'h0123_4540, OKAY, "LIST_BASE with bready late");
    reg_expect(R_LIST_BASE, 32'h0123_4540, 32'hffff_ffff, "LIST_BASE read with rready late");
    reg_read(12'h01C, value, SLVERR);
    u_lite.ready_lag = 0;
    checks++;
    if (value != 0)
      fail("an unmapped address read with rready late reads nonzero");
  endtask

  // CORE RESETS
  // Offers a STATUS read from the lite edge before the first one after edge m + 4, so that a slave that answers
  // valid with ready a cycle later is held to the same edge, and expects it accepted at that first edge.
  task automatic first_access_after_core_reset(input string what);
    longint first;
    logic [1:0] resp;
    logic [31:0] data;
    bit done;
    first = reset_high_edge + 5;
    if (first % 2 == 0)
      first++;
    wait_edge(first - 4);
    if (u_lite.active) begin
      // offered as the reset began: answered under it, or taken only after it
      checks++;
      if (u_lite.address_done && !u_lite.finished)
        fail($sformatf("%s: the transfer accepted before the core reset was not answered during it", what));
      u_lite.finish_wait(resp, data, done);
      if (u_lite.accept_edge > reset_high_edge + 4) begin
        checks += 2;
        if (!done || resp != OKAY)
          fail($sformatf("%s: the transfer offered at the reset and taken after it got response %0d", what, resp));
        if (u_lite.accept_edge != first)
          fail($sformatf("%s: the transfer waiting since the reset was accepted at edge %0d, not at the first lite edge %0d",
                         what, u_lite.accept_edge, first));
        $display("%s: the transfer offered at the reset was accepted after it, at edge %0d", what, u_lite.accept_edge);
        return;
      end
    end
    u_lite.start(1'b0, R_STATUS, '0);
    u_lite.finish_wait(resp, data, done);
    checks += 2;
    if (!done || resp != OKAY || data[6:0] != 0)
      fail($sformatf("%s: STATUS read in the first cycle after the reset gave response %0d, data %h", what, resp, data));
    if (u_lite.accept_edge != first)
      fail($sformatf("%s: the read waiting from edge %0d was accepted at edge %0d, not at the first lite edge after the reset (%0d)",
                     what, first - 2, u_lite.accept_edge, first));
    $display("%s: reset sampled at edges %0d to %0d, first read offered at edge %0d, accepted at %0d",
             what, reset_low_edge, reset_high_edge - 1, first - 2, u_lite.accept_edge);
  endtask

  function automatic string from_n(longint number);
    longint offset;
    offset = number - reset_low_edge;
    return offset < 0 ? $sformatf("n - %0d", -offset) : $sformatf("n + %0d", offset);
  endfunction

  // Holds one response of a transfer offered around a core reset to the rule for its edge.
  function automatic void judge_response(input string what, input longint accepted, input longint answered,
                                         input logic [1:0] resp, input logic [31:0] data, input bit is_read,
                                         input logic [31:0] normal_before, input logic [31:0] normal_after);
    longint n;
    longint m;
    n = reset_low_edge;
    m = reset_high_edge;
    checks += 3;
    if (accepted >= n + 5 && accepted <= m + 4)
      fail($sformatf("%s accepted at edge %0d, inside the core reset (edges %0d to %0d)", what, accepted, n + 5, m + 4));
    if (accepted <= n + 4 && answered > m + 4)
      fail($sformatf("%s accepted at edge %0d was answered only at edge %0d, after the core reset", what, accepted, answered));
    if (answered < n) begin
      if (resp != OKAY || (is_read && data != normal_before))
        fail($sformatf("%s answered at edge %s, before the reset: response %0d, data %h", what, from_n(answered), resp, data));
    end else if (answered <= n + 4) begin
      if (!(resp == OKAY && (!is_read || data == normal_before)) && !(resp == SLVERR && (!is_read || data == 0)))
        fail($sformatf("%s answered at edge %s: response %0d, data %h is neither the normal one nor SLVERR with zero",
                       what, from_n(answered), resp, data));
    end else if (answered <= m + 4) begin
      if (resp != SLVERR || (is_read && data != 0))
        fail($sformatf("%s answered at edge %s, inside the reset: response %0d, data %h", what, from_n(answered), resp, data));
    end else begin
      if (resp != OKAY || (is_read && data != normal_after))
        fail($sformatf("%s answered at edge m + %0d, after the reset: response %0d, data %h", what, answered - m, resp, data));
    end
  endfunction

  // Around each core reset, either a CTRL write of FRAME_START and a read of SPLIT_TILES offered together, or the
  // read alone, first sampled from 10 cycles before to 5 cycles after the edge n that first samples core_rst_n low.
  // A FRAME_START taken before or after the reset starts a frame, so patch_ready may rise then, and a reset ends it.
  task automatic lite_around_core_reset(input int offset, input bit with_write, inout string answers);
    longint offer;
    longint first;
    longint write_accept;
    longint write_answer;
    longint read_accept;
    longint read_answer;
    logic [1:0] write_resp;
    logic [1:0] read_resp;
    logic [31:0] read_data;
    logic [31:0] status;
    bit done;
    bit started;
    string what;

    reg_write(R_SPLIT_TILES, 32'd9, OKAY, "SPLIT_TILES before a reset");
    patches_open = with_write;
    @(posedge core_clk);
    offer = core_edge + 12;
    if (offer % 2 == 0)
      offer++;
    fork
      begin
        wait_edge(offer - offset - 1);
        core_reset(16);
        patches_open = 1'b1;
      end
      begin
        wait_edge(offer - 3);
        if (with_write) begin
          u_lite.write_read(R_CTRL, FRAME_START, R_SPLIT_TILES, write_resp, read_resp, read_data);
        end else begin
          u_lite.start(1'b0, R_SPLIT_TILES, '0);
          u_lite.finish_wait(read_resp, read_data, done);
        end
      end
    join
    out_of_reset();
    edges(2);

    if (with_write) begin
      offer = u_lite.pair_offer_edge;
      write_accept = u_lite.pair_aw_edge;
      write_answer = u_lite.pair_b_edge;
      read_accept = u_lite.pair_ar_edge;
      read_answer = u_lite.pair_r_edge;
      judge_response($sformatf("FRAME_START offered with a read at %s", from_n(offer)), write_accept, write_answer,
                     write_resp, '0, 1'b0, '0, '0);
      what = $sformatf("offered with FRAME_START at %s", from_n(offer));
      answers = {answers, $sformatf(" %0d:%0d(%0d)/%0d(%0d)", offer - reset_low_edge, write_answer - reset_low_edge,
                                    write_resp, read_answer - reset_low_edge, read_resp)};
    end else begin
      offer = u_lite.offer_edge;
      write_accept = -1;
      write_answer = -1;
      read_accept = u_lite.accept_edge;
      read_answer = u_lite.response_edge;
      what = $sformatf("offered alone at %s", from_n(offer));
      answers = {answers, $sformatf(" %0d:-/%0d(%0d)", offer - reset_low_edge, read_answer - reset_low_edge, read_resp)};
    end
    checks++;
    if (offer - reset_low_edge != offset)
      fail($sformatf("the transfer was to be offered at %s, but was at %s", from_n(reset_low_edge + offset), from_n(offer)));
    judge_response({"SPLIT_TILES read ", what}, read_accept, read_answer, read_resp, read_data, 1'b1, 32'd9, 32'd4);

    // the first transfer still waiting after the reset is taken at the next lite edge
    first = reset_high_edge + 5;
    if (first % 2 == 0)
      first++;
    checks++;
    if (write_accept > reset_high_edge + 4 && write_accept != first)
      fail($sformatf("the write waiting through the reset was accepted at edge %0d, not at %0d", write_accept, first));
    else if (write_answer <= reset_high_edge + 4 && read_accept > reset_high_edge + 4 && read_accept != first)
      fail($sformatf("the read waiting through the reset was accepted at edge %0d, not at %0d", read_accept, first));

    // every register holds its reset value, unless a FRAME_START taken after the reset started a frame
    started = write_accept > reset_high_edge + 4;
    reg_read(R_STATUS, status);
    checks++;
    if ((status & 32'h1b) != (started ? 32'h1 : 32'h0) || (!started && status[6:0] != 0))
      fail($sformatf("STATUS after the reset is %h, with FRAME_START taken after it %0d", status, started));
    reg_expect(R_SPLIT_TILES, 32'd4, 32'h3fff, "SPLIT_TILES after a reset with a transfer offered around it");
    if (started) begin
      @(posedge core_clk);
      core_reset(16);
      out_of_reset();
    end
    patches_open = 1'b0;
  endtask

  task automatic lite_resets_around_transfers();
    string answers;
    answers = "";
    for (int offset = -10; offset <= 5; offset++) begin
      lite_around_core_reset(offset, 1'b1, answers);
      lite_around_core_reset(offset, 1'b0, answers);
    end
    $display("core resets with AXI4-Lite transfers around them, offer:write answer/read answer, counted from n:%s", answers);
  endtask

  // Two core resets in the middle of frames, before the frame that run_case checks.
  task automatic core_resets();
    bit ok;
    logic [1:0] resp;
    logic [31:0] data;
    bit done;
    longint seen;
    longint deadline;

    // every lane holding 16 filling slots, so that a slot that the reset leaves filling shows in the later frames
    load_case({cases_folder, "/resident"}, ok);
    if (!ok)
      return;
    program_case();
    frame_start();
    deadline = core_edge + 20000;
    while (patches_accepted < case_patch_count / 2 && eof_edge < 0 && core_edge < deadline)
      @(posedge core_clk);
    checks++;
    if (patches_accepted < case_patch_count / 2 || eof_edge >= 0) begin
      fail("the resident frame was not half way when its core reset was due");
      return;
    end
    core_reset(16);
    out_of_reset();
    check_reset_values("after the core reset with every slot filling");

    load_case({cases_folder, "/", case_folder}, ok);
    if (!ok)
      return;

    // minimum length, in the middle of a burst, with a register write offered as it begins
    program_case();
    frame_start();
    deadline = core_edge + 20000;
    while (patches_accepted < case_patch_count / 3 && eof_edge < 0 && core_edge < deadline)
      @(posedge core_clk);
    seen = first_beat_edge;
    while (first_beat_edge == seen && frame_done_edge < 0 && core_edge < deadline)
      @(posedge core_clk);
    checks++;
    if (first_beat_edge == seen || first_beat_edge != core_edge) begin
      fail("no two-beat burst was seen to reset in the middle of");
      return;
    end
    // the write leaves SPLIT_TILES at its reset value whether or not it is performed
    u_lite.start(1'b1, R_SPLIT_TILES, 32'd4);
    core_reset(16);
    first_access_after_core_reset("core reset in a burst");
    check_reset_values("after the core reset in a burst");

    // longer, with a read offered so that it can be accepted at edge n - 1 and is answered under the reset
    program_case();
    frame_start();
    deadline = core_edge + 20000;
    while (patches_accepted < case_patch_count / 3 && eof_edge < 0 && core_edge < deadline)
      @(posedge core_clk);
    checks++;
    if (patches_accepted < case_patch_count / 3 && eof_edge < 0)
      fail("the second frame of the reset test took too few patches");
    @(posedge lite_clk);
    u_lite.start(1'b0, R_STATUS, '0);
    @(posedge lite_clk);
    fork
      core_reset(37);
      begin
        u_lite.finish_wait(resp, data, done);
        checks++;
        if (!done)
          fail("the read offered as the core reset began was dropped");
        $display("read offered at the core reset: accepted at edge %0d, answered at %0d with response %0d, data %h",
                 u_lite.accept_edge, u_lite.response_edge, resp, data);
      end
    join
    first_access_after_core_reset("core reset of 37 cycles");
    check_reset_values("after the core reset of 37 cycles");
    checks++;
    if (lite_slverr_under_reset == 0)
      fail("no AXI4-Lite transfer was answered while the core was in reset, so SLVERR there was not exercised");

    lite_resets_around_transfers();
    check_reset_values("after the resets with a write and a read around them");
  endtask

  // MEMORY BIST
  function automatic int lane_macro(bit tail, int slice, int lane);
    return 6 + 16 * slice + 2 * lane + int'(tail);
  endfunction

  // Raises mbist_mode, waits for MBIST_DONE and returns the cycles from the first edge that saw the mode high.
  task automatic bist_run(output longint cycles, output bit ok);
    longint start;
    longint limit;
    @(posedge core_clk);
    mbist_next = 1'b1;
    start = core_edge + 1;
    limit = start + 20000;
    edges(64);
    settle();
    checks++;
    if (!stat_busy)
      fail("stat_busy is low during the BIST run");
    while (!stat_mbist_done && core_edge < limit)
      settle();
    ok = stat_mbist_done;
    cycles = core_edge - start;
    checks++;
    if (!ok)
      fail("MBIST_DONE did not rise within 20,000 cycles");
  endtask

  task automatic expect_fail_bits(input int macro, input string what);
    logic [95:0] want;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [31:0] fail2;
    want = '0;
    if (macro >= 0)
      want[macro] = 1'b1;
    reg_read(R_MBIST_FAIL0, fail0);
    reg_read(R_MBIST_FAIL1, fail1);
    reg_read(R_MBIST_FAIL2, fail2);
    checks++;
    if ({fail2[5:0], fail1, fail0} != want[69:0])
      fail($sformatf("%s: MBIST_FAIL2..0 read %h %h %h, expected %h %h %h", what, fail2, fail1, fail0,
                     want[95:64], want[63:32], want[31:0]));
  endtask

  task automatic expect_fail_mask(input logic [69:0] want, input string what);
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [31:0] fail2;
    reg_read(R_MBIST_FAIL0, fail0);
    reg_read(R_MBIST_FAIL1, fail1);
    reg_read(R_MBIST_FAIL2, fail2);
    checks++;
    if ({fail2[5:0], fail1, fail0} != want)
      fail($sformatf("%s: MBIST_FAIL2..0 read %h %h %h, expected %h", what, fail2, fail1, fail0, want));
  endtask

`ifdef HNB_BENCH_PROBES
  // BIST FAIL-BIT LATENCY
  // These probes reach into the controller, which the sign-off bench does not allow, so only the make target
  // builds them. Once the last March element starts, every macro reads one data bit stuck at 1, and each wrapper's
  // fail bit is timed from the first read of that element below its macro's depth.
  localparam int LAST_ELEMENT_READ = 4 * 256 + 1;

  bit latency_armed = 1'b0;
  int bist_reads = 0;
  longint element_read [3];                      // first read of the last element below 64, 128 and 256
  longint last_read = -1;
  longint take_edge = -1;
  longint fail_seen [70];

  function automatic int depth_class(int macro);
    if (macro < 3)
      return 0;
    if (macro < 6 || (macro - 6) % 2 == 0)
      return 1;
    return 2;
  endfunction

  always @(posedge sample_clk) begin
    if (latency_armed) begin
      if (dut.u_mbist.bist_re) begin
        bist_reads++;
        if (bist_reads == LAST_ELEMENT_READ) begin
          hnb_fault_pkg::fault_inst = "u_mem";
          hnb_fault_pkg::fault_bit = 5;
          hnb_fault_pkg::fault_value = 1'b1;
          hnb_fault_pkg::fault_on = 1'b1;
        end
        if (bist_reads >= LAST_ELEMENT_READ) begin
          for (int d = 0; d < 3; d++) begin
            if (element_read[d] < 0 && int'(dut.u_mbist.bist_addr) < (64 << d))
              element_read[d] = core_edge;
          end
          last_read = core_edge;
        end
      end
      for (int k = 0; k < 70; k++) begin
        if (fail_seen[k] < 0 && dut.u_mbist.fail_in[k])
          fail_seen[k] = core_edge;
      end
      if (take_edge < 0 && dut.u_mbist.finish)
        take_edge = core_edge;
    end
  end

  task automatic arm_latency();
    bist_reads = 0;
    foreach (element_read[d])
      element_read[d] = -1;
    foreach (fail_seen[k])
      fail_seen[k] = -1;
    last_read = -1;
    take_edge = -1;
    latency_armed = 1'b1;
  endtask

  task automatic check_latency();
    longint latency;
    longint worst;
    int worst_macro;
    latency_armed = 1'b0;
    hnb_fault_pkg::fault_on = 1'b0;
    worst = -1;
    worst_macro = -1;
    checks++;
    if (bist_reads != 5 * 256 || last_read < 0 || take_edge < 0) begin
      fail($sformatf("BIST latency run: %0d reads seen, last read at %0d, fail bits taken at %0d", bist_reads, last_read, take_edge));
      return;
    end
    for (int k = 0; k < 70; k++) begin
      checks++;
      if (fail_seen[k] < 0) begin
        fail($sformatf("macro %0d: its fail bit never reached the controller", k));
        continue;
      end
      latency = fail_seen[k] - element_read[depth_class(k)];
      if (latency > 16)
        fail($sformatf("macro %0d: its fail bit reached the controller %0d cycles after the read, more than 16", k, latency));
      if (latency > worst) begin
        worst = latency;
        worst_macro = k;
      end
    end
    $display("BIST fail-bit latency: at most %0d cycles from a read to its fail bit at the controller (macro %0d), which takes the fail bits %0d cycles after its last read",
             worst, worst_macro, take_edge - last_read);
  endtask
`endif

  // BIST ACCESS ORDER
  // Every macro takes the first element's writes at addresses 0 upwards, one a cycle, and since the address
  // runs over 256 values whatever the depth, the second element's first read 256 cycles after the first write.
  task automatic check_bist_order();
    int macros;
    int depth;
    realtime gap;
    macros = 0;
    foreach (hnb_fault_pkg::trace_depth[name]) begin
      macros++;
      depth = hnb_fault_pkg::trace_depth[name];
      checks += 3;
      if (hnb_fault_pkg::trace_order.exists(name))
        fail($sformatf("BIST at %s: %s", name, hnb_fault_pkg::trace_order[name]));
      if (hnb_fault_pkg::trace_writes[name] != 5 * depth || hnb_fault_pkg::trace_reads[name] != 5 * depth)
        fail($sformatf("BIST at %s: %0d writes and %0d reads, not %0d of each", name, hnb_fault_pkg::trace_writes[name],
                       hnb_fault_pkg::trace_reads[name], 5 * depth));
      if (hnb_fault_pkg::trace_writes[name] == 0 || hnb_fault_pkg::trace_reads[name] == 0)
        continue;
      gap = hnb_fault_pkg::trace_first_read[name] - hnb_fault_pkg::trace_first_write[name];
      if (gap < 255.5 * period_ns || gap > 256.5 * period_ns)
        fail($sformatf("BIST at %s: the first read came %0.1f cycles after the first write, not 256", name,
                       gap / period_ns));
    end
    checks++;
    if (macros != 70)
      fail($sformatf("%0d macros were accessed in the BIST run, not 70", macros));
    $display("BIST access order: %0d macros checked", macros);
  endtask

  task automatic test_mbist();
    longint cycles;
    longint limit;
    logic [31:0] value;
    logic [69:0] want_fail;
    bit ok;

    reg_write(R_CTRL, MBIST_START, SLVERR, "MBIST_START outside BIST mode");

    // a patch is offered throughout and must not be taken
    case_patches[0] = '0;
    patch_total = 1;
    patch_next = 0;
    patch_run = 1'b1;

    // CTRL pairs while busy: a refused bit gives SLVERR, and a restarted run would show in MBIST_CYCLES
    hnb_fault_pkg::trace_clear();
    hnb_fault_pkg::trace_on = 1'b1;
    fork
      bist_run(cycles, ok);
      begin
        edges(100);
        reg_expect(R_STATUS, 32'h1, 32'h7f, "STATUS during BIST");
        reg_write(R_CTRL, FRAME_START, SLVERR, "FRAME_START during BIST");
        reg_write(R_CTRL, MBIST_START, SLVERR, "MBIST_START while busy");
        reg_write(R_CTRL, FRAME_START | CLEAR_ERROR, SLVERR, "FRAME_START and CLEAR_ERROR during BIST");
        reg_write(R_CTRL, FRAME_START | MBIST_START, SLVERR, "FRAME_START and MBIST_START during BIST");
        reg_write(R_CTRL, CLEAR_ERROR | MBIST_START, SLVERR, "CLEAR_ERROR and MBIST_START during BIST");
        reg_expect(R_STATUS, 32'h1, 32'h7f, "STATUS after CTRL pairs during BIST");
      end
    join
    hnb_fault_pkg::trace_on = 1'b0;
    if (!ok)
      return;
    check_bist_order();
    edges(4);
    settle();
    checks++;
    if (stat_busy || stat_mbist_fail)
      fail("stat_busy or stat_mbist_fail is high after a passing BIST run");
    reg_expect(R_STATUS, 32'h8, 32'h7f, "STATUS after BIST");
    expect_fail_bits(-1, "BIST run");
    reg_read(R_MBIST_CYCLES, value);
    checks += 2;
    if (longint'(value) < cycles - 32 || longint'(value) > cycles + 32)
      fail($sformatf("MBIST_CYCLES is %0d, the bench counted %0d", value, cycles));
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles > 10000)
      fail($sformatf("the BIST run took %0d cycles, more than 10,000", cycles));

    // CTRL pairs in BIST mode while idle
    reg_write(R_CTRL, FRAME_START, SLVERR, "FRAME_START in BIST mode");
    reg_write(R_CTRL, FRAME_START | CLEAR_ERROR, SLVERR, "FRAME_START and CLEAR_ERROR in BIST mode");
    edges(16);
    reg_expect(R_STATUS, 32'h8, 32'h7f, "STATUS after FRAME_START and CLEAR_ERROR in BIST mode");

    // a second run, started by MBIST_START beside a refused FRAME_START
    want_fail = '0;
`ifdef HNB_BENCH_PROBES
    arm_latency();
    want_fail = '1;
`else
    $display("BIST fail-bit latency: not measured, since the bench was built without its probes");
`endif
    reg_write(R_CTRL, FRAME_START | MBIST_START, SLVERR, "FRAME_START and MBIST_START in BIST mode");
    limit = core_edge + 100;
    while (!stat_busy && core_edge < limit)
      settle();
    checks++;
    if (!stat_busy)
      fail("MBIST_START beside a refused FRAME_START did not start a run");
    limit = core_edge + 20000;
    while (stat_busy && core_edge < limit)
      settle();
    edges(4);
    settle();
    checks++;
    if (stat_busy || !stat_mbist_done || stat_mbist_fail != (want_fail != 0))
      fail($sformatf("the second run ended with busy %0d, MBIST_DONE %0d and MBIST_FAIL %0d", stat_busy, stat_mbist_done,
                     stat_mbist_fail));
`ifdef HNB_BENCH_PROBES
    check_latency();
`endif
    expect_fail_mask(want_fail, "second run");

    // a third run, started by MBIST_START beside CLEAR_ERROR, and ended by a core reset that also drops the mode
    reg_write(R_CTRL, CLEAR_ERROR | MBIST_START, OKAY, "CLEAR_ERROR and MBIST_START in BIST mode");
    limit = core_edge + 100;
    while (!stat_busy && core_edge < limit)
      settle();
    checks++;
    if (!stat_busy)
      fail("MBIST_START beside CLEAR_ERROR did not start a run");
    patch_run = 1'b0;
    @(posedge core_clk);
    core_reset(16);
    mbist_next = 1'b0;
    out_of_reset();
    edges(8);
    check_reset_values("after a core reset that ended a BIST run");
    test_done = 1'b1;
  endtask

  task automatic test_mbist_fault();
    string names [3] = '{"u_split.u_pool1", "u_slice2.g_lane[3].u_lane.u_cache", "u_slice3.g_lane[7].u_lane.u_tail"};
    int numbers [3];
    int bits [3] = '{130, 41, 17};
    bit values [3] = '{1'b1, 1'b0, 1'b1};
    longint cycles;
    bit ok;

    numbers[0] = 1;
    numbers[1] = lane_macro(1'b0, 2, 3);
    numbers[2] = lane_macro(1'b1, 3, 7);
    for (int k = 0; k < 3; k++) begin
      @(posedge core_clk);
      core_reset(16);
      out_of_reset();
      hnb_fault_pkg::fault_inst = names[k];
      hnb_fault_pkg::fault_bit = bits[k];
      hnb_fault_pkg::fault_value = values[k];
      hnb_fault_pkg::fault_on = 1'b1;
      bist_run(cycles, ok);
      if (!ok)
        return;
      edges(4);
      settle();
      checks++;
      if (!stat_mbist_fail)
        fail($sformatf("stuck-at fault in %s: stat_mbist_fail is low", names[k]));
      reg_expect(R_STATUS, 32'h18, 32'h7f, $sformatf("STATUS with a fault in %s", names[k]));
      expect_fail_bits(numbers[k], $sformatf("stuck-at-%0d on bit %0d of %s (macro %0d)", values[k], bits[k], names[k], numbers[k]));
      $display("fault in %s: BIST took %0d cycles", names[k], cycles);
      hnb_fault_pkg::fault_on = 1'b0;
      mbist_next = 1'b0;
      edges(4);
    end
    test_done = 1'b1;
  endtask

  // AWREADY AFTER WVALID
  // Ten patches of a few pixels, each bound covering at most SPLIT_TILES tiles, so that every patch gives one
  // descriptor at depth 0 with path 0 and its entries follow from the bound and the tile test alone.
  function automatic bit spans_meet(longint low, longint high, longint bound_low, longint bound_high);
    return low <= bound_high && bound_low <= high;
  endfunction

  task automatic small_patch_case(output bit ok);
    longint raw_x;
    longint raw_y;
    longint low [4];                             // x, y, x + y and x - y in 16.8
    longint high [4];
    longint bound_low [4];
    longint bound_high [4];
    longint tx0;
    longint tx1;
    longint ty0;
    longint ty1;
    longint tiles;
    longint x;
    longint y;
    longint point [4];
    logic [671:0] word;
    int hit_tile [$];
    logic [63:0] hit_entry [$];
    int count;
    int appends;
    int blocks;
    logic [31:0] tail_word;

    ok = 1'b1;
    case_name = "ten small patches";
    foreach (case_config[k])
      case_config[k] = '0;
    case_config[0] = 32'd4;
    case_config[1] = 32'h0000_0000;
    case_config[2] = 32'h0010_0000;
    case_config[3] = 32'h0020_0000;
    case_config[4] = 32'h0040_0000;
    case_config[5] = 32'd10;
    case_patch_count = 10;
    case_exhaust = 1'b0;
    case_margin = 1'b0;
    case_one_burst = 1'b0;

    for (int p = 0; p < 10; p++) begin
      word = '0;
      foreach (low[k]) begin
        low[k] = 64'sh7fff_ffff_ffff_ffff;
        high[k] = -64'sh7fff_ffff_ffff_ffff;
      end
      for (int k = 0; k < 16; k++) begin
        // control points in 16.4: a streak along x - y = 66 over a tile corner, one patch partly left of the
        // screen, and the rest inside tile (5, 3)
        if (p == 9) begin
          raw_x = 188 * 16 + 176 * (k % 4 + 3 * (k / 4)) / 12;
          raw_y = 122 * 16 + 176 * (k % 4 + 3 * (k / 4)) / 12;
        end else if (p == 4) begin
          raw_x = -2 * 16 + 16 * (k % 4);
          raw_y = 500 * 16 + 16 * (k / 4);
        end else begin
          raw_x = (165 + 2 * p) * 16 + 12 * (k % 4);
          raw_y = (100 + 3 * (p % 3)) * 16 + 12 * (k / 4) + 3 * (k % 4);
        end
        word[40*k +: 20] = 20'(raw_x);
        word[40*k+20 +: 20] = 20'(raw_y);
        x = raw_x * 16;
        y = raw_y * 16;
        point = '{x, y, x + y, x - y};
        foreach (point[j]) begin
          if (point[j] < low[j])
            low[j] = point[j];
          if (point[j] > high[j])
            high[j] = point[j];
        end
      end
      word[663:640] = 24'h5a_0000 + 24'(p * 257);
      word[664] = p == 9;
      case_patches[p] = word;

      // octagon bound and clamped tile count
      foreach (low[j]) begin
        bound_low[j] = (low[j] >>> 8) - 1;
        bound_high[j] = ((high[j] + 255) >>> 8) + 1;
      end
      tiles = 0;
      if (!(bound_high[0] < 0 || bound_low[0] > 4095 || bound_high[1] < 0 || bound_low[1] > 2047)) begin
        tx0 = (bound_low[0] < 0 ? 0 : bound_low[0]) >> 5;
        tx1 = (bound_high[0] > 4095 ? 4095 : bound_high[0]) >> 5;
        ty0 = (bound_low[1] < 0 ? 0 : bound_low[1]) >> 5;
        ty1 = (bound_high[1] > 2047 ? 2047 : bound_high[1]) >> 5;
        tiles = (tx1 - tx0 + 1) * (ty1 - ty0 + 1);
      end
      checks++;
      if (tiles > c_split_tiles()) begin
        fail($sformatf("small-patch case: patch %0d covers %0d tiles, more than SPLIT_TILES", p, tiles));
        ok = 1'b0;
        return;
      end

      // tile test
      for (longint ty = ty0; tiles > 0 && ty <= ty1; ty++) begin
        for (longint tx = tx0; tx <= tx1; tx++) begin
          if (spans_meet(32 * tx, 32 * tx + 31, bound_low[0], bound_high[0])
              && spans_meet(32 * ty, 32 * ty + 31, bound_low[1], bound_high[1])
              && spans_meet(32 * (tx + ty), 32 * (tx + ty) + 62, bound_low[2], bound_high[2])
              && spans_meet(32 * (tx - ty) - 31, 32 * (tx - ty) + 31, bound_low[3], bound_high[3])) begin
            hit_tile.push_back(int'(128 * ty + tx));
            hit_entry.push_back({40'd0, word[663:640]});
          end
        end
      end
    end

    // lists, tile after tile, with their tail words
    appends = 0;
    blocks = 0;
    for (int t = 0; t < TILES; t++) begin
      count = 0;
      foreach (hit_tile[k]) begin
        if (hit_tile[k] == t) begin
          case_entries[appends + count] = hit_entry[k];
          count++;
        end
      end
      case_index[t] = {20'(appends), 12'(count)};
      tail_word = count < 8 ? c_list_base() + 64 * t + count : 32'(count % 8);
      case_tail[t] = {tail_address(t) - tail_base, tail_word};
      appends += count;
      blocks += count / 8;
    end
    foreach (case_summary[k])
      case_summary[k] = '0;
    case_summary[0] = 10;
    case_summary[1] = 10;
    case_summary[2] = appends;
    case_summary[3] = 0;
    case_summary[4] = blocks;
    $display("case %s: %0d patches, %0d entries, %0d blocks linked", case_name, case_patch_count, appends, blocks);
  endtask

  task automatic test_awready_after_wvalid();
    bit ok;
    small_patch_case(ok);
    if (!ok)
      return;

    // bvalid is seen one edge after its response falls due, so delays of 1 to 11 put it 2 to 12 cycles after the
    // last beat
    axi_profile(100, 100, 1, 11);
    aw_after_data = 1'b1;
    run_frame(ACT_NONE, ok);
    checks++;
    if (ok && u_l2.early_beats == 0)
      fail("no write beat came ahead of its address, so the frame shows nothing about the order of the channels");
    $display("write beats accepted ahead of their address: %0d", u_l2.early_beats);
    test_done = ok;
  endtask

  // AXI4-LITE WRITES CUT BY A CORE RESET
  // A write of TAIL_BASE that is open across the reset is answered with SLVERR, and the register reads its reset
  // value afterwards. n is the first edge that samples core_rst_n low and m the first that samples it high again.
  typedef enum int {CUT_DATA_AFTER, CUT_DATA_OFFERED, CUT_DATA_FIRST, CUT_DATA_DURING} cut_t;

  localparam logic [31:0] CUT_VALUE = 32'h1234_5600;

  task automatic open_cut_write();
    reg_write(R_TAIL_BASE, 32'h0abc_0000, OKAY, "TAIL_BASE before the reset");
    @(posedge lite_clk);
    u_lite.open_write(R_TAIL_BASE, CUT_VALUE);
  endtask

  logic [1:0] cut_resp;
  bit cut_done;

  task automatic wait_cut_write(input string what);
    logic [31:0] data;
    u_lite.finish_wait(cut_resp, data, cut_done);
    out_of_reset();
    $display("%s: m = n + %0d, AW at %s, W at %s, answered at %s with response %0d", what,
             reset_high_edge - reset_low_edge, from_n(u_lite.accept_edge), from_n(u_lite.data_edge),
             from_n(u_lite.response_edge), cut_resp);
  endtask

  task automatic check_cut_write(input string what, input bit planned);
    checks += 2;
    if (!planned)
      fail($sformatf("%s: the handshakes did not fall at the planned edges", what));
    if (!cut_done)
      fail($sformatf("%s: the write was dropped", what));
    else if (cut_resp != SLVERR)
      fail($sformatf("%s: the write got response %0d, not SLVERR", what, cut_resp));
    reg_expect(R_TAIL_BASE, 32'h0, 32'hffff_ffc0, {what, ": TAIL_BASE after the reset"});
  endtask

  // Address at n - 2, data 20 to 30 lite cycles later, after m + 4
  task automatic cut_data_after(input int length, input int lag);
    longint address_edge;
    open_cut_write();
    u_lite.offer_address();
    wait (u_lite.address_done);
    address_edge = u_lite.accept_edge;
    wait_edge(address_edge + 1);
    core_reset(length);
    wait_edge(address_edge + 2 * lag - 2);
    u_lite.offer_data();
    wait_cut_write($sformatf("address first, data %0d lite cycles later", lag));
    check_cut_write($sformatf("address first, data %0d lite cycles later", lag),
                    u_lite.accept_edge == reset_low_edge - 2 && u_lite.data_edge > reset_high_edge + 4);
  endtask

  // Data offered inside the reset, address after m + 4. Data taken inside the reset opens the write there, so it is
  // cut like the others, and data taken after m + 4 starts an ordinary write.
  task automatic cut_data_offered(input int length);
    string what;
    longint start;
    open_cut_write();
    start = core_edge;
    fork
      core_reset(length);
      begin
        wait_edge(start + 8);
        u_lite.offer_data();
        wait (u_lite.data_done);
        @(posedge lite_clk);
        u_lite.offer_address();
      end
    join
    what = "data offered inside the reset, address after it";
    wait_cut_write(what);
    if (u_lite.data_edge <= reset_high_edge + 4) begin
      check_cut_write(what, u_lite.data_edge >= reset_low_edge + 5 && u_lite.accept_edge > reset_high_edge + 4);
    end else begin
      checks++;
      if (!cut_done || cut_resp != OKAY)
        fail($sformatf("%s: the write opened at %s, after the reset, got response %0d", what,
                       from_n(u_lite.data_edge), cut_resp));
      reg_expect(R_TAIL_BASE, CUT_VALUE, 32'hffff_ffc0, {what, ": TAIL_BASE written after the reset"});
    end
  endtask

  // Data at n + 3, address offered inside the reset and taken after m + 4
  task automatic cut_data_first(input int length);
    longint start;
    open_cut_write();
    start = core_edge;
    u_lite.offer_data();
    fork
      core_reset(length);
      begin
        wait_edge(start + 10);
        u_lite.offer_address();
      end
    join
    wait_cut_write("data at n + 3, address after the reset");
    check_cut_write("data at n + 3, address after the reset",
                    u_lite.data_edge == reset_low_edge + 3 && u_lite.accept_edge > reset_high_edge + 4);
  endtask

  // Address at n - 3, data taken inside the reset
  task automatic cut_data_during(input int length, input int offset);
    longint address_edge;
    open_cut_write();
    u_lite.offer_address();
    wait (u_lite.address_done);
    address_edge = u_lite.accept_edge;
    wait_edge(address_edge + 2);
    fork
      core_reset(length);
      begin
        wait_edge(address_edge + 3 + offset - 2);
        u_lite.offer_data();
      end
    join
    wait_cut_write($sformatf("address at n - 3, data at n + %0d", offset));
    check_cut_write($sformatf("address at n - 3, data at n + %0d", offset),
                    u_lite.accept_edge == reset_low_edge - 3 && u_lite.data_edge == reset_low_edge + offset);
  endtask

  task automatic test_lite_cut(input cut_t variant);
    case (variant)
      CUT_DATA_AFTER: begin
        cut_data_after(16, 20);
        cut_data_after(18, 25);
        cut_data_after(20, 30);
      end
      CUT_DATA_OFFERED: begin
        cut_data_offered(18);
        cut_data_offered(16);
        cut_data_offered(20);
      end
      CUT_DATA_FIRST: begin
        cut_data_first(18);
        cut_data_first(16);
        cut_data_first(20);
      end
      default: begin
        cut_data_during(16, 13);
        cut_data_during(16, 17);
        cut_data_during(20, 17);
      end
    endcase

    // the slave serves an ordinary write afterwards
    reg_write(R_TAIL_BASE, 32'h0fed_c000, OKAY, "TAIL_BASE after the cut writes");
    reg_expect(R_TAIL_BASE, 32'h0fed_c000, 32'hffff_ffc0, "TAIL_BASE after the cut writes");
    test_done = 1'b1;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_folder));
    case_folder = test_name;
    if (test_name == "resets" && !file_exists({cases_folder, "/resets/config.hex"}))
      case_folder = "twoframe";
    case_list = '{case_folder};
    case (test_name)
      "small": case_list.push_back("hottile");
      "random": case_list.push_back("edges");
      "deep": begin
        case_list.push_back("fullslots");
        case_list.push_back("mixdeep");
      end
      "reinstall": begin
        case_list.push_back("lastposition");
        case_list.push_back("resident");
      end
      "twoframe": case_list.push_back("idleframe");
      "lowlocal": begin
        case_list.push_back("tworow");
        case_list.push_back("shuffled");
      end
      "exhaust": begin
        case_list.push_back("exactpool");
        case_list.push_back("poolzero");
      end
      default: ;
    endcase
    if ($value$plusargs("case=%s", case_folder))
      case_list = '{case_folder};
    $display("test %s, core clock %0.3f ns", test_name, period_ns);

    power_on();
    check_reset_values("after power-on");

    case (test_name)
      "workload": begin
        axi_profile(100, 100, 8, 16);
        action = ACT_ENTRIES;
        figure = "appends_per_kcycle";
        goal = 3900.0;
      end
      "small": begin
        axi_profile(100, 100, 8, 16);
        action = ACT_DESCRIPTORS;
        figure = "descriptors_per_kcycle";
        goal = 950.0;
      end
      "deep": begin
        axi_profile(100, 100, 8, 16);
        action = ACT_SPLITS;
        figure = "splits_per_kcycle";
        goal = 950.0;
      end
      "random": begin
        register_map();
        axi_profile(85, 85, 1, 40);
        stall_every = 1000;
        stall_length = 40;
        b_error_every = 97;
        patch_gap_pct = 30;
        clear_after = 32'b1010;
      end
      "reinstall": begin
        axi_profile(95, 95, 4, 20);
        patch_gap_pct = 10;
      end
      "pressure": begin
        axi_profile(80, 80, 20, 80);
        stall_every = 1000;
        stall_length = 200;
        stall_channels = 0;
      end
      "lowlocal": begin
        axi_profile(100, 100, 8, 16);
        action = ACT_ENTRIES;
        figure = "lowlocal_appends_per_kcycle";
      end
      "poolzero": axi_profile(90, 90, 2, 12);
      "shuffled": begin
        axi_profile(100, 100, 1, 11);
        action = ACT_APPENDS;
        window_from = 800;
        window_to = 3800;
        figure = "shuffled_appends_per_kcycle";
      end
      "twoframe": begin
        axi_profile(90, 90, 2, 10);
        action = ACT_PROBES;
        clear_after = 0;
      end
      "exhaust": begin
        axi_profile(80, 80, 2, 20);
        need_exhaust = 1'b1;
        clear_after = 32'b101;
      end
      "resets": begin
        axi_profile(70, 70, 2, 20);
        patch_gap_pct = 10;
        core_resets();
        action = ACT_LITE_RESET;
        max_frames = 1;
      end
      "mbist": begin
        frame_test = 1'b0;
        test_mbist();
      end
      "mbist_fault": begin
        frame_test = 1'b0;
        test_mbist_fault();
      end
      "awready_after_wvalid": begin
        frame_test = 1'b0;
        test_awready_after_wvalid();
      end
      "lite_cut_data_after", "lite_data_offered_in_reset", "lite_cut_data_first", "lite_cut_data_during": begin
        frame_test = 1'b0;
        test_lite_cut(test_name == "lite_cut_data_after" ? CUT_DATA_AFTER :
                      test_name == "lite_data_offered_in_reset" ? CUT_DATA_OFFERED :
                      test_name == "lite_cut_data_first" ? CUT_DATA_FIRST : CUT_DATA_DURING);
      end
      default: begin
        frame_test = 1'b0;
        fail($sformatf("unknown test '%s'", test_name));
      end
    endcase
    void'($value$plusargs("aw_ready_pct=%d", aw_ready_pct));
    void'($value$plusargs("w_ready_pct=%d", w_ready_pct));
    void'($value$plusargs("stall_every=%d", stall_every));
    void'($value$plusargs("stall_length=%d", stall_length));
    if (frame_test) begin
      bit ok;
      foreach (case_list[k]) begin
        run_case(case_list[k], k == 0, ok);
        if (!ok)
          break;
      end
      test_done = ok;
    end

    // PORT CASES AFTER THE FRAMES
    // The sign-off bench takes at most twelve runs, so the AXI4 order case follows the small run and the
    // AXI4-Lite writes cut by a core reset follow the resets run.
    if (test_done && test_name == "small") begin
      test_done = 1'b0;
      test_awready_after_wvalid();
    end
    if (test_done && test_name == "resets") begin
      test_lite_cut(CUT_DATA_AFTER);
      test_lite_cut(CUT_DATA_OFFERED);
      test_lite_cut(CUT_DATA_FIRST);
      test_lite_cut(CUT_DATA_DURING);
    end
    verdict();
  end

endmodule
