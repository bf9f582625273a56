module xbar_plane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,

  input  logic [511:0] in_data,
  input  logic [127:0] in_hdr,
  input  logic [127:0] in_crc,
  input  logic [7:0]   in_valid,
  input  logic [7:0]   in_sop,
  input  logic [7:0]   in_eop,
  output logic [63:0]  in_credit,
  output logic [7:0]   in_credit_drop,

  output logic [511:0] out_data,
  output logic [127:0] out_hdr,
  output logic [127:0] out_crc,
  output logic [7:0]   out_valid,
  output logic [7:0]   out_sop,
  output logic [7:0]   out_eop,
  input  logic [7:0]   out_credit,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // core reset
  logic rst_core_n;
  logic part_rst_n;

  xbar_reset_sync u_core_reset (
    .clk        (clk),
    .rst_async_n(rst_n),
    .rst_sync_n (rst_core_n)
  );

  always_ff @(posedge clk) begin
    part_rst_n <= rst_core_n;
  end

  // register port and register file
  logic        access_start;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic [39:0] credit_limit;
  logic [55:0] drop_event;
  logic        table_start;
  logic        table_we;
  logic [7:0]  table_select;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [7:0]  table_done;
  logic [31:0] table_rdata;

  xbar_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .access_start(access_start),
    .access_we   (access_we),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_done (access_done),
    .access_rdata(access_rdata)
  );

  xbar_reg_core u_reg_core (
    .clk         (clk),
    .rst_core_n  (rst_core_n),
    .access_start(access_start),
    .access_we   (access_we),
    .access_addr (access_addr),
    .access_wdata(access_wdata),
    .access_done (access_done),
    .access_rdata(access_rdata),
    .credit_limit(credit_limit),
    .drop_event  (drop_event),
    .table_start (table_start),
    .table_we    (table_we),
    .table_select(table_select),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_done  (table_done),
    .table_rdata (table_rdata)
  );

  // partition buses
  logic [511:0] ib_data;
  logic [127:0] ib_hdr;
  logic [7:0]   ib_valid;
  logic [7:0]   ib_sop;
  logic [7:0]   ib_eop;
  logic [7:0]   ib_good;
  logic [63:0]  lane_dest;
  logic [15:0]  ib_dest [4];
  logic [15:0]  xp_free [4];
  logic [127:0] ob_data [4];
  logic [31:0]  ob_hdr [4];
  logic [1:0]   ob_valid [4];
  logic [1:0]   ob_sop [4];
  logic [1:0]   ob_eop [4];
  logic [1:0]   ob_credit [4];
  logic [3:0]   part_scan [5];
  logic [63:0]  slot_free;
  logic [7:0]   egress_credit;

  // ingress lanes with their group tables and credit return
  logic [31:0] replica_rdata [8];

  for (genvar i = 0; i < 8; i++) begin : g_input
    logic [31:0] lookup_data;
    logic        lookup_lost;
    logic        hold_credits;
    logic [7:0]  credit_available;
    logic [7:0]  credit_deduct;
    logic [7:0]  credit_restore;
    logic [7:0]  cut_return;
    logic [7:0]  end_return;

    xbar_group_table u_table (
      .clk         (clk),
      .rst_core_n  (rst_core_n),
      .lookup      (in_valid[i] & in_sop[i] & in_hdr[16 * i + 15]),
      .lookup_addr (in_hdr[16 * i + 2 +: 8]),
      .lookup_data (lookup_data),
      .lookup_lost (lookup_lost),
      .table_start (table_start),
      .table_we    (table_we),
      .table_select(table_select[i]),
      .table_addr  (table_addr),
      .table_wdata (table_wdata),
      .table_done  (table_done[i]),
      .table_rdata (replica_rdata[i]),
      .hold_credits(hold_credits)
    );

    xbar_ingress_lane u_lane (
      .clk             (clk),
      .rst_core_n      (rst_core_n),
      .scan_en         (scan_en),
      .in_data         (in_data[64 * i +: 64]),
      .in_hdr          (in_hdr[16 * i +: 16]),
      .in_crc          (in_crc[16 * i +: 16]),
      .in_valid        (in_valid[i]),
      .in_sop          (in_sop[i]),
      .in_eop          (in_eop[i]),
      .lookup_data     (lookup_data),
      .lookup_lost     (lookup_lost),
      .credit_available(credit_available),
      .credit_deduct   (credit_deduct),
      .credit_restore  (credit_restore),
      .cut_return      (cut_return),
      .end_return      (end_return),
      .credit_drop     (in_credit_drop[i]),
      .drop_event      (drop_event[7 * i +: 7]),
      .ib_data         (ib_data[64 * i +: 64]),
      .ib_hdr          (ib_hdr[16 * i +: 16]),
      .ib_valid        (ib_valid[i]),
      .ib_sop          (ib_sop[i]),
      .ib_eop          (ib_eop[i]),
      .ib_good         (ib_good[i]),
      .ib_dest         (lane_dest[8 * i +: 8])
    );

    xbar_credit_return u_credit (
      .clk             (clk),
      .rst_core_n      (rst_core_n),
      .hold_credits    (hold_credits),
      .slot_free       (slot_free[8 * i +: 8]),
      .cut_return      (cut_return),
      .end_return      (end_return),
      .credit_deduct   (credit_deduct),
      .credit_restore  (credit_restore),
      .credit          (in_credit[8 * i +: 8]),
      .credit_available(credit_available)
    );
  end

  // read data of the selected replica
  always_comb begin
    table_rdata = 32'd0;
    for (int i = 0; i < 8; i++) begin
      table_rdata = table_rdata | (replica_rdata[i] & {32{table_select[i]}});
    end
  end

  // partitions
  assign part_scan[0] = scan_in[3:0];

  for (genvar k = 0; k < xbar_pkg::PARTS; k++) begin : g_part
    for (genvar i = 0; i < 8; i++) begin : g_row
      for (genvar j = 0; j < 2; j++) begin : g_column
        assign ib_dest[k][2 * i + j] = lane_dest[8 * i + 2 * k + j];
        assign slot_free[8 * i + 2 * k + j] = xp_free[k][2 * i + j];
      end
    end

    assign ob_credit[k] = egress_credit[2 * k +: 2];
  end

  xbar_part u_part0 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (part_scan[0]),
    .scan_out        (part_scan[1]),
    .ib_data         (ib_data),
    .ib_hdr          (ib_hdr),
    .ib_dest         (ib_dest[0]),
    .ib_valid        (ib_valid),
    .ib_sop          (ib_sop),
    .ib_eop          (ib_eop),
    .ib_good         (ib_good),
    .xp_free         (xp_free[0]),
    .ob_data         (ob_data[0]),
    .ob_hdr          (ob_hdr[0]),
    .ob_valid        (ob_valid[0]),
    .ob_sop          (ob_sop[0]),
    .ob_eop          (ob_eop[0]),
    .ob_credit       (ob_credit[0]),
    .cfg_credit_limit(credit_limit[9:0])
  );

  xbar_part u_part1 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (part_scan[1]),
    .scan_out        (part_scan[2]),
    .ib_data         (ib_data),
    .ib_hdr          (ib_hdr),
    .ib_dest         (ib_dest[1]),
    .ib_valid        (ib_valid),
    .ib_sop          (ib_sop),
    .ib_eop          (ib_eop),
    .ib_good         (ib_good),
    .xp_free         (xp_free[1]),
    .ob_data         (ob_data[1]),
    .ob_hdr          (ob_hdr[1]),
    .ob_valid        (ob_valid[1]),
    .ob_sop          (ob_sop[1]),
    .ob_eop          (ob_eop[1]),
    .ob_credit       (ob_credit[1]),
    .cfg_credit_limit(credit_limit[19:10])
  );

  xbar_part u_part2 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (part_scan[2]),
    .scan_out        (part_scan[3]),
    .ib_data         (ib_data),
    .ib_hdr          (ib_hdr),
    .ib_dest         (ib_dest[2]),
    .ib_valid        (ib_valid),
    .ib_sop          (ib_sop),
    .ib_eop          (ib_eop),
    .ib_good         (ib_good),
    .xp_free         (xp_free[2]),
    .ob_data         (ob_data[2]),
    .ob_hdr          (ob_hdr[2]),
    .ob_valid        (ob_valid[2]),
    .ob_sop          (ob_sop[2]),
    .ob_eop          (ob_eop[2]),
    .ob_credit       (ob_credit[2]),
    .cfg_credit_limit(credit_limit[29:20])
  );

  xbar_part u_part3 (
    .clk             (clk),
    .rst_n           (part_rst_n),
    .scan_en         (scan_en),
    .scan_in         (part_scan[3]),
    .scan_out        (part_scan[4]),
    .ib_data         (ib_data),
    .ib_hdr          (ib_hdr),
    .ib_dest         (ib_dest[3]),
    .ib_valid        (ib_valid),
    .ib_sop          (ib_sop),
    .ib_eop          (ib_eop),
    .ib_good         (ib_good),
    .xp_free         (xp_free[3]),
    .ob_data         (ob_data[3]),
    .ob_hdr          (ob_hdr[3]),
    .ob_valid        (ob_valid[3]),
    .ob_sop          (ob_sop[3]),
    .ob_eop          (ob_eop[3]),
    .ob_credit       (ob_credit[3]),
    .cfg_credit_limit(credit_limit[39:30])
  );

  // chains 0 to 3 run through the partitions, chain 4 is stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = scan_in[4];
  assign scan_out = {1'b0, part_scan[4]};

  // egress lanes
  for (genvar j = 0; j < 8; j++) begin : g_output
    xbar_egress_lane u_lane (
      .clk       (clk),
      .rst_core_n(rst_core_n),
      .scan_en   (scan_en),
      .ob_data   (ob_data[j / 2][64 * (j % 2) +: 64]),
      .ob_hdr    (ob_hdr[j / 2][16 * (j % 2) +: 16]),
      .ob_valid  (ob_valid[j / 2][j % 2]),
      .ob_sop    (ob_sop[j / 2][j % 2]),
      .ob_eop    (ob_eop[j / 2][j % 2]),
      .ob_credit (egress_credit[j]),
      .out_data  (out_data[64 * j +: 64]),
      .out_hdr   (out_hdr[16 * j +: 16]),
      .out_crc   (out_crc[16 * j +: 16]),
      .out_valid (out_valid[j]),
      .out_sop   (out_sop[j]),
      .out_eop   (out_eop[j]),
      .out_credit(out_credit[j])
    );
  end

endmodule
