module xbar_credit_return (
  input  logic       clk,
  input  logic       rst_core_n,
  input  logic       hold_credits,

  input  logic [7:0] slot_free,
  input  logic [7:0] cut_return,
  input  logic [7:0] end_return,
  input  logic [7:0] credit_deduct,
  input  logic [7:0] credit_restore,

  output logic [7:0] credit,
  output logic [7:0] credit_available
);

  localparam int SLOTS = xbar_pkg::SLOTS;

  logic [3:0] pending [8];
  logic [3:0] copy [8];
  logic [7:0] send;

  for (genvar j = 0; j < 8; j++) begin : g_point
    // The pulse is registered straight from slot_free to keep the grant to
    // grant loop at 8 cycles. Only credits that meet another wait.
    assign send[j] = !hold_credits & ((pending[j] != 4'd0) | slot_free[j] | cut_return[j] | end_return[j]);

    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        pending[j] <= 4'd0;
      end else begin
        pending[j] <= pending[j] + 4'(slot_free[j]) + 4'(cut_return[j]) + 4'(end_return[j]) - 4'(send[j]);
      end
    end

    // partner count copy
    always_ff @(posedge clk) begin
      if (!rst_core_n) begin
        copy[j] <= 4'(SLOTS);
      end else begin
        copy[j] <= copy[j] + 4'(credit[j]) + 4'(credit_restore[j]) - 4'(credit_deduct[j]);
      end
    end

    // A drop's restore reaches the copy one edge after the lane presents it.
    // A start beat judged in that cycle counts it, since the partner may hold
    // that credit: a header damaged on the line takes a credit of the output
    // that it names, which the partner never spent.
    assign credit_available[j] = (copy[j] != 4'd0) | credit_restore[j];
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      credit <= 8'd0;
    end else begin
      credit <= send;
    end
  end

endmodule
