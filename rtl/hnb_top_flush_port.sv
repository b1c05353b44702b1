// Flush stream register beside a slice's east pins.
module hnb_top_flush_port
  import hnb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   flush_valid,
  input  logic [BEAT_ADDR_W-1:0] flush_addr,
  input  logic [BEAT_W-1:0]      flush_data,
  input  logic [31:0]            flush_strb,
  input  logic                   flush_last,
  input  logic                   flush_eof,

  output logic                   beat_valid,
  output logic [BEAT_ADDR_W-1:0] beat_addr,
  output logic [BEAT_W-1:0]      beat_data,
  output logic [31:0]            beat_strb,
  output logic                   beat_last,
  output logic                   beat_eof
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= flush_valid;
  end

  hnb_top_dreg #(.WIDTH(BEAT_ADDR_W + BEAT_W + 34)) u_beat (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (flush_valid),
    .d      ({flush_addr, flush_data, flush_strb, flush_last, flush_eof}),
    .q      ({beat_addr, beat_data, beat_strb, beat_last, beat_eof})
  );

endmodule
