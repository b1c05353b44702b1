// Patch input port: pin register, one-entry skid, registered ready and frame state.
module hnb_split_input
  import hnb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // PINS
  input  logic                     patch_valid,
  output logic                     patch_ready,
  input  logic [PATCH_FLAGS_LSB:0] patch_data,  // points, ID and end of frame
  input  logic                     epoch,       // registered configuration epoch

  // TO THE SPLIT LOOP
  output logic                     out_valid,
  output logic [PATCH_FLAGS_LSB:0] out_patch,
  input  logic                     out_ready,

  output logic                     active
);

  localparam int PATCH = PATCH_FLAGS_LSB + 1;

  logic             ready_q;
  logic             ready_seen_q;             // ready of the cycle the pin register sampled
  logic             valid_pin_q;
  logic [PATCH-1:0] pin_patch;
  logic             held_q;                   // pin register holds a patch from an earlier cycle
  logic             skid_full_q;
  logic [3:0]       skid_select_q;            // copies of skid_full_q for the multiplexer
  logic [PATCH-1:0] skid_patch;
  logic             epoch_seen_q;
  logic             in_frame_q;

  logic             arrived;
  logic             pin_full;
  logic             take_skid;
  logic             take_pin;
  logic             pin_to_skid;
  logic             held_next;
  logic             skid_full_next;
  logic             frame_start;
  logic             frame_end;
  logic             in_frame_next;
  logic             ready_next;

  // PIN REGISTERS
  // The patch register loads only while ready is high, so a patch that
  // arrived while the loop was not taking patches stays there until it moves on.
  logic pin_clk;
  hnb_cg u_cg_pin (.clk(clk), .enable(ready_q), .test_enable(scan_en), .gated_clk(pin_clk));
  always_ff @(posedge pin_clk) begin
    pin_patch <= patch_data;
  end

  always_ff @(posedge clk) begin
    valid_pin_q <= patch_valid;
  end

  // QUEUE
  assign arrived = valid_pin_q & ready_seen_q;
  assign pin_full = arrived | held_q;
  assign out_valid = skid_full_q | pin_full;

  // Four copies of the skid flag each select a quarter of the patch, so
  // that the loop's root multiplexer does not wait for a wide select net.
  for (genvar g = 0; g < 4; g++) begin : g_select
    localparam int LOW = g * PATCH / 4;
    localparam int HIGH = (g + 1) * PATCH / 4;
    assign out_patch[HIGH-1:LOW] = skid_select_q[g] ? skid_patch[HIGH-1:LOW] : pin_patch[HIGH-1:LOW];
  end
  assign take_skid = out_ready & skid_full_q;
  assign take_pin = out_ready & ~skid_full_q & pin_full;
  assign pin_to_skid = pin_full & ~take_pin & (~skid_full_q | take_skid);
  assign held_next = pin_full & ~take_pin & ~pin_to_skid;
  assign skid_full_next = (skid_full_q & ~take_skid) | pin_to_skid;

  logic skid_clk;
  hnb_cg u_cg_skid (.clk(clk), .enable(pin_to_skid), .test_enable(scan_en), .gated_clk(skid_clk));
  always_ff @(posedge skid_clk) begin
    skid_patch <= pin_patch;
  end

  // FRAME
  // Ready falls in the cycle after an end-of-frame patch is taken, so this
  // term looks at the pins directly instead of at the pin register.
  assign frame_start = epoch ^ epoch_seen_q;
  assign frame_end = patch_valid & ready_q & patch_data[PATCH_FLAGS_LSB];
  assign in_frame_next = frame_start | (in_frame_q & ~frame_end);

  // READY
  // Ready may rise only when the pin register can empty into the skid
  // register at the next edge, whatever the loop does.
  assign ready_next = in_frame_next & ~(skid_full_next & (ready_q | held_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      ready_seen_q <= 1'b0;
      held_q <= 1'b0;
      skid_full_q <= 1'b0;
      skid_select_q <= '0;
      epoch_seen_q <= epoch;
      in_frame_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      ready_seen_q <= ready_q;
      held_q <= held_next;
      skid_full_q <= skid_full_next;
      skid_select_q <= {4{skid_full_next}};
      epoch_seen_q <= epoch;
      in_frame_q <= in_frame_next;
    end
  end

  assign patch_ready = ready_q;
  assign active = pin_full | skid_full_q;

endmodule
