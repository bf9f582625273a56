module xbar_tb_partner (
  input  logic        clk,
  input  var int      index,
  input  var real     period_ns,
  output logic [63:0] data,
  output logic [15:0] header,
  output logic [15:0] crc,
  output logic        valid,
  output logic        sop,
  output logic        eop,
  input  logic [7:0]  credit,
  input  logic        credit_drop
);

  import xbar_tb_pkg::*;

  localparam int WINDOW = 64;

  int count [PORTS] = '{default: 8};
  int queue [$];
  int current = -1;
  int beat = 0;
  int idle_left = 0;
  bit gap_taken = 1'b0;
  bit was_in_reset = 1'b1;

  // end beats on their way to the drop pulse, oldest last
  bit pulse_expected [3] = '{default: 1'b0};
  logic [7:0] pulse_spend [3] = '{default: '0};
  int pulse_record [3] = '{default: 0};

  initial begin
    data = '0;
    header = '0;
    crc = '0;
    valid = 1'b0;
    sop = 1'b0;
    eop = 1'b0;
    foreach (count[k]) count[k] = 8;
    foreach (pulse_expected[k]) pulse_expected[k] = 1'b0;
    wait (loaded);
    for (int record = 0; record < records; record++) begin
      if (port_of(record) == index) queue.push_back(record);
    end
    next_phase[index] = queue.size() > 0 ? phase_of(queue[0]) : 1 << 30;
  end

  function automatic bit eligible(int record);
    for (int k = 0; k < PORTS; k++) begin
      if (guard_of(record)[k] && count[k] < 1) return 1'b0;
      if (zero_guard_of(record)[k] && count[k] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // a waiting multicast cell keeps the last credit of every crosspoint from unicast cells, so it is not
  // starved; among the others the cell for the emptiest crosspoint goes first
  function automatic int choose();
    int best;
    int best_score;
    bit multicast_waiting;
    logic [7:0] taken;
    best = -1;
    best_score = -1;
    multicast_waiting = 1'b0;
    taken = '0;
    for (int position = 0; position < queue.size() && position < WINDOW; position++) begin
      int record;
      int score;
      record = queue[position];
      if (phase_of(record) > released_phase) break;
      if (!may_pass(record)) begin
        if (best < 0 && !multicast_waiting && eligible(record)) best = record;
        break;
      end
      if (holds(record)) begin
        if (multicast_waiting) continue;
        if (eligible(record)) begin
          best = record;
          break;
        end
        multicast_waiting = 1'b1;
        continue;
      end
      if ((guard_of(record) & taken) != '0) continue;
      taken |= guard_of(record);
      if (!eligible(record)) continue;
      score = 99;
      for (int k = 0; k < PORTS; k++) begin
        if (guard_of(record)[k] && count[k] < score) score = count[k];
      end
      if (multicast_waiting && score < 2) continue;
      if (score > best_score) begin
        best = record;
        best_score = score;
      end
    end
    if (best >= 0) begin
      foreach (queue[position]) begin
        if (queue[position] == best) begin
          queue.delete(position);
          break;
        end
      end
    end
    return best;
  endfunction

  task automatic drive_idle(bit noise);
    valid <= noise ? 1'($urandom_range(1)) : 1'b0;
    sop <= 1'($urandom_range(1));
    eop <= 1'($urandom_range(1));
    data <= {$urandom, $urandom};
    header <= 16'($urandom);
    crc <= 16'($urandom);
  endtask

  always @(posedge clk) begin
    bit closing;
    if (core_in_reset) begin
      if (!was_in_reset) begin
        current = -1;
        idle_left = 0;
      end
      was_in_reset = 1'b1;
      foreach (count[k]) count[k] = 8;
      foreach (pulse_expected[k]) pulse_expected[k] = 1'b0;
      next_phase[index] = queue.size() > 0 ? phase_of(queue[0]) : 1 << 30;
      // a partner that is reset late holds its pins over the first edges, where the plane may still act on them
      if (!late_reset || reset_low_edges >= RESET_SETTLE) drive_idle(reset_noise);
    end else begin
      // drop pulse of the end beat that the plane sampled two edges ago
      if (credit_drop && !pulse_expected[2])
        fail($sformatf("in_credit_drop[%0d] with no dropped cell ending two cycles before", index));
      if (!credit_drop && pulse_expected[2])
        fail($sformatf("in_credit_drop[%0d] missing for %s (cause %0d)", index, describe(pulse_record[2]),
                       cause_of(pulse_record[2])));
      if (credit_drop && pulse_expected[2]) begin
        for (int k = 0; k < PORTS; k++) count[k] += int'(pulse_spend[2][k]);
      end
      pulse_expected[2] = pulse_expected[1];
      pulse_spend[2] = pulse_spend[1];
      pulse_record[2] = pulse_record[1];
      pulse_expected[1] = pulse_expected[0];
      pulse_spend[1] = pulse_spend[0];
      pulse_record[1] = pulse_record[0];
      pulse_expected[0] = 1'b0;

      for (int k = 0; k < PORTS; k++) begin
        if (credit[k]) begin
          count[k]++;
          if (count[k] > 8) fail($sformatf("in_credit[%0d] raises the credit of crosspoint (%0d,%0d) above 8",
                                           8 * index + k, index, k));
        end
      end

      if (measuring && queue.size() < WINDOW / 2) starved[index] = 1'b1;
      next_phase[index] = queue.size() > 0 ? phase_of(queue[0]) : 1 << 30;
    end

    // the first beat after the core reset is sampled at the fourth edge
    if (!core_in_reset && edges_since_release < 2) begin
      drive_idle(1'b0);
    end else if (!core_in_reset) begin
      if (was_in_reset) first_beat_edge[index] = -1;
      was_in_reset = 1'b0;

      if (current < 0 && idle_left == 0 && flood_left[index] == 0) begin
        current = choose();
        if (current >= 0) begin
          for (int k = 0; k < PORTS; k++) count[k] -= int'(spend_of(current)[k]);
          beat = 0;
          gap_taken = 1'b0;
          idle_left = gap_of(current);
        end
      end

      if (current >= 0 && idle_left == 0 && beat > 0 && gaps_of(current)[beat-1] && !gap_taken) begin
        idle_left = 1;
        gap_taken = 1'b1;
      end

      if (current < 0 && flood_left[index] > 0) begin
        flood_left[index]--;
        drive_idle(1'b0);
        valid <= 1'b1;
        sop <= 1'b0;
      end else if (current < 0 || idle_left > 0) begin
        if (idle_left > 0) idle_left--;
        drive_idle(1'b0);
      end else begin
        closing = beat == beats_of(current) - 1;
        if (beat == 0 && sop_first(current)) begin
          if (delivered(current)) push(current, $realtime + period_ns);
          if (first_beat_edge[index] < 0) first_beat_edge[index] = int'(edges_since_release) + 2;
        end
        valid <= 1'b1;
        sop <= beat == 0 && sop_first(current);
        eop <= closing && eop_last(current);
        data <= data_of(current, beat);
        header <= beat == 0 && sop_first(current) ? header_of(current) : 16'($urandom);
        crc <= closing && eop_last(current) ? crc_of(current) : 16'($urandom);
        if (closing) begin
          pulse_expected[0] = drop_pulse(current);
          pulse_spend[0] = spend_of(current);
          pulse_record[0] = current;
          last_in_edge[current] = int'(edge_count) + 2;
          sent_count[index]++;
          current = -1;
        end else begin
          beat++;
          gap_taken = 1'b0;
        end
      end
    end
    sending[index] = current >= 0;
    foreach (count[k]) credit_count[index][k] = count[k];
  end

endmodule
