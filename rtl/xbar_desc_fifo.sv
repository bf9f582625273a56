module xbar_desc_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 22
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [WIDTH-1:0]        entry [DEPTH];

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // entries, one clock gate each
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    xbar_clock_gate u_gate (
      .clk      (clk),
      .enable   ((push && write_pointer == POINTER_BITS'(k)) || !reset_n),
      .test_en  (test_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[k] = value;
  end

  assign head = entry[read_pointer];

  // pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      not_empty <= push || (pop ? (count > 1) : not_empty);
    end
  end

  // The reset arrives through flops that start unknown, so the assertions wait
  // until it has been seen low once. Nothing but the assertions reads reset_seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  overflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(push && !pop && count == (POINTER_BITS+1)'(DEPTH)));
  underflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !(pop && !not_empty));

endmodule
