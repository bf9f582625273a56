module xbar_rr_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant,
  output logic             granted
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:1] above_last;
  logic [WIDTH-1:0] masked_request;
  logic [LEVELS:0][WIDTH-1:0] masked_prefix;
  logic [LEVELS:0][WIDTH-1:0] plain_prefix;
  logic [WIDTH-1:0] masked_before;
  logic [WIDTH-1:0] plain_before;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic             masked_any;

  assign masked_request = request & {above_last, 1'b0};

  // prefix or, one level per power of two
  assign masked_prefix[0] = masked_request;
  assign plain_prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int SPAN = 1 << level;

    assign masked_prefix[level+1][SPAN-1:0] = masked_prefix[level][SPAN-1:0];
    assign plain_prefix[level+1][SPAN-1:0] = plain_prefix[level][SPAN-1:0];
    assign masked_prefix[level+1][WIDTH-1:SPAN] = masked_prefix[level][WIDTH-1:SPAN] | masked_prefix[level][WIDTH-1-SPAN:0];
    assign plain_prefix[level+1][WIDTH-1:SPAN] = plain_prefix[level][WIDTH-1:SPAN] | plain_prefix[level][WIDTH-1-SPAN:0];
  end

  assign masked_before = {masked_prefix[LEVELS][WIDTH-2:0], 1'b0};
  assign plain_before = {plain_prefix[LEVELS][WIDTH-2:0], 1'b0};
  assign masked_any = masked_prefix[LEVELS][WIDTH-1];

  // lowest request above the last grant, else lowest overall
  assign masked_grant = masked_request & ~masked_before;
  assign plain_grant = request & ~plain_before;
  assign grant = masked_any ? masked_grant : plain_grant;
  assign granted = plain_prefix[LEVELS][WIDTH-1];

  // the prefix of the winning search marks every position above the grant
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above_last <= '0;
    end else if (granted) begin
      above_last <= masked_any ? masked_before[WIDTH-1:1] : plain_before[WIDTH-1:1];
    end
  end

endmodule
