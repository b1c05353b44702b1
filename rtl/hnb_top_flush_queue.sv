// Flush queue of one slice, with separate burst commit and beat pop pointers.
module hnb_top_flush_queue
  import hnb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // FROM THE FLUSH PORT
  input  logic                   in_valid,
  input  logic [BEAT_ADDR_W-1:0] in_addr,
  input  logic [BEAT_W-1:0]      in_data,
  input  logic [31:0]            in_strb,
  input  logic                   in_last,
  input  logic                   in_eof,

  // BURST COMMIT
  output logic                   head_ready,     // a whole burst or the marker waits
  output logic                   head_eof,
  output logic                   head_two,       // two-beat burst
  output logic [BEAT_ADDR_W-1:0] head_addr,
  input  logic                   commit,

  // BEAT POP
  output logic [BEAT_W-1:0]      beat_data,
  output logic [31:0]            beat_strb,
  input  logic                   pop,

  output logic                   flush_credit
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

  localparam int DEPTH = FLUSH_CREDITS;
  localparam int PTR_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int META_W = BEAT_ADDR_W + 2;
  localparam int LOAD_W = BEAT_W + 4;            // one strobe bit a 64-bit entry

  logic [META_W-1:0] meta [DEPTH];
  logic [LOAD_W-1:0] payload [DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   commit_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [COUNT_W-1:0] used;                     // written, not yet popped
  logic [COUNT_W-1:0] pending;                  // written, not yet committed
  logic               head_last;
  logic [COUNT_W-1:0] commit_size;
  logic [PTR_W-1:0]   write_next;
  logic [PTR_W-1:0]   commit_next;
  logic [PTR_W-1:0]   read_next;

  // STORAGE
  logic [3:0] in_mask;
  logic [3:0] beat_mask;

  for (genvar e = 0; e < 4; e++) begin : g_mask
    assign in_mask[e] = in_strb[8 * e];
    assign beat_strb[8 * e +: 8] = {8{beat_mask[e]}};
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    hnb_top_dreg #(.WIDTH(META_W + LOAD_W)) u_entry (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (in_valid && write_ptr == PTR_W'(i)),
      .d      ({in_addr, in_last, in_eof, in_data, in_mask}),
      .q      ({meta[i], payload[i]})
    );
  end

  // HEAD OF THE UNCOMMITTED PART
  assign {head_addr, head_last, head_eof} = meta[commit_ptr];
  assign head_two = ~head_last & ~head_eof;
  // The slice sends a burst's second beat in the cycle after its first, so a two-beat burst
  // commits once its second beat is at the input.
  assign head_ready = (pending != '0) & (~head_two | (pending >= COUNT_W'(2)) | in_valid);
  assign commit_size = commit ? (head_two ? COUNT_W'(2) : COUNT_W'(1)) : '0;

  assign {beat_data, beat_mask} = payload[read_ptr];

  // POINTERS
  // The depth need not be a power of two, so each pointer wraps at DEPTH.
  assign write_next = (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
  assign read_next = (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
  assign commit_next = ({1'b0, commit_ptr} + {1'b0, PTR_W'(commit_size)} >= (PTR_W + 1)'(DEPTH)) ?
                       PTR_W'({1'b0, commit_ptr} + {1'b0, PTR_W'(commit_size)} - (PTR_W + 1)'(DEPTH)) :
                       PTR_W'({1'b0, commit_ptr} + {1'b0, PTR_W'(commit_size)});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      commit_ptr <= '0;
      read_ptr <= '0;
      used <= '0;
      pending <= '0;
      flush_credit <= 1'b0;
    end else begin
      if (in_valid)
        write_ptr <= write_next;
      commit_ptr <= commit_next;
      if (pop)
        read_ptr <= read_next;
      used <= used + COUNT_W'(in_valid) - COUNT_W'(pop);
      pending <= pending + COUNT_W'(in_valid) - commit_size;
      flush_credit <= pop;
    end
  end

  // CHECKS
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) in_valid |-> (used < COUNT_W'(DEPTH)))
    else $error("flush queue overflow");
  a_commit_ready: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) commit |-> head_ready)
    else $error("flush queue committed an incomplete burst");
  a_second_beat_follows: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (pending == COUNT_W'(1) && head_two) |-> in_valid)
    else $error("flush queue waited for the second beat of a burst");
  a_pop_committed: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) pop |-> (used > pending))
    else $error("flush queue popped an uncommitted beat");

endmodule
