module xbar_loop_partner #(
  parameter int SOURCE = 0,
  parameter int TARGET = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        registered,
  input  logic        enable,
  output logic [63:0] data,
  output logic [15:0] header,
  output logic [15:0] crc,
  output logic        valid,
  output logic        sop,
  output logic        eop,
  input  logic [7:0]  credit,
  input  logic        credit_drop
);

  import xbar_loop_pkg::*;

  int count = 8;
  int sent = 0;
  int edges = 0;
  logic credit_held = 1'b0;

  task automatic idle();
    valid <= 1'b0;
    sop <= 1'b0;
    eop <= 1'b0;
    data <= '0;
    header <= '0;
    crc <= '0;
  endtask

  initial idle();

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count = 8;
      sent = 0;
      edges = 0;
      credit_held <= 1'b0;
      idle();
    end else begin
      int gained;
      edges++;

      if (credit_drop) fail($sformatf("in_credit_drop[%0d] after cell %0d", SOURCE, sent));
      for (int k = 0; k < 8; k++) begin
        if (k != TARGET && credit[k])
          fail($sformatf("in_credit[%0d] for crosspoint (%0d,%0d), which has no cell", 8 * SOURCE + k, SOURCE, k));
      end

      // a registered partner spends a credit one edge after the edge that sampled it
      credit_held <= credit[TARGET];
      gained = registered ? int'(credit_held) : int'(credit[TARGET]);
      count += gained;
      if (count > 8) fail($sformatf("crosspoint (%0d,%0d) holds %0d credits, above its 8 slots", SOURCE, TARGET, count));

      // the plane samples the first beat at the fourth edge after the reset
      if (enable && edges >= 3 && count > 0) begin
        count--;
        valid <= 1'b1;
        sop <= 1'b1;
        eop <= 1'b1;
        data <= data_of(sent);
        header <= header_of(sent, TARGET);
        crc <= crc_of(sent, TARGET);
        sent++;
      end else begin
        idle();
      end
    end
  end

endmodule
