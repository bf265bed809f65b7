module fce_order_pick
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic wide,

  // next line from the line stage
  input  logic next_ready,
  input  logic [511:0] next_codes,
  input  logic [127:0] next_pending,
  input  logic next_work,
  input  logic [55:0] next_tile,
  input  logic [LINE_SLOT_BITS-1:0] next_line,
  output logic promote,
  output logic busy,

  // lane slots
  input  logic [LANES-1:0] lane_free,
  input  logic [LANES-1:0][SLOT_BITS-1:0] lane_slot,
  output logic [LANES-1:0] allocate,
  output logic [LINE_SLOT_BITS-1:0] line,
  output logic last,
  output logic last_work,

  // code error of the picked tile
  output logic code_error,
  output logic [63:8] tile_addr,

  // dispatch bus
  output logic [LANES-1:0] disp_valid,
  output logic [SLOT_BITS-1:0] disp_slot,
  output logic [63:8] disp_tile_addr,
  output logic [3:0] disp_code,
  output logic [6:0] disp_index
);

  localparam int TILES = 128;
  localparam int GROUPS = 16;
  localparam int GROUP_TILES = 8;

  // current line
  logic [TILES-1:0] pending;
  logic [4*TILES-1:0] codes;
  logic [55:0] tile;
  logic has_work;
  logic [TILES-1:0] first;
  logic go;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (promote) begin
      pending <= next_pending;
    end else if (go) begin
      pending <= pending & ~first;
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      codes <= next_codes;
      tile <= next_tile;
      line <= next_line;
      has_work <= next_work;
    end
  end

  // pending tiles that are not work carry a code error
  logic [TILES-1:0] error_tile;

  for (genvar k = 0; k < TILES; k++) begin : g_class
    logic [3:0] code;
    logic below_three;
    logic below_six;

    assign code = codes[4*k+:4];
    assign below_three = !code[2] && !(code[1] && code[0]);
    assign below_six = !(code[2] && code[1]);
    assign error_tile[k] = !(code == CODE_CLEARED || (code[3] && (wide ? below_six : below_three)));
  end

  // find first, groups of eight
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_first;
  logic [3:0] group_index;
  logic [GROUPS-1:0][GROUP_TILES-1:0] inner_first;
  logic [GROUP_TILES-1:0] residue_first;
  logic [GROUP_TILES-1:0] residue_any;
  logic [2:0] residue_index;
  logic [6:0] index;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_TILES-1:0] member;

    assign member = pending[GROUP_TILES*group+:GROUP_TILES];
    assign group_any[group] = |member;
    assign inner_first[group][0] = member[0];

    for (genvar j = 1; j < GROUP_TILES; j++) begin : g_inner
      assign inner_first[group][j] = member[j] && !(|member[j-1:0]);
    end

    assign first[GROUP_TILES*group+:GROUP_TILES] = inner_first[group] & {GROUP_TILES{group_first[group]}};
  end

  fce_order_first #(
    .WIDTH(GROUPS)
  ) u_group_first (
    .request(group_any),
    .grant(group_first),
    .index(group_index),
    .any()
  );

  for (genvar j = 0; j < GROUP_TILES; j++) begin : g_residue
    logic [GROUPS-1:0] column;
    logic [GROUPS-1:0] column_pending;

    for (genvar group = 0; group < GROUPS; group++) begin : g_column
      assign column[group] = inner_first[group][j];
      assign column_pending[group] = pending[GROUP_TILES*group+j];
    end

    assign residue_first[j] = |(column & group_first);
    assign residue_any[j] = |column_pending;
  end

  always_comb begin
    residue_index = '0;
    for (int j = 0; j < GROUP_TILES; j++) begin
      residue_index |= residue_first[j] ? 3'(j) : 3'd0;
    end
  end

  assign index = {group_index, residue_index};

  // lane of each residue: address bits 10:9 repeat every eight tiles
  logic [GROUP_TILES-1:0][LANES-1:0] lane_pattern;

  for (genvar j = 0; j < GROUP_TILES; j++) begin : g_pattern
    logic [1:0] narrow_lane;
    logic [1:0] wide_lane;

    assign narrow_lane = 2'((tile[2:0] + 3'(j)) >> 1);
    assign wide_lane = tile[1:0] + 2'(j);
    assign lane_pattern[j] = LANES'(1) << (wide ? wide_lane : narrow_lane);
  end

  // lane check of the first pending tile
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] lane_single;
  logic first_error;
  logic single_error;
  logic single_go;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [GROUP_TILES-1:0] lane_column;

    for (genvar j = 0; j < GROUP_TILES; j++) begin : g_column
      assign lane_column[j] = lane_pattern[j][lane];
    end

    assign lane_select[lane] = |(residue_first & lane_column);
    assign lane_single[lane] = |(residue_any & lane_column);
  end

  assign first_error = |(first & error_tile);
  assign allocate = lane_select & lane_free & {LANES{!first_error}};
  assign go = first_error || (|allocate);

  // more than one pending tile, by pairs
  for (genvar level = 0; level < 8; level++) begin : g_tree
    localparam int NODES = TILES >> level;

    logic [NODES-1:0] node_any;
    logic [NODES-1:0] node_many;

    if (level == 0) begin : g_leaf
      assign node_any = pending;
      assign node_many = '0;
    end else begin : g_node
      for (genvar node = 0; node < NODES; node++) begin : g_pair
        logic [1:0] child_any;
        logic [1:0] child_many;

        assign child_any = g_tree[level-1].node_any[2*node+:2];
        assign child_many = g_tree[level-1].node_many[2*node+:2];
        assign node_any[node] = |child_any;
        assign node_many[node] = (|child_many) || (&child_any);
      end
    end
  end

  logic pending_many;

  assign pending_many = g_tree[7].node_many[0];
  assign busy = g_tree[7].node_any[0];

  // a lone pending tile needs no find-first, so the promote decision stays short
  assign single_error = |(pending & error_tile);
  assign single_go = single_error || (|(lane_single & lane_free));
  assign promote = next_ready && (!busy || (!pending_many && single_go));

  assign last = go && !pending_many;
  assign last_work = last && has_work;
  assign code_error = go && first_error;

  // tile address
  logic [7:0] low_sum;
  logic [48:0] high_next;
  logic [55:0] tile_sum;

  assign low_sum = {1'b0, tile[6:0]} + {1'b0, index};
  assign high_next = tile[55:7] + 49'd1;
  assign tile_sum = {low_sum[7] ? high_next : tile[55:7], low_sum[6:0]};
  assign tile_addr = wide ? {tile_sum[54:0], 1'b0} : tile_sum;

  // dispatch bus
  logic [SLOT_BITS-1:0] slot_select;
  logic [3:0] code_select;

  always_comb begin
    slot_select = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      slot_select |= lane_select[lane] ? lane_slot[lane] : '0;
    end
  end

  always_comb begin
    code_select = '0;
    for (int k = 0; k < TILES; k++) begin
      code_select |= first[k] ? codes[4*k+:4] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    disp_slot <= slot_select;
    disp_tile_addr <= tile_addr;
    disp_code <= code_select;
    disp_index <= index;
  end

endmodule
