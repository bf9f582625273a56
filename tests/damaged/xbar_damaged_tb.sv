`timescale 1ns/1ps

// Edges are counted from the core reset: edge 1 is the first rising edge of clk with rst_n high.
// The partner reads a drop pulse at edge e as the drop of the cell whose last beat the plane
// sampled at edge e-2.
module xbar_damaged_tb;

  import xbar_damaged_pkg::*;

  localparam int SOURCE = 0;
  localparam int TARGET = 5;
  localparam int SLOTS = 8;
  localparam int CAUSES = 7;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam real REG_PERIOD_NS = 8.0;
  localparam int REG_TIMEOUT = 100;
  localparam int DRAIN_TIMEOUT = 2000;
  localparam logic [15:0] GROUP_WORD = 16'h00AA;
  localparam logic [31:0] GROUP_VALUE = 32'h0024_0000;  // group 0x2AA: byte 2 of word 0xAA, outputs 2 and 5

  real period_ns = 0.869;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic [4:0]   scan_out;
  logic [511:0] in_data = '0;
  logic [127:0] in_hdr = '0;
  logic [127:0] in_crc = '0;
  logic [7:0]   in_valid = '0;
  logic [7:0]   in_sop = '0;
  logic [7:0]   in_eop = '0;
  logic [63:0]  in_credit;
  logic [7:0]   in_credit_drop;
  logic [511:0] out_data;
  logic [127:0] out_hdr;
  logic [127:0] out_crc;
  logic [7:0]   out_valid;
  logic [7:0]   out_sop;
  logic [7:0]   out_eop;
  logic [7:0]   out_credit = '0;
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

  // clocks, as in the loop bench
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

  // bench state

  typedef struct {
    string       what;
    int          number;     // selects the data
    logic [15:0] built;      // header that the partner built
    logic [15:0] line;       // header on the line
    int          beats;
    bit          eop_last;   // in_eop on the last beat
    logic [15:0] crc;        // in_crc of the last beat, over the built header and the data
    logic [7:0]  spend;      // credits that the partner spends on it
    int          target;     // crosspoint (0, target) of a unicast cell
    bit          overdraft;  // sent by the probe with no credit of its crosspoint
    int          output_no;  // output that delivers it, -1 for none
    bit          drop;       // a drop pulse is expected
    int          start_edge;
    int          end_edge;
    int          pulses;
    int          delivered_edge;
  } cell_t;

  typedef struct {
    int owner;
    int beat;
  } beat_t;

  cell_t cells [$];
  beat_t beats [$];
  int closing [int];        // cell whose last beat the plane sampled at an edge
  int expected [8][$];      // cells that each output delivers, in order
  int count [8];            // the partner's credits of crosspoint (0, j)
  int drop_edges [$];       // edges at which the partner sampled in_credit_drop[0] high
  int edge_no = 0;          // edges since the core reset rose
  int delivered [8];        // cells delivered by each output since the core reset
  string variant = "bench";
  string errors [$];        // reasons of the running variant
  int bench_errors = 0;

  function automatic void fail(string text);
    errors.push_back(text);
    $display("- damaged %s: %s", variant, text);
  endfunction

  function automatic string relative(int value, int n);
    if (value >= n) return $sformatf("%0d (n+%0d)", value, value - n);
    return $sformatf("%0d (n-%0d)", value, n - value);
  endfunction

  function automatic int add_cell(string what, int number, logic [15:0] built, logic [15:0] line, int length,
                                  bit eop_last, logic [7:0] spend, int target, bit overdraft, int output_no,
                                  bit drop);
    cell_t c;
    int index;
    c.what = what;
    c.number = number;
    c.built = built;
    c.line = line;
    c.beats = length;
    c.eop_last = eop_last;
    c.crc = crc_of(built, number, length);
    c.spend = spend;
    c.target = target;
    c.overdraft = overdraft;
    c.output_no = output_no;
    c.drop = drop;
    c.start_edge = -1;
    c.end_edge = -1;
    c.pulses = 0;
    c.delivered_edge = -1;
    index = cells.size();
    cells.push_back(c);
    for (int b = 0; b < length; b++) beats.push_back('{owner: index, beat: b});
    if (output_no >= 0) expected[output_no].push_back(index);
    return index;
  endfunction

  function automatic void clear_state();
    cells.delete();
    beats.delete();
    closing.delete();
    foreach (expected[j]) expected[j].delete();
    drop_edges.delete();
    foreach (delivered[j]) delivered[j] = 0;
  endfunction

  // partner of input 0 and receivers of all outputs, on the rising edges of clk

  logic [7:0] credit_due = '0;
  bit         rx_open [8];
  int         rx_count [8];
  logic [15:0] rx_hdr [8];
  logic [63:0] rx_data [8][9];

  task automatic lane_idle();
    in_valid[SOURCE] <= 1'b0;
    in_sop[SOURCE] <= 1'b0;
    in_eop[SOURCE] <= 1'b0;
    in_data[64 * SOURCE +: 64] <= '0;
    in_hdr[16 * SOURCE +: 16] <= '0;
    in_crc[16 * SOURCE +: 16] <= '0;
  endtask

  function automatic void check_delivery(int j, logic [15:0] crc);
    int c;
    bit same;
    delivered[j]++;
    if (expected[j].size() == 0) begin
      fail($sformatf("output %0d delivered a cell that was not expected (header %04h, %0d beats)", j, rx_hdr[j],
                     rx_count[j]));
      return;
    end
    c = expected[j].pop_front();
    same = rx_hdr[j] == cells[c].line && rx_count[j] == cells[c].beats && crc == cells[c].crc;
    for (int b = 0; b < cells[c].beats && b < 9; b++) same &= rx_data[j][b] == data_of(cells[c].number, b);
    if (!same)
      fail($sformatf("output %0d delivered header %04h, %0d beats, crc %04h where %s cell %0d was due (%04h, %0d, %04h)",
                     j, rx_hdr[j], rx_count[j], crc, cells[c].what, c, cells[c].line, cells[c].beats, cells[c].crc));
    cells[c].delivered_edge = edge_no;
  endfunction

  always @(posedge clk) begin
    logic [7:0] credit_now;
    logic drop_now;
    // pins as the plane drove them after the previous edge
    credit_now = in_credit[8 * SOURCE +: 8];
    drop_now = in_credit_drop[SOURCE];

    if (rst_n !== 1'b1) begin
      edge_no = 0;
      foreach (count[k]) count[k] = SLOTS;
      foreach (rx_open[j]) rx_open[j] = 1'b0;
      credit_due = '0;
      out_credit <= '0;
      lane_idle();
    end else begin
      edge_no++;
      if ((in_credit_drop & ~(8'd1 << SOURCE)) != '0) fail($sformatf("in_credit_drop %02h at edge %0d", in_credit_drop, edge_no));
      if ((in_credit & ~(64'hFF << 8 * SOURCE)) != '0)
        fail($sformatf("in_credit %016h outside input %0d at edge %0d", in_credit, SOURCE, edge_no));

      // partner: the beat for the next edge, from the credits registered at earlier edges; the plane
      // samples the first beat after the reset at edge 4
      if (edge_no >= 3 && beats.size() > 0) begin
        beat_t b;
        int c;
        bit last;
        b = beats.pop_front();
        c = b.owner;
        last = b.beat == cells[c].beats - 1;
        if (b.beat == 0) begin
          if (cells[c].overdraft && count[cells[c].target] != 0)
            fail($sformatf("probe: overdraft of crosspoint (0,%0d) sent while the partner holds %0d credits",
                           cells[c].target, count[cells[c].target]));
          for (int k = 0; k < 8; k++) begin
            if (cells[c].spend[k]) begin
              if (count[k] < 1) fail($sformatf("partner spends a credit of (0,%0d) that it does not hold on %s cell %0d",
                                               k, cells[c].what, c));
              count[k]--;
            end
          end
          cells[c].start_edge = edge_no + 1;
        end
        in_valid[SOURCE] <= 1'b1;
        in_sop[SOURCE] <= b.beat == 0;
        in_eop[SOURCE] <= last && cells[c].eop_last;
        in_data[64 * SOURCE +: 64] <= data_of(cells[c].number, b.beat);
        in_hdr[16 * SOURCE +: 16] <= b.beat == 0 ? cells[c].line : 16'h0000;
        in_crc[16 * SOURCE +: 16] <= last ? cells[c].crc : 16'h0000;
        if (last) begin
          cells[c].end_edge = edge_no + 1;
          closing[edge_no + 1] = c;
        end
      end else begin
        lane_idle();
      end

      // partner: credits and drop pulse sampled at this edge, usable from the next
      for (int k = 0; k < 8; k++) begin
        if (credit_now[k]) begin
          count[k]++;
          if (count[k] > SLOTS)
            fail($sformatf("in_credit[%0d] at edge %0d raises the partner's credits of (0,%0d) to %0d", k, edge_no, k,
                           count[k]));
        end
      end
      if (drop_now) begin
        drop_edges.push_back(edge_no);
        if (closing.exists(edge_no - 2)) begin
          int c;
          c = closing[edge_no - 2];
          cells[c].pulses++;
          // the partner knows the cell is dropped, so no output is waited on for it
          if (cells[c].output_no >= 0) begin
            for (int k = 0; k < expected[cells[c].output_no].size(); k++) begin
              if (expected[cells[c].output_no][k] == c) begin
                expected[cells[c].output_no].delete(k);
                break;
              end
            end
          end
          for (int k = 0; k < 8; k++) begin
            if (cells[c].spend[k]) begin
              count[k]++;
              if (count[k] > SLOTS)
                fail($sformatf("drop pulse at edge %0d raises the partner's credits of (0,%0d) to %0d", edge_no, k,
                               count[k]));
            end
          end
        end else begin
          fail($sformatf("in_credit_drop[0] at edge %0d, two edges after no last beat", edge_no));
        end
      end

      // receivers: a credit launched one edge after the edge that registered the last beat
      out_credit <= credit_due;
      credit_due = '0;
      for (int j = 0; j < 8; j++) begin
        if (out_valid[j]) begin
          if (out_sop[j]) begin
            if (rx_open[j]) fail($sformatf("output %0d: start beat inside a cell at edge %0d", j, edge_no));
            rx_open[j] = 1'b1;
            rx_count[j] = 0;
            rx_hdr[j] = out_hdr[16 * j +: 16];
          end else if (!rx_open[j]) begin
            fail($sformatf("output %0d: beat without a start at edge %0d", j, edge_no));
          end
          if (rx_count[j] < 9) rx_data[j][rx_count[j]] = out_data[64 * j +: 64];
          rx_count[j]++;
          if (out_eop[j]) begin
            rx_open[j] = 1'b0;
            credit_due[j] = 1'b1;
            check_delivery(j, out_crc[16 * j +: 16]);
          end
        end
      end
    end
  end

  // resets and the register port

  task automatic core_reset();
    @(posedge clk);
    #(period_ns / 3.0) rst_n = 1'b0;
    clear_state();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(period_ns / 3.0) rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // four-phase handshake: hold the request until reg_ack is sampled high, then wait for it to be sampled low
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    #0.05;
    reg_we = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < REG_TIMEOUT);
    rdata = reg_rdata;
    if (!reg_ack) begin
      if (write) fail($sformatf("no reg_ack for the write of %04h", address));
      else fail($sformatf("no reg_ack for the read of %04h", address));
    end
    #0.05 reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < REG_TIMEOUT);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, address, value, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'd0, value);
  endtask

  task automatic read_drops(output int drops [CAUSES]);
    logic [31:0] value;
    for (int cause = 0; cause < CAUSES; cause++) begin
      reg_read(16'h0200 + 16'(8 * cause + SOURCE), value);
      drops[cause] = int'(value[15:0]);
    end
  endtask

  function automatic string show_drops(int drops [CAUSES]);
    string text;
    text = "";
    for (int cause = 0; cause < CAUSES; cause++) begin
      if (cause > 0) text = {text, " "};
      text = {text, $sformatf("%0d", drops[cause])};
    end
    return text;
  endfunction

  function automatic string show_counts();
    string text;
    text = "";
    for (int k = 0; k < 8; k++) begin
      if (k > 0) text = {text, " "};
      text = {text, $sformatf("%0d", count[k])};
    end
    return text;
  endfunction

  task automatic wait_sent();
    while (beats.size() != 0) @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  // every expected cell out and every credit home
  task automatic wait_drain();
    int waited;
    bit done;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      done = beats.size() == 0;
      for (int j = 0; j < 8; j++) done &= expected[j].size() == 0 && !rx_open[j];
      for (int k = 0; k < 8; k++) done &= count[k] == SLOTS;
    end while (!done && waited < DRAIN_TIMEOUT);
    // time for a late or doubled credit to show
    repeat (64) @(negedge clk);
  endtask

  function automatic int delivered_total();
    int total;
    total = 0;
    for (int j = 0; j < 8; j++) total += delivered[j];
    return total;
  endfunction

  function automatic bit all_home();
    for (int k = 0; k < 8; k++) if (count[k] != SLOTS) return 1'b0;
    return 1'b1;
  endfunction

  // one variant

  bit passed [string];

  task automatic run_variant(input string name);
    int damaged;
    int correct;
    int n;
    int number;
    int first_pulse;
    logic [15:0] built;
    logic [15:0] line;
    int length;
    bit eop_last;
    logic [7:0] spend;
    int drops [CAUSES];
    int want [CAUSES];
    int probe_drops [CAUSES];
    int probe_first;
    int main_delivered;
    string pulses;
    string text;
    string plural;
    string when;

    variant = name;
    errors.delete();
    core_reset();

    // the group that the damaged multicast header names has a known mask
    if (name == "multicast") reg_write(GROUP_WORD, GROUP_VALUE);
    reg_write(16'h0100 + 16'(TARGET), 32'd0);

    // seven good single-beat cells are stored at crosspoint (0,5)
    @(negedge clk);
    for (number = 0; number < SLOTS - 1; number++)
      void'(add_cell("good", number, unicast_header(number, TARGET), unicast_header(number, TARGET), 1, 1'b1,
                     8'd1 << TARGET, TARGET, 1'b0, TARGET, 1'b0));
    wait_sent();
    repeat (10) @(negedge clk);
    begin
      bit as_planned;
      as_planned = 1'b1;
      for (int k = 0; k < 8; k++) as_planned &= count[k] == (k == TARGET ? 1 : SLOTS);
      if (!as_planned)
        fail($sformatf("before the damaged cell the partner holds %s credits, expected 1 of (0,5) and 8 of the rest",
                       show_counts()));
    end

    // the damaged cell, then the correct cell on the next edge
    built = unicast_header(number, 2);
    line = {built[15:3], 3'd5};
    length = 1;
    eop_last = 1'b1;
    spend = 8'd1 << 2;
    want = '{1, 0, 0, 0, 0, 0, 0};
    if (name == "flipped") begin
      // built for output 1, bit 2 flipped on the line
      built = unicast_header(number, 1);
      line = built ^ 16'h0004;
      spend = 8'd1 << 1;
    end else if (name == "multicast") begin
      // built for output 2 with bits 9 to 3 set to 0x55; bit 15 set on the line names group 0x2AA
      built = {1'b0, 5'd0, 7'h55, 3'd2};
      line = built | 16'h8000;
    end else if (name == "long") begin
      // nine beats, none with in_eop: too long at the ninth, its CRC not checked
      length = 9;
      eop_last = 1'b0;
      want = '{0, 0, 0, 0, 1, 0, 0};
    end
    if (crc_of(line, number, length) == crc_of(built, number, length)) begin
      fail("bench: the damaged header has the CRC of the built one");
    end
    @(negedge clk);
    damaged = add_cell("damaged", number, built, line, length, eop_last, spend, -1, 1'b0, -1, 1'b1);
    number++;
    correct = add_cell("correct", number, unicast_header(number, TARGET), unicast_header(number, TARGET), 1, 1'b1,
                       8'd1 << TARGET, TARGET, 1'b0, TARGET, 1'b0);
    number++;
    wait_sent();
    repeat (20) @(negedge clk);

    // open output 5 and let everything drain
    reg_write(16'h0100 + 16'(TARGET), 32'd8);
    wait_drain();
    read_drops(drops);

    n = cells[damaged].end_edge;
    if (cells[correct].start_edge != n + 1)
      fail($sformatf("bench: the correct cell was sampled at edge %0d, not at n+1 = %0d", cells[correct].start_edge,
                     n + 1));
    pulses = "";
    foreach (drop_edges[k]) begin
      if (k > 0) pulses = {pulses, ", "};
      pulses = {pulses, relative(drop_edges[k], n)};
    end
    if (drop_edges.size() == 0) pulses = "none";

    plural = "beats";
    if (length == 1) plural = "beat";
    when = "never";
    if (cells[correct].delivered_edge >= 0) when = $sformatf("at edge %0d", cells[correct].delivered_edge);
    $display("- damaged %s: header %04h built, %04h on the line, %0d %s; damaged cell sampled at edges %0d to %0d (n), correct cell at edge %s",
             name, built, line, length, plural, cells[damaged].start_edge, n,
             relative(cells[correct].start_edge, n));
    $display("- damaged %s: in_credit_drop[0] at edges %s; DROP[0..6][0] = %s; output 5 delivered %0d cells, the correct one %s; partner credits %s",
             name, pulses, show_drops(drops), delivered[TARGET],
             when, show_counts());

    if (cells[correct].delivered_edge < 0) fail("the correct cell of edge n+1 was never delivered");
    for (int j = 0; j < 8; j++) begin
      for (int k = 0; k < expected[j].size(); k++)
        if (expected[j][k] != correct) fail($sformatf("%s cell %0d was never delivered", cells[expected[j][k]].what,
                                                       expected[j][k]));
    end
    if (drop_edges.size() != 1 || drop_edges[0] != n + 2)
      fail($sformatf("in_credit_drop[0] pulsed %0d times, at edges %s, expected once at n+2", drop_edges.size(), pulses));
    if (cells[correct].pulses != 0) fail("the correct cell was dropped");
    for (int cause = 0; cause < CAUSES; cause++) begin
      if (drops[cause] != want[cause]) fail($sformatf("DROP[%0d][0] = %0d, expected %0d", cause, drops[cause], want[cause]));
    end
    if (!all_home()) fail($sformatf("after the drain the partner holds %s credits, expected 8 of each", show_counts()));

    // probe: every crosspoint of the row must take exactly the partner's 8 credits, so that the plane's copy
    // is neither below nor above them; the ninth cell of each is sent without a credit and must be
    // dropped for no credit
    for (int j = 0; j < 8; j++) reg_write(16'h0100 + 16'(j), 32'd0);
    first_pulse = drop_edges.size();
    main_delivered = delivered_total();
    @(negedge clk);
    for (int r = 0; r < SLOTS; r++) begin
      for (int j = 0; j < 8; j++) begin
        void'(add_cell("probe", number, unicast_header(number, j), unicast_header(number, j), 1, 1'b1, 8'd1 << j, j,
                       1'b0, j, 1'b0));
        number++;
      end
    end
    for (int j = 0; j < 8; j++) begin
      void'(add_cell("overdraft", number, unicast_header(number, j), unicast_header(number, j), 1, 1'b1, 8'd0, j,
                     1'b1, -1, 1'b1));
      number++;
    end
    wait_sent();
    probe_first = cells[cells.size() - 8].end_edge;
    repeat (10) @(negedge clk);
    for (int j = 0; j < 8; j++) reg_write(16'h0100 + 16'(j), 32'd8);
    wait_drain();
    read_drops(probe_drops);

    for (int c = correct + 1; c < cells.size(); c++) begin
      if (cells[c].pulses != int'(cells[c].drop))
        fail($sformatf("%s cell %0d (edge %0d) got %0d drop pulses, expected %0d", cells[c].what, c, cells[c].end_edge,
                       cells[c].pulses, int'(cells[c].drop)));
    end
    for (int cause = 0; cause < CAUSES; cause++) begin
      if (probe_drops[cause] - drops[cause] != (cause == 1 ? 8 : 0))
        fail($sformatf("probe: DROP[%0d][0] went from %0d to %0d, expected %0d more", cause, drops[cause],
                       probe_drops[cause], cause == 1 ? 8 : 0));
    end
    if (drop_edges.size() - first_pulse != 8)
      fail($sformatf("probe: %0d drop pulses, expected 8", drop_edges.size() - first_pulse));
    if (!all_home()) fail($sformatf("after the probe the partner holds %s credits, expected 8 of each", show_counts()));
    $display("- damaged %s: probe: overdrafts sampled from edge %0d, %0d drop pulses, DROP[0..6][0] = %s, %0d cells delivered, partner credits %s",
             name, probe_first, drop_edges.size() - first_pulse, show_drops(probe_drops),
             delivered_total() - main_delivered, show_counts());

    passed[name] = errors.size() == 0;
    if (passed[name]) begin
      $display("damaged %s: PASS", name);
    end else begin
      text = errors[0];
      for (int k = 1; k < errors.size(); k++) text = {text, "; ", errors[k]};
      $display("damaged %s: FAIL %s", name, text);
    end
  endtask


  initial begin
    logic [15:0] check;
    int failed;

    check = crc_step(crc_step(16'hFFFF, "12345678", 64), "9", 8);
    if (check != 16'h29B1) begin
      $display("- damaged bench: crc of \"123456789\" is %04h, expected 29B1", check);
      bench_errors++;
    end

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

    // each variant after a core reset of its own
    run_variant("renamed");
    run_variant("flipped");
    run_variant("multicast");
    run_variant("long");

    failed = bench_errors;
    foreach (passed[name]) failed += int'(!passed[name]);
    if (failed == 0) $display("DAMAGED PASS");
    else $display("DAMAGED FAIL %0d", failed);
    $finish;
  end

  initial begin
    #200000;
    $display("- damaged bench: watchdog, the variants did not finish in 200 us");
    $display("DAMAGED FAIL %0d", 4);
    $finish;
  end

endmodule
