// Bokhtar-VPU vector slot: the control spine and sixteen lane tiles.
module vpu_top
  import vpu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_valid,
  input  logic [63:0]  op_data,
  input  logic         stall,
  input  logic         flush,
  input  logic         ld_valid,
  input  logic [519:0] ld_data,
  output logic         st_valid,
  output logic [519:0] st_data,
  output logic [15:0]  status,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  logic                tile_reset;
  logic                dec_mul;
  logic [4:0]          dec_va;
  logic [4:0]          dec_vb;
  logic                dec_conj;
  logic                dec_neg;
  logic                dec_store;
  logic [4:0]          dec_vs;
  logic                dec_load;
  logic [4:0]          dec_vl;
  logic                dec_accld;
  logic                dec_pack;
  logic                dec_pack_acc;
  logic [4:0]          dec_vd;
  logic [LANES*32-1:0] ld_mant;
  logic [5:0]          acc_shift;
  logic [5:0]          opd_shift;
  logic                acc_keep;
  logic                opd_add;
  logic [6:0]          pk_shift;
  logic                pk_ovf;
  logic                pk_sym;
  logic [LANES*24-1:0] loop_mask_lanes;
  logic [LANES*40-1:0] pk_mask_lanes;
  logic [LANES-1:0]    pk_nz_lanes;
  logic [LANES*32-1:0] st_mant_lanes;
  logic [LANES-1:0]    pk_sat_lanes;
  logic [LANES-1:0]    opd_zero_lanes;

  vpu_spine u_spine (
    .clk            (clk),
    .rst_n          (rst_n),
    .stall          (stall),
    .flush          (flush),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_data        (op_data),
    .ld_valid       (ld_valid),
    .ld_data        (ld_data),
    .st_valid       (st_valid),
    .st_data        (st_data),
    .status         (status),
    .tile_reset     (tile_reset),
    .dec_mul        (dec_mul),
    .dec_va         (dec_va),
    .dec_vb         (dec_vb),
    .dec_conj       (dec_conj),
    .dec_neg        (dec_neg),
    .dec_store      (dec_store),
    .dec_vs         (dec_vs),
    .dec_load       (dec_load),
    .dec_vl         (dec_vl),
    .dec_accld      (dec_accld),
    .dec_pack       (dec_pack),
    .dec_pack_acc   (dec_pack_acc),
    .dec_vd         (dec_vd),
    .ld_mant        (ld_mant),
    .acc_shift      (acc_shift),
    .opd_shift      (opd_shift),
    .acc_keep       (acc_keep),
    .opd_add        (opd_add),
    .pk_shift       (pk_shift),
    .pk_ovf         (pk_ovf),
    .pk_sym         (pk_sym),
    .loop_mask_lanes(loop_mask_lanes),
    .pk_mask_lanes  (pk_mask_lanes),
    .pk_nz_lanes    (pk_nz_lanes),
    .st_mant_lanes  (st_mant_lanes),
    .pk_sat_lanes   (pk_sat_lanes),
    .opd_zero_lanes (opd_zero_lanes)
  );

  // Tile k takes its chains from scan_in[2k] and scan_in[2k+1], two chains on
  // each. The flow restitches every chain by location, and the tiles' scan
  // outputs are joined there too.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vpu_tile u_tile (
      .clk         (clk),
      .reset       (tile_reset),
      .stall       (stall),
      .scan_en     (scan_en),
      .scan_in     ({{2{scan_in[2*lane+1]}}, {2{scan_in[2*lane]}}}),
      .dec_mul     (dec_mul),
      .dec_va      (dec_va),
      .dec_vb      (dec_vb),
      .dec_conj    (dec_conj),
      .dec_neg     (dec_neg),
      .dec_store   (dec_store),
      .dec_vs      (dec_vs),
      .dec_load    (dec_load),
      .dec_vl      (dec_vl),
      .dec_accld   (dec_accld),
      .dec_pack    (dec_pack),
      .dec_pack_acc(dec_pack_acc),
      .dec_vd      (dec_vd),
      .ld_mant     (ld_mant[lane*32 +: 32]),
      .acc_shift   (acc_shift),
      .opd_shift   (opd_shift),
      .acc_keep    (acc_keep),
      .opd_add     (opd_add),
      .pk_shift    (pk_shift),
      .pk_ovf      (pk_ovf),
      .pk_sym      (pk_sym),
      .loop_mask   (loop_mask_lanes[lane*24 +: 24]),
      .pk_mask     (pk_mask_lanes[lane*40 +: 40]),
      .pk_nz       (pk_nz_lanes[lane]),
      .st_mant     (st_mant_lanes[lane*32 +: 32]),
      .pk_sat      (pk_sat_lanes[lane]),
      .opd_zero    (opd_zero_lanes[lane]),
      /* verilator lint_off PINCONNECTEMPTY */
      .scan_out    ()
      /* verilator lint_on PINCONNECTEMPTY */
    );
  end

  assign scan_out = 32'd0;

endmodule
