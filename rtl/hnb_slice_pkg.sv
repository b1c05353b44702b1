// Descriptor form shared by the slice input queue and its lanes.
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

endpackage
