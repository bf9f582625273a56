module xbar_part #(
  parameter int SLOTS = xbar_pkg::SLOTS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic [511:0] ib_data,
  input  logic [127:0] ib_hdr,
  input  logic [15:0]  ib_dest,
  input  logic [7:0]   ib_valid,
  input  logic [7:0]   ib_sop,
  input  logic [7:0]   ib_eop,
  input  logic [7:0]   ib_good,

  output logic [15:0]  xp_free,

  output logic [127:0] ob_data,
  output logic [31:0]  ob_hdr,
  output logic [1:0]   ob_valid,
  output logic [1:0]   ob_sop,
  output logic [1:0]   ob_eop,

  input  logic [1:0]   ob_credit,
  input  logic [9:0]   cfg_credit_limit
);

  localparam int PORTS = xbar_pkg::PORTS;

  logic reset_n;

  logic [PORTS-1:0]       beat_valid;
  logic [PORTS-1:0]       beat_start;
  logic [PORTS-1:0]       beat_end;
  logic [PORTS-1:0]       beat_good;
  logic [PORTS-1:0][3:0]  beat_index;
  logic [PORTS-1:0][63:0] beat_data;
  logic [PORTS-1:0][15:0] header;
  logic [PORTS-1:0][1:0]  target;

  logic [1:0][PORTS-1:0]       push;
  logic [1:0][PORTS-1:0][21:0] push_desc;
  logic [1:0][PORTS-1:0]       read_en;
  logic [1:0][5:0]             read_addr;
  logic [1:0][PORTS-1:0][63:0] read_data;
  logic [1:0][PORTS-1:0]       release_valid;
  logic [1:0][2:0]             release_slot;

  logic [3:0] unused_scan_in;

  // scan chains are stitched in the layout
  assign scan_out = '0;
  assign unused_scan_in = scan_in;

  // local reset stage
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // inbound lanes
  for (genvar i = 0; i < PORTS; i++) begin : gen_input
    xbar_inbound u_inbound (
      .clk       (clk),
      .reset_n   (reset_n),
      .test_en   (scan_en),
      .lane_data (ib_data[64*i +: 64]),
      .lane_hdr  (ib_hdr[16*i +: 16]),
      .lane_dest (ib_dest[2*i +: 2]),
      .lane_valid(ib_valid[i]),
      .lane_sop  (ib_sop[i]),
      .lane_eop  (ib_eop[i]),
      .lane_good (ib_good[i]),
      .beat_valid(beat_valid[i]),
      .beat_start(beat_start[i]),
      .beat_end  (beat_end[i]),
      .beat_good (beat_good[i]),
      .beat_index(beat_index[i]),
      .beat_data (beat_data[i]),
      .header    (header[i]),
      .target    (target[i])
    );

    // crosspoints of this row
    for (genvar j = 0; j < 2; j++) begin : gen_output
      xbar_crosspoint #(
        .SLOTS(SLOTS)
      ) u_crosspoint (
        .clk          (clk),
        .reset_n      (reset_n),
        .beat_valid   (beat_valid[i]),
        .beat_start   (beat_start[i]),
        .beat_end     (beat_end[i]),
        .beat_good    (beat_good[i]),
        .beat_index   (beat_index[i]),
        .beat_data    (beat_data[i]),
        .header       (header[i]),
        .target       (target[i][j]),
        .release_valid(release_valid[j][i]),
        .release_slot (release_slot[j]),
        .read_en      (read_en[j][i]),
        .read_addr    (read_addr[j]),
        .read_data    (read_data[j][i]),
        .push         (push[j][i]),
        .push_desc    (push_desc[j][i])
      );

      assign xp_free[2*i+j] = release_valid[j][i];
    end
  end

  // column schedulers and outbound registers
  for (genvar j = 0; j < 2; j++) begin : gen_column
    xbar_column #(
      .SLOTS(SLOTS)
    ) u_column (
      .clk          (clk),
      .reset_n      (reset_n),
      .test_en      (scan_en),
      .push         (push[j]),
      .push_desc    (push_desc[j]),
      .read_en      (read_en[j]),
      .read_addr    (read_addr[j]),
      .read_data    (read_data[j]),
      .release_valid(release_valid[j]),
      .release_slot (release_slot[j]),
      .credit       (ob_credit[j]),
      .credit_limit (cfg_credit_limit[5*j +: 5]),
      .ob_data      (ob_data[64*j +: 64]),
      .ob_hdr       (ob_hdr[16*j +: 16]),
      .ob_valid     (ob_valid[j]),
      .ob_sop       (ob_sop[j]),
      .ob_eop       (ob_eop[j])
    );
  end

endmodule
