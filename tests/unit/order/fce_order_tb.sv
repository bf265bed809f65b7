`timescale 1ns / 1ps

module fce_order_tb;
  import fce_pkg::*;

  localparam int TILES = 128;

  // run options
  int seed;
  int line_total;
  int format;
  int throughput;
  int scatter;
  int read_error_rate;
  int write_error_rate;
  int fail_rate;
  int bad_rate;
  int empty_rate;
  int max_latency;
  int max_delay;
  int ready_rate;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = !clk;

  // partition ports
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;
  logic [1:0] cfg_format;
  logic lreq_valid;
  logic lreq_ready;
  logic [63:6] lreq_meta_addr;
  logic [63:8] lreq_tile_addr;
  logic [7:0] lreq_count;
  logic [3:0] disp_valid;
  logic [SLOT_BITS-1:0] disp_slot;
  logic [63:8] disp_tile_addr;
  logic [3:0] disp_code;
  logic done0_valid;
  logic [SLOT_BITS-1:0] done0_slot;
  logic [1:0] done0_status;
  logic done1_valid;
  logic [SLOT_BITS-1:0] done1_slot;
  logic [1:0] done1_status;
  logic done2_valid;
  logic [SLOT_BITS-1:0] done2_slot;
  logic [1:0] done2_status;
  logic done3_valid;
  logic [SLOT_BITS-1:0] done3_slot;
  logic [1:0] done3_status;
  logic order_idle;
  logic line_passed;
  logic [2:0] oerr_valid;
  logic [63:0] oerr_addr;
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

  fce_order u_dut (.*);

  // scoreboard
  int errors;
  longint cycle;
  longint line_meta [];
  longint line_tile [];
  int line_count [];
  logic [511:0] original [];
  logic [511:0] memory [];
  bit read_failed [];
  bit write_failed [];
  int rewrites [];
  int outstanding [];
  int bad_seen [];
  int work_count [];
  int bad_count [];
  int lines_open;
  bit dispatched [][TILES];
  bit completed [][TILES];
  bit succeeded [][TILES];
  bit bad_reported [][TILES];
  int line_by_addr [longint];
  int passed;

  function automatic bit is_work(logic [3:0] code);
    return code == 4'h1 || (code[3] && int'(code[2:0]) < (format == 1 ? 6 : 3));
  endfunction

  function automatic logic [3:0] code_of(int line, int k);
    return original[line][4*k+:4];
  endfunction

  function automatic bit work_tile(int line, int k);
    return k < line_count[line] && is_work(code_of(line, k));
  endfunction

  function automatic bit bad_tile(int line, int k);
    return k < line_count[line] && !is_work(code_of(line, k)) && code_of(line, k) != 4'h0;
  endfunction

  function automatic int lane_of(int line, int k);
    longint addr = line_tile[line] + longint'(k) * tile_bytes();
    return int'(addr[10:9]);
  endfunction

  function automatic int work_total(int line);
    return work_count[line];
  endfunction

  function automatic int bad_total(int line);
    return bad_count[line];
  endfunction

  function automatic logic [511:0] rewritten(int line);
    logic [511:0] data = original[line];
    for (int k = 0; k < TILES; k++) begin
      if (work_tile(line, k) && succeeded[line][k]) begin
        data[4*k+:4] = 4'h0;
      end
    end
    return data;
  endfunction

  function automatic int rewrites_expected();
    int total = 0;
    for (int line = 0; line < line_total; line++) begin
      total += int'(!read_failed[line] && work_total(line) != 0);
    end
    return total;
  endfunction

  function automatic longint tile_bytes();
    return format == 1 ? 512 : 256;
  endfunction

  function automatic bit chance(int per_mille);
    return int'($urandom_range(999, 0)) < per_mille;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // surface of lines
  function automatic logic [3:0] random_code();
    int pick = int'($urandom_range(999, 0));
    if (throughput != 0) begin
      return pick < 500 ? 4'h1 : 4'h8 + 4'($urandom_range(format == 1 ? 5 : 2, 0));
    end
    if (pick < bad_rate) begin
      return format == 1 ? 4'($urandom_range(7, 2)) : 4'(pick % 2 == 0 ? $urandom_range(7, 2) : $urandom_range(15, 11));
    end
    if (pick < 350) begin
      return 4'h0;
    end
    if (pick < 650) begin
      return 4'h1;
    end
    return 4'h8 + 4'($urandom_range(format == 1 ? 5 : 2, 0));
  endfunction

  task automatic build_surface();
    longint base;
    longint high_parts [4];
    longint surface;
    longint pitch;
    int width;
    int row_lines;

    line_meta = new[line_total];
    line_tile = new[line_total];
    line_count = new[line_total];
    original = new[line_total];
    memory = new[line_total];
    read_failed = new[line_total];
    write_failed = new[line_total];
    rewrites = new[line_total];
    outstanding = new[line_total];
    bad_seen = new[line_total];
    work_count = new[line_total];
    bad_count = new[line_total];
    dispatched = new[line_total];
    completed = new[line_total];
    succeeded = new[line_total];
    bad_reported = new[line_total];

    // start a little below a 64 KiB boundary so that the walk crosses it
    base = {32'($urandom_range(255, 1)), 16'($urandom()), 16'h0000} - 64 * longint'($urandom_range(40, 1));
    for (int part = 0; part < 4; part++) begin
      high_parts[part] = {16'h0, 32'($urandom()), 16'h0};
    end

    // rows of width tiles, on a surface that straddles a 4 GiB boundary
    width = throughput != 0 ? 128 * int'($urandom_range(3, 1)) : int'($urandom_range(700, 1));
    row_lines = (width + 127) / 128;
    pitch = (longint'(width) * tile_bytes() + longint'($urandom_range(3, 0)) * 4096 + 4095) & ~longint'(4095);
    surface = ({24'h0, 8'($urandom_range(255, 1)), 32'h0} - pitch * longint'(line_total / row_lines / 2 + 1))
              & ~longint'(4095);
    surface += longint'($urandom_range(15, 0)) * tile_bytes();

    for (int line = 0; line < line_total; line++) begin
      longint meta;
      bit empty;
      int row = line / row_lines;
      int column = line % row_lines;

      if (scatter != 0) begin
        do begin
          meta = high_parts[$urandom_range(3, 0)] | {48'h0, 10'($urandom()), 6'h0};
        end while (line_by_addr.exists(meta));
        line_tile[line] = {8'h0, 48'($urandom()), 8'h0} & (format == 1 ? ~longint'(511) : ~longint'(255));
        line_tile[line] |= longint'($urandom_range(255, 0)) << 32;
        line_count[line] = chance(600) ? 128 : int'($urandom_range(128, 1));
      end else begin
        meta = base + 64 * longint'(line);
        line_tile[line] = surface + longint'(row) * pitch + longint'(column) * 128 * tile_bytes();
        line_count[line] = column == row_lines - 1 ? width - 128 * column : 128;
      end
      line_meta[line] = meta;
      line_by_addr[meta] = line;
      empty = throughput == 0 && chance(empty_rate);
      for (int k = 0; k < TILES; k++) begin
        original[line][4*k+:4] = empty ? (k >= line_count[line] ? 4'($urandom()) : 4'h0) : random_code();
        dispatched[line][k] = 1'b0;
        completed[line][k] = 1'b0;
        succeeded[line][k] = 1'b0;
        bad_reported[line][k] = 1'b0;
      end
      memory[line] = original[line];
      work_count[line] = 0;
      bad_count[line] = 0;
      for (int k = 0; k < TILES; k++) begin
        work_count[line] += int'(work_tile(line, k));
        bad_count[line] += int'(bad_tile(line, k));
      end
      read_failed[line] = 1'b0;
      write_failed[line] = 1'b0;
      rewrites[line] = 0;
      outstanding[line] = 0;
      bad_seen[line] = 0;
    end
  endtask

  // line requests
  int request_next;
  longint taken_cycle [$];

  task automatic drive_requests();
    begin
      if (lreq_valid && lreq_ready) begin
        taken_cycle.push_back(cycle);
        request_next++;
      end
      if (request_next < line_total && (chance(900) || throughput != 0)) begin
        lreq_valid <= 1'b1;
        lreq_meta_addr <= line_meta[request_next][63:6];
        lreq_tile_addr <= line_tile[request_next][63:8];
        lreq_count <= 8'(line_count[request_next]);
      end else begin
        lreq_valid <= 1'b0;
      end
    end
  endtask

  // metadata reads
  typedef struct {
    int line;
    longint due;
  } read_t;

  read_t reads [$];
  int read_issued;
  int read_beat;

  task automatic drive_reads();
    begin
      if (axi_arvalid && axi_arready) begin
        if (read_issued >= line_total || axi_araddr != line_meta[read_issued]) begin
          fail($sformatf("read address %h out of request order", axi_araddr));
        end else begin
          reads.push_back('{line: read_issued, due: cycle + longint'($urandom_range(max_latency, 2))});
        end
        if (axi_arid != '0 || axi_arlen != 8'd1) begin
          fail("read id or length");
        end
        read_issued++;
      end
      axi_arready <= chance(ready_rate);

      if (axi_rvalid && axi_rready) begin
        if (read_beat == 1) begin
          void'(reads.pop_front());
          read_beat = 0;
        end else begin
          read_beat = 1;
        end
      end
      if (axi_rvalid && !axi_rready) begin
        // hold
      end else if (reads.size() != 0 && reads[0].due <= cycle && (chance(800) || throughput != 0)) begin
        bit beat_error = chance(read_error_rate);
        axi_rvalid <= 1'b1;
        axi_rdata <= memory[reads[0].line][256*read_beat+:256];
        axi_rresp <= beat_error ? 2'b10 : 2'b00;
        axi_rlast <= read_beat == 1;
        axi_rid <= '0;
        if (beat_error) begin
          read_failed[reads[0].line] = 1'b1;
        end
      end else begin
        axi_rvalid <= 1'b0;
      end
    end
  endtask

  // metadata rewrites
  typedef struct {
    int line;
    longint due;
  } write_t;

  int write_lines [$];
  write_t responses [$];
  int address_count;
  int burst_count;
  int write_beat;
  logic [511:0] write_data;
  longint write_error_lines [$];

  task automatic drive_writes();
    begin
      if (axi_wvalid && address_count <= burst_count) begin
        fail("write data ahead of its address");
      end
      if (axi_awvalid && axi_awready) begin
        longint addr = longint'(axi_awaddr);
        if (!line_by_addr.exists(addr)) begin
          fail($sformatf("rewrite of unknown address %h", addr));
        end else begin
          int line = line_by_addr[addr];
          if (read_failed[line] || work_total(line) == 0) begin
            fail($sformatf("rewrite of line %0d without work", line));
          end
          if (rewrites[line] != 0) begin
            fail($sformatf("second rewrite of line %0d", line));
          end
          for (int k = 0; k < TILES; k++) begin
            if (work_tile(line, k) && !completed[line][k]) begin
              fail($sformatf("rewrite of line %0d before tile %0d completed", line, k));
              break;
            end
          end
          rewrites[line]++;
          lines_open--;
          write_lines.push_back(line);
        end
        if (axi_awid != '0 || axi_awlen != 8'd1) begin
          fail("write id or length");
        end
        address_count++;
      end
      axi_awready <= chance(ready_rate);

      if (axi_wvalid && axi_wready) begin
        if (axi_wlast != (write_beat == 1)) begin
          fail("wlast");
        end
        write_data[256*write_beat+:256] = axi_wdata;
        if (write_beat == 1) begin
          int line = write_lines.pop_front();
          if (write_data != rewritten(line)) begin
            fail($sformatf("rewrite data of line %0d", line));
          end
          responses.push_back('{line: line, due: cycle + longint'($urandom_range(max_latency, 2))});
          memory[line] = write_data;
          burst_count++;
          write_beat = 0;
        end else begin
          write_beat = 1;
        end
      end
      axi_wready <= chance(ready_rate);

      if (axi_bvalid && axi_bready) begin
        void'(responses.pop_front());
      end
      if (axi_bvalid && !axi_bready) begin
        // hold
      end else if (responses.size() != 0 && responses[0].due <= cycle && chance(800)) begin
        bit response_error = chance(write_error_rate);
        axi_bvalid <= 1'b1;
        axi_bresp <= response_error ? 2'b10 : 2'b00;
        axi_bid <= '0;
        if (response_error) begin
          write_failed[responses[0].line] = 1'b1;
          write_error_lines.push_back(line_meta[responses[0].line]);
        end
      end else begin
        axi_bvalid <= 1'b0;
      end
    end
  endtask

  // lanes
  typedef struct {
    int slot;
    int line;
    int k;
    longint due;
    logic [1:0] status;
  } tile_t;

  tile_t lane_tiles [LANES][$];
  bit slot_busy [LANES][SLOTS];
  longint last_disp_cycle;
  int last_disp_line;
  int gaps;
  int switch_gaps;
  int switch_worst;
  longint first_disp_cycle;
  longint disp_total;

  task automatic complete(int lane, output bit valid, output logic [SLOT_BITS-1:0] slot, output logic [1:0] status);
    int best = -1;
    valid = 1'b0;
    slot = '0;
    status = '0;
    for (int i = 0; i < lane_tiles[lane].size(); i++) begin
      if (lane_tiles[lane][i].due <= cycle && (best < 0 || lane_tiles[lane][i].due < lane_tiles[lane][best].due)) begin
        best = i;
      end
    end
    if (best >= 0) begin
      tile_t tile = lane_tiles[lane][best];
      lane_tiles[lane].delete(best);
      valid = 1'b1;
      slot = SLOT_BITS'(tile.slot);
      status = tile.status;
      slot_busy[lane][tile.slot] = 1'b0;
      completed[tile.line][tile.k] = 1'b1;
      succeeded[tile.line][tile.k] = tile.status == 2'd0;
      outstanding[tile.line]--;
    end
  endtask

  task automatic check_dispatch();
    begin
      logic [SLOT_BITS-1:0] slot;
      logic [1:0] status;

      if (!$onehot0(disp_valid)) begin
        fail("more than one allocation in a cycle");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (disp_valid[lane]) begin
          int line = passed;
          longint addr = {disp_tile_addr, 8'h0};
          longint offset = addr - line_tile[line];
          int k = int'(offset / tile_bytes());
          if (line >= line_total) begin
            fail("dispatch beyond the last line");
          end else if (offset < 0 || offset % tile_bytes() != 0 || k >= TILES || !work_tile(line, k)) begin
            fail($sformatf("dispatch of tile %h that is no work tile of line %0d", addr, line));
          end else begin
            if (read_failed[line]) begin
              fail($sformatf("dispatch from line %0d after a read error", line));
            end
            if (dispatched[line][k]) begin
              fail($sformatf("tile %0d of line %0d dispatched twice", k, line));
            end
            if (disp_code != code_of(line, k)) begin
              fail($sformatf("code %h of tile %0d of line %0d", disp_code, k, line));
            end
            if (int'(addr[10:9]) != lane) begin
              fail($sformatf("tile %h sent to lane %0d", addr, lane));
            end
            if (slot_busy[lane][disp_slot]) begin
              fail($sformatf("slot %0d of lane %0d is not free", disp_slot, lane));
            end
            // walk order within a lane, while tiles of other lanes may pass
            for (int j = 0; j < k; j++) begin
              if (work_tile(line, j) && !dispatched[line][j] && lane_of(line, j) == lane) begin
                fail($sformatf("tile %0d of line %0d dispatched ahead of tile %0d of lane %0d", k, line, j, lane));
                break;
              end
            end
            dispatched[line][k] = 1'b1;
            outstanding[line]++;
            slot_busy[lane][disp_slot] = 1'b1;
            lane_tiles[lane].push_back('{
              slot: int'(disp_slot),
              line: line,
              k: k,
              due: cycle + longint'($urandom_range(max_delay, 1)),
              status: chance(fail_rate) ? 2'($urandom_range(2, 1)) : 2'd0
            });
            if (disp_total == 0) begin
              first_disp_cycle = cycle;
            end
            if (line == last_disp_line && cycle != last_disp_cycle + 1) begin
              gaps++;
            end
            if (line != last_disp_line && last_disp_line >= 0 && cycle != last_disp_cycle + 1) begin
              switch_gaps++;
              if (int'(cycle - last_disp_cycle) > switch_worst) begin
                switch_worst = int'(cycle - last_disp_cycle);
              end
            end
            last_disp_cycle = cycle;
            last_disp_line = line;
            disp_total++;
          end
        end
      end
    end
  endtask

  task automatic drive_lanes();
    begin
      bit valid;
      logic [SLOT_BITS-1:0] slot;
      logic [1:0] status;

      complete(0, valid, slot, status);
      done0_valid <= valid;
      done0_slot <= slot;
      done0_status <= status;
      complete(1, valid, slot, status);
      done1_valid <= valid;
      done1_slot <= slot;
      done1_status <= status;
      complete(2, valid, slot, status);
      done2_valid <= valid;
      done2_slot <= slot;
      done2_status <= status;
      complete(3, valid, slot, status);
      done3_valid <= valid;
      done3_slot <= slot;
      done3_status <= status;
    end
  endtask

  // errors and line order
  int code_errors;
  int code_errors_unaddressed;
  int read_errors;
  int write_errors;

  task automatic check_reports();
    begin
      if (oerr_valid[0]) begin
        read_errors++;
        if (!line_passed || passed >= line_total || !read_failed[passed] || oerr_addr != line_meta[passed]) begin
          fail($sformatf("read error report %h", oerr_addr));
        end
      end
      if (oerr_valid[1]) begin
        write_errors++;
        if (write_error_lines.size() == 0) begin
          fail("write error report without an error response");
        end else begin
          longint expected = write_error_lines.pop_front();
          if (!oerr_valid[0] && oerr_addr != expected) begin
            fail($sformatf("write error report %h, expected %h", oerr_addr, expected));
          end
        end
      end
      // a line reports its code errors while it waits for the pick, so it is the current line or the next
      if (oerr_valid[2]) begin
        code_errors++;
        if (oerr_valid[1:0] != '0) begin
          code_errors_unaddressed++;
          if (passed < line_total) begin
            int line = passed;
            if (passed + 1 < line_total && bad_seen[passed] == bad_total(passed)) begin
              line = passed + 1;
            end
            bad_seen[line]++;
          end
        end else begin
          bit found = 1'b0;
          for (int line = passed; line < passed + 2 && line < line_total && !found; line++) begin
            longint offset = longint'(oerr_addr) - line_tile[line];
            int k = int'(offset / tile_bytes());
            if (offset >= 0 && offset % tile_bytes() == 0 && k < TILES && bad_tile(line, k) && !bad_reported[line][k]) begin
              bad_reported[line][k] = 1'b1;
              bad_seen[line]++;
              found = 1'b1;
            end
          end
          if (!found) begin
            fail($sformatf("code error report %h for line %0d", oerr_addr, passed));
          end
        end
      end

      if (line_passed) begin
        if (passed >= line_total) begin
          fail("line passed beyond the last line");
        end else begin
          if (!read_failed[passed]) begin
            for (int k = 0; k < TILES; k++) begin
              if (work_tile(passed, k) && !dispatched[passed][k]) begin
                fail($sformatf("line %0d passed before tile %0d", passed, k));
                break;
              end
            end
            if (bad_seen[passed] != bad_total(passed)) begin
              fail($sformatf("line %0d passed with %0d of %0d code errors", passed, bad_seen[passed], bad_total(passed)));
            end
            lines_open += int'(work_total(passed) != 0);
          end else if (!oerr_valid[0]) begin
            fail($sformatf("line %0d dropped without a read error report", passed));
          end
        end
        passed++;
      end
    end
  endtask

  // idle
  int responses_done;

  task automatic check_idle();
    bit busy = request_next > passed || burst_count != responses_done || address_count != burst_count || lines_open != 0;
    if (taken_cycle.size() != 0 && taken_cycle[$] >= cycle - 1) begin
      busy = 1'b0;
    end
    if (order_idle && busy) begin
      fail("order_idle high with work outstanding");
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      lreq_valid <= 1'b0;
      request_next = 0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      read_issued = 0;
      read_beat = 0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      address_count = 0;
      burst_count = 0;
      write_beat = 0;
      responses_done = 0;
      done0_valid <= 1'b0;
      done1_valid <= 1'b0;
      done2_valid <= 1'b0;
      done3_valid <= 1'b0;
      last_disp_cycle = -10;
      last_disp_line = -1;
      gaps = 0;
      switch_gaps = 0;
      switch_worst = 0;
      disp_total = 0;
    end else begin
      check_idle();
      if (axi_bvalid && axi_bready) begin
        responses_done++;
      end
      check_dispatch();
      check_reports();
      drive_requests();
      drive_reads();
      drive_writes();
      drive_lanes();
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // run
  int expected_rewrites;
  int expected_code_errors;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("lines=%d", line_total)) line_total = 200;
    if (!$value$plusargs("format=%d", format)) format = 0;
    if (!$value$plusargs("throughput=%d", throughput)) throughput = 0;
    if (!$value$plusargs("scatter=%d", scatter)) scatter = 0;
    if (!$value$plusargs("read_error=%d", read_error_rate)) read_error_rate = 10;
    if (!$value$plusargs("write_error=%d", write_error_rate)) write_error_rate = 20;
    if (!$value$plusargs("fail=%d", fail_rate)) fail_rate = 20;
    if (!$value$plusargs("bad=%d", bad_rate)) bad_rate = 20;
    if (!$value$plusargs("empty=%d", empty_rate)) empty_rate = 100;
    if (!$value$plusargs("latency=%d", max_latency)) max_latency = 120;
    if (!$value$plusargs("delay=%d", max_delay)) max_delay = 200;
    if (!$value$plusargs("ready=%d", ready_rate)) ready_rate = 700;
    void'($urandom(seed));

    errors = 0;
    cycle = 0;
    passed = 0;
    lines_open = 0;
    code_errors = 0;
    code_errors_unaddressed = 0;
    read_errors = 0;
    write_errors = 0;
    cfg_format = 2'(format);
    build_surface();

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready || disp_valid != '0 || lreq_ready) begin
      fail("outputs active in reset");
    end
    rst_n = 1'b1;

    fork
      begin
        wait (passed == line_total && request_next == line_total);
        wait (address_count == rewrites_expected() && write_lines.size() == 0 && responses.size() == 0 && !axi_bvalid);
        repeat (8) @(posedge clk);
      end
      begin
        repeat (2000 * line_total + 20000) @(posedge clk);
        fail("time-out");
      end
    join_any

    if (!order_idle) begin
      fail("order_idle low at the end");
    end

    expected_rewrites = 0;
    expected_code_errors = 0;
    for (int line = 0; line < line_total; line++) begin
      bit has_work;
      has_work = work_total(line) != 0;
      if (read_failed[line]) begin
        if (rewrites[line] != 0) begin
          fail($sformatf("line %0d rewritten after a read error", line));
        end
        continue;
      end
      expected_code_errors += bad_total(line);
      if (has_work) begin
        expected_rewrites++;
        if (rewrites[line] != 1) begin
          fail($sformatf("line %0d rewritten %0d times", line, rewrites[line]));
        end else if (!write_failed[line] && memory[line] != rewritten(line)) begin
          fail($sformatf("line %0d content after the rewrite", line));
        end
      end else if (rewrites[line] != 0 || memory[line] != original[line]) begin
        fail($sformatf("line %0d without work was rewritten", line));
      end
    end
    if (code_errors != expected_code_errors) begin
      fail($sformatf("%0d code errors reported, %0d expected", code_errors, expected_code_errors));
    end
    if (write_errors != 0 && write_error_lines.size() != 0) begin
      fail("write error without report");
    end
    if (throughput != 0 && gaps + switch_gaps != 0) begin
      fail($sformatf("%0d gaps between dispatches within a line, %0d at line switches", gaps, switch_gaps));
    end

    $display("seed %0d format %0d: %0d lines taken in %0d cycles, %0d tiles in %0d cycles from the first dispatch, %0d rewrites, errors reported: %0d read, %0d write, %0d code (%0d unaddressed), %0d gaps, %0d line switch gaps (worst %0d cycles)",
             seed, format, line_total, taken_cycle[$] - taken_cycle[0] + 1, disp_total, cycle - first_disp_cycle, expected_rewrites,
             read_errors, write_errors, code_errors, code_errors_unaddressed, gaps, switch_gaps, switch_worst);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
