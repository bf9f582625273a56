module xbar_part #(
  parameter int SLOTS = xbar_pkg::SLOTS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [511:0] ib_data,
  input  logic [127:0] ib_hdr,
  input  logic [15:0]  ib_dest,
  input  logic [7:0]   ib_valid,
  input  logic [7:0]   ib_sop,
  input  logic [7:0]   ib_eop,
  input  logic [7:0]   ib_good,

  output logic [15:0]  xp_free,

  output logic [127:0] ob_data,
  output logic [31:0]  ob_hdr,
  output logic [1:0]   ob_valid,
  output logic [1:0]   ob_sop,
  output logic [1:0]   ob_eop,

  input  logic [1:0]   ob_credit,
  input  logic [9:0]   cfg_credit_limit
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
