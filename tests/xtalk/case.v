module xtalk_case (clk, reg_clk, rst_n, a, b, c, late_d, mid_d, reg_d, quiet_d, y);
  input clk;
  input reg_clk;
  input rst_n;
  input a;
  input b;
  input c;
  input late_d;
  input mid_d;
  input reg_d;
  input quiet_d;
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
  DFFHQNx1_ASAP7_75t_R late_reg (.D(late_d), .CLK(clk_root), .QN());
  DFFHQNx1_ASAP7_75t_R mid_reg (.D(mid_d), .CLK(clk_root), .QN());
  DFFHQNx1_ASAP7_75t_R reg_side (.D(reg_d), .CLK(reg_clk), .QN());
  DFFHQNx1_ASAP7_75t_R reset_sync (.D(rst_n), .CLK(clk_root), .QN());
  DFFHQNx1_ASAP7_75t_R quiet_reg (.D(quiet_d), .CLK(clk_root), .QN());
endmodule
