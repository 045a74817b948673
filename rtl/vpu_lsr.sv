// Leading-sign reduction across the lanes, placed at the centre of the spine.
// The tiles' masks are ORed as they arrive and registered once after the OR.
module vpu_lsr
  import vpu_pkg::*;
(
  input  logic                clk,
  input  logic                reset_q,
  input  logic                stall,
  input  logic                scan_en,
  input  logic                n1_pack,

  input  logic [LANES*24-1:0] loop_mask_lanes,
  input  logic [LANES*40-1:0] pk_mask_lanes,
  input  logic [LANES-1:0]    pk_nz_lanes,
  input  logic [LANES-1:0]    pk_sat_lanes,

  output logic [23:0]         loop_mask,
  output logic [39:0]         pk_mask,
  output logic                pk_nz,
  output logic                pk_sat_any
);

  logic [23:0] loop_mask_any;
  logic [39:0] pk_mask_any;

  always_comb begin
    loop_mask_any = 24'd0;
    pk_mask_any = 40'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      loop_mask_any = loop_mask_any | loop_mask_lanes[lane*24 +: 24];
      pk_mask_any = pk_mask_any | pk_mask_lanes[lane*40 +: 40];
    end
  end

  // The saturation flags are not registered here. Their register is the
  // status register, which takes them at the end of t+9.
  assign pk_sat_any = |pk_sat_lanes;

  // Loop mask, every unstalled cycle
  logic loop_clk;

  vpu_clock_gate u_gate_loop (
    .clk      (clk),
    .enable   (reset_q | !stall),
    .scan_en  (scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (reset_q) begin
      loop_mask <= 24'd0;
    end else begin
      loop_mask <= loop_mask_any;
    end
  end

  // Packing masks, behind an N1 pack
  logic pack_clk;

  vpu_clock_gate u_gate_pack (
    .clk      (clk),
    .enable   (n1_pack & !stall),
    .scan_en  (scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    pk_mask <= pk_mask_any;
    pk_nz <= |pk_nz_lanes;
  end

endmodule
