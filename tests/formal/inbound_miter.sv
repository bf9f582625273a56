module inbound_miter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [63:0] lane_data,
  input  logic [15:0] lane_hdr,
  input  logic [1:0]  lane_dest,
  input  logic        lane_valid,
  input  logic        lane_sop,
  input  logic        lane_eop,
  input  logic        lane_good
);

  logic [3:0]  reference_flags;
  logic [3:0]  reference_index;
  logic [63:0] reference_data;
  logic [15:0] reference_header;
  logic [1:0]  reference_target;
  logic [3:0]  reference_count;
  logic [3:0]  mutant_flags;
  logic [3:0]  mutant_index;
  logic [63:0] mutant_data;
  logic [15:0] mutant_header;
  logic [1:0]  mutant_target;
  logic [3:0]  mutant_count;

  // beat_count is brought out of both copies by the proof script, because the
  // induction step needs it equal and it is hidden behind beat_start
  xbar_inbound_reference u_reference (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_en   (1'b0),
    .lane_data (lane_data),
    .lane_hdr  (lane_hdr),
    .lane_dest (lane_dest),
    .lane_valid(lane_valid),
    .lane_sop  (lane_sop),
    .lane_eop  (lane_eop),
    .lane_good (lane_good),
    .beat_valid(reference_flags[0]),
    .beat_start(reference_flags[1]),
    .beat_end  (reference_flags[2]),
    .beat_good (reference_flags[3]),
    .beat_index(reference_index),
    .beat_data (reference_data),
    .header    (reference_header),
    .target    (reference_target),
    .beat_count(reference_count)
  );

  xbar_inbound_mutant u_mutant (
    .clk       (clk),
    .reset_n   (reset_n),
    .test_en   (1'b0),
    .lane_data (lane_data),
    .lane_hdr  (lane_hdr),
    .lane_dest (lane_dest),
    .lane_valid(lane_valid),
    .lane_sop  (lane_sop),
    .lane_eop  (lane_eop),
    .lane_good (lane_good),
    .beat_valid(mutant_flags[0]),
    .beat_start(mutant_flags[1]),
    .beat_end  (mutant_flags[2]),
    .beat_good (mutant_flags[3]),
    .beat_index(mutant_index),
    .beat_data (mutant_data),
    .header    (mutant_header),
    .target    (mutant_target),
    .beat_count(mutant_count)
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // outputs, beat data only while beat_valid is high
  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end else begin
      assert (mutant_flags == reference_flags);
      assert (mutant_index == reference_index);
      assert (mutant_header == reference_header);
      assert (mutant_target == reference_target);
      assert (mutant_count == reference_count);
      if (reference_flags[0]) begin
        assert (mutant_data == reference_data);
      end
    end
  end

endmodule
