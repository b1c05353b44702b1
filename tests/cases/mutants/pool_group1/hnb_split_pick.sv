// Lowest set bit of up to 64, with bit 1 of group 1 inverted where the index reads it.
module hnb_split_pick #(
  parameter int N = 64,
  localparam int IW = $clog2(N),
  localparam int GROUPS = N / 8
) (
  input  logic [N-1:0]  vec,
  output logic          found,
  output logic [IW-1:0] index
);

  // Position of the lowest set bit of eight, of which bit 7 needs no look.
  function automatic logic [2:0] first_of_eight(input logic [6:0] bits);
    logic [2:0] half;
    logic [2:0] position;
    position[2] = ~|bits[3:0];
    half = position[2] ? bits[6:4] : bits[2:0];
    position[1] = ~|half[1:0];
    position[0] = position[1] ? ~half[2] : ~half[0];
    return position;
  endfunction

  logic [GROUPS-1:0] group_any;
  logic [2:0] group_first [GROUPS];
  logic [IW-4:0] group;
  logic [2:0] group_read [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |vec[8*g +: 8];
      group_first[g] = first_of_eight(vec[8*g +: 7]);
    end
  end

  assign group = (IW-3)'(first_of_eight(7'(group_any)));
  assign found = |group_any;
  // MUTANT
  // Bit 1 of group 1's first entry is inverted where the index reads it.
  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      group_read[g] = group_first[g];
    group_read[1][1] = ~group_first[1][1];
  end

  assign index = {group, group_read[group]};

endmodule
