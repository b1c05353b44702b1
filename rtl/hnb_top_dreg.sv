// Data register bank loaded through its own clock gate, with no reset.
module hnb_top_dreg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  hnb_cg u_cg (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk)
    q <= d;

endmodule
