module xbar_crc_beat (
  input  logic        first,
  input  logic [15:0] hdr,
  input  logic [15:0] state,
  input  logic [63:0] data,
  output logic [15:0] next
);

  // The update is linear, so each bit is built as a parity of the bits that
  // reach it. A serial form leaves a chain of about 80 gates.
  function automatic logic [16*64-1:0] data_masks();
    logic [16*64-1:0] masks;
    logic [15:0] column;
    masks = '0;
    for (int p = 0; p < 64; p++) begin
      column = xbar_pkg::crc16_bits64(16'h0000, 64'd1 << p);
      for (int k = 0; k < 16; k++) begin
        masks[64 * k + p] = column[k];
      end
    end
    return masks;
  endfunction

  function automatic logic [16*16-1:0] state_masks();
    logic [16*16-1:0] masks;
    logic [15:0] column;
    masks = '0;
    for (int p = 0; p < 16; p++) begin
      column = xbar_pkg::crc16_bits64(16'd1 << p, 64'd0);
      for (int k = 0; k < 16; k++) begin
        masks[16 * k + p] = column[k];
      end
    end
    return masks;
  endfunction

  function automatic logic [16*16-1:0] header_masks();
    logic [16*16-1:0] masks;
    logic [15:0] column;
    masks = '0;
    for (int p = 0; p < 16; p++) begin
      column = xbar_pkg::crc16_bits64(xbar_pkg::crc16_bits16(16'h0000, 16'd1 << p), 64'd0);
      for (int k = 0; k < 16; k++) begin
        masks[16 * k + p] = column[k];
      end
    end
    return masks;
  endfunction

  localparam logic [16*64-1:0] DATA_MASKS = data_masks();
  localparam logic [16*16-1:0] STATE_MASKS = state_masks();
  localparam logic [16*16-1:0] HEADER_MASKS = header_masks();
  localparam logic [15:0] HEADER_START = xbar_pkg::crc16_bits64(xbar_pkg::crc16_bits16(16'hffff, 16'h0000), 64'd0);

  // Each bit is summed from kept parities of single bytes. Synthesis regroups
  // and shares a wider parity freely, and the RTL equivalence check can't prove
  // a regrouped parity of much more than 16 inputs.
  logic [15:0] data_term;
  logic [15:0] state_term;
  logic [15:0] header_term;

  for (genvar k = 0; k < 16; k++) begin : g_bit
    (* keep *) logic [7:0] data_part;
    (* keep *) logic [1:0] state_part;
    (* keep *) logic [1:0] header_part;

    for (genvar b = 0; b < 8; b++) begin : g_data
      assign data_part[b] = ^(data[8 * b +: 8] & DATA_MASKS[64 * k + 8 * b +: 8]);
    end

    for (genvar b = 0; b < 2; b++) begin : g_word
      assign state_part[b] = ^(state[8 * b +: 8] & STATE_MASKS[16 * k + 8 * b +: 8]);
      assign header_part[b] = ^(hdr[8 * b +: 8] & HEADER_MASKS[16 * k + 8 * b +: 8]);
    end

    assign data_term[k] = ^data_part;
    assign state_term[k] = ^state_part;
    assign header_term[k] = HEADER_START[k] ^ (^header_part);
  end

  assign next = data_term ^ (first ? header_term : state_term);

endmodule
