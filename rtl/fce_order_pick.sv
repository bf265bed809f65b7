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

  // current line, with its whole work mask, and the live tiles of two groups: the window and,
  // behind it in walk order, the group ahead, whose tiles may pass those of full lanes in the window;
  // once the current line has no group left, the group ahead is the first of the staged line, read
  // from the line stage, which holds that line until the pick takes it
  logic [TILES-1:0] work;
  logic [TILES-1:0][2:0] tile_class;
  logic [55:0] tile;
  logic [GROUP_TILES-1:0] window;
  logic [GROUPS-1:0] window_group;
  logic [3:0] window_index;
  logic [7:0] window_low;
  logic [GROUP_TILES-1:0] ahead;
  logic [GROUPS-1:0] ahead_group;
  logic [3:0] ahead_index;
  logic [7:0] ahead_low;
  logic ahead_staged;
  logic [LINE_SLOT_BITS-1:0] tile_line;
  // last group handed to the two windows
  logic [GROUPS-1:0] group;
  logic more;

  // next group of the line with work, after the last one handed out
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

  logic [7:0] group_low_next;

  assign group_low_next = {1'b0, tile[6:0]} + {1'b0, next_group_index, 3'd0};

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

  logic [7:0] stage_low;

  assign stage_low = {1'b0, next_tile[6:0]} + {1'b0, stage_group_index, 3'd0};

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

  // pick loop: the first live tile of the window whose lane has a free slot, else the first such tile
  // ahead; a tile ahead goes only when no tile of the window can, so the tiles of one lane keep their
  // walk order while those of a full lane let the others pass
  logic [GROUP_TILES-1:0] ready;
  logic [GROUP_TILES-1:0] ready_ahead;
  logic [GROUP_TILES-1:0] first;
  logic [GROUP_TILES-1:0] first_ahead;
  logic [2:0] position;
  logic [2:0] position_ahead;
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] lane_ahead;
  logic [LANES-1:0] lane_single;
  logic [LANES-1:0] lane_ahead_single;
  logic found;
  logic found_ahead;
  logic take_ahead;
  logic go;
  logic single;
  logic accept;

  logic [GROUP_TILES-1:0][LANES-1:0] ahead_pattern;

  assign ahead_pattern = ahead_staged ? next_pattern : lane_pattern;

  for (genvar j = 0; j < GROUP_TILES; j++) begin : g_ready
    assign ready[j] = window[j] && (|(lane_pattern[j] & lane_free));
    assign ready_ahead[j] = ahead[j] && (|(ahead_pattern[j] & lane_free));
  end

  fce_order_first #(
    .WIDTH(GROUP_TILES)
  ) u_first (
    .request(ready),
    .grant(first),
    .index(position),
    .any(found)
  );

  fce_order_first #(
    .WIDTH(GROUP_TILES)
  ) u_first_ahead (
    .request(ready_ahead),
    .grant(first_ahead),
    .index(position_ahead),
    .any(found_ahead)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [GROUP_TILES-1:0] column;
    logic [GROUP_TILES-1:0] column_ahead;

    for (genvar j = 0; j < GROUP_TILES; j++) begin : g_column
      assign column[j] = lane_pattern[j][lane];
      assign column_ahead[j] = ahead_pattern[j][lane];
    end

    assign lane_select[lane] = |(first & column);
    assign lane_ahead[lane] = |(first_ahead & column_ahead);
    assign lane_single[lane] = |(window & column);
    assign lane_ahead_single[lane] = |(ahead & column_ahead);
  end

  // at most one live tile ahead
  logic ahead_many;

  always_comb begin
    ahead_many = 1'b0;
    for (int j = 0; j < GROUP_TILES; j++) begin
      for (int k = j + 1; k < GROUP_TILES; k++) begin
        ahead_many |= ahead[j] && ahead[k];
      end
    end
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

  // what is left of each window after this cycle's pick
  logic [GROUP_TILES-1:0] left;
  logic [GROUP_TILES-1:0] left_ahead;
  logic window_empty;
  logic ahead_empty;
  logic hand_out;
  logic hand_staged;
  logic lone;
  logic lone_goes;
  logic take_line;
  logic shift_line;
  logic pass_staged;

  assign take_ahead = !found;
  assign go = found || found_ahead;
  assign allocate = take_ahead ? lane_ahead : lane_select;
  assign line = take_ahead && ahead_staged ? next_line : tile_line;
  assign left = window & ~(take_ahead ? '0 : first);
  assign left_ahead = ahead & ~(take_ahead ? first_ahead : '0);
  assign window_empty = left == '0;
  assign ahead_empty = left_ahead == '0;
  assign hand_out = more && (window_empty || ahead_empty);

  // the window is never empty while a group waits ahead of it; a lone tile in the window with no
  // group of its line left is the line's last, and a lone tile needs no find-first, so the decisions
  // that take the staged line stay short
  assign busy = |window;
  assign lone = busy && !(|quad_many) && !(&quad_any);
  assign lone_goes = lone && (|(lane_single & lane_free));
  assign single = lone && (ahead == '0 || ahead_staged);
  assign accept = !more && (!busy || (single && lone_goes));

  // the staged line is taken into the window when the current one ends, moved there from ahead when
  // its first group is already ahead, or passed when that group was all of it and has gone
  assign take_line = next_ready && !ahead_staged && accept;
  assign shift_line = ahead_staged && !more && lone_goes;
  assign pass_staged = ahead_staged && !stage_more && !ahead_many && (|(lane_ahead_single & lane_free)) && !found;
  assign promote = take_line || shift_line || pass_staged;
  assign hand_staged = next_ready && !more && !ahead_staged && ahead_empty && !window_empty;

  assign last = (single && found && !more) || pass_staged;

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
      ahead <= '0;
      ahead_staged <= 1'b0;
      more <= 1'b0;
      line_done <= 1'b0;
    end else begin
      if (take_line || shift_line) begin
        more <= stage_more;
      end else if (hand_out) begin
        more <= next_more;
      end
      if (take_line) begin
        window <= stage_window;
        ahead <= '0;
      end else if (shift_line) begin
        window <= ahead;
        ahead <= '0;
      end else if (window_empty) begin
        window <= ahead_empty ? (hand_out ? next_window : '0) : left_ahead;
        ahead <= !ahead_empty && hand_out ? next_window : '0;
      end else begin
        window <= left;
        ahead <= hand_staged ? stage_window : ahead_empty ? (hand_out ? next_window : '0) : left_ahead;
      end
      if (take_line || shift_line || pass_staged) begin
        ahead_staged <= 1'b0;
      end else if (hand_staged) begin
        ahead_staged <= 1'b1;
      end
      line_done <= last;
    end
  end

  always_ff @(posedge clk) begin
    if (take_line || shift_line) begin
      work <= next_work;
      tile_class <= next_class;
      tile <= next_tile;
      lane_pattern <= next_pattern;
      tile_line <= next_line;
      group <= stage_group;
    end else if (hand_out) begin
      group <= next_group;
    end

    if (take_line) begin
      window_group <= stage_group;
      window_index <= stage_group_index;
      window_low <= stage_low;
    end else if (shift_line || (window_empty && !ahead_empty)) begin
      window_group <= ahead_group;
      window_index <= ahead_index;
      window_low <= ahead_low;
    end else if (window_empty) begin
      window_group <= next_group;
      window_index <= next_group_index;
      window_low <= group_low_next;
    end

    if (hand_staged) begin
      ahead_group <= stage_group;
      ahead_index <= stage_group_index;
      ahead_low <= stage_low;
    end else if (hand_out && !(window_empty && ahead_empty)) begin
      ahead_group <= next_group;
      ahead_index <= next_group_index;
      ahead_low <= group_low_next;
    end
    done_line <= line;
  end

  // tile address, with the group offset added ahead and the window position here
  logic [7:0] low_select;
  logic [2:0] position_select;
  logic [7:0] low_sum;
  logic [48:0] high;
  logic [48:0] high_ahead;
  logic [48:0] high_next;
  logic [48:0] high_ahead_next;
  logic [48:0] high_select;
  logic [48:0] high_select_next;
  logic [55:0] tile_sum;

  assign high = tile[55:7];
  assign high_ahead = ahead_staged ? next_tile[55:7] : tile[55:7];
  assign high_next = high + 49'd1;
  assign high_ahead_next = high_ahead + 49'd1;
  assign high_select = take_ahead ? high_ahead : high;
  assign high_select_next = take_ahead ? high_ahead_next : high_next;
  assign low_select = take_ahead ? ahead_low : window_low;
  assign position_select = take_ahead ? position_ahead : position;
  assign low_sum = {1'b0, low_select[6:0]} + {5'd0, position_select};
  assign tile_sum = {low_select[7] || low_sum[7] ? high_select_next : high_select, low_sum[6:0]};

  // dispatch bus
  logic [GROUP_TILES-1:0][2:0] window_class;
  logic [GROUP_TILES-1:0][2:0] ahead_class;
  logic [2:0] class_select;
  logic [SLOT_BITS-1:0] slot_select;

  always_comb begin
    window_class = '0;
    ahead_class = '0;
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < GROUP_TILES; j++) begin
        window_class[j] |= window_group[g] ? tile_class[GROUP_TILES*g+j] : 3'd0;
        ahead_class[j] |= ahead_group[g] ? (ahead_staged ? next_class[GROUP_TILES*g+j] : tile_class[GROUP_TILES*g+j]) : 3'd0;
      end
    end
  end

  always_comb begin
    class_select = '0;
    slot_select = '0;
    for (int j = 0; j < GROUP_TILES; j++) begin
      class_select |= (take_ahead ? first_ahead[j] : first[j]) ? (take_ahead ? ahead_class[j] : window_class[j]) : 3'd0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      slot_select |= allocate[lane] ? lane_slot[lane] : '0;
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
    disp_index <= take_ahead ? {ahead_index, position_ahead} : {window_index, position};
  end

  assert property (@(posedge clk) disable iff (rst) promote |-> next_work != '0);

endmodule
