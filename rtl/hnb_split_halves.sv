// Both halves of a control net split along its rows at the parametric midpoint.
module hnb_split_halves
  import hnb_pkg::*;
(
  input  logic [32*COORD_W-1:0] parent,         // point (row v, column u) at 4v + u
  output logic [32*COORD_W-1:0] low,
  output logic [32*COORD_W-1:0] high
);

  localparam int POINT = 2 * COORD_W;

  for (genvar v = 0; v < 4; v++) begin : g_row
    for (genvar c = 0; c < 2; c++) begin : g_coordinate
      logic signed [COORD_W-1:0] p0;
      logic signed [COORD_W-1:0] p1;
      logic signed [COORD_W-1:0] p2;
      logic signed [COORD_W-1:0] p3;
      logic signed [COORD_W-1:0] q0;
      logic signed [COORD_W-1:0] r0;
      logic signed [COORD_W-1:0] mid;
      logic signed [COORD_W-1:0] r1;
      logic signed [COORD_W-1:0] q2;

      assign p0 = parent[(4*v)*POINT + c*COORD_W +: COORD_W];
      assign p1 = parent[(4*v+1)*POINT + c*COORD_W +: COORD_W];
      assign p2 = parent[(4*v+2)*POINT + c*COORD_W +: COORD_W];
      assign p3 = parent[(4*v+3)*POINT + c*COORD_W +: COORD_W];

      hnb_split_rows u_rows (
        .p0 (p0),
        .p1 (p1),
        .p2 (p2),
        .p3 (p3),
        .q0 (q0),
        .r0 (r0),
        .mid(mid),
        .r1 (r1),
        .q2 (q2)
      );

      assign low[(4*v)*POINT + c*COORD_W +: COORD_W] = p0;
      assign low[(4*v+1)*POINT + c*COORD_W +: COORD_W] = q0;
      assign low[(4*v+2)*POINT + c*COORD_W +: COORD_W] = r0;
      assign low[(4*v+3)*POINT + c*COORD_W +: COORD_W] = mid;
      assign high[(4*v)*POINT + c*COORD_W +: COORD_W] = mid;
      assign high[(4*v+1)*POINT + c*COORD_W +: COORD_W] = r1;
      assign high[(4*v+2)*POINT + c*COORD_W +: COORD_W] = q2;
      assign high[(4*v+3)*POINT + c*COORD_W +: COORD_W] = p3;
    end
  end

endmodule
