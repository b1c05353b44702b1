// AXI4 write master: burst arbiter over the slices' flush queues, AW, W and B channels.
module hnb_top_axi_master
  import hnb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                frame_start,

  // FLUSH QUEUES
  input  logic [SLICES-1:0]                   head_ready,
  input  logic [SLICES-1:0]                   head_eof,
  input  logic [SLICES-1:0]                   head_two,
  input  logic [SLICES-1:0][BEAT_ADDR_W-1:0]  head_addr,
  output logic [SLICES-1:0]                   commit,
  input  logic [SLICES-1:0][BEAT_W-1:0]       beat_data,
  input  logic [SLICES-1:0][31:0]             beat_strb,
  output logic [SLICES-1:0]                   pop,

  // AXI4 WRITE
  output logic                                axi_awvalid,
  input  logic                                axi_awready,
  output logic [1:0]                          axi_awid,
  output logic [31:0]                         axi_awaddr,
  output logic [7:0]                          axi_awlen,
  output logic [2:0]                          axi_awsize,
  output logic [1:0]                          axi_awburst,
  output logic                                axi_wvalid,
  input  logic                                axi_wready,
  output logic [255:0]                        axi_wdata,
  output logic [31:0]                         axi_wstrb,
  output logic                                axi_wlast,
  input  logic                                axi_bvalid,
  output logic                                axi_bready,
  input  logic [1:0]                          axi_bresp,

  // STATUS
  output logic                                axi_error,      // error response this cycle
  output logic                                flush_done      // every marker taken, every response back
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

  localparam int MAX_OUTSTANDING = 32;
  localparam int ORDER_DEPTH = 8;
  localparam int ORDER_PTR_W = $clog2(ORDER_DEPTH);
  localparam int ORDER_COUNT_W = $clog2(ORDER_DEPTH + 1);
  localparam int AW_W = 2 + BEAT_ADDR_W + 1;
  localparam int W_W = BEAT_W + 32 + 1;

  logic [1:0]             last_winner;
  logic [SLICES-1:0]      rotated;
  logic [SLICES-1:0]      winner;
  logic [1:0]             winner_index;
  logic                   any_ready;
  logic                   can_commit;
  logic                   commit_any;
  logic                   commit_burst;
  logic                   aw_in_ready;
  logic                   aw_stage_valid;
  logic [AW_W-1:0]        aw_stage_data;
  logic                   aw_stage_free;
  logic                   aw_push;
  logic [BEAT_ADDR_W-1:0] aw_addr;
  logic                   aw_two;
  logic [5:0]             outstanding;
  logic                   b_fire;

  logic [3:0]             order [ORDER_DEPTH];   // slice, two beats, marker
  logic [ORDER_PTR_W-1:0] order_write;
  logic [ORDER_PTR_W-1:0] order_read;
  logic [ORDER_COUNT_W-1:0] order_count;
  logic [1:0]             order_slice;
  logic                   order_two;
  logic                   order_eof;
  logic                   second_beat;
  logic                   w_in_ready;
  logic                   w_move;
  logic                   w_last;
  logic [SLICES-1:0]      drained;

  // ROUND-ROBIN BURST ARBITER
  always_comb begin
    rotated = '0;
    for (int k = 0; k < SLICES; k++)
      rotated[k] = head_ready[2'(last_winner + 2'(k) + 2'd1)];
  end

  always_comb begin
    winner_index = last_winner;
    any_ready = 1'b0;
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (rotated[k]) begin
        winner_index = 2'(last_winner + 2'(k) + 2'd1);
        any_ready = 1'b1;
      end
    end
  end

  assign can_commit = aw_stage_free & (order_count < ORDER_COUNT_W'(ORDER_DEPTH)) & (outstanding < 6'(MAX_OUTSTANDING));
  assign commit_any = can_commit & any_ready;
  assign commit_burst = commit_any & ~head_eof[winner_index];

  always_comb begin
    winner = '0;
    winner[winner_index] = 1'b1;
  end

  assign commit = commit_any ? winner : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_winner <= 2'd3;
    else if (commit_any)
      last_winner <= winner_index;
  end

  // ADDRESS STAGE
  // The arbiter sits among the flush queues, up to 180 um from the address pins, so a burst
  // goes through this register on its way to the output register.
  assign aw_push = aw_stage_valid & aw_in_ready;
  assign aw_stage_free = ~aw_stage_valid | aw_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      aw_stage_valid <= 1'b0;
    else if (commit_burst)
      aw_stage_valid <= 1'b1;
    else if (aw_push)
      aw_stage_valid <= 1'b0;
  end

  hnb_top_dreg #(.WIDTH(AW_W)) u_aw_stage (
    .clk    (clk),
    .scan_en(scan_en),
    .load   (commit_burst),
    .d      ({winner_index, head_addr[winner_index], head_two[winner_index]}),
    .q      (aw_stage_data)
  );

  // ADDRESS CHANNEL
  hnb_top_skid #(.WIDTH(AW_W)) u_aw (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (aw_push),
    .in_ready (aw_in_ready),
    .in_data  (aw_stage_data),
    .out_valid(axi_awvalid),
    .out_ready(axi_awready),
    .out_data ({axi_awid, aw_addr, aw_two})
  );

  assign axi_awaddr = {aw_addr, 5'd0};
  assign axi_awlen = {7'd0, aw_two};
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;

  // BURST ORDER FOR THE DATA CHANNEL
  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : g_order
    hnb_top_dreg #(.WIDTH(4)) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (commit_any && order_write == ORDER_PTR_W'(i)),
      .d      ({winner_index, head_two[winner_index], head_eof[winner_index]}),
      .q      (order[i])
    );
  end

  assign {order_slice, order_two, order_eof} = order[order_read];

  // DATA CHANNEL
  // Beats follow the bursts' order on the address channel and wait for neither AWREADY nor the
  // address handshake, so a burst's data may lead its address.
  assign w_move = (order_count != '0) & w_in_ready;
  assign w_last = order_eof | (second_beat == order_two);

  always_comb begin
    pop = '0;
    pop[order_slice] = w_move;
  end

  hnb_top_skid #(.WIDTH(W_W)) u_w (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (w_move & ~order_eof),
    .in_ready (w_in_ready),
    .in_data  ({beat_data[order_slice], beat_strb[order_slice], w_last}),
    .out_valid(axi_wvalid),
    .out_ready(axi_wready),
    .out_data ({axi_wdata, axi_wstrb, axi_wlast})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      second_beat <= 1'b0;
    end else begin
      if (commit_any)
        order_write <= order_write + 1'b1;
      if (w_move && w_last)
        order_read <= order_read + 1'b1;
      order_count <= order_count + ORDER_COUNT_W'(commit_any) - ORDER_COUNT_W'(w_move & w_last);
      if (w_move)
        second_beat <= ~w_last;
    end
  end

  // RESPONSES AND OUTSTANDING BURSTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      b_fire <= 1'b0;
      axi_error <= 1'b0;
      outstanding <= '0;
    end else begin
      axi_bready <= 1'b1;
      b_fire <= axi_bvalid & axi_bready;
      axi_error <= axi_bvalid & axi_bready & (axi_bresp != 2'b00);
      outstanding <= outstanding + {5'd0, commit_burst} - {5'd0, b_fire};
    end
  end

  // FRAME DRAIN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= '0;
      flush_done <= 1'b0;
    end else begin
      if (frame_start)
        drained <= '0;
      else if (w_move && order_eof)
        drained[order_slice] <= 1'b1;
      flush_done <= ~frame_start & (&drained) & (outstanding == 6'd0);
    end
  end

  // CHECKS
  a_outstanding: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) outstanding <= 6'(MAX_OUTSTANDING))
    else $error("more than 32 bursts outstanding");
  a_order_fifo: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) order_count <= ORDER_COUNT_W'(ORDER_DEPTH))
    else $error("burst order queue overflow");
  a_no_stray_response: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) b_fire |-> (outstanding != 6'd0))
    else $error("write response without an outstanding burst");

endmodule
