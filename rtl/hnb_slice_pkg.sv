// Descriptor forms shared by the slice input queue and its lanes.
package hnb_slice_pkg;

  localparam int PAYLOAD_W = 33;                  // entry bits 32:0, path, depth and patch ID
  localparam int RANGE_W = 10;                    // signed bound in tile units

  // Ranges in slice-local tiles, s and d bounds in tile units.
  typedef struct packed {
    logic                      eof;
    logic                      empty;             // no tile of this slice in the box
    logic [6:0]                lx0;               // 0 to 64
    logic [5:0]                lx1;
    logic [5:0]                ly0;               // 0 to 32
    logic [4:0]                ly1;
    logic signed [RANGE_W-1:0] s_low;             // lowest tx + ty
    logic signed [RANGE_W-1:0] s_high;
    logic signed [RANGE_W-1:0] d_low;             // lowest tx - ty
    logic signed [RANGE_W-1:0] d_high;
    logic [PAYLOAD_W-1:0]      payload;
  } slice_desc_t;

  // Lane-local ranges. A lane tile at column cx and row cy has tx + ty = 4 * u + a lane constant and
  // tx - ty = 4 * v + another, with u = k * cx + cy and v = k * cx - cy (k is 2 with eight lanes, 1 with four).
  typedef struct packed {
    logic              empty;                     // no tile of this lane in the bound
    logic [4:0]        cx0;                       // only the low bits are used with eight lanes
    logic [4:0]        cx1;
    logic [3:0]        cy0;
    logic [3:0]        cy1;
    logic [5:0]        u_low;
    logic [5:0]        u_high;
    logic signed [5:0] v_low;
    logic signed [5:0] v_high;
  } lane_range_t;

  // The slice input calls this to learn which lanes take a descriptor and each lane calls it to store one, so
  // both agree on which descriptors a lane skips. A lane skips a descriptor only when its box holds no tile of the
  // lane. Skipping on the s and d bounds as well gained nothing on the workload.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic lane_range_t lane_range(input slice_desc_t desc, input logic [1:0] phase, input int lanes,
                                             input int lane);
  /* verilator lint_on UNUSEDSIGNAL */
    int                 half;
    int                 shift;
    int                 lm;
    int                 ln;
    int                 step;
    logic signed [11:0] u_max;
    logic signed [11:0] v_max;
    logic [6:0]         cx1_diff;
    logic [5:0]         cy1_diff;
    logic [5:0]         cx0_wide;
    logic [5:0]         cx1_wide;
    logic [4:0]         cy0_wide;
    logic [4:0]         cy1_wide;
    logic [3:0]         s_base;
    logic signed [4:0]  d_base;
    logic signed [11:0] u_low;
    logic signed [11:0] u_high;
    logic signed [11:0] v_low;
    logic signed [11:0] v_high;
    logic               box_empty;
    logic               sd_empty;
    lane_range_t        range;

    half = lanes / 2;
    shift = (lanes == 8) ? 2 : 1;
    lm = lane % half;
    ln = lane / half;
    step = half / 2;
    u_max = 12'(step * ((lanes == 8) ? 15 : 31) + 15);
    v_max = 12'(step * ((lanes == 8) ? 15 : 31));

    // Round the slice range inward to the columns and rows of this lane.
    cx1_diff = 7'(desc.lx1) - 7'(lm);
    cy1_diff = 6'(desc.ly1) - 6'(ln);
    cx0_wide = 6'((8'(desc.lx0) + 8'(half - 1 - lm)) >> shift);
    cx1_wide = 6'(cx1_diff >> shift);
    cy0_wide = 5'((7'(desc.ly0) + 7'(1 - ln)) >> 1);
    cy1_wide = 5'(cy1_diff >> 1);
    box_empty = desc.empty | cx1_diff[6] | cy1_diff[5] | (cx0_wide > cx1_wide) | (cy0_wide > cy1_wide);

    // S and d bounds in steps of four tiles, rounded inward.
    s_base = 4'(2 * lm + 2 * ln) + 4'(phase[0]) + 4'(phase[1]);
    d_base = 5'(2 * lm - 2 * ln) + 5'(phase[0]) - 5'(phase[1]);
    u_low = (12'(desc.s_low) - $signed(12'(s_base)) + 12'sd3) >>> 2;
    u_high = (12'(desc.s_high) - $signed(12'(s_base))) >>> 2;
    v_low = (12'(desc.d_low) - 12'(d_base) + 12'sd3) >>> 2;
    v_high = (12'(desc.d_high) - 12'(d_base)) >>> 2;
    // A bound that misses every tile of the lane gets a lowest u above any tile, so that the stored 6-bit fields
    // never wrap.
    sd_empty = u_low > u_max || u_high < 12'sd0 || v_low > v_max || v_high < -12'sd15;

    range.empty = box_empty;
    range.cx0 = cx0_wide[4:0];
    range.cx1 = cx1_wide[4:0];
    range.cy0 = cy0_wide[3:0];
    range.cy1 = cy1_wide[3:0];
    range.u_low = sd_empty ? 6'd63 : (u_low < 12'sd0) ? 6'd0 : u_low[5:0];
    range.u_high = (u_high > 12'sd63) ? 6'd63 : u_high[5:0];
    range.v_low = (v_low < -12'sd32) ? -6'sd32 : v_low[5:0];
    range.v_high = (v_high > 12'sd31) ? 6'sd31 : v_high[5:0];
    return range;
  endfunction

endpackage
