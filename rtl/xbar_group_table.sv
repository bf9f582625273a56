module xbar_group_table (
  input  logic        clk,
  input  logic        rst_core_n,

  input  logic        lookup,
  input  logic [7:0]  lookup_addr,
  output logic [31:0] lookup_data,
  output logic        lookup_lost,

  input  logic        table_start,
  input  logic        table_we,
  input  logic        table_select,
  input  logic [7:0]  table_addr,
  input  logic [31:0] table_wdata,
  output logic        table_done,
  output logic [31:0] table_rdata,
  output logic        hold_credits
);

  localparam int WAIT_LIMIT = 16;

  // access arbitration
  logic       access_pending;
  logic [4:0] wait_count;
  logic       access_overdue;
  logic       lookup_first;
  logic       access_taken;

  // the select comes straight from the pins, so keep it shallow
  assign access_overdue = wait_count == 5'(WAIT_LIMIT);
  assign lookup_first = lookup & !access_overdue;
  assign access_taken = access_pending & !lookup_first;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      access_pending <= 1'b0;
      wait_count <= 5'd0;
      table_done <= 1'b0;
      lookup_lost <= 1'b0;
    end else begin
      if (table_start & (table_we | table_select)) begin
        access_pending <= 1'b1;
      end else if (access_taken) begin
        access_pending <= 1'b0;
      end
      if (access_pending & !access_taken) begin
        wait_count <= wait_count + 5'd1;
      end else begin
        wait_count <= 5'd0;
      end
      table_done <= access_taken;
      lookup_lost <= lookup & access_taken;
    end
  end

  assign hold_credits = access_pending;

  // table memory
  logic [31:0] read_data;

  xbar_sram_256x32 u_sram (
    .clk       (clk),
    .enable    (lookup | access_pending),
    .write_en  (access_taken & table_we),
    .addr      (lookup_first ? lookup_addr : table_addr),
    .write_data(table_wdata),
    .read_data (read_data)
  );

  assign lookup_data = read_data;
  assign table_rdata = read_data;

endmodule
