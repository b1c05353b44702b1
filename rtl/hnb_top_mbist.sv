// Memory BIST controller running March C- on every macro at once.
module hnb_top_mbist
  import hnb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic [MACROS-1:0] fail_in,        // sticky fail bits returned by the partitions

  output logic              bist_en,
  output logic              bist_we,
  output logic              bist_re,
  output logic [7:0]        bist_addr,
  output logic              bist_wdata,
  output logic              bist_clear,

  output logic              finish,
  output logic [MACROS-1:0] fail,
  output logic [31:0]       cycles
);

  localparam int SETTLE_CYCLES = 16;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    SETTLE
  } state_t;

  state_t     state;
  logic [2:0] element;                        // 0 to 5, March C- element
  logic [7:0] address;
  logic       second;                         // write half of a read-write element
  logic [4:0] settle_count;
  logic       two_ops;
  logic       down;
  logic       is_read;
  logic       data_bit;
  logic       step;
  logic       element_end;
  logic       next_down;

  // MARCH C- ELEMENTS
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign next_down = (element == 3'd2) | (element == 3'd3);
  assign is_read = (element == 3'd5) | (two_ops & ~second);
  assign data_bit = is_read ? ((element == 3'd2) | (element == 3'd4))
                            : ((element == 3'd1) | (element == 3'd3));
  assign step = ~two_ops | second;
  assign element_end = step & (address == (down ? 8'd0 : 8'd255));

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      settle_count <= '0;
      finish <= 1'b0;
    end else begin
      finish <= 1'b0;
      case (state)
        IDLE: begin
          if (start)
            state <= CLEAR;
        end
        CLEAR: begin
          state <= RUN;
          element <= '0;
          address <= '0;
          second <= 1'b0;
        end
        RUN: begin
          second <= two_ops & ~second;
          if (element_end) begin
            address <= next_down ? 8'd255 : 8'd0;
            if (element == 3'd5) begin
              state <= SETTLE;
              settle_count <= 5'(SETTLE_CYCLES - 1);
            end else begin
              element <= element + 3'd1;
            end
          end else if (step) begin
            address <= down ? address - 8'd1 : address + 8'd1;
          end
        end
        default: begin
          settle_count <= settle_count - 5'd1;
          if (settle_count == 5'd0) begin
            state <= IDLE;
            finish <= 1'b1;
          end
        end
      endcase
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= state != IDLE;
      bist_we <= (state == RUN) & ~is_read;
      bist_re <= (state == RUN) & is_read;
      bist_clear <= state == CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= address;
    bist_wdata <= data_bit;
  end

  // RESULTS
  hnb_top_creg #(.WIDTH(MACROS)) u_fail (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (finish),
    .d      (fail_in),
    .q      (fail)
  );

  hnb_top_creg #(.WIDTH(32)) u_cycles (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .load   (start | (state != IDLE)),
    .d      (start ? 32'd0 : cycles + 32'd1),
    .q      (cycles)
  );

endmodule
