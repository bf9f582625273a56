module window_block (clk, reg_clk, scan_en, d_in, rst_n, q_in, q_decay, q_async, q_nowin, q_far, q_rst);
  input clk;
  input reg_clk;
  input scan_en;
  input d_in;
  input rst_n;
  output q_in;
  output q_decay;
  output q_async;
  output q_nowin;
  output q_far;
  output q_rst;

  wire clk_buf;
  wire reg_buf;
  wire v_in;
  wire v_decay;
  wire v_async;
  wire v_nowin;
  wire v_far;
  wire far_mid;
  wire far_end;
  wire v_rst;
  wire v_byrst;
  wire tie_hi;

  BUFx4_ASAP7_75t_R clk_root (.A(clk), .Y(clk_buf));
  BUFx4_ASAP7_75t_R reg_root (.A(reg_clk), .Y(reg_buf));

  // victims, each into a register of clk
  HB1xp67_ASAP7_75t_R in_drive (.A(d_in), .Y(v_in));
  DFFHQNx1_ASAP7_75t_R in_reg (.CLK(clk_buf), .D(v_in), .QN());
  HB1xp67_ASAP7_75t_R decay_drive (.A(d_in), .Y(v_decay));
  DFFHQNx1_ASAP7_75t_R decay_reg (.CLK(clk_buf), .D(v_decay), .QN());
  HB1xp67_ASAP7_75t_R async_drive (.A(d_in), .Y(v_async));
  DFFHQNx1_ASAP7_75t_R async_reg (.CLK(clk_buf), .D(v_async), .QN());
  HB1xp67_ASAP7_75t_R nowin_drive (.A(d_in), .Y(v_nowin));
  DFFHQNx1_ASAP7_75t_R nowin_reg (.CLK(clk_buf), .D(v_nowin), .QN());
  HB1xp67_ASAP7_75t_R byrst_drive (.A(d_in), .Y(v_byrst));
  DFFHQNx1_ASAP7_75t_R byrst_reg (.CLK(clk_buf), .D(v_byrst), .QN());

  // a victim two buffers ahead of its register
  HB1xp67_ASAP7_75t_R far_drive (.A(d_in), .Y(v_far));
  BUFx2_ASAP7_75t_R far_first (.A(v_far), .Y(far_mid));
  BUFx2_ASAP7_75t_R far_second (.A(far_mid), .Y(far_end));
  DFFHQNx1_ASAP7_75t_R far_reg (.CLK(clk_buf), .D(far_end), .QN());

  // a reset net, a victim and an aggressor
  TIEHIx1_ASAP7_75t_R set_tie (.H(tie_hi));
  BUFx4_ASAP7_75t_R rst_drive (.A(rst_n), .Y(v_rst));
  DFFASRHQNx1_ASAP7_75t_R rst_reg (.CLK(clk_buf), .D(d_in), .RESETN(v_rst), .SETN(tie_hi), .QN());

  // aggressors, each from a register to an output
  SDFHx1_ASAP7_75t_R in_source (.CLK(clk_buf), .D(d_in), .SE(scan_en), .SI(d_in), .QN(q_in));
  DFFHQNx3_ASAP7_75t_R decay_source (.CLK(clk_buf), .D(d_in), .QN(q_decay));
  DFFHQNx3_ASAP7_75t_R async_source (.CLK(reg_buf), .D(d_in), .QN(q_async));
  DFFHQNx3_ASAP7_75t_R nowin_source (.CLK(clk_buf), .D(d_in), .QN(q_nowin));
  DFFHQNx3_ASAP7_75t_R far_source (.CLK(clk_buf), .D(d_in), .QN(q_far));
  DFFHQNx3_ASAP7_75t_R rst_source (.CLK(clk_buf), .D(d_in), .QN(q_rst));
endmodule
