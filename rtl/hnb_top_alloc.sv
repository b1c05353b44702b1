// Block allocator: bump pointer over the pool, one grant a cycle, round-robin over slices with a credit.
module hnb_top_alloc
  import hnb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    frame_start,
  input  logic                    frame_active,
  input  logic                    epoch,
  input  logic [BLOCK_ADDR_W-1:0] pool_base,
  input  logic [BLOCK_ADDR_W-1:0] pool_limit,

  input  logic [SLICES-1:0]       credit,         // registered alloc_credit of each slice

  output logic [SLICES-1:0]       grant_valid,
  output logic [BLOCK_ADDR_W-1:0] grant_addr,
  output logic                    grant_empty,
  output logic                    grant_epoch,

  output logic                    block_granted,  // a block left the pool
  output logic                    pool_empty      // an empty grant was made
);

  // Registers start at random in simulation, and so do the reset pipeline's stages, so the
  // checks wait until the reset has been low for longer than that pipeline is deep.
  logic [2:0] reset_low = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= (!rst_n) ? reset_low + 3'(reset_low != 3'd7) : '0;
    if (reset_low == 3'd6)
      reset_seen <= 1'b1;
  end

  logic [3:0]              credits [SLICES];
  logic [SLICES-1:0]       has_credit;
  logic [1:0]              last_winner;
  logic [1:0]              winner_index;
  logic                    any_request;
  logic                    grant;
  logic [SLICES-1:0]       grant_onehot;
  logic [BLOCK_ADDR_W-1:0] next_block;
  logic [BLOCK_ADDR_W-1:0] last_block;
  logic                    exhausted;
  logic [BLOCK_ADDR_W-1:0] first_block;

  // CREDITS
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (!rst_n)
        credits[s] <= 4'(GRANT_CREDITS);
      else
        credits[s] <= credits[s] + {3'd0, credit[s]} - {3'd0, grant_onehot[s]};
    end

    assign has_credit[s] = credits[s] != 4'd0;

    a_credit_limit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) credits[s] <= 4'(GRANT_CREDITS))
      else $error("slice %0d holds more grant credits than its queue", s);
  end

  // ROUND ROBIN
  always_comb begin
    winner_index = last_winner;
    any_request = 1'b0;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (has_credit[2'(last_winner + 2'(k) + 2'd1)]) begin
        winner_index = 2'(last_winner + 2'(k) + 2'd1);
        any_request = 1'b1;
      end
    end
  end

  assign grant = frame_active & any_request;

  always_comb begin
    grant_onehot = '0;
    grant_onehot[winner_index] = grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= 2'd3;
      grant_valid <= '0;
      block_granted <= 1'b0;
      pool_empty <= 1'b0;
    end else begin
      if (grant)
        last_winner <= winner_index;
      grant_valid <= grant_onehot;
      block_granted <= grant & ~exhausted;
      pool_empty <= grant & exhausted;
    end
  end

  hnb_top_dreg #(.WIDTH(BLOCK_ADDR_W + 2)) u_grant (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (grant),
    .d      ({next_block, exhausted, epoch}),
    .q      ({grant_addr, grant_empty, grant_epoch})
  );

  // BUMP POINTER
  // A link of zero ends a list, so the block at address 0 is never granted: a pool that starts
  // there starts at the next block.
  assign first_block = (pool_base == '0) ? BLOCK_ADDR_W'(1) : pool_base;

  // The pool is exhausted when the pointer has passed the last block, which is
  // kept as limit - 1 so that each grant needs only an equality test.
  hnb_top_creg #(.WIDTH(BLOCK_ADDR_W + 1), .RESET({{BLOCK_ADDR_W{1'b0}}, 1'b1})) u_pointer (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (frame_start | (grant & ~exhausted)),
    .d      (frame_start ? {first_block, first_block >= pool_limit}
                         : {next_block + 1'b1, next_block == last_block}),
    .q      ({next_block, exhausted})
  );

  hnb_top_dreg #(.WIDTH(BLOCK_ADDR_W)) u_last (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (frame_start),
    .d      (pool_limit - 1'b1),
    .q      (last_block)
  );

endmodule
