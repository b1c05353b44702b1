// Behavioural model of the 256 x 32 single-port macro.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [31:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [31:0] mem [0:255];
  logic [31:0] read_word;
  string my_name;
  bit faulty = 1'b0;

  initial my_name = $sformatf("%m");

  // The name is matched only when the fault changes, since string work in every read slows the whole bench.
  always @(hnb_fault_pkg::fault_on or hnb_fault_pkg::fault_inst)
    faulty = hnb_fault_pkg::hit(my_name);

  always_comb begin
    read_word = mem[addr_in];
    if (faulty)
      read_word[hnb_fault_pkg::fault_bit] = hnb_fault_pkg::fault_value;
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= read_word;
    end
  end

  always @(posedge clk) begin
    if (hnb_fault_pkg::trace_on && ce_in)
      hnb_fault_pkg::trace_access(my_name, 256, we_in, int'(addr_in));
  end

endmodule
