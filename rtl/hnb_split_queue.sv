// Descriptor queue in front of the buffer's write port: two pushes and one pop a cycle.
module hnb_split_queue #(
  parameter int WIDTH = 181,
  parameter int DEPTH = 8,
  localparam int PW = $clog2(DEPTH),
  localparam int CW = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_first,
  input  logic [WIDTH-1:0] data_first,
  input  logic             push_second,      // only with push_first
  input  logic [WIDTH-1:0] data_second,
  output logic [CW-1:0]    space,            // entries free after this cycle's pop

  output logic             head_valid,       // popped in every cycle that it is high
  output logic [WIDTH-1:0] head_data
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    read_ptr;
  logic [CW-1:0]    count;
  logic [PW-1:0]    write_ptr_second;
  logic [CW-1:0]    pushes;

  assign head_valid = (count != '0);
  assign head_data = entry[read_ptr];
  assign space = CW'(DEPTH) - count + CW'(head_valid);
  assign write_ptr_second = step(write_ptr, 1'b1);
  assign pushes = CW'(push_first) + CW'(push_second);

  // Pointers wrap at the depth, which need not be a power of two.
  function automatic logic [PW-1:0] step(input logic [PW-1:0] pointer, input logic by);
    logic [PW:0] next;
    next = {1'b0, pointer} + (PW+1)'(by);
    return (next >= (PW+1)'(DEPTH)) ? PW'(next - (PW+1)'(DEPTH)) : PW'(next);
  endfunction

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load_first;
    logic load_second;
    logic entry_clk;
    logic [WIDTH-1:0] entry_q;

    assign load_first = push_first & (write_ptr == PW'(i));
    assign load_second = push_second & (write_ptr_second == PW'(i));

    hnb_cg u_cg_entry (.clk(clk), .enable(load_first | load_second), .test_enable(scan_en), .gated_clk(entry_clk));
    always_ff @(posedge entry_clk) begin
      entry_q <= load_first ? data_first : data_second;
    end

    assign entry[i] = entry_q;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= push_second ? step(write_ptr_second, 1'b1) : step(write_ptr, push_first);
      read_ptr <= step(read_ptr, head_valid);
      count <= count + pushes - CW'(head_valid);
    end
  end

endmodule
