module aqm_slice (clk, d, q);
  input clk;
  input [10:0] d;
  output [10:0] q;

  DFFHQNx1_ASAP7_75t_R state_0 (.CLK(clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R state_1 (.CLK(clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R state_2 (.CLK(clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R state_3 (.CLK(clk), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R state_4 (.CLK(clk), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R state_5 (.CLK(clk), .D(d[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R state_6 (.CLK(clk), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R state_7 (.CLK(clk), .D(d[7]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R state_8 (.CLK(clk), .D(d[8]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R state_9 (.CLK(clk), .D(d[9]), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_R state_10 (.CLK(clk), .D(d[10]), .QN(q[10]));
endmodule
