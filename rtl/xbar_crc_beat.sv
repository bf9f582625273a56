module xbar_crc_beat (
  input  logic        first,
  input  logic [15:0] hdr,
  input  logic [15:0] state,
  input  logic [63:0] data,
  output logic [15:0] next
);

  // The update is linear, so each bit is built as one flat parity of the
  // bits that reach it. A serial form leaves a chain of about 80 gates.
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

  logic [15:0] data_term;
  logic [15:0] state_term;
  logic [15:0] header_term;

  for (genvar k = 0; k < 16; k++) begin : g_bit
    assign data_term[k] = ^(data & DATA_MASKS[64 * k +: 64]);
    assign state_term[k] = ^(state & STATE_MASKS[16 * k +: 16]);
    assign header_term[k] = HEADER_START[k] ^ (^(hdr & HEADER_MASKS[16 * k +: 16]));
  end

  assign next = data_term ^ (first ? header_term : state_term);

endmodule
