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

  // The slice strobes whole 64-bit entries, so one bit an entry is kept and widened again.
  logic [3:0] entry_mask;
  logic [3:0] beat_mask;

  for (genvar e = 0; e < 4; e++) begin : g_mask
    assign entry_mask[e] = flush_strb[8 * e];
    assign beat_strb[8 * e +: 8] = {8{beat_mask[e]}};
  end

  hnb_top_dreg #(.WIDTH(BEAT_ADDR_W + BEAT_W + 6)) u_beat (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (flush_valid),
    .d      ({flush_addr, flush_data, entry_mask, flush_last, flush_eof}),
    .q      ({beat_addr, beat_data, beat_mask, beat_last, beat_eof})
  );

  // CHECKS
  // Registers start at random in simulation, so the check waits until reset has been low.
  logic [2:0] reset_low = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= (!rst_n) ? reset_low + 3'(reset_low != 3'd7) : '0;
    if (reset_low == 3'd6)
      reset_seen <= 1'b1;
  end

  for (genvar e = 0; e < 4; e++) begin : g_whole_entries
    a_whole_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                                    flush_valid |-> (flush_strb[8 * e +: 8] == {8{flush_strb[8 * e]}}))
      else $error("flush strobe covers part of entry %0d", e);
  end

endmodule
