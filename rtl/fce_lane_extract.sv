module fce_lane_extract
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [1:0] format,
  input  logic [63:0] clear_color,

  input  logic job_take,
  input  logic job_clear,
  input  logic [2:0] job_last,
  output logic job_room_clear,
  output logic job_room_fill,
  output logic staging_free,
  output logic fill_open,
  input  logic write_credit,
  output logic job_start,

  input  logic capture_valid,
  input  logic capture_staging,
  input  logic [2:0] capture_sector,
  input  logic [255:0] capture_data,

  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [255:0] axi_wdata,
  output logic axi_wlast
);

  logic wide;
  logic single;

  assign wide = format == FORMAT_RGBA16F;
  assign single = format == FORMAT_R32;

  // job slots, filled and drained alternately
  logic fill_slot;
  logic load_slot;
  logic seq_slot;
  logic [3:0] seq_beat;
  logic [1:0] job_valid;
  logic [1:0] job_ready;
  logic [1:0] job_cleared;
  logic [2:0] job_last_sector [2];
  logic [1:0] buffer_busy;
  logic [1:0] busy_set;
  logic [1:0] busy_clear;
  logic [5:0] sector_present;

  logic advance;
  logic issue;
  logic seq_last;
  logic buffer_release;
  logic header_capture;
  logic header_valid;
  logic header_slot;
  logic [2:0] capture_index;

  // a half counts as free in the cycle its last beat leaves the buffer
  logic [1:0] buffer_free;
  logic move_pending;
  logic move;
  logic [255:0] staging;
  logic header_take;

  assign buffer_free = ~buffer_busy | busy_clear;
  assign job_room_clear = ~job_valid[fill_slot];
  assign job_room_fill = ~job_valid[fill_slot] & buffer_free == 2'b11;

  // rgba8 and r32 keep one tile in each half of the buffer, its first sector
  // moved in from staging once the half is free; rgba16f fills all of it
  assign move = move_pending & buffer_free[load_slot];
  assign fill_open = wide | ~move_pending | move;
  assign staging_free = ~move_pending;

  assign capture_index = wide | ~load_slot ? capture_sector : capture_sector + 3'd3;
  assign header_capture = wide & capture_valid & capture_sector == (job_last_sector[load_slot] != 3'd0 ? 3'd1 : 3'd0);
  assign header_take = job_take & ~job_clear & ~wide;

  assign busy_set = job_take & ~job_clear & wide ? 2'b11 : move ? {load_slot, ~load_slot} : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_slot <= 1'b0;
      seq_slot <= 1'b0;
      seq_beat <= '0;
      job_valid <= '0;
      buffer_busy <= '0;
      header_valid <= 1'b0;
      move_pending <= 1'b0;
    end else begin
      header_valid <= header_capture | header_take;
      buffer_busy <= (buffer_busy & ~busy_clear) | busy_set;
      if (issue) begin
        if (seq_last) begin
          seq_slot <= ~seq_slot;
          seq_beat <= '0;
          job_valid[seq_slot] <= 1'b0;
        end else begin
          seq_beat <= seq_beat + 4'd1;
        end
      end
      if (job_take) begin
        fill_slot <= ~fill_slot;
        job_valid[fill_slot] <= 1'b1;
      end
      if (header_take)
        move_pending <= 1'b1;
      else if (move)
        move_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      job_cleared[fill_slot] <= job_clear;
      job_last_sector[fill_slot] <= job_last;
      job_ready[fill_slot] <= job_clear;
      if (~job_clear)
        load_slot <= fill_slot;
    end
    if (header_valid)
      job_ready[header_slot] <= 1'b1;
    header_slot <= header_take ? fill_slot : load_slot;
  end

  // sector buffer and its presence bits
  logic [255:0] buffer [6];
  logic [1535:0] tile;

  always_ff @(posedge clk) begin
    if (capture_valid & ~capture_staging)
      sector_present[capture_index] <= 1'b1;
    if (job_take & ~job_clear & wide)
      sector_present <= '0;
    if (move) begin
      if (load_slot)
        sector_present[5:3] <= 3'b001;
      else
        sector_present[2:0] <= 3'b001;
    end
  end

  logic staging_clk;

  fce_clock_gate u_staging_gate (
    .clk(clk),
    .enable(capture_valid & capture_staging),
    .scan_en(scan_en),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= capture_data;
  end

  for (genvar s = 0; s < 6; s++) begin : g_sector
    logic sector_clk;
    logic captured;
    logic moved;
    logic [255:0] sector;

    assign captured = capture_valid & ~capture_staging & capture_index == 3'(s);

    if (s % 3 == 0) begin : g_staged
      assign moved = move & load_slot == 1'(s / 3);

      always_ff @(posedge sector_clk) begin
        sector <= moved ? staging : capture_data;
      end
    end else begin : g_loaded
      assign moved = 1'b0;

      always_ff @(posedge sector_clk) begin
        sector <= capture_data;
      end
    end

    fce_clock_gate u_gate (
      .clk(clk),
      .enable(moved | captured),
      .scan_en(scan_en),
      .gated_clk(sector_clk)
    );

    assign buffer[s] = sector;
  end

  assign tile = {buffer[5], buffer[4], buffer[3], buffer[2], buffer[1], buffer[0]};

  // header decode, in two steps: widths and sums, then block starts
  logic header_upper;
  logic header_step;
  logic header_step_slot;
  logic [335:0] header_bits;
  logic [3:0][3:0][5:0] header_width;
  logic [3:0][6:0] header_sum;
  logic [3:2][11:0] header_start;

  assign header_upper = job_last_sector[header_slot] != 3'd0;
  assign header_bits = wide ? {buffer[1][79:0] & {80{header_upper}}, buffer[0]} : {80'd0, staging};

  for (genvar b = 0; b < 4; b++) begin : g_header
    for (genvar c = 0; c < 4; c++) begin : g_channel
      logic [3:0] raw8;
      logic [4:0] raw16;
      logic [3:0] clamp8;
      logic [4:0] clamp16;

      assign raw8 = header_bits[48*b + 32 + 4*c +: 4];
      assign raw16 = header_bits[84*b + 64 + 5*c +: 5];
      assign clamp8 = raw8 > 4'd8 ? 4'd8 : raw8;
      assign clamp16 = raw16 > 5'd16 ? 5'd16 : raw16;

      if (c == 0) begin : g_first
        logic [5:0] raw32;
        logic [5:0] clamp32;

        assign raw32 = header_bits[38*b + 32 +: 6];
        assign clamp32 = raw32 > 6'd32 ? 6'd32 : raw32;
        assign header_width[b][c] = wide ? {1'b0, clamp16} : single ? clamp32 : {2'b00, clamp8};
      end else begin : g_other
        assign header_width[b][c] = wide ? {1'b0, clamp16} : single ? 6'd0 : {2'b00, clamp8};
      end
    end

    assign header_sum[b] = 7'(header_width[b][0]) + 7'(header_width[b][1]) + 7'(header_width[b][2]) + 7'(header_width[b][3]);
  end

  logic [3:0][3:0][5:0] info_width [2];
  logic [3:0][6:0] info_sum [2];
  logic [3:2][11:0] info_start [2];

  // block b starts 4 * H + 16 * (S_0 + ... + S_b-1) bits into the stream,
  // 4 * H being 192, 336 or 152; blocks 2 and 3 are first used four beats
  // into the tile, so their starts may come a cycle after the widths
  logic [7:0] start_base;
  logic [2:0][6:0] step_sum;

  assign start_base = wide ? 8'd21 : single ? 8'd9 : 8'd12;
  assign step_sum = info_sum[header_step_slot][2:0];
  assign header_start[2] = {start_base + 8'(step_sum[0]) + 8'(step_sum[1]), single, 3'd0};
  assign header_start[3] = {start_base + 8'(step_sum[0]) + 8'(step_sum[1]) + 8'(step_sum[2]), single, 3'd0};

  always_ff @(posedge clk) begin
    if (rst)
      header_step <= 1'b0;
    else
      header_step <= header_valid;
    header_step_slot <= header_slot;
  end

  for (genvar h = 0; h < 2; h++) begin : g_info
    logic width_clk;
    logic start_clk;
    logic [3:0][3:0][5:0] width;
    logic [3:0][6:0] sum;
    logic [3:2][11:0] start;

    fce_clock_gate u_width_gate (
      .clk(clk),
      .enable(header_valid & header_slot == 1'(h)),
      .scan_en(scan_en),
      .gated_clk(width_clk)
    );

    fce_clock_gate u_start_gate (
      .clk(clk),
      .enable(header_step & header_step_slot == 1'(h)),
      .scan_en(scan_en),
      .gated_clk(start_clk)
    );

    always_ff @(posedge width_clk) begin
      width <= header_width;
      sum <= header_sum;
    end

    always_ff @(posedge start_clk) begin
      start <= header_start;
    end

    assign info_width[h] = width;
    assign info_sum[h] = sum;
    assign info_start[h] = start;
  end

  // every stage register below moves only when the pipeline advances
  logic advance_clk;

  fce_clock_gate u_advance_gate (
    .clk(clk),
    .enable(advance),
    .scan_en(scan_en),
    .gated_clk(advance_clk)
  );

  // stage 0: beat sequence and block row offsets; the rows of a block follow
  // one another, so each row starts 4 * S_b after the one before
  logic [12:0] stream_start;
  logic first_row;
  logic [1:0][12:0] seq_row;
  logic [1:0][1:0] s0_block;
  logic [1:0][12:0] s0_row_start;
  logic [1:0][12:0] s0_next_row;
  logic [1:0][12:0] s0_offset;
  logic [1:0][3:0][5:0] s0_width;
  logic [1:0][6:0] s0_sum;

  assign seq_last = wide ? seq_beat == 4'd15 : seq_beat[2:0] == 3'd7;
  assign issue = advance & job_valid[seq_slot] & job_ready[seq_slot] & (seq_beat != 4'd0 | write_credit);
  assign job_start = issue & seq_beat == 4'd0;

  assign stream_start = wide ? 13'd336 : single ? 13'd152 : 13'd192;
  assign first_row = wide ? seq_beat[2:1] == 2'd0 : seq_beat[1:0] == 2'd0;

  // a one-hot pick of job slot and block per window, set up a beat ahead,
  // reads the block's widths and starts without a decode; it follows the
  // sequencer every cycle, so it needs no reset
  logic [3:0] next_beat;
  logic next_slot;
  logic [1:0][7:0] info_pick;

  assign next_beat = ~issue ? seq_beat : seq_last ? 4'd0 : seq_beat + 4'd1;
  assign next_slot = issue & seq_last ? ~seq_slot : seq_slot;

  for (genvar w = 0; w < 2; w++) begin : g_pick
    logic [1:0] next_block;

    assign next_block = wide ? {next_beat[3], next_beat[0]} : {next_beat[2], 1'(w)};

    always_ff @(posedge clk) begin
      info_pick[w] <= 8'(1) << {next_slot, next_block};
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_stage0
    logic lane;
    logic second_slot;
    logic [12:0] block_start;
    logic [6:0] first_sum;
    logic [11:0] later_start;
    logic [3:0][5:0] width;

    always_comb begin
      s0_sum[w] = '0;
      width = '0;
      later_start = '0;
      for (int i = 0; i < 8; i++) begin
        s0_sum[w] = s0_sum[w] | ({7{info_pick[w][i]}} & info_sum[i/4][i%4]);
        width = width | ({24{info_pick[w][i]}} & info_width[i/4][i%4]);
        if (i % 4 >= 2)
          later_start = later_start | ({12{info_pick[w][i]}} & info_start[i/4][i%4]);
      end
    end

    // rgba8 and r32 rows are kept per window, rgba16f rows per block column
    assign lane = wide ? seq_beat[0] : 1'(w);
    assign second_slot = |info_pick[w][7:4];
    assign s0_block[w] = wide ? {seq_beat[3], seq_beat[0]} : {seq_beat[2], 1'(w)};
    assign first_sum = second_slot ? info_sum[1][0] : info_sum[0][0];
    assign block_start = s0_block[w] == 2'd0 ? stream_start
                       : s0_block[w] == 2'd1 ? {1'b0, start_base + 8'(first_sum), single, 3'd0}
                       : {1'b0, later_start};
    assign s0_row_start[w] = first_row ? block_start : seq_row[lane];
    assign s0_width[w] = job_cleared[seq_slot] ? '0 : width;

    fce_lane_sum #(
      .WIDTH(13)
    ) u_next_row (
      .augend(s0_row_start[w]),
      .addend({4'd0, s0_sum[w], 2'd0}),
      .sum(s0_next_row[w])
    );

    // rgba16f window 1 holds pixels 2-3 of the same row
    if (w == 0) begin : g_first
      assign s0_offset[w] = s0_row_start[w];
    end else begin : g_second
      logic [12:0] half_row;

      fce_lane_sum #(
        .WIDTH(13)
      ) u_half_row (
        .augend(s0_row_start[0]),
        .addend({5'd0, s0_sum[w], 1'b0}),
        .sum(half_row)
      );

      assign s0_offset[w] = wide ? half_row : s0_row_start[w];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (wide)
        seq_row[seq_beat[0]] <= s0_next_row[0];
      else
        seq_row <= s0_next_row;
    end
  end

  logic s1_valid;
  logic s1_last;
  logic s1_clear;
  logic s1_slot;
  logic [2:0] s1_sector_last;
  logic [1:0][1:0] s1_block;
  logic [1:0][12:0] s1_offset;
  logic [1:0][3:0][5:0] s1_width;
  logic [1:0][6:0] s1_sum;

  always_ff @(posedge clk) begin
    if (rst)
      s1_valid <= 1'b0;
    else if (advance)
      s1_valid <= issue;
  end

  always_ff @(posedge advance_clk) begin
    s1_last <= seq_last;
    s1_clear <= job_cleared[seq_slot];
    s1_slot <= seq_slot;
    s1_sector_last <= job_last_sector[seq_slot];
    s1_block <= s0_block;
    s1_offset <= s0_offset;
    s1_width <= s0_width;
    s1_sum <= s0_sum;
  end

  // stage 1: chunk selects, word starts, split amounts, base select
  logic [1:0][11:0] s1_select_low;
  logic [1:0][11:0] s1_select_high;
  logic [1:0][3:0][7:0] s1_word_start;
  logic [1:0][3:0][6:0] s1_word_span;
  logic [1:0][3:0][4:0] s1_word_fine;
  logic [1:0][1:0][4:0] s1_word_split;
  logic [1:0][1:0][3:0] s1_half_split;
  logic [1:0][12:0] s1_base_select;
  logic [5:0] s1_need;

  for (genvar w = 0; w < 2; w++) begin : g_stage1
    logic [5:0] chunk;
    logic [11:0] hit;
    logic [11:0] local_low;
    logic [11:0] local_high;
    logic [7:0] fine;
    logic [7:0] sum;
    logic [7:0] first;
    logic [7:0] second;
    logic [4:0] pair;
    logic [1:0] pick;

    assign chunk = s1_offset[w][12:7];

    for (genvar i = 0; i < 12; i++) begin : g_chunk
      logic allowed;

      assign hit[i] = chunk == 6'(i);
      if (i < 2) begin : g_first_sector
        assign allowed = ~s1_clear;
      end else begin : g_later_sector
        assign allowed = ~s1_clear & s1_sector_last >= 3'(i / 2);
      end
      assign local_low[i] = hit[i] & allowed;
      if (i == 0) begin : g_first
        assign local_high[i] = 1'b0;
      end else begin : g_next
        assign local_high[i] = hit[i-1] & allowed;
      end
    end

    assign s1_select_low[w] = wide ? local_low : s1_slot ? {local_low[5:0], 6'd0} : {6'd0, local_low[5:0]};
    assign s1_select_high[w] = wide ? local_high : s1_slot ? {local_high[5:0], 6'd0} : {6'd0, local_high[5:0]};

    // word starts past the row start: rgba8 and r32 pixels at multiples of S,
    // the two halves of each rgba16f pixel at 0 and w0 + w1 past the pixel
    assign fine = {1'b0, s1_offset[w][6:0]};
    assign sum = {1'b0, s1_sum[w]};
    assign first = wide ? 8'(s1_width[w][0]) : sum;
    assign second = wide ? 8'(s1_width[w][1]) : 8'd0;
    // rgba8 channels 0 and 1 take at most 16 bits together
    assign pair = s1_width[w][0][4:0] + s1_width[w][1][4:0];

    assign s1_word_start[w][0] = fine;
    assign s1_word_start[w][1] = fine + first + second;
    assign s1_word_start[w][2] = fine + (wide ? sum : {sum[6:0], 1'b0});
    assign s1_word_start[w][3] = fine + sum + (wide ? 8'(s1_width[w][0]) : {sum[6:0], 1'b0}) + second;

    // word q lies in the 64 bits from 32 * j, with j its start's upper bits
    for (genvar q = 0; q < 4; q++) begin : g_word
      assign s1_word_span[w][q] = 7'(1) << s1_word_start[w][q][7:5];
      assign s1_word_fine[w][q] = s1_word_start[w][q][4:0];
    end

    assign s1_word_split[w][0] = wide ? s1_width[w][0][4:0] : single ? 5'd16 : pair;
    assign s1_word_split[w][1] = wide ? s1_width[w][2][4:0] : single ? 5'd16 : pair;
    assign s1_half_split[w][0] = wide | single ? 4'd8 : s1_width[w][0][3:0];
    assign s1_half_split[w][1] = wide | single ? 4'd8 : s1_width[w][2][3:0];

    // base candidates: 0-3 rgba8, 4-7 r32, 8-11 rgba16f, 12 the clear color
    assign pick = wide ? s1_block[w] : {s1_slot, s1_block[w][1]};

    for (genvar j = 0; j < 4; j++) begin : g_base
      assign s1_base_select[w][j] = ~s1_clear & ~wide & ~single & pick == 2'(j);
      assign s1_base_select[w][4+j] = ~s1_clear & single & pick == 2'(j);
      assign s1_base_select[w][8+j] = ~s1_clear & wide & pick == 2'(j);
    end
    assign s1_base_select[w][12] = s1_clear;
  end

  // the bases of an rgba8 or r32 tile lie in its first sector
  for (genvar s = 0; s < 6; s++) begin : g_need
    logic base_sector;

    if (s % 3 == 0) begin : g_first
      assign base_sector = ~wide & ~s1_clear & s1_slot == 1'(s / 3);
    end else begin : g_other
      assign base_sector = 1'b0;
    end

    assign s1_need[s] = base_sector | (|{s1_select_low[0][2*s +: 2], s1_select_high[0][2*s +: 2], s1_select_low[1][2*s +: 2], s1_select_high[1][2*s +: 2]});
  end

  logic s2_valid;
  logic s2_last;
  logic s2_clear;
  logic s2_slot;
  logic s2_upper;
  logic [5:0] s2_need;
  logic [1:0][11:0] s2_select_low;
  logic [1:0][11:0] s2_select_high;
  logic [1:0][3:0][6:0] s2_word_span;
  logic [1:0][3:0][4:0] s2_word_fine;
  logic [1:0][1:0][4:0] s2_word_split;
  logic [1:0][1:0][3:0] s2_half_split;
  logic [1:0][3:0][5:0] s2_width;
  logic [1:0][12:0] s2_base_select;

  always_ff @(posedge clk) begin
    if (rst)
      s2_valid <= 1'b0;
    else if (advance)
      s2_valid <= s1_valid;
  end

  always_ff @(posedge advance_clk) begin
    s2_last <= s1_last;
    s2_clear <= s1_clear;
    s2_slot <= s1_slot;
    s2_upper <= s1_sector_last != 3'd0;
    s2_need <= s1_need;
    s2_select_low <= s1_select_low;
    s2_select_high <= s1_select_high;
    s2_word_span <= s1_word_span;
    s2_word_fine <= s1_word_fine;
    s2_word_split <= s1_word_split;
    s2_half_split <= s1_half_split;
    s2_width <= s1_width;
    s2_base_select <= s1_base_select;
  end

  // stage 2: two chunks and the base from the buffer, then the 64 bits that
  // hold each word; a beat waits here for missing sectors
  logic missing;
  logic skid_valid;
  logic [1:0][3:0][63:0] s2_picked;
  logic [1:0][63:0] s2_base;

  assign missing = s2_valid & |(s2_need & ~sector_present);
  assign advance = ~skid_valid & ~missing;
  assign buffer_release = advance & s2_valid & s2_last & ~s2_clear;
  assign busy_clear = ~buffer_release ? 2'b00 : wide ? 2'b11 : {s2_slot, ~s2_slot};

  for (genvar w = 0; w < 2; w++) begin : g_stage2
    logic [127:0] low;
    logic [127:0] high;
    logic [31:0] base_low;
    logic [31:0] base_high;

    always_comb begin
      low = '0;
      high = '0;
      for (int i = 0; i < 12; i++) begin
        low = low | ({128{s2_select_low[w][i]}} & tile[128*i +: 128]);
        high = high | ({128{s2_select_high[w][i]}} & tile[128*i +: 128]);
      end
    end

    fce_lane_slice u_slice (
      .window({high, low}),
      .span(s2_word_span[w]),
      .picked(s2_picked[w])
    );

    always_comb begin
      base_low = {32{s2_base_select[w][12]}} & clear_color[31:0];
      base_high = {32{s2_base_select[w][12]}} & (wide ? clear_color[63:32] : clear_color[31:0]);
      for (int j = 0; j < 4; j++) begin
        base_low = base_low | ({32{s2_base_select[w][j]}} & tile[768*(j/2) + 48*(2*(j%2) + w) +: 32]);
        base_high = base_high | ({32{s2_base_select[w][j]}} & tile[768*(j/2) + 48*(2*(j%2) + w) +: 32]);
        base_low = base_low | ({32{s2_base_select[w][4+j]}} & tile[768*(j/2) + 38*(2*(j%2) + w) +: 32]);
        base_high = base_high | ({32{s2_base_select[w][4+j]}} & tile[768*(j/2) + 38*(2*(j%2) + w) +: 32]);
      end
      base_low = base_low | ({32{s2_base_select[w][8]}} & tile[0 +: 32]);
      base_high = base_high | ({32{s2_base_select[w][8]}} & tile[32 +: 32]);
      base_low = base_low | ({32{s2_base_select[w][9]}} & tile[84 +: 32]);
      base_high = base_high | ({32{s2_base_select[w][9]}} & tile[116 +: 32]);
      base_low = base_low | ({32{s2_base_select[w][10]}} & tile[168 +: 32]);
      base_high = base_high | ({32{s2_base_select[w][10]}} & tile[200 +: 32]);
      // block 3 of a one-sector rgba16f tile has its base mostly beyond the stream
      base_low = base_low | ({32{s2_base_select[w][11]}} & {tile[283:256] & {28{s2_upper}}, tile[255:252]});
      base_high = base_high | ({32{s2_base_select[w][11] & s2_upper}} & tile[284 +: 32]);
    end

    assign s2_base[w] = {base_high, base_low};
  end

  logic s3_valid;
  logic s3_last;
  logic [1:0][3:0][63:0] s3_picked;
  logic [1:0][63:0] s3_base;
  logic [1:0][3:0][4:0] s3_word_fine;
  logic [1:0][1:0][4:0] s3_word_split;
  logic [1:0][1:0][3:0] s3_half_split;
  logic [1:0][3:0][5:0] s3_width;

  always_ff @(posedge clk) begin
    if (rst)
      s3_valid <= 1'b0;
    else if (advance)
      s3_valid <= s2_valid;
  end

  always_ff @(posedge advance_clk) begin
    s3_last <= s2_last;
    s3_picked <= s2_picked;
    s3_base <= s2_base;
    s3_word_fine <= s2_word_fine;
    s3_word_split <= s2_word_split;
    s3_half_split <= s2_half_split;
    s3_width <= s2_width;
  end

  // stage 3: one 32-bit word at each word start
  logic [1:0][127:0] s3_words;

  for (genvar w = 0; w < 2; w++) begin : g_stage3
    for (genvar q = 0; q < 4; q++) begin : g_word
      fce_lane_shift #(
        .IN_WIDTH(64),
        .OUT_WIDTH(32),
        .AMOUNT_BITS(5)
      ) u_shift (
        .data(s3_picked[w][q]),
        .amount(s3_word_fine[w][q]),
        .result(s3_words[w][32*q +: 32])
      );
    end
  end

  logic s4_valid;
  logic s4_last;
  logic [1:0][127:0] s4_words;
  logic [1:0][63:0] s4_base;
  logic [1:0][1:0][4:0] s4_word_split;
  logic [1:0][1:0][3:0] s4_half_split;
  logic [1:0][3:0][5:0] s4_width;

  always_ff @(posedge clk) begin
    if (rst)
      s4_valid <= 1'b0;
    else if (advance)
      s4_valid <= s3_valid;
  end

  always_ff @(posedge advance_clk) begin
    s4_last <= s3_last;
    s4_words <= s3_words;
    s4_base <= s3_base;
    s4_word_split <= s3_word_split;
    s4_half_split <= s3_half_split;
    s4_width <= s3_width;
  end

  // stage 4: fields into lanes; the base loses each field's flipped top bit
  logic [3:1] cut;
  logic [1:0][127:0] s4_fields;
  logic [1:0][63:0] s4_base_less;

  assign cut = wide ? 3'b010 : single ? 3'b000 : 3'b111;

  for (genvar w = 0; w < 2; w++) begin : g_stage4
    fce_lane_unpack u_unpack (
      .wide(wide),
      .single(single),
      .words(s4_words[w]),
      .word_split(s4_word_split[w]),
      .half_split(s4_half_split[w]),
      .width(s4_width[w]),
      .fields(s4_fields[w])
    );

    for (genvar parity = 0; parity < 2; parity++) begin : g_base
      logic [31:0] top_bits;

      // all ones from each field's top bit upward, which is minus that bit
      for (genvar i = 0; i < 32; i++) begin : g_bit
        logic [5:0] width8;
        logic [5:0] width16;

        assign width8 = s4_width[w][i/8];
        assign width16 = s4_width[w][2*parity + i/16];
        assign top_bits[i] = wide ? width16 != 6'd0 & width16 <= 6'(i % 16 + 1)
                           : single ? s4_width[w][0] != 6'd0 & s4_width[w][0] <= 6'(i + 1)
                           : width8 != 6'd0 & width8 <= 6'(i % 8 + 1);
      end

      fce_lane_add u_base (
        .augend(s4_base[w][32*parity +: 32]),
        .addend(top_bits),
        .cut(cut),
        .sum(s4_base_less[w][32*parity +: 32])
      );
    end
  end

  logic s5_valid;
  logic s5_last;
  logic [1:0][127:0] s5_fields;
  logic [1:0][63:0] s5_base;

  always_ff @(posedge clk) begin
    if (rst)
      s5_valid <= 1'b0;
    else if (advance)
      s5_valid <= s4_valid;
  end

  always_ff @(posedge advance_clk) begin
    s5_last <= s4_last;
    s5_fields <= s4_fields;
    s5_base <= s4_base_less;
  end

  // stage 5: base plus fields, carry cut at 8, 16 or 32 bits
  logic [255:0] beat;

  for (genvar w = 0; w < 2; w++) begin : g_stage5
    for (genvar q = 0; q < 4; q++) begin : g_word
      fce_lane_add u_add (
        .augend(s5_base[w][32*(q%2) +: 32]),
        .addend(s5_fields[w][32*q +: 32]),
        .cut(cut),
        .sum(beat[128*w + 32*q +: 32])
      );
    end
  end

  // write data in two entries, read out through a mux
  // axi_wready moves only the read pointer and the two count flops, so the
  // late port input never fans out to the 257 data registers
  logic push;
  logic pop;
  logic head_load;
  logic write_entry;
  // sixteen copies of the read pointer, each selecting 16 data bits, so that
  // the read-out mux needs no buffer tree between its register and the pins
  (* keep *) logic [15:0] read_entry;
  logic [1:0] entry_clk;
  logic [1:0][255:0] entry_data;
  logic [1:0] entry_last;

  assign push = advance & s5_valid;
  assign pop = axi_wvalid & axi_wready;
  assign head_load = ~axi_wvalid | axi_wready;

  // axi_wvalid: one entry held, skid_valid: both held
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_wvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_load) begin
      axi_wvalid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_entry <= 1'b0;
      read_entry <= '0;
    end else begin
      if (push)
        write_entry <= ~write_entry;
      if (pop)
        read_entry <= ~read_entry;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    fce_clock_gate u_gate (
      .clk(clk),
      .enable(push & write_entry == 1'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      entry_data[e] <= beat;
      entry_last[e] <= s5_last;
    end
  end

  for (genvar b = 0; b < 256; b++) begin : g_read
    assign axi_wdata[b] = entry_data[read_entry[b / 16]][b];
  end

  assign axi_wlast = entry_last[read_entry[0]];

endmodule
