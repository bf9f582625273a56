module xbar_inbound (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_en,

  input  logic [63:0] lane_data,
  input  logic [15:0] lane_hdr,
  input  logic [1:0]  lane_dest,
  input  logic        lane_valid,
  input  logic        lane_sop,
  input  logic        lane_eop,
  input  logic        lane_good,

  output logic        beat_valid,
  output logic        beat_start,
  output logic        beat_end,
  output logic        beat_good,
  output logic [3:0]  beat_index,
  output logic [63:0] beat_data,
  output logic [15:0] header,
  output logic [1:0]  target
);

  logic       data_clk;
  logic       header_clk;
  logic [3:0] beat_count;

  // flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
      beat_end <= 1'b0;
      beat_good <= 1'b0;
    end else begin
      beat_valid <= lane_valid;
      beat_start <= lane_sop;
      beat_end <= lane_eop;
      beat_good <= lane_good;
    end
  end

  // beat data
  xbar_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (lane_valid || !reset_n),
    .test_en  (test_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= lane_data;
  end

  // header and targets, held from the start beat to the end of the cell
  xbar_clock_gate u_header_gate (
    .clk      (clk),
    .enable   ((lane_valid && lane_sop) || !reset_n),
    .test_en  (test_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= lane_hdr;
    target <= lane_dest;
  end

  // beat index
  assign beat_index = beat_start ? 4'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= 4'd0;
    end else if (beat_valid) begin
      beat_count <= beat_index + 4'd1;
    end
  end

endmodule
