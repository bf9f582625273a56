`timescale 1ns/1ps

module xbar_tb;

  import xbar_tb_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam real REG_PERIOD_NS = 8.0;
  localparam int REG_TIMEOUT = 400;
  localparam int DRAIN_TIMEOUT = 30000;
  localparam int QUIET_CYCLES = 40;

  // the register reset reaches the port through its synchronizer and the port's own registers
  localparam int REG_RESET_SETTLE = 4;

  // the sequencer drives its pins a little after the clock edge, as a flop would
  localparam real DRIVE_DELAY_NS = 0.05;

  // script opcodes and flags, as written by the generator
  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_RELEASE = 3;
  localparam int OP_WAIT_SENT = 4;
  localparam int OP_DRAIN = 5;
  localparam int OP_IDLE = 6;
  localparam int OP_CORE_RESET = 7;
  localparam int OP_REG_RESET = 8;
  localparam int OP_MEASURE_START = 9;
  localparam int OP_MEASURE_STOP = 10;
  localparam int OP_RECEIVER = 11;
  localparam int OP_SWEEP = 12;
  localparam int OP_SPURIOUS = 13;
  localparam int OP_LATENCY = 14;
  localparam int OP_REPORT = 15;
  localparam int OP_BACKLOG = 16;
  localparam int OP_FLOOD = 17;
  localparam int OP_CREDITS = 18;
  localparam int OP_HELD = 19;
  localparam int OP_SETUP = 'h3F;

  localparam int FLAG_RESOLVE = 1;
  localparam int FLAG_FIRST_ACCESS = 2;
  localparam int FLAG_TRACKED = 4;
  localparam int FLAG_INTERRUPT = 8;
  localparam int FLAG_RESTORE = 16;
  localparam int FLAG_DURING = 32;
  localparam int FLAG_TIMED = 64;
  localparam int FLAG_CORE_INTERRUPT = 128;

  // an interrupted access that must not be acknowledged, beside its write index
  localparam int ABANDONED = 1 << 8;

  // a group table access waits this many cycles for its input before it takes the next
  localparam int WAIT_LIMIT = 16;

  localparam int KIND_THROUGHPUT = 0;
  localparam int KIND_RATE = 1;
  localparam int KIND_STALL = 2;
  localparam int KIND_LINE_RATE = 3;

  localparam int RESET_CORE = 0;
  localparam int RESET_REGISTER = 1;
  localparam int RESET_BOTH = 2;

  localparam logic [15:0] LIMIT_BASE = 16'h0100;
  localparam logic [15:0] REVISION_ADDRESS = 16'h023A;

  // a command with one of these bits of its third word set takes the release number in place of
  // its expected read data (both choices) or of its write data (the complement)
  localparam int REVISION_EXPECTED = 32;
  localparam int REVISION_COMPLEMENT = 33;

  real period_ns = 0.943;
  string test;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = '0;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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

  for (genvar i = 0; i < PORTS; i++) begin : lane
    xbar_tb_partner partner (
      .clk        (clk),
      .index      (i),
      .period_ns  (period_ns),
      .data       (in_data[64*i+:64]),
      .header     (in_hdr[16*i+:16]),
      .crc        (in_crc[16*i+:16]),
      .valid      (in_valid[i]),
      .sop        (in_sop[i]),
      .eop        (in_eop[i]),
      .credit     (in_credit[8*i+:8]),
      .credit_drop(in_credit_drop[i])
    );

    xbar_tb_receiver receiver (
      .clk   (clk),
      .index (i),
      .data  (out_data[64*i+:64]),
      .header(out_hdr[16*i+:16]),
      .crc   (out_crc[16*i+:16]),
      .valid (out_valid[i]),
      .sop   (out_sop[i]),
      .eop   (out_eop[i]),
      .credit(out_credit[i])
    );
  end

  // clocks
  real clk_low_ns;
  real clk_high_ns;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_low_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_high_ns = period_ns - clk_low_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever begin
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0) reg_clk = 1'b0;
    end
  end

  // edge counts, read by every process at the next edge
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      reset_low_edges <= reset_low_edges + 1;
      edges_since_release <= 0;
    end else begin
      reset_low_edges <= 0;
      edges_since_release <= edges_since_release + 1;
    end
  end

  // core outputs during and after reset
  always @(posedge clk) begin
    if (core_in_reset && reset_low_edges >= RESET_SETTLE) begin
      first_reset_settled = 1'b1;
      if (in_credit != '0) fail($sformatf("in_credit %016h during the core reset", in_credit));
      if (in_credit_drop != '0) fail($sformatf("in_credit_drop %02h during the core reset", in_credit_drop));
    end
    if (core_in_reset && reset_low_edges == RESET_SETTLE) begin
      flush();
      foreach (credit_limit[j]) begin
        credit_limit[j] = 8;
        limit_guard_until[j] = 0;
      end
    end
    if (first_reset_settled && $isunknown({in_credit, in_credit_drop, out_valid, out_sop, out_eop}))
      fail($sformatf("unknown control output: in_credit %h in_credit_drop %h out_valid %h out_sop %h out_eop %h",
                     in_credit, in_credit_drop, out_valid, out_sop, out_eop));
  end

  // throughput counters
  int measure_cycles = 0;
  int out_beats [PORTS] = '{default: 0};
  int in_beats = 0;

  always @(posedge clk) begin
    if (measuring) begin
      measure_cycles++;
      for (int j = 0; j < PORTS; j++) begin
        out_beats[j] += int'(out_valid[j]);
        in_beats += int'(in_valid[j]);
      end
    end
  end

  // register port protocol
  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  logic [31:0] rdata_before = '0;
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  bit revision_reset = 1'b0;
  int revision_window_acks = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      reg_low_edges = 0;
      reg_high_edges++;
    end
    if (reg_low_edges >= REG_RESET_SETTLE && reg_ack !== 1'b0)
      fail($sformatf("reg_ack %b at reg_clk edge %0d of the register reset", reg_ack, reg_low_edges));
    if (reg_high_edges > 0 && reg_low_edges == 0 && $isunknown(reg_ack)) fail("reg_ack unknown after the register reset");

    // An acknowledge can still come on the first edges of a register reset, because the reset
    // passes a synchronizer. The requester holds reg_addr and reg_we after its last access.
    if (reg_low_edges == 1) revision_reset = !reg_we && reg_addr == REVISION_ADDRESS;
    if (revision_reset && reg_low_edges >= 1 && reg_low_edges < REG_RESET_SETTLE && reg_ack !== 1'b0) begin
      revision_window_acks++;
      if (reg_ack !== 1'b1 || reg_rdata !== revision)
        fail($sformatf("REVISION read acknowledged with %08h (reg_ack %b) on reg_clk edge %0d of a register reset, expected %08h",
                       reg_rdata, reg_ack, reg_low_edges, revision));
    end

    if (reg_high_edges >= 3) begin
      if (ack_before && !reg_ack && req_before && reg_req)
        fail("reg_ack fell while reg_req was still high");
      if (!ack_before && reg_ack && !req_before)
        fail("reg_ack rose with no request");
      if (ack_before && reg_ack && !reg_we && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high", rdata_before, reg_rdata));
    end
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
  end

  // resets, asserted and released between clock edges
  realtime core_reset_time = 0.0;
  realtime core_release_time = 0.0;
  realtime ack_time = 0.0;

  task automatic core_reset(input int cycles, input bit wait_edge);
    real offset;
    offset = period_ns * (0.15 + 0.7 * real'($urandom_range(100)) / 100.0);
    if (wait_edge) @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_reset_time = $realtime;
    for (int k = 1; k <= cycles; k++) begin
      @(posedge clk);
      if (k == RESET_SETTLE) #(DRIVE_DELAY_NS) reset_noise = 1'b1;
      if (k == cycles - 1) #(DRIVE_DELAY_NS) reset_noise = 1'b0;
    end
    #(offset);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_release_time = $realtime;
  endtask

  task automatic reg_reset(input int cycles, input bit wait_edge);
    real offset;
    offset = REG_PERIOD_NS * (0.1 + 0.8 * real'($urandom_range(100)) / 100.0);
    if (wait_edge) @(posedge reg_clk);
    #(offset);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(offset);
    reg_rst_n = 1'b1;
  endtask

  // one four-phase access; a register reset abandons it
  bit access_started = 1'b0;

  task automatic reg_access(input bit we, input logic [15:0] address, input logic [31:0] value,
                            output logic [31:0] rdata, output bit acknowledged, input bit now,
                            input int write_index);
    int waited;
    acknowledged = 1'b0;
    rdata = '0;
    if (!now) @(posedge reg_clk);
    if (!reg_rst_n) return;
    #(DRIVE_DELAY_NS);
    reg_we = we;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    access_started = 1'b1;
    if (write_index != NO_WRITE) begin
      write_started[write_index] = 1'b1;
      write_request[write_index] = $realtime;
    end
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        #(DRIVE_DELAY_NS) reg_req = 1'b0;
        return;
      end
      if (reg_ack) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for the %0s of address %04h", we ? "write" : "read", address));
        #(DRIVE_DELAY_NS) reg_req = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    acknowledged = 1'b1;
    ack_time = $realtime;
    if (write_index != NO_WRITE) begin
      write_finished[write_index] = 1'b1;
      write_acknowledge[write_index] = $realtime;
    end
    #(DRIVE_DELAY_NS) reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n || !reg_ack) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stays high after the request for address %04h fell", address));
        break;
      end
    end
  endtask

  // credit limit writes change what the receiver holds
  task automatic limit_before(input logic [15:0] address, input logic [31:0] value);
    int j;
    if (address < LIMIT_BASE || address >= LIMIT_BASE + PORTS) return;
    j = int'(address - LIMIT_BASE);
    if (int'(edge_count) >= limit_guard_until[j] || credit_limit[j] > limit_guard[j]) limit_guard[j] = credit_limit[j];
    limit_guard_until[j] = NOT_ARRIVED;
    credit_limit[j] = int'(value[4:0]);
  endtask

  task automatic limit_after(input logic [15:0] address);
    if (address < LIMIT_BASE || address >= LIMIT_BASE + PORTS) return;
    limit_guard_until[int'(address - LIMIT_BASE)] = int'(edge_count) + 24;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value, input int write_index);
    logic [31:0] rdata;
    bit acknowledged;
    limit_before(address, value);
    reg_access(1'b1, address, value, rdata, acknowledged, 1'b0, write_index);
    limit_after(address);
    if (!acknowledged) fail($sformatf("write of %08h to %04h not acknowledged", value, address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] rdata);
    bit acknowledged;
    reg_access(1'b0, address, '0, rdata, acknowledged, 1'b0, NO_WRITE);
    if (!acknowledged) fail($sformatf("read of %04h not acknowledged", address));
  endtask

  function automatic bit either(logic [31:0] value, logic [63:0] expected);
    return value === expected[31:0] || value === expected[63:32];
  endfunction

  function automatic string choices(logic [63:0] expected);
    if (expected[31:0] == expected[63:32]) return $sformatf("%08h", expected[31:0]);
    return $sformatf("%08h or %08h", expected[31:0], expected[63:32]);
  endfunction

  // longest run of edges without a credit pulse on each input, while a replica read is watched
  bit watching = 1'b0;
  int silence [PORTS] = '{default: 0};
  int longest_silence [PORTS] = '{default: 0};

  always @(posedge clk) begin
    if (watching) begin
      for (int i = 0; i < PORTS; i++) begin
        silence[i] = in_credit[8*i+:8] != '0 ? 0 : silence[i] + 1;
        if (silence[i] > longest_silence[i]) longest_silence[i] = silence[i];
      end
    end
  end

  function automatic bit streaming(int port);
    return sending[port] || next_phase[port] <= released_phase;
  endfunction

  // A read of replica r while input r starts a multicast cell in every cycle must take its cycle
  // after WAIT_LIMIT cycles of waiting, while input r still streams. Where an input cuts a cell
  // short at a set period, its credits come back at that period, so the longest gap shows the
  // wait on input r and shows that the other inputs kept their credits. The gap on input r can
  // open up to a period before the wait, and closes when the held credits leave after it.
  task automatic held_read(input logic [63:0] command [COMMAND_WORDS]);
    logic [15:0] address;
    logic [31:0] rdata;
    logic [7:0] others;
    int held;
    int held_period;
    int period;
    int longest;
    address = command[0][31:16];
    held = int'(command[2][7:0]);
    held_period = int'(command[2][15:8]);
    others = command[3][7:0];
    period = int'(command[3][15:8]);
    foreach (silence[i]) begin
      silence[i] = 0;
      longest_silence[i] = 0;
    end
    watching = 1'b1;
    reg_read(address, rdata);
    watching = 1'b0;
    if (!either(rdata, command[1]))
      fail($sformatf("read of %04h while input %0d streams gave %08h, expected %s", address, held, rdata,
                     choices(command[1])));
    if (!streaming(held))
      fail($sformatf("read of %04h waited until input %0d stopped starting cells, expected a cycle taken after %0d",
                     address, held, WAIT_LIMIT));
    longest = WAIT_LIMIT + held_period + 2;
    if (held_period > 0 && (longest_silence[held] < WAIT_LIMIT || longest_silence[held] > longest))
      fail($sformatf("input %0d got no credit for %0d cycles during the read of %04h, expected %0d to %0d",
                     held, longest_silence[held], address, WAIT_LIMIT, longest));
    for (int i = 0; i < PORTS; i++) begin
      if (others[i] && longest_silence[i] > period)
        fail($sformatf("input %0d got no credit for %0d cycles while input %0d waited, expected at most %0d", i,
                       longest_silence[i], held, period));
    end
    if (held_period > 0)
      $display("BENCH read of %04h held the credits of input %0d for %0d cycles", address, held, longest_silence[held]);
  endtask

  // An access with a reset after it has started. The delay of a register reset alone counts
  // reg_clk cycles, and that of a core reset, alone or with the register reset, clk cycles.
  task automatic interrupted(input bit we, input logic [63:0] command [COMMAND_WORDS]);
    logic [15:0] address;
    logic [31:0] rdata;
    bit acknowledged;
    bit core;
    bit register;
    string reset_name;
    int write_index;
    address = command[0][31:16];
    core = (command[0][15:8] & FLAG_CORE_INTERRUPT) != 0;
    register = !core || (command[0][15:8] & FLAG_INTERRUPT) != 0;
    write_index = we ? int'(command[2][7:0]) : NO_WRITE;
    fork
      reg_access(we, address, command[0][63:32], rdata, acknowledged, 1'b0, write_index);
      begin
        access_started = 1'b0;
        wait (access_started);
        if (!core) begin
          repeat (int'(command[3])) @(posedge reg_clk);
          reg_reset(REG_RESET_CYCLES, 1'b0);
        end else begin
          // the streams go on until the core reset has reached the replicas that wait for them
          repeat (int'(command[3])) @(posedge clk);
          late_reset = 1'b1;
          fork
            core_reset(CORE_RESET_CYCLES, 1'b0);
            if (register) reg_reset(REG_RESET_CYCLES, 1'b0);
          join
          late_reset = 1'b0;
        end
      end
    join
    reset_name = !core ? "a register reset" : register ? "both resets" : "a core reset";
    $display("BENCH %0s of %04h with %0s after %0d cycles, %0s", we ? "write" : "read", address, reset_name,
             command[3], acknowledged ? "acknowledged" : "not acknowledged");
    if (core && !register && !acknowledged)
      fail($sformatf("%0s of %04h with a core reset after %0d cycles never acknowledged", we ? "write" : "read",
                     address, command[3]));
    if ((command[2] & ABANDONED) != 0 && acknowledged)
      fail($sformatf("%0s of %04h acknowledged, although %0s came before it could be", we ? "write" : "read",
                     address, reset_name));
    if (!we && acknowledged && !either(rdata, command[1]))
      fail($sformatf("read of %04h with %0s gave %08h, expected %s", address, reset_name, rdata,
                     choices(command[1])));
    if (core) while (core_in_reset || edges_since_release < 8) @(posedge clk);
  endtask

  // the replicas must all show an interrupted write as taken or all as abandoned
  task automatic resolve(input logic [63:0] command [COMMAND_WORDS], input logic [31:0] rdata);
    int index;
    bit taken;
    index = int'(command[2][7:0]);
    taken = rdata === command[1][31:0];
    if (!taken && rdata !== command[1][63:32]) begin
      fail($sformatf("group word %04h reads %08h after an interrupted write, expected %s", command[0][31:16], rdata,
                     choices(command[1])));
      return;
    end
    if (write_resolved[index] && write_resolved_new[index] != taken)
      fail($sformatf("%04h reads %08h, but another replica showed the interrupted write %0s", command[0][31:16],
                     rdata, write_resolved_new[index] ? "taken" : "abandoned"));
    if (!write_resolved[index])
      $display("BENCH interrupted write of %04h %0s", command[0][31:16], taken ? "took effect" : "was abandoned");
    write_resolved[index] = 1'b1;
    write_resolved_new[index] = taken;
  endtask

  // waits

  function automatic bit all_sent(int phase);
    for (int i = 0; i < PORTS; i++) begin
      if (sending[i] || next_phase[i] <= phase) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_sent(int phase);
    int waited;
    waited = 0;
    while (!all_sent(phase)) begin
      @(posedge clk);
      waited++;
      if (waited == DRAIN_TIMEOUT) begin
        for (int i = 0; i < PORTS; i++) begin
          if (sending[i] || next_phase[i] <= phase)
            fail($sformatf("input %0d still holds cells of phase %0d, credits %p", i, phase, credit_count[i]));
        end
        return;
      end
    end
  endtask

  task automatic drain();
    int waited;
    int quiet;
    bit busy;
    wait_sent(released_phase);
    waited = 0;
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(posedge clk);
      busy = mandatory_left() > 0 || out_valid != '0 || in_valid != '0;
      foreach (receiver_busy[j]) busy |= receiver_busy[j];
      quiet = busy ? 0 : quiet + 1;
      waited++;
      if (waited == DRAIN_TIMEOUT) begin
        report_left();
        break;
      end
    end
    close_records();
    for (int i = 0; i < PORTS; i++) begin
      for (int j = 0; j < PORTS; j++) begin
        if (credit_count[i][j] != 8 && credit_limit[j] > 0)
          fail($sformatf("partner %0d holds %0d credits of crosspoint (%0d,%0d) after draining, expected 8",
                         i, credit_count[i][j], i, j));
      end
    end
  endtask

  // reset in each cycle of a register access
  task automatic sweep(input logic [63:0] command [COMMAND_WORDS]);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] restore;
    logic [31:0] rdata;
    bit restoring;
    bit we;
    bit acknowledged;
    bit done_before;
    int kind;
    int step;
    int start;
    int duration;
    string access_name;
    string reset_name;
    address = command[0][31:16];
    value = command[0][63:32];
    restoring = (command[0][15:8] & FLAG_RESTORE) != 0;
    kind = int'(command[2][7:0]);
    we = command[2][8];
    step = command[2][23:16] == 0 ? 1 : int'(command[2][23:16]);
    restore = command[3][31:0];

    if (restoring) reg_write(address, restore, NO_WRITE);
    @(posedge reg_clk);
    start = int'(edge_count);
    reg_access(we, address, value, rdata, acknowledged, 1'b1, NO_WRITE);
    duration = int'(edge_count) - start;
    access_name = we ? "write" : "read";
    reset_name = kind == RESET_CORE ? "core" : kind == RESET_REGISTER ? "register" : "both";
    $display("BENCH sweep of %s %04h with %s reset over %0d clk cycles", access_name, address, reset_name,
             duration + 3);

    for (int offset = 0; offset <= duration + 2; offset += step) begin
      if (restoring) reg_write(address, restore, NO_WRITE);
      if (we) limit_before(address, value);
      @(posedge reg_clk);
      fork
        reg_access(we, address, value, rdata, acknowledged, 1'b1, NO_WRITE);
        begin
          repeat (offset) @(posedge clk);
          case (kind)
            RESET_CORE: core_reset(CORE_RESET_CYCLES, 1'b0);
            RESET_REGISTER: reg_reset(REG_RESET_CYCLES, 1'b0);
            default: begin
              fork
                core_reset(CORE_RESET_CYCLES, 1'b0);
                reg_reset(REG_RESET_CYCLES, 1'b0);
              join
            end
          endcase
        end
      join
      if (we) limit_after(address);
      if (kind == RESET_CORE && !acknowledged)
        fail($sformatf("access to %04h with the core reset at offset %0d never acknowledged", address, offset));
      done_before = kind == RESET_CORE && acknowledged && ack_time < core_reset_time;
      if (done_before && !we && rdata !== (restoring ? restore : command[1][31:0]))
        fail($sformatf("read of %04h acknowledged before the core reset at offset %0d gave %08h, expected %08h",
                       address, offset, rdata, restoring ? restore : command[1][31:0]));
      if (acknowledged && !we && !either(rdata, command[1]) && !(restoring && rdata === restore))
        fail($sformatf("read of %04h with the reset at offset %0d gave %08h, expected %s", address, offset,
                       rdata, choices(command[1])));
      if (kind != RESET_CORE || we) begin
        @(posedge reg_clk);
        reg_access(1'b0, address, '0, rdata, acknowledged, 1'b1, NO_WRITE);
        if (!acknowledged || !either(rdata, command[1]))
          fail($sformatf("first read of %04h after the reset at offset %0d gave %08h, expected %s", address,
                         offset, rdata, choices(command[1])));
        if (address >= LIMIT_BASE && address < LIMIT_BASE + PORTS)
          credit_limit[int'(address - LIMIT_BASE)] = int'(rdata[4:0]);
        if (done_before && rdata !== command[1][63:32])
          fail($sformatf("write of %04h acknowledged before the core reset at offset %0d reads %08h, expected %08h",
                         address, offset, rdata, command[1][63:32]));
      end
      while (core_in_reset || edges_since_release < 8) @(posedge clk);
    end
  endtask

  // throughput figures
  task automatic measure_stop(input int kind, input logic [7:0] outputs);
    real egress;
    real ingress;
    real worst;
    int total;
    measuring = 1'b0;
    total = 0;
    foreach (out_beats[j]) total += out_beats[j];
    egress = real'(total) * 64.0 / (real'(measure_cycles) * period_ns);
    ingress = real'(in_beats) * 64.0 / (real'(measure_cycles) * period_ns);
    for (int j = 0; j < PORTS; j++) begin
      $display("BENCH output %0d busy in %0d of %0d cycles", j, out_beats[j], measure_cycles);
    end
    $display("BENCH %0d beats in and %0d beats out in %0d cycles", in_beats, total, measure_cycles);
    case (kind)
      KIND_THROUGHPUT: begin
        $display("FIGURE window_end_ns %.1f", $realtime);
        $display("FIGURE egress_gbps %.2f", egress);
        $display("FIGURE ingress_gbps %.2f", ingress);
        for (int i = 0; i < PORTS; i++) begin
          if (starved[i]) fail($sformatf("input %0d ran out of cells inside the measured window", i));
        end
      end
      KIND_RATE: begin
        worst = 1.0;
        for (int j = 0; j < PORTS; j++) begin
          real flow;
          if (!outputs[j]) continue;
          flow = real'(out_beats[j]) / real'(measure_cycles);
          if (flow < worst) worst = flow;
          if (real'(out_beats[j]) < real'(measure_cycles) * real'(xbar_pkg::SLOTS) / 8.0)
            fail($sformatf("single flow into output %0d ran at %.3f of line rate, expected SLOTS/8 = %.3f",
                           j, flow, real'(xbar_pkg::SLOTS) / 8.0));
        end
        $display("BENCH single flow rate %.3f of line rate against SLOTS/8 = %.3f", worst,
                 real'(xbar_pkg::SLOTS) / 8.0);
        $display("FIGURE single_flow_rate %.3f", worst);
        $display("FIGURE unicast_window_end_ns %.1f", $realtime);
        $display("FIGURE unicast_ingress_gbps %.2f", ingress);
      end
      KIND_LINE_RATE: begin
        for (int j = 0; j < PORTS; j++) begin
          if (outputs[j] && out_beats[j] != measure_cycles)
            fail($sformatf("output %0d drained %0d beats of a single flow in %0d cycles, expected one a cycle",
                           j, out_beats[j], measure_cycles));
        end
      end
      default: begin
        for (int j = 0; j < PORTS; j++) begin
          if (outputs[j] && out_beats[j] != measure_cycles)
            fail($sformatf("output %0d drained %0d beats in %0d cycles while another output was stopped",
                           j, out_beats[j], measure_cycles));
          if (!outputs[j] && out_beats[j] != 0)
            fail($sformatf("output %0d sent %0d beats with a credit limit of 0", j, out_beats[j]));
        end
        for (int i = 0; i < PORTS; i++) begin
          if (starved[i]) fail($sformatf("input %0d ran out of cells inside the measured window", i));
        end
      end
    endcase
  endtask

  // watchdog
  int watchdog_cycles = 200000;

  initial begin
    wait (loaded);
    #1;
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
    $finish;
  end

  // sequencer
  initial begin
    logic [63:0] command [COMMAND_WORDS];
    logic [31:0] rdata;
    bit acknowledged;
    bit had_work [PORTS];
    bit revision_window_wanted;
    int opcode;
    int flags;
    int position;

    for (int i = 0; i < PORTS; i++) first_beat_edge[i] = -1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    load(test);
    if (script[0][7:0] != 8'(OP_SETUP)) begin
      fail($sformatf("no script for test %s in %s", test, case_folder));
      $finish;
    end
    watchdog_cycles = int'(script[2]);
    revision_window_wanted = script[3] != 0;
    $display("BENCH REVISION expected as %08h from %s%s", revision, case_folder, REVISION_NAME);

    // power-on reset of both domains
    fork
      core_reset(CORE_RESET_CYCLES + 4, 1'b1);
      reg_reset(REG_RESET_CYCLES, 1'b1);
    join
    while (edges_since_release < 8) @(posedge clk);

    position = 1;
    forever begin
      for (int k = 0; k < COMMAND_WORDS; k++) command[k] = script[COMMAND_WORDS*position+k];
      position++;
      if (command[2][REVISION_EXPECTED]) command[1] = {revision, revision};
      if (command[2][REVISION_COMPLEMENT]) command[0][63:32] = ~revision;
      opcode = int'(command[0][7:0]);
      flags = int'(command[0][15:8]);
      case (opcode)
        OP_END: break;

        OP_WRITE: begin
          if ((flags & (FLAG_INTERRUPT | FLAG_CORE_INTERRUPT)) != 0) begin
            interrupted(1'b1, command);
          end else begin
            reg_write(command[0][31:16], command[0][63:32],
                      (flags & FLAG_TRACKED) != 0 ? int'(command[2]) : NO_WRITE);
          end
        end

        OP_READ: begin
          if ((flags & (FLAG_INTERRUPT | FLAG_CORE_INTERRUPT)) != 0) begin
            interrupted(1'b0, command);
          end else begin
            reg_read(command[0][31:16], rdata);
            if ((flags & FLAG_RESOLVE) != 0) resolve(command, rdata);
            else if (!either(rdata, command[1]))
              fail($sformatf("register %04h reads %08h, expected %s", command[0][31:16], rdata, choices(command[1])));
          end
        end

        OP_RELEASE: released_phase = int'(command[2]);

        OP_WAIT_SENT: wait_sent(int'(command[2]));

        OP_DRAIN: drain();

        OP_IDLE: repeat (int'(command[2])) @(posedge clk);

        OP_CORE_RESET, OP_REG_RESET: begin
          foreach (first_beat_edge[i]) first_beat_edge[i] = -1;
          if (opcode == OP_CORE_RESET && (flags & FLAG_TIMED) != 0) begin
            // the reset falls a set number of cycles after a partner drives the closing beat of a cell
            do begin
              @(posedge clk);
              #(DRIVE_DELAY_NS);
            end while (sent_count[int'(command[3][31:24])] < int'(command[3][15:0]));
            repeat (int'(command[3][23:16])) @(posedge clk);
            core_reset(int'(command[2]), 1'b0);
          end else if (opcode == OP_CORE_RESET && (flags & FLAG_DURING) != 0) begin
            // a read raised while the core is in reset waits for its end
            fork
              core_reset(int'(command[2]), 1'b1);
              begin
                wait (!rst_n);
                @(posedge reg_clk);
                reg_access(1'b0, command[0][31:16], '0, rdata, acknowledged, 1'b1, NO_WRITE);
              end
            join
            if (!acknowledged || !either(rdata, command[1]))
              fail($sformatf("read of %04h raised in the core reset gave %08h, expected %s", command[0][31:16],
                             rdata, choices(command[1])));
            else if (ack_time < core_release_time)
              fail($sformatf("read of %04h raised in the core reset acknowledged before the reset ended",
                             command[0][31:16]));
          end else if (opcode == OP_CORE_RESET) begin
            core_reset(int'(command[2]), 1'b1);
          end else if ((flags & FLAG_DURING) != 0) begin
            // a request raised and dropped inside the register reset must never be taken
            fork
              reg_reset(int'(command[2]), 1'b1);
              begin
                wait (!reg_rst_n);
                repeat (REG_RESET_SETTLE) @(posedge reg_clk);
                #(DRIVE_DELAY_NS);
                reg_we = 1'b1;
                reg_addr = command[0][31:16];
                reg_wdata = command[0][63:32];
                reg_req = 1'b1;
                repeat (3) @(posedge reg_clk);
                #(DRIVE_DELAY_NS) reg_req = 1'b0;
              end
            join
          end else begin
            reg_reset(int'(command[2]), 1'b1);
          end
          foreach (had_work[i]) had_work[i] = next_phase[i] <= released_phase;
          if ((flags & FLAG_FIRST_ACCESS) != 0) begin
            @(posedge reg_clk);
            reg_access(1'b0, command[0][31:16], '0, rdata, acknowledged, 1'b1, NO_WRITE);
            if (!acknowledged || !either(rdata, command[1]))
              fail($sformatf("first read of %04h after the reset gave %08h, expected %s", command[0][31:16],
                             rdata, choices(command[1])));
          end
          if (opcode == OP_CORE_RESET) begin
            while (edges_since_release < 8) @(posedge clk);
            for (int i = 0; i < PORTS; i++) begin
              if (had_work[i] && first_beat_edge[i] != 4)
                fail($sformatf("partner %0d sent its first beat at edge %0d after the reset, expected 4",
                               i, first_beat_edge[i]));
            end
          end
        end

        OP_MEASURE_START: begin
          measure_cycles = 0;
          in_beats = 0;
          foreach (out_beats[j]) out_beats[j] = 0;
          foreach (starved[i]) starved[i] = 1'b0;
          @(posedge clk);
          measuring = 1'b1;
          if (int'(command[2]) == KIND_THROUGHPUT) $display("FIGURE window_start_ns %.1f", $realtime);
          if (int'(command[2]) == KIND_RATE) $display("FIGURE unicast_window_start_ns %.1f", $realtime);
        end

        OP_MEASURE_STOP: measure_stop(int'(command[2]), command[3][7:0]);

        OP_RECEIVER: receiver_mode[int'(command[2])] = int'(command[3]);

        OP_SWEEP: sweep(command);

        OP_SPURIOUS: begin
          spurious_credits[int'(command[2])] = int'(command[3]);
          while (spurious_credits[int'(command[2])] > 0) @(posedge clk);
          repeat (8) @(posedge clk);
        end

        OP_LATENCY: begin
          latency_mode = 1'b1;
          latency_expected = int'(command[2]);
        end

        OP_REPORT: begin
          if (latency_samples == 0 || latency_worst < 0) fail("no latency was measured");
          else $display("FIGURE latency_cycles %0d", latency_worst);
        end

        OP_BACKLOG: begin
          for (int i = 0; i < PORTS; i++) begin
            if (next_phase[i] > released_phase)
              fail($sformatf("input %0d ran out of cells before the traffic was meant to end", i));
          end
        end

        OP_FLOOD: begin
          for (int i = 0; i < PORTS; i++) begin
            if (command[2][i]) flood_left[i] = int'(command[3]);
          end
          foreach (flood_left[i]) while (flood_left[i] > 0) @(posedge clk);
          repeat (8) @(posedge clk);
        end

        OP_HELD: held_read(command);

        OP_CREDITS: begin
          for (int k = 0; k < PORTS; k++) begin
            if (credit_count[int'(command[2])][k] != int'(command[3][8*k+:8]))
              fail($sformatf("partner %0d holds %0d credits of crosspoint (%0d,%0d), expected %0d", int'(command[2]),
                             credit_count[int'(command[2])][k], int'(command[2]), k, int'(command[3][8*k+:8])));
          end
        end

        default: begin
          fail($sformatf("unknown script command %016h at %0d", command[0], position - 1));
          break;
        end
      endcase
    end

    for (int i = 0; i < PORTS; i++)
      $display("BENCH input %0d sent %0d cells", i, sent_count[i]);
    $display("BENCH %0d acknowledges of REVISION reads on the first reg_clk edges of a register reset", revision_window_acks);
    if (revision_window_wanted && revision_window_acks == 0)
      fail("no acknowledge of a REVISION read on the first reg_clk edges of a register reset, so none was checked");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed in test %s", failures, test);
    $finish;
  end

endmodule
