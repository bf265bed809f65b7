module fce_lane
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  input  logic [1:0] cfg_format,
  input  logic [63:0] cfg_clear,

  input  logic disp_valid,
  input  logic [SLOT_BITS-1:0] disp_slot,
  input  logic [63:8] disp_tile_addr,
  input  logic [3:0] disp_code,

  output logic done_valid,
  output logic [SLOT_BITS-1:0] done_slot,
  output logic [1:0] done_status,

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

  localparam int PTR_BITS = SLOT_BITS + 1;

  logic rst;

  fce_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst(rst)
  );

  // the flow stitches the chains after placement
  assign scan_out = 2'b00;

  // configuration and dispatch registers
  logic [1:0] format;
  logic wide;
  logic [63:0] clear_color;
  logic alloc_valid;
  logic [SLOT_BITS-1:0] alloc_slot;
  logic [63:8] alloc_addr;
  logic [3:0] alloc_code;

  always_ff @(posedge clk) begin
    format <= cfg_format;
    clear_color <= cfg_clear;
    alloc_slot <= disp_slot;
    alloc_addr <= disp_tile_addr;
    alloc_code <= disp_code;
  end

  assign wide = format == FORMAT_RGBA16F;

  always_ff @(posedge clk) begin
    if (rst)
      alloc_valid <= 1'b0;
    else
      alloc_valid <= disp_valid;
  end

  // read beats land in one register and wait in a second while the sector buffer serves earlier tiles,
  // so rready drops once both hold a beat
  logic landed_valid;
  logic [SLOT_BITS-1:0] landed_id;
  logic [255:0] landed_data;
  logic landed_error;
  logic landed_last;
  logic held_valid;
  logic [SLOT_BITS-1:0] held_id;
  logic [255:0] held_data;
  logic held_error;
  logic held_last;
  logic beat_valid;
  logic beat_write;
  logic beat_move;
  logic beat_keep;
  logic held_next;
  logic landed_next;
  logic [SLOT_BITS-1:0] beat_id;
  logic [SLOTS-1:0] beat_hot;
  logic [255:0] beat_data;
  logic beat_error;
  logic beat_last;
  logic response_valid;
  logic [SLOT_BITS-1:0] response_id;
  logic response_error;

  assign beat_valid = held_valid | landed_valid;
  assign beat_id = held_valid ? held_id : landed_id;
  assign beat_data = held_valid ? held_data : landed_data;
  assign beat_error = held_valid ? held_error : landed_error;
  assign beat_last = held_valid ? held_last : landed_last;

  assign beat_move = landed_valid & (held_valid ? beat_write : ~beat_write);
  assign beat_keep = landed_valid & held_valid & ~beat_write;
  assign held_next = held_valid ? ~beat_write | landed_valid : landed_valid & ~beat_write;
  assign landed_next = (axi_rvalid & axi_rready) | beat_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
      landed_valid <= 1'b0;
      held_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      axi_rready <= ~(held_next & landed_next);
      axi_bready <= 1'b1;
      landed_valid <= landed_next;
      held_valid <= held_next;
      response_valid <= axi_bvalid & axi_bready;
    end
  end

  // the landing register holds while rready is low, which is whenever it must keep its beat
  logic landed_clk;
  logic held_clk;

  fce_clock_gate u_landed_gate (
    .clk(clk),
    .enable(axi_rready),
    .scan_en(scan_en),
    .gated_clk(landed_clk)
  );

  fce_clock_gate u_held_gate (
    .clk(clk),
    .enable(beat_move),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge landed_clk) begin
    landed_id <= axi_rid;
    landed_data <= axi_rdata;
    landed_error <= axi_rresp != RESP_OKAY;
    landed_last <= axi_rlast;
  end

  always_ff @(posedge held_clk) begin
    held_id <= landed_id;
    held_data <= landed_data;
    held_error <= landed_error;
    held_last <= landed_last;
  end

  always_ff @(posedge clk) begin
    response_id <= axi_bid;
    response_error <= axi_bresp != RESP_OKAY;
  end

  // tiles in allocation order
  logic [SLOT_BITS-1:0] queue_slot [SLOTS];
  logic [63:8] queue_addr [SLOTS];
  logic [3:0] queue_code [SLOTS];
  logic [PTR_BITS-1:0] alloc_ptr;
  logic [PTR_BITS-1:0] ar_ptr;
  logic [PTR_BITS-1:0] aw_ptr;
  logic [PTR_BITS-1:0] load_ptr;

  // one-hot copies of the pointers select queue entries without a decode
  logic [SLOTS-1:0] alloc_hot;
  logic [SLOTS-1:0] ar_hot;
  logic [SLOTS-1:0] aw_hot;
  logic [SLOTS-1:0] load_hot;

  for (genvar i = 0; i < SLOTS; i++) begin : g_queue
    logic entry_clk;
    logic [SLOT_BITS-1:0] entry_slot;
    logic [63:8] entry_addr;
    logic [3:0] entry_code;

    fce_clock_gate u_gate (
      .clk(clk),
      .enable(alloc_valid & alloc_hot[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot <= alloc_slot;
      entry_addr <= alloc_addr;
      entry_code <= alloc_code;
    end

    assign queue_slot[i] = entry_slot;
    assign queue_addr[i] = entry_addr;
    assign queue_code[i] = entry_code;
  end

  // read state of each queued tile, found by its slot
  logic [SLOTS-1:0] entry_arrived;
  logic [SLOTS-1:0] entry_failed;
  logic [SECTOR_BITS-1:0] beat_count [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic entry_beat;

    assign entry_beat = beat_write & queue_slot[i] == beat_id;

    always_ff @(posedge clk) begin
      if (alloc_valid & alloc_hot[i]) begin
        entry_arrived[i] <= 1'b0;
        entry_failed[i] <= 1'b0;
      end else if (entry_beat) begin
        if (beat_last)
          entry_arrived[i] <= 1'b1;
        if (beat_error)
          entry_failed[i] <= 1'b1;
      end
    end
  end

  assign beat_hot = SLOTS'(1) << beat_id;

  logic [SECTOR_BITS-1:0] beat_sector;

  assign beat_sector = beat_count[beat_id];

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst)
        beat_count[i] <= '0;
      else if (beat_write & beat_hot[i])
        beat_count[i] <= beat_last ? '0 : beat_count[i] + 1'b1;
    end
  end

  // queue entries at the read, write and loader pointers
  logic [3:0] ar_code;
  logic [SLOT_BITS-1:0] ar_slot;
  logic [3:0] aw_code;
  logic [SLOT_BITS-1:0] aw_slot;
  logic aw_arrived;
  logic aw_failed;
  logic [3:0] load_code;
  logic [SLOT_BITS-1:0] load_entry_slot;
  logic load_arrived;
  logic load_failed;

  always_comb begin
    ar_code = '0;
    ar_slot = '0;
    aw_code = '0;
    aw_slot = '0;
    aw_arrived = 1'b0;
    aw_failed = 1'b0;
    load_code = '0;
    load_entry_slot = '0;
    load_arrived = 1'b0;
    load_failed = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      ar_code = ar_code | ({4{ar_hot[i]}} & queue_code[i]);
      ar_slot = ar_slot | ({SLOT_BITS{ar_hot[i]}} & queue_slot[i]);
      aw_code = aw_code | ({4{aw_hot[i]}} & queue_code[i]);
      aw_slot = aw_slot | ({SLOT_BITS{aw_hot[i]}} & queue_slot[i]);
      aw_arrived = aw_arrived | (aw_hot[i] & entry_arrived[i]);
      aw_failed = aw_failed | (aw_hot[i] & entry_failed[i]);
      load_code = load_code | ({4{load_hot[i]}} & queue_code[i]);
      load_entry_slot = load_entry_slot | ({SLOT_BITS{load_hot[i]}} & queue_slot[i]);
      load_arrived = load_arrived | (load_hot[i] & entry_arrived[i]);
      load_failed = load_failed | (load_hot[i] & entry_failed[i]);
    end
  end

  // read addresses, straight from the dispatch register when nothing waits ahead
  logic ar_queued;
  logic ar_compressed;
  logic ar_take;
  logic ar_pass;
  logic [2:0] ar_last;

  assign ar_compressed = ar_queued ? ar_code[3] : alloc_code[3];
  assign ar_take = (ar_queued | alloc_valid) & ar_compressed & ~axi_arvalid;
  assign ar_pass = ar_take | ((ar_queued | alloc_valid) & ~ar_compressed);
  assign ar_last = ar_queued ? ar_code[2:0] : alloc_code[2:0];

  // write addresses; a tile whose read failed is passed over
  logic aw_queued;
  logic aw_compressed;
  logic aw_take;
  logic aw_pass;

  assign aw_queued = aw_ptr != ar_ptr;
  assign aw_compressed = aw_code[3];
  assign aw_take = aw_queued & (~aw_compressed | (aw_arrived & ~aw_failed)) & ~axi_awvalid;
  assign aw_pass = aw_take | (aw_queued & aw_compressed & aw_arrived & aw_failed);

  // each channel reads the queue's addresses through its own one-hot pointer
  logic [63:8] ar_queue_addr;
  logic [63:8] aw_queue_addr;

  always_comb begin
    ar_queue_addr = '0;
    aw_queue_addr = '0;
    for (int i = 0; i < SLOTS; i++) begin
      ar_queue_addr = ar_queue_addr | ({56{ar_hot[i]}} & queue_addr[i]);
      aw_queue_addr = aw_queue_addr | ({56{aw_hot[i]}} & queue_addr[i]);
    end
  end

  logic [63:8] ar_addr;
  logic [2:0] ar_len;
  logic [63:8] aw_addr;
  logic aw_long;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
      axi_awvalid <= 1'b0;
      ar_ptr <= '0;
      aw_ptr <= '0;
      alloc_ptr <= '0;
      ar_queued <= 1'b0;
      ar_hot <= SLOTS'(1);
      aw_hot <= SLOTS'(1);
      alloc_hot <= SLOTS'(1);
    end else begin
      if (ar_take)
        axi_arvalid <= 1'b1;
      else if (axi_arready)
        axi_arvalid <= 1'b0;
      if (aw_take)
        axi_awvalid <= 1'b1;
      else if (axi_awready)
        axi_awvalid <= 1'b0;
      ar_queued <= (alloc_ptr + PTR_BITS'(alloc_valid)) != (ar_ptr + PTR_BITS'(ar_pass));
      if (ar_pass) begin
        ar_ptr <= ar_ptr + 1'b1;
        ar_hot <= {ar_hot[SLOTS-2:0], ar_hot[SLOTS-1]};
      end
      if (aw_pass) begin
        aw_ptr <= aw_ptr + 1'b1;
        aw_hot <= {aw_hot[SLOTS-2:0], aw_hot[SLOTS-1]};
      end
      if (alloc_valid) begin
        alloc_ptr <= alloc_ptr + 1'b1;
        alloc_hot <= {alloc_hot[SLOTS-2:0], alloc_hot[SLOTS-1]};
      end
    end
  end

  logic ar_clk;
  logic aw_clk;

  fce_clock_gate u_ar_gate (
    .clk(clk),
    .enable(ar_take),
    .scan_en(scan_en),
    .gated_clk(ar_clk)
  );

  fce_clock_gate u_aw_gate (
    .clk(clk),
    .enable(aw_take),
    .scan_en(scan_en),
    .gated_clk(aw_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_addr <= ar_queued ? ar_queue_addr : alloc_addr;
    axi_arid <= ar_queued ? ar_slot : alloc_slot;
    ar_len <= ar_last;
  end

  always_ff @(posedge aw_clk) begin
    aw_addr <= aw_queue_addr;
    axi_awid <= aw_slot;
    aw_long <= wide;
  end

  assign axi_araddr = {ar_addr, 8'h00};
  assign axi_arlen = {5'd0, ar_len};
  assign axi_awaddr = {aw_addr, 8'h00};
  assign axi_awlen = {4'd0, aw_long, 3'b111};

  // write data may start once its address has been sent
  logic aw_sent;
  logic [PTR_BITS-1:0] write_credit_count;
  logic job_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_sent <= 1'b0;
      write_credit_count <= '0;
    end else begin
      aw_sent <= axi_awvalid & axi_awready;
      write_credit_count <= write_credit_count + PTR_BITS'(aw_sent) - PTR_BITS'(job_start);
    end
  end

  // loader: walks the queue in allocation order and fills the extractor's jobs.
  // rgba8 and r32 read each tile's first sector early into staging, so that
  // its header is decoded while its buffer half is still in use
  logic [PTR_BITS-1:0] aw_lead;
  logic load_queued;
  logic load_ready;
  logic aw_behind;
  logic release_take;
  logic clear_take;
  logic fill_take;
  logic job_room_clear;
  logic job_room_fill;
  logic staged;
  logic stage_read;
  logic staging_free;
  logic fill_active;
  logic fill_open;
  logic fill_read;
  logic [SLOT_BITS-1:0] fill_slot;
  logic [2:0] fill_sector;
  logic [2:0] fill_last;
  logic capture_valid;
  logic capture_staging;
  logic [2:0] capture_sector;
  logic release_valid;
  logic [SLOT_BITS-1:0] release_slot;

  assign load_queued = load_ptr != alloc_ptr;
  assign load_ready = load_queued & load_code[3] & load_arrived & ~load_failed;

  // a failed tile is released only once the write channel has passed it, so
  // that the slot is not reused while the queue still names it
  assign aw_lead = aw_ptr - load_ptr;
  assign aw_behind = aw_lead == '0 | (aw_lead[PTR_BITS-1] & aw_lead[PTR_BITS-2:0] != '0);

  assign release_take = load_queued & load_code[3] & load_arrived & load_failed & ~aw_behind & ~release_valid;
  assign clear_take = load_queued & ~load_code[3] & job_room_clear;
  assign fill_take = load_ready & ~fill_active & (wide ? job_room_fill : staged & job_room_clear);

  // port order: the tile being filled, then staging of the next, then read beats, which belong to later tiles
  assign fill_read = fill_active & fill_open;
  assign stage_read = ~wide & load_ready & ~staged & staging_free & ~fill_read & ~(capture_valid & capture_staging);
  assign beat_write = beat_valid & ~fill_read & ~stage_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_ptr <= '0;
      load_hot <= SLOTS'(1);
      fill_active <= 1'b0;
      staged <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= fill_read | stage_read;
      if (release_take | clear_take | fill_take) begin
        load_ptr <= load_ptr + 1'b1;
        load_hot <= {load_hot[SLOTS-2:0], load_hot[SLOTS-1]};
      end
      if (fill_take)
        staged <= 1'b0;
      else if (capture_valid & capture_staging)
        staged <= 1'b1;
      if (fill_take)
        fill_active <= wide | load_code[2:0] != 3'd0;
      else if (fill_read & fill_sector == fill_last)
        fill_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      fill_slot <= load_entry_slot;
      fill_sector <= wide ? 3'd0 : 3'd1;
      fill_last <= load_code[2:0];
    end else if (fill_read) begin
      fill_sector <= fill_sector + 3'd1;
    end
    capture_staging <= stage_read;
    capture_sector <= stage_read ? 3'd0 : fill_sector;
  end

  // sector buffer
  logic sram_ce;
  logic [7:0] sram_addr;
  logic [255:0] sector_data;

  assign sram_ce = beat_write | fill_read | stage_read;
  assign sram_addr = fill_read ? {fill_slot, SECTOR_BITS'(fill_sector)}
                   : stage_read ? {load_entry_slot, SECTOR_BITS'(0)}
                   : {beat_id, beat_sector};

  fce_sram_256x128 u_sector_lo (
    .clk(clk),
    .ce(sram_ce),
    .we(beat_write),
    .addr(sram_addr),
    .wdata(beat_data[127:0]),
    .rdata(sector_data[127:0])
  );

  fce_sram_256x128 u_sector_hi (
    .clk(clk),
    .ce(sram_ce),
    .we(beat_write),
    .addr(sram_addr),
    .wdata(beat_data[255:128]),
    .rdata(sector_data[255:128])
  );

  fce_lane_extract u_extract (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .format(format),
    .clear_color(clear_color),
    .job_take(clear_take | fill_take),
    .job_clear(clear_take),
    .job_last(load_code[2:0]),
    .job_room_clear(job_room_clear),
    .job_room_fill(job_room_fill),
    .staging_free(staging_free),
    .fill_open(fill_open),
    .write_credit(write_credit_count != '0),
    .job_start(job_start),
    .capture_valid(capture_valid),
    .capture_staging(capture_staging),
    .capture_sector(capture_sector),
    .capture_data(sector_data),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wlast(axi_wlast)
  );

  // completions: a write response goes first, a read failure waits one register
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      release_valid <= release_take | (release_valid & response_valid);
      done_valid <= response_valid | release_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (release_take)
      release_slot <= load_entry_slot;
    done_slot <= response_valid ? response_id : release_slot;
    done_status <= ~response_valid ? DONE_READ_ERROR : response_error ? DONE_WRITE_ERROR : DONE_OK;
  end

endmodule
