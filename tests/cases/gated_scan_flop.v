// One clock gate driving the clock pin of one scan flip-flop, for flat timing's self-test
module gated_scan_flop (clk, scan_en, enable, d, si, q);
  input clk;
  input scan_en;
  input enable;
  input d;
  input si;
  output q;

  wire gated_clk;

  ICGx3_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R flop (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(si), .QN(q));
endmodule
