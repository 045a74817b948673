// Operation decoder and control pipeline of the spine. The I register takes the
// operation at the east pins, D decodes and checks it and broadcasts its
// controls to the tiles, and a short control word then follows the operation
// through R to t+9, where its flags merge into status. The registered reset
// made here is the one reset copy for the spine and every tile.
module vpu_decode
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        flush,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic [63:0] op_data,
  input  logic        ld_valid,

  output logic        reset_q,

  output logic        dec_mul,
  output logic [4:0]  dec_va,
  output logic [4:0]  dec_vb,
  output logic        dec_conj,
  output logic        dec_neg,
  output logic        dec_store,
  output logic [4:0]  dec_vs,
  output logic        dec_load,
  output logic [4:0]  dec_vl,
  output logic        dec_accld,
  output logic        dec_pack,
  output logic        dec_pack_acc,
  output logic [4:0]  dec_vd,

  input  logic [8:0]  d_product_exp,
  input  logic [7:0]  d_store_exp,
  input  logic [7:0]  d_load_exp,

  output logic        m1_store,
  output logic [7:0]  m1_store_exp,
  output logic        m1_cfg,
  output logic [5:0]  m1_threshold,
  output logic        m1_operand,
  output logic [8:0]  m1_px,
  input  logic        m1_opd_zero,

  output logic        m2_operand,
  output logic        m2_restart,
  output logic [8:0]  m2_px,
  output logic        m2_zero,

  output logic        n1_pack,
  output logic [11:0] n1_ev,

  output logic        n2_pack,
  output logic [4:0]  n2_vd,
  output logic        n2_cfg,
  output logic        n2_symmetric,
  input  logic        n2_overflow,
  input  logic        n2_underflow,

  input  logic [11:0] loop_exp,
  input  logic        loop_empty,
  input  logic        pk_sat_any,

  output logic [15:0] status
);

  localparam logic [4:0] LAST_ENTRY = 5'(VRF_ENTRIES - 1);

  // reset copy, never stalled
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  // I register
  logic       i_valid;
  logic       i_ld_valid;
  logic [3:0] i_opcode;
  logic [4:0] i_vd;
  logic [4:0] i_va;
  logic [4:0] i_vb;
  logic       i_conj;
  logic       i_neg;
  logic       i_restart;
  logic [5:0] i_threshold;
  logic       i_symmetric;
  logic       i_ld_en;
  logic [4:0] i_vl;
  logic       i_st_en;
  logic [4:0] i_vs;

  logic i_valid_clk;
  logic i_payload_clk;

  // The valid bit clears under reset even in a stall, so the rst_n pin is in
  // its enable next to stall.
  vpu_clock_gate u_gate_i_valid (
    .clk      (clk),
    .enable   (!rst_n | !stall),
    .scan_en  (scan_en),
    .gated_clk(i_valid_clk)
  );

  vpu_clock_gate u_gate_i_payload (
    .clk      (clk),
    .enable   (op_valid & !stall),
    .scan_en  (scan_en),
    .gated_clk(i_payload_clk)
  );

  always_ff @(posedge i_valid_clk) begin
    i_valid <= op_valid & rst_n & !flush;
    i_ld_valid <= ld_valid;
  end

  always_ff @(posedge i_payload_clk) begin
    i_opcode <= op_data[OPCODE_LSB +: 4];
    i_vd <= op_data[VD_LSB +: 5];
    i_va <= op_data[VA_LSB +: 5];
    i_vb <= op_data[VB_LSB +: 5];
    i_conj <= op_data[CONJ_BIT];
    i_neg <= op_data[NEG_BIT];
    i_restart <= op_data[RESTART_BIT];
    i_threshold <= op_data[THRESHOLD_LSB +: 6];
    i_symmetric <= op_data[SYMMETRIC_BIT];
    i_ld_en <= op_data[LD_EN_BIT];
    i_vl <= op_data[VL_LSB +: 5];
    i_st_en <= op_data[ST_EN_BIT];
    i_vs <= op_data[VS_LSB +: 5];
  end

  // D: opcode and register checks
  logic is_cmul;
  logic is_cmac;
  logic is_accld;
  logic is_accrd;
  logic is_accclr;
  logic is_cfg;
  logic is_undefined;
  logic vd_ok;
  logic va_ok;
  logic vb_ok;
  logic vl_ok;
  logic vs_ok;
  logic load_use;
  logic index_error;

  assign is_cmul = i_opcode == OP_CMUL;
  assign is_cmac = i_opcode == OP_CMAC;
  assign is_accld = i_opcode == OP_ACCLD;
  assign is_accrd = i_opcode == OP_ACCRD;
  assign is_accclr = i_opcode == OP_ACCCLR;
  assign is_cfg = i_opcode == OP_CFG;
  assign is_undefined = i_opcode > OP_CFG;

  assign vd_ok = i_vd <= LAST_ENTRY;
  assign va_ok = i_va <= LAST_ENTRY;
  assign vb_ok = i_vb <= LAST_ENTRY;
  assign vl_ok = i_vl <= LAST_ENTRY;
  assign vs_ok = i_vs <= LAST_ENTRY;

  assign load_use = i_ld_en | is_accld;

  assign index_error = (i_ld_en & !vl_ok)
                     | (i_st_en & !vs_ok)
                     | (is_cmul & !(vd_ok & va_ok & vb_ok))
                     | (is_cmac & !(va_ok & vb_ok & (vd_ok | !i_restart)))
                     | (is_accrd & !vd_ok);

  // D: parts that survive the checks
  logic d_cmul;
  logic d_cmac;
  logic d_accld;
  logic d_accrd;
  logic d_accclr;
  logic d_cfg;
  logic d_store;
  logic d_operand;
  logic d_restart;
  logic d_pack;
  logic d_pack_acc;
  logic d_error;
  logic [8:0] d_px;

  assign d_cmul = i_valid & is_cmul & vd_ok & va_ok & vb_ok;
  assign d_cmac = i_valid & is_cmac & va_ok & vb_ok & (vd_ok | !i_restart);
  assign d_accld = i_valid & is_accld & i_ld_valid;
  assign d_accrd = i_valid & is_accrd & vd_ok;
  assign d_accclr = i_valid & is_accclr;
  assign d_cfg = i_valid & is_cfg;
  assign d_store = i_valid & i_st_en & vs_ok;

  assign d_operand = d_cmac | d_accld;
  assign d_restart = d_accclr | ((d_accrd | d_accld | d_cmac) & i_restart);
  assign d_pack = d_cmul | d_accrd | (d_cmac & i_restart);
  assign d_pack_acc = d_accrd | (d_cmac & i_restart);

  assign d_error = i_valid & ((i_ld_valid & !load_use)
                            | (load_use & !i_ld_valid)
                            | is_undefined
                            | index_error);

  assign d_px = d_accld ? {d_load_exp[7], d_load_exp} : d_product_exp;

  // D broadcast to the tiles
  assign dec_mul = d_cmul | d_cmac;
  assign dec_va = i_va;
  assign dec_vb = i_vb;
  assign dec_conj = i_conj;
  assign dec_neg = i_neg;
  assign dec_store = d_store;
  assign dec_vs = i_vs;
  assign dec_load = i_valid & i_ld_en & i_ld_valid & vl_ok;
  assign dec_vl = i_vl;
  assign dec_accld = d_accld;
  assign dec_pack = d_pack;
  assign dec_pack_acc = d_pack_acc;
  assign dec_vd = i_vd;

  // CFG threshold, clamped to the specification's range
  logic [5:0] d_threshold;

  always_comb begin
    if (i_threshold < 6'(THRESHOLD_MIN)) begin
      d_threshold = 6'(THRESHOLD_MIN);
    end else if (i_threshold > 6'(THRESHOLD_MAX)) begin
      d_threshold = 6'(THRESHOLD_MAX);
    end else begin
      d_threshold = i_threshold;
    end
  end

  // Control pipeline R to t+9. These bits are the operation's valid bits, so
  // they advance in bubbles too and clear under reset.
  logic r_store;
  logic r_cfg;
  logic r_operand;
  logic r_restart;
  logic r_pack;
  logic r_pack_acc;
  logic r_error;
  logic m1_restart;
  logic m1_pack;
  logic m1_pack_acc;
  logic m1_error;
  logic m2_cfg;
  logic m2_pack;
  logic m2_pack_acc;
  logic m2_error;
  logic a_cfg;
  logic a_pack;
  logic a_error;
  logic n1_cfg;
  logic n1_error;
  logic n2_error;
  logic n3_cfg;
  logic n3_pack;
  logic n3_error;
  logic n3_overflow;
  logic n3_underflow;
  logic t9_cfg;
  logic t9_pack;
  logic t9_error;
  logic t9_overflow;
  logic t9_underflow;

  logic control_clk;

  vpu_clock_gate u_gate_control (
    .clk      (clk),
    .enable   (reset_q | !stall),
    .scan_en  (scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset_q) begin
      r_store <= 1'b0;
      r_cfg <= 1'b0;
      r_operand <= 1'b0;
      r_restart <= 1'b0;
      r_pack <= 1'b0;
      r_pack_acc <= 1'b0;
      r_error <= 1'b0;
      m1_store <= 1'b0;
      m1_cfg <= 1'b0;
      m1_operand <= 1'b0;
      m1_restart <= 1'b0;
      m1_pack <= 1'b0;
      m1_pack_acc <= 1'b0;
      m1_error <= 1'b0;
      m2_cfg <= 1'b0;
      m2_operand <= 1'b0;
      m2_restart <= 1'b0;
      m2_pack <= 1'b0;
      m2_pack_acc <= 1'b0;
      m2_error <= 1'b0;
      a_cfg <= 1'b0;
      a_pack <= 1'b0;
      a_error <= 1'b0;
      n1_cfg <= 1'b0;
      n1_pack <= 1'b0;
      n1_error <= 1'b0;
      n2_cfg <= 1'b0;
      n2_pack <= 1'b0;
      n2_error <= 1'b0;
      n3_cfg <= 1'b0;
      n3_pack <= 1'b0;
      n3_error <= 1'b0;
      n3_overflow <= 1'b0;
      n3_underflow <= 1'b0;
      t9_cfg <= 1'b0;
      t9_pack <= 1'b0;
      t9_error <= 1'b0;
      t9_overflow <= 1'b0;
      t9_underflow <= 1'b0;
    end else begin
      r_store <= d_store;
      r_cfg <= d_cfg;
      r_operand <= d_operand;
      r_restart <= d_restart;
      r_pack <= d_pack;
      r_pack_acc <= d_pack_acc;
      r_error <= d_error;
      m1_store <= r_store;
      m1_cfg <= r_cfg;
      m1_operand <= r_operand;
      m1_restart <= r_restart;
      m1_pack <= r_pack;
      m1_pack_acc <= r_pack_acc;
      m1_error <= r_error;
      m2_cfg <= m1_cfg;
      m2_operand <= m1_operand;
      m2_restart <= m1_restart;
      m2_pack <= m1_pack;
      m2_pack_acc <= m1_pack_acc;
      m2_error <= m1_error;
      a_cfg <= m2_cfg;
      a_pack <= m2_pack;
      a_error <= m2_error;
      n1_cfg <= a_cfg;
      n1_pack <= a_pack;
      n1_error <= a_error;
      n2_cfg <= n1_cfg;
      n2_pack <= n1_pack;
      n2_error <= n1_error;
      n3_cfg <= n2_cfg;
      n3_pack <= n2_pack;
      n3_error <= n2_error;
      n3_overflow <= n2_overflow;
      n3_underflow <= n2_underflow;
      t9_cfg <= n3_cfg;
      t9_pack <= n3_pack;
      t9_error <= n3_error;
      t9_overflow <= n3_overflow;
      t9_underflow <= n3_underflow;
    end
  end

  // Payload pipeline, loaded only behind a valid operation
  logic       d_live;
  logic       r_live;
  logic       m1_live;
  logic       m2_live;
  logic       a_live;

  assign d_live = d_store | d_cfg | d_operand | d_pack;
  assign r_live = r_store | r_cfg | r_operand | r_pack;
  assign m1_live = m1_cfg | m1_operand | m1_pack;
  assign m2_live = m2_cfg | m2_pack;
  assign a_live = a_cfg | a_pack;

  logic [7:0]  r_store_exp;
  logic [8:0]  r_px;
  logic [4:0]  r_vd;
  logic [5:0]  r_threshold;
  logic        r_symmetric;
  logic [4:0]  m1_vd;
  logic        m1_symmetric;
  logic [4:0]  m2_vd;
  logic        m2_symmetric;
  logic [4:0]  a_vd;
  logic [11:0] a_ev;
  logic        a_symmetric;
  logic [4:0]  n1_vd;
  logic        n1_symmetric;

  logic r_payload_clk;
  logic m1_payload_clk;
  logic m2_payload_clk;
  logic a_payload_clk;
  logic n1_payload_clk;
  logic n2_payload_clk;

  vpu_clock_gate u_gate_r_payload (
    .clk      (clk),
    .enable   (d_live & !stall),
    .scan_en  (scan_en),
    .gated_clk(r_payload_clk)
  );

  vpu_clock_gate u_gate_m1_payload (
    .clk      (clk),
    .enable   (r_live & !stall),
    .scan_en  (scan_en),
    .gated_clk(m1_payload_clk)
  );

  vpu_clock_gate u_gate_m2_payload (
    .clk      (clk),
    .enable   (m1_live & !stall),
    .scan_en  (scan_en),
    .gated_clk(m2_payload_clk)
  );

  vpu_clock_gate u_gate_a_payload (
    .clk      (clk),
    .enable   (m2_live & !stall),
    .scan_en  (scan_en),
    .gated_clk(a_payload_clk)
  );

  vpu_clock_gate u_gate_n1_payload (
    .clk      (clk),
    .enable   (a_live & !stall),
    .scan_en  (scan_en),
    .gated_clk(n1_payload_clk)
  );

  vpu_clock_gate u_gate_n2_payload (
    .clk      (clk),
    .enable   ((n1_cfg | n1_pack) & !stall),
    .scan_en  (scan_en),
    .gated_clk(n2_payload_clk)
  );

  always_ff @(posedge r_payload_clk) begin
    r_store_exp <= d_store_exp;
    r_px <= d_px;
    r_vd <= i_vd;
    r_threshold <= d_threshold;
    r_symmetric <= i_symmetric;
  end

  always_ff @(posedge m1_payload_clk) begin
    m1_store_exp <= r_store_exp;
    m1_px <= r_px;
    m1_vd <= r_vd;
    m1_threshold <= r_threshold;
    m1_symmetric <= r_symmetric;
  end

  always_ff @(posedge m2_payload_clk) begin
    m2_px <= m1_px;
    m2_zero <= m1_opd_zero;
    m2_vd <= m1_vd;
    m2_symmetric <= m1_symmetric;
  end

  // The packed value is the accumulators as they stand before this A cycle,
  // whose exponent the loop already holds during M2.
  always_ff @(posedge a_payload_clk) begin
    a_vd <= m2_vd;
    a_ev <= m2_pack_acc ? loop_exp : {{3{m2_px[8]}}, m2_px};
    a_symmetric <= m2_symmetric;
  end

  always_ff @(posedge n1_payload_clk) begin
    n1_vd <= a_vd;
    n1_ev <= a_ev;
    n1_symmetric <= a_symmetric;
  end

  always_ff @(posedge n2_payload_clk) begin
    n2_vd <= n1_vd;
    n2_symmetric <= n1_symmetric;
  end

  // Status. The flags of the t+9 operation merge after a CFG clear in the
  // same cycle, so a CFG's own error flag stays visible.
  logic       flag_saturation;
  logic       flag_overflow;
  logic       flag_underflow;
  logic       flag_error;
  logic [7:0] status_exp;
  logic [7:0] loop_exp_clamped;
  logic       sticky;

  assign sticky = !t9_cfg;

  always_comb begin
    if (loop_empty) begin
      loop_exp_clamped = 8'h80;
    end else if ($signed(loop_exp) > 12'sd127) begin
      loop_exp_clamped = 8'h7f;
    end else if ($signed(loop_exp) < -12'sd128) begin
      loop_exp_clamped = 8'h80;
    end else begin
      loop_exp_clamped = loop_exp[7:0];
    end
  end

  logic status_clk;

  vpu_clock_gate u_gate_status (
    .clk      (clk),
    .enable   (reset_q | !stall),
    .scan_en  (scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (reset_q) begin
      flag_saturation <= STATUS_RESET[STATUS_SAT_BIT];
      flag_overflow <= STATUS_RESET[STATUS_OVERFLOW_BIT];
      flag_underflow <= STATUS_RESET[STATUS_UNDERFLOW_BIT];
      flag_error <= STATUS_RESET[STATUS_ERROR_BIT];
      status_exp <= STATUS_RESET[7:0];
    end else begin
      flag_saturation <= (sticky & flag_saturation) | (t9_pack & pk_sat_any);
      flag_overflow <= (sticky & flag_overflow) | t9_overflow;
      flag_underflow <= (sticky & flag_underflow) | t9_underflow;
      flag_error <= (sticky & flag_error) | t9_error;
      status_exp <= loop_exp_clamped;
    end
  end

  always_comb begin
    status = 16'd0;
    status[7:0] = status_exp;
    status[STATUS_SAT_BIT] = flag_saturation;
    status[STATUS_OVERFLOW_BIT] = flag_overflow;
    status[STATUS_UNDERFLOW_BIT] = flag_underflow;
    status[STATUS_ERROR_BIT] = flag_error;
  end

endmodule
