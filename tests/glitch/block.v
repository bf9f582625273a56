module glitch_block (clk, rst_async_n, scan_en, scan_in, d_in, en, q_out, scan_out);
  input clk;
  input rst_async_n;
  input scan_en;
  input scan_in;
  input d_in;
  input en;
  output q_out;
  output scan_out;

  wire clk_buf;
  wire gclk;
  wire en_buf;
  wire se_buf;
  wire d_buf;
  wire stage1_qn;
  wire stage2_qn;
  wire and_out;
  wire data_qn;
  wire tie_hi;
  wire spare_y;

  BUFx4_ASAP7_75t_R clk_root (.A(clk), .Y(clk_buf));
  BUFx2_ASAP7_75t_R en_input (.A(en), .Y(en_buf));
  BUFx2_ASAP7_75t_R se_input (.A(scan_en), .Y(se_buf));
  BUFx2_ASAP7_75t_R d_input (.A(d_in), .Y(d_buf));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk_buf), .ENA(en_buf), .SE(se_buf), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R sync_stage1 (.CLK(clk_buf), .D(rst_async_n), .SE(se_buf), .SI(scan_in), .QN(stage1_qn));
  SDFHx1_ASAP7_75t_R sync_stage2 (.CLK(clk_buf), .D(stage1_qn), .SE(se_buf), .SI(stage1_qn), .QN(stage2_qn));
  AND2x2_ASAP7_75t_R u_and (.A(d_buf), .B(stage2_qn), .Y(and_out));
  SDFHx1_ASAP7_75t_R data_reg (.CLK(gclk), .D(and_out), .SE(se_buf), .SI(stage2_qn), .QN(data_qn));
  INVx1_ASAP7_75t_R out_inv (.A(data_qn), .Y(q_out));
  BUFx2_ASAP7_75t_R scan_buf (.A(data_qn), .Y(scan_out));
  TIEHIx1_ASAP7_75t_R spare_tie (.H(tie_hi));
  NAND2x1_ASAP7_75t_R spare_nand (.A(tie_hi), .B(tie_hi), .Y(spare_y));
endmodule
