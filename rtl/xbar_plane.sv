module xbar_plane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,

  input  logic [511:0] in_data,
  input  logic [127:0] in_hdr,
  input  logic [127:0] in_crc,
  input  logic [7:0]   in_valid,
  input  logic [7:0]   in_sop,
  input  logic [7:0]   in_eop,
  output logic [63:0]  in_credit,
  output logic [7:0]   in_credit_drop,

  output logic [511:0] out_data,
  output logic [127:0] out_hdr,
  output logic [127:0] out_crc,
  output logic [7:0]   out_valid,
  output logic [7:0]   out_sop,
  output logic [7:0]   out_eop,
  input  logic [7:0]   out_credit,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

endmodule
