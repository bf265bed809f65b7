module fce_order_pick
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic wide,

  // next line from the line stage
  input  logic next_ready,
  input  logic [127:0][2:0] next_class,
  input  logic [127:0] next_work,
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
  output logic line_done,
  output logic [LINE_SLOT_BITS-1:0] done_line,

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

  // current line, with its whole work mask and the live tiles of one group in the window
  logic [TILES-1:0] work;
  logic [TILES-1:0][2:0] tile_class;
  logic [55:0] tile;
  logic [GROUP_TILES-1:0] window;
  logic [GROUPS-1:0] group;
  logic [3:0] group_index;
  logic [7:0] group_low;
  logic more;

  // groups of the line after the current one
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_after;
  logic [GROUPS-1:0] next_group;
  logic [3:0] next_group_index;
  logic next_more;
  logic [GROUP_TILES-1:0] next_window;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |work[GROUP_TILES*g+:GROUP_TILES];
    if (g == 0) begin : g_first
      assign group_after[g] = 1'b0;
    end else begin : g_later
      assign group_after[g] = |group[g-1:0];
    end
  end

  fce_order_first #(
    .WIDTH(GROUPS)
  ) u_next_group (
    .request(group_any & group_after),
    .grant(next_group),
    .index(next_group_index),
    .any()
  );

  // whether a group with work follows the one that is loaded next
  logic [GROUPS-1:0] next_after;

  for (genvar g = 0; g < GROUPS; g++) begin : g_next_after
    if (g == 0) begin : g_first
      assign next_after[g] = 1'b0;
    end else begin : g_later
      assign next_after[g] = |next_group[g-1:0];
    end
  end

  assign next_more = |(group_any & next_after);

  always_comb begin
    next_window = '0;
    for (int g = 0; g < GROUPS; g++) begin
      next_window |= next_group[g] ? work[GROUP_TILES*g+:GROUP_TILES] : '0;
    end
  end

  // first group of the staged line
  logic [GROUPS-1:0] stage_any;
  logic [GROUPS-1:0] stage_group;
  logic [3:0] stage_group_index;
  logic [GROUP_TILES-1:0] stage_window;

  for (genvar g = 0; g < GROUPS; g++) begin : g_stage
    assign stage_any[g] = |next_work[GROUP_TILES*g+:GROUP_TILES];
  end

  fce_order_first #(
    .WIDTH(GROUPS)
  ) u_stage_group (
    .request(stage_any),
    .grant(stage_group),
    .index(stage_group_index),
    .any()
  );

  always_comb begin
    stage_window = '0;
    for (int g = 0; g < GROUPS; g++) begin
      stage_window |= stage_group[g] ? next_work[GROUP_TILES*g+:GROUP_TILES] : '0;
    end
  end

  logic [GROUPS-1:0] stage_after;
  logic stage_more;

  for (genvar g = 0; g < GROUPS; g++) begin : g_stage_after
    if (g == 0) begin : g_first
      assign stage_after[g] = 1'b0;
    end else begin : g_later
      assign stage_after[g] = |stage_group[g-1:0];
    end
  end

  assign stage_more = |(stage_any & stage_after);

  // address bits 10:9 repeat every eight tiles, so the lane of a window position is fixed per line
  // the pattern is registered with the line to keep the tile number's low bits out of the pick loop
  logic [GROUP_TILES-1:0][LANES-1:0] lane_pattern;
  logic [GROUP_TILES-1:0][LANES-1:0] next_pattern;

  for (genvar j = 0; j < GROUP_TILES; j++) begin : g_pattern
    logic [1:0] narrow_lane;
    logic [1:0] wide_lane;

    assign narrow_lane = 2'((next_tile[2:0] + 3'(j)) >> 1);
    assign wide_lane = next_tile[1:0] + 2'(j);
    assign next_pattern[j] = LANES'(1) << (wide ? wide_lane : narrow_lane);
  end

  // pick loop: first live tile of the window whose lane has a free slot
  // tiles of one lane keep their walk order, while the tiles of a full lane let those of the other lanes pass
  logic [GROUP_TILES-1:0] ready;
  logic [GROUP_TILES-1:0] first;
  logic [2:0] position;
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] lane_single;
  logic go;
  logic single;
  logic advance;
  logic accept;

  for (genvar j = 0; j < GROUP_TILES; j++) begin : g_ready
    assign ready[j] = window[j] && (|(lane_pattern[j] & lane_free));
  end

  fce_order_first #(
    .WIDTH(GROUP_TILES)
  ) u_first (
    .request(ready),
    .grant(first),
    .index(position),
    .any(go)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [GROUP_TILES-1:0] column;

    for (genvar j = 0; j < GROUP_TILES; j++) begin : g_column
      assign column[j] = lane_pattern[j][lane];
    end

    assign lane_select[lane] = |(first & column);
    assign lane_single[lane] = |(window & column);
  end

  // at most one live tile in the window, by pairs
  logic [3:0] pair_any;
  logic [3:0] pair_many;
  logic [1:0] quad_any;
  logic [1:0] quad_many;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_any[pair] = window[2*pair] || window[2*pair+1];
    assign pair_many[pair] = window[2*pair] && window[2*pair+1];
  end

  for (genvar quad = 0; quad < 2; quad++) begin : g_quad
    assign quad_any[quad] = pair_any[2*quad] || pair_any[2*quad+1];
    assign quad_many[quad] = pair_many[2*quad] || pair_many[2*quad+1] || (pair_any[2*quad] && pair_any[2*quad+1]);
  end

  assign allocate = lane_select;
  assign single = busy && !(|quad_many) && !(&quad_any);
  assign advance = single && go && more;
  assign last = single && go && !more;
  assign busy = |window;

  // a lone tile needs no find-first, so the promote decision stays short
  assign accept = !busy || (single && !more && (|(lane_single & lane_free)));
  assign promote = next_ready && accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
      more <= 1'b0;
      line_done <= 1'b0;
    end else begin
      if (promote) begin
        more <= stage_more;
      end else if (advance) begin
        more <= next_more;
      end
      if (promote) begin
        window <= stage_window;
      end else if (advance) begin
        window <= next_window;
      end else if (go) begin
        window <= window & ~first;
      end
      line_done <= last;
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      work <= next_work;
      tile_class <= next_class;
      tile <= next_tile;
      lane_pattern <= next_pattern;
      line <= next_line;
      group <= stage_group;
      group_index <= stage_group_index;
      group_low <= {1'b0, next_tile[6:0]} + {1'b0, stage_group_index, 3'd0};
    end else if (advance) begin
      group <= next_group;
      group_index <= next_group_index;
      group_low <= {1'b0, tile[6:0]} + {1'b0, next_group_index, 3'd0};
    end
    done_line <= line;
  end

  // tile address, with the group offset added ahead and the window position here
  logic [7:0] low_sum;
  logic [48:0] high_next;
  logic [55:0] tile_sum;

  assign low_sum = {1'b0, group_low[6:0]} + {5'd0, position};
  assign high_next = tile[55:7] + 49'd1;
  assign tile_sum = {group_low[7] || low_sum[7] ? high_next : tile[55:7], low_sum[6:0]};

  // dispatch bus
  logic [GROUP_TILES-1:0][2:0] window_class;
  logic [2:0] class_select;
  logic [SLOT_BITS-1:0] slot_select;

  always_comb begin
    window_class = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < GROUP_TILES; j++) begin
        window_class[j] |= group[g] ? tile_class[GROUP_TILES*g+j] : 3'd0;
      end
    end
  end

  always_comb begin
    class_select = '0;
    slot_select = '0;
    for (int j = 0; j < GROUP_TILES; j++) begin
      class_select |= first[j] ? window_class[j] : 3'd0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      slot_select |= lane_select[lane] ? lane_slot[lane] : '0;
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
    disp_tile_addr <= wide ? {tile_sum[54:0], 1'b0} : tile_sum;
    disp_code <= class_select == 3'd1 ? CODE_CLEARED : {1'b1, class_select - 3'd2};
    disp_index <= {group_index, position};
  end

  assert property (@(posedge clk) disable iff (rst) promote |-> next_work != '0);

endmodule
