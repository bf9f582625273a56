package xbar_pkg;

  // plane sizes
  localparam int PORTS = 8;
  localparam int BEATS = 8;
  localparam int SLOTS = 8;
  localparam int PARTS = 4;
  localparam int CAUSES = 7;

  // drop causes, as numbered in the register map
  localparam int DROP_CRC = 0;
  localparam int DROP_CREDIT = 1;
  localparam int DROP_MASK = 2;
  localparam int DROP_CUT = 3;
  localparam int DROP_LONG = 4;
  localparam int DROP_STRAY = 5;
  localparam int DROP_BUSY = 6;

  // crc-16/ccitt-false, most significant bit first
  function automatic logic [15:0] crc16_bits16(input logic [15:0] crc, input logic [15:0] bits);
    logic [15:0] value;
    value = crc;
    for (int k = 15; k >= 0; k--) begin
      if (value[15] ^ bits[k]) begin
        value = {value[14:0], 1'b0} ^ 16'h1021;
      end else begin
        value = {value[14:0], 1'b0};
      end
    end
    return value;
  endfunction

  function automatic logic [15:0] crc16_bits64(input logic [15:0] crc, input logic [63:0] bits);
    logic [15:0] value;
    value = crc;
    for (int k = 63; k >= 0; k--) begin
      if (value[15] ^ bits[k]) begin
        value = {value[14:0], 1'b0} ^ 16'h1021;
      end else begin
        value = {value[14:0], 1'b0};
      end
    end
    return value;
  endfunction

endpackage
