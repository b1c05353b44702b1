// Input evaluator: bound and tile count of a whole patch, in two stages.
module hnb_split_eval
  import hnb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PATCH FROM THE INPUT QUEUE
  input  logic                  in_valid,
  input  logic [PATCH_FLAGS_LSB:0] in_patch,    // points, ID and end of frame
  output logic                  in_ready,

  // EVALUATED PATCH
  output logic                  out_valid,
  output logic [16*POINT_W-1:0] out_points,
  output logic [ID_W-1:0]       out_id,
  output logic                  out_eof,
  output logic [8*BOUND_W-1:0]  out_bound,
  output logic [13:0]           out_count,
  input  logic                  out_take,

  output logic                  active
);

  localparam int KEY = COORD_IN_W - 4 + 1;
  localparam int SKEY = KEY + 1;
  localparam int X_LEAST = 0;
  localparam int X_GREATEST = X_LEAST + KEY - 1;
  localparam int Y_LEAST = X_GREATEST + KEY;
  localparam int Y_GREATEST = Y_LEAST + KEY - 1;
  localparam int S_LEAST = Y_GREATEST + KEY;
  localparam int S_GREATEST = S_LEAST + 4 * (SKEY - 1);
  localparam int D_LEAST = S_GREATEST + 4 * SKEY;
  localparam int D_GREATEST = D_LEAST + 4 * (SKEY - 1);
  localparam int PARTIAL = D_GREATEST + 4 * SKEY;
  localparam int PATCH = PATCH_FLAGS_LSB + 1;

  logic               first_valid;
  logic [PATCH-1:0]   first_patch;
  logic [PARTIAL-1:0] first_partial;
  logic               second_valid;
  logic [PATCH-1:0]   second_patch;
  logic               second_ready;
  logic               first_load;
  logic               second_load;

  // HANDSHAKE
  assign second_ready = ~second_valid | out_take;
  assign in_ready = ~first_valid | second_ready;
  assign first_load = in_valid & in_ready;
  assign second_load = first_valid & second_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (in_ready)
        first_valid <= in_valid;
      if (second_ready)
        second_valid <= first_valid;
    end
  end

  assign active = first_valid | second_valid;

  // EXTREMES OVER THE CONTROL POINTS
  logic [PARTIAL-1:0] partial;

  hnb_split_reduce #(.COORD(COORD_IN_W), .FRAC(4)) u_reduce (
    .points    (in_patch[16*POINT_W-1:0]),
    .x_least   (partial[X_LEAST +: KEY-1]),
    .x_greatest(partial[X_GREATEST +: KEY]),
    .y_least   (partial[Y_LEAST +: KEY-1]),
    .y_greatest(partial[Y_GREATEST +: KEY]),
    .s_least   (partial[S_LEAST +: 4*(SKEY-1)]),
    .s_greatest(partial[S_GREATEST +: 4*SKEY]),
    .d_least   (partial[D_LEAST +: 4*(SKEY-1)]),
    .d_greatest(partial[D_GREATEST +: 4*SKEY])
  );

  // FIRST STAGE
  logic first_clk;
  hnb_cg u_cg_first (.clk(clk), .enable(first_load), .test_enable(scan_en), .gated_clk(first_clk));
  always_ff @(posedge first_clk) begin
    first_patch <= in_patch;
    first_partial <= partial;
  end

  // BOUND AND TILE COUNT
  logic [8*BOUND_W-1:0] bound;
  logic [13:0] count;

  hnb_split_bound #(.KEY(KEY)) u_bound (
    .x_least   (first_partial[X_LEAST +: KEY-1]),
    .x_greatest(first_partial[X_GREATEST +: KEY]),
    .y_least   (first_partial[Y_LEAST +: KEY-1]),
    .y_greatest(first_partial[Y_GREATEST +: KEY]),
    .s_least   (first_partial[S_LEAST +: 4*(SKEY-1)]),
    .s_greatest(first_partial[S_GREATEST +: 4*SKEY]),
    .d_least   (first_partial[D_LEAST +: 4*(SKEY-1)]),
    .d_greatest(first_partial[D_GREATEST +: 4*SKEY]),
    .bound     (bound),
    .count     (count)
  );

  // SECOND STAGE
  logic second_clk;
  hnb_cg u_cg_second (.clk(clk), .enable(second_load), .test_enable(scan_en), .gated_clk(second_clk));
  always_ff @(posedge second_clk) begin
    second_patch <= first_patch;
    out_bound <= bound;
    out_count <= count;
  end

  assign out_valid = second_valid;
  assign out_points = second_patch[16*POINT_W-1:0];
  assign out_id = second_patch[PATCH_ID_LSB +: ID_W];
  assign out_eof = second_patch[PATCH_FLAGS_LSB];

endmodule
