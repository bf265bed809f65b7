`timescale 1ns/1ps

module tb_lane;
  import fce_pkg::*;

  localparam int MAX_TILES = 2048;

  // test options
  int tile_count = 200;
  int seed = 1;
  int format_arg = 0;
  int cleared_percent = 30;
  int junk_percent = 20;
  int read_error_percent = 0;
  int write_error_percent = 0;
  int read_latency_min = 10;
  int read_latency_max = 60;
  int write_latency_min = 5;
  int write_latency_max = 40;
  int arready_percent = 80;
  int awready_percent = 80;
  int wready_percent = 85;
  int dispatch_percent = 70;
  int rvalid_percent = 90;
  int stick_percent = 60;
  int full_sectors = 0;
  int reset_at = 0;
  int expect_cycles_per_tile = 0;
  int expect_held = 0;
  int inject_mismatch = 0;
  int trace = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [1:0] cfg_format;
  logic [63:0] cfg_clear;
  logic disp_valid;
  logic [SLOT_BITS-1:0] disp_slot;
  logic [63:8] disp_tile_addr;
  logic [3:0] disp_code;
  logic done_valid;
  logic [SLOT_BITS-1:0] done_slot;
  logic [1:0] done_status;
  logic axi_arvalid;
  logic axi_arready;
  logic [63:0] axi_araddr;
  logic [SLOT_BITS-1:0] axi_arid;
  logic [7:0] axi_arlen;
  logic axi_rvalid;
  logic axi_rready;
  logic [255:0] axi_rdata;
  logic [SLOT_BITS-1:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic axi_awvalid;
  logic axi_awready;
  logic [63:0] axi_awaddr;
  logic [SLOT_BITS-1:0] axi_awid;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [SLOT_BITS-1:0] axi_bid;
  logic [1:0] axi_bresp;
  logic [1:0] scan_out;

  fce_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out),
    .cfg_format(cfg_format),
    .cfg_clear(cfg_clear),
    .disp_valid(disp_valid),
    .disp_slot(disp_slot),
    .disp_tile_addr(disp_tile_addr),
    .disp_code(disp_code),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_status(done_status),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arid(axi_arid),
    .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awid(axi_awid),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp)
  );

  always #0.5 clk = ~clk;

  // format constants
  int channels;
  int channel_bits;
  int width_bits;
  int header_bits;
  int pixel_bytes;
  int tile_bytes;
  int tile_beats;
  int max_sectors;

  // tiles
  logic [63:8] tile_addr [MAX_TILES];
  logic [3:0] tile_code [MAX_TILES];
  int tile_sectors [MAX_TILES];
  logic [1535:0] tile_stream [MAX_TILES];
  logic [7:0] tile_expect [MAX_TILES][512];
  int tile_read_error_beat [MAX_TILES];
  bit tile_write_error [MAX_TILES];
  bit tile_written [MAX_TILES];
  bit tile_responded [MAX_TILES];
  bit tile_read_done [MAX_TILES];
  bit tile_done [MAX_TILES];
  longint tile_alloc_cycle [MAX_TILES];
  longint tile_done_cycle [MAX_TILES];
  longint tile_write_cycle [MAX_TILES];

  int errors = 0;
  bit armed = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // stream bits; bits at and above 256 * N read as zero
  function automatic longint unsigned stream_bits(logic [1535:0] stream, int sectors, int position, int width);
    longint unsigned value = 0;
    for (int k = 0; k < width; k++) begin
      if (position + k < 256 * sectors && stream[position + k])
        value |= 64'd1 << k;
    end
    return value;
  endfunction

  function automatic void put_bits(ref logic [1535:0] stream, input int position, input int width, input longint unsigned value);
    for (int k = 0; k < width; k++)
      stream[position + k] = value[k];
  endfunction

  // decoder, from the format rules
  function automatic void decode(int index);
    logic [1535:0] stream = tile_stream[index];
    int sectors = tile_sectors[index];
    longint unsigned base [4][4];
    int width [4][4];
    int sum [4];
    int start [4];
    longint unsigned mask = channel_bits == 64 ? '1 : (64'd1 << channel_bits) - 1;

    for (int b = 0; b < 4; b++) begin
      sum[b] = 0;
      for (int c = 0; c < channels; c++) begin
        base[b][c] = stream_bits(stream, sectors, b * header_bits + c * channel_bits, channel_bits);
        width[b][c] = int'(stream_bits(stream, sectors, b * header_bits + channels * channel_bits + c * width_bits, width_bits));
        if (width[b][c] > channel_bits)
          width[b][c] = channel_bits;
        sum[b] += width[b][c];
      end
    end
    start[0] = 4 * header_bits;
    for (int b = 1; b < 4; b++)
      start[b] = start[b-1] + 16 * sum[b-1];

    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 16; p++) begin
        int position = start[b] + p * sum[b];
        int column = 4 * (b % 2) + p % 4;
        int row = 4 * (b / 2) + p / 4;
        for (int c = 0; c < channels; c++) begin
          longint unsigned field = stream_bits(stream, sectors, position, width[b][c]);
          longint unsigned value;
          if (width[b][c] > 0 && field[width[b][c] - 1])
            field |= ~((64'd1 << width[b][c]) - 1);
          value = (base[b][c] + field) & mask;
          for (int k = 0; k < channel_bits / 8; k++)
            tile_expect[index][(8 * row + column) * pixel_bytes + c * channel_bits / 8 + k] = value[8*k +: 8];
          position += width[b][c];
        end
      end
    end
  endfunction

  // encoder: random pixels around a base per block and channel, widths from the data
  function automatic int encode(int index, int spread_limit);
    longint unsigned pixel [4][16][4];
    longint unsigned mask = channel_bits == 64 ? '1 : (64'd1 << channel_bits) - 1;
    logic [1535:0] stream = '0;
    int width [4][4];
    int position;
    int length;

    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < channels; c++) begin
        longint unsigned center = {$urandom, $urandom} & mask;
        int spread = random_range(0, spread_limit);
        for (int p = 0; p < 16; p++) begin
          longint signed offset = 0;
          if (spread > 0)
            offset = longint'($urandom % (32'd1 << (spread - 1)) ) - (spread > 1 ? longint'(32'd1 << (spread - 2)) : 0);
          pixel[b][p][c] = (center + longint'(offset)) & mask;
        end
      end
    end

    // the first pixel of each block is its base
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < channels; c++) begin
        width[b][c] = 0;
        for (int p = 0; p < 16; p++) begin
          longint signed delta = longint'((pixel[b][p][c] - pixel[b][0][c]) & mask);
          int needed = 0;
          if (delta >= longint'(64'd1 << (channel_bits - 1)))
            delta -= longint'(64'd1 << channel_bits);
          if (delta != 0) begin
            needed = 1;
            while (!(delta >= -(longint'(1) << (needed - 1)) && delta < (longint'(1) << (needed - 1))))
              needed++;
          end
          if (needed > width[b][c])
            width[b][c] = needed;
        end
      end
    end

    position = 0;
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < channels; c++) begin
        put_bits(stream, position, channel_bits, pixel[b][0][c]);
        position += channel_bits;
      end
      for (int c = 0; c < channels; c++) begin
        put_bits(stream, position, width_bits, longint'(width[b][c]));
        position += width_bits;
      end
    end
    length = position;
    for (int b = 0; b < 4; b++)
      for (int c = 0; c < channels; c++)
        length += 16 * width[b][c];
    if (length > 256 * max_sectors)
      return 0;

    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 16; p++) begin
        for (int c = 0; c < channels; c++) begin
          put_bits(stream, position, width[b][c], (pixel[b][p][c] - pixel[b][0][c]) & mask);
          position += width[b][c];
        end
      end
    end

    tile_stream[index] = stream;
    tile_sectors[index] = (length + 255) / 256;

    // the decoder must give back the pixels
    decode(index);
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 16; p++) begin
        int column = 4 * (b % 2) + p % 4;
        int row = 4 * (b / 2) + p / 4;
        for (int c = 0; c < channels; c++)
          for (int k = 0; k < channel_bits / 8; k++)
            if (tile_expect[index][(8 * row + column) * pixel_bytes + c * channel_bits / 8 + k] != pixel[b][p][c][8*k +: 8])
              fail($sformatf("encoder and decoder disagree on tile %0d", index));
      end
    end
    return 1;
  endfunction

  function automatic void make_tiles();
    for (int t = 0; t < tile_count; t++) begin
      tile_addr[t] = 56'h12_3400_0000 + 56'(t) * 56'(tile_bytes / 256) * 56'd4;
      tile_read_error_beat[t] = -1;
      tile_write_error[t] = chance(write_error_percent);
      tile_written[t] = 0;
      tile_responded[t] = 0;
      tile_read_done[t] = 0;
      tile_done[t] = 0;
      if (!full_sectors && chance(cleared_percent)) begin
        tile_code[t] = CODE_CLEARED;
        tile_sectors[t] = 0;
        for (int i = 0; i < tile_bytes; i++)
          tile_expect[t][i] = cfg_clear[8 * (i % pixel_bytes) % (channels == 1 ? 32 : 64) +: 8];
      end else if (!full_sectors && chance(junk_percent)) begin
        // any bits at all, widths above the channel size included
        tile_sectors[t] = random_range(1, max_sectors);
        for (int i = 0; i < 48; i++)
          tile_stream[t][32*i +: 32] = $urandom;
        tile_code[t] = CODE_COMPRESSED + 4'(tile_sectors[t] - 1);
        decode(t);
      end else begin
        // full tiles need about two bits of spread per rgba8 channel, five per
        // rgba16f channel and eight for r32
        int spread_limit = full_sectors ? (channels == 1 ? 10 : channel_bits == 16 ? 6 : 4) : random_range(0, channel_bits / 2);
        int tries = 0;
        while (!encode(t, spread_limit) || (full_sectors && tile_sectors[t] != max_sectors)) begin
          if (spread_limit > 0 && !full_sectors)
            spread_limit--;
          tries++;
          if (tries > 10000) begin
            fail($sformatf("no encodable tile %0d", t));
            break;
          end
        end
        tile_code[t] = CODE_COMPRESSED + 4'(tile_sectors[t] - 1);
      end
      if (tile_code[t] != CODE_CLEARED && chance(read_error_percent))
        tile_read_error_beat[t] = random_range(0, tile_sectors[t] - 1);
      if (inject_mismatch && t == tile_count / 2)
        tile_expect[t][7] ^= 8'h10;
    end
  endfunction

  // dispatch: a tile goes to a free slot; a released slot is free again two cycles later
  int next_tile = 0;
  int slot_tile [SLOTS];
  longint slot_free_cycle [SLOTS];
  int tiles_done = 0;

  // read channel model
  int read_tile [SLOTS];
  int read_beat [SLOTS];
  longint read_ready [SLOTS];
  bit read_pending [SLOTS];
  int beat_slot = -1;

  // write channel model
  int aw_queue_tile [$];
  int aw_queue_slot [$];
  int write_beat = 0;
  longint response_ready [SLOTS];
  bit response_pending [SLOTS];

  // handshake stability
  logic last_arvalid;
  logic last_arready;
  logic [63:0] last_araddr;
  logic [SLOT_BITS-1:0] last_arid;
  logic [7:0] last_arlen;
  logic last_awvalid;
  logic last_awready;
  logic [63:0] last_awaddr;
  logic [SLOT_BITS-1:0] last_awid;
  logic [7:0] last_awlen;
  logic last_wvalid;
  logic last_wready;
  logic [255:0] last_wdata;
  logic last_wlast;

  int write_beats = 0;

  // rready use
  logic last_rvalid;
  logic last_rready;
  bit ready_checked;
  int rready_low = 0;
  int rready_held = 0;
  int rready_low_run = 0;
  int rready_low_longest = 0;

  function automatic int tile_of_slot(int slot);
    return slot_tile[slot];
  endfunction

  task automatic reset_models();
    next_tile = 0;
    tiles_done = 0;
    beat_slot = -1;
    write_beat = 0;
    aw_queue_tile.delete();
    aw_queue_slot.delete();
    for (int s = 0; s < SLOTS; s++) begin
      slot_tile[s] = -1;
      slot_free_cycle[s] = 0;
      read_pending[s] = 0;
      response_pending[s] = 0;
    end
    disp_valid <= 1'b0;
    axi_arready <= 1'b0;
    axi_rvalid <= 1'b0;
    axi_awready <= 1'b0;
    axi_wready <= 1'b0;
    axi_bvalid <= 1'b0;
    last_arvalid = 0;
    last_awvalid = 0;
    last_wvalid = 0;
    last_rvalid = 0;
    last_rready = 0;
    ready_checked = 0;
    rready_low_run = 0;
  endtask

  // the subordinate and the order partition, sampled and driven at each edge
  always @(posedge clk) begin
    cycle++;
    if (armed) begin
      // stability of the lane's requests
      if (last_arvalid && !last_arready && (!axi_arvalid || axi_araddr != last_araddr || axi_arid != last_arid || axi_arlen != last_arlen))
        fail("read address changed before it was taken");
      if (last_awvalid && !last_awready && (!axi_awvalid || axi_awaddr != last_awaddr || axi_awid != last_awid || axi_awlen != last_awlen))
        fail("write address changed before it was taken");
      if (last_wvalid && !last_wready && (!axi_wvalid || axi_wdata != last_wdata || axi_wlast != last_wlast))
        fail("write data changed before it was taken");
      if (!ready_checked && (!axi_rready || !axi_bready))
        fail("rready and bready must be high out of reset");
      ready_checked = 1;
      if (!axi_bready)
        fail("bready must stay high");

      // rready is registered and falls only once a taken beat waits behind another
      if (last_rready && !axi_rready && !last_rvalid)
        fail("rready fell with no beat taken in the cycle before");
      if (!axi_rready) begin
        rready_low++;
        if (axi_rvalid)
          rready_held++;
        rready_low_run++;
        if (rready_low_run > rready_low_longest)
          rready_low_longest = rready_low_run;
      end else begin
        rready_low_run = 0;
      end
      if (scan_out != 2'b00)
        fail("scan_out must be tied low");

      // read address
      if (axi_arvalid && axi_arready) begin
        automatic int slot = int'(axi_arid);
        automatic int t = slot_tile[slot];
        if (t < 0)
          fail($sformatf("read for free slot %0d", slot));
        else begin
          if (axi_araddr != {tile_addr[t], 8'h00})
            fail($sformatf("read address %h for tile %0d", axi_araddr, t));
          if (tile_code[t] == CODE_CLEARED)
            fail($sformatf("read for cleared tile %0d", t));
          if (int'(axi_arlen) != tile_sectors[t] - 1)
            fail($sformatf("read length %0d for tile %0d of %0d sectors", axi_arlen, t, tile_sectors[t]));
          if (read_pending[slot] || tile_read_done[t])
            fail($sformatf("second read of tile %0d", t));
          read_pending[slot] = 1;
          read_tile[slot] = t;
          read_beat[slot] = 0;
          read_ready[slot] = cycle + longint'(random_range(read_latency_min, read_latency_max));
        end
      end

      // read data: beats of any ready burst, interleaved and out of order;
      // an offered beat stays on the bus until rready takes it
      if (axi_rvalid && axi_rready) begin
        automatic int slot = int'(axi_rid);
        read_beat[slot]++;
        if (axi_rlast) begin
          if (trace)
            $display("%0d last read beat tile %0d", cycle, read_tile[slot]);
          read_pending[slot] = 0;
          tile_read_done[read_tile[slot]] = 1;
        end
      end
      if (!axi_rvalid || axi_rready) begin
        automatic int candidates [$];
        for (int s = 0; s < SLOTS; s++)
          if (read_pending[s] && read_ready[s] <= cycle)
            candidates.push_back(s);
        if (candidates.size() > 0 && chance(rvalid_percent)) begin
          automatic int slot = (beat_slot >= 0 && read_pending[beat_slot] && chance(stick_percent)) ? beat_slot : candidates[$urandom % candidates.size()];
          automatic int t = read_tile[slot];
          beat_slot = slot;
          axi_rvalid <= 1'b1;
          axi_rid <= SLOT_BITS'(slot);
          axi_rdata <= tile_stream[t][256 * read_beat[slot] +: 256];
          axi_rresp <= read_beat[slot] == tile_read_error_beat[t] ? 2'b10 : 2'b00;
          axi_rlast <= read_beat[slot] == tile_sectors[t] - 1;
        end else begin
          axi_rvalid <= 1'b0;
          axi_rdata <= {8{$urandom}};
          axi_rid <= SLOT_BITS'($urandom);
        end
      end

      // write address
      if (axi_awvalid && axi_awready) begin
        automatic int slot = int'(axi_awid);
        automatic int t = slot_tile[slot];
        if (t < 0)
          fail($sformatf("write for free slot %0d", slot));
        else begin
          if (axi_awaddr != {tile_addr[t], 8'h00})
            fail($sformatf("write address %h for tile %0d", axi_awaddr, t));
          if (int'(axi_awlen) != tile_beats - 1)
            fail($sformatf("write length %0d", axi_awlen));
          if (tile_written[t])
            fail($sformatf("second write of tile %0d", t));
          if (tile_code[t] != CODE_CLEARED && (!tile_read_done[t] || tile_read_error_beat[t] >= 0))
            fail($sformatf("write of tile %0d whose read is missing or failed", t));
          tile_written[t] = 1;
          if (trace)
            $display("%0d write address tile %0d", cycle, t);
          aw_queue_tile.push_back(t);
          aw_queue_slot.push_back(slot);
        end
      end

      // write data, in address order and never ahead of its address
      if (axi_wvalid && axi_wready) begin
        write_beats++;
        if (aw_queue_tile.size() == 0)
          fail("write data ahead of its address");
        else begin
          automatic int t = aw_queue_tile[0];
          if (write_beat == 0)
            tile_write_cycle[t] = cycle;
          if (trace && write_beat == 0)
            $display("%0d first write beat tile %0d", cycle, t);
          for (int m = 0; m < 32; m++)
            if (axi_wdata[8*m +: 8] != tile_expect[t][32 * write_beat + m]) begin
              fail($sformatf("tile %0d (code %h) beat %0d byte %0d: %h, expected %h", t, tile_code[t], write_beat, m, axi_wdata[8*m +: 8], tile_expect[t][32 * write_beat + m]));
              break;
            end
          if (axi_wlast != (write_beat == tile_beats - 1))
            fail($sformatf("wlast %0d on beat %0d", axi_wlast, write_beat));
          write_beat++;
          if (axi_wlast) begin
            automatic int slot = aw_queue_slot[0];
            write_beat = 0;
            void'(aw_queue_tile.pop_front());
            void'(aw_queue_slot.pop_front());
            response_pending[slot] = 1;
            response_ready[slot] = cycle + longint'(random_range(write_latency_min, write_latency_max));
          end
        end
      end

      // write responses in any order
      if (axi_bvalid && axi_bready) begin
        tile_responded[slot_tile[int'(axi_bid)]] = 1;
        response_pending[int'(axi_bid)] = 0;
      end
      if (!axi_bvalid || axi_bready) begin
        automatic int candidates [$];
        for (int s = 0; s < SLOTS; s++)
          if (response_pending[s] && response_ready[s] <= cycle && !(axi_bvalid && int'(axi_bid) == s))
            candidates.push_back(s);
        if (candidates.size() > 0 && chance(80)) begin
          automatic int slot = candidates[$urandom % candidates.size()];
          axi_bvalid <= 1'b1;
          axi_bid <= SLOT_BITS'(slot);
          axi_bresp <= tile_write_error[slot_tile[slot]] ? 2'b10 : 2'b00;
        end else begin
          axi_bvalid <= 1'b0;
          axi_bid <= SLOT_BITS'($urandom);
        end
      end

      // completions
      if (done_valid) begin
        automatic int slot = int'(done_slot);
        automatic int t = slot_tile[slot];
        if (t < 0)
          fail($sformatf("release of free slot %0d", slot));
        else begin
          automatic logic [1:0] expected = tile_read_error_beat[t] >= 0 ? DONE_READ_ERROR : tile_write_error[t] ? DONE_WRITE_ERROR : DONE_OK;
          if (done_status != expected)
            fail($sformatf("tile %0d released with status %0d, expected %0d", t, done_status, expected));
          if (expected == DONE_READ_ERROR && (tile_written[t] || !tile_read_done[t]))
            fail($sformatf("read-error tile %0d released early or written", t));
          if (expected != DONE_READ_ERROR && !tile_responded[t])
            fail($sformatf("tile %0d released before its write response", t));
          tile_done[t] = 1;
          if (trace)
            $display("%0d release tile %0d", cycle, t);
          tile_done_cycle[t] = cycle;
          tiles_done++;
          slot_tile[slot] = -1;
          slot_free_cycle[slot] = cycle + 2;
        end
      end

      // dispatch
      disp_valid <= 1'b0;
      if (next_tile < tile_count && chance(dispatch_percent)) begin
        automatic int free [$];
        for (int s = 0; s < SLOTS; s++)
          if (slot_tile[s] < 0 && slot_free_cycle[s] <= cycle)
            free.push_back(s);
        if (free.size() > 0) begin
          automatic int slot = free[$urandom % free.size()];
          slot_tile[slot] = next_tile;
          if (trace)
            $display("%0d allocate tile %0d", cycle, next_tile);
          tile_alloc_cycle[next_tile] = cycle;
          disp_valid <= 1'b1;
          disp_slot <= SLOT_BITS'(slot);
          disp_tile_addr <= tile_addr[next_tile];
          disp_code <= tile_code[next_tile];
          next_tile++;
        end
      end

      axi_arready <= chance(arready_percent);
      axi_awready <= chance(awready_percent);
      axi_wready <= chance(wready_percent);

      last_arvalid = axi_arvalid;
      last_arready = axi_arready;
      last_araddr = axi_araddr;
      last_arid = axi_arid;
      last_arlen = axi_arlen;
      last_awvalid = axi_awvalid;
      last_awready = axi_awready;
      last_awaddr = axi_awaddr;
      last_awid = axi_awid;
      last_awlen = axi_awlen;
      last_wvalid = axi_wvalid;
      last_wready = axi_wready;
      last_wdata = axi_wdata;
      last_wlast = axi_wlast;
      last_rvalid = axi_rvalid;
      last_rready = axi_rready;
    end
  end

  always @(posedge clk) begin
    if (trace > 1 && armed) begin
      if (dut.fill_take)
        $display("%0d   loader fill slot %0d", cycle, dut.load_entry_slot);
      if (dut.clear_take)
        $display("%0d   loader clear slot %0d", cycle, dut.load_entry_slot);
      if (dut.fill_read)
        $display("%0d   sector read %0d", cycle, dut.fill_sector);
      if (dut.stage_read)
        $display("%0d   staging read slot %0d", cycle, dut.load_entry_slot);
      if (dut.u_extract.move)
        $display("%0d   staging move", cycle);
      if (dut.beat_valid)
        $display("%0d   beat write id %0d", cycle, dut.beat_id);
      if (dut.u_extract.header_valid)
        $display("%0d   header decode job %0d", cycle, dut.u_extract.header_slot);
      if (dut.u_extract.job_start)
        $display("%0d   job start %0d", cycle, dut.u_extract.seq_slot);
      if (dut.u_extract.missing)
        $display("%0d   missing sector need %b present %b", cycle, dut.u_extract.s2_need, dut.u_extract.sector_present);
      if (dut.u_extract.buffer_release)
        $display("%0d   buffer release", cycle);
    end
  end

  // causes of cycles in which stage 0 issues no beat
  int idle_missing = 0;
  int idle_no_job = 0;
  int idle_head_empty = 0;
  int idle_head_waiting = 0;
  int idle_staging_busy = 0;
  int idle_staging = 0;
  int idle_not_ready = 0;
  int idle_no_credit = 0;
  int idle_skid = 0;

  always @(posedge clk) begin
    if (armed && next_tile > tile_count / 5 && next_tile < tile_count - tile_count / 5 && !dut.u_extract.issue) begin
      if (dut.u_extract.missing)
        idle_missing++;
      else if (dut.u_extract.skid_valid)
        idle_skid++;
      else if (!dut.u_extract.job_valid[dut.u_extract.seq_slot]) begin
        idle_no_job++;
        if (!dut.load_queued)
          idle_head_empty++;
        else if (!dut.load_ready)
          idle_head_waiting++;
        else if (!dut.staging_free)
          idle_staging_busy++;
        else
          idle_staging++;
      end
      else if (!dut.u_extract.job_ready[dut.u_extract.seq_slot])
        idle_not_ready++;
      else
        idle_no_credit++;
    end
  end

  task automatic check_reset_outputs(string when);
    if (axi_arvalid || axi_awvalid || axi_wvalid || done_valid || axi_rready || axi_bready)
      fail($sformatf("valid or ready high %s", when));
  endtask

  task automatic run_walk(int limit);
    longint start = cycle;
    while (tiles_done < tile_count && cycle - start < limit)
      @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("tiles=%d", tile_count));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("format=%d", format_arg));
    void'($value$plusargs("cleared=%d", cleared_percent));
    void'($value$plusargs("junk=%d", junk_percent));
    void'($value$plusargs("read_errors=%d", read_error_percent));
    void'($value$plusargs("write_errors=%d", write_error_percent));
    void'($value$plusargs("read_min=%d", read_latency_min));
    void'($value$plusargs("read_max=%d", read_latency_max));
    void'($value$plusargs("write_min=%d", write_latency_min));
    void'($value$plusargs("write_max=%d", write_latency_max));
    void'($value$plusargs("arready=%d", arready_percent));
    void'($value$plusargs("awready=%d", awready_percent));
    void'($value$plusargs("wready=%d", wready_percent));
    void'($value$plusargs("dispatch=%d", dispatch_percent));
    void'($value$plusargs("rvalid=%d", rvalid_percent));
    void'($value$plusargs("stick=%d", stick_percent));
    void'($value$plusargs("full=%d", full_sectors));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("expect_cycles=%d", expect_cycles_per_tile));
    void'($value$plusargs("expect_held=%d", expect_held));
    void'($value$plusargs("inject_mismatch=%d", inject_mismatch));
    void'($value$plusargs("trace=%d", trace));
    void'($urandom(seed));

    case (format_arg)
      1: begin channels = 4; channel_bits = 16; width_bits = 5; pixel_bytes = 8; max_sectors = 6; end
      2: begin channels = 1; channel_bits = 32; width_bits = 6; pixel_bytes = 4; max_sectors = 3; end
      default: begin channels = 4; channel_bits = 8; width_bits = 4; pixel_bytes = 4; max_sectors = 3; end
    endcase
    header_bits = channels * (channel_bits + width_bits);
    tile_bytes = 64 * pixel_bytes;
    tile_beats = tile_bytes / 32;
    cfg_format = 2'(format_arg);
    cfg_clear = {$urandom, $urandom};
    make_tiles();

    reset_models();
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.1 check_reset_outputs("in reset");
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    armed = 1;

    if (reset_at > 0) begin
      // a reset in mid-walk: every valid is low from the first edge after rst_n falls
      repeat (reset_at) @(posedge clk);
      #0.2 rst_n = 1'b0;
      armed = 0;
      reset_models();
      @(posedge clk);
      #0.1 check_reset_outputs("at the first edge after rst_n fell");
      @(posedge clk);
      #0.1 rst_n = 1'b1;
      for (int t = 0; t < tile_count; t++) begin
        tile_written[t] = 0;
        tile_responded[t] = 0;
        tile_read_done[t] = 0;
        tile_done[t] = 0;
      end
      write_beats = 0;
      repeat (4) @(posedge clk);
      armed = 1;
    end

    run_walk(200 * tile_count + 2000);

    if (tiles_done != tile_count)
      fail($sformatf("only %0d of %0d tiles released", tiles_done, tile_count));
    if (aw_queue_tile.size() != 0 || write_beat != 0)
      fail("write bursts left open");

    begin
      automatic longint lifetime = 0;
      automatic longint shortest = 1 << 30;
      for (int t = 0; t < tile_count; t++) begin
        lifetime += tile_done_cycle[t] - tile_alloc_cycle[t];
        if (tile_done_cycle[t] - tile_alloc_cycle[t] < shortest)
          shortest = tile_done_cycle[t] - tile_alloc_cycle[t];
      end
      $display("tiles %0d, write beats %0d, cycles %0d, mean lifetime %0d, shortest %0d",
               tile_count, write_beats, cycle, lifetime / tile_count, shortest);
      $display("rready low in %0d cycles, %0d of them with a beat offered, longest %0d", rready_low, rready_held, rready_low_longest);
    end

    // the case must make the subordinate hold a beat
    if (expect_held && rready_held == 0)
      fail("no read beat was held back by rready");

    // steady state: the middle three fifths of the tiles, by their first write beat
    if (expect_cycles_per_tile > 0) begin
      automatic int first = tile_count / 5;
      automatic int last = tile_count - tile_count / 5;
      automatic real per_tile = real'(tile_write_cycle[last] - tile_write_cycle[first]) / real'(last - first);
      $display("steady state: tiles %0d to %0d written in %0d cycles, %.3f cycles per tile",
               first, last, tile_write_cycle[last] - tile_write_cycle[first], per_tile);
      $display("idle issue cycles: missing sector %0d, write stall %0d, no job %0d, header not ready %0d, no write credit %0d",
               idle_missing, idle_skid, idle_no_job, idle_not_ready, idle_no_credit);
      $display("no job: queue empty %0d, head data not in %0d, staging busy %0d, staging %0d",
               idle_head_empty, idle_head_waiting, idle_staging_busy, idle_staging);
      if (per_tile > real'(expect_cycles_per_tile) * 1.005)
        fail($sformatf("throughput %.3f cycles per tile, above %0d", per_tile, expect_cycles_per_tile));
    end

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
