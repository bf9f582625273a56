module xbar_ingress_lane (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic [63:0] in_data,
  input  logic [15:0] in_hdr,
  input  logic [15:0] in_crc,
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic        in_eop,

  input  logic [31:0] lookup_data,
  input  logic        lookup_lost,

  input  logic [7:0]  credit_available,
  output logic [7:0]  credit_deduct,
  output logic [7:0]  credit_restore,
  output logic [7:0]  cut_return,
  output logic [7:0]  end_return,
  output logic        credit_drop,
  output logic [6:0]  drop_event,

  output logic [63:0] ib_data,
  output logic [15:0] ib_hdr,
  output logic        ib_valid,
  output logic        ib_sop,
  output logic        ib_eop,
  output logic        ib_good,
  output logic [7:0]  ib_dest
);

  // port registers
  logic        port_clk;
  logic [63:0] port_data;
  logic [15:0] port_hdr;
  logic [15:0] port_crc;
  logic        port_valid;
  logic        port_sop;
  logic        port_eop;

  xbar_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (in_valid | !rst_core_n),
    .test_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
    port_hdr <= in_hdr;
    port_crc <= in_crc;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      port_valid <= 1'b0;
      port_sop <= 1'b0;
      port_eop <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_sop <= in_sop;
      port_eop <= in_eop;
    end
  end

  // cell state
  logic        cell_open;
  logic [3:0]  beat_count;
  logic        cell_no_credit;
  logic        cell_empty_mask;
  logic        cell_lookup_lost;
  logic [7:0]  cell_mask;
  logic [7:0]  cell_deducted;
  logic [15:0] crc_state;

  // framing
  logic start_beat;
  logic inside_beat;
  logic stray_beat;
  logic ninth_beat;
  logic end_beat;
  logic close_beat;
  logic cut_short;

  assign start_beat = port_valid & port_sop;
  assign inside_beat = port_valid & !port_sop & cell_open;
  assign stray_beat = port_valid & !port_sop & !cell_open;
  assign ninth_beat = inside_beat & (beat_count == 4'(xbar_pkg::BEATS));
  assign end_beat = (start_beat | inside_beat) & port_eop & !ninth_beat;
  assign close_beat = end_beat | ninth_beat;
  assign cut_short = start_beat & cell_open;

  // destination and credit check
  logic       multicast;
  logic [7:0] unicast_mask;
  logic [7:0] group_mask;
  logic [7:0] credit_needed;
  logic       credit_ok;
  logic       start_empty_mask;
  logic       start_lookup_lost;
  logic       start_accepted;
  logic [7:0] start_mask;

  assign multicast = port_hdr[15];
  assign unicast_mask = 8'd1 << port_hdr[2:0];
  assign group_mask = lookup_data[8 * port_hdr[1:0] +: 8];
  assign credit_needed = multicast ? 8'hff : unicast_mask;
  assign credit_ok = &(credit_available | ~credit_needed);

  // A lost lookup read no mask, so its cell counts as busy and never as an
  // empty mask. Credits are taken whenever they are there, also for a cell
  // that is dropped at its start, so that the drop or the cut gives back
  // exactly what the partner spent.
  assign start_lookup_lost = multicast & lookup_lost;
  assign start_empty_mask = multicast & !lookup_lost & (group_mask == 8'd0);
  assign start_accepted = credit_ok & !start_empty_mask & !start_lookup_lost;
  assign start_mask = multicast ? group_mask : unicast_mask;
  assign credit_deduct = (start_beat & credit_ok) ? credit_needed : 8'd0;

  // running crc
  logic [15:0] crc_next;
  logic        crc_match;

  xbar_crc_beat u_crc (
    .first(start_beat),
    .hdr  (port_hdr),
    .state(crc_state),
    .data (port_data),
    .next (crc_next)
  );

  assign crc_match = crc_next == port_crc;

  // attributes of the cell that this beat belongs to
  logic       current_no_credit;
  logic       current_empty_mask;
  logic       current_lookup_lost;
  logic [7:0] current_mask;
  logic [7:0] current_deducted;
  logic       cell_good;
  logic       cell_dropped;

  assign current_no_credit = start_beat ? !credit_ok : cell_no_credit;
  assign current_empty_mask = start_beat ? start_empty_mask : cell_empty_mask;
  assign current_lookup_lost = start_beat ? start_lookup_lost : cell_lookup_lost;
  assign current_mask = start_beat ? start_mask : cell_mask;
  assign current_deducted = start_beat ? credit_deduct : cell_deducted;
  assign cell_good = end_beat & crc_match & !current_no_credit & !current_empty_mask & !current_lookup_lost;
  assign cell_dropped = close_beat & !cell_good;

  // drop causes in priority order
  logic [6:0] close_cause;
  logic [6:0] cut_cause;
  logic [6:0] stray_cause;

  always_comb begin
    close_cause = 7'd0;
    if (cell_dropped) begin
      if (end_beat & !crc_match) begin
        close_cause[xbar_pkg::DROP_CRC] = 1'b1;
      end else if (current_no_credit) begin
        close_cause[xbar_pkg::DROP_CREDIT] = 1'b1;
      end else if (current_empty_mask) begin
        close_cause[xbar_pkg::DROP_MASK] = 1'b1;
      end else if (ninth_beat) begin
        close_cause[xbar_pkg::DROP_LONG] = 1'b1;
      end else begin
        close_cause[xbar_pkg::DROP_BUSY] = 1'b1;
      end
    end
  end

  always_comb begin
    cut_cause = 7'd0;
    if (cut_short) begin
      if (cell_no_credit) begin
        cut_cause[xbar_pkg::DROP_CREDIT] = 1'b1;
      end else if (cell_empty_mask) begin
        cut_cause[xbar_pkg::DROP_MASK] = 1'b1;
      end else begin
        cut_cause[xbar_pkg::DROP_CUT] = 1'b1;
      end
    end
  end

  always_comb begin
    stray_cause = 7'd0;
    stray_cause[xbar_pkg::DROP_STRAY] = stray_beat;
  end

  // A start beat can cut one cell short and drop its own single-beat cell
  // for the same cause, which can only be no credit or an empty mask. The
  // second event waits in a carry bit and leaves on the next cycle, which
  // never holds two events of that cause.
  logic [6:0] new_events;
  logic [6:0] carried_events;
  logic       carry_credit;
  logic       carry_mask;
  logic [6:0] event_any;
  logic       two_credit_events;
  logic       two_mask_events;

  assign new_events = cut_cause | close_cause | stray_cause;
  assign carried_events = (7'(carry_credit) << xbar_pkg::DROP_CREDIT) | (7'(carry_mask) << xbar_pkg::DROP_MASK);
  assign event_any = new_events | carried_events;

  // at least two of carry, cut and close
  assign two_credit_events = (carry_credit & cut_cause[xbar_pkg::DROP_CREDIT])
                           | (carry_credit & close_cause[xbar_pkg::DROP_CREDIT])
                           | (cut_cause[xbar_pkg::DROP_CREDIT] & close_cause[xbar_pkg::DROP_CREDIT]);
  assign two_mask_events = (carry_mask & cut_cause[xbar_pkg::DROP_MASK])
                         | (carry_mask & close_cause[xbar_pkg::DROP_MASK])
                         | (cut_cause[xbar_pkg::DROP_MASK] & close_cause[xbar_pkg::DROP_MASK]);

  single_carry: assert property (@(posedge clk) disable iff (rst_core_n !== 1'b1)
    !(carry_credit & cut_cause[xbar_pkg::DROP_CREDIT] & close_cause[xbar_pkg::DROP_CREDIT])
    && !(carry_mask & cut_cause[xbar_pkg::DROP_MASK] & close_cause[xbar_pkg::DROP_MASK]));

  // cell state update
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      cell_open <= 1'b0;
      beat_count <= 4'd0;
      cell_no_credit <= 1'b0;
      cell_empty_mask <= 1'b0;
      cell_lookup_lost <= 1'b0;
      cell_mask <= 8'd0;
      cell_deducted <= 8'd0;
    end else if (start_beat) begin
      cell_open <= !port_eop;
      beat_count <= 4'd1;
      cell_no_credit <= !credit_ok;
      cell_empty_mask <= start_empty_mask;
      cell_lookup_lost <= start_lookup_lost;
      cell_mask <= start_mask;
      cell_deducted <= credit_deduct;
    end else if (inside_beat) begin
      cell_open <= !close_beat;
      beat_count <= beat_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_beat | inside_beat) begin
      crc_state <= crc_next;
    end
  end

  // credit results and drop events
  logic [7:0] closed_deducted;
  logic [7:0] closed_untargeted;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      credit_drop <= 1'b0;
      closed_deducted <= 8'd0;
      closed_untargeted <= 8'd0;
      cut_return <= 8'd0;
      drop_event <= 7'd0;
      carry_credit <= 1'b0;
      carry_mask <= 1'b0;
    end else begin
      credit_drop <= cell_dropped;
      closed_deducted <= close_beat ? current_deducted : 8'd0;
      closed_untargeted <= close_beat ? (current_deducted & ~current_mask) : 8'd0;
      cut_return <= cut_short ? cell_deducted : 8'd0;
      drop_event <= event_any;
      carry_credit <= two_credit_events;
      carry_mask <= two_mask_events;
    end
  end

  // the crc result selects these after the register, off its own path
  assign credit_restore = credit_drop ? closed_deducted : 8'd0;
  assign end_return = ib_good ? closed_untargeted : 8'd0;

  // forwarding to the partitions
  logic forward_clk;

  xbar_clock_gate u_forward_gate (
    .clk      (clk),
    .enable   (port_valid | !rst_core_n),
    .test_en  (scan_en),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    ib_data <= port_data;
    ib_hdr <= port_hdr;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ib_valid <= 1'b0;
      ib_sop <= 1'b0;
      ib_eop <= 1'b0;
      ib_good <= 1'b0;
      ib_dest <= 8'd0;
    end else begin
      ib_valid <= start_beat | inside_beat;
      ib_sop <= start_beat;
      ib_eop <= close_beat;
      ib_good <= cell_good;
      ib_dest <= (start_beat & start_accepted) ? start_mask : 8'd0;
    end
  end

endmodule
