// Core reset pipeline for the partitions and the top's own logic.
module hnb_top_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  output logic part_rst_n,       // third stage, to every partition
  output logic top_rst_n,        // fourth stage, for the top's logic
  output logic core_held         // core side unavailable to the AXI4-Lite slave
);

  logic pin_q;
  logic stage2_q;

  // RESET STAGES
  always_ff @(posedge core_clk) begin
    pin_q <= core_rst_n;
    stage2_q <= pin_q;
    part_rst_n <= stage2_q;
    top_rst_n <= part_rst_n;
  end

  // Rises one cycle after the pin is sampled low, three cycles before the logic
  // resets. Falls two cycles before the logic leaves reset, so the AXI4-Lite
  // slave, which sees it at its next edge, can take a transfer at the first
  // lite_clk edge after the core has left reset.
  always_ff @(posedge core_clk)
    core_held <= ~(pin_q & stage2_q);

endmodule
