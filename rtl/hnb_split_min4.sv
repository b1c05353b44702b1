// Least of four signed keys, all pairs compared at once.
module hnb_split_min4 #(
  parameter int WIDTH = 17,
  parameter int DROP = 0                        // low key bits left out of the result
) (
  input  logic signed [WIDTH-1:0] key0,
  input  logic signed [WIDTH-1:0] key1,
  input  logic signed [WIDTH-1:0] key2,
  input  logic signed [WIDTH-1:0] key3,
  output logic [WIDTH-DROP-1:0]    least
);

  logic le01;
  logic le02;
  logic le03;
  logic le12;
  logic le13;
  logic le23;
  logic [3:0] pick;

  assign le01 = (key0 <= key1);
  assign le02 = (key0 <= key2);
  assign le03 = (key0 <= key3);
  assign le12 = (key1 <= key2);
  assign le13 = (key1 <= key3);
  assign le23 = (key2 <= key3);

  // First least on ties
  assign pick[0] = le01 & le02 & le03;
  assign pick[1] = ~le01 & le12 & le13;
  assign pick[2] = ~le02 & ~le12 & le23;
  assign pick[3] = ~le03 & ~le13 & ~le23;

  assign least = ({(WIDTH-DROP){pick[0]}} & key0[WIDTH-1:DROP])
               | ({(WIDTH-DROP){pick[1]}} & key1[WIDTH-1:DROP])
               | ({(WIDTH-DROP){pick[2]}} & key2[WIDTH-1:DROP])
               | ({(WIDTH-DROP){pick[3]}} & key3[WIDTH-1:DROP]);

endmodule
