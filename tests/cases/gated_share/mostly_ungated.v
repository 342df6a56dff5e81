// Bad input for the gated-share script: one gated flop of four (25%)
module mostly_ungated (core_clk, enable, d, q);
  input core_clk;
  input enable;
  input [3:0] d;
  output [3:0] q;
  wire gated_clock;
  wire [3:0] qn;

  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clock));
  DFFHQNx1_ASAP7_75t_R gated_flop (.CLK(gated_clock), .D(d[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_R free_flop_1 (.CLK(core_clk), .D(d[1]), .QN(qn[1]));
  DFFHQNx1_ASAP7_75t_R free_flop_2 (.CLK(core_clk), .D(d[2]), .QN(qn[2]));
  DFFHQNx1_ASAP7_75t_R free_flop_3 (.CLK(core_clk), .D(d[3]), .QN(qn[3]));
  assign q = qn;
endmodule
