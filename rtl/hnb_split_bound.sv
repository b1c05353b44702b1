// Octagon in whole pixels, widened by one pixel, and the tile count of its box on the screen.
module hnb_split_bound
  import hnb_pkg::*;
#(
  parameter int KEY = 17,                       // x and y key width
  localparam int SKEY = KEY + 1
) (
  input  logic [KEY-2:0]    x_least,            // floor
  input  logic [KEY-1:0]    x_greatest,         // key
  input  logic [KEY-2:0]    y_least,
  input  logic [KEY-1:0]    y_greatest,
  input  logic [4*SKEY-5:0] s_least,            // floor of each row
  input  logic [4*SKEY-1:0] s_greatest,         // key of each row
  input  logic [4*SKEY-5:0] d_least,
  input  logic [4*SKEY-1:0] d_greatest,
  output logic [8*BOUND_W-1:0] bound,           // descriptor order, xmin first
  output logic [13:0]       count
);

  logic [SKEY-2:0]          s_low;
  logic [SKEY-1:0]          s_high_key;
  logic [SKEY-2:0]          d_low;
  logic [SKEY-1:0]          d_high_key;
  logic signed [BOUND_W-1:0] xmin;
  logic signed [BOUND_W-1:0] xmax;
  logic signed [BOUND_W-1:0] ymin;
  logic signed [BOUND_W-1:0] ymax;
  logic signed [BOUND_W-1:0] smin;
  logic signed [BOUND_W-1:0] smax;
  logic signed [BOUND_W-1:0] dmin;
  logic signed [BOUND_W-1:0] dmax;
  logic                     empty;
  logic [6:0]               tx0;
  logic [6:0]               tx1;
  logic [5:0]               ty0;
  logic [5:0]               ty1;
  logic [7:0]               width;
  logic [6:0]               height;
  logic [13:0]              area;

  // DIAGONALS OVER ROWS
  hnb_split_min4 #(.WIDTH(SKEY-1)) u_s_least (
    .key0 (s_least[0 +: SKEY-1]),
    .key1 (s_least[SKEY-1 +: SKEY-1]),
    .key2 (s_least[2*(SKEY-1) +: SKEY-1]),
    .key3 (s_least[3*(SKEY-1) +: SKEY-1]),
    .least(s_low)
  );
  hnb_split_max4 #(.WIDTH(SKEY)) u_s_greatest (
    .key0    (s_greatest[0 +: SKEY]),
    .key1    (s_greatest[SKEY +: SKEY]),
    .key2    (s_greatest[2*SKEY +: SKEY]),
    .key3    (s_greatest[3*SKEY +: SKEY]),
    .greatest(s_high_key)
  );
  hnb_split_min4 #(.WIDTH(SKEY-1)) u_d_least (
    .key0 (d_least[0 +: SKEY-1]),
    .key1 (d_least[SKEY-1 +: SKEY-1]),
    .key2 (d_least[2*(SKEY-1) +: SKEY-1]),
    .key3 (d_least[3*(SKEY-1) +: SKEY-1]),
    .least(d_low)
  );
  hnb_split_max4 #(.WIDTH(SKEY)) u_d_greatest (
    .key0    (d_greatest[0 +: SKEY]),
    .key1    (d_greatest[SKEY +: SKEY]),
    .key2    (d_greatest[2*SKEY +: SKEY]),
    .key3    (d_greatest[3*SKEY +: SKEY]),
    .greatest(d_high_key)
  );

  // ROUND OUTWARD AND WIDEN
  assign xmin = BOUND_W'($signed(x_least)) - BOUND_W'(1);
  assign ymin = BOUND_W'($signed(y_least)) - BOUND_W'(1);
  assign smin = BOUND_W'($signed(s_low)) - BOUND_W'(1);
  assign dmin = BOUND_W'($signed(d_low)) - BOUND_W'(1);
  assign xmax = BOUND_W'($signed(x_greatest[KEY-1:1])) + BOUND_W'({1'b0, x_greatest[0]}) + BOUND_W'(1);
  assign ymax = BOUND_W'($signed(y_greatest[KEY-1:1])) + BOUND_W'({1'b0, y_greatest[0]}) + BOUND_W'(1);
  assign smax = BOUND_W'($signed(s_high_key[SKEY-1:1])) + BOUND_W'({1'b0, s_high_key[0]}) + BOUND_W'(1);
  assign dmax = BOUND_W'($signed(d_high_key[SKEY-1:1])) + BOUND_W'({1'b0, d_high_key[0]}) + BOUND_W'(1);

  assign bound = {dmax, dmin, smax, smin, ymax, ymin, xmax, xmin};

  // TILES ON THE SCREEN
  assign empty = xmax[BOUND_W-1]
               | (xmin > BOUND_W'(SCREEN_W - 1))
               | ymax[BOUND_W-1]
               | (ymin > BOUND_W'(SCREEN_H - 1));
  assign tx0 = xmin[BOUND_W-1] ? 7'd0 : xmin[11:5];
  assign tx1 = (xmax > BOUND_W'(SCREEN_W - 1)) ? 7'd127 : xmax[11:5];
  assign ty0 = ymin[BOUND_W-1] ? 6'd0 : ymin[10:5];
  assign ty1 = (ymax > BOUND_W'(SCREEN_H - 1)) ? 6'd63 : ymax[10:5];
  assign width = {1'b0, tx1} - {1'b0, tx0} + 8'd1;
  assign height = {1'b0, ty1} - {1'b0, ty0} + 7'd1;
  assign area = 14'(width) * 14'(height);
  assign count = empty ? 14'd0 : area[13:0];

endmodule
