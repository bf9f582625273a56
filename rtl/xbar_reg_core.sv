module xbar_reg_core (
  input  logic        clk,
  input  logic        rst_core_n,

  input  logic        access_start,
  input  logic        access_we,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,

  output logic [39:0] credit_limit,
  input  logic [55:0] drop_event,

  output logic        table_start,
  output logic        table_we,
  output logic [7:0]  table_select,
  output logic [7:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic [7:0]  table_done,
  input  logic [31:0] table_rdata
);

  // address decode
  logic       select_group;
  logic       select_replica;
  logic       window_read;
  logic       select_table;
  logic       select_limit;
  logic       select_drop;
  logic       select_revision;
  logic [2:0] replica;

  // writes to the replica window are ignored, so they are register accesses
  assign select_group = access_addr[15:8] == 8'h00;
  assign select_replica = access_addr[15:11] == 5'b00010;
  assign window_read = select_replica & !access_we;
  assign select_table = select_group | window_read;
  assign replica = select_replica ? access_addr[10:8] : 3'd0;
  assign select_limit = access_addr[15:3] == 13'h0020;
  assign select_drop = access_addr[15:6] == 10'h008;
  assign select_revision = access_addr == 16'h023A;

  // drop counters
  logic [15:0] drop_count;

  xbar_drop_counters u_drop_counters (
    .clk       (clk),
    .rst_core_n(rst_core_n),
    .drop_event(drop_event),
    .read_index(access_addr[5:0]),
    .read_count(drop_count)
  );

  // credit limits
  logic [4:0] limit [xbar_pkg::PORTS];
  logic       register_access;
  logic       limit_write;

  assign register_access = access_start & !select_group;
  assign limit_write = register_access & access_we & select_limit;

  always_ff @(posedge clk) begin
    for (int j = 0; j < xbar_pkg::PORTS; j++) begin
      if (!rst_core_n) begin
        limit[j] <= 5'd8;
      end else if (limit_write & (access_addr[2:0] == 3'(j))) begin
        limit[j] <= access_wdata[4:0];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < xbar_pkg::PORTS; j++) begin
      credit_limit[5*j +: 5] = limit[j];
    end
  end

  // register read data
  localparam logic [31:0] REVISION = 32'h0000_0203;  // release 2.3

  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = 32'd0;
    if (!access_we & select_limit) begin
      register_rdata[4:0] = limit[access_addr[2:0]];
    end
    if (!access_we & select_drop) begin
      register_rdata[15:0] = drop_count;
    end
    if (!access_we & select_revision) begin
      register_rdata = REVISION;
    end
  end

  // group table access
  logic       table_busy;
  logic [7:0] done_seen;
  logic [7:0] done_all;
  logic       table_finished;

  // only the replica being read has an access pending during a read, so any done flag ends it
  assign done_all = done_seen | table_done;
  assign table_finished = table_busy & (access_we ? (&done_all) : (|table_done));

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      table_busy <= 1'b0;
      table_start <= 1'b0;
      done_seen <= 8'd0;
    end else begin
      table_start <= access_start & select_table;
      if (access_start & select_table) begin
        table_busy <= 1'b1;
        done_seen <= 8'd0;
      end else if (table_finished) begin
        table_busy <= 1'b0;
      end else if (table_busy) begin
        done_seen <= done_all;
      end
    end
  end

  assign table_we = table_busy & access_we;
  assign table_addr = access_addr[7:0];
  assign table_wdata = access_wdata;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      table_select[i] = replica == 3'(i);
    end
  end

  // completion
  logic table_read_done;

  assign table_read_done = table_busy & !access_we & (|table_done);

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (register_access & !window_read) | table_finished;
    end
  end

  // Read data is only taken with access_done, so it needs no reset. The start
  // of a window read loads the zero of an unmapped register, and the word of
  // the replica follows it.
  always_ff @(posedge clk) begin
    if (register_access) begin
      access_rdata <= register_rdata;
    end else if (table_read_done) begin
      access_rdata <= table_rdata;
    end else if (table_start) begin
      access_rdata <= 32'd0;
    end
  end

endmodule
