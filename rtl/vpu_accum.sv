// One 40-bit accumulator of the lane (real or imaginary part) and its side of
// the exponent loop. In every unstalled cycle the register is shifted right by
// the spine's rescale amount with rounding, or dropped on a restart, and the
// aligned operand is added. Both rounding increments enter one carry-save add
// ahead of the single 40-bit carry-propagate add. The width mask of the
// register goes back to the spine, so it is kept to an XOR and an OR prefix.
module vpu_accum (
  input  logic        clk,
  input  logic        reset,
  input  logic        stall,
  input  logic        scan_en,
  input  logic [5:0]  acc_shift,
  input  logic        acc_keep,
  input  logic [39:0] operand,
  input  logic        operand_round,
  output logic [39:0] value,
  output logic [23:0] width_mask
);

  // rescale
  logic [39:0] kept;
  logic [39:0] scaled;
  logic        scaled_round;

  assign kept = value & {40{acc_keep}};

  vpu_align #(
    .WIDTH(40)
  ) u_rescale (
    .value   (kept),
    .shift   (acc_shift),
    .shifted (scaled),
    .round_up(scaled_round)
  );

  // carry-save add of both terms and both increments
  logic [39:0] partial_sum;
  logic [39:0] partial_carry;
  logic [38:0] majority;

  assign partial_sum = scaled ^ operand ^ {39'd0, scaled_round};
  assign majority = (scaled[38:0] & operand[38:0]) | (scaled[38:0] & {38'd0, scaled_round}) | (operand[38:0] & {38'd0, scaled_round});
  assign partial_carry = {majority, operand_round};

  // 40-bit Kogge-Stone add
  logic [39:0] generate_term [7];
  logic [39:0] propagate_term [7];
  logic [39:0] total;

  assign generate_term[0] = partial_sum & partial_carry;
  assign propagate_term[0] = partial_sum ^ partial_carry;

  for (genvar level = 0; level < 6; level++) begin : g_carry
    localparam int SPAN = 1 << level;

    assign generate_term[level+1] = generate_term[level] | (propagate_term[level] & {generate_term[level][39-SPAN:0], SPAN'(0)});
    assign propagate_term[level+1] = propagate_term[level] & {propagate_term[level][39-SPAN:0], {SPAN{1'b1}}};
  end

  assign total = propagate_term[0] ^ {generate_term[6][38:0], 1'b0};

  // accumulator register
  logic acc_enable;
  logic acc_clk;

  assign acc_enable = !stall | reset;

  vpu_clock_gate u_acc_gate (
    .clk      (clk),
    .enable   (acc_enable),
    .scan_en  (scan_en),
    .gated_clk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    if (reset) begin
      value <= '0;
    end else begin
      value <= total;
    end
  end

  // width mask, bits 38 to 15
  // Bit j is set when some bit from j to 38 differs from the sign. The spine
  // needs the mask after a long wire in the same cycle, so the suffix OR is a
  // log-depth prefix network, and its levels are kept through synthesis.
  // Without the keep, ABC (which reads no output delays) folds them into a
  // chain about twice as slow.
  (* keep *) logic [39:0] differs [7];

  assign differs[0] = {1'b0, value[38:0] ^ {39{value[39]}}};

  for (genvar level = 0; level < 6; level++) begin : g_prefix
    localparam int SPAN = 1 << level;

    assign differs[level+1] = differs[level] | {SPAN'(0), differs[level][39:SPAN]};
  end

  assign width_mask = differs[6][38:15];

endmodule
