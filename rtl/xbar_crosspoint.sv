module xbar_crosspoint #(
  parameter int SLOTS = xbar_pkg::SLOTS
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        beat_valid,
  input  logic        beat_start,
  input  logic        beat_end,
  input  logic        beat_good,
  input  logic [3:0]  beat_index,
  input  logic [63:0] beat_data,
  input  logic [15:0] header,
  input  logic        target,

  input  logic        release_valid,
  input  logic [2:0]  release_slot,

  input  logic        read_en,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,

  output logic        push,
  output logic [21:0] push_desc
);

  logic [SLOTS-1:0] free;
  logic             open;
  logic [2:0]       slot;
  logic [2:0]       free_slot;
  logic             free_any;
  logic             start;
  logic             member;
  logic [2:0]       cell_slot;
  logic             take;
  logic             drop;
  logic [SLOTS-1:0] take_mask;
  logic [SLOTS-1:0] drop_mask;
  logic [SLOTS-1:0] release_mask;
  logic             write_en;
  logic [5:0]       write_addr;
  logic             collision;

  // lowest free slot
  always_comb begin
    free_slot = 3'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free[s]) begin
        free_slot = 3'(s);
      end
    end
  end

  assign free_any = |free;

  // cell membership of this beat
  assign start = beat_valid && beat_start;
  assign member = beat_start ? (target && free_any) : open;
  assign cell_slot = beat_start ? free_slot : slot;

  // write port
  assign write_en = beat_valid && member && !beat_index[3];
  assign write_addr = {cell_slot, beat_index[2:0]};

  // descriptor at the end of a good cell
  assign push = beat_valid && member && beat_end && beat_good;
  assign push_desc = {header, beat_index[2:0], cell_slot};

  // slot accounting
  assign take = start && member && !(beat_end && !beat_good);
  assign drop = open && (start || (beat_valid && beat_end && !beat_good));

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      take_mask[s] = take && free_slot == 3'(s);
      drop_mask[s] = drop && slot == 3'(s);
      release_mask[s] = release_valid && release_slot == 3'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free <= '1;
      open <= 1'b0;
      slot <= 3'd0;
    end else begin
      free <= (free & ~take_mask) | drop_mask | release_mask;
      if (beat_valid) begin
        open <= member && !beat_end;
      end
      if (start && member) begin
        slot <= free_slot;
      end
    end
  end

  xbar_sram_64x64 u_sram (
    .clk       (clk),
    .write_en  (write_en),
    .write_addr(write_addr),
    .write_data(beat_data),
    .read_en   (read_en),
    .read_addr (read_addr),
    .read_data (read_data)
  );

  // A word of the slot under read must not be written at or after the read
  // position, because those reads are still pending.
  assign collision = write_en && read_en && write_addr[5:3] == read_addr[5:3] && write_addr[2:0] >= read_addr[2:0];

  // The reset arrives through flops that start unknown, so the assertions wait
  // until it has been seen low once. Nothing but the assertions reads reset_seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  slot_reuse: assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen) !collision);

endmodule
