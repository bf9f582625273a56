module column_miter
  import xbar_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic [PORTS-1:0]       push,
  input  logic [PORTS-1:0][21:0] push_desc,
  input  logic [PORTS-1:0][63:0] read_data,
  input  logic                   credit,
  input  logic [4:0]             credit_limit,
  input  logic                   delay_valid,
  input  logic                   delay_sop,
  input  logic                   delay_eop,
  input  logic [15:0]            delay_hdr,
  input  logic [63:0]            selected_data
);

  logic        reference_valid;
  logic        reference_sop;
  logic        reference_eop;
  logic [15:0] reference_hdr;
  logic [63:0] reference_data;
  logic        mutant_valid;
  logic        mutant_sop;
  logic        mutant_eop;
  logic [15:0] mutant_hdr;
  logic [63:0] mutant_data;

  // The delay stage and read mux are cut by the proof script, so that the
  // outbound registers of both copies take the same free inputs.
  xbar_column_reference u_reference (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_en      (1'b0),
    .push         (push),
    .push_desc    (push_desc),
    .read_en      (),
    .read_addr    (),
    .read_data    (read_data),
    .release_valid(),
    .release_slot (),
    .credit       (credit),
    .credit_limit (credit_limit),
    .ob_data      (reference_data),
    .ob_hdr       (reference_hdr),
    .ob_valid     (reference_valid),
    .ob_sop       (reference_sop),
    .ob_eop       (reference_eop),
    .delay_valid  (delay_valid),
    .delay_sop    (delay_sop),
    .delay_eop    (delay_eop),
    .delay_hdr    (delay_hdr),
    .selected_data(selected_data)
  );

  xbar_column_mutant u_mutant (
    .clk          (clk),
    .reset_n      (reset_n),
    .test_en      (1'b0),
    .push         (push),
    .push_desc    (push_desc),
    .read_en      (),
    .read_addr    (),
    .read_data    (read_data),
    .release_valid(),
    .release_slot (),
    .credit       (credit),
    .credit_limit (credit_limit),
    .ob_data      (mutant_data),
    .ob_hdr       (mutant_hdr),
    .ob_valid     (mutant_valid),
    .ob_sop       (mutant_sop),
    .ob_eop       (mutant_eop),
    .delay_valid  (delay_valid),
    .delay_sop    (delay_sop),
    .delay_eop    (delay_eop),
    .delay_hdr    (delay_hdr),
    .selected_data(selected_data)
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // ob_valid, and the rest only while ob_valid is high
  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end else begin
      assert (mutant_valid == reference_valid);
      if (reference_valid) begin
        assert (mutant_sop == reference_sop);
        assert (mutant_eop == reference_eop);
        assert (mutant_hdr == reference_hdr);
        assert (mutant_data == reference_data);
      end
    end
  end

endmodule
