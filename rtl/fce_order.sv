module fce_order
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  input  logic [1:0] cfg_format,

  // line requests
  input  logic lreq_valid,
  output logic lreq_ready,
  input  logic [63:6] lreq_meta_addr,
  input  logic [63:8] lreq_tile_addr,
  input  logic [7:0] lreq_count,

  // dispatch bus
  output logic [3:0] disp_valid,
  output logic [SLOT_BITS-1:0] disp_slot,
  output logic [63:8] disp_tile_addr,
  output logic [3:0] disp_code,

  // completions
  input  logic done0_valid,
  input  logic [SLOT_BITS-1:0] done0_slot,
  input  logic [1:0] done0_status,
  input  logic done1_valid,
  input  logic [SLOT_BITS-1:0] done1_slot,
  input  logic [1:0] done1_status,
  input  logic done2_valid,
  input  logic [SLOT_BITS-1:0] done2_slot,
  input  logic [1:0] done2_status,
  input  logic done3_valid,
  input  logic [SLOT_BITS-1:0] done3_slot,
  input  logic [1:0] done3_status,

  // status
  output logic order_idle,
  output logic line_passed,
  output logic [2:0] oerr_valid,
  output logic [63:0] oerr_addr,

  // metadata port
  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [63:0] axi_araddr,
  output logic [SLOT_BITS-1:0] axi_arid,
  output logic [7:0] axi_arlen,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [SLOT_BITS-1:0] axi_rid,
  input  logic [1:0] axi_rresp,
  input  logic axi_rlast,
  output logic axi_awvalid,
  input  logic axi_awready,
  output logic [63:0] axi_awaddr,
  output logic [SLOT_BITS-1:0] axi_awid,
  output logic [7:0] axi_awlen,
  output logic axi_wvalid,
  input  logic axi_wready,
  output logic [255:0] axi_wdata,
  output logic axi_wlast,
  input  logic axi_bvalid,
  output logic axi_bready,
  input  logic [SLOT_BITS-1:0] axi_bid,
  input  logic [1:0] axi_bresp
);

  localparam int TILES = 128;
  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_WIDTH = 58 + 56 + 8;
  localparam int TILE_LOW_BITS = 24;
  localparam int LINE_WIDTH = LINE_SLOT_BITS + 1 + TILE_LOW_BITS + 8;
  localparam int AHEAD_LINES = 16;
  localparam int AHEAD_BITS = $clog2(AHEAD_LINES + 1);
  localparam int WRITE_DEPTH = 16;
  localparam int HOLD_BITS = $clog2(LINE_SLOTS + 1);

  logic rst;

  fce_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst(rst)
  );

  // the flow stitches the chains after placement
  assign scan_out = '0;

  // fixed fields of the metadata port
  assign axi_arid = '0;
  assign axi_arlen = 8'd1;
  assign axi_awid = '0;
  assign axi_awlen = 8'd1;

  // pin registers
  logic wide;
  logic request_taken;
  logic [63:6] request_meta;
  logic [63:8] request_tile;
  logic [7:0] request_count;
  logic [LANES-1:0] done_valid;
  logic [LANES-1:0][SLOT_BITS-1:0] done_slot;
  logic [LANES-1:0][1:0] done_status;
  logic read_valid;
  logic [255:0] read_data;
  logic read_error;
  logic read_last;
  logic [SLOT_BITS-1:0] read_id;
  logic response_valid;
  logic response_error;
  logic [SLOT_BITS-1:0] response_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      wide <= 1'b0;
      request_taken <= 1'b0;
      done_valid <= '0;
      read_valid <= 1'b0;
      response_valid <= 1'b0;
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      wide <= cfg_format == FORMAT_RGBA16F;
      request_taken <= lreq_valid && lreq_ready;
      done_valid <= {done3_valid, done2_valid, done1_valid, done0_valid};
      read_valid <= axi_rvalid && axi_rready;
      response_valid <= axi_bvalid && axi_bready;
      axi_rready <= 1'b1;
      axi_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    request_meta <= lreq_meta_addr;
    request_tile <= lreq_tile_addr;
    request_count <= lreq_count;
    done_slot <= {done3_slot, done2_slot, done1_slot, done0_slot};
    done_status <= {done3_status, done2_status, done1_status, done0_status};
    read_data <= axi_rdata;
    read_error <= axi_rresp != RESP_OKAY;
    read_last <= axi_rlast;
    read_id <= axi_rid;
    response_error <= axi_bresp != RESP_OKAY;
    response_id <= axi_bid;
  end

  // request queue
  logic [QUEUE_WIDTH-1:0] queue_head;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic [AHEAD_BITS-1:0] line_count;
  logic queue_pop;
  logic [63:6] head_meta;
  logic [63:8] head_tile;
  logic [7:0] head_count;

  fce_order_fifo #(
    .WIDTH(QUEUE_WIDTH),
    .DEPTH(QUEUE_DEPTH)
  ) u_request_queue (
    .clk(clk),
    .rst(rst),
    .push(request_taken),
    .push_data({request_meta, request_tile, request_count}),
    .pop(queue_pop),
    .head(queue_head),
    .head_index(),
    .entries(),
    .count(queue_count)
  );

  assign {head_meta, head_tile, head_count} = queue_head;

  // line slots, with the address high bits of held lines in one of two banks
  logic [LINE_SLOTS-1:0] line_free;
  logic [LINE_SLOTS-1:0] line_bank;
  logic [9:0] line_meta [LINE_SLOTS];
  logic [1:0][63:16] bank_meta;
  logic [1:0][63:32] bank_tile;
  logic [1:0] bank_live;
  logic [1:0] bank_match;
  logic bank_known;
  logic bank_ok;
  logic bank_choice;
  logic [LINE_SLOTS-1:0] line_grant;
  logic [LINE_SLOT_BITS-1:0] line_new;
  logic [LINE_SLOTS-1:0] line_lowest;
  logic [LINE_SLOT_BITS-1:0] line_lowest_index;
  logic [LINE_SLOTS-1:0] line_release;

  fce_order_first #(
    .WIDTH(LINE_SLOTS)
  ) u_line_first (
    .request(line_free),
    .grant(line_lowest),
    .index(line_lowest_index),
    .any()
  );

  // the free slot is chosen a cycle ahead, which holds because pops are two cycles apart and releases only add slots
  always_ff @(posedge clk) begin
    line_grant <= line_lowest;
    line_new <= line_lowest_index;
  end

  assign bank_live[0] = |(~line_free & ~line_bank);
  assign bank_live[1] = |(~line_free & line_bank);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_match[bank] = bank_live[bank] && bank_meta[bank] == head_meta[63:16]
                              && bank_tile[bank] == head_tile[63:32];
  end

  // the bank decision is registered, since the head and the banks change only when the queue pops
  // and a release in between only turns a wait into a pop a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_known <= 1'b0;
    end else begin
      bank_known <= queue_count != '0 && !queue_pop;
    end
  end

  // a third distinct high part waits until one bank drains
  always_ff @(posedge clk) begin
    bank_ok <= (|bank_match) || !bank_live[0] || !bank_live[1];
    bank_choice <= bank_match[1] || (!bank_match[0] && bank_live[0]);
  end

  assign queue_pop = bank_known && bank_ok && !axi_arvalid && line_count != AHEAD_BITS'(AHEAD_LINES);

  always_ff @(posedge clk) begin
    if (rst) begin
      line_free <= '1;
    end else begin
      line_free <= (line_free & ~(queue_pop ? line_grant : '0)) | line_release;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      line_bank[line_new] <= bank_choice;
      line_meta[line_new] <= head_meta[15:6];
      bank_meta[bank_choice] <= head_meta[63:16];
      bank_tile[bank_choice] <= head_tile[63:32];
    end
  end

  // metadata read
  logic [63:6] read_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
    end else begin
      axi_arvalid <= axi_arvalid ? !axi_arready : queue_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      read_addr <= head_meta;
    end
  end

  assign axi_araddr = {read_addr, 6'd0};

  // lines in request order from read issue to the line stage
  logic [AHEAD_LINES-1:0][LINE_WIDTH-1:0] line_entries;
  logic [LINE_WIDTH-1:0] line_head;
  logic [$clog2(AHEAD_LINES)-1:0] line_head_index;
  logic stage_start;

  fce_order_fifo #(
    .WIDTH(LINE_WIDTH),
    .DEPTH(AHEAD_LINES)
  ) u_line_queue (
    .clk(clk),
    .rst(rst),
    .push(queue_pop),
    .push_data({line_new, bank_choice, head_tile[TILE_LOW_BITS+7:8], head_count}),
    .pop(stage_start),
    .head(line_head),
    .head_index(line_head_index),
    .entries(line_entries),
    .count(line_count)
  );

  // read data, beat 0 to the low macro and beat 1 to the high macro
  logic read_beat;
  logic read_error_first;
  logic [AHEAD_BITS-1:0] returned;
  logic [LINE_SLOT_BITS-1:0] read_line;
  logic [AHEAD_LINES-1:0] line_error;
  logic [$clog2(AHEAD_LINES)-1:0] read_index;
  logic read_done;

  assign read_index = line_head_index + returned[AHEAD_BITS-2:0];
  assign read_line = line_entries[read_index][LINE_WIDTH-1-:LINE_SLOT_BITS];
  assign read_done = read_valid && read_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_beat <= 1'b0;
      returned <= '0;
    end else begin
      read_beat <= read_beat ^ read_valid;
      returned <= returned + AHEAD_BITS'(read_done) - AHEAD_BITS'(stage_start);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && !read_beat) begin
      read_error_first <= read_error;
    end
    if (read_done) begin
      line_error[read_index] <= read_error_first || read_error;
    end
  end

  // line stage, which reads the next line, clears its work codes behind it and reports its code errors
  logic [1:0][255:0] sram_rdata;
  logic [1:0][5:0] sram_grant;
  logic stage_busy;
  logic [LINE_SLOT_BITS-1:0] stage_line;
  logic [55:0] stage_tile;
  logic [7:0] stage_count;
  logic stage_error;
  logic [1:0] stage_read;
  logic [1:0] stage_wait;
  logic [1:0] stage_loaded;
  logic stage_decoded;
  logic stage_work_any;
  logic [TILES-1:0][2:0] stage_class;
  logic [TILES-1:0] stage_work;
  logic [TILES-1:0] stage_bad;
  logic stage_ready;
  logic stage_droppable;
  logic drop;
  logic pick_busy;
  logic promote;
  logic [LINE_SLOT_BITS-1:0] head_line;
  logic head_line_bank;
  logic head_line_error;
  logic [TILE_LOW_BITS+7:8] head_line_tile;
  logic [7:0] head_line_count;
  logic [63:8] head_line_addr;

  assign {head_line, head_line_bank, head_line_tile, head_line_count} = line_head;
  assign head_line_addr = {bank_tile[head_line_bank], head_line_tile};
  assign head_line_error = line_error[line_head_index];
  assign stage_start = !stage_busy && returned != '0;

  // tile classes straight from the line buffer output: 0 no work, 1 cleared, 2 to 7 compressed
  logic [1:0][TILES/2-1:0][2:0] read_class;
  logic [1:0][TILES/2-1:0] read_bad;
  logic [1:0][TILES/2-1:0] read_work;

  for (genvar half = 0; half < 2; half++) begin : g_decode
    for (genvar k = 0; k < TILES / 2; k++) begin : g_tile
      logic [3:0] code;
      logic valid;
      logic compressed;

      assign code = sram_rdata[half][4*k+:4];
      assign valid = stage_count > 8'(TILES / 2 * half + k);
      assign compressed = code[3] && (wide ? !(code[2] && code[1]) : !code[2] && !(code[1] && code[0]));
      assign read_class[half][k] = code == CODE_CLEARED ? 3'd1 : compressed ? code[2:0] + 3'd2 : 3'd0;
      assign read_work[half][k] = valid && (code == CODE_CLEARED || compressed);
      assign read_bad[half][k] = valid && code != CODE_EXPANDED && code != CODE_CLEARED && !compressed;
    end
  end

  // code errors, one a cycle, found group by group, with the tile address a cycle later
  logic scan_active;
  logic [3:0] scan_group;
  logic [7:0] scan_bits;
  logic [7:0] scan_first;
  logic [2:0] scan_position;
  logic scan_valid;
  logic [6:0] scan_index;
  logic [55:0] scan_sum;
  logic [63:8] scan_addr;

  assign scan_bits = stage_bad[8*scan_group+:8];
  assign scan_first[0] = scan_bits[0];

  for (genvar j = 1; j < 8; j++) begin : g_scan_first
    assign scan_first[j] = scan_bits[j] && !(|scan_bits[j-1:0]);
  end

  always_comb begin
    scan_position = '0;
    for (int j = 0; j < 8; j++) begin
      scan_position |= scan_first[j] ? 3'(j) : 3'd0;
    end
  end

  assign scan_sum = stage_tile + {49'd0, scan_index};
  assign scan_addr = wide ? {scan_sum[54:0], 1'b0} : scan_sum;

  assign stage_ready = stage_busy && stage_decoded && !scan_active && !scan_valid && stage_work_any;
  assign stage_droppable = stage_busy
                           && (stage_error || (stage_decoded && !scan_active && !scan_valid && !stage_work_any));

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_busy <= 1'b0;
      stage_read <= '0;
      stage_wait <= '0;
      stage_loaded <= '0;
      stage_decoded <= 1'b0;
      scan_valid <= 1'b0;
      scan_active <= 1'b0;
      drop <= 1'b0;
    end else if (stage_start) begin
      stage_busy <= 1'b1;
      stage_read <= head_line_error ? 2'b00 : 2'b11;
      stage_wait <= '0;
      stage_loaded <= '0;
      stage_decoded <= 1'b0;
      scan_valid <= 1'b0;
    end else begin
      if (promote || drop) begin
        stage_busy <= 1'b0;
      end

      // the zero write follows its read at once, otherwise the half is read again
      for (int half = 0; half < 2; half++) begin
        if (sram_grant[half][5]) begin
          stage_read[half] <= 1'b0;
        end else if (stage_wait[half] && !sram_grant[half][2]) begin
          stage_read[half] <= 1'b1;
        end
        if (sram_grant[half][2]) begin
          stage_loaded[half] <= 1'b1;
        end
      end
      stage_wait <= {sram_grant[1][5], sram_grant[0][5]};
      if (stage_loaded == 2'b11) begin
        stage_decoded <= 1'b1;
      end

      scan_valid <= scan_active && scan_bits != '0;
      if (stage_loaded == 2'b11 && !stage_decoded) begin
        scan_active <= |stage_bad;
      end else if (scan_active && scan_bits == '0 && scan_group == 4'd15) begin
        scan_active <= 1'b0;
      end
      drop <= stage_droppable && !pick_busy && !drop;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_start) begin
      stage_line <= head_line;
      stage_tile <= wide ? {1'b0, head_line_addr[63:9]} : head_line_addr;
      stage_count <= head_line_count;
      stage_error <= head_line_error;
    end
    if (stage_loaded == 2'b11 && !stage_decoded) begin
      stage_work_any <= |stage_work;
    end
    for (int half = 0; half < 2; half++) begin
      if (stage_wait[half]) begin
        stage_class[TILES/2*half+:TILES/2] <= read_class[half];
        stage_work[TILES/2*half+:TILES/2] <= read_work[half];
        stage_bad[TILES/2*half+:TILES/2] <= read_bad[half];
      end
    end
    if (stage_loaded == 2'b11 && !stage_decoded) begin
      scan_group <= '0;
    end else if (scan_active && scan_bits == '0) begin
      scan_group <= scan_group + 4'd1;
    end
    if (scan_active) begin
      stage_bad[8*scan_group+:8] <= scan_bits & ~scan_first;
    end
    scan_index <= {scan_group, scan_position};
  end

  // tile pick
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0][SLOT_BITS-1:0] lane_slot;
  logic [LANES-1:0] allocate;
  logic [LINE_SLOT_BITS-1:0] pick_line;
  logic pick_last;
  logic line_done;
  logic [LINE_SLOT_BITS-1:0] done_line;
  logic [6:0] disp_index;

  fce_order_pick u_pick (
    .clk(clk),
    .rst(rst),
    .wide(wide),
    .next_ready(stage_ready),
    .next_class(stage_class),
    .next_work(stage_work),
    .next_tile(stage_tile),
    .next_line(stage_line),
    .promote(promote),
    .busy(pick_busy),
    .lane_free(lane_free),
    .lane_slot(lane_slot),
    .allocate(allocate),
    .line(pick_line),
    .last(pick_last),
    .line_done(line_done),
    .done_line(done_line),
    .disp_valid(disp_valid),
    .disp_slot(disp_slot),
    .disp_tile_addr(disp_tile_addr),
    .disp_code(disp_code),
    .disp_index(disp_index)
  );

  // lane slots, completions and code restores
  logic restore_read;
  logic restore_write;
  logic restore_half;
  logic [LINE_SLOT_BITS-1:0] restore_line;
  logic [5:0] restore_index;
  logic [3:0] restore_code;
  logic clear_valid;
  logic [LINE_SLOT_BITS-1:0] clear_line;
  logic slots_free;

  fce_order_slots u_slots (
    .clk(clk),
    .rst(rst),
    .allocate(allocate),
    .line(pick_line),
    .line_done(line_done),
    .done_line(done_line),
    .lane_free(lane_free),
    .lane_slot(lane_slot),
    .disp_valid(disp_valid),
    .disp_slot(disp_slot),
    .disp_index(disp_index),
    .disp_code(disp_code),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_status(done_status),
    .restore_read(restore_read),
    .restore_write(restore_write),
    .restore_half(restore_half),
    .restore_line(restore_line),
    .restore_index(restore_index),
    .restore_code(restore_code),
    .restore_read_grant(sram_grant[restore_half][3]),
    .restore_write_grant(sram_grant[restore_half][1]),
    .clear_valid(clear_valid),
    .clear_line(clear_line),
    .all_free(slots_free)
  );

  // rewrite: address first, then the two beats read from the line buffer
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_ADDR,
    WRITE_DATA
  } write_state_t;

  write_state_t write_state;
  logic [LINE_SLOTS-1:0] write_ready;
  logic clear_taken;
  logic [LINE_SLOT_BITS-1:0] clear_taken_line;
  logic [LINE_SLOT_BITS-1:0] write_next;
  logic write_any;
  logic [LINE_SLOT_BITS-1:0] write_line;
  logic [LINE_SLOT_BITS-1:0] write_head;
  logic [$clog2(WRITE_DEPTH+1)-1:0] write_count;
  logic write_select;
  logic write_issue;
  logic [1:0] write_fetch;
  logic [1:0] write_held;
  logic [1:0] write_take;
  logic write_beat;
  logic write_full;
  logic address_done;
  logic beat_accept;
  logic port_busy;
  logic [63:6] port_addr;

  fce_order_first #(
    .WIDTH(LINE_SLOTS)
  ) u_write_first (
    .request(write_ready),
    .grant(),
    .index(write_next),
    .any(write_any)
  );

  assign write_select = write_state == WRITE_IDLE && write_any && write_count != $bits(write_count)'(WRITE_DEPTH);
  assign write_issue = write_state == WRITE_ADDR && !port_busy;
  assign beat_accept = axi_wvalid && axi_wready;

  // rd_out keeps a beat until the next access to its macro
  // the ready inputs only hold their valid and feed a registered handshake, which moves the beat on a cycle later
  logic line_written;
  logic beat_taken;
  logic beat_offered;
  logic address_taken;
  logic beat_launch;

  assign beat_launch = !axi_wvalid && write_full && !beat_offered && address_done;

  assign write_take[0] = write_held[0] && !write_beat && !write_full;
  assign write_take[1] = write_held[1] && write_beat && !write_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ready <= '0;
      clear_taken <= 1'b0;
      write_state <= WRITE_IDLE;
      write_fetch <= '0;
      write_held <= '0;
      write_beat <= 1'b0;
      write_full <= 1'b0;
      line_written <= 1'b0;
      beat_taken <= 1'b0;
      beat_offered <= 1'b0;
      address_taken <= 1'b0;
      address_done <= 1'b0;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
    end else begin
      clear_taken <= clear_valid;
      // the selected line is cleared while its address is read, well before the next selection
      write_ready <= (write_ready | (clear_taken ? LINE_SLOTS'(1) << clear_taken_line : '0))
                     & ~(write_state == WRITE_ADDR ? LINE_SLOTS'(1) << write_line : '0);

      for (int half = 0; half < 2; half++) begin
        write_held[half] <= sram_grant[half][4]
                            || (write_held[half] && !write_take[half] && sram_grant[half] == '0);
        write_fetch[half] <= (write_fetch[half] && !sram_grant[half][4])
                             || (write_held[half] && !write_take[half] && sram_grant[half] != '0)
                             || write_select;
      end

      beat_taken <= beat_accept;
      address_taken <= axi_awvalid && axi_awready;
      write_full <= (write_take != '0) || (write_full && !beat_taken);
      write_beat <= write_beat ^ beat_taken;
      beat_offered <= write_take != '0 ? 1'b0 : beat_offered || beat_launch;
      axi_wlast <= write_beat;
      axi_wvalid <= axi_wvalid ? !axi_wready : beat_launch;
      line_written <= beat_taken && write_beat;
      address_done <= (address_done || address_taken) && !line_written;
      axi_awvalid <= axi_awvalid ? !axi_awready : write_issue;

      case (write_state)
        WRITE_IDLE: begin
          if (write_select) begin
            write_state <= WRITE_ADDR;
          end
        end
        WRITE_ADDR: begin
          if (write_issue) begin
            write_state <= WRITE_DATA;
          end
        end
        default: begin
          if (line_written) begin
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    clear_taken_line <= clear_line;
    if (write_select) begin
      write_line <= write_next;
    end
    if (write_issue) begin
      axi_awaddr <= {port_addr, 6'd0};
    end
    if (write_take[0]) begin
      axi_wdata <= sram_rdata[0];
    end else if (write_take[1]) begin
      axi_wdata <= sram_rdata[1];
    end
  end

  fce_order_fifo #(
    .WIDTH(LINE_SLOT_BITS),
    .DEPTH(WRITE_DEPTH)
  ) u_write_queue (
    .clk(clk),
    .rst(rst),
    .push(write_issue),
    .push_data(write_line),
    .pop(response_valid),
    .head(write_head),
    .head_index(),
    .entries(),
    .count(write_count)
  );

  // metadata address of a line slot, one read port shared by errors and the rewrite
  logic drop_error;
  logic response_fail;
  logic [LINE_SLOT_BITS-1:0] fail_line;
  logic [LINE_SLOT_BITS-1:0] port_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_fail <= 1'b0;
    end else begin
      response_fail <= response_valid && response_error;
    end
  end

  always_ff @(posedge clk) begin
    fail_line <= write_head;
  end

  assign drop_error = drop && stage_error;
  assign port_busy = drop_error || response_fail;
  assign port_line = drop_error ? stage_line : response_fail ? fail_line : write_line;
  assign port_addr = {bank_meta[line_bank[port_line]], line_meta[port_line]};

  // line slots come back with a drop or a write response
  assign line_release = (drop ? LINE_SLOTS'(1) << stage_line : '0)
                        | (response_valid ? LINE_SLOTS'(1) << write_head : '0);

  // room for two more requests than have been taken
  logic [HOLD_BITS-1:0] held_lines;
  logic [HOLD_BITS-1:0] held_next;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_next;

  assign held_next = held_lines + HOLD_BITS'(request_taken) - HOLD_BITS'(drop) - HOLD_BITS'(response_valid);
  assign queue_next = queue_count + $bits(queue_count)'(request_taken) - $bits(queue_count)'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_lines <= '0;
      lreq_ready <= 1'b0;
      order_idle <= 1'b1;
      line_passed <= 1'b0;
      oerr_valid <= '0;
    end else begin
      held_lines <= held_next;
      lreq_ready <= held_next <= HOLD_BITS'(LINE_SLOTS - 2) && queue_next <= $bits(queue_count)'(QUEUE_DEPTH - 2);
      order_idle <= !request_taken && held_lines == '0 && slots_free;
      line_passed <= pick_last || drop;
      oerr_valid <= {scan_valid, response_fail, drop_error};
    end
  end

  always_ff @(posedge clk) begin
    oerr_addr <= port_busy ? {port_addr, 6'd0} : {scan_addr, 8'd0};
  end

  // line buffer arbitration, per macro in priority order:
  // read beat, restore write, zero write, restore read, rewrite read, stage read
  logic [1:0][5:0] sram_request;
  logic [1:0] sram_ce;
  logic [1:0] sram_we;
  logic [1:0][5:0] sram_addr;
  logic [1:0][255:0] sram_wdata;
  logic [1:0][255:0] modify_data;

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign sram_request[half] = {
      stage_read[half],
      write_fetch[half],
      restore_read && restore_half == half[0],
      stage_wait[half],
      restore_write && restore_half == half[0],
      read_valid && read_beat == half[0]
    };

    fce_order_first #(
      .WIDTH(6)
    ) u_arbiter (
      .request(sram_request[half]),
      .grant(sram_grant[half]),
      .index(),
      .any(sram_ce[half])
    );

    // read-modify-write of the half just read, clearing the work codes or putting one code back
    for (genvar nibble = 0; nibble < TILES / 2; nibble++) begin : g_modify
      logic restore_here;

      assign restore_here = restore_index == 6'(nibble);
      assign modify_data[half][4*nibble+:4] = sram_grant[half][1]
                                              ? (restore_here ? restore_code : sram_rdata[half][4*nibble+:4])
                                              : read_work[half][nibble] ? CODE_EXPANDED : sram_rdata[half][4*nibble+:4];
    end

    assign sram_we[half] = sram_grant[half][0] || sram_grant[half][1] || sram_grant[half][2];
    assign sram_wdata[half] = sram_grant[half][0] ? read_data : modify_data[half];

    always_comb begin
      sram_addr[half] = stage_line;
      if (sram_grant[half][0]) begin
        sram_addr[half] = read_line;
      end else if (sram_grant[half][1] || sram_grant[half][3]) begin
        sram_addr[half] = restore_line;
      end else if (sram_grant[half][4]) begin
        sram_addr[half] = write_line;
      end
    end
  end

  fce_sram_64x256 u_line_lo (
    .clk(clk),
    .ce(sram_ce[0]),
    .we(sram_we[0]),
    .addr(sram_addr[0]),
    .wdata(sram_wdata[0]),
    .rdata(sram_rdata[0])
  );

  fce_sram_64x256 u_line_hi (
    .clk(clk),
    .ce(sram_ce[1]),
    .we(sram_we[1]),
    .addr(sram_addr[1]),
    .wdata(sram_wdata[1]),
    .rdata(sram_rdata[1])
  );

  // protocol expectations
  assert property (@(posedge clk) disable iff (rst) read_valid |-> read_last == read_beat && read_id == '0);
  assert property (@(posedge clk) disable iff (rst) response_valid |-> response_id == '0 && write_count != '0);
  assert property (@(posedge clk) disable iff (rst) $onehot0(disp_valid));
  assert property (@(posedge clk) disable iff (rst) held_lines <= HOLD_BITS'(LINE_SLOTS));
  assert property (@(posedge clk) disable iff (rst) queue_pop |-> line_free != '0);
  assert property (@(posedge clk) disable iff (rst) read_valid |-> returned < line_count);
  assert property (@(posedge clk) disable iff (rst) !(promote && drop));

endmodule
