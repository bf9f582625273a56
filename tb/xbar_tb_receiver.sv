module xbar_tb_receiver (
  input  logic        clk,
  input  var int      index,
  input  logic [63:0] data,
  input  logic [15:0] header,
  input  logic [15:0] crc,
  input  logic        valid,
  input  logic        sop,
  input  logic        eop,
  output logic        credit
);

  import xbar_tb_pkg::*;

  localparam int PROMPT = 0;
  localparam int RANDOM_DELAY = 1;
  localparam int HOLD = 2;

  int outstanding = 0;
  int returns [$];
  bit open = 1'b0;
  int beats = 0;
  int start_edge = 0;
  logic [15:0] cell_header = '0;
  logic [63:0] cell_data [9] = '{default: '0};

  initial credit = 1'b0;

  // after a limit change the old limit holds for cells granted before the write took effect
  function automatic int limit_now();
    if (int'(edge_count) < limit_guard_until[index] && limit_guard[index] > credit_limit[index])
      return limit_guard[index];
    return credit_limit[index];
  endfunction

  always @(posedge clk) begin
    int now;
    now = int'(edge_count) + 1;
    if (!first_reset_settled) begin
      credit <= 1'b0;
    end else if (core_in_reset && reset_low_edges >= RESET_SETTLE) begin
      if (valid) fail($sformatf("out_valid[%0d] high during the core reset", index));
      open = 1'b0;
      outstanding = 0;
      returns.delete();
      credit <= 1'b0;
    end else begin
      // lane format
      if (!valid && (data != '0 || header != '0 || crc != '0))
        fail($sformatf("output %0d: data %016h, header %04h, crc %04h while out_valid is low", index, data, header, crc));
      if (valid && !sop && header != '0)
        fail($sformatf("output %0d: out_hdr %04h on a beat that is not a start beat", index, header));
      if (valid && !eop && crc != '0)
        fail($sformatf("output %0d: out_crc %04h on a beat that is not an end beat", index, crc));

      // cell assembly
      if (open && !valid && core_in_reset) begin
        open = 1'b0;
      end else if (open && !valid) begin
        fail($sformatf("output %0d: idle cycle inside a cell after %0d beats", index, beats));
        open = 1'b0;
      end
      if (valid && sop) begin
        if (open) fail($sformatf("output %0d: start beat inside a cell after %0d beats", index, beats));
        if (outstanding >= limit_now())
          fail($sformatf("output %0d: cell sent with %0d cells outstanding against a credit limit of %0d",
                         index, outstanding, limit_now()));
        outstanding++;
        open = 1'b1;
        beats = 0;
        cell_header = header;
        start_edge = now;
      end else if (valid && !open) begin
        fail($sformatf("output %0d: beat outside a cell", index));
      end
      if (valid && open) begin
        if (beats < 9) cell_data[beats] = data;
        beats++;
        if (beats > 8) begin
          fail($sformatf("output %0d: cell longer than 8 beats", index));
          open = 1'b0;
        end else if (eop) begin
          int record;
          record = match(index, cell_header, beats, cell_data, crc);
          if (record >= 0) round_robin(index, record, start_edge);
          if (record >= 0 && start_edge <= last_in_edge[record])
            fail($sformatf("output %0d: %s started at edge %0d, before its last beat arrived at edge %0d", index,
                           describe(record), start_edge, last_in_edge[record]));
          if (record >= 0 && latency_mode) begin
            int cycles;
            cycles = start_edge - last_in_edge[record];
            latency_samples++;
            if (cycles != latency_expected)
              fail($sformatf("output %0d: %s left %0d cycles after its last beat arrived, expected %0d",
                             index, describe(record), cycles, latency_expected));
            if (beats == 1 && cycles > latency_worst) latency_worst = cycles;
          end
          open = 1'b0;
          case (receiver_mode[index])
            RANDOM_DELAY: returns.push_back(now + $urandom_range(12));
            default: returns.push_back(now);
          endcase
        end
      end

      // credit return, one pulse a cycle
      if (spurious_credits[index] > 0 && outstanding == 0 && returns.size() == 0) begin
        credit <= 1'b1;
        spurious_credits[index]--;
      end else if (receiver_mode[index] != HOLD && returns.size() > 0 && returns[0] <= now) begin
        void'(returns.pop_front());
        outstanding--;
        credit <= 1'b1;
      end else begin
        credit <= 1'b0;
      end
    end
    receiver_busy[index] = open || returns.size() > 0 || spurious_credits[index] > 0;
  end

endmodule
