// Shared-exponent logic of the spine: the exponent file, the product exponent,
// the exponent-loop decision and the packing decision. The loop state runs one
// cycle ahead of the accumulators. During cycle c-1 it holds e(c-1), and it
// decides the shifts that every tile registers at the end of c-1 and applies in
// A cycle c.
module vpu_exp
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_q,
  input  logic        stall,
  input  logic        scan_en,

  input  logic [4:0]  d_va,
  input  logic [4:0]  d_vb,
  input  logic [4:0]  d_vs,
  input  logic        d_load,
  input  logic [4:0]  d_vl,
  input  logic [7:0]  d_load_exp,
  output logic [8:0]  d_product_exp,
  output logic [7:0]  d_store_exp,

  input  logic        m1_operand,
  input  logic [8:0]  m1_px,
  input  logic [5:0]  threshold_next,
  input  logic        m2_operand,
  input  logic        m2_restart,
  input  logic [8:0]  m2_px,
  input  logic        m2_zero,
  input  logic [23:0] loop_mask,
  output logic [5:0]  acc_shift,
  output logic [5:0]  opd_shift,
  output logic        acc_keep,
  output logic        opd_add,
  output logic [11:0] loop_exp,
  output logic        loop_empty,

  input  logic        n1_pack,
  input  logic [11:0] n1_ev,
  input  logic        n2_pack,
  input  logic [4:0]  n2_vd,
  input  logic [39:0] pk_mask,
  input  logic        pk_nz,
  output logic [6:0]  pk_shift,
  output logic        pk_ovf,
  output logic        n2_overflow,
  output logic        n2_underflow
);

  // Count of a thermometer mask, built as one AND-OR level per bit to keep
  // it shallow. Bit j of the mask is set when the count exceeds j.
  function automatic logic [5:0] thermometer_count(input logic [39:0] mask);
    logic [5:0] count;
    count = 6'd0;
    for (int weight = 0; weight < 6; weight++) begin
      for (int low = 1 << weight; low <= 40; low += 2 << weight) begin
        if (low + (1 << weight) <= 40) begin
          count[weight] = count[weight] | (mask[low - 1] & !mask[low + (1 << weight) - 1]);
        end else begin
          count[weight] = count[weight] | mask[low - 1];
        end
      end
    end
    return count;
  endfunction

  logic write_live;

  assign write_live = rst_n & !reset_q;

  // Exponent file
  logic [7:0] result_exp;
  logic [7:0] entry_exp [VRF_ENTRIES];

  for (genvar entry = 0; entry < VRF_ENTRIES; entry++) begin : g_entry
    logic       load_hit;
    logic       result_hit;
    logic       entry_clk;
    logic [7:0] stored_exp;

    assign load_hit = d_load & (d_vl == 5'(entry));
    assign result_hit = n2_pack & (n2_vd == 5'(entry));

    vpu_clock_gate u_gate_entry (
      .clk      (clk),
      .enable   ((load_hit | result_hit) & write_live & !stall),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    // The load is six operations younger than the result it meets here, so it
    // wins.
    always_ff @(posedge entry_clk) begin
      stored_exp <= load_hit ? d_load_exp : result_exp;
    end

    assign entry_exp[entry] = stored_exp;
  end

  // D reads
  logic [7:0] a_exp;
  logic [7:0] b_exp;

  always_comb begin
    a_exp = 8'd0;
    b_exp = 8'd0;
    d_store_exp = 8'd0;
    for (int entry = 0; entry < VRF_ENTRIES; entry++) begin
      a_exp = a_exp | (entry_exp[entry] & {8{d_va == 5'(entry)}});
      b_exp = b_exp | (entry_exp[entry] & {8{d_vb == 5'(entry)}});
      d_store_exp = d_store_exp | (entry_exp[entry] & {8{d_vs == 5'(entry)}});
    end
  end

  assign d_product_exp = {a_exp[7], a_exp} + {b_exp[7], b_exp};

  // Loop state
  logic [11:0] e_q;
  logic        empty_q;
  logic [4:0]  last_shift_q;
  logic [4:0]  need_offset_q;
  logic        restart_q;
  logic [11:0] gap_q;
  logic [6:0]  lag_base_q;

  assign loop_exp = e_q;
  assign loop_empty = empty_q;

  // Compensation and operand alignment. This is the loop's tightest cycle,
  // so the mask meets no adder here. It is only shifted by amounts that were
  // registered a cycle early and then counted:
  //   need_offset_q  T(c) - 16 + sh(c-2) + sh(c-1), or 31 for two cycles
  //                  after a restart, so the count above it is comp(c)
  //   gap_q          px - e(c-1) for the A operation
  //   lag_base_q     need_offset_q + gap_q + 40, used while |gap_q| < 40
  // Bit j of the loop mask is set when W(c-3) - 16 exceeds j.
  logic [24:0] comp_mask;
  logic [4:0]  comp;

  assign comp_mask = {1'b0, loop_mask} >> need_offset_q;
  assign comp = 5'(thermometer_count({15'd0, comp_mask}));

  // Bit k of lag_window is bit k - 1 + gap + offset of the mask, so bit 0
  // tells whether comp reaches the gap and bits 40:1 hold comp - gap as far
  // as it comes from the mask.
  logic [65:0] lag_source;
  logic [40:0] lag_window;

  assign lag_source = {1'b0, loop_mask, 41'd0};
  assign lag_window = 41'(lag_source >> lag_base_q);

  // Gap terms, from registers only. A negative gap adds its size to the
  // operand shift, which gap_below holds as a thermometer.
  logic        gap_positive;
  logic        gap_high;
  logic [39:0] gap_below;
  logic [5:0]  gap_shift;
  logic [4:0]  gap_history;

  assign gap_positive = !gap_q[11] & (gap_q != 12'd0);
  assign gap_high = $signed(gap_q) >= 12'sd40;
  assign gap_shift = gap_high ? 6'(SHIFT_LIMIT) : gap_q[5:0];
  assign gap_history = (gap_q[10:5] != 6'd0) ? 5'd31 : gap_q[4:0];

  always_comb begin
    for (int k = 0; k < 40; k++) begin
      gap_below[k] = int'($signed(gap_q)) < -k;
    end
  end

  logic       operand_larger;
  logic [5:0] lag_shift;

  assign operand_larger = gap_high | (gap_positive & !lag_window[0]);
  assign lag_shift = thermometer_count(gap_below | lag_window[40:1]);

  // Decision for the A operation, now in M2
  logic accumulate;
  logic scale_live;
  logic drift_live;
  logic take_px;
  logic [4:0] comp_live;
  logic [4:0] shift_history;

  assign accumulate = m2_operand & !m2_restart & !m2_zero;
  assign scale_live = accumulate & !empty_q;
  assign drift_live = !m2_restart & !accumulate & !empty_q;
  assign take_px = m2_restart | (accumulate & (empty_q | operand_larger));
  assign comp_live = (scale_live | drift_live) ? comp : 5'd0;

  always_comb begin
    if (scale_live & operand_larger) begin
      acc_shift = gap_shift;
      shift_history = gap_history;
    end else begin
      acc_shift = {1'b0, comp_live};
      shift_history = comp_live;
    end
  end

  assign opd_shift = (scale_live & !operand_larger) ? lag_shift : 6'd0;
  assign acc_keep = !m2_restart & !empty_q;
  assign opd_add = m2_operand & !m2_zero;

  // Next loop state
  logic [11:0] m2_px_wide;
  logic [11:0] m1_px_wide;
  logic [11:0] e_next;
  logic        empty_next;
  logic [6:0]  offset_base;
  logic [6:0]  offset_sum;
  logic [4:0]  need_offset_next;
  logic [11:0] gap_from_px;
  logic [11:0] gap_from_e;
  logic [11:0] gap_next;
  logic [6:0]  lag_base_next;

  assign m2_px_wide = {{3{m2_px[8]}}, m2_px};
  assign m1_px_wide = {{3{m1_px[8]}}, m1_px};

  assign e_next = take_px ? m2_px_wide : e_q + {7'd0, comp_live};

  always_comb begin
    if (m2_restart) begin
      empty_next = !opd_add;
    end else if (accumulate) begin
      empty_next = 1'b0;
    end else begin
      empty_next = empty_q;
    end
  end

  assign offset_base = {1'b0, threshold_next} - 7'd16 + {2'b00, last_shift_q};
  assign offset_sum = offset_base + {2'b00, shift_history};
  assign need_offset_next = (m2_restart | restart_q | (offset_sum > 7'd31)) ? 5'd31 : offset_sum[4:0];

  assign gap_from_px = m1_px_wide - m2_px_wide;
  assign gap_from_e = m1_px_wide - e_q;
  assign gap_next = take_px ? gap_from_px : gap_from_e - {7'd0, comp_live};
  assign lag_base_next = {2'b00, need_offset_next} + gap_next[6:0] + 7'd40;

  logic loop_clk;
  logic gap_clk;

  vpu_clock_gate u_gate_loop (
    .clk      (clk),
    .enable   (reset_q | !stall),
    .scan_en  (scan_en),
    .gated_clk(loop_clk)
  );

  vpu_clock_gate u_gate_gap (
    .clk      (clk),
    .enable   (m1_operand & !stall),
    .scan_en  (scan_en),
    .gated_clk(gap_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (reset_q) begin
      e_q <= 12'd0;
      empty_q <= 1'b1;
      last_shift_q <= 5'd0;
      need_offset_q <= 5'd31;
      restart_q <= 1'b0;
    end else begin
      e_q <= e_next;
      empty_q <= empty_next;
      last_shift_q <= shift_history;
      need_offset_q <= need_offset_next;
      restart_q <= m2_restart;
    end
  end

  always_ff @(posedge gap_clk) begin
    gap_q <= gap_next;
    lag_base_q <= lag_base_next;
  end

  // Packing limits, prepared in N1 from the exponent of the packed value
  logic [12:0] ev_wide;
  logic [12:0] overflow_room;
  logic [12:0] underflow_room;
  logic [12:0] underflow_room_shift;
  logic [5:0]  overflow_above;
  logic [5:0]  underflow_below;
  logic [6:0]  underflow_shift;

  assign ev_wide = {n1_ev[11], n1_ev};
  assign overflow_room = 13'd143 - ev_wide;
  assign underflow_room = -13'sd112 - ev_wide;
  assign underflow_room_shift = -13'sd128 - ev_wide;

  always_comb begin
    if ($signed(overflow_room) < 13'sd0) begin
      overflow_above = 6'd0;
    end else if ($signed(overflow_room) > 13'sd41) begin
      overflow_above = 6'd41;
    end else begin
      overflow_above = overflow_room[5:0];
    end

    if ($signed(underflow_room) < 13'sd0) begin
      underflow_below = 6'd0;
    end else if ($signed(underflow_room) > 13'sd42) begin
      underflow_below = 6'd42;
    end else begin
      underflow_below = underflow_room[5:0];
    end

    if ($signed(underflow_room_shift) < -13'sd15) begin
      underflow_shift = -7'sd15;
    end else if ($signed(underflow_room_shift) > 13'sd40) begin
      underflow_shift = 7'd40;
    end else begin
      underflow_shift = underflow_room_shift[6:0];
    end
  end

  logic [7:0] n2_ev_low;
  logic [5:0] n2_overflow_above;
  logic [5:0] n2_underflow_below;
  logic [6:0] n2_underflow_shift;
  logic       pack_clk;

  vpu_clock_gate u_gate_pack (
    .clk      (clk),
    .enable   (n1_pack & !stall),
    .scan_en  (scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    n2_ev_low <= n1_ev[7:0] - 8'd16;
    n2_overflow_above <= overflow_above;
    n2_underflow_below <= underflow_below;
    n2_underflow_shift <= underflow_shift;
  end

  // N2: block width, shift and result exponent
  logic [5:0] width;
  logic       overflow;
  logic       underflow;

  assign width = thermometer_count(pk_mask) + 6'd1;
  assign overflow = pk_nz & (width > n2_overflow_above);
  assign underflow = pk_nz & (width < n2_underflow_below);

  always_comb begin
    if (!pk_nz) begin
      result_exp = 8'h80;
    end else if (overflow) begin
      result_exp = 8'h7f;
    end else if (underflow) begin
      result_exp = 8'h80;
    end else begin
      result_exp = n2_ev_low + {2'b00, width};
    end
  end

  assign pk_shift = underflow ? n2_underflow_shift : {1'b0, width} - 7'd16;
  assign pk_ovf = n2_pack & overflow;
  assign n2_overflow = n2_pack & overflow;
  assign n2_underflow = n2_pack & underflow;

endmodule
