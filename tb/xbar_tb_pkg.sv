package xbar_tb_pkg;

  localparam int PORTS = 8;
  localparam int CELL_WORDS = 49152;
  localparam int MAX_RECORDS = 4096;
  localparam int COMMAND_WORDS = 4;
  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_WRITES = 256;
  localparam int NO_WRITE = 255;
  localparam int NOT_ARRIVED = 1 << 30;

  // The cases are read from tests/cases/ beside the tb/ folder that holds this file, so that a
  // copy of the sources in the build folder reads its own. A bench compiled from the repository
  // gets a relative name, and runs from the repository root.
  localparam string SOURCE_NAME = "tb/xbar_tb_pkg.sv";
  string case_folder = "";

  // release number that REVISION reads, kept in the case folder for the bench and the model
  localparam string REVISION_NAME = "revision.hex";
  logic [31:0] revision = '0;

  // the plane may act on the first edges after rst_n falls, because the reset passes a synchronizer
  localparam int RESET_SETTLE = 6;

  // a record is three words of fields and then its beats
  logic [63:0] cells [CELL_WORDS];
  int offset [MAX_RECORDS];
  logic [63:0] script [COMMAND_WORDS*MAX_COMMANDS];
  int records = 0;
  bit loaded = 1'b0;

  // state common to the partners, receivers and sequencer
  int unsigned edge_count = 0;
  int released_phase = -1;
  bit core_in_reset = 1'b1;
  int unsigned reset_low_edges = 0;
  int unsigned edges_since_release = 0;
  int failures = 0;
  bit first_reset_settled = 1'b0;

  bit measuring = 1'b0;
  bit starved [PORTS] = '{default: 1'b0};
  int sent_count [PORTS] = '{default: 0};
  int first_beat_edge [PORTS] = '{default: -1};
  int next_phase [PORTS] = '{default: 0};
  bit sending [PORTS] = '{default: 1'b0};
  bit reset_noise = 1'b0;
  bit late_reset = 1'b0;
  int flood_left [PORTS] = '{default: 0};

  int credit_count [PORTS][PORTS] = '{default: '{default: 8}};
  int receiver_mode [PORTS] = '{default: 0};
  int credit_limit [PORTS] = '{default: 8};
  int limit_guard [PORTS] = '{default: 8};
  int limit_guard_until [PORTS] = '{default: 0};
  int spurious_credits [PORTS] = '{default: 0};
  bit receiver_busy [PORTS] = '{default: 1'b0};

  bit latency_mode = 1'b0;
  int latency_expected = 0;
  int latency_worst = -1;
  int latency_samples = 0;

  // record fields

  function automatic logic [63:0] word(int record, int index);
    return cells[offset[record]+index];
  endfunction

  function automatic int port_of(int record);
    return int'(word(record, 0)[7:0]);
  endfunction

  function automatic int beats_of(int record);
    return int'(word(record, 0)[11:8]);
  endfunction

  function automatic bit sop_first(int record);
    return word(record, 0)[12];
  endfunction

  function automatic bit eop_last(int record);
    return word(record, 0)[13];
  endfunction

  function automatic bit may_pass(int record);
    return word(record, 0)[14];
  endfunction

  function automatic bit delivered(int record);
    return word(record, 0)[15];
  endfunction

  function automatic bit drop_pulse(int record);
    return word(record, 0)[16];
  endfunction

  function automatic int cause_of(int record);
    return int'(word(record, 0)[23:20]);
  endfunction

  function automatic int phase_of(int record);
    return int'(word(record, 0)[31:24]);
  endfunction

  function automatic logic [7:0] spend_of(int record);
    return word(record, 0)[39:32];
  endfunction

  function automatic logic [7:0] guard_of(int record);
    return word(record, 0)[47:40];
  endfunction

  function automatic logic [7:0] zero_guard_of(int record);
    return word(record, 0)[55:48];
  endfunction

  function automatic int gap_of(int record);
    return int'(word(record, 0)[63:56]);
  endfunction

  function automatic logic [15:0] header_of(int record);
    return word(record, 1)[15:0];
  endfunction

  function automatic logic [15:0] crc_of(int record);
    return word(record, 1)[31:16];
  endfunction

  function automatic logic [15:0] out_crc_of(int record);
    return word(record, 1)[47:32];
  endfunction

  function automatic logic [7:0] gaps_of(int record);
    return word(record, 1)[55:48];
  endfunction

  function automatic int write_of(int record);
    return int'(word(record, 1)[63:56]);
  endfunction

  function automatic logic [7:0] old_mask(int record);
    return word(record, 2)[7:0];
  endfunction

  function automatic logic [7:0] new_mask(int record);
    return word(record, 2)[15:8];
  endfunction

  function automatic bit holds(int record);
    return word(record, 2)[16];
  endfunction

  function automatic logic [63:0] data_of(int record, int beat);
    return word(record, 3 + beat);
  endfunction

  // reporting

  function automatic void fail(string text);
    $display("BENCH FAIL %0t ns edge %0d: %s", $realtime, edge_count + 1, text);
    failures++;
    if (failures >= 20) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic string folder_of_cases();
    string source;
    int root;
    source = `__FILE__;
    root = source.len() - SOURCE_NAME.len();
    if (root < 0 || source.substr(root, source.len() - 1) != SOURCE_NAME) begin
      fail($sformatf("bench source %s does not end in %s", source, SOURCE_NAME));
      return "tests/cases/";
    end
    return {root == 0 ? "" : source.substr(0, root - 1), "tests/cases/"};
  endfunction

  function automatic void load(string test);
    string name;
    logic [31:0] revision_word [1];
    foreach (cells[k]) cells[k] = '0;
    foreach (script[k]) script[k] = '0;
    case_folder = folder_of_cases();
    revision_word[0] = '0;
    name = {case_folder, REVISION_NAME};
    $readmemh(name, revision_word);
    revision = revision_word[0];
    if (revision == '0 || $isunknown(revision)) fail($sformatf("%s holds no release number", name));
    if (revision[31:16] != '0) fail($sformatf("%s holds %08h, whose bits 31 to 16 must be zero", name, revision));
    name = {case_folder, test, "_cells.hex"};
    $readmemh(name, cells);
    name = {case_folder, test, "_script.hex"};
    $readmemh(name, script);
    records = 0;
    offset[0] = 0;
    while (records < MAX_RECORDS - 1 && beats_of(records) != 0) begin
      offset[records+1] = offset[records] + 3 + beats_of(records);
      records++;
    end
    if (offset[records] + 3 > CELL_WORDS || records == MAX_RECORDS - 1)
      fail($sformatf("%s%s_cells.hex holds more cells than the bench takes", case_folder, test));
    loaded = 1'b1;
  endfunction

  // table write windows, from the request rising to the acknowledge being sampled
  realtime write_request [MAX_WRITES] = '{default: 0.0};
  realtime write_acknowledge [MAX_WRITES] = '{default: 0.0};
  bit write_started [MAX_WRITES] = '{default: 1'b0};
  bit write_finished [MAX_WRITES] = '{default: 1'b0};
  bit write_resolved [MAX_WRITES] = '{default: 1'b0};
  bit write_resolved_new [MAX_WRITES] = '{default: 1'b0};

  // scoreboard

  int expected [PORTS][PORTS][$];
  logic [7:0] seen [MAX_RECORDS] = '{default: '0};
  realtime start_time [MAX_RECORDS] = '{default: 0.0};
  int last_in_edge [MAX_RECORDS] = '{default: 0};
  int open_records [$];

  // inputs served at an output while the oldest cell of another input waited there
  logic [PORTS-1:0] served_while_waiting [PORTS][PORTS] = '{default: '{default: '0}};

  function automatic void push(int record, realtime sampled);
    logic [7:0] union_mask;
    int port;
    port = port_of(record);
    union_mask = old_mask(record) | new_mask(record);
    seen[record] = '0;
    start_time[record] = sampled;
    last_in_edge[record] = NOT_ARRIVED;
    for (int output_port = 0; output_port < PORTS; output_port++) begin
      if (union_mask[output_port]) expected[port][output_port].push_back(record);
    end
    open_records.push_back(record);
  endfunction

  function automatic bit optional_at(int record, int output_port);
    return old_mask(record)[output_port] != new_mask(record)[output_port];
  endfunction

  function automatic string describe(int record);
    return $sformatf("record %0d (input %0d, header %04h, %0d beats, crc %04h)", record,
                     port_of(record), header_of(record), beats_of(record), out_crc_of(record));
  endfunction

  function automatic string difference(int record, logic [15:0] header, int beats,
                                       logic [63:0] data [9], logic [15:0] crc);
    if (header != header_of(record))
      return $sformatf("header %04h, expected %04h", header, header_of(record));
    if (beats != beats_of(record)) return $sformatf("%0d beats, expected %0d", beats, beats_of(record));
    for (int k = 0; k < beats; k++) begin
      if (data[k] != data_of(record, k))
        return $sformatf("beat %0d data %016h, expected %016h", k, data[k], data_of(record, k));
    end
    if (crc != out_crc_of(record)) return $sformatf("out_crc %04h, expected %04h", crc, out_crc_of(record));
    return "";
  endfunction

  // finds the cell among the heads of the queues of one output, skipping cells that may not come
  function automatic int match(int output_port, logic [15:0] header, int beats,
                               logic [63:0] data [9], logic [15:0] crc);
    string nearest;
    nearest = "";
    for (int port = 0; port < PORTS; port++) begin
      for (int position = 0; position < expected[port][output_port].size(); position++) begin
        int record;
        string text;
        record = expected[port][output_port][position];
        text = difference(record, header, beats, data, crc);
        if (text == "") begin
          for (int k = 0; k <= position; k++) void'(expected[port][output_port].pop_front());
          if (seen[record][output_port]) fail($sformatf("output %0d: %s delivered twice", output_port, describe(record)));
          seen[record][output_port] = 1'b1;
          return record;
        end
        if (position == 0 && header == header_of(record))
          nearest = $sformatf("; head of input %0d is %s, differs in %s", port, describe(record), text);
        if (!optional_at(record, output_port)) break;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      for (int position = 0; position < expected[port][output_port].size(); position++) begin
        int record;
        record = expected[port][output_port][position];
        if (difference(record, header, beats, data, crc) == "") begin
          fail($sformatf("output %0d: %s delivered out of order, %0d cells of input %0d expected before it",
                         output_port, describe(record), position, port));
          expected[port][output_port].delete(position);
          seen[record][output_port] = 1'b1;
          return record;
        end
      end
    end
    fail($sformatf("output %0d: cell with header %04h, %0d beats, beat 0 %016h, out_crc %04h matches no expected cell%s",
                   output_port, header, beats, data[0], crc, nearest));
    return -1;
  endfunction

  function automatic int mandatory_left();
    int count;
    count = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int output_port = 0; output_port < PORTS; output_port++) begin
        for (int position = 0; position < expected[port][output_port].size(); position++) begin
          if (!optional_at(expected[port][output_port][position], output_port)) count++;
        end
      end
    end
    return count;
  endfunction

  function automatic void report_left();
    int shown;
    shown = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int output_port = 0; output_port < PORTS; output_port++) begin
        for (int position = 0; position < expected[port][output_port].size(); position++) begin
          int record;
          record = expected[port][output_port][position];
          if (!optional_at(record, output_port) && shown < 8) begin
            fail($sformatf("output %0d never delivered %s", output_port, describe(record)));
            shown++;
          end
        end
      end
    end
  endfunction

  // a cell must reach exactly the outputs of the mask that its start saw
  function automatic void close_records();
    int in_window;
    in_window = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int output_port = 0; output_port < PORTS; output_port++) expected[port][output_port].delete();
    end
    foreach (open_records[k]) begin
      int record;
      int index;
      bit old_allowed;
      bit new_allowed;
      record = open_records[k];
      index = write_of(record);
      old_allowed = 1'b1;
      new_allowed = old_mask(record) == new_mask(record);
      if (index != NO_WRITE) begin
        if (write_resolved[index]) begin
          old_allowed = !write_resolved_new[index];
          new_allowed = write_resolved_new[index];
        end else if (write_started[index] && start_time[record] > write_request[index]) begin
          new_allowed = 1'b1;
          old_allowed = !(write_finished[index] && start_time[record] > write_acknowledge[index]);
          if (old_allowed) in_window++;
        end
      end
      if (!((old_allowed && seen[record] == old_mask(record)) || (new_allowed && seen[record] == new_mask(record))))
        fail($sformatf("%s reached outputs %08b, expected %08b%s", describe(record), seen[record],
                       old_allowed ? old_mask(record) : new_mask(record),
                       old_allowed && new_allowed ? $sformatf(" or %08b", new_mask(record)) : ""));
    end
    if (in_window > 0) $display("BENCH %0d cells started while their table write was in progress", in_window);
    open_records.delete();
  endfunction

  // a stored cell is ready for its grant 8 cycles after its last beat at the latest, and a grant leaves
  // within 8 cycles, so an input served twice while another input's cell was ready breaks the round robin
  function automatic void round_robin(int output_port, int record, int first_out_edge);
    int port;
    port = port_of(record);
    for (int other = 0; other < PORTS; other++) begin
      int waiting;
      if (other == port || expected[other][output_port].size() == 0) continue;
      waiting = expected[other][output_port][0];
      if (optional_at(waiting, output_port) || last_in_edge[waiting] == NOT_ARRIVED) continue;
      if (first_out_edge < last_in_edge[waiting] + 16) continue;
      if (served_while_waiting[output_port][other][port])
        fail($sformatf("output %0d served input %0d twice while %s waited", output_port, port, describe(waiting)));
      served_while_waiting[output_port][other][port] = 1'b1;
    end
    served_while_waiting[output_port][port] = '0;
  endfunction

  function automatic void flush();
    for (int port = 0; port < PORTS; port++) begin
      for (int output_port = 0; output_port < PORTS; output_port++) begin
        expected[port][output_port].delete();
        served_while_waiting[output_port][port] = '0;
      end
    end
    open_records.delete();
  endfunction

endpackage
