// Greatest of four signed keys, all pairs compared at once.
module hnb_split_max4 #(
  parameter int WIDTH = 17
) (
  input  logic signed [WIDTH-1:0] key0,
  input  logic signed [WIDTH-1:0] key1,
  input  logic signed [WIDTH-1:0] key2,
  input  logic signed [WIDTH-1:0] key3,
  output logic signed [WIDTH-1:0] greatest
);

  logic le01;
  logic le02;
  logic le03;
  logic le12;
  logic le13;
  logic le23;
  logic [3:0] pick;

  // Same comparisons as the least, so that both share them
  assign le01 = (key0 <= key1);
  assign le02 = (key0 <= key2);
  assign le03 = (key0 <= key3);
  assign le12 = (key1 <= key2);
  assign le13 = (key1 <= key3);
  assign le23 = (key2 <= key3);

  // Last greatest on ties
  assign pick[0] = ~le01 & ~le02 & ~le03;
  assign pick[1] = le01 & ~le12 & ~le13;
  assign pick[2] = le02 & le12 & ~le23;
  assign pick[3] = le03 & le13 & le23;

  assign greatest = ({WIDTH{pick[0]}} & key0)
                  | ({WIDTH{pick[1]}} & key1)
                  | ({WIDTH{pick[2]}} & key2)
                  | ({WIDTH{pick[3]}} & key3);

endmodule
