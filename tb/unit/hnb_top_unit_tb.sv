// Unit testbench of the top level, with the partitions' link behaviour modelled at their pins.

`define FORCE_SLICE(S) \
  force dut.u_slice``S``.desc_credit = slice_desc_credit[S]; \
  force dut.u_slice``S``.alloc_credit = slice_alloc_credit[S]; \
  force dut.u_slice``S``.flush_valid = slice_flush_valid[S]; \
  force dut.u_slice``S``.flush_addr = slice_flush_addr[S]; \
  force dut.u_slice``S``.flush_data = slice_flush_data[S]; \
  force dut.u_slice``S``.flush_strb = slice_flush_strb[S]; \
  force dut.u_slice``S``.flush_last = slice_flush_last[S]; \
  force dut.u_slice``S``.flush_eof = slice_flush_eof[S]; \
  force dut.u_slice``S``.stat_appends = slice_appends[S]; \
  force dut.u_slice``S``.stat_drops = slice_drops[S]; \
  force dut.u_slice``S``.stat_idle = 1'b1; \
  force dut.u_slice``S``.bist_fail = slice_bist_fail[S]; \
  force dut.u_slice``S``.scan_out = '0;

`define TAP_SLICE(S) \
  assign slice_rst_n[S] = dut.u_slice``S``.core_rst_n; \
  assign slice_desc_valid[S] = dut.u_slice``S``.desc_valid; \
  assign slice_desc_data[S] = dut.u_slice``S``.desc_data; \
  assign slice_epoch[S] = dut.u_slice``S``.cfg_epoch; \
  assign slice_alloc_valid[S] = dut.u_slice``S``.alloc_valid; \
  assign slice_alloc_addr[S] = dut.u_slice``S``.alloc_addr; \
  assign slice_alloc_empty[S] = dut.u_slice``S``.alloc_empty; \
  assign slice_alloc_epoch[S] = dut.u_slice``S``.alloc_epoch; \
  assign slice_flush_credit[S] = dut.u_slice``S``.flush_credit; \
  assign slice_bist_en[S] = dut.u_slice``S``.bist_en; \
  assign slice_bist_we[S] = dut.u_slice``S``.bist_we; \
  assign slice_bist_re[S] = dut.u_slice``S``.bist_re; \
  assign slice_bist_addr[S] = dut.u_slice``S``.bist_addr; \
  assign slice_bist_wdata[S] = dut.u_slice``S``.bist_wdata;

module hnb_top_unit_tb;
  import hnb_pkg::*;

  localparam int CORE_HALF = 476;

  // DUT PORTS
  logic               core_clk = 1'b0;
  logic               lite_clk = 1'b0;
  logic               core_rst_n = 1'b0;
  logic               lite_rst_n = 1'b0;
  logic               patch_valid = 1'b0;
  logic               patch_ready;
  logic [PATCH_W-1:0] patch_data = '0;
  logic               axi_awvalid;
  logic               axi_awready = 1'b0;
  logic [1:0]         axi_awid;
  logic [31:0]        axi_awaddr;
  logic [7:0]         axi_awlen;
  logic [2:0]         axi_awsize;
  logic [1:0]         axi_awburst;
  logic               axi_wvalid;
  logic               axi_wready = 1'b0;
  logic [255:0]       axi_wdata;
  logic [31:0]        axi_wstrb;
  logic               axi_wlast;
  logic               axi_bvalid = 1'b0;
  logic               axi_bready;
  logic [1:0]         axi_bid = '0;
  logic [1:0]         axi_bresp = '0;
  logic               lite_awvalid = 1'b0;
  logic               lite_awready;
  logic [11:0]        lite_awaddr = '0;
  logic               lite_wvalid = 1'b0;
  logic               lite_wready;
  logic [31:0]        lite_wdata = '0;
  logic [3:0]         lite_wstrb = 4'hf;
  logic               lite_bvalid;
  logic               lite_bready = 1'b0;
  logic [1:0]         lite_bresp;
  logic               lite_arvalid = 1'b0;
  logic               lite_arready;
  logic [11:0]        lite_araddr = '0;
  logic               lite_rvalid;
  logic               lite_rready = 1'b0;
  logic [31:0]        lite_rdata;
  logic [1:0]         lite_rresp;
  logic               stat_busy;
  logic               stat_frame_done;
  logic               stat_error;
  logic               stat_mbist_done;
  logic               stat_mbist_fail;
  logic               mbist_mode = 1'b0;
  logic               scan_en = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;

  int errors = 0;

  hanover_bin dut (.*);

  // CLOCKS
  // Both rising edges fall in the same time step, as with the divider outside the block.
  initial begin
    #(CORE_HALF);
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  initial begin
    #(CORE_HALF);
    forever begin
      lite_clk = 1'b1;
      #(2 * CORE_HALF);
      lite_clk = 1'b0;
      #(2 * CORE_HALF);
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // SPLIT MODEL
  logic              split_rst_q = 1'b0;
  logic              split_desc_valid = 1'b0;
  logic [DESC_W-1:0] split_desc_data = '0;
  logic              split_stat = 1'b0;
  logic [5:0]        split_bist_fail = '0;
  logic              split_epoch_q = 1'b0;
  int                split_credits;
  int                split_to_send = 0;
  int                split_sent = 0;
  int                split_patches = 0;
  int                split_passes = 0;
  logic [DESC_W-1:0] sent_desc [$];

  initial begin
    force dut.u_split.desc_valid = split_desc_valid;
    force dut.u_split.desc_data = split_desc_data;
    force dut.u_split.stat_split = split_stat;
    force dut.u_split.stat_idle = 1'b1;
    force dut.u_split.patch_ready = 1'b0;
    force dut.u_split.bist_fail = split_bist_fail;
    force dut.u_split.scan_out = '0;
  end

  // The models change the forced partition pins on the falling edge to keep
  // them apart from the rising edge at which the top samples them.
  always @(negedge core_clk) begin
    split_rst_q <= dut.u_split.core_rst_n;
    if (!split_rst_q) begin
      split_credits = DESC_CREDITS;
      split_desc_valid = 1'b0;
      split_stat = 1'b0;
      split_epoch_q <= 1'b0;
      split_to_send = 0;
    end else begin
      split_epoch_q <= dut.u_split.cfg_epoch;
      if (dut.u_split.cfg_epoch != split_epoch_q) begin
        split_to_send = 60 + $urandom_range(0, 40);
        split_sent = 0;
        split_patches = 0;
        split_passes = 0;
      end
      if (dut.u_split.desc_credit)
        split_credits++;
      split_stat = (split_to_send > 0) && ($urandom_range(0, 1) != 0);
      if (split_stat)
        split_passes++;
      split_desc_valid = 1'b0;
      if (split_to_send > 0 && split_credits > 0 && $urandom_range(0, 3) != 0) begin
        logic [DESC_W-1:0] d;
        d = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        d[D_EOF] = (split_to_send == 1);
        d[D_LAST] = (split_to_send != 1) && ($urandom_range(0, 2) == 0);
        split_desc_data = d;
        split_desc_valid = 1'b1;
        split_credits--;
        split_to_send--;
        sent_desc.push_back(d);
        if (!d[D_EOF])
          split_sent++;
        if (d[D_LAST])
          split_patches++;
      end
      if (split_credits > DESC_CREDITS)
        fail("split holds more than 12 credits");
    end
  end

  // SLICE MODELS
  logic [SLICES-1:0]                  slice_rst_n;
  logic [SLICES-1:0]                  slice_desc_valid;
  logic [SLICES-1:0][DESC_W-1:0]      slice_desc_data;
  logic [SLICES-1:0]                  slice_epoch;
  logic [SLICES-1:0]                  slice_alloc_valid;
  logic [SLICES-1:0][BLOCK_ADDR_W-1:0] slice_alloc_addr;
  logic [SLICES-1:0]                  slice_alloc_empty;
  logic [SLICES-1:0]                  slice_alloc_epoch;
  logic [SLICES-1:0]                  slice_flush_credit;
  logic [SLICES-1:0]                  slice_bist_en;
  logic [SLICES-1:0]                  slice_bist_we;
  logic [SLICES-1:0]                  slice_bist_re;
  logic [SLICES-1:0][7:0]             slice_bist_addr;
  logic [SLICES-1:0]                  slice_bist_wdata;
  logic [SLICES-1:0]                  slice_desc_credit = '0;
  logic [SLICES-1:0]                  slice_alloc_credit = '0;
  logic [SLICES-1:0]                  slice_flush_valid = '0;
  logic [SLICES-1:0][BEAT_ADDR_W-1:0] slice_flush_addr = '0;
  logic [SLICES-1:0][BEAT_W-1:0]      slice_flush_data = '0;
  logic [SLICES-1:0][31:0]            slice_flush_strb = '0;
  logic [SLICES-1:0]                  slice_flush_last = '0;
  logic [SLICES-1:0]                  slice_flush_eof = '0;
  logic [SLICES-1:0][3:0]             slice_appends = '0;
  logic [SLICES-1:0][3:0]             slice_drops = '0;
  logic [SLICES-1:0][15:0]            slice_bist_fail = '0;

  initial begin
    `FORCE_SLICE(0)
    `FORCE_SLICE(1)
    `FORCE_SLICE(2)
    `FORCE_SLICE(3)
  end

  `TAP_SLICE(0)
  `TAP_SLICE(1)
  `TAP_SLICE(2)
  `TAP_SLICE(3)

  logic [SLICES-1:0]      slice_rst_q = '0;
  int                     append_total = 0;
  int                     drop_total = 0;
  int                     block_total = 0;
  logic [BLOCK_ADDR_W-1:0] frame_pool_base = '0;
  logic [BLOCK_ADDR_W-1:0] frame_pool_limit = '0;
  bit                     block_seen [logic [BLOCK_ADDR_W-1:0]];
  logic [BEAT_ADDR_W+BEAT_W+32:0] sent_beats [SLICES][$];
  logic [BEAT_ADDR_W+BEAT_W+32:0] got_beats [SLICES][$];
  int                     empty_grants = 0;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice_model
    logic              epoch_q = 1'b0;
    logic              desc_valid_q = 1'b0;
    logic [DESC_W-1:0] desc_data_q;
    logic [DESC_W-1:0] desc_queue [$];
    logic [BLOCK_ADDR_W+1:0] grant_queue [$];
    logic              alloc_valid_q = 1'b0;
    logic [BLOCK_ADDR_W+1:0] alloc_q;
    int                desc_seen;
    int                flush_credits;
    int                beats_left;
    logic [BEAT_ADDR_W-1:0] burst_addr;
    bit                eof_pending;
    bit                eof_sent;
    bit                in_frame;
    logic              flush_credit_q;

    always @(negedge core_clk) begin
      slice_rst_q[s] <= slice_rst_n[s];
      if (!slice_rst_q[s]) begin
        desc_queue.delete();
        grant_queue.delete();
        desc_valid_q <= 1'b0;
        alloc_valid_q <= 1'b0;
        epoch_q <= 1'b0;
        slice_desc_credit[s] = 1'b0;
        slice_alloc_credit[s] = 1'b0;
        slice_flush_valid[s] = 1'b0;
        slice_appends[s] = '0;
        slice_drops[s] = '0;
        flush_credits = FLUSH_CREDITS;
        flush_credit_q <= 1'b0;
        beats_left = 0;
        desc_seen = 0;
        eof_pending = 0;
        eof_sent = 0;
        in_frame = 0;
      end else begin
        // input registers
        desc_valid_q <= slice_desc_valid[s];
        desc_data_q <= slice_desc_data[s];
        alloc_valid_q <= slice_alloc_valid[s];
        alloc_q <= {slice_alloc_addr[s], slice_alloc_empty[s], slice_alloc_epoch[s]};
        epoch_q <= slice_epoch[s];
        flush_credit_q <= slice_flush_credit[s];
        if (epoch_q != slice_epoch[s]) begin
          desc_seen = 0;
          eof_pending = 0;
          eof_sent = 0;
          in_frame = 1;
        end

        // descriptors arrive in split order, each exactly once
        if (desc_valid_q) begin
          if (desc_seen >= sent_desc.size() || sent_desc[desc_seen] != desc_data_q)
            fail($sformatf("slice %0d got descriptor %0d out of order: %h expected %h", s, desc_seen, desc_data_q, sent_desc[desc_seen]));
          desc_seen++;
          desc_queue.push_back(desc_data_q);
          if (desc_queue.size() > DESC_CREDITS)
            fail($sformatf("slice %0d input queue overflow", s));
        end
        slice_desc_credit[s] = 1'b0;
        if (desc_queue.size() > 0 && $urandom_range(0, 2) == 0) begin
          logic [DESC_W-1:0] d;
          d = desc_queue.pop_front();
          slice_desc_credit[s] = 1'b1;
          if (d[D_EOF])
            eof_pending = 1;
        end

        // grants
        if (alloc_valid_q) begin
          grant_queue.push_back(alloc_q);
          if (grant_queue.size() > GRANT_CREDITS)
            fail($sformatf("slice %0d grant queue overflow", s));
        end
        slice_alloc_credit[s] = 1'b0;
        if (grant_queue.size() > 0 && $urandom_range(0, 4) == 0) begin
          logic [BLOCK_ADDR_W+1:0] g;
          g = grant_queue.pop_front();
          slice_alloc_credit[s] = 1'b1;
          if (g[0] == epoch_q) begin
            if (g[1]) begin
              empty_grants++;
            end else begin
              block_total++;
              if (g[BLOCK_ADDR_W+1:2] < frame_pool_base || g[BLOCK_ADDR_W+1:2] >= frame_pool_limit)
                fail($sformatf("grant %h outside the pool", g[BLOCK_ADDR_W+1:2]));
              if (block_seen.exists(g[BLOCK_ADDR_W+1:2]))
                fail($sformatf("block %h granted twice", g[BLOCK_ADDR_W+1:2]));
              block_seen[g[BLOCK_ADDR_W+1:2]] = 1;
            end
          end
        end

        // statistics
        slice_appends[s] = in_frame ? 4'($urandom_range(0, 4)) : 4'd0;
        slice_drops[s] = in_frame ? 4'($urandom_range(0, 15) == 0) : 4'd0;
        append_total += int'(slice_appends[s]);
        drop_total += int'(slice_drops[s]);

        // flush beats, two-beat bursts back to back
        if (flush_credit_q)
          flush_credits++;
        slice_flush_valid[s] = 1'b0;
        if (beats_left == 1 && flush_credits > 0) begin
          logic [BEAT_W-1:0] data;
          data = {8{$urandom}};
          slice_flush_valid[s] = 1'b1;
          slice_flush_addr[s] = burst_addr + 1'b1;
          slice_flush_data[s] = data;
          slice_flush_strb[s] = '1;
          slice_flush_last[s] = 1'b1;
          slice_flush_eof[s] = 1'b0;
          sent_beats[s].push_back({burst_addr + 1'b1, data, 32'hffff_ffff, 1'b1});
          flush_credits--;
          beats_left = 0;
        end else if (beats_left == 0 && flush_credits >= 2 && in_frame && !eof_pending && $urandom_range(0, 3) == 0) begin
          logic [BEAT_W-1:0] data;
          bit two;
          two = $urandom_range(0, 1);
          data = {8{$urandom}};
          burst_addr = {$urandom, 1'b0};
          if (two)
            burst_addr[0] = 1'b0;
          slice_flush_valid[s] = 1'b1;
          slice_flush_addr[s] = burst_addr;
          slice_flush_data[s] = data;
          slice_flush_strb[s] = two ? 32'hffff_ffff : 32'h0000_ffff;
          slice_flush_last[s] = !two;
          slice_flush_eof[s] = 1'b0;
          sent_beats[s].push_back({burst_addr, data, two ? 32'hffff_ffff : 32'h0000_ffff, !two});
          flush_credits--;
          beats_left = two ? 1 : 0;
        end else if (beats_left == 0 && eof_pending && !eof_sent && flush_credits > 0 && $urandom_range(0, 3) == 0) begin
          slice_flush_valid[s] = 1'b1;
          slice_flush_eof[s] = 1'b1;
          slice_flush_last[s] = 1'b1;
          slice_flush_strb[s] = '0;
          flush_credits--;
          eof_sent = 1;
          in_frame = 0;
        end
        if (flush_credits > FLUSH_CREDITS)
          fail($sformatf("slice %0d holds more than 8 flush credits", s));
      end
    end
  end

  // L2 MODEL
  int        aw_count = 0;
  int        w_bursts = 0;
  int        b_count = 0;
  int        w_beat = 0;
  logic [38:0] aw_fifo [$];
  int        b_delay [$];
  int        error_burst = -1;
  int        stall_percent = 30;

  always @(posedge core_clk) begin
    axi_awready <= ($urandom_range(0, 99) >= stall_percent);
    axi_wready <= ($urandom_range(0, 99) >= stall_percent);
    if (!core_rst_n) begin
      aw_fifo.delete();
      b_delay.delete();
      axi_bvalid <= 1'b0;
      w_beat = 0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        if (axi_awsize != 3'd5 || axi_awburst != 2'b01 || axi_awlen > 8'd1)
          fail("bad AW attributes");
        if (axi_awlen == 8'd1 && axi_awaddr[5:0] != 6'd0)
          fail("two-beat burst not at a block start");
        if (axi_awaddr[4:0] != 5'd0)
          fail("address not 32-byte aligned");
        aw_fifo.push_back({axi_awid, axi_awaddr, axi_awlen[0], 4'd0});
        aw_count++;
        if (aw_count - b_count > 32)
          fail("more than 32 bursts outstanding");
      end
      if (axi_wvalid && axi_wready) begin
        logic [38:0] aw;
        if (aw_fifo.size() == 0) begin
          fail("write data before its address");
        end else begin
          aw = aw_fifo[0];
          got_beats[aw[38:37]].push_back({aw[36:10] + 27'(w_beat), axi_wdata, axi_wstrb, axi_wlast});
          if (axi_wlast != (w_beat == int'(aw[4]))) begin
            fail("WLAST on the wrong beat");
          end
          if (axi_wlast) begin
            void'(aw_fifo.pop_front());
            w_beat = 0;
            w_bursts++;
            b_delay.push_back($urandom_range(1, 20));
          end else begin
            w_beat++;
          end
        end
      end
      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
        b_count++;
      end
      if ((!axi_bvalid || axi_bready) && b_delay.size() > 0) begin
        if (b_delay[0] == 0) begin
          void'(b_delay.pop_front());
          axi_bvalid <= 1'b1;
          axi_bresp <= (b_count + (axi_bvalid ? 1 : 0) == error_burst) ? 2'b10 : 2'b00;
        end else begin
          b_delay[0] = b_delay[0] - 1;
        end
      end
    end
  end

  // AXI4-LITE MASTER
  task automatic lite_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit address_done;
    bit data_done;
    bit aw_now;
    bit w_now;
    bit b_now;
    @(negedge lite_clk);
    lite_awvalid = 1'b1;
    lite_awaddr = addr;
    lite_wvalid = 1'b1;
    lite_wdata = data;
    address_done = 0;
    data_done = 0;
    while (!(address_done && data_done)) begin
      aw_now = lite_awvalid && lite_awready;
      w_now = lite_wvalid && lite_wready;
      @(negedge lite_clk);
      if (aw_now) begin
        address_done = 1;
        lite_awvalid = 1'b0;
      end
      if (w_now) begin
        data_done = 1;
        lite_wvalid = 1'b0;
      end
    end
    lite_bready = 1'b1;
    do begin
      b_now = lite_bvalid;
      resp = lite_bresp;
      @(negedge lite_clk);
    end while (!b_now);
    lite_bready = 1'b0;
  endtask

  task automatic lite_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_now;
    bit r_now;
    @(negedge lite_clk);
    lite_arvalid = 1'b1;
    lite_araddr = addr;
    do begin
      ar_now = lite_arready;
      @(negedge lite_clk);
    end while (!ar_now);
    lite_arvalid = 1'b0;
    lite_rready = 1'b1;
    do begin
      r_now = lite_rvalid;
      data = lite_rdata;
      resp = lite_rresp;
      @(negedge lite_clk);
    end while (!r_now);
    lite_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    lite_read(addr, data, resp);
    if (data !== value || resp !== expected_resp)
      fail($sformatf("read %h gave %h/%0d, expected %h/%0d", addr, data, resp, value, expected_resp));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] value, input logic [1:0] expected_resp);
    logic [1:0] resp;
    lite_write(addr, value, resp);
    if (resp !== expected_resp)
      fail($sformatf("write %h gave %0d, expected %0d", addr, resp, expected_resp));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // FRAME
  task automatic run_frame(input logic [BLOCK_ADDR_W-1:0] base, input logic [BLOCK_ADDR_W-1:0] limit);
    int timeout;
    frame_pool_base = base;
    frame_pool_limit = limit;
    block_seen.delete();
    block_total = 0;
    empty_grants = 0;
    for (int s = 0; s < SLICES; s++) begin
      sent_beats[s].delete();
      got_beats[s].delete();
    end
    sent_desc.delete();
    expect_write(12'h014, {base, 6'd0}, 2'b00);
    expect_write(12'h018, {limit, 6'd0}, 2'b00);
    append_total = 0;
    drop_total = 0;
    expect_write(12'h000, 32'h1, 2'b00);
    // Busy refuses another start and configuration writes.
    expect_write(12'h000, 32'h1, 2'b10);
    expect_write(12'h008, 32'h9, 2'b10);
    timeout = 0;
    while (!stat_frame_done && timeout < 20000) begin
      @(posedge core_clk);
      timeout++;
    end
    if (!stat_frame_done)
      fail("frame did not finish");
    if (stat_busy)
      fail("busy after frame done");
    core_cycles(4);
    for (int s = 0; s < SLICES; s++) begin
      if (sent_beats[s].size() != got_beats[s].size())
        fail($sformatf("slice %0d sent %0d beats, L2 got %0d", s, sent_beats[s].size(), got_beats[s].size()));
      if (s == 0 && sent_beats[s].size() != got_beats[s].size()) begin
        foreach (sent_beats[s][i]) $display("sent %h %h", sent_beats[s][i][BEAT_W+32+BEAT_ADDR_W:BEAT_W+33], sent_beats[s][i][32:0]);
        foreach (got_beats[s][i]) $display("got  %h %h", got_beats[s][i][BEAT_W+32+BEAT_ADDR_W:BEAT_W+33], got_beats[s][i][32:0]);
      end
      else
        foreach (sent_beats[s][i])
          if (sent_beats[s][i] != got_beats[s][i])
            fail($sformatf("slice %0d beat %0d differs", s, i));
    end
    if (b_count != aw_count)
      fail("frame done with responses outstanding");
    expect_read(12'h020, split_patches, 2'b00);
    expect_read(12'h024, split_sent, 2'b00);
    expect_read(12'h028, append_total, 2'b00);
    expect_read(12'h02C, drop_total, 2'b00);
    expect_read(12'h038, split_passes, 2'b00);
    $display("frame: %0d descriptors, %0d blocks, %0d empty grants, %0d bursts", split_sent, block_total,
             empty_grants, aw_count);
  endtask

  // MBIST MEMORY MODEL AT THE SPLIT PINS
  logic [255:0] bist_cells = '0;
  int           bist_mismatches = 0;
  int           bist_reads = 0;
  int           bist_writes = 0;
  logic         bist_check = 1'b0;
  logic         bist_expect;
  logic         bist_value;

  always @(posedge core_clk) begin
    bist_check <= 1'b0;
    if (dut.u_split.bist_en) begin
      if (dut.u_split.bist_we) begin
        bist_cells[dut.u_split.bist_addr] <= dut.u_split.bist_wdata;
        bist_writes++;
      end
      if (dut.u_split.bist_re) begin
        bist_check <= 1'b1;
        bist_expect <= dut.u_split.bist_wdata;
        bist_value <= bist_cells[dut.u_split.bist_addr];
        bist_reads++;
      end
      if (dut.u_split.bist_clear) begin
        bist_reads = 0;
        bist_writes = 0;
        bist_mismatches = 0;
      end
    end
    if (bist_check && bist_value !== bist_expect)
      bist_mismatches++;
  end

  // SEQUENCE
  logic [31:0] value;
  logic [1:0]  resp;

  initial begin
    repeat (20) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    core_cycles(10);

    // Reset values and the register map
    expect_read(12'h004, 32'h0, 2'b00);
    expect_read(12'h008, 32'h4, 2'b00);
    expect_read(12'h01C, 32'h0, 2'b10);
    expect_write(12'h004, 32'h1, 2'b10);
    expect_write(12'h100, 32'h1, 2'b10);
    expect_write(12'h00C, 32'h1234_5678, 2'b00);
    expect_read(12'h00C, 32'h1234_5640, 2'b00);
    if (axi_bready !== 1'b1)
      fail("bready low out of reset");

    // Frames with a pool that lasts, then one that runs out
    run_frame(26'h100, 26'h400);
    if (stat_error)
      fail("error after a clean frame");
    expect_read(12'h030, block_total, 2'b00);
    error_burst = aw_count + 3;
    run_frame(26'h200, 26'h208);
    if (!stat_error)
      fail("no error after pool exhaustion and an error response");
    expect_read(12'h004, 32'h66, 2'b00);
    expect_write(12'h000, 32'h2, 2'b00);
    core_cycles(2);
    expect_read(12'h004, 32'h02, 2'b00);

    // MBIST with one failing macro
    slice_bist_fail[2] = 16'h0010;
    mbist_mode = 1'b1;
    expect_write(12'h000, 32'h1, 2'b10);
    core_cycles(10);
    if (!stat_busy)
      fail("no BIST run after mbist_mode rose");
    while (!stat_mbist_done)
      @(posedge core_clk);
    lite_read(12'h04C, value, resp);
    $display("mbist: %0d cycles, %0d writes, %0d reads, %0d mismatches", value, bist_writes, bist_reads,
             bist_mismatches);
    if (value > 10000 || bist_writes != 1280 || bist_reads != 1280 || bist_mismatches != 0)
      fail("MBIST sequence wrong");
    if (!stat_mbist_fail)
      fail("MBIST fail not reported");
    expect_read(12'h040, 32'h0, 2'b00);
    expect_read(12'h044, 32'h1 << (6 + 32 + 4 - 32), 2'b00);
    expect_read(12'h048, 32'h0, 2'b00);
    slice_bist_fail[2] = '0;
    expect_write(12'h000, 32'h4, 2'b00);
    core_cycles(10);
    while (!stat_mbist_done)
      @(posedge core_clk);
    if (stat_mbist_fail)
      fail("MBIST fail after a clean run");
    mbist_mode = 1'b0;

    // Core reset under a read: SLVERR and zero data, then reset values
    fork
      expect_read(12'h004, 32'h0, 2'b10);
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_cycles(20);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    core_cycles(10);
    expect_read(12'h00C, 32'h0, 2'b00);
    expect_read(12'h004, 32'h0, 2'b00);

    // Lite reset in the middle of a write, then an access right after it
    fork
      begin
        @(negedge lite_clk);
        lite_awvalid = 1'b1;
        lite_awaddr = 12'h010;
      end
      begin
        repeat (2) @(negedge lite_clk);
        lite_rst_n = 1'b0;
        lite_awvalid = 1'b0;
        repeat (3) @(negedge lite_clk);
        lite_rst_n = 1'b1;
      end
    join
    expect_write(12'h010, 32'hffff_ffc0, 2'b00);
    expect_read(12'h010, 32'hffff_ffc0, 2'b00);

    stall_percent = 0;
    run_frame(26'h0, 26'h1000);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
