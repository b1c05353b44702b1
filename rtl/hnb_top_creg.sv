// Control register bank with a synchronous reset value, loaded through its own clock gate.
module hnb_top_creg #(
  parameter int              WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // The gate opens during reset so that the reset value is loaded.
  hnb_cg u_cg (
    .clk        (clk),
    .enable     (load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      q <= RESET;
    else
      q <= d;
  end

endmodule
