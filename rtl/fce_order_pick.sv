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

  // current line, handed to the windows one group of eight at a time
  logic [TILES-1:0] work;
  logic [TILES-1:0][2:0] tile_class;
  logic [55:0] tile;
  logic [LINE_SLOT_BITS-1:0] tile_line;
  logic [GROUPS-1:0] group;
  logic more;

  // next group with work, the first of the line after a promote
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_after;
  logic [GROUPS-1:0] next_group;
  logic [3:0] next_group_index;
  logic [GROUPS-1:0] next_after;
  logic next_more;
  logic [GROUP_TILES-1:0] next_window;
  logic [GROUP_TILES-1:0][2:0] next_window_class;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_any[g] = |work[GROUP_TILES*g+:GROUP_TILES];
    if (g == 0) begin : g_first
      assign group_after[g] = group == '0;
      assign next_after[g] = 1'b0;
    end else begin : g_later
      assign group_after[g] = group == '0 || |group[g-1:0];
      assign next_after[g] = |next_group[g-1:0];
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

  assign next_more = |(group_any & next_after);

  always_comb begin
    next_window = '0;
    next_window_class = '0;
    for (int g = 0; g < GROUPS; g++) begin
      next_window |= next_group[g] ? work[GROUP_TILES*g+:GROUP_TILES] : '0;
      for (int j = 0; j < GROUP_TILES; j++) begin
        next_window_class[j] |= next_group[g] ? tile_class[GROUP_TILES*g+j] : 3'd0;
      end
    end
  end

  // address bits 10:9 repeat every eight tiles, so the lane of a window position is fixed per line
  logic [GROUP_TILES-1:0][LANES-1:0] lane_pattern;
  logic [GROUP_TILES-1:0][LANES-1:0] next_pattern;

  for (genvar j = 0; j < GROUP_TILES; j++) begin : g_pattern
    logic [1:0] narrow_lane;
    logic [1:0] wide_lane;

    assign narrow_lane = 2'((next_tile[2:0] + 3'(j)) >> 1);
    assign wide_lane = next_tile[1:0] + 2'(j);
    assign next_pattern[j] = LANES'(1) << (wide ? wide_lane : narrow_lane);
  end

  // two windows, the older one first in walk order; each keeps what dispatch needs of its group,
  // so the next line can be taken while tiles of the last one still wait
  logic [1:0][GROUP_TILES-1:0] window;
  logic [1:0][GROUP_TILES-1:0][2:0] window_class;
  logic [1:0][GROUP_TILES-1:0][LANES-1:0] window_pattern;
  logic [1:0][48:0] window_high;
  logic [1:0][7:0] window_low;
  logic [1:0][3:0] window_index;
  logic [1:0][LINE_SLOT_BITS-1:0] window_line;
  // no group of the window's line is left outside the windows
  logic [1:0] window_tail;

  // pick loop: the first tile of the older window whose lane has a free slot, else the first such
  // tile of the newer window whose lane has no tile left in the older one, so that the tiles of one
  // lane keep their walk order while those of a full lane let the others pass
  logic [LANES-1:0] older_lanes;
  logic [1:0][GROUP_TILES-1:0] ready;
  logic [1:0][GROUP_TILES-1:0] first;
  logic [1:0][2:0] position;
  logic [1:0] found;
  logic [1:0][LANES-1:0] found_lane;

  always_comb begin
    older_lanes = '0;
    for (int j = 0; j < GROUP_TILES; j++) begin
      older_lanes |= window[0][j] ? window_pattern[0][j] : '0;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_window
    logic [LANES-1:0] open;

    assign open = w == 0 ? lane_free : lane_free & ~older_lanes;

    for (genvar j = 0; j < GROUP_TILES; j++) begin : g_ready
      assign ready[w][j] = window[w][j] && (|(window_pattern[w][j] & open));
    end

    fce_order_first #(
      .WIDTH(GROUP_TILES)
    ) u_first (
      .request(ready[w]),
      .grant(first[w]),
      .index(position[w]),
      .any(found[w])
    );

    always_comb begin
      found_lane[w] = '0;
      for (int j = 0; j < GROUP_TILES; j++) begin
        found_lane[w] |= first[w][j] ? window_pattern[w][j] : '0;
      end
    end
  end

  logic go;
  logic take_newer;
  logic [1:0][GROUP_TILES-1:0] left;
  logic older_empty;
  logic newer_empty;
  logic same_line;
  logic hand_out;

  assign take_newer = !found[0];
  assign go = found[0] || found[1];
  assign allocate = take_newer ? found_lane[1] : found_lane[0];
  assign line = take_newer ? window_line[1] : window_line[0];

  assign left[0] = window[0] & (take_newer ? '1 : ~first[0]);
  assign left[1] = window[1] & (take_newer ? ~first[1] : '1);
  assign older_empty = left[0] == '0;
  assign newer_empty = left[1] == '0;
  assign same_line = window_line[0] == window_line[1];

  // a line is passed with its last tile, which may come from either window
  assign last = go && (take_newer ? window_tail[1] && newer_empty && !(same_line && !older_empty)
                                  : window_tail[0] && older_empty && !(same_line && !newer_empty));

  assign hand_out = more && (older_empty || newer_empty);
  assign busy = more || window[0] != '0 || window[1] != '0;
  assign promote = next_ready && !more;

  // the group handed out ends its line, which marks an older window of that line too
  logic ends_line;
  logic [7:0] hand_low;

  assign ends_line = !next_more;
  assign hand_low = {1'b0, tile[6:0]} + {1'b0, next_group_index, 3'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
      more <= 1'b0;
      line_done <= 1'b0;
    end else begin
      if (promote) begin
        more <= 1'b1;
      end else if (hand_out) begin
        more <= next_more;
      end
      if (older_empty) begin
        window[0] <= newer_empty ? (hand_out ? next_window : '0) : left[1];
        window[1] <= !newer_empty && hand_out ? next_window : '0;
      end else begin
        window[0] <= left[0];
        window[1] <= newer_empty ? (hand_out ? next_window : '0) : left[1];
      end
      line_done <= last;
    end
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      work <= next_work;
      tile_class <= next_class;
      tile <= next_tile;
      tile_line <= next_line;
      lane_pattern <= next_pattern;
      group <= '0;
    end else if (hand_out) begin
      group <= next_group;
    end

    if (older_empty && !newer_empty) begin
      window_class[0] <= window_class[1];
      window_pattern[0] <= window_pattern[1];
      window_high[0] <= window_high[1];
      window_low[0] <= window_low[1];
      window_index[0] <= window_index[1];
      window_line[0] <= window_line[1];
      window_tail[0] <= window_tail[1] || (hand_out && ends_line && window_line[1] == tile_line);
    end else if (older_empty) begin
      window_class[0] <= next_window_class;
      window_pattern[0] <= lane_pattern;
      window_high[0] <= tile[55:7];
      window_low[0] <= hand_low;
      window_index[0] <= next_group_index;
      window_line[0] <= tile_line;
      window_tail[0] <= ends_line;
    end else if (newer_empty && hand_out && ends_line && window_line[0] == tile_line) begin
      window_tail[0] <= 1'b1;
    end

    if (hand_out && !(older_empty && newer_empty)) begin
      window_class[1] <= next_window_class;
      window_pattern[1] <= lane_pattern;
      window_high[1] <= tile[55:7];
      window_low[1] <= hand_low;
      window_index[1] <= next_group_index;
      window_line[1] <= tile_line;
      window_tail[1] <= ends_line;
    end

    done_line <= line;
  end

  // tile address, with the group offset added when the group was handed out and the position here
  logic [1:0][55:0] tile_sum;
  logic [1:0][2:0] tile_class_select;

  for (genvar w = 0; w < 2; w++) begin : g_address
    logic [7:0] low_sum;
    logic [48:0] high_next;

    assign low_sum = {1'b0, window_low[w][6:0]} + {5'd0, position[w]};
    assign high_next = window_high[w] + 49'd1;
    assign tile_sum[w] = {window_low[w][7] || low_sum[7] ? high_next : window_high[w], low_sum[6:0]};

    always_comb begin
      tile_class_select[w] = '0;
      for (int j = 0; j < GROUP_TILES; j++) begin
        tile_class_select[w] |= first[w][j] ? window_class[w][j] : 3'd0;
      end
    end
  end

  // dispatch bus
  logic [55:0] sum_select;
  logic [2:0] class_select;
  logic [SLOT_BITS-1:0] slot_select;

  assign sum_select = take_newer ? tile_sum[1] : tile_sum[0];
  assign class_select = take_newer ? tile_class_select[1] : tile_class_select[0];

  always_comb begin
    slot_select = '0;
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
    disp_tile_addr <= wide ? {sum_select[54:0], 1'b0} : sum_select;
    disp_code <= class_select == 3'd1 ? CODE_CLEARED : {1'b1, class_select - 3'd2};
    disp_index <= take_newer ? {window_index[1], position[1]} : {window_index[0], position[0]};
  end

  assert property (@(posedge clk) disable iff (rst) promote |-> next_work != '0);

  // a tile of the newer window never passes a tile of its lane in the older one
  assert property (@(posedge clk) disable iff (rst) go && take_newer |-> (allocate & older_lanes) == '0);

endmodule
