// AXI4-Lite slave on lite_clk, handing one transfer at a time to the register file.
module hnb_top_lite (
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        scan_en,

  // AXI4-LITE
  input  logic        lite_awvalid,
  output logic        lite_awready,
  // Registers are whole words, so address bits 1:0 are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] lite_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        lite_wvalid,
  output logic        lite_wready,
  input  logic [31:0] lite_wdata,
  output logic        lite_bvalid,
  input  logic        lite_bready,
  output logic [1:0]  lite_bresp,
  input  logic        lite_arvalid,
  output logic        lite_arready,
  // Registers are whole words, so address bits 1:0 are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] lite_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        lite_rvalid,
  input  logic        lite_rready,
  output logic [31:0] lite_rdata,
  output logic [1:0]  lite_rresp,

  // REQUEST TO THE REGISTER FILE, HELD UNTIL ACKNOWLEDGED
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,         // word address
  output logic [31:0] request_wdata,

  // ANSWER FROM THE REGISTER FILE ON CORE_CLK
  input  logic        core_held,
  input  logic        ack,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  // Registers start at random in simulation, and so do the reset pipeline's stages, so the
  // checks wait until the reset has been low for longer than that pipeline is deep.
  logic [2:0] reset_low = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge lite_clk) begin
    reset_low <= (!lite_rst_n) ? reset_low + 3'(reset_low != 3'd7) : '0;
    if (reset_low == 3'd6)
      reset_seen <= 1'b1;
  end

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    WAIT,
    RESPOND
  } state_t;

  state_t      state;
  logic        have_addr;
  logic        have_data;
  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        answer;
  logic [1:0]  resp;
  logic        take_addr;
  logic        write_open;
  logic        write_both;
  logic        write_cut;
  logic        cut_answer;

  // The core side answers one cycle of core_clk after it samples a change, and
  // core_held, ack and ack_rdata stay steady for at least two core cycles, so
  // they are sampled here directly as register-to-register paths.

  assign aw_fire = lite_awvalid & lite_awready;
  assign w_fire = lite_wvalid & lite_wready;
  assign ar_fire = lite_arvalid & lite_arready;
  assign answer = (state == WAIT) & (ack | core_held);

  // A write is open from its first handshake. If the core logic is held in reset at any edge
  // while it is open, the write is answered with SLVERR and never reaches the register file, so
  // that nothing written before a core reset acts after it.
  assign write_open = (state == WRITE) & (have_addr | have_data | aw_fire | w_fire);
  assign write_both = (have_addr | aw_fire) & (have_data | w_fire);
  assign cut_answer = (state == WRITE) & write_both & (write_cut | core_held);

  // The pin resets this slave directly, so it accepts nothing at an edge where
  // lite_rst_n is sampled low.
  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      state <= IDLE;
      lite_awready <= 1'b0;
      lite_wready <= 1'b0;
      lite_arready <= 1'b0;
      have_addr <= 1'b0;
      have_data <= 1'b0;
      write_cut <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
      lite_bvalid <= 1'b0;
      lite_rvalid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          have_addr <= 1'b0;
          have_data <= 1'b0;
          write_cut <= 1'b0;
          if (!core_held && !ack) begin
            if (lite_awvalid || lite_wvalid) begin
              state <= WRITE;
              lite_awready <= 1'b1;
              lite_wready <= 1'b1;
            end else if (lite_arvalid) begin
              state <= READ;
              lite_arready <= 1'b1;
            end
          end
        end
        WRITE: begin
          if (aw_fire)
            have_addr <= 1'b1;
          if (w_fire)
            have_data <= 1'b1;
          lite_awready <= ~have_addr & ~aw_fire & ~core_held;
          lite_wready <= ~have_data & ~w_fire;
          if (write_open && core_held)
            write_cut <= 1'b1;
          if (cut_answer) begin
            state <= RESPOND;
            request_write <= 1'b1;
            lite_bvalid <= 1'b1;
          end else if (write_both) begin
            state <= WAIT;
            request <= 1'b1;
            request_write <= 1'b1;
          end
        end
        READ: begin
          lite_arready <= ~ar_fire & ~core_held;
          if (ar_fire) begin
            state <= WAIT;
            request <= 1'b1;
            request_write <= 1'b0;
          end
        end
        WAIT: begin
          if (answer) begin
            state <= RESPOND;
            request <= 1'b0;
            lite_bvalid <= request_write;
            lite_rvalid <= ~request_write;
          end
        end
        default: begin
          if ((lite_bvalid && lite_bready) || (lite_rvalid && lite_rready)) begin
            state <= IDLE;
            lite_bvalid <= 1'b0;
            lite_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // REQUEST FIELDS
  assign take_addr = aw_fire | ar_fire;

  hnb_top_dreg #(.WIDTH(10)) u_addr (
    .clk    (lite_clk),
    .scan_en(scan_en),
    .load   (take_addr),
    .d      (aw_fire ? lite_awaddr[11:2] : lite_araddr[11:2]),
    .q      (request_addr)
  );

  hnb_top_dreg #(.WIDTH(32)) u_wdata (
    .clk    (lite_clk),
    .scan_en(scan_en),
    .load   (w_fire),
    .d      (lite_wdata),
    .q      (request_wdata)
  );

  // RESPONSE
  // A transfer that is still waiting when the core side goes into reset, and a write cut by a
  // core reset while it was open, are answered with SLVERR and zero data.
  assign resp = (ack && !core_held && !ack_error) ? OKAY : SLVERR;

  hnb_top_dreg #(.WIDTH(34)) u_response (
    .clk    (lite_clk),
    .scan_en(scan_en),
    .load   (answer | cut_answer),
    .d      (cut_answer ? {SLVERR, 32'd0} : {resp, (ack && !core_held) ? ack_rdata : 32'd0}),
    .q      ({lite_rresp, lite_rdata})
  );

  assign lite_bresp = lite_rresp;

  // CHECKS
  a_one_transfer: assert property (@(posedge lite_clk) disable iff (!lite_rst_n || !reset_seen)
                                   !(ar_fire && (aw_fire || w_fire)))
    else $error("AXI4-Lite slave took a read and a write together");

endmodule
