// Split loop datapath: eight stages, one context in each, one split pass a cycle.
module hnb_split_loop
  import hnb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // NEXT PASS OF THE CONTEXT AT THE DECISION STAGE
  input  logic                   next_valid,
  input  logic                   next_from_pool, // pending half, read from the pool this cycle
  input  logic                   next_root,      // new patch from the input queue
  input  logic                   next_replay,    // same net again
  input  logic                   next_keep_high, // else the low half
  input  logic [12:0]            next_meta,      // whole net, path, depth, slot
  input  logic [16*POINT_W-1:0]  root_points,    // signed 16.4, from the input queue
  input  logic [32*COORD_W-1:0]  pool_rdata,
  output logic [32*COORD_W-1:0]  pool_wdata,     // high half in its parent's order, for a push

  // PASS AT THE DECISION STAGE
  output logic                   pass_valid,
  output logic [12:0]            pass_meta,
  output logic [8*BOUND_W-1:0]   pass_bound_low,
  output logic [8*BOUND_W-1:0]   pass_bound_high,
  output logic [13:0]            pass_count_low,
  output logic [13:0]            pass_count_high,
  output logic                   early_valid,    // pass one stage ahead of the decision
  output logic [12:0]            early_meta,

  output logic                   active
);

  localparam int NET = 32 * COORD_W;
  localparam int POINT = 2 * COORD_W;
  localparam int KEY = COORD_W - 8 + 1;
  localparam int SKEY = KEY + 1;
  localparam int X_LEAST = 0;
  localparam int X_GREATEST = X_LEAST + KEY - 1;
  localparam int Y_LEAST = X_GREATEST + KEY;
  localparam int Y_GREATEST = Y_LEAST + KEY - 1;
  localparam int S_LEAST = Y_GREATEST + KEY;
  localparam int S_GREATEST = S_LEAST + 4 * (SKEY - 1);
  localparam int D_LEAST = S_GREATEST + 4 * SKEY;
  localparam int D_GREATEST = D_LEAST + 4 * (SKEY - 1);
  localparam int PARTIAL = D_GREATEST + 4 * SKEY;

  // Stage 1 starts a pass, stage 4 decides it, stages 5 to 8 carry the next parent.
  logic [8:1]           stage_valid;
  logic [12:0]          entry_meta;
  logic [12:0]          derive_meta;
  logic [12:0]          reduce_meta;
  logic [12:0]          decide_meta;
  logic [12:0]          next_meta_q;
  logic [12:0]          fill_meta;
  logic [12:0]          wait_meta;
  logic [12:0]          last_meta;

  logic [NET-1:0]       entry_rows;            // stage 1 on, in split order
  logic [16*COORD_W-1:0] derive_ends;         // p0 and p3 of each row and coordinate
  logic [15:0]          derive_odd;            // low bits of p0 + p1 and p2 + p3
  logic [40*COORD_W-1:0] derive_points;        // q0, r0, mid, r1, q2 of each row and coordinate
  logic [NET-1:0]       reduce_rows;
  logic [PARTIAL-1:0]   reduce_low;
  logic [PARTIAL-1:0]   reduce_high;
  logic [NET-1:0]       decide_rows;
  logic [8*BOUND_W-1:0] decide_bound_low;
  logic [8*BOUND_W-1:0] decide_bound_high;
  logic [13:0]          decide_count_low;
  logic [13:0]          decide_count_high;
  logic                 next_pool_q;           // stage 5 waits for pool read data
  logic                 next_swap_q;           // stages 5 to 8 hold a half in its parent's order
  logic                 fill_swap;
  logic                 wait_swap;
  logic                 last_swap;
  logic [NET-1:0]       next_net_q;            // stages 5 to 8
  logic [NET-1:0]       fill_net;
  logic [NET-1:0]       wait_net;
  logic [NET-1:0]       last_net;

  // STAGE VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[1] <= stage_valid[8];
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
      stage_valid[4] <= stage_valid[3];
      stage_valid[5] <= next_valid;
      stage_valid[6] <= stage_valid[5];
      stage_valid[7] <= stage_valid[6];
      stage_valid[8] <= stage_valid[7];
    end
  end

  assign active = |stage_valid;

  // STAGE 1: ENTRY
  // The net is put in split order on its way in, where the stage before
  // has time to spare, so that the derivation starts from a register.
  logic [NET-1:0] last_rows;

  hnb_split_transpose u_entry_order (
    .swap      (last_swap),
    .points_in (last_net),
    .points_out(last_rows)
  );

  logic entry_clk;
  hnb_cg u_cg_entry (.clk(clk), .enable(stage_valid[8]), .test_enable(scan_en), .gated_clk(entry_clk));
  always_ff @(posedge entry_clk) begin
    entry_meta <= last_meta;
    entry_rows <= last_rows;
  end

  // DERIVE: the new points of every row
  // A pass over a whole net takes p1, p2 and p3 in place of q0, r0 and
  // the midpoint, so that the low half's bound is the net's own.
  logic [40*COORD_W-1:0] entry_points;
  logic [16*COORD_W-1:0] entry_ends;
  logic [15:0]           entry_odd;
  logic                  entry_whole;

  assign entry_whole = entry_meta[12];

  for (genvar v = 0; v < 4; v++) begin : g_derive_row
    for (genvar c = 0; c < 2; c++) begin : g_coordinate
      localparam int BASE = (2 * v + c) * 5 * COORD_W;
      logic [COORD_W-1:0] p1;
      logic [COORD_W-1:0] p2;
      logic [COORD_W-1:0] p3;
      logic [COORD_W-1:0] q0;
      logic [COORD_W-1:0] r0;
      logic [COORD_W-1:0] mid;

      assign p1 = entry_rows[(4*v+1)*POINT + c*COORD_W +: COORD_W];
      assign p2 = entry_rows[(4*v+2)*POINT + c*COORD_W +: COORD_W];
      assign p3 = entry_rows[(4*v+3)*POINT + c*COORD_W +: COORD_W];

      assign entry_ends[(2*v+c)*2*COORD_W +: COORD_W] = entry_rows[(4*v)*POINT + c*COORD_W +: COORD_W];
      assign entry_ends[(2*v+c)*2*COORD_W + COORD_W +: COORD_W] = p3;
      assign entry_odd[(2*v+c)*2] = entry_rows[(4*v)*POINT + c*COORD_W] ^ p1[0];
      assign entry_odd[(2*v+c)*2+1] = p2[0] ^ p3[0];

      hnb_split_rows u_rows (
        .p0 (entry_rows[(4*v)*POINT + c*COORD_W +: COORD_W]),
        .p1 (p1),
        .p2 (p2),
        .p3 (p3),
        .q0 (q0),
        .r0 (r0),
        .mid(mid),
        .r1 (entry_points[BASE + 3*COORD_W +: COORD_W]),
        .q2 (entry_points[BASE + 4*COORD_W +: COORD_W])
      );

      assign entry_points[BASE +: COORD_W] = entry_whole ? p1 : q0;
      assign entry_points[BASE + COORD_W +: COORD_W] = entry_whole ? p2 : r0;
      assign entry_points[BASE + 2*COORD_W +: COORD_W] = entry_whole ? p3 : mid;
    end
  end

  // STAGE 2
  // The stage keeps p1 and p2 only through q0 and q2 and the low bit that
  // their averages drop, since p0 + p1 = 2 q0 + odd. A whole net keeps p1
  // itself in the place of q0.
  logic derive_clk;
  hnb_cg u_cg_derive (.clk(clk), .enable(stage_valid[1]), .test_enable(scan_en), .gated_clk(derive_clk));
  always_ff @(posedge derive_clk) begin
    derive_meta <= entry_meta;
    derive_ends <= entry_ends;
    derive_odd <= entry_odd;
    derive_points <= entry_points;
  end

  logic [NET-1:0] derive_rows;
  logic           derive_whole;

  assign derive_whole = derive_meta[12];

  for (genvar v = 0; v < 4; v++) begin : g_parent_row
    for (genvar c = 0; c < 2; c++) begin : g_coordinate
      localparam int BASE = (2 * v + c) * 5 * COORD_W;
      logic [COORD_W-1:0] p0;
      logic [COORD_W-1:0] p3;
      logic [COORD_W-1:0] q0;
      logic [COORD_W-2:0] q2;               // its sign bit drops out of 2 q2

      assign p0 = derive_ends[(2*v+c)*2*COORD_W +: COORD_W];
      assign p3 = derive_ends[(2*v+c)*2*COORD_W + COORD_W +: COORD_W];
      assign q0 = derive_points[BASE +: COORD_W];
      assign q2 = derive_points[BASE + 4*COORD_W +: COORD_W-1];

      assign derive_rows[(4*v)*POINT + c*COORD_W +: COORD_W] = p0;
      assign derive_rows[(4*v+1)*POINT + c*COORD_W +: COORD_W] =
        derive_whole ? q0 : {q0[COORD_W-2:0], derive_odd[(2*v+c)*2]} - p0;
      assign derive_rows[(4*v+2)*POINT + c*COORD_W +: COORD_W] = {q2, derive_odd[(2*v+c)*2+1]} - p3;
      assign derive_rows[(4*v+3)*POINT + c*COORD_W +: COORD_W] = p3;
    end
  end

  // REDUCE: the sixteen points of each half
  logic [NET-1:0] half_low;
  logic [NET-1:0] half_high;
  logic [PARTIAL-1:0] partial_low;
  logic [PARTIAL-1:0] partial_high;

  for (genvar v = 0; v < 4; v++) begin : g_half_row
    for (genvar c = 0; c < 2; c++) begin : g_coordinate
      localparam int BASE = (2 * v + c) * 5 * COORD_W;
      assign half_low[(4*v)*POINT + c*COORD_W +: COORD_W] = derive_rows[(4*v)*POINT + c*COORD_W +: COORD_W];
      assign half_low[(4*v+1)*POINT + c*COORD_W +: COORD_W] = derive_points[BASE +: COORD_W];
      assign half_low[(4*v+2)*POINT + c*COORD_W +: COORD_W] = derive_points[BASE + COORD_W +: COORD_W];
      assign half_low[(4*v+3)*POINT + c*COORD_W +: COORD_W] = derive_points[BASE + 2*COORD_W +: COORD_W];
      assign half_high[(4*v)*POINT + c*COORD_W +: COORD_W] = derive_points[BASE + 2*COORD_W +: COORD_W];
      assign half_high[(4*v+1)*POINT + c*COORD_W +: COORD_W] = derive_points[BASE + 3*COORD_W +: COORD_W];
      assign half_high[(4*v+2)*POINT + c*COORD_W +: COORD_W] = derive_points[BASE + 4*COORD_W +: COORD_W];
      assign half_high[(4*v+3)*POINT + c*COORD_W +: COORD_W] = derive_rows[(4*v+3)*POINT + c*COORD_W +: COORD_W];
    end
  end

  hnb_split_reduce #(.COORD(COORD_W), .FRAC(8)) u_reduce_low (
    .points    (half_low),
    .x_least   (partial_low[X_LEAST +: KEY-1]),
    .x_greatest(partial_low[X_GREATEST +: KEY]),
    .y_least   (partial_low[Y_LEAST +: KEY-1]),
    .y_greatest(partial_low[Y_GREATEST +: KEY]),
    .s_least   (partial_low[S_LEAST +: 4*(SKEY-1)]),
    .s_greatest(partial_low[S_GREATEST +: 4*SKEY]),
    .d_least   (partial_low[D_LEAST +: 4*(SKEY-1)]),
    .d_greatest(partial_low[D_GREATEST +: 4*SKEY])
  );

  hnb_split_reduce #(.COORD(COORD_W), .FRAC(8)) u_reduce_high (
    .points    (half_high),
    .x_least   (partial_high[X_LEAST +: KEY-1]),
    .x_greatest(partial_high[X_GREATEST +: KEY]),
    .y_least   (partial_high[Y_LEAST +: KEY-1]),
    .y_greatest(partial_high[Y_GREATEST +: KEY]),
    .s_least   (partial_high[S_LEAST +: 4*(SKEY-1)]),
    .s_greatest(partial_high[S_GREATEST +: 4*SKEY]),
    .d_least   (partial_high[D_LEAST +: 4*(SKEY-1)]),
    .d_greatest(partial_high[D_GREATEST +: 4*SKEY])
  );

  // STAGE 3
  logic reduce_clk;
  hnb_cg u_cg_reduce (.clk(clk), .enable(stage_valid[2]), .test_enable(scan_en), .gated_clk(reduce_clk));
  always_ff @(posedge reduce_clk) begin
    reduce_meta <= derive_meta;
    reduce_rows <= derive_rows;
    reduce_low <= partial_low;
    reduce_high <= partial_high;
  end

  // BOUND AND TILE COUNT OF EACH HALF
  logic [8*BOUND_W-1:0] bound_low;
  logic [8*BOUND_W-1:0] bound_high;
  logic [13:0] count_low;
  logic [13:0] count_high;

  hnb_split_bound #(.KEY(KEY)) u_bound_low (
    .x_least   (reduce_low[X_LEAST +: KEY-1]),
    .x_greatest(reduce_low[X_GREATEST +: KEY]),
    .y_least   (reduce_low[Y_LEAST +: KEY-1]),
    .y_greatest(reduce_low[Y_GREATEST +: KEY]),
    .s_least   (reduce_low[S_LEAST +: 4*(SKEY-1)]),
    .s_greatest(reduce_low[S_GREATEST +: 4*SKEY]),
    .d_least   (reduce_low[D_LEAST +: 4*(SKEY-1)]),
    .d_greatest(reduce_low[D_GREATEST +: 4*SKEY]),
    .bound     (bound_low),
    .count     (count_low)
  );

  hnb_split_bound #(.KEY(KEY)) u_bound_high (
    .x_least   (reduce_high[X_LEAST +: KEY-1]),
    .x_greatest(reduce_high[X_GREATEST +: KEY]),
    .y_least   (reduce_high[Y_LEAST +: KEY-1]),
    .y_greatest(reduce_high[Y_GREATEST +: KEY]),
    .s_least   (reduce_high[S_LEAST +: 4*(SKEY-1)]),
    .s_greatest(reduce_high[S_GREATEST +: 4*SKEY]),
    .d_least   (reduce_high[D_LEAST +: 4*(SKEY-1)]),
    .d_greatest(reduce_high[D_GREATEST +: 4*SKEY]),
    .bound     (bound_high),
    .count     (count_high)
  );

  // STAGE 4: DECISION
  logic decide_clk;
  hnb_cg u_cg_decide (.clk(clk), .enable(stage_valid[3]), .test_enable(scan_en), .gated_clk(decide_clk));
  always_ff @(posedge decide_clk) begin
    decide_meta <= reduce_meta;
    decide_rows <= reduce_rows;
    decide_bound_low <= bound_low;
    decide_bound_high <= bound_high;
    decide_count_low <= count_low;
    decide_count_high <= count_high;
  end

  assign pass_valid = stage_valid[4];
  assign pass_meta = decide_meta;
  assign pass_bound_low = decide_bound_low;
  assign pass_bound_high = decide_bound_high;
  assign pass_count_low = decide_count_low;
  assign pass_count_high = decide_count_high;
  assign early_valid = stage_valid[3];
  assign early_meta = reduce_meta;

  // HALVES, RE-DERIVED FROM THE PARENT
  // Halves stay in their parent's split order, in the pool too, and are
  // put in their own order when they enter stage 1. This keeps the pool's
  // write data one multiplexer behind the derivation.
  logic [NET-1:0] split_low;
  logic [NET-1:0] split_high;
  logic [NET-1:0] root_net;
  logic [NET-1:0] next_net;

  hnb_split_halves u_halves (
    .parent(decide_rows),
    .low   (split_low),
    .high  (split_high)
  );

  assign pool_wdata = split_high;

  // Input coordinates are 16.4, the loop works in 16.8.
  for (genvar k = 0; k < 32; k++) begin : g_root
    assign root_net[k*COORD_W +: COORD_W] = {root_points[k*COORD_IN_W +: COORD_IN_W], 4'b0000};
  end

  always_comb begin
    if (next_root)
      next_net = root_net;
    else if (next_replay)
      next_net = decide_rows;
    else if (next_keep_high)
      next_net = split_high;
    else
      next_net = split_low;
  end

  // STAGE 5
  logic next_meta_clk;
  logic next_net_clk;
  hnb_cg u_cg_next_meta (.clk(clk), .enable(next_valid), .test_enable(scan_en), .gated_clk(next_meta_clk));
  hnb_cg u_cg_next_net (.clk(clk), .enable(next_valid & ~next_from_pool), .test_enable(scan_en), .gated_clk(next_net_clk));
  always_ff @(posedge next_meta_clk) begin
    next_meta_q <= next_meta;
    next_pool_q <= next_from_pool;
    next_swap_q <= ~(next_root | next_replay);
  end
  always_ff @(posedge next_net_clk) begin
    next_net_q <= next_net;
  end

  // STAGES 6 TO 8
  logic [8:6] carry_clk;
  for (genvar s = 6; s <= 8; s++) begin : g_carry
    hnb_cg u_cg_carry (.clk(clk), .enable(stage_valid[s-1]), .test_enable(scan_en), .gated_clk(carry_clk[s]));
  end

  always_ff @(posedge carry_clk[6]) begin
    fill_meta <= next_meta_q;
    fill_swap <= next_swap_q;
    fill_net <= next_pool_q ? pool_rdata : next_net_q;
  end

  always_ff @(posedge carry_clk[7]) begin
    wait_meta <= fill_meta;
    wait_swap <= fill_swap;
    wait_net <= fill_net;
  end

  always_ff @(posedge carry_clk[8]) begin
    last_meta <= wait_meta;
    last_swap <= wait_swap;
    last_net <= wait_net;
  end

endmodule
