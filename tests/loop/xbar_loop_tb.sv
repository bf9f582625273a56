`timescale 1ns/1ps

module xbar_loop_tb;

  import xbar_loop_pkg::*;

  localparam int SOURCE = 2;
  localparam int TARGET = 5;
  localparam int LIMIT = 8;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam real REG_PERIOD_NS = 8.0;
  localparam int START_TIMEOUT = 400;
  localparam int SETTLE_CYCLES = 200;
  localparam int WINDOW_CYCLES = 500;
  localparam int DRAIN_CYCLES = 64;
  localparam logic [15:0] LIMIT_ADDRESS = 16'h0100 + 16'(TARGET);

  real period_ns = 0.869;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [4:0]   scan_out;
  logic [511:0] in_data;
  logic [127:0] in_hdr;
  logic [127:0] in_crc;
  logic [7:0]   in_valid;
  logic [7:0]   in_sop;
  logic [7:0]   in_eop;
  logic [63:0]  in_credit;
  logic [7:0]   in_credit_drop;
  logic [511:0] out_data;
  logic [127:0] out_hdr;
  logic [127:0] out_crc;
  logic [7:0]   out_valid;
  logic [7:0]   out_sop;
  logic [7:0]   out_eop;
  logic [7:0]   out_credit;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  xbar_plane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .scan_en       (1'b0),
    .scan_in       (5'd0),
    .scan_out      (scan_out),
    .in_data       (in_data),
    .in_hdr        (in_hdr),
    .in_crc        (in_crc),
    .in_valid      (in_valid),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_credit     (in_credit),
    .in_credit_drop(in_credit_drop),
    .out_data      (out_data),
    .out_hdr       (out_hdr),
    .out_crc       (out_crc),
    .out_valid     (out_valid),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_credit    (out_credit),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata)
  );

  // one flow, from input SOURCE to output TARGET
  logic partner_registered = 1'b1;
  logic receiver_registered = 1'b1;
  logic enable = 1'b0;
  logic [63:0] lane_data;
  logic [15:0] lane_header;
  logic [15:0] lane_crc;
  logic lane_valid;
  logic lane_sop;
  logic lane_eop;
  logic lane_credit;

  xbar_loop_partner #(
    .SOURCE(SOURCE),
    .TARGET(TARGET)
  ) partner (
    .clk        (clk),
    .rst_n      (rst_n),
    .registered (partner_registered),
    .enable     (enable),
    .data       (lane_data),
    .header     (lane_header),
    .crc        (lane_crc),
    .valid      (lane_valid),
    .sop        (lane_sop),
    .eop        (lane_eop),
    .credit     (in_credit[8 * SOURCE +: 8]),
    .credit_drop(in_credit_drop[SOURCE])
  );

  xbar_loop_receiver #(
    .TARGET(TARGET),
    .LIMIT (LIMIT)
  ) receiver (
    .clk       (clk),
    .rst_n     (rst_n),
    .registered(receiver_registered),
    .data      (out_data[64 * TARGET +: 64]),
    .header    (out_hdr[16 * TARGET +: 16]),
    .crc       (out_crc[16 * TARGET +: 16]),
    .valid     (out_valid[TARGET]),
    .sop       (out_sop[TARGET]),
    .eop       (out_eop[TARGET]),
    .credit    (lane_credit)
  );

  always_comb begin
    in_data = '0;
    in_hdr = '0;
    in_crc = '0;
    in_valid = '0;
    in_sop = '0;
    in_eop = '0;
    out_credit = '0;
    in_data[64 * SOURCE +: 64] = lane_data;
    in_hdr[16 * SOURCE +: 16] = lane_header;
    in_crc[16 * SOURCE +: 16] = lane_crc;
    in_valid[SOURCE] = lane_valid;
    in_sop[SOURCE] = lane_sop;
    in_eop[SOURCE] = lane_eop;
    out_credit[TARGET] = lane_credit;
  end

  // clocks
  initial begin
    real low_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(period_ns - low_ns) clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // other lanes stay quiet
  always @(posedge clk) begin
    if (rst_n && in_credit_drop !== '0) fail($sformatf("in_credit_drop %02h", in_credit_drop));
    if (rst_n && (in_credit & ~(64'hFF << 8 * SOURCE)) !== '0)
      fail($sformatf("in_credit %016h outside input %0d", in_credit, SOURCE));
    if (rst_n && (out_valid & ~(8'd1 << TARGET)) !== '0) fail($sformatf("out_valid %02h outside output %0d", out_valid, TARGET));
  end

  task automatic core_reset();
    @(posedge clk);
    #(period_ns / 3.0) rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(period_ns / 3.0) rst_n = 1'b1;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    #0.05;
    reg_we = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 100);
    value = reg_rdata;
    if (!reg_ack) fail($sformatf("no reg_ack for the read of %04h", address));
    #0.05 reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 100);
  endtask

  // one run of the flow; a loop of exactly 8 cycles keeps the output busy in every cycle
  bit passed [string];

  task automatic run(input string name, input bit partner_spec, input bit receiver_spec);
    logic [31:0] limit;
    int beats;
    bit drained;
    partner_registered = partner_spec;
    receiver_registered = receiver_spec;
    enable = 1'b1;
    core_reset();

    reg_read(LIMIT_ADDRESS, limit);
    if (limit != 32'(LIMIT)) fail($sformatf("CREDIT_LIMIT[%0d] reads %08h after the reset, expected %0d", TARGET, limit, LIMIT));

    for (int k = 0; k < START_TIMEOUT && receiver.received == 0; k++) @(posedge clk);
    if (receiver.received == 0) fail($sformatf("%s: no cell reached output %0d", name, TARGET));
    repeat (SETTLE_CYCLES) @(posedge clk);

    // out_valid is read between edges, where it has settled
    beats = 0;
    repeat (WINDOW_CYCLES) begin
      @(negedge clk);
      beats += int'(out_valid[TARGET]);
    end

    // every credit comes home once the partner stops
    enable = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    drained = receiver.received == partner.sent && partner.count == 8 && receiver.outstanding == 0;
    if (!drained)
      fail($sformatf("%s: %0d cells sent, %0d received, %0d credits at the partner, %0d cells held after the drain",
                     name, partner.sent, receiver.received, partner.count, receiver.outstanding));

    passed[name] = beats == WINDOW_CYCLES && drained;
    $display("loop %s: %0d beats in %0d cycles, rate %.3f of line rate, %s", name, beats, WINDOW_CYCLES,
             real'(beats) / real'(WINDOW_CYCLES), passed[name] ? "PASS" : "FAIL");
  endtask

  initial begin
    logic [15:0] check;
    bit all_passed;

    check = crc_bits(crc_bits(16'hFFFF, "12345678", 64), "9", 8);
    if (check != 16'h29B1) fail($sformatf("bench crc of \"123456789\" is %04h, expected 29B1", check));

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(period_ns / 3.0) rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_PERIOD_NS / 3.0) reg_rst_n = 1'b1;
      end
    join

    // each loop alone limits the flow, because the other side answers on the edge that samples
    run("ingress", 1'b1, 1'b0);
    run("egress", 1'b0, 1'b1);
    run("both", 1'b1, 1'b1);

    all_passed = failures == 0;
    foreach (passed[name]) all_passed &= passed[name];
    if (all_passed) $display("LOOP PASS");
    else $display("LOOP FAIL");
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog: the loop runs did not finish in 20 us");
    $display("LOOP FAIL");
    $finish;
  end

endmodule
