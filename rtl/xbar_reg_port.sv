module xbar_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_core_n,
  output logic        access_start,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // register reset in both domains
  logic reg_reset_n;
  logic core_reg_reset_n;

  xbar_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_async_n(reg_rst_n),
    .rst_sync_n (reg_reset_n)
  );

  xbar_reset_sync u_core_reg_reset_sync (
    .clk        (clk),
    .rst_async_n(reg_rst_n),
    .rst_sync_n (core_reg_reset_n)
  );

  // handshake crossings
  logic request;
  logic request_sync;
  logic core_ack;
  logic ack_sync;

  xbar_sync u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  xbar_sync u_ack_sync (
    .clk     (reg_clk),
    .async_in(core_ack),
    .sync_out(ack_sync)
  );

  // register side
  logic        request_taken;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic [31:0] read_hold;

  assign request_taken = reg_reset_n & reg_req & !request & !reg_ack & !ack_sync;

  // no reset, so that they never change while the core side may copy them
  always_ff @(posedge reg_clk) begin
    if (request_taken) begin
      hold_we <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (request_taken) begin
        request <= 1'b1;
      end else if (ack_sync) begin
        request <= 1'b0;
      end
      if (request & ack_sync) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_hold;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
        reg_rdata <= 32'd0;
      end
    end
  end

  // core side copies
  logic        copy_taken;
  logic        active;
  logic        issued;
  logic        start;
  logic        done_taken;
  logic        table_write;
  logic        launch;

  assign copy_taken = core_reg_reset_n & request_sync & !active & !issued & !core_ack;

  always_ff @(posedge clk) begin
    if (copy_taken) begin
      access_we <= hold_we;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  // access sequencing
  assign table_write = access_we & (access_addr[15:8] == 8'h00);
  assign done_taken = issued & access_done & rst_core_n;
  assign launch = active & !issued & !start & (core_reg_reset_n | table_write);

  // A core reset makes the register file forget the access, so it is started
  // again from the same copies. A table write may still be started in the
  // first cycle of a register reset, so that one restarted after a core reset
  // is never left in part of the replicas.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      start <= 1'b0;
      issued <= 1'b0;
    end else begin
      start <= launch;
      if (start) begin
        issued <= 1'b1;
      end else if (access_done) begin
        issued <= 1'b0;
      end
    end
  end

  // handshake state, kept through a core reset
  always_ff @(posedge clk) begin
    if (!core_reg_reset_n) begin
      active <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      if (copy_taken) begin
        active <= 1'b1;
      end else if (done_taken) begin
        active <= 1'b0;
      end
      if (done_taken & active) begin
        core_ack <= 1'b1;
      end else if (!request_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // The read data hold has no reset. The register side can still raise its
  // acknowledge in the first cycles of a register reset, and must then find
  // the data of the access that was done.
  always_ff @(posedge clk) begin
    if (core_reg_reset_n & done_taken & active) begin
      read_hold <= access_rdata;
    end
  end

  assign access_start = start;

endmodule
