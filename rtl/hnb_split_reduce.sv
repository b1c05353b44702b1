// Extremes of x and y over sixteen points, and of x + y and x - y over each row of four.
module hnb_split_reduce #(
  parameter int COORD = 24,                     // coordinate width
  parameter int FRAC = 8,                       // fraction bits
  localparam int KEY = COORD - FRAC + 1,        // whole pixels and a nonzero-fraction bit
  localparam int SKEY = KEY + 1
) (
  input  logic [32*COORD-1:0] points,           // x of point k at 2k, y at 2k + 1
  output logic [KEY-2:0]      x_least,          // floor
  output logic [KEY-1:0]      x_greatest,       // key
  output logic [KEY-2:0]      y_least,
  output logic [KEY-1:0]      y_greatest,
  output logic [4*SKEY-5:0]   s_least,          // floor of each row
  output logic [4*SKEY-1:0]   s_greatest,       // key of each row
  output logic [4*SKEY-5:0]   d_least,
  output logic [4*SKEY-1:0]   d_greatest
);

  // A key is the floor in whole pixels with one more bit that is set when
  // the fraction is nonzero. Keys order like the values, the floor of the
  // least key is the floor of the least value, and the floor plus that bit
  // of the greatest key is the ceiling of the greatest value.
  logic [16*KEY-1:0]  x_key;
  logic [16*KEY-1:0]  y_key;
  logic [16*SKEY-1:0] s_key;
  logic [16*SKEY-1:0] d_key;
  logic [4*KEY-5:0]   x_row_least;
  logic [4*KEY-1:0]   x_row_greatest;
  logic [4*KEY-5:0]   y_row_least;
  logic [4*KEY-1:0]   y_row_greatest;

  // POINT KEYS
  for (genvar k = 0; k < 16; k++) begin : g_point
    logic signed [COORD-1:0] x;
    logic signed [COORD-1:0] y;
    logic signed [COORD:0]   sum;
    logic signed [COORD:0]   difference;

    assign x = points[2*k*COORD +: COORD];
    assign y = points[(2*k+1)*COORD +: COORD];
    assign sum = {x[COORD-1], x} + {y[COORD-1], y};
    assign difference = {x[COORD-1], x} - {y[COORD-1], y};

    assign x_key[k*KEY +: KEY] = {x[COORD-1:FRAC], |x[FRAC-1:0]};
    assign y_key[k*KEY +: KEY] = {y[COORD-1:FRAC], |y[FRAC-1:0]};
    assign s_key[k*SKEY +: SKEY] = {sum[COORD:FRAC], |sum[FRAC-1:0]};
    assign d_key[k*SKEY +: SKEY] = {difference[COORD:FRAC], |difference[FRAC-1:0]};
  end

  // ROWS
  for (genvar row = 0; row < 4; row++) begin : g_row
    hnb_split_min4 #(.WIDTH(KEY), .DROP(1)) u_x_least (
      .key0 (x_key[(4*row)*KEY +: KEY]),
      .key1 (x_key[(4*row+1)*KEY +: KEY]),
      .key2 (x_key[(4*row+2)*KEY +: KEY]),
      .key3 (x_key[(4*row+3)*KEY +: KEY]),
      .least(x_row_least[row*(KEY-1) +: KEY-1])
    );
    hnb_split_max4 #(.WIDTH(KEY)) u_x_greatest (
      .key0    (x_key[(4*row)*KEY +: KEY]),
      .key1    (x_key[(4*row+1)*KEY +: KEY]),
      .key2    (x_key[(4*row+2)*KEY +: KEY]),
      .key3    (x_key[(4*row+3)*KEY +: KEY]),
      .greatest(x_row_greatest[row*KEY +: KEY])
    );
    hnb_split_min4 #(.WIDTH(KEY), .DROP(1)) u_y_least (
      .key0 (y_key[(4*row)*KEY +: KEY]),
      .key1 (y_key[(4*row+1)*KEY +: KEY]),
      .key2 (y_key[(4*row+2)*KEY +: KEY]),
      .key3 (y_key[(4*row+3)*KEY +: KEY]),
      .least(y_row_least[row*(KEY-1) +: KEY-1])
    );
    hnb_split_max4 #(.WIDTH(KEY)) u_y_greatest (
      .key0    (y_key[(4*row)*KEY +: KEY]),
      .key1    (y_key[(4*row+1)*KEY +: KEY]),
      .key2    (y_key[(4*row+2)*KEY +: KEY]),
      .key3    (y_key[(4*row+3)*KEY +: KEY]),
      .greatest(y_row_greatest[row*KEY +: KEY])
    );
    hnb_split_min4 #(.WIDTH(SKEY), .DROP(1)) u_s_least (
      .key0 (s_key[(4*row)*SKEY +: SKEY]),
      .key1 (s_key[(4*row+1)*SKEY +: SKEY]),
      .key2 (s_key[(4*row+2)*SKEY +: SKEY]),
      .key3 (s_key[(4*row+3)*SKEY +: SKEY]),
      .least(s_least[row*(SKEY-1) +: SKEY-1])
    );
    hnb_split_max4 #(.WIDTH(SKEY)) u_s_greatest (
      .key0    (s_key[(4*row)*SKEY +: SKEY]),
      .key1    (s_key[(4*row+1)*SKEY +: SKEY]),
      .key2    (s_key[(4*row+2)*SKEY +: SKEY]),
      .key3    (s_key[(4*row+3)*SKEY +: SKEY]),
      .greatest(s_greatest[row*SKEY +: SKEY])
    );
    hnb_split_min4 #(.WIDTH(SKEY), .DROP(1)) u_d_least (
      .key0 (d_key[(4*row)*SKEY +: SKEY]),
      .key1 (d_key[(4*row+1)*SKEY +: SKEY]),
      .key2 (d_key[(4*row+2)*SKEY +: SKEY]),
      .key3 (d_key[(4*row+3)*SKEY +: SKEY]),
      .least(d_least[row*(SKEY-1) +: SKEY-1])
    );
    hnb_split_max4 #(.WIDTH(SKEY)) u_d_greatest (
      .key0    (d_key[(4*row)*SKEY +: SKEY]),
      .key1    (d_key[(4*row+1)*SKEY +: SKEY]),
      .key2    (d_key[(4*row+2)*SKEY +: SKEY]),
      .key3    (d_key[(4*row+3)*SKEY +: SKEY]),
      .greatest(d_greatest[row*SKEY +: SKEY])
    );
  end

  // WHOLE PATCH
  hnb_split_min4 #(.WIDTH(KEY-1)) u_x_least (
    .key0 (x_row_least[0 +: KEY-1]),
    .key1 (x_row_least[KEY-1 +: KEY-1]),
    .key2 (x_row_least[2*(KEY-1) +: KEY-1]),
    .key3 (x_row_least[3*(KEY-1) +: KEY-1]),
    .least(x_least)
  );
  hnb_split_max4 #(.WIDTH(KEY)) u_x_greatest (
    .key0    (x_row_greatest[0 +: KEY]),
    .key1    (x_row_greatest[KEY +: KEY]),
    .key2    (x_row_greatest[2*KEY +: KEY]),
    .key3    (x_row_greatest[3*KEY +: KEY]),
    .greatest(x_greatest)
  );
  hnb_split_min4 #(.WIDTH(KEY-1)) u_y_least (
    .key0 (y_row_least[0 +: KEY-1]),
    .key1 (y_row_least[KEY-1 +: KEY-1]),
    .key2 (y_row_least[2*(KEY-1) +: KEY-1]),
    .key3 (y_row_least[3*(KEY-1) +: KEY-1]),
    .least(y_least)
  );
  hnb_split_max4 #(.WIDTH(KEY)) u_y_greatest (
    .key0    (y_row_greatest[0 +: KEY]),
    .key1    (y_row_greatest[KEY +: KEY]),
    .key2    (y_row_greatest[2*KEY +: KEY]),
    .key3    (y_row_greatest[3*KEY +: KEY]),
    .greatest(y_greatest)
  );

endmodule
