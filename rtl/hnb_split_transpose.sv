// Control net in split order: rows stay for a split in u, rows and columns swap for a split in v.
module hnb_split_transpose
  import hnb_pkg::*;
(
  input  logic                   swap,
  input  logic [32*COORD_W-1:0] points_in,
  output logic [32*COORD_W-1:0] points_out
);

  localparam int POINT = 2 * COORD_W;

  for (genvar v = 0; v < 4; v++) begin : g_row
    for (genvar u = 0; u < 4; u++) begin : g_column
      assign points_out[(4*v+u)*POINT +: POINT] = swap ? points_in[(4*u+v)*POINT +: POINT]
                                                       : points_in[(4*v+u)*POINT +: POINT];
    end
  end

endmodule
