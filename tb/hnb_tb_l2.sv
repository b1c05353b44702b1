module hnb_tb_l2
  import hnb_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         sample_clk,
  input  logic         core_rst_n,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [1:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_bready,
  output logic         axi_bvalid,
  output logic [1:0]   axi_bid,
  output logic [1:0]   axi_bresp
);

  typedef struct {
    logic [31:0] addr;
    int          beats;
    int          done;
    logic [1:0]  id;
  } burst_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
    longint       edge_number;
  } beat_t;

  typedef struct {
    longint     due;
    logic [1:0] id;
    logic [1:0] resp;
  } response_t;

  burst_t bursts [$];                            // addresses accepted, data still due
  beat_t early [$];                              // beats accepted ahead of their burst's address
  response_t responses [$];
  int stream_beat = 0;                           // position of the next beat in its burst, counted on the W channel
  int address_wait = 0;                          // cycles that an address has waited for data with none offered
  bit address_wait_told = 1'b0;
  int early_beats = 0;                           // beats that came ahead of their address, over the run
  int outstanding = 0;
  int burst_count = 0;
  int stall_left = 0;
  int stall_wait = 0;
  int stall_which = 3;

  // held requests for the stability rules
  logic aw_held = 1'b0;
  logic [46:0] aw_held_value = '0;
  logic w_held = 1'b0;
  logic [288:0] w_held_value = '0;

  logic awready_next = 1'b0;
  logic wready_next = 1'b0;
  logic bvalid_next = 1'b0;
  logic [1:0] bid_next = 2'd0;
  logic [1:0] bresp_next = 2'd0;

  initial begin
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = 2'd0;
    axi_bresp = 2'd0;
  end

  // In the address-after-data mode awready follows the wvalid of the same cycle, which the block drives from a
  // flop and which is therefore settled here.
  always @(posedge core_clk) begin
    #(drive_delay());
    axi_awready = awready_next && (!aw_after_data || axi_wvalid || early.size() > 0);
    axi_wready = wready_next;
    axi_bvalid = bvalid_next;
    axi_bid = bid_next;
    axi_bresp = bresp_next;
  end

  function automatic int region_of(logic [31:0] addr);
    if (addr >= list_base && longint'(addr) < longint'(list_base) + LIST_BYTES)
      return 1;
    if (addr >= tail_base && longint'(addr) < longint'(tail_base) + TAIL_BYTES)
      return 2;
    if (addr >= pool_base && addr < pool_limit)
      return 3;
    return 0;
  endfunction

  // ADDRESS CHANNEL
  task automatic accept_address();
    burst_t burst;
    int region;
    int owner;
    int unsigned key;

    if (axi_awlen > 1)
      fail($sformatf("AXI burst at %h has awlen %0d", axi_awaddr, axi_awlen));
    if (axi_awsize != 3'd5)
      fail($sformatf("AXI burst at %h has awsize %0d", axi_awaddr, axi_awsize));
    if (axi_awburst != 2'd1)
      fail($sformatf("AXI burst at %h is not INCR", axi_awaddr));
    if (axi_awaddr[4:0] != 0)
      fail($sformatf("AXI burst address %h is not 32-byte aligned", axi_awaddr));
    if (axi_awlen == 1 && axi_awaddr[5] != 1'b0)
      fail($sformatf("two-beat burst at %h does not start at its block", axi_awaddr));
    if (!frame_open)
      fail($sformatf("AXI write to %h outside a frame", axi_awaddr));
    checks += 5;

    region = region_of(axi_awaddr);
    owner = -1;
    if (region == 0)
      fail($sformatf("AXI write to %h is outside the list, tail and pool regions", axi_awaddr));
    else if (region == 1)
      owner = tile_slice(int'((axi_awaddr - list_base) >> 6));
    else if (region == 2)
      owner = int'((axi_awaddr - tail_base) >> 10) / 8;
    if (owner >= 0 && owner != int'(axi_awid))
      fail($sformatf("AXI write to %h carries ID %0d, the address belongs to slice %0d", axi_awaddr, axi_awid, owner));
    checks++;

    outstanding++;
    if (outstanding > 32)
      fail($sformatf("%0d AXI bursts outstanding", outstanding));
    checks++;

    key = axi_awaddr >> 6;
    if (!l2_burst_frame.exists(key) || l2_burst_frame[key] != frame_number) begin
      l2_burst_frame[key] = frame_number;
      l2_block_bursts[key] = 0;
    end
    l2_block_bursts[key]++;

    burst.addr = axi_awaddr;
    burst.beats = int'(axi_awlen) + 1;
    burst.done = 0;
    burst.id = axi_awid;
    bursts.push_back(burst);

    // beats that came ahead of this address belong to it, in the order of the address channel
    while (early.size() > 0 && bursts.size() > 0)
      store_beat(early.pop_front());
  endtask

  // DATA CHANNEL
  // Writes one beat into the oldest burst whose data is still due, and queues its response once both its address
  // and its last beat are in.
  task automatic store_beat(input beat_t beat);
    burst_t burst;
    logic [31:0] beat_addr;
    int unsigned key;
    int unsigned block;
    logic [7:0] group;
    int entries;
    response_t response;

    burst = bursts[0];
    beat_addr = burst.addr + 32 * burst.done;
    checks++;
    if (beat.last != (burst.done == burst.beats - 1))
      fail($sformatf("AXI beat %0d of a %0d-beat burst at %h has wlast %0d (beat taken at edge %0d)", burst.done,
                     burst.beats, burst.addr, beat.last, beat.edge_number));

    entries = 0;
    for (int e = 0; e < 4; e++) begin
      group = beat.strobe[8*e +: 8];
      if (group == 8'hff) begin
        key = (beat_addr >> 3) + e;
        block = beat_addr >> 6;
        l2_data[key] = beat.data[64*e +: 64];
        l2_frame[key] = frame_number;
        if (!l2_block_frame.exists(block) || l2_block_frame[block] != frame_number) begin
          l2_block_frame[block] = frame_number;
          l2_block_ids[block] = '0;
        end
        l2_block_ids[block][burst.id] = 1'b1;
        entries++;
      end else if (group != 8'h00) begin
        fail($sformatf("AXI beat at %h strobes part of entry %0d (wstrb %h)", beat_addr, e, beat.strobe));
      end
    end
    checks++;
    w_entries += entries;
    w_beats_by_id[burst.id]++;

    burst.done++;
    if (burst.done == burst.beats) begin
      void'(bursts.pop_front());
      burst_count++;
      response.due = core_edge + $urandom_range(b_delay_max, b_delay_min);
      response.id = burst.id;
      response.resp = OKAY;
      if ((b_error_every > 0 && burst_count % b_error_every == 0) || b_error_count > 0) begin
        response.resp = SLVERR;
        error_responses++;
        if (b_error_count > 0)
          b_error_count--;
      end
      responses.push_back(response);
    end else begin
      bursts[0] = burst;
    end
  endtask

  // A burst counts as outstanding from its address or its first beat, whichever comes first.
  task automatic early_bursts_check();
    int waiting;
    waiting = 0;
    foreach (early[k])
      if (early[k].last || k == early.size() - 1)
        waiting++;
    checks++;
    if (outstanding + waiting > 32)
      fail($sformatf("%0d AXI bursts outstanding, %0d of them with data and no address yet", outstanding + waiting, waiting));
  endtask

  task automatic accept_data();
    beat_t beat;
    beat.data = axi_wdata;
    beat.strobe = axi_wstrb;
    beat.last = axi_wlast;
    beat.edge_number = core_edge;
    w_beats++;
    if (stream_beat == 0 && !axi_wlast)
      first_beat_edge = core_edge;
    stream_beat = axi_wlast ? 0 : stream_beat + 1;
    if (bursts.size() > 0)
      store_beat(beat);
    else begin
      early.push_back(beat);
      early_beats++;
      early_bursts_check();
    end
  endtask

  // SLAVE
  always @(posedge sample_clk) begin
    logic stalled;

    if (!core_rst_n) begin
      // L2 shares the block's reset, so it drops every burst in progress
      bursts.delete();
      early.delete();
      responses.delete();
      outstanding = 0;
      stream_beat = 0;
      address_wait = 0;
      aw_held = 1'b0;
      w_held = 1'b0;
      awready_next = 1'b0;
      wready_next = 1'b0;
      bvalid_next = 1'b0;
    end else begin
      if (axi_bvalid && axi_bready)
        outstanding--;

      // stability of requests that waited
      if (aw_held && core_checks_on(core_edge)) begin
        checks++;
        if (!axi_awvalid || {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} != aw_held_value)
          fail("AXI address changed or was withdrawn before awready");
      end
      if (w_held && core_checks_on(core_edge)) begin
        checks++;
        if (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_held_value)
          fail("AXI write data changed or was withdrawn before wready");
      end
      aw_held = axi_awvalid && !axi_awready;
      aw_held_value = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
      w_held = axi_wvalid && !axi_wready;
      w_held_value = {axi_wdata, axi_wstrb, axi_wlast};

      if (axi_wvalid && axi_wready)
        accept_data();
      if (axi_awvalid && axi_awready)
        accept_address();

      // data left over once the frame is closed has no address to go to
      if (!frame_open && early.size() > 0 && core_checks_on(core_edge) && !core_reset_pending(core_edge)) begin
        fail($sformatf("%0d AXI write beats were accepted that no burst address claimed", early.size()));
        early.delete();
      end

      // A master that holds its address until awready before it offers data never gets awready in this mode.
      if (aw_after_data && axi_awvalid && !axi_awready && !axi_wvalid && early.size() == 0)
        address_wait++;
      else
        address_wait = 0;
      if (address_wait == 1000 && !address_wait_told) begin
        fail($sformatf("axi_awvalid has waited 1,000 cycles at %h with axi_wvalid low, and this L2 takes no address before its data",
                       axi_awaddr));
        address_wait_told = 1'b1;
      end

      // write responses in order
      if (!axi_bvalid || axi_bready) begin
        if (responses.size() > 0 && responses[0].due <= core_edge) begin
          bvalid_next = 1'b1;
          bid_next = responses[0].id;
          bresp_next = responses[0].resp;
          void'(responses.pop_front());
        end else begin
          bvalid_next = 1'b0;
        end
      end

      // back-pressure
      if (stall_every > 0 && stall_left == 0) begin
        if (stall_wait <= 0)
          stall_wait = $urandom_range(3 * stall_every / 2, stall_every / 2 + 1);
        stall_wait--;
        if (stall_wait == 0) begin
          stall_left = stall_length;
          stall_which = stall_channels != 0 ? stall_channels : $urandom_range(3, 1);
        end
      end
      stalled = stall_left > 0;
      if (stalled)
        stall_left--;
      awready_next = !(stalled && stall_which[0]) && $urandom_range(99, 0) < aw_ready_pct;
      wready_next = !(stalled && stall_which[1]) && $urandom_range(99, 0) < w_ready_pct;
    end
  end

endmodule
