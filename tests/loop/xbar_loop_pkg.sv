package xbar_loop_pkg;

  int failures = 0;

  function automatic void fail(string text);
    $display("LOOP FAIL %0t ns: %s", $realtime, text);
    failures++;
  endfunction

  // crc-16/ccitt-false, most significant bit first
  function automatic logic [15:0] crc_bits(logic [15:0] crc, logic [63:0] bits, int width);
    for (int k = width - 1; k >= 0; k--) begin
      crc = (crc[15] ^ bits[k]) ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // cell n of the flow: one beat, unicast to the given output
  function automatic logic [15:0] header_of(int number, int target);
    return {1'b0, 12'(number), 3'(target)};
  endfunction

  function automatic logic [63:0] data_of(int number);
    return {32'(number), ~32'(number)} ^ 64'h5A3C_96E1_0F87_D24B;
  endfunction

  function automatic logic [15:0] crc_of(int number, int target);
    return crc_bits(crc_bits(16'hFFFF, 64'(header_of(number, target)), 16), data_of(number), 64);
  endfunction

endpackage
