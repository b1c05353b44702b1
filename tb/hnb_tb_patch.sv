module hnb_tb_patch
  import hnb_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         sample_clk,
  output logic         patch_valid,
  input  logic         patch_ready,
  output logic [671:0] patch_data
);

  bit offering = 1'b0;
  logic valid_next = 1'b0;
  logic [671:0] data_next = '0;

  initial begin
    patch_valid = 1'b0;
    patch_data = '0;
  end

  always @(posedge core_clk) begin
    #(drive_delay());
    patch_valid = valid_next;
    patch_data = data_next;
  end

  always @(posedge sample_clk) begin
    // readiness rules
    if (core_checks_on(core_edge) && !core_reset_pending(core_edge)) begin
      checks++;
      if (patch_ready && core_in_reset(core_edge))
        fail("patch_ready is high while the core is in reset");
      else if (patch_ready && !patches_open)
        fail(eof_edge >= 0 && eof_edge < core_edge ? "patch_ready is high after the end-of-frame patch"
                                                    : "patch_ready is high outside a frame");
    end

    // transfer
    if (patch_valid && patch_ready && offering && patches_open) begin
      patches_accepted++;
      if (patch_data[664]) begin
        eof_edge = core_edge;
        patches_open = 1'b0;
        patch_run = 1'b0;
      end
      patch_next++;
      offering = 1'b0;
    end

    // next offer, held until taken
    if (!patch_run) begin
      offering = 1'b0;
      valid_next = 1'b0;
    end else if (!offering && patch_next < patch_total) begin
      if (patch_gap_pct == 0 || $urandom_range(99, 0) >= patch_gap_pct) begin
        offering = 1'b1;
        valid_next = 1'b1;
        data_next = case_patches[patch_next];
      end else begin
        valid_next = 1'b0;
      end
    end
  end

endmodule
