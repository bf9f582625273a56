module xbar_column #(
  parameter int SLOTS = xbar_pkg::SLOTS,
  parameter int PORTS = xbar_pkg::PORTS
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   test_en,

  input  logic [PORTS-1:0]       push,
  input  logic [PORTS-1:0][21:0] push_desc,

  output logic [PORTS-1:0]       read_en,
  output logic [5:0]             read_addr,
  input  logic [PORTS-1:0][63:0] read_data,
  output logic [PORTS-1:0]       release_valid,
  output logic [2:0]             release_slot,

  input  logic                   credit,
  input  logic [4:0]             credit_limit,

  output logic [63:0]            ob_data,
  output logic [15:0]            ob_hdr,
  output logic                   ob_valid,
  output logic                   ob_sop,
  output logic                   ob_eop
);

  logic [4:0]             limit;
  logic [4:0]             outstanding;
  logic                   credit_taken;
  logic [PORTS-1:0]       not_empty;
  logic [PORTS-1:0][21:0] head;
  logic                   allowed;
  logic [PORTS-1:0]       request;
  logic [PORTS-1:0]       grant;
  logic                   granted;
  logic [21:0]            granted_desc;
  logic [2:0]             beats_left;
  logic                   read_valid;
  logic                   read_sop;
  logic                   read_eop;
  logic [15:0]            read_hdr;
  logic                   delay_clk;
  logic [PORTS-1:0]       delay_select;
  logic                   delay_valid;
  logic                   delay_sop;
  logic                   delay_eop;
  logic [15:0]            delay_hdr;
  logic                   out_clk;
  logic [63:0]            selected_data;

  // descriptor fifos
  for (genvar i = 0; i < PORTS; i++) begin : gen_fifo
    xbar_desc_fifo #(
      .DEPTH(SLOTS),
      .WIDTH(22)
    ) u_fifo (
      .clk      (clk),
      .reset_n  (reset_n),
      .test_en  (test_en),
      .push     (push[i]),
      .push_data(push_desc[i]),
      .pop      (grant[i]),
      .not_empty(not_empty[i]),
      .head     (head[i])
    );
  end

  // egress credit
  assign allowed = beats_left == 3'd0 && outstanding < limit;
  assign credit_taken = credit && outstanding != 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      limit <= 5'd0;
      outstanding <= 5'd0;
    end else begin
      limit <= credit_limit;
      if (granted && !credit_taken) begin
        outstanding <= outstanding + 5'd1;
      end else if (credit_taken && !granted) begin
        outstanding <= outstanding - 5'd1;
      end
    end
  end

  // round-robin grant
  assign request = not_empty & {PORTS{allowed}};

  xbar_rr_arbiter #(
    .WIDTH(PORTS)
  ) u_arbiter (
    .clk    (clk),
    .reset_n(reset_n),
    .request(request),
    .grant  (grant),
    .granted(granted)
  );

  always_comb begin
    granted_desc = '0;
    for (int i = 0; i < PORTS; i++) begin
      granted_desc = granted_desc | (head[i] & {22{grant[i]}});
    end
  end

  // read sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= '0;
      read_en <= '0;
      read_addr <= 6'd0;
      beats_left <= 3'd0;
      read_valid <= 1'b0;
      read_sop <= 1'b0;
      read_eop <= 1'b0;
    end else begin
      release_valid <= grant;
      if (granted) begin
        read_en <= grant;
        read_addr <= {granted_desc[2:0], 3'd0};
        beats_left <= granted_desc[5:3];
        read_valid <= 1'b1;
        read_sop <= 1'b1;
        read_eop <= granted_desc[5:3] == 3'd0;
      end else if (beats_left != 3'd0) begin
        read_addr[2:0] <= read_addr[2:0] + 3'd1;
        beats_left <= beats_left - 3'd1;
        read_sop <= 1'b0;
        read_eop <= beats_left == 3'd1;
      end else begin
        read_en <= '0;
        read_valid <= 1'b0;
        read_sop <= 1'b0;
        read_eop <= 1'b0;
      end
    end
  end

  // Header and slot load in every cycle and are read only after a grant. The
  // slot copy keeps the release decode off the sram address nets.
  always_ff @(posedge clk) begin
    read_hdr <= granted_desc[21:6];
    release_slot <= granted_desc[2:0];
  end

  // delay stage over the sram read
  xbar_clock_gate u_delay_gate (
    .clk      (clk),
    .enable   (read_valid || delay_valid || !reset_n),
    .test_en  (test_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (!reset_n) begin
      delay_select <= '0;
      delay_valid <= 1'b0;
      delay_sop <= 1'b0;
      delay_eop <= 1'b0;
    end else begin
      delay_select <= read_en;
      delay_valid <= read_valid;
      delay_sop <= read_sop;
      delay_eop <= read_eop;
    end
  end

  always_ff @(posedge delay_clk) begin
    delay_hdr <= read_hdr;
  end

  // read mux and outbound registers
  always_comb begin
    selected_data = '0;
    for (int i = 0; i < PORTS; i++) begin
      selected_data = selected_data | (read_data[i] & {64{delay_select[i]}});
    end
  end

  xbar_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (delay_valid || ob_valid || !reset_n),
    .test_en  (test_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!reset_n) begin
      ob_valid <= 1'b0;
      ob_sop <= 1'b0;
      ob_eop <= 1'b0;
    end else begin
      ob_valid <= delay_valid;
      ob_sop <= delay_sop;
      ob_eop <= delay_eop;
    end
  end

  always_ff @(posedge out_clk) begin
    ob_data <= selected_data;
    ob_hdr <= delay_sop ? delay_hdr : 16'd0;
  end

endmodule
