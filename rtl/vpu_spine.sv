// Control spine: decoder, exponent logic, lane reduction, configuration and
// the west port column, joined here and facing the sixteen tiles.
module vpu_spine
  import vpu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                stall,
  input  logic                flush,
  input  logic                scan_en,
  input  logic                op_valid,
  input  logic [63:0]         op_data,
  input  logic                ld_valid,
  input  logic [519:0]        ld_data,
  output logic                st_valid,
  output logic [519:0]        st_data,
  output logic [15:0]         status,

  output logic                tile_reset,
  output logic                dec_mul,
  output logic [4:0]          dec_va,
  output logic [4:0]          dec_vb,
  output logic                dec_conj,
  output logic                dec_neg,
  output logic                dec_store,
  output logic [4:0]          dec_vs,
  output logic                dec_load,
  output logic [4:0]          dec_vl,
  output logic                dec_accld,
  output logic                dec_pack,
  output logic                dec_pack_acc,
  output logic [4:0]          dec_vd,
  output logic [LANES*32-1:0] ld_mant,
  output logic [5:0]          acc_shift,
  output logic [5:0]          opd_shift,
  output logic                acc_keep,
  output logic                opd_add,
  output logic [6:0]          pk_shift,
  output logic                pk_ovf,
  output logic                pk_sym,

  input  logic [LANES*24-1:0] loop_mask_lanes,
  input  logic [LANES*40-1:0] pk_mask_lanes,
  input  logic [LANES-1:0]    pk_nz_lanes,
  input  logic [LANES*32-1:0] st_mant_lanes,
  input  logic [LANES-1:0]    pk_sat_lanes,
  input  logic [LANES-1:0]    opd_zero_lanes
);

  logic        reset_q;
  logic [8:0]  d_product_exp;
  logic [7:0]  d_store_exp;
  logic [7:0]  d_load_exp;
  logic        m1_store;
  logic [7:0]  m1_store_exp;
  logic        m1_cfg;
  logic [5:0]  m1_threshold;
  logic        m1_operand;
  logic [8:0]  m1_px;
  logic        m2_operand;
  logic        m2_restart;
  logic [8:0]  m2_px;
  logic        m2_zero;
  logic        m1_opd_zero;
  logic        n1_pack;
  logic [11:0] n1_ev;
  logic        n2_pack;
  logic [4:0]  n2_vd;
  logic        n2_cfg;
  logic        n2_symmetric;
  logic        n2_overflow;
  logic        n2_underflow;
  logic [11:0] loop_exp;
  logic        loop_empty;
  logic [5:0]  threshold_next;
  logic [23:0] loop_mask;
  logic [39:0] pk_mask;
  logic        pk_nz;
  logic        pk_sat_any;

  assign tile_reset = reset_q;

  vpu_decode u_decode (
    .clk           (clk),
    .rst_n         (rst_n),
    .stall         (stall),
    .flush         (flush),
    .scan_en       (scan_en),
    .op_valid      (op_valid),
    .op_data       (op_data),
    .ld_valid      (ld_valid),
    .reset_q       (reset_q),
    .dec_mul       (dec_mul),
    .dec_va        (dec_va),
    .dec_vb        (dec_vb),
    .dec_conj      (dec_conj),
    .dec_neg       (dec_neg),
    .dec_store     (dec_store),
    .dec_vs        (dec_vs),
    .dec_load      (dec_load),
    .dec_vl        (dec_vl),
    .dec_accld     (dec_accld),
    .dec_pack      (dec_pack),
    .dec_pack_acc  (dec_pack_acc),
    .dec_vd        (dec_vd),
    .d_product_exp (d_product_exp),
    .d_store_exp   (d_store_exp),
    .d_load_exp    (d_load_exp),
    .m1_store      (m1_store),
    .m1_store_exp  (m1_store_exp),
    .m1_cfg        (m1_cfg),
    .m1_threshold  (m1_threshold),
    .m1_operand    (m1_operand),
    .m1_px         (m1_px),
    .m1_opd_zero   (m1_opd_zero),
    .m2_operand    (m2_operand),
    .m2_restart    (m2_restart),
    .m2_px         (m2_px),
    .m2_zero       (m2_zero),
    .n1_pack       (n1_pack),
    .n1_ev         (n1_ev),
    .n2_pack       (n2_pack),
    .n2_vd         (n2_vd),
    .n2_cfg        (n2_cfg),
    .n2_symmetric  (n2_symmetric),
    .n2_overflow   (n2_overflow),
    .n2_underflow  (n2_underflow),
    .loop_exp      (loop_exp),
    .loop_empty    (loop_empty),
    .pk_sat_any    (pk_sat_any),
    .status        (status)
  );

  vpu_exp u_exp (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_q       (reset_q),
    .stall         (stall),
    .scan_en       (scan_en),
    .d_va          (dec_va),
    .d_vb          (dec_vb),
    .d_vs          (dec_vs),
    .d_load        (dec_load),
    .d_vl          (dec_vl),
    .d_load_exp    (d_load_exp),
    .d_product_exp (d_product_exp),
    .d_store_exp   (d_store_exp),
    .m1_operand    (m1_operand),
    .m1_px         (m1_px),
    .threshold_next(threshold_next),
    .m2_operand    (m2_operand),
    .m2_restart    (m2_restart),
    .m2_px         (m2_px),
    .m2_zero       (m2_zero),
    .loop_mask     (loop_mask),
    .acc_shift     (acc_shift),
    .opd_shift     (opd_shift),
    .acc_keep      (acc_keep),
    .opd_add       (opd_add),
    .loop_exp      (loop_exp),
    .loop_empty    (loop_empty),
    .n1_pack       (n1_pack),
    .n1_ev         (n1_ev),
    .n2_pack       (n2_pack),
    .n2_vd         (n2_vd),
    .pk_mask       (pk_mask),
    .pk_nz         (pk_nz),
    .pk_shift      (pk_shift),
    .pk_ovf        (pk_ovf),
    .n2_overflow   (n2_overflow),
    .n2_underflow  (n2_underflow)
  );

  // An operand is zero when it is zero in every lane. Each tile registers its
  // own lane's answer at the end of R, and the decoder registers the AND of
  // all sixteen at the end of M1, so the A decision in M2 has it.
  assign m1_opd_zero = &opd_zero_lanes;

  vpu_lsr u_lsr (
    .clk            (clk),
    .reset_q        (reset_q),
    .stall          (stall),
    .scan_en        (scan_en),
    .n1_pack        (n1_pack),
    .loop_mask_lanes(loop_mask_lanes),
    .pk_mask_lanes  (pk_mask_lanes),
    .pk_nz_lanes    (pk_nz_lanes),
    .pk_sat_lanes   (pk_sat_lanes),
    .loop_mask      (loop_mask),
    .pk_mask        (pk_mask),
    .pk_nz          (pk_nz),
    .pk_sat_any     (pk_sat_any)
  );

  vpu_cfg u_cfg (
    .clk           (clk),
    .reset_q       (reset_q),
    .stall         (stall),
    .scan_en       (scan_en),
    .m1_cfg        (m1_cfg),
    .m1_threshold  (m1_threshold),
    .n2_cfg        (n2_cfg),
    .n2_symmetric  (n2_symmetric),
    .threshold_next(threshold_next),
    .symmetric     (pk_sym)
  );

  vpu_port u_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_q     (reset_q),
    .stall       (stall),
    .scan_en     (scan_en),
    .ld_valid    (ld_valid),
    .ld_data     (ld_data),
    .ld_mant     (ld_mant),
    .d_load_exp  (d_load_exp),
    .st_mant     (st_mant_lanes),
    .m1_store    (m1_store),
    .m1_store_exp(m1_store_exp),
    .st_valid    (st_valid),
    .st_data     (st_data)
  );

endmodule
