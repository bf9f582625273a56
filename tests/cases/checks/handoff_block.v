module handoff_block (clk, rst_n, scan_en, in_data, out_data);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] in_data;
  output [1:0] out_data;
  DFFHQNx1_ASAP7_75t_R capture_0 (.CLK(clk), .D(in_data[0]), .QN(out_data[0]));
  DFFHQNx1_ASAP7_75t_R capture_1 (.CLK(clk), .D(in_data[1]), .QN(out_data[1]));
endmodule
