// Bin slice: tests the tiles of one interleave phase and builds their lists.
module hnb_slice
  import hnb_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic [1:0]             slice_phase,    // tie-off: tx mod 2 in bit 0, ty mod 2 in bit 1

  // DESCRIPTOR LINK
  input  logic                   desc_valid,
  input  logic [DESC_W-1:0]      desc_data,
  output logic                   desc_credit,

  // CONFIGURATION
  input  logic [BLOCK_ADDR_W-1:0] cfg_list_base,
  input  logic [BLOCK_ADDR_W-1:0] cfg_tail_base,
  input  logic                   cfg_epoch,      // toggles at every frame start

  // BLOCK ALLOCATOR LINK
  input  logic                   alloc_valid,
  input  logic [BLOCK_ADDR_W-1:0] alloc_addr,
  input  logic                   alloc_empty,    // pool exhausted, no block
  input  logic                   alloc_epoch,
  output logic                   alloc_credit,

  // FLUSH LINK
  output logic                   flush_valid,
  output logic [BEAT_ADDR_W-1:0] flush_addr,
  output logic [BEAT_W-1:0]      flush_data,
  output logic [31:0]            flush_strb,
  output logic                   flush_last,     // last beat of a burst
  output logic                   flush_eof,      // frame-end marker, no data
  input  logic                   flush_credit,

  // STATUS
  output logic [3:0]             stat_appends,
  output logic [3:0]             stat_drops,
  output logic                   stat_idle,

  // MBIST
  input  logic                   bist_en,
  input  logic                   bist_we,
  input  logic                   bist_re,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_wdata,
  input  logic                   bist_clear,
  output logic [15:0]            bist_fail,

  // SCAN
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            scan_in,        // read only by the chains stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]            scan_out
);

  import hnb_slice_pkg::*;

  localparam int TAILS = 8 / LANES;

  // PIN REGISTERS
  logic                    rst_q;
  logic [1:0]              phase_q;
  logic                    desc_valid_q;
  logic [DESC_W-1:0]       desc_data_q;
  logic                    desc_clk;
  logic [BLOCK_ADDR_W-1:0] list_base_q;
  logic [BLOCK_ADDR_W-1:0] tail_base_q;
  logic                    epoch_q;
  logic                    alloc_valid_q;
  logic [BLOCK_ADDR_W-1:0] alloc_addr_q;
  logic                    alloc_empty_q;
  logic                    alloc_epoch_q;
  logic                    alloc_clk;
  logic                    flush_credit_q;
  logic                    bist_en_q;
  logic                    bist_we_q;
  logic                    bist_re_q;
  logic [7:0]              bist_addr_q;
  logic                    bist_wdata_q;
  logic                    bist_clear_q;

  always_ff @(posedge core_clk)
    rst_q <= core_rst_n;

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      desc_valid_q <= 1'b0;
      epoch_q <= 1'b0;
      alloc_valid_q <= 1'b0;
      flush_credit_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_re_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      desc_valid_q <= desc_valid;
      epoch_q <= cfg_epoch;
      alloc_valid_q <= alloc_valid;
      flush_credit_q <= flush_credit;
      bist_en_q <= bist_en;
      bist_we_q <= bist_we;
      bist_re_q <= bist_re;
      bist_clear_q <= bist_clear;
    end
  end

  // Configuration and phase are static while a frame runs, so they load every cycle.
  always_ff @(posedge core_clk) begin
    phase_q <= slice_phase;
    list_base_q <= cfg_list_base;
    tail_base_q <= cfg_tail_base;
    bist_addr_q <= bist_addr;
    bist_wdata_q <= bist_wdata;
  end

  hnb_cg u_cg_desc (.clk(core_clk), .enable(desc_valid), .test_enable(scan_en), .gated_clk(desc_clk));

  always_ff @(posedge desc_clk)
    desc_data_q <= desc_data;

  hnb_cg u_cg_alloc (.clk(core_clk), .enable(alloc_valid), .test_enable(scan_en), .gated_clk(alloc_clk));

  always_ff @(posedge alloc_clk) begin
    alloc_addr_q <= alloc_addr;
    alloc_empty_q <= alloc_empty;
    alloc_epoch_q <= alloc_epoch;
  end

  // FRAME START
  logic             epoch_seen;
  logic             frame_start;
  logic [LANES-1:0] lane_init;
  logic             hold;

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      epoch_seen <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      epoch_seen <= epoch_q;
      frame_start <= epoch_q != epoch_seen;
    end
  end

  // New descriptors wait until every lane has set its tails to the first blocks.
  assign hold = epoch_q != epoch_seen || frame_start || lane_init != '0;

  // DESCRIPTOR INPUT
  logic             head_valid;
  slice_desc_t      head;
  logic [LANES-1:0] head_lanes;
  logic             desc_pop;
  logic [LANES-1:0] lane_room;
  logic [LANES-1:0] lane_push;
  logic             input_empty;

  hnb_slice_input #(.LANES(LANES)) u_input (
    .clk       (core_clk),
    .rst_n     (rst_q),
    .scan_en   (scan_en),
    .phase     (phase_q),
    .in_valid  (desc_valid_q),
    .in_data   (desc_data_q),
    .head_valid(head_valid),
    .head      (head),
    .head_lanes(head_lanes),
    .pop       (desc_pop),
    .empty     (input_empty)
  );

  // A lane with no tile in the descriptor neither takes it nor holds it back.
  assign desc_pop = head_valid && !hold && (lane_room | ~head_lanes) == '1;
  assign lane_push = desc_pop ? head_lanes : '0;

  // GRANT QUEUE
  logic [LANES-1:0]        spare_need;
  logic [LANES-1:0]        spare_push;
  logic [BLOCK_ADDR_W-1:0] spare_addr;
  logic                    spare_empty;
  logic                    grant_pop;

  hnb_slice_grant #(.LANES(LANES)) u_grant (
    .clk        (core_clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .epoch      (epoch_q),
    .in_valid   (alloc_valid_q),
    .in_addr    (alloc_addr_q),
    .in_empty   (alloc_empty_q),
    .in_epoch   (alloc_epoch_q),
    .lane_need  (spare_need),
    .spare_push (spare_push),
    .spare_addr (spare_addr),
    .spare_empty(spare_empty),
    .pop        (grant_pop)
  );

  // LANES
  logic [LANES-1:0]        block_ready;
  logic [BLOCK_ADDR_W-1:0] block_addr [LANES];
  logic [LANES-1:0]        block_low;
  logic [LANES-1:0]        block_high;
  logic [2*BEAT_W-1:0]     block_data [LANES];
  logic [7:0]              block_strb [LANES];
  logic [LANES-1:0]        block_taken;
  logic [LANES-1:0]        lane_done;
  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0]        lane_append;
  logic [LANES-1:0]        lane_drop;
  logic [TAILS:0]          lane_fail [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    hnb_lane #(.LANES(LANES), .LANE(l)) u_lane (
      .clk        (core_clk),
      .rst_n      (rst_q),
      .scan_en    (scan_en),
      .phase      (phase_q),
      .list_base  (list_base_q),
      .tail_base  (tail_base_q),
      .frame_start(frame_start),
      .desc_push  (lane_push[l]),
      .desc       (head),
      .desc_room  (lane_room[l]),
      .spare_push (spare_push[l]),
      .spare_addr (spare_addr),
      .spare_empty(spare_empty),
      .spare_need (spare_need[l]),
      .block_ready(block_ready[l]),
      .block_addr (block_addr[l]),
      .block_low  (block_low[l]),
      .block_high (block_high[l]),
      .block_data (block_data[l]),
      .block_strb (block_strb[l]),
      .block_taken(block_taken[l]),
      .in_init    (lane_init[l]),
      .done       (lane_done[l]),
      .idle       (lane_idle[l]),
      .append     (lane_append[l]),
      .drop       (lane_drop[l]),
      .bist_en    (bist_en_q),
      .bist_we    (bist_we_q),
      .bist_re    (bist_re_q),
      .bist_addr  (bist_addr_q),
      .bist_wdata (bist_wdata_q),
      .bist_clear (bist_clear_q),
      .bist_fail  (lane_fail[l])
    );
  end

  // FLUSH ARBITER
  logic flush_idle;

  hnb_slice_flush #(.LANES(LANES)) u_flush (
    .clk         (core_clk),
    .rst_n       (rst_q),
    .scan_en     (scan_en),
    .frame_start (frame_start),
    .ready       (block_ready),
    .block_addr  (block_addr),
    .has_low     (block_low),
    .has_high    (block_high),
    .block_data  (block_data),
    .block_strb  (block_strb),
    .taken       (block_taken),
    .all_done    (lane_done == '1),
    .flush_valid (flush_valid),
    .flush_addr  (flush_addr),
    .flush_data  (flush_data),
    .flush_strb  (flush_strb),
    .flush_last  (flush_last),
    .flush_eof   (flush_eof),
    .flush_credit(flush_credit_q),
    .idle        (flush_idle)
  );

  // CREDITS AND STATUS
  logic [3:0] append_sum;
  logic [3:0] drop_sum;

  always_comb begin
    append_sum = '0;
    drop_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      append_sum = append_sum + {3'd0, lane_append[l]};
      drop_sum = drop_sum + {3'd0, lane_drop[l]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_q) begin
      desc_credit <= 1'b0;
      alloc_credit <= 1'b0;
      stat_appends <= '0;
      stat_drops <= '0;
      stat_idle <= 1'b0;
    end else begin
      desc_credit <= desc_pop;
      alloc_credit <= grant_pop;
      stat_appends <= append_sum;
      stat_drops <= drop_sum;
      stat_idle <= input_empty && !desc_valid_q && lane_idle == '1 && flush_idle;
    end
  end

  // MBIST FAIL BITS
  localparam int FAIL_BITS = LANES * (TAILS + 1);

  logic [FAIL_BITS-1:0] fail_bits;

  // Lane l's cache and first tail macro are bits 2l and 2l + 1, and with four lanes the second tail macros follow
  // from bit 8. Bits above the macros are tied low.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      fail_bits[2*l] = lane_fail[l][0];
      fail_bits[2*l+1] = lane_fail[l][1];
      if (TAILS == 2)
        fail_bits[2*LANES+l] = lane_fail[l][TAILS];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_q)
      bist_fail[FAIL_BITS-1:0] <= '0;
    else
      bist_fail[FAIL_BITS-1:0] <= fail_bits;
  end

  if (FAIL_BITS < 16) begin : g_fail_tie
    assign bist_fail[15:FAIL_BITS] = '0;
  end

  // SCAN
  assign scan_out = '0;

endmodule
