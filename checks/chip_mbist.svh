  // CLOCKS
  // lite_clk is core_clk divided by two and rises with the odd core edges. The bench changes its
  // inputs at the falling core edge and samples the slave a quarter period before each lite edge.
  localparam realtime PERIOD = 0.952;
  localparam int RESET_EDGES = 16;
  localparam longint BIST_LIMIT = 10000;
  localparam longint START_LIMIT = 64;
  localparam int LITE_TIMEOUT = 200;
  localparam int MACROS = 70;

  longint core_edge = 0;
  event lite_sample;

  initial forever begin
    #(PERIOD / 4.0);
    if (!lite_clock)
      -> lite_sample;
    #(PERIOD / 4.0);
    core_clock = 1'b1;
    lite_clock = ~lite_clock;
    core_edge++;
    #(PERIOD / 2.0);
    core_clock = 1'b0;
  end

  // REGISTERS
  localparam logic [11:0] R_CTRL = 12'h000;
  localparam logic [11:0] R_STATUS = 12'h004;
  localparam logic [11:0] R_MBIST_FAIL0 = 12'h040;
  localparam logic [11:0] R_MBIST_FAIL1 = 12'h044;
  localparam logic [11:0] R_MBIST_FAIL2 = 12'h048;
  localparam logic [11:0] R_MBIST_CYCLES = 12'h04c;
  localparam logic [31:0] MBIST_START = 32'h4;
  localparam logic [1:0] OKAY = 2'b00;

  // CHECKS
  string run_name = "clean";
  int checks = 0;
  int failed = 0;

  function automatic bit check(bit ok, string what);
    checks++;
    if (!ok) begin
      failed++;
      $display("FAIL %s: %s (core edge %0d)", run_name, what, core_edge);
    end
    return ok;
  endfunction

  // PIN MONITOR
  // The last core edge after which stat_busy and stat_mbist_done rose.
  longint busy_rise = -1;
  longint done_rise = -1;
  logic busy_before = 1'b0;
  logic done_before = 1'b0;

  always @(negedge core_clock) begin
    if (stat_busy === 1'b1 && busy_before !== 1'b1)
      busy_rise = core_edge;
    if (stat_mbist_done === 1'b1 && done_before !== 1'b1)
      done_rise = core_edge;
    busy_before = stat_busy;
    done_before = stat_mbist_done;
  end

  // AXI4-LITE MASTER
  // One transfer at a time. A handshake is taken at the lite edge after the sample that saw both
  // valid and ready, and the valid drops at the next falling core edge.
  task automatic lite_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                               output logic [1:0] resp, output logic [31:0] read_data);
    bit address_done;
    bit data_done;
    bit address_take;
    bit data_take;
    bit done;
    int waited;
    resp = 2'bxx;
    read_data = 'x;
    address_done = 1'b0;
    data_done = !write;
    done = 1'b0;
    @(negedge core_clock);
    if (write) begin
      lite_awaddr = addr;
      lite_awvalid = 1'b1;
      lite_wdata = data;
      lite_wstrb = '1;
      lite_wvalid = 1'b1;
    end else begin
      lite_araddr = addr;
      lite_arvalid = 1'b1;
    end
    lite_bready = 1'b1;
    lite_rready = 1'b1;

    for (waited = 0; !done && waited < LITE_TIMEOUT; waited++) begin
      @(lite_sample);
      if ($isunknown({lite_awready, lite_wready, lite_bvalid, lite_arready, lite_rvalid})) begin
        void'(check(1'b0, $sformatf("AXI4-Lite handshake unknown: awready %b wready %b bvalid %b arready %b rvalid %b",
                                    lite_awready, lite_wready, lite_bvalid, lite_arready, lite_rvalid)));
        break;
      end
      address_take = write ? lite_awvalid && lite_awready : lite_arvalid && lite_arready;
      data_take = write && lite_wvalid && lite_wready;
      if (write && lite_bvalid) begin
        void'(check(address_done && data_done, $sformatf("write response to %h before its address and data", addr)));
        resp = lite_bresp;
        read_data = '0;
        done = 1'b1;
      end
      if (!write && lite_rvalid) begin
        void'(check(address_done, $sformatf("read response from %h before its address", addr)));
        resp = lite_rresp;
        read_data = lite_rdata;
        done = 1'b1;
      end
      if (write ? lite_rvalid : lite_bvalid)
        void'(check(1'b0, $sformatf("%s response with no %s outstanding", write ? "read" : "write", write ? "read" : "write")));
      @(negedge core_clock);
      if (address_take) begin
        address_done = 1'b1;
        lite_awvalid = 1'b0;
        lite_arvalid = 1'b0;
      end
      if (data_take) begin
        data_done = 1'b1;
        lite_wvalid = 1'b0;
      end
    end
    if (!done)
      void'(check(1'b0, $sformatf("AXI4-Lite %s of %h got no response within %0d lite cycles", write ? "write" : "read",
                                  addr, LITE_TIMEOUT)));
    lite_awvalid = 1'b0;
    lite_wvalid = 1'b0;
    lite_arvalid = 1'b0;
    lite_bready = 1'b0;
    lite_rready = 1'b0;
  endtask

  task automatic reg_read(input logic [11:0] addr, input string name, output logic [31:0] value);
    logic [1:0] resp;
    lite_transfer(1'b0, addr, '0, resp, value);
    void'(check(resp === OKAY, $sformatf("read of %s answered %b", name, resp)));
    void'(check(!$isunknown(value), $sformatf("read of %s gave %h", name, value)));
  endtask

  task automatic reg_write(input logic [11:0] addr, input string name, input logic [31:0] value);
    logic [1:0] resp;
    logic [31:0] unused;
    lite_transfer(1'b1, addr, value, resp, unused);
    void'(check(resp === OKAY, $sformatf("write of %h to %s answered %b", value, name, resp)));
  endtask

  // BIST RUN
  // A run has started once STATUS shows BUSY and not MBIST_DONE. It then has BIST_LIMIT cycles,
  // counted from the first edge that saw stat_busy high, to show MBIST_DONE with BUSY low.
  task automatic bist_run(input string start_name, input logic [69:0] want, output logic [31:0] cycles);
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [31:0] fail2;
    longint first_edge;
    longint start_edge;
    longint pin_cycles;
    int polls;
    bit ok;
    int failed_before;

    failed_before = failed;
    first_edge = core_edge;
    cycles = 'x;
    do
      reg_read(R_STATUS, "STATUS", status);
    while (!(status[0] === 1'b1 && status[3] === 1'b0) && core_edge - first_edge < START_LIMIT);
    if (!check(status[0] === 1'b1 && status[3] === 1'b0,
               $sformatf("%s: no run started within %0d cycles, STATUS %h", start_name, START_LIMIT, status)))
      return;
    start_edge = busy_rise;

    polls = 0;
    do begin
      reg_read(R_STATUS, "STATUS", status);
      polls++;
    end while (!(status[3] === 1'b1 && status[0] === 1'b0) && core_edge - start_edge <= BIST_LIMIT);
    ok = check(status[3] === 1'b1 && status[0] === 1'b0,
               $sformatf("%s: STATUS %h, no MBIST_DONE within %0d cycles", start_name, status, BIST_LIMIT));
    pin_cycles = done_rise - start_edge;

    reg_read(R_MBIST_FAIL0, "MBIST_FAIL0", fail0);
    reg_read(R_MBIST_FAIL1, "MBIST_FAIL1", fail1);
    reg_read(R_MBIST_FAIL2, "MBIST_FAIL2", fail2);
    reg_read(R_MBIST_CYCLES, "MBIST_CYCLES", cycles);
    if (ok) begin
      void'(check(status[6:0] === (want != '0 ? 7'h18 : 7'h08),
                  $sformatf("%s: STATUS %h after the run, expected %h", start_name, status, want != '0 ? 7'h18 : 7'h08)));
      void'(check(stat_mbist_fail === (want != '0),
                  $sformatf("%s: stat_mbist_fail is %b", start_name, stat_mbist_fail)));
      void'(check({fail2, fail1, fail0} === {26'd0, want},
                  $sformatf("%s: MBIST_FAIL2..0 read %h %h %h, expected %h", start_name, fail2, fail1, fail0, want)));
      void'(check(cycles <= BIST_LIMIT, $sformatf("%s: MBIST_CYCLES is %0d, more than %0d", start_name, cycles, BIST_LIMIT)));
      void'(check(pin_cycles > 0 && pin_cycles <= BIST_LIMIT,
                  $sformatf("%s: stat_mbist_done rose %0d cycles after stat_busy", start_name, pin_cycles)));
    end
    $display("chip mbist: %s %s: MBIST_CYCLES %0d, stat_mbist_done %0d cycles after stat_busy, %0d polls, fail bits %h, STATUS %h: %s",
             run_name, start_name, cycles, pin_cycles, polls, {fail2[5:0], fail1, fail0}, status[6:0],
             failed == failed_before ? "pass" : "FAIL");
  endtask

  // BIST ACCESS TRACE
  // Every macro takes five writes and five reads of each address below its depth, the first
  // element's writes in address order, and the second element's first read 256 cycles after
  // the first write.
  task automatic check_access();
    int macros;
    int depth;
    realtime gap;
    macros = 0;
    foreach (hnb_fault_pkg::trace_depth[name]) begin
      macros++;
      depth = hnb_fault_pkg::trace_depth[name];
      if (hnb_fault_pkg::trace_order.exists(name))
        void'(check(1'b0, $sformatf("BIST at %s: %s", name, hnb_fault_pkg::trace_order[name])));
      if (!check(hnb_fault_pkg::trace_writes[name] == 5 * depth && hnb_fault_pkg::trace_reads[name] == 5 * depth,
                 $sformatf("BIST at %s: %0d writes and %0d reads, not %0d of each", name,
                           hnb_fault_pkg::trace_writes[name], hnb_fault_pkg::trace_reads[name], 5 * depth)))
        continue;
      gap = hnb_fault_pkg::trace_first_read[name] - hnb_fault_pkg::trace_first_write[name];
      void'(check(gap > 255.5 * PERIOD && gap < 256.5 * PERIOD,
                  $sformatf("BIST at %s: the first read came %0.1f cycles after the first write, not 256", name, gap / PERIOD)));
    end
    void'(check(macros == MACROS, $sformatf("%0d macros were accessed in the BIST run, not %0d", macros, MACROS)));
    $display("chip mbist: %s access: %0d macros traced", run_name, macros);
  endtask

  // PROCEDURE
  initial begin
    string fault_inst;
    string fault_macro;
    int fault_bit;
    int fault_value;
    int macro;
    bit complete;
    logic [69:0] want;
    logic [31:0] status;
    logic [31:0] first_cycles;
    logic [31:0] second_cycles;

    // A fault names its macro by number, or by all where its instance matches every macro.
    void'($value$plusargs("run=%s", run_name));
    fault_inst = "";
    want = '0;
    if ($value$plusargs("fault=%s", fault_inst)) begin
      complete = $value$plusargs("fault_bit=%d", fault_bit) && $value$plusargs("fault_value=%d", fault_value)
                 && $value$plusargs("fault_macro=%s", fault_macro);
      macro = fault_macro.atoi();
      if (complete && fault_macro == "all")
        want = '1;
      else if (complete && $sformatf("%0d", macro) == fault_macro && macro >= 0 && macro < MACROS)
        want[macro] = 1'b1;
      if (!check(want != '0, "a fault needs +fault_bit, +fault_value and +fault_macro, a macro number or all")) begin
        $error("chip mbist: %s: bad plusargs", run_name);
        $finish;
      end
      $display("chip mbist: %s: read data bit %0d of %s stuck at %0d, expected on %s", run_name,
               fault_bit, fault_inst, fault_value, fault_macro == "all" ? "every macro" : {"macro ", fault_macro});
    end

    // POWER-ON RESET
    mbist_mode = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    @(negedge core_clock);
    void'(check($isunknown({stat_busy, stat_mbist_done, stat_mbist_fail, lite_bvalid, lite_rvalid}),
                "no status or lite output is unknown after the first edge, so the run did not start from X"));
    wait (core_edge == RESET_EDGES);
    @(negedge core_clock);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (32)
      @(negedge core_clock);
    reg_read(R_STATUS, "STATUS", status);
    void'(check(status[6:0] === 7'h00, $sformatf("STATUS %h after reset", status)));

    // FAULT
    hnb_fault_pkg::fault_inst = fault_inst;
    hnb_fault_pkg::fault_bit = fault_bit;
    hnb_fault_pkg::fault_value = fault_value[0];
    hnb_fault_pkg::fault_on = fault_inst != "";

    // RUN STARTED BY THE MODE PIN
    hnb_fault_pkg::trace_clear();
    hnb_fault_pkg::trace_on = 1'b1;
    @(negedge core_clock);
    mbist_mode = 1'b1;
    bist_run("mode", want, first_cycles);
    hnb_fault_pkg::trace_on = 1'b0;
    check_access();

    // RUN STARTED BY CTRL.MBIST_START
    reg_write(R_CTRL, "CTRL", MBIST_START);
    bist_run("MBIST_START", want, second_cycles);
    void'(check(second_cycles === first_cycles,
                $sformatf("MBIST_CYCLES %0d in the second run, %0d in the first", second_cycles, first_cycles)));

    $display("chip mbist: %s: 2 BIST runs, %0d checks, %0d failed", run_name, checks, failed);
    if (failed != 0)
      $error("chip mbist: %s: %0d checks failed", run_name, failed);
    $finish;
  end
