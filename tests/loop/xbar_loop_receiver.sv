module xbar_loop_receiver #(
  parameter int TARGET = 0,
  parameter int LIMIT = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        registered,
  input  logic [63:0] data,
  input  logic [15:0] header,
  input  logic [15:0] crc,
  input  logic        valid,
  input  logic        sop,
  input  logic        eop,
  output logic        credit
);

  import xbar_loop_pkg::*;

  int received = 0;
  int outstanding = 0;
  logic last_held = 1'b0;

  initial credit = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received = 0;
      outstanding = 0;
      last_held <= 1'b0;
      credit <= 1'b0;
    end else begin
      logic last;
      logic launch;

      // cells arrive in order, one beat each
      last = valid && eop;
      if (valid) begin
        if (!sop || !eop)
          fail($sformatf("output %0d: beat of cell %0d with sop %b and eop %b", TARGET, received, sop, eop));
        if (header != header_of(received, TARGET) || data != data_of(received) || crc != crc_of(received, TARGET))
          fail($sformatf("output %0d: cell with header %04h, data %016h, crc %04h, expected cell %0d (%04h, %016h, %04h)",
                         TARGET, header, data, crc, received, header_of(received, TARGET), data_of(received),
                         crc_of(received, TARGET)));
        received++;
        outstanding++;
        if (outstanding > LIMIT)
          fail($sformatf("output %0d: %0d cells held against a credit limit of %0d", TARGET, outstanding, LIMIT));
      end

      // a registered receiver launches the credit one edge after the edge that took the last beat
      last_held <= last;
      launch = registered ? last_held : last;
      credit <= launch;
      if (launch) outstanding--;
    end
  end

endmodule
