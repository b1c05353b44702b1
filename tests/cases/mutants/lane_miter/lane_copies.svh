// Both lane copies and the comparison of their outputs and macro pins, for the miters of the lane survivors.
`define LANE_OUTPUTS(P) \
  logic                    P``_desc_room; \
  logic                    P``_spare_need; \
  logic                    P``_block_ready; \
  logic [BLOCK_ADDR_W-1:0] P``_block_addr; \
  logic                    P``_block_low; \
  logic                    P``_block_high; \
  logic [2*BEAT_W-1:0]     P``_block_data; \
  logic [7:0]              P``_block_strb; \
  logic                    P``_in_init; \
  logic                    P``_done; \
  logic                    P``_idle; \
  logic                    P``_append; \
  logic                    P``_drop; \
  logic [1:0]              P``_bist_fail;

`define LANE_PORTS(P) \
  .clk, .rst_n, .scan_en(1'b0), .phase, .list_base, .tail_base, .frame_start(frame_start_lane), .desc_push, .desc, \
  .desc_room(P``_desc_room), .spare_push, .spare_addr, .spare_empty, .spare_need(P``_spare_need), \
  .block_ready(P``_block_ready), .block_addr(P``_block_addr), .block_low(P``_block_low), \
  .block_high(P``_block_high), .block_data(P``_block_data), .block_strb(P``_block_strb), .block_taken, \
  .in_init(P``_in_init), .done(P``_done), .idle(P``_idle), .append(P``_append), .drop(P``_drop), \
  .bist_en, .bist_we, .bist_re, .bist_addr, .bist_wdata, .bist_clear, .bist_fail(P``_bist_fail)

`define LANE_SEEN(P) \
  {P``_desc_room, P``_spare_need, P``_block_ready, P``_block_addr, P``_block_low, P``_block_high, P``_block_data, \
   P``_block_strb, P``_in_init, P``_done, P``_idle, P``_append, P``_drop, P``_bist_fail, \
   u_``P.u_tail.g_256x32.u_mem.ce_in, u_``P.u_tail.g_256x32.u_mem.we_in, u_``P.u_tail.g_256x32.u_mem.addr_in, \
   u_``P.u_tail.g_256x32.u_mem.wd_in, u_``P.u_cache.u_mem.ren_in, u_``P.u_cache.u_mem.raddr_in, \
   u_``P.u_cache.u_mem.wen_in, u_``P.u_cache.u_mem.waddr_in, u_``P.u_cache.u_mem.wdata_in, \
   u_``P.u_cache.u_mem.wmask_in}

  `LANE_OUTPUTS(gold)
  `LANE_OUTPUTS(mut)

  hnb_lane #(.LANES(8), .LANE(MITER_LANE)) u_gold (`LANE_PORTS(gold));
  hnb_lane_mutant #(.LANES(8), .LANE(MITER_LANE)) u_mut (`LANE_PORTS(mut));

  // Outputs and macro pins are compared once the first reset is over, next values on every cycle. A lemma that
  // fails shows apart from the claim.
  assign bad = (start_count == 5'd16 && `LANE_SEEN(gold) != `LANE_SEEN(mut)) || next_differs;
  assign lemma_bad = lemma_broken;

`undef LANE_OUTPUTS
`undef LANE_PORTS
`undef LANE_SEEN
