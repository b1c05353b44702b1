module hnb_tb_lite
  import hnb_tb_pkg::*;
(
  input  logic        lite_clk,
  input  logic        lite_sample,
  input  logic        lite_rst_n,
  output logic        lite_awvalid,
  input  logic        lite_awready,
  output logic [11:0] lite_awaddr,
  output logic        lite_wvalid,
  input  logic        lite_wready,
  output logic [31:0] lite_wdata,
  output logic [3:0]  lite_wstrb,
  input  logic        lite_bvalid,
  output logic        lite_bready,
  input  logic [1:0]  lite_bresp,
  output logic        lite_arvalid,
  input  logic        lite_arready,
  output logic [11:0] lite_araddr,
  input  logic        lite_rvalid,
  output logic        lite_rready,
  input  logic [31:0] lite_rdata,
  input  logic [1:0]  lite_rresp
);

  localparam int TIMEOUT = 4000;                 // lite cycles for one transfer

  // CURRENT TRANSFER
  logic [3:0] strobe = 4'hf;
  int data_lag = 0;                              // lite edges from awvalid to wvalid, negative when data leads
  int ready_lag = 0;                             // lite edges that bready and rready wait behind a response
  int lag_left = 0;
  int ready_wait = 0;
  bit pair = 1'b0;                               // a write and a read offered together
  bit active = 1'b0;
  bit is_write = 1'b0;
  int age = 0;
  bit address_done = 1'b0;
  bit data_done = 1'b0;
  bit finished = 1'b0;
  bit dropped = 1'b0;
  logic [1:0] result_resp = '0;
  logic [31:0] result_data = '0;
  longint accept_edge = -1;                      // core edge of the AW or AR handshake
  longint data_edge = -1;                        // core edge of the W handshake
  longint first_edge = -1;                       // core edge of the first handshake of the transfer
  longint offer_edge = -1;                       // first core edge that samples the valid
  longint response_edge = -1;
  bit low_before = 1'b0;

  // edges of the last write and read offered together
  longint pair_offer_edge = -1;
  longint pair_aw_edge = -1;
  longint pair_ar_edge = -1;
  longint pair_b_edge = -1;
  longint pair_r_edge = -1;

  // values for the next lite edge
  logic awvalid_next = 1'b0;
  logic [11:0] awaddr_next = '0;
  logic wvalid_next = 1'b0;
  logic [31:0] wdata_next = '0;
  logic [3:0] wstrb_next = '0;
  logic bready_next = 1'b0;
  logic arvalid_next = 1'b0;
  logic [11:0] araddr_next = '0;
  logic rready_next = 1'b0;

  initial begin
    lite_awvalid = 1'b0;
    lite_awaddr = '0;
    lite_wvalid = 1'b0;
    lite_wdata = '0;
    lite_wstrb = '0;
    lite_bready = 1'b0;
    lite_arvalid = 1'b0;
    lite_araddr = '0;
    lite_rready = 1'b0;
  end

  always @(posedge lite_clk) begin
    #(drive_delay());
    lite_awvalid = awvalid_next;
    lite_awaddr = awaddr_next;
    lite_wvalid = wvalid_next;
    lite_wdata = wdata_next;
    lite_wstrb = wstrb_next;
    lite_bready = bready_next;
    lite_arvalid = arvalid_next;
    lite_araddr = araddr_next;
    lite_rready = rready_next;
  end

  // REQUESTS
  // A request made between two lite edges is first sampled at the lite edge after the next one.
  task automatic start(input bit write_request, input logic [11:0] addr, input logic [31:0] data);
    if (active && !finished)
      fail("lite master asked for a second transfer while one is active");
    active = 1'b1;
    is_write = write_request;
    age = 0;
    address_done = 1'b0;
    data_done = !write_request;
    finished = 1'b0;
    dropped = 1'b0;
    result_resp = 2'b11;
    result_data = '0;
    accept_edge = -1;
    data_edge = -1;
    first_edge = -1;
    offer_edge = -1;
    response_edge = -1;
    if (write_request) begin
      awvalid_next = data_lag >= 0;
      awaddr_next = addr;
      wdata_next = data;
      wstrb_next = strobe;
      wvalid_next = data_lag <= 0;
      lag_left = data_lag < 0 ? -data_lag : data_lag;
    end else begin
      arvalid_next = 1'b1;
      araddr_next = addr;
    end
  endtask

  // A write whose channels the caller offers one at a time, at edges of its choosing.
  task automatic open_write(input logic [11:0] addr, input logic [31:0] data);
    start(1'b1, addr, data);
    awvalid_next = 1'b0;
    wvalid_next = 1'b0;
    lag_left = 0;
  endtask

  task automatic offer_address();
    awvalid_next = !address_done;
  endtask

  task automatic offer_data();
    wvalid_next = !data_done;
  endtask

  task automatic finish_wait(output logic [1:0] resp, output logic [31:0] data, output bit done);
    wait (finished);
    active = 1'b0;
    resp = result_resp;
    data = result_data;
    done = !dropped;
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp, output bit done);
    logic [31:0] unused;
    start(1'b1, addr, data);
    finish_wait(resp, unused, done);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit done);
    start(1'b0, addr, '0);
    finish_wait(resp, data, done);
  endtask

  // Offers a write and a read in the same cycle and returns both responses.
  task automatic write_read(input logic [11:0] write_addr, input logic [31:0] data, input logic [11:0] read_addr,
                            output logic [1:0] write_resp, output logic [1:0] read_resp, output logic [31:0] read_data);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int waited;
    if (active && !finished)
      fail("lite master asked for a write and a read while a transfer is active");
    pair = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    ar_done = 1'b0;
    b_done = 1'b0;
    r_done = 1'b0;
    write_resp = 2'b11;
    read_resp = 2'b11;
    read_data = '0;
    awvalid_next = 1'b1;
    awaddr_next = write_addr;
    wvalid_next = 1'b1;
    wdata_next = data;
    wstrb_next = strobe;
    arvalid_next = 1'b1;
    araddr_next = read_addr;
    waited = 0;
    pair_offer_edge = -1;
    pair_aw_edge = -1;
    pair_ar_edge = -1;
    pair_b_edge = -1;
    pair_r_edge = -1;
    while (!(b_done && r_done) && waited < TIMEOUT && lite_rst_n) begin
      @(posedge lite_sample);
      waited++;
      if (pair_offer_edge < 0 && lite_awvalid)
        pair_offer_edge = core_edge;
      if (lite_bvalid && lite_bready && aw_done && w_done && !b_done) begin
        b_done = 1'b1;
        write_resp = lite_bresp;
        pair_b_edge = core_edge;
      end
      if (lite_rvalid && lite_rready && ar_done && !r_done) begin
        r_done = 1'b1;
        read_resp = lite_rresp;
        read_data = lite_rdata;
        pair_r_edge = core_edge;
      end
      if (lite_awvalid && lite_awready && !aw_done) begin
        aw_done = 1'b1;
        awvalid_next = 1'b0;
        pair_aw_edge = core_edge;
      end
      if (lite_wvalid && lite_wready && !w_done) begin
        w_done = 1'b1;
        wvalid_next = 1'b0;
      end
      if (lite_arvalid && lite_arready && !ar_done) begin
        ar_done = 1'b1;
        arvalid_next = 1'b0;
        pair_ar_edge = core_edge;
      end
    end
    if (!(b_done && r_done))
      fail("a write and a read offered together did not both get a response");
    @(posedge lite_clk);
    pair = 1'b0;
  endtask

  // HANDSHAKES AND CHECKS
  always @(posedge lite_sample) begin
    if (!lite_rst_n) begin
      if (lite_checks_on) begin
        checks++;
        // at the first edge of the reset both ends still show their state from before it
        if (low_before && ((lite_awvalid && lite_awready) || (lite_wvalid && lite_wready) || (lite_arvalid && lite_arready)))
          fail("the AXI4-Lite slave accepted a transfer while lite_rst_n was low");
        if (low_before && (lite_bvalid || lite_rvalid))
          fail("the AXI4-Lite slave drove bvalid or rvalid during its reset");
      end
      lite_checks_on = 1'b1;
      low_before = 1'b1;
      bready_next = 1'b0;
      rready_next = 1'b0;
      if (active && !finished) begin
        dropped = 1'b1;
        finished = 1'b1;
        awvalid_next = 1'b0;
        wvalid_next = 1'b0;
        arvalid_next = 1'b0;
      end
    end else begin
      low_before = 1'b0;
      if (lite_bvalid || lite_rvalid)
        ready_wait++;
      else
        ready_wait = 0;
      bready_next = ready_wait >= ready_lag;
      rready_next = ready_wait >= ready_lag;

      if (lite_checks_on) begin
        // no new address while the core side is in reset
        if (core_in_reset(core_edge) && ((lite_awvalid && lite_awready) || (lite_arvalid && lite_arready))) begin
          fail("the AXI4-Lite slave accepted an address while the core was in reset");
        end
        if (!pair && lite_bvalid && lite_bready && !(active && is_write && address_done && data_done && !finished))
          fail("the AXI4-Lite slave gave a write response with no write outstanding");
        if (!pair && lite_rvalid && lite_rready && !(active && !is_write && address_done && !finished))
          fail("the AXI4-Lite slave gave a read response with no read outstanding");
        checks++;
      end

      if (active && !finished) begin
        bit address_before;
        bit data_before;
        address_before = address_done;
        data_before = data_done;
        age++;
        if (offer_edge < 0 && (lite_awvalid || lite_wvalid || lite_arvalid))
          offer_edge = core_edge;
        if (is_write) begin
          // the channel held back by data_lag is offered once its lag has passed
          if (lag_left > 0) begin
            lag_left--;
            if (lag_left == 0) begin
              awvalid_next = !address_done;
              wvalid_next = !data_done;
            end
          end
          if (lite_awvalid && lite_awready && !address_done) begin
            address_done = 1'b1;
            accept_edge = core_edge;
            awvalid_next = 1'b0;
          end
          if (lite_wvalid && lite_wready && !data_done) begin
            data_done = 1'b1;
            data_edge = core_edge;
            wvalid_next = 1'b0;
          end
          if (first_edge < 0 && (address_done || data_done))
            first_edge = core_edge;

          // A write that is open at any edge from n + 5 to m + 4 gets SLVERR, whichever channel came first.
          if (lite_bvalid && lite_bready && address_before && data_before) begin
            result_resp = lite_bresp;
            response_edge = core_edge;
            finished = 1'b1;
            if (core_edge >= reset_low_edge + 5 && first_edge <= reset_high_edge + 4) begin
              lite_slverr_under_reset++;
              checks++;
              if (lite_bresp != SLVERR)
                fail($sformatf("a write open from edge %0d to %0d, across the core reset sampled from %0d to %0d, got response %0d",
                               first_edge, core_edge, reset_low_edge, reset_high_edge - 1, lite_bresp));
            end
          end
        end else begin
          if (lite_arvalid && lite_arready && !address_done) begin
            address_done = 1'b1;
            accept_edge = core_edge;
            arvalid_next = 1'b0;
          end else if (lite_rvalid && lite_rready && address_before) begin
            result_resp = lite_rresp;
            result_data = lite_rdata;
            response_edge = core_edge;
            finished = 1'b1;
            if (core_in_reset(core_edge)) begin
              lite_slverr_under_reset++;
              checks++;
              if (lite_rresp != SLVERR || lite_rdata != 0)
                fail($sformatf("a read answered while the core was in reset got response %0d, data %h", lite_rresp, lite_rdata));
            end
          end
        end
        if (!finished && age > TIMEOUT) begin
          fail($sformatf("AXI4-Lite %s to %h got no response", is_write ? "write" : "read", is_write ? lite_awaddr : lite_araddr));
          dropped = 1'b1;
          finished = 1'b1;
          awvalid_next = 1'b0;
          wvalid_next = 1'b0;
          arvalid_next = 1'b0;
        end
      end
    end
  end

endmodule
