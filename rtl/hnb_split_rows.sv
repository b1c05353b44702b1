// Midpoint de Casteljau points of one row of four coordinates.
module hnb_split_rows
  import hnb_pkg::*;
(
  input  logic signed [COORD_W-1:0] p0,
  input  logic signed [COORD_W-1:0] p1,
  input  logic signed [COORD_W-1:0] p2,
  input  logic signed [COORD_W-1:0] p3,
  output logic signed [COORD_W-1:0] q0,
  output logic signed [COORD_W-1:0] r0,
  output logic signed [COORD_W-1:0] mid,
  output logic signed [COORD_W-1:0] r1,
  output logic signed [COORD_W-1:0] q2
);

  localparam int HIGH_W = COORD_W - 3;
  localparam int SUM_W = COORD_W + 3;

  logic signed [HIGH_W-1:0] high0;
  logic signed [HIGH_W-1:0] high1;
  logic signed [HIGH_W-1:0] high2;
  logic signed [HIGH_W-1:0] high3;
  logic signed [SUM_W-1:0]  wide0;
  logic signed [SUM_W-1:0]  wide1;
  logic signed [SUM_W-1:0]  wide2;
  logic signed [SUM_W-1:0]  wide3;
  logic [2:0]               qlow0;
  logic [2:0]               qlow1;
  logic [2:0]               qlow2;
  logic [2:0]               rlow0;
  logic [2:0]               rlow1;
  logic [2:0]               mlow;

  // The nested averages are exact with p = 8 * high + low: the high parts
  // add with weights 1-2-1 and 1-3-3-1, and the floors only depend on a
  // chain of three-bit averages of the low parts. This keeps the midpoint
  // one carry-save sum deep instead of three carry chains.
  assign high0 = p0[COORD_W-1:3];
  assign high1 = p1[COORD_W-1:3];
  assign high2 = p2[COORD_W-1:3];
  assign high3 = p3[COORD_W-1:3];
  assign wide0 = SUM_W'(high0);
  assign wide1 = SUM_W'(high1);
  assign wide2 = SUM_W'(high2);
  assign wide3 = SUM_W'(high3);

  function automatic logic [2:0] average_low(input logic [2:0] a, input logic [2:0] b);
    return 3'(({1'b0, a} + {1'b0, b}) >> 1);
  endfunction

  // LOW PARTS
  assign qlow0 = average_low(p0[2:0], p1[2:0]);
  assign qlow1 = average_low(p1[2:0], p2[2:0]);
  assign qlow2 = average_low(p2[2:0], p3[2:0]);
  assign rlow0 = average_low(qlow0, qlow1);
  assign rlow1 = average_low(qlow1, qlow2);
  assign mlow = average_low(rlow0, rlow1);

  // FIRST AVERAGES
  assign q0 = COORD_W'(({p0[COORD_W-1], p0} + {p1[COORD_W-1], p1}) >> 1);
  assign q2 = COORD_W'(({p2[COORD_W-1], p2} + {p3[COORD_W-1], p3}) >> 1);

  // SECOND AVERAGES AND MIDPOINT
  assign r0 = COORD_W'(((wide0 + (wide1 <<< 1) + wide2) <<< 1) + SUM_W'({1'b0, rlow0}));
  assign r1 = COORD_W'(((wide1 + (wide2 <<< 1) + wide3) <<< 1) + SUM_W'({1'b0, rlow1}));
  assign mid = COORD_W'(wide0 + (wide1 <<< 1) + wide1 + (wide2 <<< 1) + wide2 + wide3 + SUM_W'({1'b0, mlow}));

endmodule
