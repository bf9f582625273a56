module xbar_egress_lane (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic [63:0] ob_data,
  input  logic [15:0] ob_hdr,
  input  logic        ob_valid,
  input  logic        ob_sop,
  input  logic        ob_eop,
  output logic        ob_credit,

  output logic [63:0] out_data,
  output logic [15:0] out_hdr,
  output logic [15:0] out_crc,
  output logic        out_valid,
  output logic        out_sop,
  output logic        out_eop,
  input  logic        out_credit
);

  logic beat_valid;

  assign beat_valid = rst_core_n & ob_valid;

  // regenerated crc
  logic [15:0] crc_state;
  logic [15:0] crc_next;

  xbar_crc_beat u_crc (
    .first(ob_sop),
    .hdr  (ob_hdr),
    .state(crc_state),
    .data (ob_data),
    .next (crc_next)
  );

  // output registers, gated while the lane is idle
  logic output_clk;

  xbar_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (beat_valid | out_valid | !rst_core_n),
    .test_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= beat_valid ? ob_data : 64'd0;
    out_hdr <= (beat_valid & ob_sop) ? ob_hdr : 16'd0;
    out_crc <= (beat_valid & ob_eop) ? crc_next : 16'd0;
    if (beat_valid) begin
      crc_state <= crc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      out_valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      ob_credit <= 1'b0;
    end else begin
      out_valid <= ob_valid;
      out_sop <= ob_valid & ob_sop;
      out_eop <= ob_valid & ob_eop;
      ob_credit <= out_credit;
    end
  end

endmodule
