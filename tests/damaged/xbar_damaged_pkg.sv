// crc of the cell format and the contents of each cell
package xbar_damaged_pkg;

  // crc-16/ccitt-false: polynomial 0x1021, bits taken most significant first, no reflection
  function automatic logic [15:0] crc_step(logic [15:0] crc, logic [63:0] bits, int width);
    for (int k = width - 1; k >= 0; k--) begin
      crc = (crc[15] ^ bits[k]) ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // beat b of cell number c
  function automatic logic [63:0] data_of(int number, int beat);
    return {16'(number), 8'(beat), 8'hA5, ~16'(number), 8'(beat) ^ 8'h3C, 8'h5A} ^ 64'h0F1E_2D3C_4B5A_6978;
  endfunction

  // CRC over a header and the first beats of a cell, initial value 0xFFFF, no final inversion
  function automatic logic [15:0] crc_of(logic [15:0] header, int number, int beats);
    logic [15:0] crc;
    crc = crc_step(16'hFFFF, 64'(header), 16);
    for (int b = 0; b < beats; b++) crc = crc_step(crc, data_of(number, b), 64);
    return crc;
  endfunction

  // a unicast header with the cell number in the bits that are carried unchanged
  function automatic logic [15:0] unicast_header(int number, int target);
    return {1'b0, 12'(number), 3'(target)};
  endfunction

endpackage
