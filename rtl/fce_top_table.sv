module fce_top_table
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [1:0] cfg_format,

  input  logic cb_aw_valid,
  input  logic cb_aw_ready,
  input  logic [63:8] cb_aw_addr,
  output logic cb_stall,

  input  logic [LANES-1:0] disp_valid,
  input  logic [SLOT_BITS-1:0] disp_slot,
  input  logic [63:8] disp_tile_addr,

  input  logic [LANES-1:0] done_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] done_slot,

  input  logic [LANES-1:0] lookup_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] lookup_slot,
  output logic [63:8] lookup_addr
);

  logic [63:8] entry_address [TABLE_DEPTH];
  logic [TABLE_DEPTH-1:0] entry_valid;
  logic [TABLE_DEPTH-1:0] waiting;

  // cb port registers, and a second stage for the late compare
  logic cb_valid_q;
  logic [63:8] cb_address_q;
  logic probe_valid;
  logic [63:8] probe_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      cb_valid_q <= 1'b0;
      probe_valid <= 1'b0;
    end else begin
      cb_valid_q <= cb_aw_valid & cb_aw_ready;
      probe_valid <= cb_valid_q;
    end
  end

  // bit 8 is inside an RGBA16F tile, and the pick leaves it zero in tile addresses
  always_ff @(posedge clk) begin
    cb_address_q[63:9] <= cb_aw_addr[63:9];
    cb_address_q[8] <= cb_aw_addr[8] & (cfg_format != FORMAT_RGBA16F);
    probe_address <= cb_address_q;
  end

  // dispatch bus capture
  // the tile is allocated at the capture edge and held here until its entry is written one edge later
  logic [LANES-1:0] held_valid;
  logic [SLOT_BITS-1:0] held_slot;
  logic [63:8] held_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= '0;
    end else begin
      held_valid <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_slot <= disp_slot;
    held_address <= disp_tile_addr;
  end

  // entry write and release
  logic [TABLE_DEPTH-1:0] write;
  logic [TABLE_DEPTH-1:0] retire;

  always_comb begin
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      write[entry] = held_valid[entry / SLOTS] & (held_slot == SLOT_BITS'(entry % SLOTS));
      retire[entry] = done_valid[entry / SLOTS] & (done_slot[entry / SLOTS] == SLOT_BITS'(entry % SLOTS));
    end
  end

  // one clock gate an entry in place of a hold mux on every address bit
  for (genvar entry = 0; entry < TABLE_DEPTH; entry++) begin : storage
    logic entry_clk;
    logic [63:8] address;

    fce_clock_gate u_gate (
      .clk(clk),
      .enable(write[entry]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address <= held_address;
    end

    assign entry_address[entry] = address;
  end

  // a transfer of edge t against every valid entry and the captured bus in the cycle after t,
  // and against the bus captured at t+1 in the cycle after that
  logic early_hit;
  logic late_hit;
  logic [TABLE_DEPTH-1:0] hit;

  assign early_hit = cb_valid_q & (held_address == cb_address_q);
  assign late_hit = probe_valid & (held_valid != '0) & (held_address == probe_address);

  always_comb begin
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      hit[entry] = cb_valid_q & entry_valid[entry] & (entry_address[entry] == cb_address_q) | write[entry] & (early_hit | late_hit);
    end
  end

  // a late hit raises cb_stall directly, since its waiting bit is set only at t+2
  logic stall_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      waiting <= '0;
      stall_hold <= 1'b1;
      cb_stall <= 1'b1;
    end else begin
      entry_valid <= (entry_valid | write) & ~retire;
      waiting <= (waiting | hit) & ~retire;
      stall_hold <= 1'b0;
      cb_stall <= stall_hold | (|waiting) | late_hit;
    end
  end

  // error address of the first failing lane, one-hot read
  logic [LANES-1:0] first_lane;
  logic [TABLE_DEPTH-1:0] select;

  always_comb begin
    first_lane = lookup_valid & ~(lookup_valid << 1) & ~(lookup_valid << 2) & ~(lookup_valid << 3);
    lookup_addr = '0;
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      select[entry] = first_lane[entry / SLOTS] & (lookup_slot[entry / SLOTS] == SLOT_BITS'(entry % SLOTS));
      lookup_addr = lookup_addr | (entry_address[entry] & {56{select[entry]}});
    end
  end

`ifndef SYNTHESIS
  dispatch_one_hot: assert property (@(posedge clk) disable iff (rst) $onehot0(disp_valid));
`endif

endmodule
