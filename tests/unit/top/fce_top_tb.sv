`timescale 1ps/1ps
module fce_top_tb;
  import fce_pkg::*;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready, apb_pslverr, irq;
  logic cb_aw_valid = 0, cb_aw_ready = 0;
  logic [63:0] cb_aw_addr = '0;
  logic cb_stall;
  logic scan_en = 0, scan_mode = 0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // model controls
  int line_delay = 2;
  int lane_latency = 6;
  logic [1:0] lane_status = DONE_OK;
  logic dispatch_lines = 0;
  logic [2:0] inject_oerr = '0;
  logic [63:0] inject_oerr_addr = '0;
  int lane_skew = 0;
  logic one_line_at_a_time = 0;
  always @(posedge clk) begin
    if ($test$plusargs("trace") && (dut.done_valid != 0 || dut.oerr_valid != 0 || dut.disp_valid != 0))
      $display("%0t disp %b slot %0d done %b oerr %b", $time, dut.disp_valid, dut.disp_slot, dut.done_valid, dut.oerr_valid);
  end
  logic oerr_with_tile = 0;

  // the walk must not end while the order partition still holds work
  always @(posedge clk) begin
    if (dut.u_handshake.state == dut.u_handshake.WALK && dut.walk_end) begin
      if ($test$plusargs("trace")) $display("%0t walk end: queue %0d taken %b in flight %0d", $time, dut.u_order.queue_meta.size(), dut.u_order.taken_q, dut.u_order.in_flight);
      check(dut.u_order.queue_meta.size() == 0 && !dut.u_order.taken_q && dut.u_order.in_flight == 0 && !dut.lreq_valid,
            "walk end while the order partition is busy");
    end
  end

  always #500 clk = ~clk;
  initial begin
    #3700;
    forever #5150 pclk = ~pclk;
  end

  // unused AXI inputs
  logic zero = 1'b0;
  logic [255:0] zero_data = '0;

  fce_top dut (
    .clk, .pclk, .rst_n, .presetn,
    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_pstrb,
    .apb_prdata, .apb_pready, .apb_pslverr, .irq,
    .meta_axi_arvalid(), .meta_axi_arready(zero), .meta_axi_araddr(), .meta_axi_arid(), .meta_axi_arlen(),
    .meta_axi_rvalid(zero), .meta_axi_rready(), .meta_axi_rdata(zero_data), .meta_axi_rid('0), .meta_axi_rresp('0), .meta_axi_rlast(zero),
    .meta_axi_awvalid(), .meta_axi_awready(zero), .meta_axi_awaddr(), .meta_axi_awid(), .meta_axi_awlen(),
    .meta_axi_wvalid(), .meta_axi_wready(zero), .meta_axi_wdata(), .meta_axi_wlast(),
    .meta_axi_bvalid(zero), .meta_axi_bready(), .meta_axi_bid('0), .meta_axi_bresp('0),
    .lane0_axi_arvalid(), .lane0_axi_arready(zero), .lane0_axi_araddr(), .lane0_axi_arid(), .lane0_axi_arlen(),
    .lane0_axi_rvalid(zero), .lane0_axi_rready(), .lane0_axi_rdata(zero_data), .lane0_axi_rid('0), .lane0_axi_rresp('0), .lane0_axi_rlast(zero),
    .lane0_axi_awvalid(), .lane0_axi_awready(zero), .lane0_axi_awaddr(), .lane0_axi_awid(), .lane0_axi_awlen(),
    .lane0_axi_wvalid(), .lane0_axi_wready(zero), .lane0_axi_wdata(), .lane0_axi_wlast(),
    .lane0_axi_bvalid(zero), .lane0_axi_bready(), .lane0_axi_bid('0), .lane0_axi_bresp('0),
    .lane1_axi_arvalid(), .lane1_axi_arready(zero), .lane1_axi_araddr(), .lane1_axi_arid(), .lane1_axi_arlen(),
    .lane1_axi_rvalid(zero), .lane1_axi_rready(), .lane1_axi_rdata(zero_data), .lane1_axi_rid('0), .lane1_axi_rresp('0), .lane1_axi_rlast(zero),
    .lane1_axi_awvalid(), .lane1_axi_awready(zero), .lane1_axi_awaddr(), .lane1_axi_awid(), .lane1_axi_awlen(),
    .lane1_axi_wvalid(), .lane1_axi_wready(zero), .lane1_axi_wdata(), .lane1_axi_wlast(),
    .lane1_axi_bvalid(zero), .lane1_axi_bready(), .lane1_axi_bid('0), .lane1_axi_bresp('0),
    .lane2_axi_arvalid(), .lane2_axi_arready(zero), .lane2_axi_araddr(), .lane2_axi_arid(), .lane2_axi_arlen(),
    .lane2_axi_rvalid(zero), .lane2_axi_rready(), .lane2_axi_rdata(zero_data), .lane2_axi_rid('0), .lane2_axi_rresp('0), .lane2_axi_rlast(zero),
    .lane2_axi_awvalid(), .lane2_axi_awready(zero), .lane2_axi_awaddr(), .lane2_axi_awid(), .lane2_axi_awlen(),
    .lane2_axi_wvalid(), .lane2_axi_wready(zero), .lane2_axi_wdata(), .lane2_axi_wlast(),
    .lane2_axi_bvalid(zero), .lane2_axi_bready(), .lane2_axi_bid('0), .lane2_axi_bresp('0),
    .lane3_axi_arvalid(), .lane3_axi_arready(zero), .lane3_axi_araddr(), .lane3_axi_arid(), .lane3_axi_arlen(),
    .lane3_axi_rvalid(zero), .lane3_axi_rready(), .lane3_axi_rdata(zero_data), .lane3_axi_rid('0), .lane3_axi_rresp('0), .lane3_axi_rlast(zero),
    .lane3_axi_awvalid(), .lane3_axi_awready(zero), .lane3_axi_awaddr(), .lane3_axi_awid(), .lane3_axi_awlen(),
    .lane3_axi_wvalid(), .lane3_axi_wready(zero), .lane3_axi_wdata(), .lane3_axi_wlast(),
    .lane3_axi_bvalid(zero), .lane3_axi_bready(), .lane3_axi_bid('0), .lane3_axi_bresp('0),
    .cb_aw_valid, .cb_aw_ready, .cb_aw_addr, .cb_stall,
    .scan_en, .scan_mode, .scan_in, .scan_out
  );

  // request log, filled by the order model
  logic [63:6] log_meta [$];
  logic [63:8] log_tile [$];
  logic [7:0] log_count [$];

  function automatic void log_request(logic [63:6] meta, logic [63:8] tile, logic [7:0] count, logic [1:0] format);
    log_meta.push_back(meta);
    log_tile.push_back(tile);
    log_count.push_back(count);
  endfunction

  int errors = 0;

  task automatic check(logic condition, string what);
    if (!condition) begin
      $display("FAIL at %0t: %s", $time, what);
      errors++;
    end
  endtask

  // APB
  localparam logic [11:0] ID = 12'h000, CTRL = 12'h004, STATUS = 12'h008, IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] SURFACE_BASE_LO = 12'h010, SURFACE_BASE_HI = 12'h014;
  localparam logic [11:0] META_BASE_LO = 12'h018, META_BASE_HI = 12'h01C;
  localparam logic [11:0] SURFACE_PITCH = 12'h020, SURFACE_SIZE = 12'h024, FORMAT = 12'h028;
  localparam logic [11:0] CLEAR_LO = 12'h030, CLEAR_HI = 12'h034;
  localparam logic [11:0] ERROR_ADDR_LO = 12'h040, ERROR_ADDR_HI = 12'h044, PROGRESS = 12'h048;

  logic last_error;

  task automatic apb(logic write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [31:0] read);
    @(posedge pclk);
    #100;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'h0;
    @(posedge pclk);
    #100;
    apb_penable = 1;
    forever begin
      @(negedge pclk);
      read = apb_prdata;
      last_error = apb_pslverr;
      if (apb_pready) break;
    end
    @(posedge pclk);
    if ($test$plusargs("trace")) $display("%0t apb %s %h data %h read %h err %b busy %b fmt %h", $time, write ? "W" : "R", address, data, read, last_error, dut.u_registers.busy, dut.u_registers.format);
    #100;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, logic refused = 0);
    logic [31:0] unused;
    apb(1, address, data, 4'hf, unused);
    check(last_error == refused, $sformatf("write %h pslverr %b, expected %b", address, last_error, refused));
  endtask

  task automatic write_strobe(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] unused;
    apb(1, address, data, strobe, unused);
    check(last_error == 0, $sformatf("strobed write %h refused", address));
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data, input logic refused = 0);
    apb(0, address, 32'h0, 4'h0, data);
    check(last_error == refused, $sformatf("read %h pslverr %b, expected %b", address, last_error, refused));
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    read(address, data);
    check(data == value, $sformatf("%s: read %h = %h, expected %h", what, address, data, value));
  endtask

  task automatic wait_status_clear_busy(int limit, output logic [31:0] status);
    int n = 0;
    do begin
      read(STATUS, status);
      n++;
    end while (status[0] && n < limit);
    check(!status[0], "walk did not end");
  endtask

  task automatic configure(logic [63:0] surface, logic [63:0] meta, logic [31:0] pitch, int width, int height, int format);
    write(SURFACE_BASE_LO, surface[31:0]);
    write(SURFACE_BASE_HI, surface[63:32]);
    write(META_BASE_LO, meta[31:0]);
    write(META_BASE_HI, meta[63:32]);
    write(SURFACE_PITCH, pitch);
    write(SURFACE_SIZE, {height[15:0], width[15:0]});
    write(FORMAT, format);
  endtask

  // expected requests of a walk, from the formulas of the formats chapter
  task automatic check_requests(logic [63:0] surface, logic [63:0] meta, logic [31:0] pitch, int width, int height, int format, string what);
    int lines = (width + 127) / 128;
    int n = 0;
    logic [63:0] tile_bytes = (format == 1) ? 512 : 256;
    check(log_meta.size() == lines * height, $sformatf("%s: %0d requests, expected %0d", what, log_meta.size(), lines * height));
    for (int y = 0; y < height; y++) begin
      for (int l = 0; l < lines; l++) begin
        logic [63:0] meta_address = {meta[63:6], 6'b0} + 64'((y * lines + l) * 64);
        logic [63:0] tile_address = {surface[63:8], 8'b0} + 64'(y) * {32'b0, pitch[31:8], 8'b0} + 64'(l * 128) * tile_bytes;
        int count = (width - 128 * l) > 128 ? 128 : width - 128 * l;
        if (format == 1) tile_address[8] = 1'b0;
        if (n < log_meta.size()) begin
          check(log_meta[n] == meta_address[63:6], $sformatf("%s: line %0d meta %h, expected %h", what, n, {log_meta[n], 6'b0}, meta_address));
          check(log_tile[n] == tile_address[63:8], $sformatf("%s: line %0d tile %h, expected %h", what, n, {log_tile[n], 8'b0}, tile_address));
          check(log_count[n] == count[7:0], $sformatf("%s: line %0d count %0d, expected %0d", what, n, log_count[n], count));
        end
        n++;
      end
    end
  endtask

  task automatic clear_log();
    log_meta.delete();
    log_tile.delete();
    log_count.delete();
  endtask

  logic [31:0] data;
  logic [31:0] status;

  initial begin
    // pready low in reset
    #20000;
    check(apb_pready == 0, "pready low in reset");
    check(cb_stall == 1, "cb_stall high in reset");
    rst_n = 1;
    presetn = 1;
    #50000;
    check(apb_pready == 1, "pready high out of reset");
    check(cb_stall == 0, "cb_stall low out of reset");

    // register port
    expect_read(ID, 32'h4643_4501, "ID");
    write(ID, 32'h1, 1);
    read(12'h02C, data, 1);
    check(data == 0, "refused read returns 0");
    read(12'h800, data, 1);
    write(ERROR_ADDR_LO, 32'h1, 1);
    write(PROGRESS, 32'h1, 1);
    expect_read(CTRL, 0, "CTRL reads 0");
    write(SURFACE_BASE_LO, 32'hffff_ffff);
    expect_read(SURFACE_BASE_LO, 32'hffff_ff00, "SURFACE_BASE_LO low bits");
    write(META_BASE_LO, 32'hffff_ffff);
    expect_read(META_BASE_LO, 32'hffff_ffc0, "META_BASE_LO low bits");
    write(FORMAT, 32'hffff_ffff);
    expect_read(FORMAT, 32'h3, "FORMAT bits");
    write(CTRL, 32'h1, 1);
    write(IRQ_ENABLE, 32'hff);
    expect_read(IRQ_ENABLE, 32'hfe, "IRQ_ENABLE bit 0");
    write_strobe(CLEAR_LO, 32'h1122_3344, 4'b0101);
    expect_read(CLEAR_LO, 32'h0022_0044, "strobed write");
    write(CLEAR_HI, 32'h5566_7788);
    expect_read(CLEAR_HI, 32'h5566_7788, "CLEAR_HI");

    // normal walk, three lines a row
    clear_log();
    configure(64'h0000_0012_3456_7800, 64'h0000_0001_0000_0040, 32'h0004_0000, 300, 3, 0);
    line_delay = 60;
    write(CTRL, 32'h1);
    expect_read(STATUS, 32'h1, "BUSY after start");
    write(SURFACE_SIZE, 32'h1, 1);
    write(CTRL, 32'h1, 1);
    write_strobe(CTRL, 32'h1, 4'b0010);
    wait_status_clear_busy(200, status);
    check(status == 32'h2, $sformatf("DONE after walk, STATUS %h", status));
    check_requests(64'h0000_0012_3456_7800, 64'h0000_0001_0000_0040, 32'h0004_0000, 300, 3, 0, "walk 1");
    line_delay = 2;
    expect_read(PROGRESS, 9, "PROGRESS after walk 1");
    check(irq == 1, "irq with DONE enabled");
    write(STATUS, 32'h2);
    expect_read(STATUS, 0, "DONE cleared");
    #30000;
    check(irq == 0, "irq low after clear");

    // RGBA16F with bit 8 set in base and pitch, widths at the line boundaries
    clear_log();
    configure(64'hffff_fff0_0000_0100, 64'h0000_0000_ffff_ffc0, 32'h0000_0300, 256, 2, 1);
    write(CTRL, 32'h1);
    wait_status_clear_busy(200, status);
    check(status == 32'h2, "DONE after walk 2");
    check_requests(64'hffff_fff0_0000_0100, 64'h0000_0000_ffff_ffc0, 32'h0000_0300, 256, 2, 1, "walk 2");
    write(STATUS, 32'hfe);

    clear_log();
    configure(64'h0000_0000_0010_0000, 64'h0000_0000_0020_0000, 32'h0001_0000, 129, 3, 2);
    write(CTRL, 32'h1);
    wait_status_clear_busy(200, status);
    check_requests(64'h0000_0000_0010_0000, 64'h0000_0000_0020_0000, 32'h0001_0000, 129, 3, 2, "walk 3");
    write(STATUS, 32'hfe);

    // carries through every segment of the metadata, line and row increments
    clear_log();
    configure(64'h7fff_ffff_ffff_8000, 64'h003f_ffff_ffff_ffc0, 32'h0000_0100, 300, 2, 0);
    write(CTRL, 32'h1);
    wait_status_clear_busy(200, status);
    check_requests(64'h7fff_ffff_ffff_8000, 64'h003f_ffff_ffff_ffc0, 32'h0000_0100, 300, 2, 0, "segment carries");
    write(STATUS, 32'hfe);

    clear_log();
    configure(64'h7fff_ffff_ffff_0000, 64'h0000_0000_0000_0000, 32'h0000_0100, 200, 2, 1);
    write(CTRL, 32'h1);
    wait_status_clear_busy(200, status);
    check_requests(64'h7fff_ffff_ffff_0000, 64'h0000_0000_0000_0000, 32'h0000_0100, 200, 2, 1, "segment carries RGBA16F");
    write(STATUS, 32'hfe);

    clear_log();
    configure(64'h0000_ffff_ffff_ff00, 64'h0000_003f_ffc0_0000, 32'h0000_0100, 100, 3, 2);
    write(CTRL, 32'h1);
    wait_status_clear_busy(200, status);
    check_requests(64'h0000_ffff_ffff_ff00, 64'h0000_003f_ffc0_0000, 32'h0000_0100, 100, 3, 2, "row carry select");
    write(STATUS, 32'hfe);

    // a count past the carry between the halves of the line counter
    clear_log();
    line_delay = 0;
    configure(64'h0000_0000_1000_0000, 64'h0000_0000_2000_0000, 32'h0000_1000, 1, 4100, 0);
    write(CTRL, 32'h1);
    wait_status_clear_busy(2000, status);
    check(status == 32'h2, $sformatf("DONE after 4100 lines, STATUS %h", status));
    check_requests(64'h0000_0000_1000_0000, 64'h0000_0000_2000_0000, 32'h0000_1000, 1, 4100, 0, "4100 lines");
    expect_read(PROGRESS, 4100, "PROGRESS past 4095");
    write(STATUS, 32'hfe);
    line_delay = 2;

    // empty surfaces
    clear_log();
    write(SURFACE_SIZE, 32'h0005_0000);
    write(CTRL, 32'h1);
    wait_status_clear_busy(50, status);
    check(status == 32'h2, "DONE for width zero");
    write(SURFACE_SIZE, 32'h0000_0005);
    write(CTRL, 32'h1);
    wait_status_clear_busy(50, status);
    check(status == 32'h2, "DONE for height zero");
    check(log_meta.size() == 0, "no requests for an empty surface");
    expect_read(PROGRESS, 0, "PROGRESS of an empty walk");
    write(STATUS, 32'hfe);

    // reserved format refused
    write(FORMAT, 32'h3);
    write(CTRL, 32'h1, 1);
    expect_read(STATUS, 0, "no start with format 3");

    // order partition errors, first address kept
    configure(64'h0000_0000_0010_0000, 64'h0000_0000_0020_0000, 32'h0001_0000, 128, 40, 0);
    line_delay = 20;
    write(CTRL, 32'h1);
    #30000;
    @(posedge clk);
    inject_oerr = 3'b100;
    inject_oerr_addr = 64'h0000_0000_0010_4000;
    @(posedge clk);
    inject_oerr = 3'b000;
    #50000;
    @(posedge clk);
    inject_oerr = 3'b011;
    inject_oerr_addr = 64'h0000_0000_0020_0040;
    @(posedge clk);
    inject_oerr = 3'b000;
    wait_status_clear_busy(500, status);
    check(status == 32'he2, $sformatf("error bits after walk, STATUS %h", status));
    expect_read(ERROR_ADDR_LO, 32'h0010_4000, "first error address");
    expect_read(ERROR_ADDR_HI, 0, "first error address high");
    expect_read(PROGRESS, 40, "PROGRESS after walk 4");
    write(STATUS, 32'hfe);

    // lane errors with the table lookup, lane ahead of the order partition
    clear_log();
    line_delay = 2;
    dispatch_lines = 1;
    lane_status = DONE_WRITE_ERROR;
    configure(64'h0000_0abc_0000_0000, 64'h0000_0000_0020_0000, 32'h0010_0000, 64, 6, 0);
    write(CTRL, 32'h1);
    wait_status_clear_busy(500, status);
    check(status == 32'h12, $sformatf("TILE_WRITE_ERROR, STATUS %h", status));
    expect_read(ERROR_ADDR_LO, 32'h0, "lane error address low");
    expect_read(ERROR_ADDR_HI, 32'h0abc, "lane error address high");
    write(STATUS, 32'hfe);
    lane_status = DONE_READ_ERROR;
    write(CTRL, 32'h1);
    #20000;
    wait_status_clear_busy(500, status);
    check(status == 32'h0a, $sformatf("TILE_READ_ERROR, STATUS %h", status));
    write(STATUS, 32'hfe);

    // four lanes and the order partition in one cycle: lane 0 is kept
    line_delay = 6;
    lane_skew = 7;
    oerr_with_tile = 1;
    write(SURFACE_SIZE, {16'd4, 16'd64});
    write(CTRL, 32'h1);
    #20000;
    wait_status_clear_busy(500, status);
    check(status == 32'h8a, $sformatf("simultaneous errors, STATUS %h", status));
    expect_read(ERROR_ADDR_LO, 32'h0, "simultaneous errors address low");
    expect_read(ERROR_ADDR_HI, 32'h0abc, "simultaneous errors address high");
    write(STATUS, 32'hfe);
    line_delay = 2;
    lane_skew = 0;
    oerr_with_tile = 0;
    dispatch_lines = 0;
    lane_status = DONE_OK;

    // order partition idle before each request: the walk end waits for order_idle to fall
    clear_log();
    one_line_at_a_time = 1;
    configure(64'h0000_0000_0010_0000, 64'h0000_0000_0020_0000, 32'h0001_0000, 200, 2, 0);
    write(CTRL, 32'h1);
    wait_status_clear_busy(100, status);
    check(status == 32'h2, $sformatf("DONE with one line at a time, STATUS %h", status));
    check_requests(64'h0000_0000_0010_0000, 64'h0000_0000_0020_0000, 32'h0001_0000, 200, 2, 0, "one line at a time");
    expect_read(PROGRESS, 4, "PROGRESS with one line at a time");
    write(STATUS, 32'hfe);
    one_line_at_a_time = 0;

    // clk reset during a walk: ABORTED, registers kept
    configure(64'h0000_0000_0010_0000, 64'h0000_0000_0020_0000, 32'h0001_0000, 128, 100, 0);
    line_delay = 10;
    write(CTRL, 32'h1);
    #200000;
    rst_n = 0;
    #10000;
    check(cb_stall == 1, "cb_stall in clk reset");
    rst_n = 1;
    wait_status_clear_busy(100, status);
    check(status == 32'h4, $sformatf("ABORTED after clk reset, STATUS %h", status));
    expect_read(SURFACE_SIZE, {16'd100, 16'd128}, "configuration kept over a clk reset");
    read(PROGRESS, data);
    check(data > 0 && data < 100, $sformatf("PROGRESS kept over a clk reset: %0d", data));
    write(STATUS, 32'hfe);

    // start while the clk domain is in reset: ABORTED without a walk
    clear_log();
    rst_n = 0;
    #5000;
    write(CTRL, 32'h1);
    #40000;
    rst_n = 1;
    wait_status_clear_busy(100, status);
    check(status == 32'h4, $sformatf("ABORTED for a start in reset, STATUS %h", status));
    check(log_meta.size() == 0, "no walk from a start in reset");
    write(STATUS, 32'hfe);

    // clk reset with no walk: nothing seen
    rst_n = 0;
    #10000;
    rst_n = 1;
    #100000;
    expect_read(STATUS, 0, "clk reset with no walk");

    // pclk reset during a walk: the walk runs on, the new start waits for its end
    clear_log();
    configure(64'h0000_0000_0010_0000, 64'h0000_0000_0020_0000, 32'h0001_0000, 128, 30, 0);
    line_delay = 20;
    write(CTRL, 32'h1);
    #100000;
    presetn = 0;
    #30000;
    presetn = 1;
    #30000;
    expect_read(STATUS, 0, "BUSY 0 after pclk reset");
    expect_read(SURFACE_SIZE, 0, "configuration reset");
    configure(64'h0000_0000_0800_0000, 64'h0000_0000_0900_0000, 32'h0001_0000, 200, 2, 0);
    write(CTRL, 32'h1);
    expect_read(STATUS, 32'h1, "new start taken");
    do begin
      read(STATUS, status);
    end while (!status[1]);
    check(status == 32'h3, $sformatf("old walk DONE with the new one BUSY, STATUS %h", status));
    check(log_meta.size() == 30, $sformatf("old walk completed alone: %0d requests", log_meta.size()));
    clear_log();
    write(STATUS, 32'h2);
    wait_status_clear_busy(300, status);
    check(status == 32'h2, $sformatf("new walk DONE, STATUS %h", status));
    check_requests(64'h0000_0000_0800_0000, 64'h0000_0000_0900_0000, 32'h0001_0000, 200, 2, 0, "walk after pclk reset");
    expect_read(PROGRESS, 4, "PROGRESS of the new walk");

    if (errors == 0) $display("PASS fce_top_tb");
    else $display("FAIL fce_top_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #100_000_000;
    $display("FAIL fce_top_tb: time-out");
    $finish;
  end
endmodule
