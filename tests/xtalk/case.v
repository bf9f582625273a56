module xtalk_case (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;

  wire clk_root;
  wire a_q;
  wire b_q;
  wire sum_n;
  wire sum;
  wire sum_far;
  wire out_q;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R a_reg (.D(a), .CLK(clk_root), .QN(a_q));
  DFFHQNx1_ASAP7_75t_R b_reg (.D(b), .CLK(clk_root), .QN(b_q));
  NAND2xp5_ASAP7_75t_R join_gate (.A(a_q), .B(b_q), .Y(sum_n));
  INVx1_ASAP7_75t_R invert (.A(sum_n), .Y(sum));
  BUFx2_ASAP7_75t_R drive (.A(sum), .Y(sum_far));
  DFFHQNx1_ASAP7_75t_R out_reg (.D(sum_far), .CLK(clk_root), .QN(out_q));
  BUFx2_ASAP7_75t_R out_buffer (.A(out_q), .Y(y));
endmodule
