module slvt_lane (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u_second (.A(n1), .Y(y));
endmodule

module slvt_top (a, y);
  input [2:0] a;
  output [2:0] y;
  wire [2:0] n;
  slvt_lane \gen_lane[0].u_lane  (.a(a[0]), .y(n[0]));
  slvt_lane \gen_lane[1].u_lane  (.a(a[1]), .y(n[1]));
  slvt_lane \gen_lane[2].u_lane  (.a(a[2]), .y(n[2]));
  BUFx2_ASAP7_75t_L u_out0 (.A(n[0]), .Y(y[0]));
  BUFx2_ASAP7_75t_R u_out1 (.A(n[1]), .Y(y[1]));
  TAPCELL_ASAP7_75t_SL u_tap0 ();
  TAPCELL_ASAP7_75t_SL u_tap1 ();
  assign y[2] = n[2];
endmodule
