package hnb_tb_pkg;

  // CASE LIMITS
  localparam int MAX_PATCHES = 16384;
  localparam int MAX_ENTRIES = 1 << 20;
  localparam int TILES = 8192;
  localparam int LIST_BYTES = 64 * TILES;
  localparam int TAIL_BYTES = 32768;

  // REGISTER MAP
  localparam logic [11:0] R_CTRL = 12'h000;
  localparam logic [11:0] R_STATUS = 12'h004;
  localparam logic [11:0] R_SPLIT_TILES = 12'h008;
  localparam logic [11:0] R_LIST_BASE = 12'h00C;
  localparam logic [11:0] R_TAIL_BASE = 12'h010;
  localparam logic [11:0] R_POOL_BASE = 12'h014;
  localparam logic [11:0] R_POOL_LIMIT = 12'h018;
  localparam logic [11:0] R_PATCHES = 12'h020;
  localparam logic [11:0] R_DESCRIPTORS = 12'h024;
  localparam logic [11:0] R_APPENDS = 12'h028;
  localparam logic [11:0] R_DROPS = 12'h02C;
  localparam logic [11:0] R_BLOCKS = 12'h030;
  localparam logic [11:0] R_CYCLES = 12'h034;
  localparam logic [11:0] R_SPLITS = 12'h038;
  localparam logic [11:0] R_MBIST_FAIL0 = 12'h040;
  localparam logic [11:0] R_MBIST_FAIL1 = 12'h044;
  localparam logic [11:0] R_MBIST_FAIL2 = 12'h048;
  localparam logic [11:0] R_MBIST_CYCLES = 12'h04C;

  localparam logic [31:0] FRAME_START = 32'h1;
  localparam logic [31:0] CLEAR_ERROR = 32'h2;
  localparam logic [31:0] MBIST_START = 32'h4;

  localparam int S_BUSY = 0;
  localparam int S_FRAME_DONE = 1;
  localparam int S_ERROR = 2;
  localparam int S_MBIST_DONE = 3;
  localparam int S_MBIST_FAIL = 4;
  localparam int S_POOL_EXHAUSTED = 5;
  localparam int S_AXI_ERROR = 6;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // VERDICT
  int errors = 0;
  int checks = 0;

  // CLOCKING
  // Outputs are sampled at three quarters of the period, where nothing in the design moves, and inputs change at
  // the falling edge. The clock gates' latches make the simulator evaluate the design there anyway, and a drive time
  // of its own cost about a tenth more bench time. core_edge numbers the rising edges of core_clk and is advanced at
  // the sample point, so a sampling process sees the number of the edge that its values meet.
  real period_ns = 0.952;
  longint core_edge = 0;

  function automatic real drive_delay();
    return period_ns / 2.0;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL: %s (core edge %0d)", text, core_edge);
    else if (errors == 41)
      $display("BENCH FAIL: further failures are counted but not printed");
  endfunction

  // RESET WINDOWS
  longint core_checks_from = 64'h7fff_ffff_ffff_ffff;
  longint reset_low_edge = -100;                 // first edge that samples core_rst_n low
  longint reset_high_edge = -100;                // first edge that samples it high again
  bit lite_checks_on = 1'b0;

  // Registers hold their reset values after edge n + 4 and leave reset after edge m + 4,
  // so values sampled at edges n + 5 to m + 4 come from the reset state.
  function automatic bit core_in_reset(longint edge_number);
    return edge_number >= reset_low_edge + 5 && edge_number <= reset_high_edge + 4;
  endfunction

  function automatic bit core_reset_pending(longint edge_number);
    return edge_number >= reset_low_edge && edge_number < reset_low_edge + 5;
  endfunction

  function automatic bit core_checks_on(longint edge_number);
    return edge_number >= core_checks_from;
  endfunction

  // FRAME STATE
  int frame_number = 0;
  bit frame_open = 1'b0;                         // AXI writes may arrive
  bit patches_open = 1'b0;                       // patch_ready may be high
  logic [31:0] list_base = '0;
  logic [31:0] tail_base = '0;
  logic [31:0] pool_base = '0;
  logic [31:0] pool_limit = '0;

  // L2 CONTENTS
  logic [63:0] l2_data [int unsigned];           // by address bits 31:3
  int l2_frame [int unsigned];                   // frame of the last write of each entry
  logic [3:0] l2_block_ids [int unsigned];       // by address bits 31:6, IDs that wrote the block
  int l2_block_frame [int unsigned];
  int l2_block_bursts [int unsigned];            // by address bits 31:6, bursts in the frame that l2_burst_frame names
  int l2_burst_frame [int unsigned];
  longint w_entries = 0;                         // strobed entries in accepted beats
  longint w_beats = 0;
  longint w_beats_by_id [4] = '{0, 0, 0, 0};    // accepted beats of each slice
  longint first_beat_edge = -1;                  // last first beat of a two-beat burst
  int error_responses = 0;                       // SLVERR responses given this frame

  // AXI SLAVE SETTINGS
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int stall_every = 0;                           // mean cycles between long stalls, 0 for none
  int stall_length = 0;
  int stall_channels = 0;                        // bit 0 AW, bit 1 W
  int b_delay_min = 2;
  int b_delay_max = 2;
  int b_error_every = 0;                         // every Nth burst answered with SLVERR, 0 for none
  int b_error_count = 0;                         // the next bursts answered with SLVERR
  bit aw_after_data = 1'b0;                      // awready only with wvalid high or data held ahead of its address

  // PATCH SOURCE
  bit patch_run = 1'b0;
  int patch_next = 0;
  int patch_total = 0;
  int patch_gap_pct = 0;
  int patches_accepted = 0;
  longint eof_edge = -1;

  // LITE SLAVE UNDER CORE RESET
  int lite_slverr_under_reset = 0;

  // CASE DATA
  string case_name = "";
  logic [31:0] case_config [0:7];
  logic [671:0] case_patches [0:MAX_PATCHES-1];
  logic [31:0] case_index [0:TILES-1];
  logic [63:0] case_entries [0:MAX_ENTRIES-1];
  logic [31:0] case_summary [0:7];
  logic [63:0] case_tail [0:TILES-1];            // offset from TAIL_BASE, tail word
  int case_patch_count = 0;
  bit case_exhaust = 1'b0;
  bit case_margin = 1'b0;                        // pool inside the 96-block margin, so closing is free
  bit case_one_burst = 1'b0;                     // no slot evicted before the flush

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // Counts the data lines of a hex file, skipping comments and blank lines.
  function automatic int data_lines(string path);
    int fd;
    int lines;
    string text;
    lines = 0;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while ($fgets(text, fd) > 0) begin
      for (int k = 0; k < text.len(); k++) begin
        if (text[k] == "/")
          break;
        if (text[k] != " " && text[k] != "\t" && text[k] != "\n" && text[k] != "\r") begin
          lines++;
          break;
        end
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  function automatic logic [31:0] c_split_tiles();
    return case_config[0];
  endfunction

  function automatic logic [31:0] c_list_base();
    return {case_config[1][31:6], 6'd0};
  endfunction

  function automatic logic [31:0] c_tail_base();
    return {case_config[2][31:6], 6'd0};
  endfunction

  function automatic logic [31:0] c_pool_base();
    return {case_config[3][31:6], 6'd0};
  endfunction

  function automatic logic [31:0] c_pool_limit();
    return {case_config[4][31:6], 6'd0};
  endfunction

  // A link of zero ends a list, so the block at address 0 is never granted, and a pool that starts there starts at
  // the next block.
  function automatic logic [31:0] pool_first(logic [31:0] base);
    return base == '0 ? 32'h40 : base;
  endfunction

  function automatic longint pool_size(logic [31:0] base, logic [31:0] limit);
    longint blocks;
    blocks = (longint'(limit) - longint'(pool_first(base))) / 64;
    return blocks < 0 ? 0 : blocks;
  endfunction

  function automatic bit ranges_meet(longint a0, longint a1, longint b0, longint b1);
    return a0 < b1 && b0 < a1;
  endfunction

  // Loads one case folder and checks that it is well formed. Returns 0 on a bad case.
  task automatic load_case(input string folder, output bit ok);
    string names [6] = '{"config.hex", "patches.hex", "expect_index.hex", "expect_entries.hex", "expect_summary.hex",
                         "expect_tail.hex"};
    longint sum_counts;
    longint sum_blocks;
    longint list_end;
    longint tail_end;
    int eof_count;
    string note;

    ok = 1'b1;
    case_name = folder;
    foreach (names[k]) begin
      if (!file_exists({folder, "/", names[k]})) begin
        fail($sformatf("case file %s/%s is missing", folder, names[k]));
        ok = 1'b0;
      end
    end
    if (!ok)
      return;

    foreach (case_config[k])
      case_config[k] = '0;
    foreach (case_summary[k])
      case_summary[k] = '0;
    foreach (case_index[k])
      case_index[k] = '0;
    foreach (case_tail[k])
      case_tail[k] = '0;
    case_config[5] = 32'hffff_ffff;
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/expect_index.hex"}, case_index);
    $readmemh({folder, "/expect_summary.hex"}, case_summary);
    $readmemh({folder, "/expect_tail.hex"}, case_tail);
    case_patch_count = int'(case_config[5]);
    case_exhaust = case_config[6][0];
    case_margin = case_config[6][2];
    case_one_burst = case_config[6][3];
    if (case_config[5] == 0 || case_config[5] > MAX_PATCHES) begin
      fail($sformatf("case %s: patch count %0d is outside 1 to %0d", folder, case_config[5], MAX_PATCHES));
      ok = 1'b0;
      return;
    end
    if (case_summary[2] > MAX_ENTRIES) begin
      fail($sformatf("case %s: %0d entries exceed the bench's limit of %0d", folder, case_summary[2], MAX_ENTRIES));
      ok = 1'b0;
      return;
    end
    if (data_lines({folder, "/patches.hex"}) != case_patch_count) begin
      fail($sformatf("case %s: patches.hex does not hold %0d patches", folder, case_patch_count));
      ok = 1'b0;
      return;
    end
    if (data_lines({folder, "/expect_entries.hex"}) != case_summary[2]) begin
      fail($sformatf("case %s: expect_entries.hex does not hold %0d entries", folder, case_summary[2]));
      ok = 1'b0;
      return;
    end
    $readmemh({folder, "/patches.hex"}, case_patches, 0, case_patch_count - 1);
    if (case_summary[2] > 0)
      $readmemh({folder, "/expect_entries.hex"}, case_entries, 0, case_summary[2] - 1);

    // patch list ends with exactly one end-of-frame patch
    eof_count = 0;
    for (int k = 0; k < case_patch_count; k++)
      eof_count += int'(case_patches[k][664]);
    if (eof_count != 1 || !case_patches[case_patch_count-1][664]) begin
      fail($sformatf("case %s: the end-of-frame bit must be set in the last patch only", folder));
      ok = 1'b0;
    end

    // index and summary agree
    sum_counts = 0;
    sum_blocks = 0;
    foreach (case_index[t]) begin
      if (longint'(case_index[t][31:12]) + case_index[t][11:0] > case_summary[2]) begin
        fail($sformatf("case %s: tile %0d indexes beyond the entry limit", folder, t));
        ok = 1'b0;
        return;
      end
      sum_counts += case_index[t][11:0];
      sum_blocks += case_index[t][11:0] / 8;
    end
    if (sum_counts != case_summary[2] || sum_blocks != case_summary[4]) begin
      fail($sformatf("case %s: index gives %0d entries in %0d blocks, summary says %0d in %0d",
                     folder, sum_counts, sum_blocks, case_summary[2], case_summary[4]));
      ok = 1'b0;
    end
    if (case_summary[0] != case_patch_count) begin
      fail($sformatf("case %s: summary counts %0d patches, config %0d", folder, case_summary[0], case_patch_count));
      ok = 1'b0;
    end

    // address regions are disjoint
    list_end = longint'(c_list_base()) + LIST_BYTES;
    tail_end = longint'(c_tail_base()) + TAIL_BYTES;
    if (c_pool_limit() < c_pool_base() || list_end > 64'h1_0000_0000 || tail_end > 64'h1_0000_0000
        || ranges_meet(c_list_base(), list_end, c_tail_base(), tail_end)
        || ranges_meet(c_list_base(), list_end, c_pool_base(), c_pool_limit())
        || ranges_meet(c_tail_base(), tail_end, c_pool_base(), c_pool_limit())) begin
      fail($sformatf("case %s: list, tail and pool regions overlap or are out of range", folder));
      ok = 1'b0;
    end
    if (!case_exhaust && pool_size(c_pool_base(), c_pool_limit()) < case_summary[4]) begin
      fail($sformatf("case %s: the pool is smaller than the blocks used, but the case does not expect exhaustion", folder));
      ok = 1'b0;
    end
    if (!case_exhaust && !case_margin && pool_size(c_pool_base(), c_pool_limit()) < case_summary[4] + 96) begin
      fail($sformatf("case %s: the pool has fewer than 96 blocks to spare, but the case does not say so", folder));
      ok = 1'b0;
    end
    note = "";
    if (case_exhaust)
      note = ", pool exhaustion expected";
    else if (case_margin)
      note = ", closing is free";
    $display("case %s: %0d patches, %0d entries, %0d blocks, pool of %0d blocks%s", folder, case_patch_count, sum_counts,
             sum_blocks, pool_size(c_pool_base(), c_pool_limit()), note);
  endtask

  // TILE ARITHMETIC
  function automatic int tile_slice(int tile);
    return (tile % 128) % 2 + 2 * ((tile / 128) % 2);
  endfunction

  function automatic logic [31:0] tail_address(int tile);
    int tx;
    int ty;
    int lx;
    int ly;
    int lane;
    int local_tile;
    tx = tile % 128;
    ty = tile / 128;
    lx = tx >> 1;
    ly = ty >> 1;
    lane = lx % 4 + 4 * (ly % 2);
    local_tile = (lx >> 2) + 16 * (ly >> 1);
    return tail_base + 1024 * (8 * tile_slice(tile) + lane) + 4 * local_tile;
  endfunction

endpackage
