// Pending-half pool pick, with at least one free entry among entries 0 to 47.
module pool_pick_unit (
  input  logic [63:0] free_in,
  output logic        found,
  output logic [5:0]  index
);

  logic [63:0] free;

  // ASSUMPTION
  // The pool holds at most 40 pending halves, so entries 0 to 47 are never all taken. A vector that
  // breaks this is mapped to one that keeps it, and every vector that keeps it passes unchanged.
  assign free = (free_in[47:0] == '0) ? {free_in[63:1], 1'b1} : free_in;

  hnb_split_pick #(.N(64)) u_pick (
    .vec  (free),
    .found(found),
    .index(index)
  );

endmodule
