// Frame counter of 32 bits that wraps, cleared at frame start.
module hnb_top_counter #(
  parameter int INC_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic [INC_W-1:0] increment,
  output logic [31:0]      count
);

  logic [31:0] count_d;

  assign count_d = clear ? 32'd0 : count + {{(32-INC_W){1'b0}}, increment};

  hnb_top_creg #(.WIDTH(32)) u_count (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (clear | (|increment)),
    .d      (count_d),
    .q      (count)
  );

endmodule
