// Behavioural model of the 128 x 64 register file, one read and one write port.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  logic [63:0] read_word;
  string my_name;
  bit faulty = 1'b0;

  initial my_name = $sformatf("%m");

  // The name is matched only when the fault changes, since string work in every read slows the whole bench.
  always @(hnb_fault_pkg::fault_on or hnb_fault_pkg::fault_inst)
    faulty = hnb_fault_pkg::hit(my_name);

  always_comb begin
    read_word = mem[raddr_in];
    if (faulty)
      read_word[hnb_fault_pkg::fault_bit] = hnb_fault_pkg::fault_value;
  end

  // A read of the address being written returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= read_word;
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge wclk) begin
    if (hnb_fault_pkg::trace_on && wen_in)
      hnb_fault_pkg::trace_access(my_name, 128, 1'b1, int'(waddr_in));
  end

  always @(posedge rclk) begin
    if (hnb_fault_pkg::trace_on && ren_in)
      hnb_fault_pkg::trace_access(my_name, 128, 1'b0, int'(raddr_in));
  end

endmodule
