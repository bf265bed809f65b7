`timescale 1ns/1ps

module fce_tb_monitor (
  input  logic clk,
  input  logic rst_n,
  input  longint cycle,
  input  logic [4:0] arvalid,
  input  logic [4:0] arready,
  input  logic [4:0][63:0] araddr,
  input  logic [4:0][fce_pkg::SLOT_BITS-1:0] arid,
  input  logic [4:0][7:0] arlen,
  input  logic [4:0] rvalid,
  input  logic [4:0] rready,
  input  logic [4:0][fce_pkg::SLOT_BITS-1:0] rid,
  input  logic [4:0][1:0] rresp,
  input  logic [4:0] rlast,
  input  logic [4:0] awvalid,
  input  logic [4:0] awready,
  input  logic [4:0][63:0] awaddr,
  input  logic [4:0][fce_pkg::SLOT_BITS-1:0] awid,
  input  logic [4:0] wvalid,
  input  logic [4:0] wready,
  input  logic [4:0] wlast,
  input  logic [4:0] bvalid,
  input  logic [4:0] bready,
  input  logic [4:0][fce_pkg::SLOT_BITS-1:0] bid,
  input  logic [4:0][1:0] bresp,
  input  logic cb_aw_valid,
  input  logic cb_aw_ready,
  input  logic [63:0] cb_aw_addr,
  input  logic cb_stall,
  input  logic scan_mode
);

  localparam int SLOTS = fce_pkg::SLOTS;
  localparam int LANES = 4;
  // edges after a tile's write response by which cb_stall must have fallen
  localparam int FALL_LIMIT = 12;
  // edges after rst_n rises during which cb_stall may still be high
  localparam int RESET_STALL_LIMIT = 8;

  typedef struct {
    longint unsigned address;
    int line;
    logic [3:0] code;
    bit work;
    bit compressed;
    int sectors;
    longint first;
    int id;
    longint read_first;
    longint read_last;
    longint write_request;
    longint write_first;
    longint write_last;
    bit read_done;
    bit read_error;
    bit write_offered;
    bit write_error;
    longint written;
    longint released;
  } tile_t;

  typedef struct {
    longint unsigned address;
    bit readable;
    int first_tile;
    int tile_count;
    bit read_offered;
    bit read_done;
    bit read_error;
    int dispatched;
    bit rewrite_offered;
    bit rewrite_done;
    bit rewrite_error;
  } line_t;

  typedef struct {
    longint at;
    longint unsigned address;
    int tile;
    bit isolated;
    int observed;
    longint commit;
    logic [255:0] data;
  } transfer_t;

  // walk
  bit walk_active = 1'b0;
  bit walk_mapped = 1'b0;
  bit follow_up = 1'b0;
  // each metadata read must come before the rewrite of the line ahead of it
  bit read_ahead = 1'b0;
  int walks = 0;
  logic [1:0] format = '0;
  longint unsigned surface_base = 0;
  longint unsigned meta_base = 0;
  longint unsigned pitch = 0;
  int width = 0;
  int height = 0;
  longint unsigned tile_bytes = 256;
  longint anchor = -1;

  tile_t tiles [$];
  line_t lines [$];
  int tile_of [longint unsigned];
  int line_of [longint unsigned];
  int lines_read = 0;
  int meta_reads [$];
  int meta_writes [$];
  int owner [LANES][SLOTS];
  int in_flight [LANES];
  // tiles with work of each lane in walk order, and the next one due for a write
  int lane_tiles [LANES][$];
  int lane_next [LANES];
  // tiles whose write address has gone out and whose last write beat has not
  int write_data_due [LANES][$];
  bit order_reported [LANES];
  longint lane_responses [$];
  int ignored_tiles = 0;

  // figures of the walk
  int largest_in_flight [LANES];
  longint largest_round_trip = 0;
  int tiles_written = 0;
  int tile_errors = 0;
  int compressed_count = 0;
  int cleared_count = 0;
  int reserved_count = 0;

  // backend transfers of the walk
  transfer_t transfers [$];
  int active [$];
  int transfer_at [longint];
  int hits_at [int];
  int misses_at [int];
  int hits_after [int];
  int misses_after [int];
  int sure_hits = 0;
  int largest_fall = 0;
  longint last_response = -1;
  bit stall_was_high = 1'b0;
  // a claimed hit more than this many edges ahead of the tile's first access fails, and 0 turns the check off
  int early_limit = 0;

  // ports
  bit ar_waiting [5];
  bit aw_waiting [5];
  bit idle_traffic_reported = 1'b0;
  bit ready_reported = 1'b0;

  // resets
  bit reset_seen = 1'b0;
  int reset_edges = 0;
  int since_release = 1000000;
  // edges after rst_n rises at which outputs still hold their reset values; scan_mode bypasses the
  // two synchronizer flops
  int held_edges = 3;

  initial begin
    for (int p = 0; p < 5; p++) begin
      ar_waiting[p] = 1'b0;
      aw_waiting[p] = 1'b0;
    end
    clear_lanes();
  end

  function automatic void fail(string message);
    fce_tb.fail(message);
  endfunction

  function automatic string port_name(int port);
    return port == 0 ? "meta" : $sformatf("lane%0d", port - 1);
  endfunction

  function automatic void clear_lanes();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++)
        owner[lane][slot] = -1;
      in_flight[lane] = 0;
      largest_in_flight[lane] = 0;
      lane_next[lane] = 0;
      order_reported[lane] = 1'b0;
      write_data_due[lane].delete();
    end
  endfunction

  // map of the surface, from the metadata now in the window
  function automatic void map_surface();
    int lines_per_row = (width + 127) / 128;
    tiles.delete();
    lines.delete();
    for (int lane = 0; lane < LANES; lane++)
      lane_tiles[lane].delete();
    tile_of.delete();
    line_of.delete();
    compressed_count = 0;
    cleared_count = 0;
    reserved_count = 0;
    for (int y = 0; y < height; y++) begin
      for (int l = 0; l < lines_per_row; l++) begin
        line_t line;
        logic [511:0] bits;
        line.address = meta_base + 64'(y * lines_per_row + l) * 64;
        line.readable = fce_tb.window.contains(line.address) && fce_tb.window.contains(line.address + 32);
        line.first_tile = tiles.size();
        line.tile_count = (width - 128 * l) < 128 ? width - 128 * l : 128;
        line.read_offered = 1'b0;
        line.read_done = 1'b0;
        line.read_error = 1'b0;
        line.dispatched = 0;
        line.rewrite_offered = 1'b0;
        line.rewrite_done = 1'b0;
        line.rewrite_error = 1'b0;
        bits = {fce_tb.window.read_sector(line.address + 32), fce_tb.window.read_sector(line.address)};
        for (int k = 0; k < line.tile_count; k++) begin
          tile_t tile;
          longint unsigned x = 64'(128 * l + k);
          tile.address = (surface_base + 64'(y) * pitch + x * tile_bytes) & ~(tile_bytes - 1);
          tile.line = lines.size();
          tile.code = line.readable ? bits[4*k +: 4] : 4'h0;
          tile.compressed = tile.code >= 4'h8 && int'(tile.code) - 7 <= (format == 2'd1 ? 6 : 3);
          tile.sectors = tile.compressed ? int'(tile.code) - 7 : 0;
          tile.work = tile.compressed || tile.code == 4'h1;
          tile.first = -1;
          tile.id = -1;
          tile.read_first = -1;
          tile.read_last = -1;
          tile.write_request = -1;
          tile.write_first = -1;
          tile.write_last = -1;
          tile.read_done = 1'b0;
          tile.read_error = 1'b0;
          tile.write_offered = 1'b0;
          tile.write_error = 1'b0;
          tile.written = -1;
          tile.released = -1;
          if (tile.compressed)
            compressed_count++;
          else if (tile.code == 4'h1)
            cleared_count++;
          else if (tile.code != 4'h0)
            reserved_count++;
          if (tile.work)
            lane_tiles[int'(tile.address[10:9])].push_back(tiles.size());
          if (tile_of.exists(tile.address))
            fail($sformatf("case maps two tiles to address %h", tile.address));
          else
            tile_of[tile.address] = tiles.size();
          tiles.push_back(tile);
        end
        line_of[line.address] = lines.size();
        lines.push_back(line);
      end
    end
  endfunction

  function automatic void clear_walk();
    lines_read = 0;
    meta_reads.delete();
    meta_writes.delete();
    clear_lanes();
    lane_responses.delete();
    largest_round_trip = 0;
    tiles_written = 0;
    tile_errors = 0;
    anchor = -1;
    transfers.delete();
    active.delete();
    transfer_at.delete();
    hits_at.delete();
    misses_at.delete();
    hits_after.delete();
    misses_after.delete();
    sure_hits = 0;
    ignored_tiles = 0;
  endfunction

  function automatic void begin_walk(logic [1:0] walk_format, longint unsigned walk_surface,
                                     longint unsigned walk_pitch, int walk_width, int walk_height,
                                     longint unsigned walk_meta);
    format = walk_format;
    surface_base = walk_surface;
    pitch = walk_pitch;
    width = walk_width;
    height = walk_height;
    meta_base = walk_meta;
    tile_bytes = walk_format == 2'd1 ? 512 : 256;
    clear_walk();
    map_surface();
    walk_mapped = 1'b1;
    walk_active = 1'b1;
    idle_traffic_reported = 1'b0;
    walks++;
  endfunction

  function automatic int tile_at(longint unsigned address);
    longint unsigned key = address & ~(tile_bytes - 1);
    if (!walk_mapped || !tile_of.exists(key))
      return -1;
    return tile_of[key];
  endfunction

  function automatic bit quiescent();
    for (int lane = 0; lane < LANES; lane++)
      if (in_flight[lane] != 0)
        return 1'b0;
    return meta_reads.size() == 0 && meta_writes.size() == 0;
  endfunction

  // every line read, every tile with work released and every line with dispatched tiles rewritten
  function automatic bit finished();
    if (!walk_active || lines_read != lines.size() || !quiescent())
      return 1'b0;
    foreach (lines[l]) begin
      if (lines[l].read_error)
        continue;
      if (lines[l].dispatched > 0 && !lines[l].rewrite_done)
        return 1'b0;
      for (int k = 0; k < lines[l].tile_count; k++)
        if (tiles[lines[l].first_tile + k].work && tiles[lines[l].first_tile + k].released < 0)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  // tile dispatch, seen as the tile's first AXI access
  function automatic void dispatch(int index, int lane, int id, longint now, string kind);
    line_t line = lines[tiles[index].line];
    if (!line.read_done)
      fail($sformatf("tile %h %s before its metadata line %h arrived", tiles[index].address, kind, line.address));
    if (line.read_error)
      fail($sformatf("tile %h %s from metadata line %h whose read failed", tiles[index].address, kind, line.address));
    if (line.rewrite_offered)
      fail($sformatf("tile %h %s after its metadata line %h was rewritten", tiles[index].address, kind, line.address));
    if (owner[lane][id] >= 0)
      fail($sformatf("lane%0d ID %0d reused for tile %h while tile %h is in flight", lane, id,
                     tiles[index].address, tiles[owner[lane][id]].address));
    if (in_flight[lane] >= SLOTS)
      fail($sformatf("lane%0d has more than %0d tiles in flight", lane, SLOTS));
    tiles[index].first = now;
    tiles[index].id = id;
    owner[lane][id] = index;
    in_flight[lane]++;
    if (in_flight[lane] > largest_in_flight[lane])
      largest_in_flight[lane] = in_flight[lane];
    lines[tiles[index].line].dispatched++;
  endfunction

  function automatic void release_tile(int index, int lane, longint now);
    tiles[index].released = now;
    owner[lane][tiles[index].id] = -1;
    in_flight[lane]--;
  endfunction

  function automatic void on_read_request(int port, longint unsigned address, int id, int length, longint now);
    int index;
    if (!walk_active) begin
      if (!idle_traffic_reported)
        fail($sformatf("%s read of %h with no walk running, %0d edges after rst_n rose", port_name(port), address,
                       since_release));
      idle_traffic_reported = 1'b1;
      return;
    end
    if (port == 0) begin
      if (lines_read == lines.size() && follow_up && quiescent()) begin
        // a start taken during the walk runs the same configuration once the walk has ended
        end_walk(1'b1, 1'b0);
        begin_walk(format, surface_base, pitch, width, height, meta_base);
        follow_up = 1'b0;
      end
      if (lines_read >= lines.size()) begin
        fail($sformatf("metadata read of %h beyond the %0d lines of the surface", address, lines.size()));
        return;
      end
      if (anchor < 0)
        anchor = now;
      if (address != lines[lines_read].address)
        fail($sformatf("metadata read of %h out of order, line %0d is at %h", address, lines_read,
                       lines[lines_read].address));
      if (read_ahead && lines_read > 0 && lines[lines_read - 1].rewrite_offered)
        fail($sformatf("metadata read of line %0d (%h) offered only after the rewrite of line %0d", lines_read,
                       address, lines_read - 1));
      lines[lines_read].read_offered = 1'b1;
      meta_reads.push_back(lines_read);
      lines_read++;
      return;
    end
    index = tile_at(address);
    if (index < 0 || tiles[index].address != address) begin
      fail($sformatf("%s read of %h, which is no tile of the surface", port_name(port), address));
      return;
    end
    if (tiles[index].first >= 0) begin
      fail($sformatf("tile %h read again", address));
      return;
    end
    if (!tiles[index].compressed) begin
      fail($sformatf("tile %h read with code %h", address, tiles[index].code));
      return;
    end
    if (length != tiles[index].sectors)
      fail($sformatf("tile %h read with %0d beats for code %h", address, length, tiles[index].code));
    dispatch(index, port - 1, id, now, "read");
  endfunction

  function automatic void on_write_request(int port, longint unsigned address, int id, longint now);
    int index;
    int lane = port - 1;
    if (!walk_active) begin
      if (!idle_traffic_reported)
        fail($sformatf("%s write of %h with no walk running", port_name(port), address));
      idle_traffic_reported = 1'b1;
      return;
    end
    if (port == 0) begin
      int number;
      if (!line_of.exists(address)) begin
        fail($sformatf("metadata write to %h, which is no line of the surface", address));
        return;
      end
      number = line_of[address];
      if (!lines[number].read_done || lines[number].read_error)
        fail($sformatf("metadata line %h rewritten without a good read", address));
      if (lines[number].rewrite_offered)
        fail($sformatf("metadata line %h rewritten twice", address));
      if (lines[number].dispatched == 0)
        fail($sformatf("metadata line %h rewritten with no dispatched tile", address));
      for (int k = 0; k < lines[number].tile_count; k++) begin
        tile_t tile = tiles[lines[number].first_tile + k];
        if (tile.work && tile.first < 0)
          fail($sformatf("metadata line %h rewritten before its tile %h was walked", address, tile.address));
        else if (tile.work && tile.released < 0)
          fail($sformatf("metadata line %h rewritten before the response of its tile %h", address, tile.address));
      end
      lines[number].rewrite_offered = 1'b1;
      meta_writes.push_back(number);
      return;
    end
    index = tile_at(address);
    if (index < 0 || tiles[index].address != address) begin
      fail($sformatf("%s write of %h, which is no tile of the surface", port_name(port), address));
      return;
    end
    if (tiles[index].write_offered) begin
      fail($sformatf("tile %h written twice in a walk", address));
      return;
    end
    if (tiles[index].code == 4'h1) begin
      if (tiles[index].first >= 0)
        fail($sformatf("cleared tile %h read before its write", address));
      else
        dispatch(index, lane, id, now, "written");
    end else if (tiles[index].compressed) begin
      if (tiles[index].first < 0)
        fail($sformatf("compressed tile %h written without a read", address));
      else if (!tiles[index].read_done)
        fail($sformatf("compressed tile %h written before all its read data arrived", address));
      else if (tiles[index].read_error)
        fail($sformatf("compressed tile %h written after a read error", address));
      if (tiles[index].first >= 0 && id != tiles[index].id)
        fail($sformatf("tile %h written with ID %0d, read with ID %0d", address, id, tiles[index].id));
    end else begin
      fail($sformatf("tile %h written with code %h", address, tiles[index].code));
      return;
    end
    tiles[index].write_offered = 1'b1;
    tiles[index].write_request = now;
    write_data_due[lane].push_back(index);

    // tiles are allocated in walk order, and a lane writes them in that order
    while (lane_next[lane] < lane_tiles[lane].size()) begin
      int head = lane_tiles[lane][lane_next[lane]];
      if (head == index) begin
        lane_next[lane]++;
        break;
      end
      if (tiles[head].write_offered || tiles[head].read_error || lines[tiles[head].line].read_error) begin
        lane_next[lane]++;
      end else begin
        if (!order_reported[lane])
          fail($sformatf("lane%0d writes tile %h ahead of tile %h, which comes first in the walk", lane, address,
                         tiles[head].address));
        order_reported[lane] = 1'b1;
        break;
      end
    end
  endfunction

  function automatic void on_read_beat(int port, int id, logic [1:0] resp, bit last, longint now);
    int index;
    int lane = port - 1;
    if (port == 0) begin
      int number;
      if (meta_reads.size() == 0) begin
        fail("metadata read data with no read outstanding");
        return;
      end
      number = meta_reads[0];
      if (resp != 2'b00)
        lines[number].read_error = 1'b1;
      if (last) begin
        lines[number].read_done = 1'b1;
        void'(meta_reads.pop_front());
      end
      return;
    end
    index = owner[lane][id];
    if (index < 0) begin
      fail($sformatf("lane%0d read data for ID %0d with no tile", lane, id));
      return;
    end
    if (resp != 2'b00)
      tiles[index].read_error = 1'b1;
    if (tiles[index].read_first < 0)
      tiles[index].read_first = now;
    if (last) begin
      tiles[index].read_last = now;
      tiles[index].read_done = 1'b1;
      if (tiles[index].read_error) begin
        tile_errors++;
        release_tile(index, lane, now);
      end
    end
  endfunction

  function automatic void on_write_beat(int port, bit last, longint now);
    int lane = port - 1;
    int index;
    // the subordinate takes no write beat ahead of its address, and fails the run on one offered early
    if (port == 0 || write_data_due[lane].size() == 0)
      return;
    index = write_data_due[lane][0];
    if (tiles[index].write_first < 0)
      tiles[index].write_first = now;
    if (last) begin
      tiles[index].write_last = now;
      void'(write_data_due[lane].pop_front());
    end
  endfunction

  function automatic void on_write_response(int port, int id, logic [1:0] resp, longint now);
    int index;
    int lane = port - 1;
    if (port == 0) begin
      int number;
      if (meta_writes.size() == 0) begin
        fail("metadata write response with no write outstanding");
        return;
      end
      number = meta_writes.pop_front();
      lines[number].rewrite_done = 1'b1;
      lines[number].rewrite_error = resp != 2'b00;
      return;
    end
    index = owner[lane][id];
    if (index < 0 || !tiles[index].write_offered) begin
      fail($sformatf("lane%0d write response for ID %0d with no write", lane, id));
      return;
    end
    tiles[index].written = now;
    tiles[index].write_error = resp != 2'b00;
    if (resp != 2'b00)
      tile_errors++;
    else
      tiles_written++;
    lane_responses.push_back(now);
    if (now - tiles[index].first > largest_round_trip)
      largest_round_trip = now - tiles[index].first;
    release_tile(index, lane, now);
  endfunction

  // cb_stall
  function automatic bit may_stall(int number, longint now);
    int index = transfers[number].tile;
    longint released;
    if (index < 0 || !tiles[index].work)
      return 1'b0;
    released = tiles[index].released;
    if (released >= 0)
      return transfers[number].at <= released + FALL_LIMIT && now <= released + FALL_LIMIT;
    return walk_active;
  endfunction

  function automatic bit sure_hit(int number);
    int index = transfers[number].tile;
    longint at = transfers[number].at;
    if (index < 0)
      return 1'b0;
    if (transfers[number].isolated && transfers[number].observed == 1)
      return 1'b1;
    return tiles[index].first >= 0 && tiles[index].first <= at + 3 &&
           (tiles[index].released < 0 || tiles[index].released >= at + 1);
  endfunction

  function automatic bit must_stall(int number, longint now);
    int index = transfers[number].tile;
    longint at = transfers[number].at;
    if (now < at + 3 || !sure_hit(number))
      return 1'b0;
    if (tiles[index].released < 0)
      return walk_active;
    return now <= at + 3 || now <= tiles[index].released + 1;
  endfunction

  function automatic void on_transfer(longint unsigned address, longint now);
    transfer_t transfer;
    transfer.at = now;
    transfer.address = address;
    transfer.tile = tile_at(address);
    transfer.isolated = !cb_stall && since_release > RESET_STALL_LIMIT;
    foreach (active[i])
      if (may_stall(active[i], now))
        transfer.isolated = 1'b0;
    transfer.observed = -1;
    transfer.commit = -1;
    transfer.data = '0;
    transfer_at[now] = transfers.size();
    active.push_back(transfers.size());
    transfers.push_back(transfer);
  endfunction

  function automatic void check_stall(longint now);
    bit allowed = since_release <= RESET_STALL_LIMIT;
    bit required = reset_seen && since_release <= held_edges;
    int reason = -1;
    int keep [$];
    foreach (active[i]) begin
      int number = active[i];
      longint at = transfers[number].at;
      if (now == at + 1 || now == at + 2)
        if (cb_stall)
          transfers[number].isolated = 1'b0;
      if (now == at + 3)
        transfers[number].observed = int'(cb_stall);
      if (may_stall(number, now))
        allowed = 1'b1;
      if (must_stall(number, now)) begin
        required = 1'b1;
        reason = number;
        if (tiles[transfers[number].tile].released > last_response)
          last_response = tiles[transfers[number].tile].released;
      end
    end
    if (required && !cb_stall) begin
      if (reason >= 0)
        fail($sformatf("cb_stall low at edge %0d after the transfer of %h at edge %0d to tile %h (first access %0d, response %0d)",
                       now, transfers[reason].address, transfers[reason].at,
                       tiles[transfers[reason].tile].address, tiles[transfers[reason].tile].first,
                       tiles[transfers[reason].tile].released));
      else
        fail($sformatf("cb_stall low at edge %0d, %0d edges after rst_n rose", now, since_release));
    end
    if (cb_stall && !allowed)
      fail($sformatf("cb_stall high at edge %0d with no transfer that can hit an in-flight tile", now));
    if (!cb_stall && stall_was_high && last_response >= 0 && now - last_response <= 4 * FALL_LIMIT &&
        now - last_response > largest_fall)
      largest_fall = int'(now - last_response);
    stall_was_high = cb_stall;
    foreach (active[i]) begin
      int number = active[i];
      if (now < transfers[number].at + 3 || may_stall(number, now) || must_stall(number, now))
        keep.push_back(number);
    end
    active = keep;
  endfunction

  // commits from the backend's write queue, checked once the walk's timing is known
  function automatic void note_commit(longint now, longint at, logic [255:0] data);
    if (!transfer_at.exists(at))
      return;
    transfers[transfer_at[at]].commit = now;
    transfers[transfer_at[at]].data = data;
  endfunction

  function automatic void resolve_commits(bit set_expected);
    foreach (transfers[i]) begin
      transfer_t transfer = transfers[i];
      int index = transfer.tile;
      longint first;
      longint released;
      bit engine_wrote;
      if (transfer.commit < 0)
        continue;
      if (index < 0 || !tiles[index].work || tiles[index].first < 0) begin
        if (set_expected)
          fce_tb.window.expect_sector(transfer.address, transfer.data);
        continue;
      end
      first = tiles[index].first;
      released = tiles[index].released;
      engine_wrote = tiles[index].write_offered && !tiles[index].write_error;
      if (released >= 0 && transfer.commit > released) begin
        if (set_expected)
          fce_tb.window.expect_sector(transfer.address, transfer.data);
      end else if (transfer.commit < first) begin
        if (!engine_wrote) begin
          if (set_expected)
            fce_tb.window.expect_sector(transfer.address, transfer.data);
        end else if (tiles[index].compressed &&
                     ((transfer.address - tiles[index].address) >> 5) < 64'(tiles[index].sectors)) begin
          // the engine decoded data that the backend had changed
          fce_tb.window.ignore_range(tiles[index].address, int'(tile_bytes / 32));
          ignored_tiles++;
        end
      end else begin
        if (transfer.at + 3 >= first || (transfer.isolated && transfer.observed == 1))
          fail($sformatf("backend write to %h, transferred at edge %0d, committed at edge %0d inside tile %h's access window %0d to %0d",
                         transfer.address, transfer.at, transfer.commit, tiles[index].address, first, released));
        fce_tb.window.ignore_range(tiles[index].address, int'(tile_bytes / 32));
        ignored_tiles++;
      end
    end
  endfunction

  function automatic void record_offsets();
    foreach (transfers[i]) begin
      transfer_t transfer = transfers[i];
      int index = transfer.tile;
      if (sure_hit(i))
        sure_hits++;
      if (!transfer.isolated || transfer.observed < 0 || index < 0 || tiles[index].first < 0)
        continue;
      if (transfer.observed == 1) begin
        int offset = int'(tiles[index].first - transfer.at);
        hits_at[offset] = hits_at.exists(offset) ? hits_at[offset] + 1 : 1;
      end else begin
        int offset = int'(tiles[index].first - transfer.at);
        misses_at[offset] = misses_at.exists(offset) ? misses_at[offset] + 1 : 1;
      end
      if (tiles[index].released >= 0) begin
        int offset = int'(transfer.at - tiles[index].released);
        if (transfer.observed == 1)
          hits_after[offset] = hits_after.exists(offset) ? hits_after[offset] + 1 : 1;
        else
          misses_after[offset] = misses_after.exists(offset) ? misses_after[offset] + 1 : 1;
      end
      if (early_limit > 0 && transfer.observed == 1 && transfer.at + early_limit < tiles[index].first)
        fail($sformatf("cb_stall rose for tile %h, transferred at edge %0d, long before its first access at %0d",
                       tiles[index].address, transfer.at, tiles[index].first));
    end
  endfunction

  // completeness of a walk that ended with DONE
  function automatic void check_complete();
    if (lines_read != lines.size())
      fail($sformatf("walk ended after reading %0d of %0d metadata lines", lines_read, lines.size()));
    if (!quiescent())
      fail("walk ended with transfers outstanding");
    foreach (lines[l]) begin
      line_t line = lines[l];
      if (!line.read_offered)
        continue;
      if (line.read_error) begin
        if (line.dispatched != 0 || line.rewrite_offered)
          fail($sformatf("metadata line %h used after its read failed", line.address));
        continue;
      end
      for (int k = 0; k < line.tile_count; k++) begin
        tile_t tile = tiles[line.first_tile + k];
        if (tile.work && tile.released < 0)
          fail($sformatf("tile %h (code %h) not walked", tile.address, tile.code));
      end
      if (line.dispatched > 0 && !line.rewrite_done)
        fail($sformatf("metadata line %h not rewritten", line.address));
    end
  endfunction

  function automatic void end_walk(bit complete, bit set_expected);
    if (!walk_active)
      return;
    if (complete)
      check_complete();
    resolve_commits(set_expected);
    record_offsets();
    walk_active = 1'b0;
    follow_up = 1'b0;
    idle_traffic_reported = 1'b0;
  endfunction

  function automatic void abort_walk();
    idle_traffic_reported = 1'b0;
    if (walk_active) begin
      resolve_commits(1'b0);
      walk_active = 1'b0;
    end
    follow_up = 1'b0;
    meta_reads.delete();
    meta_writes.delete();
    clear_lanes();
    active.delete();
  endfunction

  // engine outputs in reset
  function automatic void check_reset_outputs(longint now, string when);
    if (arvalid != '0 || rready != '0 || awvalid != '0 || wvalid != '0 || bready != '0)
      fail($sformatf("AXI valid or ready output high %s (edge %0d): arvalid %b rready %b awvalid %b wvalid %b bready %b",
                     when, now, arvalid, rready, awvalid, wvalid, bready));
    if (!cb_stall)
      fail($sformatf("cb_stall low %s (edge %0d)", when, now));
  endfunction

  function automatic void step();
    longint now = cycle;
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 1) begin
        if (walk_active)
          $display("rst_n low at edge %0d, walk cut after %0d lines read and %0d tiles written", now, lines_read,
                   tiles_written);
        abort_walk();
      end
      if (reset_edges >= 2)
        check_reset_outputs(now, "in reset");
      reset_seen = 1'b1;
      since_release = 0;
      held_edges = scan_mode ? 1 : 3;
      for (int p = 0; p < 5; p++) begin
        ar_waiting[p] = 1'b0;
        aw_waiting[p] = 1'b0;
      end
    end else if (reset_seen) begin
      reset_edges = 0;
      if (since_release < 1000000)
        since_release++;
      if (since_release <= held_edges)
        check_reset_outputs(now, $sformatf("%0d edges after rst_n rose", since_release));
      // a lane holds rready low while its read-beat buffer is full, so only the first edge out of reset
      // judges the lanes' rready
      if (since_release == held_edges + 1 && (rready != '1 || bready != '1) && !ready_reported) begin
        fail($sformatf("rready %b and bready %b not all high out of reset", rready, bready));
        ready_reported = 1'b1;
      end
      if (since_release > held_edges && (!rready[0] || bready != '1) && !ready_reported) begin
        fail($sformatf("metadata rready %b and bready %b not all high", rready[0], bready));
        ready_reported = 1'b1;
      end

      for (int p = 0; p < 5; p++) begin
        if (arvalid[p] && !ar_waiting[p])
          on_read_request(p, araddr[p], int'(arid[p]), int'(arlen[p]) + 1, now);
        if (awvalid[p] && !aw_waiting[p])
          on_write_request(p, awaddr[p], int'(awid[p]), now);
      end
      if (!walk_active && wvalid != '0 && !idle_traffic_reported) begin
        fail("write data with no walk running");
        idle_traffic_reported = 1'b1;
      end
      for (int p = 0; p < 5; p++) begin
        if (rvalid[p] && rready[p] && walk_active)
          on_read_beat(p, int'(rid[p]), rresp[p], rlast[p], now);
        if (wvalid[p] && wready[p] && walk_active)
          on_write_beat(p, wlast[p], now);
        if (bvalid[p] && bready[p] && walk_active)
          on_write_response(p, int'(bid[p]), bresp[p], now);
        ar_waiting[p] = arvalid[p] && !arready[p];
        aw_waiting[p] = awvalid[p] && !awready[p];
      end

      if (cb_aw_valid && cb_aw_ready)
        on_transfer(cb_aw_addr, now);
      check_stall(now);
    end
  endfunction

  always @(posedge clk)
    step();

endmodule
