// Lane tile: one complex lane of the slot, hardened once and placed sixteen
// times. The spine's controls are registered at the pins in D, the register
// file is read in R, the product is formed in M1 and M2, the accumulators take
// the loop decision in A, and the value to be packed runs from A through N3 to
// the register file. Every bank is clocked through its own gate, so a stall
// freezes the tile and a reset clears the valid bits and the loop state.
module vpu_tile (
  input  logic        clk,
  input  logic        reset,
  input  logic        stall,
  input  logic        scan_en,
  // The chains are stitched in the layout, so the RTL leaves scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        dec_mul,
  input  logic [4:0]  dec_va,
  input  logic [4:0]  dec_vb,
  input  logic        dec_conj,
  input  logic        dec_neg,
  input  logic        dec_store,
  input  logic [4:0]  dec_vs,
  input  logic        dec_load,
  input  logic [4:0]  dec_vl,
  input  logic        dec_accld,
  input  logic        dec_pack,
  input  logic        dec_pack_acc,
  input  logic [4:0]  dec_vd,
  input  logic [31:0] ld_mant,
  input  logic [5:0]  acc_shift,
  input  logic [5:0]  opd_shift,
  input  logic        acc_keep,
  input  logic        opd_add,
  input  logic [6:0]  pk_shift,
  input  logic        pk_ovf,
  input  logic        pk_sym,
  output logic [23:0] loop_mask,
  output logic [39:0] pk_mask,
  output logic        pk_nz,
  output logic [31:0] st_mant,
  output logic        pk_sat,
  output logic        opd_zero,
  output logic [3:0]  scan_out
);

  assign scan_out = 4'd0;

  logic advance_enable;

  assign advance_enable = !stall | reset;

  // valid bits of every stage
  logic r_operand;
  logic r_load;
  logic r_store;
  logic r_pack;
  logic m1_operand;
  logic m1_pack;
  logic m2_operand;
  logic m2_pack;
  logic a_pack;
  logic n1_pack;
  logic n2_pack;
  logic n3_pack;
  logic valid_clk;

  vpu_clock_gate u_valid_gate (
    .clk      (clk),
    .enable   (advance_enable),
    .scan_en  (scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      r_operand <= 1'b0;
      r_load <= 1'b0;
      r_store <= 1'b0;
      r_pack <= 1'b0;
      m1_operand <= 1'b0;
      m1_pack <= 1'b0;
      m2_operand <= 1'b0;
      m2_pack <= 1'b0;
      a_pack <= 1'b0;
      n1_pack <= 1'b0;
      n2_pack <= 1'b0;
      n3_pack <= 1'b0;
    end else begin
      r_operand <= dec_mul | dec_accld;
      r_load <= dec_load;
      r_store <= dec_store;
      r_pack <= dec_pack;
      m1_operand <= r_operand;
      m1_pack <= r_pack;
      m2_operand <= m1_operand;
      m2_pack <= m1_pack;
      a_pack <= m2_pack;
      n1_pack <= a_pack;
      n2_pack <= n1_pack;
      n3_pack <= n2_pack;
    end
  end

  // D: controls and load mantissas at the pins
  // The pins carry no registered qualifier, so this bank opens in every
  // unstalled cycle.
  logic [4:0]  r_va;
  logic [4:0]  r_vb;
  logic        r_conj;
  logic        r_neg;
  logic        r_accld;
  logic [4:0]  r_vs;
  logic [4:0]  r_vl;
  logic        r_pack_acc;
  logic [4:0]  r_vd;
  logic [31:0] r_ld_mant;
  logic        pin_enable;
  logic        pin_clk;

  assign pin_enable = !stall;

  vpu_clock_gate u_pin_gate (
    .clk      (clk),
    .enable   (pin_enable),
    .scan_en  (scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    r_va <= dec_va;
    r_vb <= dec_vb;
    r_conj <= dec_conj;
    r_neg <= dec_neg;
    r_accld <= dec_accld;
    r_vs <= dec_vs;
    r_vl <= dec_vl;
    r_pack_acc <= dec_pack_acc;
    r_vd <= dec_vd;
    r_ld_mant <= ld_mant;
  end

  // Reset release of held writes. A cycle that is stalled holds the R-stage
  // load and the N3 result, whose exponents were written in the last
  // unstalled cycle. When a reset begins behind such a cycle, its first cycle
  // completes those mantissa writes, so every register holds one write
  // whole. This register runs on the free clock, since the held state is
  // exactly what a stall freezes.
  logic stalled_q;

  always_ff @(posedge clk) begin
    stalled_q <= stall & !reset;
  end

  // R: register file
  logic [31:0] va_data;
  logic [31:0] vb_data;
  logic [31:0] vs_data;
  logic [31:0] result_data;
  logic [4:0]  n3_vd;

  vpu_vrf u_vrf (
    .clk         (clk),
    .reset       (reset),
    .stall       (stall),
    .release_held(stalled_q),
    .scan_en     (scan_en),
    .va_index    (r_va),
    .vb_index    (r_vb),
    .vs_index    (r_vs),
    .va_data     (va_data),
    .vb_data     (vb_data),
    .vs_data     (vs_data),
    .load_write  (r_load),
    .load_index  (r_vl),
    .load_data   (r_ld_mant),
    .result_write(n3_pack),
    .result_index(n3_vd),
    .result_data (result_data)
  );

  // R to M1: multiplier operands
  // ACCLD runs the loaded vector through the multiplier as a times 1 + j0,
  // which gives each mantissa sign-extended in the product register. The
  // lane's product is zero exactly when one of its factors is zero, since
  // a complex product has no other zero and conjugation and negation keep
  // zero, so opd_zero tells the spine in M1 whether this lane adds nothing.
  logic [31:0] m1_a;
  logic [31:0] m1_b;
  logic        m1_conj;
  logic        m1_neg;
  logic        operand_enable;
  logic        operand_clk;

  assign operand_enable = r_operand & !stall;

  vpu_clock_gate u_operand_gate (
    .clk      (clk),
    .enable   (operand_enable),
    .scan_en  (scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    m1_a <= r_accld ? r_ld_mant : va_data;
    m1_b <= r_accld ? 32'd1 : vb_data;
    opd_zero <= r_accld ? (r_ld_mant == 32'd0) : ((va_data == 32'd0) | (vb_data == 32'd0));
    m1_conj <= r_conj & !r_accld;
    m1_neg <= r_neg & !r_accld;
  end

  // R to M1: store register
  logic store_enable;
  logic store_clk;

  assign store_enable = r_store & !stall;

  vpu_clock_gate u_store_gate (
    .clk      (clk),
    .enable   (store_enable),
    .scan_en  (scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    st_mant <= vs_data;
  end

  // M1 and M2: multiplier
  logic [32:0] product_re;
  logic [32:0] product_im;

  vpu_cmul u_cmul (
    .clk       (clk),
    .stall     (stall),
    .scan_en   (scan_en),
    .m1_valid  (m1_operand),
    .m2_valid  (m2_operand),
    .a         (m1_a),
    .b         (m1_b),
    .conj      (m1_conj),
    .neg       (m1_neg),
    .product_re(product_re),
    .product_im(product_im)
  );

  // pack controls from R to A
  logic       m1_pack_acc;
  logic [4:0] m1_vd;
  logic       m2_pack_acc;
  logic [4:0] m2_vd;
  logic       a_pack_acc;
  logic [4:0] a_vd;
  logic       m1_control_enable;
  logic       m2_control_enable;
  logic       a_control_enable;
  logic       m1_control_clk;
  logic       m2_control_clk;
  logic       a_control_clk;

  assign m1_control_enable = r_pack & !stall;
  assign m2_control_enable = m1_pack & !stall;
  assign a_control_enable = m2_pack & !stall;

  vpu_clock_gate u_m1_control_gate (
    .clk      (clk),
    .enable   (m1_control_enable),
    .scan_en  (scan_en),
    .gated_clk(m1_control_clk)
  );

  vpu_clock_gate u_m2_control_gate (
    .clk      (clk),
    .enable   (m2_control_enable),
    .scan_en  (scan_en),
    .gated_clk(m2_control_clk)
  );

  vpu_clock_gate u_a_control_gate (
    .clk      (clk),
    .enable   (a_control_enable),
    .scan_en  (scan_en),
    .gated_clk(a_control_clk)
  );

  always_ff @(posedge m1_control_clk) begin
    m1_pack_acc <= r_pack_acc;
    m1_vd <= r_vd;
  end

  always_ff @(posedge m2_control_clk) begin
    m2_pack_acc <= m1_pack_acc;
    m2_vd <= m1_vd;
  end

  always_ff @(posedge a_control_clk) begin
    a_pack_acc <= m2_pack_acc;
    a_vd <= m2_vd;
  end

  // loop decision, registered at the pins for the next A cycle
  logic [5:0] loop_acc_shift;
  logic [5:0] loop_opd_shift;
  logic       loop_acc_keep;
  logic       loop_opd_add;
  logic       loop_clk;

  vpu_clock_gate u_loop_gate (
    .clk      (clk),
    .enable   (advance_enable),
    .scan_en  (scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (reset) begin
      loop_acc_shift <= '0;
      loop_opd_shift <= '0;
      loop_acc_keep <= 1'b0;
      loop_opd_add <= 1'b0;
    end else begin
      loop_acc_shift <= acc_shift;
      loop_opd_shift <= opd_shift;
      loop_acc_keep <= acc_keep;
      loop_opd_add <= opd_add;
    end
  end

  // A: operand alignment
  logic [39:0] aligned_re;
  logic [39:0] aligned_im;
  logic        aligned_re_round;
  logic        aligned_im_round;

  vpu_align #(
    .WIDTH(33)
  ) u_align_re (
    .value   (product_re),
    .shift   (loop_opd_shift),
    .shifted (aligned_re),
    .round_up(aligned_re_round)
  );

  vpu_align #(
    .WIDTH(33)
  ) u_align_im (
    .value   (product_im),
    .shift   (loop_opd_shift),
    .shifted (aligned_im),
    .round_up(aligned_im_round)
  );

  // A: accumulators
  logic [39:0] acc_re;
  logic [39:0] acc_im;
  logic [23:0] acc_re_mask;
  logic [23:0] acc_im_mask;

  vpu_accum u_acc_re (
    .clk          (clk),
    .reset        (reset),
    .stall        (stall),
    .scan_en      (scan_en),
    .acc_shift    (loop_acc_shift),
    .acc_keep     (loop_acc_keep),
    .operand      (aligned_re & {40{loop_opd_add}}),
    .operand_round(aligned_re_round & loop_opd_add),
    .value        (acc_re),
    .width_mask   (acc_re_mask)
  );

  vpu_accum u_acc_im (
    .clk          (clk),
    .reset        (reset),
    .stall        (stall),
    .scan_en      (scan_en),
    .acc_shift    (loop_acc_shift),
    .acc_keep     (loop_acc_keep),
    .operand      (aligned_im & {40{loop_opd_add}}),
    .operand_round(aligned_im_round & loop_opd_add),
    .value        (acc_im),
    .width_mask   (acc_im_mask)
  );

  assign loop_mask = acc_re_mask | acc_im_mask;

  // A to N3: value to be packed
  // The accumulators are taken as they stand during A, before this cycle's
  // update.
  logic [39:0] n1_re;
  logic [39:0] n1_im;
  logic [4:0]  n1_vd;
  logic [39:0] n2_re;
  logic [39:0] n2_im;
  logic [4:0]  n2_vd;
  logic [39:0] n3_re;
  logic [39:0] n3_im;
  logic [6:0]  n3_shift;
  logic        n3_ovf;
  logic        n3_sym;
  logic        n1_enable;
  logic        n2_enable;
  logic        n3_enable;
  logic        n1_clk;
  logic        n2_clk;
  logic        n3_clk;

  assign n1_enable = a_pack & !stall;
  assign n2_enable = n1_pack & !stall;
  assign n3_enable = n2_pack & !stall;

  vpu_clock_gate u_n1_gate (
    .clk      (clk),
    .enable   (n1_enable),
    .scan_en  (scan_en),
    .gated_clk(n1_clk)
  );

  vpu_clock_gate u_n2_gate (
    .clk      (clk),
    .enable   (n2_enable),
    .scan_en  (scan_en),
    .gated_clk(n2_clk)
  );

  vpu_clock_gate u_n3_gate (
    .clk      (clk),
    .enable   (n3_enable),
    .scan_en  (scan_en),
    .gated_clk(n3_clk)
  );

  always_ff @(posedge n1_clk) begin
    n1_re <= a_pack_acc ? acc_re : 40'($signed(product_re));
    n1_im <= a_pack_acc ? acc_im : 40'($signed(product_im));
    n1_vd <= a_vd;
  end

  always_ff @(posedge n2_clk) begin
    n2_re <= n1_re;
    n2_im <= n1_im;
    n2_vd <= n1_vd;
  end

  always_ff @(posedge n3_clk) begin
    n3_re <= n2_re;
    n3_im <= n2_im;
    n3_vd <= n2_vd;
    n3_shift <= pk_shift;
    n3_ovf <= pk_ovf;
    n3_sym <= pk_sym;
  end

  // N1 mask and N3 packing
  vpu_pack u_pack (
    .clk      (clk),
    .reset    (reset),
    .stall    (stall),
    .scan_en  (scan_en),
    .early_re (n1_re),
    .early_im (n1_im),
    .pk_mask  (pk_mask),
    .pk_nz    (pk_nz),
    .valid    (n3_pack),
    .value_re (n3_re),
    .value_im (n3_im),
    .shift    (n3_shift),
    .overflow (n3_ovf),
    .symmetric(n3_sym),
    .result   (result_data),
    .pk_sat   (pk_sat)
  );

endmodule
