module xbar_drop_counters (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic [55:0] drop_event,
  input  logic [5:0]  read_index,
  output logic [15:0] read_count
);

  localparam int COUNTERS = xbar_pkg::PORTS * xbar_pkg::CAUSES;

  logic [15:0] count [COUNTERS];

  // saturating at 0xffff
  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (!rst_core_n) begin
        count[k] <= 16'd0;
      end else if (drop_event[k] & (count[k] != 16'hFFFF)) begin
        count[k] <= count[k] + 16'd1;
      end
    end
  end

  // read index is 8 * cause + input, event bit is 7 * input + cause
  always_comb begin
    read_count = 16'd0;
    for (int cause = 0; cause < xbar_pkg::CAUSES; cause++) begin
      for (int lane = 0; lane < xbar_pkg::PORTS; lane++) begin
        if (read_index == 6'(8 * cause + lane)) begin
          read_count = count[xbar_pkg::CAUSES * lane + cause];
        end
      end
    end
  end

endmodule
