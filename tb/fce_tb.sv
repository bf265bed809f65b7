`timescale 1ns/1ps

`define FCE_TB_AXI(name, p) \
    .name``_arvalid(arvalid[p]), \
    .name``_arready(arready[p]), \
    .name``_araddr(araddr[p]), \
    .name``_arid(arid[p]), \
    .name``_arlen(arlen[p]), \
    .name``_rvalid(rvalid[p]), \
    .name``_rready(rready[p]), \
    .name``_rdata(rdata[p]), \
    .name``_rid(rid[p]), \
    .name``_rresp(rresp[p]), \
    .name``_rlast(rlast[p]), \
    .name``_awvalid(awvalid[p]), \
    .name``_awready(awready[p]), \
    .name``_awaddr(awaddr[p]), \
    .name``_awid(awid[p]), \
    .name``_awlen(awlen[p]), \
    .name``_wvalid(wvalid[p]), \
    .name``_wready(wready[p]), \
    .name``_wdata(wdata[p]), \
    .name``_wlast(wlast[p]), \
    .name``_bvalid(bvalid[p]), \
    .name``_bready(bready[p]), \
    .name``_bid(bid[p]), \
    .name``_bresp(bresp[p])

module fce_tb;

  localparam int PORTS = 5;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00c;
  localparam logic [11:0] REG_SURFACE_BASE_LO = 12'h010;
  localparam logic [11:0] REG_SURFACE_BASE_HI = 12'h014;
  localparam logic [11:0] REG_META_BASE_LO = 12'h018;
  localparam logic [11:0] REG_META_BASE_HI = 12'h01c;
  localparam logic [11:0] REG_SURFACE_PITCH = 12'h020;
  localparam logic [11:0] REG_SURFACE_SIZE = 12'h024;
  localparam logic [11:0] REG_FORMAT = 12'h028;
  localparam logic [11:0] REG_CLEAR_LO = 12'h030;
  localparam logic [11:0] REG_CLEAR_HI = 12'h034;
  localparam logic [11:0] REG_ERROR_ADDR_LO = 12'h040;
  localparam logic [11:0] REG_ERROR_ADDR_HI = 12'h044;
  localparam logic [11:0] REG_PROGRESS = 12'h048;
  localparam logic [31:0] ID_VALUE = 32'h4643_4501;

  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] DONE = 32'h02;
  localparam logic [31:0] ABORTED = 32'h04;
  localparam logic [31:0] TILE_READ_ERROR = 32'h08;
  localparam logic [31:0] TILE_WRITE_ERROR = 32'h10;
  localparam logic [31:0] META_READ_ERROR = 32'h20;
  localparam logic [31:0] CODE_ERROR = 32'h80;
  localparam logic [31:0] STICKY = 32'hfe;

  // clocks, resets and run control
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  real period_ns = 0.9804;
  real pclk_offset_ns = 3.3;
  longint cycle = 0;
  int unsigned seed = 1;
  int unsigned random_state = 32'h1;
  string test = "basic";
  string case_override = "";
  int errors = 0;
  real watchdog_us = 400.0;

  // register port
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0] apb_pstrb;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;

  // AXI4 ports: 0 is the metadata port, 1 to 4 the lanes
  logic [4:0] arvalid;
  logic [4:0] arready;
  logic [4:0][63:0] araddr;
  logic [4:0][fce_pkg::SLOT_BITS-1:0] arid;
  logic [4:0][7:0] arlen;
  logic [4:0] rvalid;
  logic [4:0] rready;
  logic [4:0][255:0] rdata;
  logic [4:0][fce_pkg::SLOT_BITS-1:0] rid;
  logic [4:0][1:0] rresp;
  logic [4:0] rlast;
  logic [4:0] awvalid;
  logic [4:0] awready;
  logic [4:0][63:0] awaddr;
  logic [4:0][fce_pkg::SLOT_BITS-1:0] awid;
  logic [4:0][7:0] awlen;
  logic [4:0] wvalid;
  logic [4:0] wready;
  logic [4:0][255:0] wdata;
  logic [4:0] wlast;
  logic [4:0] bvalid;
  logic [4:0] bready;
  logic [4:0][fce_pkg::SLOT_BITS-1:0] bid;
  logic [4:0][1:0] bresp;

  logic cb_aw_valid;
  logic cb_aw_ready;
  logic [63:0] cb_aw_addr;
  logic cb_stall;
  logic scan_mode = 1'b0;
  logic [11:0] scan_out;

  // memory timing
  int read_latency [PORTS];
  int write_latency [PORTS];
  int latency_spread = 0;
  int ready_percent = 100;
  bit reorder = 1'b0;
  bit ready_in_reset = 1'b0;
  int backend_ready = 100;

  // case
  string case_name = "";
  logic [31:0] case_registers [0:255];
  logic [31:0] case_expect [0:4];
  logic [31:0] case_error_list [0:1023];
  logic [31:0] shadow [0:31];

  // walk configuration as programmed
  logic [1:0] walk_format = '0;
  longint unsigned walk_surface = 0;
  longint unsigned walk_meta = 0;
  longint unsigned walk_pitch = 0;
  int walk_width = 0;
  int walk_height = 0;
  logic [31:0] last_progress = '0;
  bit progress_monotonic = 1'b1;
  bit keep_status = 1'b0;

  fce_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    `FCE_TB_AXI(meta_axi, 0),
    `FCE_TB_AXI(lane0_axi, 1),
    `FCE_TB_AXI(lane1_axi, 2),
    `FCE_TB_AXI(lane2_axi, 3),
    `FCE_TB_AXI(lane3_axi, 4),
    .cb_aw_valid(cb_aw_valid),
    .cb_aw_ready(cb_aw_ready),
    .cb_aw_addr(cb_aw_addr),
    .cb_stall(cb_stall),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  fce_tb_memory window ();

  for (genvar p = 0; p < PORTS; p++) begin : ports
    fce_tb_axi_subordinate #(
      .PORT(p)
    ) subordinate (
      .clk(clk),
      .rst_n(rst_n),
      .cycle(cycle),
      .seed(seed),
      .read_latency(read_latency[p]),
      .write_latency(write_latency[p]),
      .latency_spread(latency_spread),
      .ready_percent(ready_percent),
      .reorder(reorder),
      .ready_in_reset(ready_in_reset),
      .format(walk_format),
      .arvalid(arvalid[p]),
      .arready(arready[p]),
      .araddr(araddr[p]),
      .arid(arid[p]),
      .arlen(arlen[p]),
      .rvalid(rvalid[p]),
      .rready(rready[p]),
      .rdata(rdata[p]),
      .rid(rid[p]),
      .rresp(rresp[p]),
      .rlast(rlast[p]),
      .awvalid(awvalid[p]),
      .awready(awready[p]),
      .awaddr(awaddr[p]),
      .awid(awid[p]),
      .awlen(awlen[p]),
      .wvalid(wvalid[p]),
      .wready(wready[p]),
      .wdata(wdata[p]),
      .wlast(wlast[p]),
      .bvalid(bvalid[p]),
      .bready(bready[p]),
      .bid(bid[p]),
      .bresp(bresp[p])
    );
  end

  fce_tb_apb apb (
    .pclk(pclk),
    .presetn(presetn),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  fce_tb_backend backend (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .seed(seed),
    .ready_percent(backend_ready),
    .cb_aw_valid(cb_aw_valid),
    .cb_aw_ready(cb_aw_ready),
    .cb_aw_addr(cb_aw_addr),
    .cb_stall(cb_stall)
  );

  fce_tb_monitor monitor (
    .clk(clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .arvalid(arvalid),
    .arready(arready),
    .araddr(araddr),
    .arid(arid),
    .arlen(arlen),
    .rvalid(rvalid),
    .rready(rready),
    .rid(rid),
    .rresp(rresp),
    .rlast(rlast),
    .awvalid(awvalid),
    .awready(awready),
    .awaddr(awaddr),
    .awid(awid),
    .wvalid(wvalid),
    .wready(wready),
    .wlast(wlast),
    .bvalid(bvalid),
    .bready(bready),
    .bid(bid),
    .bresp(bresp),
    .cb_aw_valid(cb_aw_valid),
    .cb_aw_ready(cb_aw_ready),
    .cb_aw_addr(cb_aw_addr),
    .cb_stall(cb_stall),
    .scan_mode(scan_mode)
  );

  always @(posedge clk)
    cycle <= cycle + 1;

  // reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 200)
      $display("FAIL at %0.3f ns, clk edge %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("%s", message);
  endfunction

  task automatic finish();
    if (errors > 200)
      $display("%0d further failures not shown", errors - 200);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in test %s", errors, test);
    $finish;
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // memory timing

  function automatic void set_timing(int read, int write, int spread, int ready, bit shuffle);
    for (int p = 0; p < PORTS; p++) begin
      read_latency[p] = read;
      write_latency[p] = write;
    end
    latency_spread = spread;
    ready_percent = ready;
    reorder = shuffle;
    note($sformatf("memory timing: read latency %0d, write latency %0d, spread %0d, ready %0d%%, reordering %0s",
                   read, write, spread, ready, shuffle ? "on" : "off"));
  endfunction

  function automatic bit memory_idle();
    return ports[0].subordinate.idle() && ports[1].subordinate.idle() && ports[2].subordinate.idle() &&
           ports[3].subordinate.idle() && ports[4].subordinate.idle();
  endfunction

  // register access

  // one APB access; at_once starts the setup phase now rather than at the next pclk edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                            input bit at_once = 1'b0);
    apb.request_write = write;
    apb.request_address = address;
    apb.request_data = data;
    apb.request_strobe = strobe;
    apb.request_at_once = at_once;
    ->apb.request;
    @(apb.complete);
    read_data = apb.result_data;
    error = apb.result_error;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input bit refused = 1'b0, input logic [3:0] strobe = 4'hf);
    bit error;
    logic [31:0] unused;
    apb_access(1'b1, address, data, strobe, unused, error);
    if (error != refused)
      fail($sformatf("write of %h to %h (strobe %b): pslverr %0d, expected %0d", data, address, strobe, error, refused));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit refused = 1'b0);
    bit error;
    apb_access(1'b0, address, 32'd0, 4'd0, data, error);
    if (error != refused)
      fail($sformatf("read of %h: pslverr %0d, expected %0d", address, error, refused));
    if (refused && data != 32'd0)
      fail($sformatf("refused read of %h returned %h", address, data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string label);
    logic [31:0] data;
    read_register(address, data);
    if (data != value)
      fail($sformatf("%s: register %h reads %h, expected %h", label, address, data, value));
  endtask

  function automatic logic [31:0] writable(logic [11:0] address);
    case (address)
      REG_IRQ_ENABLE: return 32'h0000_00fe;
      REG_SURFACE_BASE_LO: return 32'hffff_ff00;
      REG_SURFACE_PITCH: return 32'hffff_ff00;
      REG_META_BASE_LO: return 32'hffff_ffc0;
      REG_FORMAT: return 32'h0000_0003;
      REG_SURFACE_BASE_HI: return 32'hffff_ffff;
      REG_META_BASE_HI: return 32'hffff_ffff;
      REG_SURFACE_SIZE: return 32'hffff_ffff;
      REG_CLEAR_LO: return 32'hffff_ffff;
      REG_CLEAR_HI: return 32'hffff_ffff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_config(logic [11:0] address);
    return address >= REG_SURFACE_BASE_LO && address <= REG_CLEAR_HI && address != 12'h02c;
  endfunction

  function automatic void reset_shadow();
    for (int i = 0; i < 32; i++)
      shadow[i] = '0;
  endfunction

  // configuration and IRQ_ENABLE must read back as last written
  task automatic do_expect_kept(input string label);
    for (logic [11:0] address = REG_IRQ_ENABLE; address <= REG_CLEAR_HI; address += 4)
      if (writable(address) != 0)
        expect_register(address, shadow[address[6:2]] & writable(address), label);
  endtask

  task automatic do_expect_reset_values(input string label, input bit walk_may_run = 1'b0);
    logic [31:0] data;
    expect_register(REG_ID, ID_VALUE, label);
    expect_register(REG_CTRL, 32'd0, label);
    expect_register(REG_STATUS, 32'd0, label);
    for (logic [11:0] address = REG_IRQ_ENABLE; address <= REG_CLEAR_HI; address += 4)
      if (writable(address) != 0)
        expect_register(address, 32'd0, label);
    expect_register(REG_ERROR_ADDR_LO, 32'd0, label);
    expect_register(REG_ERROR_ADDR_HI, 32'd0, label);
    read_register(REG_PROGRESS, data);
    if (!walk_may_run && data != 32'd0)
      fail($sformatf("%s: PROGRESS reads %0d, expected 0", label, data));
  endtask

  // case files

  function automatic bit file_exists(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // registers and expected results of a case, once all five of its files are found
  task automatic read_case(input string name, input string directory);
    string files [5] = '{"regs.hex", "memory_in.hex", "memory_out.hex", "errors.hex", "expect.hex"};
    foreach (files[i]) begin
      if (!file_exists({directory, files[i]})) begin
        fail($sformatf("case file %s%s is missing", directory, files[i]));
        finish();
      end
    end
    case_name = name;
    for (int i = 0; i < 256; i++)
      case_registers[i] = 32'hffff_ffff;
    for (int i = 0; i < 5; i++)
      case_expect[i] = 32'hdead_beef;
    $readmemh({directory, "regs.hex"}, case_registers);
    $readmemh({directory, "expect.hex"}, case_expect);
    if (case_expect[4] == 32'hdead_beef)
      fail($sformatf("%sexpect.hex has fewer than five words", directory));
  endtask

  task automatic do_load_case(input string name);
    string directory = {"tests/cases/", name, "/"};
    int position;
    window.base = window.DEFAULT_BASE;
    read_case(name, directory);
    for (int i = 0; i < 1024; i++)
      case_error_list[i] = 32'hffff_ffff;
    $readmemh({directory, "errors.hex"}, case_error_list);
    window.load({directory, "memory_in.hex"});
    window.load_expected({directory, "memory_out.hex"});
    window.clear_errors();
    position = 0;
    while (position < 1022 && case_error_list[position] != 32'hffff_ffff) begin
      if (case_error_list[position] == 32'd1)
        window.read_error[int'(case_error_list[position + 1])] = 1'b1;
      else if (case_error_list[position] == 32'd2)
        window.write_error[int'(case_error_list[position + 1])] = 1'b1;
      else
        fail($sformatf("%serrors.hex has unknown kind %h", directory, case_error_list[position]));
      position += 2;
    end
  endtask

  // move the loaded case by a multiple of 512 bytes: window, base registers and the expected ERROR_ADDR
  function automatic void relocate(longint unsigned new_base);
    longint unsigned delta = new_base - window.base;
    if (delta[8:0] != 0)
      fail($sformatf("window base %h is not a multiple of 512 bytes from the case's", new_base));
    window.base = new_base;
    shift_register_pair(REG_SURFACE_BASE_LO, REG_SURFACE_BASE_HI, delta);
    shift_register_pair(REG_META_BASE_LO, REG_META_BASE_HI, delta);
    if (case_expect[4] == 32'd1)
      {case_expect[2], case_expect[1]} = {case_expect[2], case_expect[1]} + delta;
  endfunction

  function automatic void shift_register_pair(logic [11:0] low_address, logic [11:0] high_address,
                                              longint unsigned delta);
    int low = -1;
    int high = -1;
    for (int position = 0; position < 254 && case_registers[position] != 32'hffff_ffff; position += 2) begin
      if (case_registers[position][11:0] == low_address)
        low = position + 1;
      if (case_registers[position][11:0] == high_address)
        high = position + 1;
    end
    if (low < 0 || high < 0) begin
      fail($sformatf("case %s does not write registers %h and %h", case_name, low_address, high_address));
      return;
    end
    {case_registers[high], case_registers[low]} = {case_registers[high], case_registers[low]} + delta;
  endfunction

  // a second case placed offset bytes above its own addresses, beside the loaded one. Its registers and
  // expected results replace the loaded case's, and the window keeps both images.
  task automatic overlay_case(input string name, input longint unsigned offset);
    string directory = {"tests/cases/", name, "/"};
    logic [31:0] injected [0:1];
    int collisions;

    if (offset[8:0] != 0)
      fail($sformatf("overlay offset %h is not a multiple of 512 bytes", offset));
    read_case(name, directory);

    // errors are injected by sector, and the overlay does not move them
    injected = '{32'h0, 32'h0};
    $readmemh({directory, "errors.hex"}, injected);
    if (injected[0] != 32'hffff_ffff)
      fail($sformatf("case %s injects errors and cannot be overlaid", name));

    window.overlay({directory, "memory_in.hex"}, {directory, "memory_out.hex"}, int'(offset >> 5), collisions);
    if (collisions != 0) begin
      fail($sformatf("case %s moved by %h meets %0d sectors outside the window or of the loaded case", name,
                     offset, collisions));
      finish();
    end
    shift_register_pair(REG_SURFACE_BASE_LO, REG_SURFACE_BASE_HI, offset);
    shift_register_pair(REG_META_BASE_LO, REG_META_BASE_HI, offset);
    if (case_expect[4] == 32'd1)
      {case_expect[2], case_expect[1]} = {case_expect[2], case_expect[1]} + offset;
  endtask

  function automatic void derive_walk();
    walk_format = shadow[REG_FORMAT[6:2]][1:0];
    walk_surface = {shadow[REG_SURFACE_BASE_HI[6:2]], shadow[REG_SURFACE_BASE_LO[6:2]] & 32'hffff_ff00};
    walk_meta = {shadow[REG_META_BASE_HI[6:2]], shadow[REG_META_BASE_LO[6:2]] & 32'hffff_ffc0};
    walk_pitch = {32'd0, shadow[REG_SURFACE_PITCH[6:2]] & 32'hffff_ff00};
    walk_width = int'(shadow[REG_SURFACE_SIZE[6:2]][15:0]);
    walk_height = int'(shadow[REG_SURFACE_SIZE[6:2]][31:16]);
  endfunction

  // clear the sticky bits unless keep_status is set, then write the case's registers in order
  task automatic do_program_case();
    int position = 0;
    if (!keep_status)
      write_register(REG_STATUS, STICKY);
    while (position < 254 && case_registers[position] != 32'hffff_ffff) begin
      logic [11:0] address = case_registers[position][11:0];
      if (!(keep_status && address == REG_STATUS)) begin
        write_register(address, case_registers[position + 1]);
        shadow[address[6:2]] = case_registers[position + 1];
      end
      position += 2;
    end
    derive_walk();
  endtask

  task automatic do_start_walk();
    monitor.begin_walk(walk_format, walk_surface, walk_pitch, walk_width, walk_height, walk_meta);
    last_progress = '0;
    write_register(REG_CTRL, 32'd1);
  endtask

  // poll STATUS until BUSY clears, with PROGRESS never above the surface's line count
  task automatic do_wait_walk(input longint limit, output logic [31:0] status);
    longint deadline = cycle + limit;
    logic [31:0] progress;
    forever begin
      repeat (60) @(posedge clk);
      read_register(REG_PROGRESS, progress);
      if ((progress_monotonic && progress < last_progress) || progress > 32'(monitor.lines.size()))
        fail($sformatf("PROGRESS reads %0d after %0d, surface has %0d lines", progress, last_progress,
                       monitor.lines.size()));
      last_progress = progress;
      read_register(REG_STATUS, status);
      if (!status[0])
        break;
      if (cycle > deadline) begin
        fail($sformatf("walk of %s still busy after %0d cycles", case_name, limit));
        finish();
      end
    end
    if (status[1] && !monitor.finished())
      fail($sformatf("BUSY cleared and DONE set before the walk of %s ended at the ports", case_name));

    // sticky bits stay set, so an enabled one must show on irq
    if ((status & shadow[REG_IRQ_ENABLE[6:2]] & STICKY) != 0) begin
      repeat (3) @(posedge pclk);
      if (!irq)
        fail($sformatf("irq low with STATUS %h and IRQ_ENABLE %h", status, shadow[REG_IRQ_ENABLE[6:2]]));
    end
  endtask

  task automatic do_drain();
    int waited = 0;
    while ((!backend.idle() || !memory_idle()) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000)
      fail("backend queue or memory ports did not drain");
    repeat (4) @(posedge clk);
  endtask

  task automatic report_walk(input string label);
    string lanes = "";
    for (int lane = 0; lane < 4; lane++)
      lanes = {lanes, $sformatf(" %0d", monitor.largest_in_flight[lane])};
    note($sformatf("walk %s: %0d lines, %0d tiles written, %0d tile errors, %0d cycles, most in flight per lane%s, longest round trip %0d",
                   label, monitor.lines.size(), monitor.tiles_written, monitor.tile_errors,
                   monitor.lane_responses.size() > 0 ? monitor.lane_responses[$] - monitor.anchor : 0,
                   lanes, monitor.largest_round_trip));
  endtask

  // STATUS, ERROR_ADDR, PROGRESS and the window against the case
  task automatic do_check_outcome(input logic [31:0] status);
    logic [31:0] data;
    logic [31:0] address_low;
    int mismatches;
    if (status != case_expect[0])
      fail($sformatf("%s: STATUS %h, expected %h", case_name, status, case_expect[0]));
    read_register(REG_ERROR_ADDR_LO, address_low);
    read_register(REG_ERROR_ADDR_HI, data);
    if (case_expect[4] == 32'd1 && (address_low != case_expect[1] || data != case_expect[2]))
      fail($sformatf("%s: ERROR_ADDR %h%h, expected %h%h", case_name, data, address_low, case_expect[2], case_expect[1]));
    read_register(REG_PROGRESS, data);
    if (data != case_expect[3])
      fail($sformatf("%s: PROGRESS %0d, expected %0d", case_name, data, case_expect[3]));
    do_drain();
    monitor.end_walk(status[1], 1'b1);
    report_walk(case_name);
    mismatches = window.compare(case_name);
    if (mismatches != 0)
      fail($sformatf("%s: %0d sectors of the window differ from memory_out.hex", case_name, mismatches));
    if (monitor.ignored_tiles != 0)
      note($sformatf("%s: %0d tiles left out of the comparison after unordered backend writes", case_name,
                     monitor.ignored_tiles));
  endtask

  task automatic do_run_case(input string name, input longint limit = 40000);
    logic [31:0] status;
    do_load_case(name);
    do_program_case();
    do_start_walk();
    do_wait_walk(limit, status);
    do_check_outcome(status);
  endtask

  // the heavier steps run in one place, to keep the compiled sequence small
  typedef enum int {
    STEP_LOAD,
    STEP_PROGRAM,
    STEP_START,
    STEP_WAIT,
    STEP_CHECK,
    STEP_RUN,
    STEP_RESET_VALUES,
    STEP_KEPT,
    STEP_ABORTED,
    STEP_DRAIN
  } step_t;

  event step_request;
  event step_complete;
  step_t step_kind = STEP_LOAD;
  string step_text = "";
  longint step_limit = 0;
  logic [31:0] step_status = '0;
  bit step_flag = 1'b0;

  initial begin
    forever begin
      @(step_request);
      case (step_kind)
        STEP_LOAD: do_load_case(step_text);
        STEP_PROGRAM: do_program_case();
        STEP_START: do_start_walk();
        STEP_WAIT: do_wait_walk(step_limit, step_status);
        STEP_CHECK: do_check_outcome(step_status);
        STEP_RUN: do_run_case(step_text, step_limit);
        STEP_RESET_VALUES: do_expect_reset_values(step_text, step_flag);
        STEP_KEPT: do_expect_kept(step_text);
        STEP_ABORTED: do_expect_aborted(step_text);
        STEP_DRAIN: do_drain();
        default: fail("unknown step");
      endcase
      ->step_complete;
    end
  end

  task automatic run_step(input step_t kind);
    step_kind = kind;
    ->step_request;
    @(step_complete);
  endtask

  task automatic load_case(input string name);
    step_text = name;
    run_step(STEP_LOAD);
  endtask

  task automatic program_case();
    run_step(STEP_PROGRAM);
  endtask

  task automatic start_walk();
    run_step(STEP_START);
  endtask

  task automatic wait_walk(input longint limit, output logic [31:0] status);
    step_limit = limit;
    run_step(STEP_WAIT);
    status = step_status;
  endtask

  task automatic check_outcome(input logic [31:0] status);
    step_status = status;
    run_step(STEP_CHECK);
  endtask

  task automatic run_case(input string name, input longint limit = 40000);
    step_text = name;
    step_limit = limit;
    run_step(STEP_RUN);
  endtask

  task automatic expect_reset_values(input string label, input bit walk_may_run = 1'b0);
    step_text = label;
    step_flag = walk_may_run;
    run_step(STEP_RESET_VALUES);
  endtask

  task automatic expect_kept(input string label);
    step_text = label;
    run_step(STEP_KEPT);
  endtask

  task automatic expect_aborted(input string label);
    step_text = label;
    run_step(STEP_ABORTED);
  endtask

  task automatic drain();
    run_step(STEP_DRAIN);
  endtask

  // backend writes to tiles that no walk touches, which must never raise cb_stall
  function automatic longint unsigned idle_tile_address();
    for (int attempt = 0; attempt < 64; attempt++) begin
      int index;
      if (monitor.tiles.size() == 0)
        break;
      index = random_below(monitor.tiles.size());
      if (monitor.tiles[index].code == 4'h0)
        return monitor.tiles[index].address + 64'(random_below(int'(monitor.tile_bytes / 32))) * 32;
    end
    // otherwise a sector that is neither a tile nor a metadata line of the walk
    for (longint unsigned offset = 64'h1f_ffe0; offset > 0; offset -= 64'h1_0000) begin
      longint unsigned address = window.base + offset;
      bit metadata = address >= walk_meta && address < walk_meta + 64 * 64'(monitor.lines.size());
      if (!metadata && monitor.tile_at(address) < 0)
        return address;
    end
    return window.base;
  endfunction

  task automatic random_backend(input int count, input int spacing);
    for (int i = 0; i < count; i++)
      backend.send(idle_tile_address(), cycle + 2 + i * spacing + random_below(spacing));
  endtask

  // resets

  task automatic pulse_rst_n(input int edges);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
  endtask

  task automatic do_expect_aborted(input string label);
    logic [31:0] status;
    int polls = 0;
    do begin
      repeat (40) @(posedge clk);
      read_register(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status != ABORTED)
      fail($sformatf("%s: STATUS %h after the reset, expected %h", label, status, ABORTED));
    do_expect_kept(label);
    repeat (200) @(posedge clk);
    if (monitor.walk_active)
      fail($sformatf("%s: walk still active in the bench after the reset", label));
    write_register(REG_STATUS, STICKY);
    expect_register(REG_STATUS, 32'd0, label);
  endtask

  task automatic wait_responses(input int count, input longint limit);
    longint deadline = cycle + limit;
    while (monitor.lane_responses.size() < count && cycle < deadline)
      @(posedge clk);
    if (monitor.lane_responses.size() < count || monitor.finished())
      fail($sformatf("walk of %s did not reach %0d tile responses in time for a mid-walk reset", case_name, count));
  endtask

  // tests

  task automatic test_basic();
    string name = case_override != "" ? case_override : "basic_rgba8";
    int read = 2 + random_below(40);
    int write = 2 + random_below(40);
    int ready = 50 + random_below(50);
    void'($value$plusargs("read_latency=%d", read));
    void'($value$plusargs("write_latency=%d", write));
    void'($value$plusargs("ready_percent=%d", ready));
    set_timing(read, write, random_below(24), ready, 1'b1);
    read_latency[0] = 2 + random_below(20);
    backend_ready = 40 + random_below(60);
    load_case(name);
    program_case();
    write_register(REG_IRQ_ENABLE, STICKY);
    shadow[REG_IRQ_ENABLE[6:2]] = STICKY;
    start_walk();
    random_backend(40, 50);
    begin
      logic [31:0] status;
      wait_walk(40000, status);
      check_outcome(status);
    end
    sweep_released();
  endtask

  // once a walk has ended, a backend write to each tile that it walked must leave cb_stall low
  task automatic sweep_released();
    longint at = cycle + 4;
    int count = 0;
    backend_ready = 100;
    foreach (monitor.tiles[i]) begin
      if (monitor.tiles[i].first < 0)
        continue;
      backend.send(monitor.tiles[i].address + 64'(random_below(int'(monitor.tile_bytes / 32))) * 32, at);
      at += 2;
      count++;
    end
    while (cycle < at + 16)
      @(posedge clk);
    drain();
    note($sformatf("%s: backend writes to the %0d released tiles of the walk", case_name, count));
  endtask

  task automatic test_formats();
    set_timing(12, 16, 8, 80, 1'b1);
    run_case("rgba16f");
    sweep_released();
    set_timing(6, 30, 20, 70, 1'b1);
    run_case("r32");
    sweep_released();
    set_timing(20, 10, 10, 90, 1'b1);
    run_case("junk_rgba8");
    sweep_released();

    // 5 and 6 sectors at every tile index, with tiles queued behind each lane's read address
    set_timing(14, 10, 10, 40, 1'b1);
    run_case("deep_rgba16f");
    sweep_released();
  endtask

  task automatic test_cleared();
    set_timing(10, 100, 0, 100, 1'b0);
    run_case("cleared_rgba8");
    if (monitor.tiles_written != monitor.cleared_count + monitor.compressed_count)
      fail($sformatf("cleared_rgba8: %0d tiles written, %0d have work", monitor.tiles_written,
                     monitor.cleared_count + monitor.compressed_count));
  endtask

  // a surface or metadata outside the window gets DECERR on every access
  task automatic decode_error_walk(input bit move_metadata);
    logic [31:0] status;
    logic [31:0] expected;
    logic [31:0] low;
    logic [31:0] high;
    longint unsigned address;
    string label = move_metadata ? "metadata outside the window" : "surface outside the window";
    load_case("basic_rgba8");
    window.clear_errors();
    window.expect_current();
    program_case();
    if (move_metadata) begin
      write_register(REG_META_BASE_HI, 32'h0000_00a6);
      shadow[REG_META_BASE_HI[6:2]] = 32'h0000_00a6;
    end else begin
      write_register(REG_SURFACE_BASE_HI, shadow[REG_SURFACE_BASE_HI[6:2]] - 1);
      shadow[REG_SURFACE_BASE_HI[6:2]] = shadow[REG_SURFACE_BASE_HI[6:2]] - 1;
    end
    derive_walk();
    start_walk();
    wait_walk(40000, status);
    expected = DONE;
    if (move_metadata) begin
      expected |= META_READ_ERROR;
    end else begin
      if (monitor.compressed_count > 0)
        expected |= TILE_READ_ERROR;
      if (monitor.cleared_count > 0)
        expected |= TILE_WRITE_ERROR;
      if (monitor.reserved_count > 0)
        expected |= CODE_ERROR;
    end
    if (status != expected)
      fail($sformatf("%s: STATUS %h, expected %h", label, status, expected));
    read_register(REG_ERROR_ADDR_LO, low);
    read_register(REG_ERROR_ADDR_HI, high);
    address = {high, low};
    if (move_metadata) begin
      if (address != walk_meta)
        fail($sformatf("%s: ERROR_ADDR %h, expected the first line %h", label, address, walk_meta));
    end else begin
      int index = monitor.tile_at(address);
      if (index < 0 || monitor.tiles[index].address != address || monitor.tiles[index].code == 4'h0)
        fail($sformatf("%s: ERROR_ADDR %h is no failing tile", label, address));
    end
    expect_register(REG_PROGRESS, 32'(monitor.lines.size()), label);
    drain();
    monitor.end_walk(status[1], 1'b1);
    report_walk(label);
    if (window.compare(label) != 0)
      fail($sformatf("%s: the window changed", label));
  endtask

  task automatic test_errors();
    set_timing(10, 14, 12, 80, 1'b1);
    run_case("errors");
    run_case("error_single_read");
    run_case("error_single_write");

    // a second error walk without clearing STATUS keeps the first ERROR_ADDR
    begin
      logic [31:0] first_error [2];
      logic [31:0] first_status;
      logic [31:0] status;
      first_error = '{case_expect[1], case_expect[2]};
      first_status = case_expect[0];
      load_case("error_single_read");
      keep_status = 1'b1;
      program_case();
      keep_status = 1'b0;
      start_walk();
      wait_walk(40000, status);
      if (status != (first_status | case_expect[0]))
        fail($sformatf("STATUS %h after two error walks, expected %h", status, first_status | case_expect[0]));
      expect_register(REG_ERROR_ADDR_LO, first_error[0], "second error walk without clearing STATUS");
      expect_register(REG_ERROR_ADDR_HI, first_error[1], "second error walk without clearing STATUS");
      case_expect[0] = status;
      case_expect[4] = 32'd0;
      check_outcome(status);
    end

    decode_error_walk(1'b1);
    decode_error_walk(1'b0);

    // failing metadata reads, alone and in runs, between good lines, with the line stage keeping up and
    // then with lines waiting for it behind slow lane writes
    set_timing(8, 12, 6, 80, 1'b1);
    run_case("meta_errors_rgba8");
    set_timing(2, 40, 0, 100, 1'b0);
    run_case("meta_errors_rgba8");

    // failed tiles in both halves of every line, whose codes are put back while the metadata beats of
    // later lines arrive
    set_timing(2, 3, 6, 100, 1'b1);
    read_latency[0] = 12;
    run_case("restores_rgba8");
    set_timing(3, 2, 4, 60, 1'b1);
    run_case("restores_rgba8");

    // reserved codes at every tile index, then each RGBA8 line alone for its first code error
    set_timing(4, 4, 0, 100, 1'b0);
    run_case("codes_rgba8");
    run_case("codes_rgba16f");
    first_code_errors("codes_rgba8");
  endtask

  // line l of a codes case walked alone: its tile l is the first code error and sets ERROR_ADDR
  task automatic first_code_errors(input string name);
    logic [31:0] read_data [$];
    bit refusals [$];
    longint unsigned first_line;
    longint unsigned expected;
    int polls;
    load_case(name);
    program_case();
    first_line = walk_meta;
    write_register(REG_SURFACE_SIZE, 32'h0001_0080);
    shadow[REG_SURFACE_SIZE[6:2]] = 32'h0001_0080;
    for (int line = 0; line < 128; line++) begin
      longint unsigned meta = first_line + 64'(line) * 64;
      shadow[REG_META_BASE_LO[6:2]] = meta[31:0];
      derive_walk();
      expected = walk_surface + 64'(line) * monitor.tile_bytes;
      monitor.begin_walk(walk_format, walk_surface, walk_pitch, walk_width, walk_height, walk_meta);
      apb.chain('{1'b1, 1'b1, 1'b1}, '{REG_STATUS, REG_META_BASE_LO, REG_CTRL}, '{STICKY, meta[31:0], 32'd1},
                read_data, refusals);
      if (refusals.or() != 0)
        fail($sformatf("%s line %0d: a write to start the walk was refused", name, line));
      polls = 0;
      do begin
        repeat (40) @(posedge clk);
        apb.chain('{1'b0, 1'b0}, '{REG_STATUS, REG_ERROR_ADDR_LO}, '{32'd0, 32'd0}, read_data, refusals);
        polls++;
      end while (read_data[0][0] && polls < 50);
      if (read_data[0] != (DONE | CODE_ERROR) || read_data[1] != expected[31:0])
        fail($sformatf("%s line %0d alone: STATUS %h and ERROR_ADDR_LO %h, expected %h and %h", name, line,
                       read_data[0], read_data[1], DONE | CODE_ERROR, expected[31:0]));
      monitor.end_walk(1'b1, 1'b0);
    end
    expect_register(REG_ERROR_ADDR_HI, expected[63:32], "ERROR_ADDR_HI after the single lines");
  endtask

  // the engine's own cycles in the lifetime of a compressed RGBA8 tile of three sectors; allocation and
  // release are seen at the ports only through cb_stall, and the hazard run gives their offsets from AR and B
  localparam int ENGINE_CYCLES = 25;
  localparam int ALLOCATION_LEAD = 2;
  localparam int RELEASE_LAG = 2;
  // cycles from a slot's release to its next allocation at the earliest
  localparam int REUSE_GAP = 2;

  // least and most edges between the port events of the walk's compressed tiles, and the shortest lifetime
  function automatic void report_lifetimes(int read, int write);
    string labels [6] = '{"AR to first R beat", "first to last R beat", "last R beat to AW", "AW to first W beat",
                          "first to last W beat", "last W beat to B"};
    longint least [6] = '{-1, -1, -1, -1, -1, -1};
    longint most [6] = '{-1, -1, -1, -1, -1, -1};
    longint shortest = -1;
    int count = 0;

    foreach (monitor.tiles[i]) begin
      longint events [7];
      if (!monitor.tiles[i].compressed || monitor.tiles[i].written < 0)
        continue;
      events = '{monitor.tiles[i].first, monitor.tiles[i].read_first, monitor.tiles[i].read_last,
                 monitor.tiles[i].write_request, monitor.tiles[i].write_first, monitor.tiles[i].write_last,
                 monitor.tiles[i].written};
      for (int stage = 0; stage < 6; stage++) begin
        longint span = events[stage + 1] - events[stage];
        if (least[stage] < 0 || span < least[stage])
          least[stage] = span;
        if (span > most[stage])
          most[stage] = span;
      end
      if (shortest < 0 || events[6] - events[0] < shortest)
        shortest = events[6] - events[0];
      count++;
    end
    if (count == 0) begin
      fail("workload: no compressed tile was written");
      return;
    end

    note($sformatf("workload: edges between port events of the %0d compressed tiles (least, most)", count));
    foreach (labels[stage])
      note($sformatf("  %s: %0d to %0d", labels[stage], least[stage], most[stage]));
    shortest += ALLOCATION_LEAD + RELEASE_LAG;
    note($sformatf("workload: shortest compressed tile lifetime %0d cycles, %0d of them the engine's own",
                   shortest, shortest - read - write));

    // the latencies rest on ENGINE_CYCLES, so a change in the engine must fail here rather than skew the figure
    if (shortest != ENGINE_CYCLES + read + write)
      fail($sformatf("workload: the engine's own cycles are %0d, not the %0d from which the latencies were derived",
                     shortest - read - write, ENGINE_CYCLES));
  endfunction

  // shortest time from a slot's write response to the first access of its next compressed tile; tiles of
  // one lane are allocated in walk order, so the walk gives each slot's tiles in turn
  function automatic void report_reuse();
    longint response [int];
    longint shortest = -1;

    foreach (monitor.tiles[i]) begin
      int key;
      if (monitor.tiles[i].id < 0 || monitor.tiles[i].first < 0)
        continue;
      key = int'(monitor.tiles[i].address[10:9]) * 256 + monitor.tiles[i].id;
      if (monitor.tiles[i].compressed && response.exists(key) && response[key] >= 0
          && (shortest < 0 || monitor.tiles[i].first - response[key] < shortest))
        shortest = monitor.tiles[i].first - response[key];
      response[key] = monitor.tiles[i].written;
    end
    if (shortest < 0) begin
      fail("workload: no slot was seen in use twice");
      return;
    end

    note($sformatf("workload: shortest slot reuse %0d cycles from write response to the next read, %0d of them from release to allocation",
                   shortest, shortest - RELEASE_LAG - ALLOCATION_LEAD));
    if (shortest != RELEASE_LAG + REUSE_GAP + ALLOCATION_LEAD)
      fail($sformatf("workload: a slot is allocated again %0d cycles after its release, not the %0d from which the latencies were derived",
                     shortest - RELEASE_LAG - ALLOCATION_LEAD, REUSE_GAP));
  endfunction

  task automatic test_workload();
    // a slot serves one tile each 2 x TABLE_DEPTH cycles at the full rate, and the engine's own cycles and the
    // reuse gap leave the rest to the L2 slice, with the odd cycle given to the read
    int read = (2 * fce_pkg::TABLE_DEPTH - ENGINE_CYCLES - REUSE_GAP + 1) / 2;
    int write = 2 * fce_pkg::TABLE_DEPTH - ENGINE_CYCLES - REUSE_GAP - read;
    longint per_thousand;

    void'($value$plusargs("read_latency=%d", read));
    void'($value$plusargs("write_latency=%d", write));
    set_timing(read, write, 0, 100, 1'b0);
    run_case("workload_rgba8");
    report_lifetimes(read, write);
    report_reuse();

    if (monitor.lane_responses.size() < 3000) begin
      fail($sformatf("workload wrote %0d tiles, fewer than 3000", monitor.lane_responses.size()));
    end else begin
      per_thousand = (monitor.lane_responses[2999] - monitor.lane_responses[999]) / 2;
      $display("FIGURE rgba8_kilotile_cycles %0d", per_thousand);
      note($sformatf("workload: figure at read latency %0d and write latency %0d", read, write));
      if (per_thousand > 2000)
        fail($sformatf("workload takes %0d cycles per 1000 tiles, more than 2000", per_thousand));
    end
    high_windows();
  endtask

  // two cycles a tile and one tile's share more, per 1000 tiles
  localparam real RATE_BOUND = 2001.0;
  localparam int RATE_META_READ = 19;
  localparam int RATE_META_WRITE = 18;

  task automatic rate_walk(input string name, input int read, input int write);
    longint beats [$];
    int count;
    longint span;
    real per_thousand;

    set_timing(read, write, 0, 100, 1'b0);
    read_latency[0] = RATE_META_READ;
    write_latency[0] = RATE_META_WRITE;
    note($sformatf("metadata port: read latency %0d, write latency %0d", RATE_META_READ, RATE_META_WRITE));
    run_case(name);

    foreach (monitor.tiles[i])
      if (monitor.tiles[i].write_last >= 0)
        beats.push_back(monitor.tiles[i].write_last);
    count = monitor.tiles.size();
    if (beats.size() != count || count < 4) begin
      fail($sformatf("rate: %s wrote %0d of its %0d tiles, so no figure", name, beats.size(), count));
      return;
    end

    beats.sort();
    span = beats[3 * count / 4] - beats[count / 4];
    per_thousand = real'(span) * 1000.0 / real'(3 * count / 4 - count / 4);
    note($sformatf("rate: %s at read latency %0d and write latency %0d, %0d cycles for %0d tiles, %0.1f per 1000",
                   name, read, write, span, 3 * count / 4 - count / 4, per_thousand));
    if (per_thousand > RATE_BOUND)
      fail($sformatf("rate: %s at read latency %0d and write latency %0d takes %0.1f cycles per 1000 tiles, more than %0.1f",
                     name, read, write, per_thousand, RATE_BOUND));
  endtask

  task automatic test_rate();
    rate_walk("rate50_rgba8", 33, 2);
    rate_walk("rate50_rgba8", 17, 17);
    rate_walk("rate90_rgba8", 13, 13);
  endtask

  task automatic test_rate_pick();
    rate_walk("rate50b_rgba8", 18, 18);
  endtask

  // many lines in flight whose rewrites wait long for their responses, in the default window and then
  // in three windows high in the address space, walked one after the other: one with many upper bits
  // set, one with the metadata across a 64 KiB boundary at row 24, and one with the tiles across a
  // 4 GiB boundary in the middle of row 20
  task automatic high_windows();
    longint unsigned bases [3] = '{64'hffff_ffa5_0000_0000, 64'h5a5a_1234_8000_ea00, 64'hc3d2_e1f0_fff4_c000};
    set_timing(6, 6, 0, 100, 1'b0);
    write_latency[0] = 150;
    run_case("lines_rgba8");
    monitor.read_ahead = 1'b1;
    foreach (bases[i]) begin
      logic [31:0] status;
      load_case("lines_rgba8");
      relocate(bases[i]);
      program_case();
      start_walk();
      wait_walk(40000, status);
      check_outcome(status);
    end
    monitor.read_ahead = 1'b0;
  endtask

  // hazard run

  int sweep_hits [int];
  int sweep_misses [int];
  int sweep_hits_after [int];
  int sweep_misses_after [int];

  function automatic void gather_offsets();
    foreach (monitor.hits_at[offset])
      sweep_hits[offset] = (sweep_hits.exists(offset) ? sweep_hits[offset] : 0) + monitor.hits_at[offset];
    foreach (monitor.misses_at[offset])
      sweep_misses[offset] = (sweep_misses.exists(offset) ? sweep_misses[offset] : 0) + monitor.misses_at[offset];
    foreach (monitor.hits_after[offset])
      sweep_hits_after[offset] = (sweep_hits_after.exists(offset) ? sweep_hits_after[offset] : 0) +
                                 monitor.hits_after[offset];
    foreach (monitor.misses_after[offset])
      sweep_misses_after[offset] = (sweep_misses_after.exists(offset) ? sweep_misses_after[offset] : 0) +
                                   monitor.misses_after[offset];
  endfunction

  task automatic wait_anchor();
    longint deadline = cycle + 20000;
    while (monitor.anchor < 0 && cycle < deadline)
      @(posedge clk);
    if (monitor.anchor < 0) begin
      fail($sformatf("walk of %s issued no metadata read", case_name));
      finish();
    end
  endtask

  // +case may name several hazard cases, walked one after the other
  task automatic test_hazard();
    string names [$];
    split_list(case_override != "" ? case_override : "hazard_rgba8", names);
    foreach (names[i])
      hazard_walks(names[i]);
  endtask

  task automatic hazard_walks(input string name);
    localparam int EARLIEST = -10;
    localparam int LATEST = 3;
    localparam int AFTER_FIRST = -3;
    localparam int AFTER_LAST = 4;
    localparam int KINDS = (LATEST - EARLIEST + 1) + (AFTER_LAST - AFTER_FIRST + 1);
    longint learned_first [$];
    longint learned_release [$];
    int order [$];
    logic [31:0] status;
    int walk_count = 0;
    int boundary;
    int held_writes = 0;
    int transfers = 0;
    int drift;
    int kind = 0;

    sweep_hits.delete();
    sweep_misses.delete();
    sweep_hits_after.delete();
    sweep_misses_after.delete();
    monitor.largest_fall = 0;
    note($sformatf("hazard: case %s", name));
    set_timing(4, 4, 0, 100, 1'b0);
    backend_ready = 100;
    monitor.early_limit = 48;

    // learning walk: tile timing relative to the first metadata read
    run_case(name);
    foreach (monitor.tiles[i]) begin
      learned_first.push_back(monitor.tiles[i].first < 0 ? -1 : monitor.tiles[i].first - monitor.anchor);
      learned_release.push_back(monitor.tiles[i].released < 0 ? -1 : monitor.tiles[i].released - monitor.anchor);
      if (monitor.tiles[i].first >= 0)
        order.push_back(i);
    end
    order.sort() with (learned_first[item]);
    if (order.size() == 0) begin
      fail($sformatf("%s has no tile with work", name));
      return;
    end

    // isolated transfers swept around each tile's first access and write response
    for (int sweep = 0; sweep < 30; sweep++) begin
      longint next_free;
      bit covered = 1'b1;
      for (int offset = EARLIEST; offset <= LATEST; offset++)
        if ((sweep_hits.exists(-offset) ? sweep_hits[-offset] : 0) +
            (sweep_misses.exists(-offset) ? sweep_misses[-offset] : 0) < 2)
          covered = 1'b0;
      for (int offset = AFTER_FIRST; offset <= AFTER_LAST; offset++)
        if ((sweep_hits_after.exists(offset) ? sweep_hits_after[offset] : 0) +
            (sweep_misses_after.exists(offset) ? sweep_misses_after[offset] : 0) < 2)
          covered = 1'b0;
      if (covered)
        break;
      load_case(name);
      program_case();
      start_walk();
      wait_anchor();
      next_free = cycle + 2;
      foreach (order[j]) begin
        int index = order[j];
        int choice = kind % KINDS;
        longint at;
        longint unsigned address;
        if (choice <= LATEST - EARLIEST)
          at = monitor.anchor + learned_first[index] + EARLIEST + choice;
        else
          at = monitor.anchor + learned_release[index] + AFTER_FIRST + (choice - (LATEST - EARLIEST + 1));
        if (at < next_free)
          continue;
        address = monitor.tiles[index].address + 64'(random_below(int'(monitor.tile_bytes / 32))) * 32;
        backend.send(address, at);
        kind++;
        next_free = monitor.anchor + learned_release[index] + 16;
        if (next_free < at + 16)
          next_free = at + 16;
      end
      wait_walk(40000, status);
      check_outcome(status);
      gather_offsets();
      held_writes += monitor.sure_hits;
      transfers += monitor.transfers.size();
      walk_count++;
      drift = 0;
      foreach (monitor.tiles[i])
        if (monitor.tiles[i].first >= 0 && monitor.tiles[i].first - monitor.anchor != learned_first[i])
          drift++;
      if (drift != 0)
        note($sformatf("sweep walk %0d: %0d tiles met their first access at another time than in the learning walk",
                       sweep, drift));
    end

    // every tile hit near its first access at once, so that stalls overlap and held writes queue up
    load_case(name);
    program_case();
    start_walk();
    wait_anchor();
    foreach (order[j]) begin
      int index = order[j];
      longint at = monitor.anchor + learned_first[index] - 6 + (j % 9);
      if (at > cycle + 1)
        backend.send(monitor.tiles[index].address + 64'(random_below(int'(monitor.tile_bytes / 32))) * 32, at);
    end
    wait_walk(40000, status);
    check_outcome(status);
    held_writes += monitor.sure_hits;
    transfers += monitor.transfers.size();

    // a hit followed by misses, and misses alone to idle and released tiles
    load_case(name);
    program_case();
    start_walk();
    wait_anchor();
    begin
      longint next_free = cycle + 2;
      int step = 0;
      foreach (order[j]) begin
        int index = order[j];
        longint at = monitor.anchor + learned_first[index] + 2;
        if (at < next_free)
          continue;
        if (step % 2 == 0) begin
          backend.send(monitor.tiles[index].address, at);
          for (int k = 1; k <= 3; k++)
            backend.send(idle_tile_address(), at + k);
        end else begin
          backend.send(idle_tile_address(), at);
          foreach (order[k])
            if (k < j && monitor.anchor + learned_release[order[k]] + 20 < at) begin
              backend.send(monitor.tiles[order[k]].address + 32, at + 2);
              break;
            end
        end
        step++;
        next_free = monitor.anchor + learned_release[index] + 24;
      end
    end
    wait_walk(40000, status);
    check_outcome(status);

    held_writes += monitor.sure_hits;
    transfers += monitor.transfers.size();
    note($sformatf("hazard: %0d backend transfers, %0d of them to tiles certainly in flight, whose stall was checked",
                   transfers, held_writes));
    note($sformatf("hazard: %0d sweep walks; isolated transfers by first access minus transfer edge (hits/misses):",
                   walk_count));
    for (int offset = -LATEST; offset <= -EARLIEST; offset++)
      note($sformatf("  %3d: %0d/%0d", offset, sweep_hits.exists(offset) ? sweep_hits[offset] : 0,
                     sweep_misses.exists(offset) ? sweep_misses[offset] : 0));
    note("hazard: isolated transfers by transfer edge minus write response edge (hits/misses):");
    for (int offset = AFTER_FIRST; offset <= AFTER_LAST; offset++)
      note($sformatf("  %3d: %0d/%0d", offset, sweep_hits_after.exists(offset) ? sweep_hits_after[offset] : 0,
                     sweep_misses_after.exists(offset) ? sweep_misses_after[offset] : 0));
    note($sformatf("hazard: cb_stall fell at most %0d edges after the last held tile's write response",
                   monitor.largest_fall));
    for (int offset = -LATEST; offset <= -EARLIEST; offset++)
      if ((sweep_hits.exists(offset) ? sweep_hits[offset] : 0) +
          (sweep_misses.exists(offset) ? sweep_misses[offset] : 0) == 0)
        fail($sformatf("hazard sweep has no isolated transfer %0d edges before a first access", offset));
    for (int offset = AFTER_FIRST; offset <= AFTER_LAST; offset++)
      if ((sweep_hits_after.exists(offset) ? sweep_hits_after[offset] : 0) +
          (sweep_misses_after.exists(offset) ? sweep_misses_after[offset] : 0) == 0)
        fail($sformatf("hazard sweep has no isolated transfer %0d edges after a write response", offset));
    boundary = -LATEST - 1;
    while (boundary < -EARLIEST && sweep_hits.exists(boundary + 1) && !sweep_misses.exists(boundary + 1))
      boundary++;
    note($sformatf("hazard: every isolated transfer up to %0d edges before a first access hit, so tiles are allocated at least %0d edges before their first access",
                   boundary, boundary - 1));
  endtask

  // clk domain resets

  task automatic test_clk_reset();
    int hold [2] = '{2, 20};
    int release_edges [2];
    logic [255:0] data;
    longint unsigned idle_address;
    longint release_edge;

    set_timing(20, 20, 8, 80, 1'b1);

    // rst_n alone in mid-walk, after the first start and after the second
    for (int start = 1; start <= 2; start++) begin
      load_case("reset_rgba8");
      program_case();
      start_walk();
      wait_responses(8 * start, 100000);
      pulse_rst_n(start == 1 ? 2 : 6);
      expect_aborted($sformatf("reset in mid-walk after start %0d", start));
    end

    // rst_n about 5 ns after the START write completes, held for the shortest legal time and for longer
    foreach (hold[i]) begin
      load_case("reset_rgba8");
      program_case();
      start_walk();
      #5.0;
      rst_n = 1'b0;
      repeat (hold[i]) @(posedge clk);
      #(period_ns * 0.5);
      rst_n = 1'b1;
      expect_aborted($sformatf("reset 5 ns after START, held %0d cycles", hold[i]));
    end

    // START while rst_n is low, then a backend transfer and ready AXI inputs in the first cycle after release
    load_case("reset_rgba8");
    program_case();
    #(period_ns * 0.2);
    rst_n = 1'b0;
    ready_in_reset = 1'b1;
    write_register(REG_CTRL, 32'd1);
    repeat (40) @(posedge clk);
    #(period_ns * 0.2);
    idle_address = idle_tile_address();
    backend.send(idle_address, cycle + 1);
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    release_edge = cycle;
    repeat (4) @(posedge clk);
    ready_in_reset = 1'b0;
    if (monitor.transfers.size() == 0 || monitor.transfers[$].at != release_edge)
      fail($sformatf("backend address did not transfer at edge %0d, the first after rst_n rose", release_edge));
    expect_aborted("START while rst_n is low");
    drain();
    data = window.read_sector(idle_address);
    if (backend.commits == 0 || data[31:0] != idle_address[31:0])
      fail("backend write taken in the first cycle after rst_n rose was not committed");

    // scan_mode takes the reset from the pin, so cb_stall falls two edges sooner than through the synchronizers
    foreach (release_edges[mode]) begin
      load_case("reset_rgba8");
      program_case();
      start_walk();
      wait_responses(8, 100000);
      scan_mode = mode[0];
      timed_reset(release_edges[mode]);
      repeat (4) @(posedge clk);
      scan_mode = 1'b0;
      expect_aborted($sformatf("reset in mid-walk with scan_mode %0d", mode));
    end
    note($sformatf("cb_stall sampled low %0d edges after rst_n rose, %0d with scan_mode high",
                   release_edges[0], release_edges[1]));
    if (release_edges[1] != release_edges[0] - 2)
      fail($sformatf("cb_stall fell %0d edges after rst_n rose with scan_mode high and %0d without",
                     release_edges[1], release_edges[0]));

    // a normal walk afterwards, on a redrawn surface
    set_timing(10, 10, 4, 90, 1'b1);
    run_case("reset_rgba8");
  endtask

  // two-edge rst_n pulse; counts the edges from its rise to the first at which cb_stall is sampled low
  task automatic timed_reset(output int edges);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    @(posedge clk);
    #(period_ns * 0.25);
    if (!cb_stall)
      fail("cb_stall low after the first edge with rst_n low");
    @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    edges = 0;
    do begin
      @(posedge clk);
      #(period_ns * 0.25);
      edges++;
    end while (cb_stall && edges < 20);
    if (cb_stall)
      fail("cb_stall still high 20 edges after rst_n rose");
  endtask

  // pclk domain resets

  task automatic test_pclk_reset();
    logic [31:0] data;
    bit error;
    int polls;
    int walks_before;

    set_timing(30, 30, 8, 80, 1'b1);

    // presetn alone in mid-walk: registers reset, the walk runs on and reports DONE
    load_case("reset_rgba8");
    program_case();
    start_walk();
    wait_responses(8, 100000);
    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #3.0;
    presetn = 1'b1;
    reset_shadow();
    apb.wait_limit = 4;
    apb_access(1'b0, REG_STATUS, 32'd0, 4'd0, data, error, 1'b1);
    apb.wait_limit = 0;
    if (error || data != 32'd0)
      fail($sformatf("read of STATUS in the first pclk cycle after presetn rose: %h, pslverr %0d", data, error));
    expect_reset_values("after presetn in mid-walk", 1'b1);
    if (monitor.finished())
      fail("walk ended before the registers could be read after presetn");
    polls = 0;
    do begin
      repeat (60) @(posedge clk);
      read_register(REG_STATUS, data);
      if (data[0])
        fail($sformatf("BUSY set after presetn with no new start: STATUS %h", data));
      polls++;
    end while (!data[1] && polls < 2000);
    if (!monitor.finished())
      fail("DONE set before the walk ended at the ports");
    if ((data & ~(case_expect[0] | DONE)) != 0 || !data[1])
      fail($sformatf("STATUS %h after the walk cut by presetn, expected DONE and no more than %h", data, case_expect[0]));
    drain();
    monitor.end_walk(1'b1, 1'b1);
    report_walk("cut by presetn");
    if (window.compare("walk cut by presetn") != 0)
      fail("walk cut by presetn left the wrong memory");

    // a START in the window after presetn waits for the old walk, then walks the same surface again
    load_case("reset_rgba8");
    program_case();
    start_walk();
    wait_responses(8, 100000);
    @(posedge pclk);
    #4.0;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    reset_shadow();
    apb.wait_limit = 4;
    apb_access(1'b1, REG_IRQ_ENABLE, 32'h0000_0002, 4'hf, data, error, 1'b1);
    apb.wait_limit = 0;
    shadow[REG_IRQ_ENABLE[6:2]] = 32'h0000_0002;
    if (error)
      fail("write of IRQ_ENABLE in the first pclk cycle after presetn rose was refused");
    expect_register(REG_IRQ_ENABLE, 32'h0000_0002, "write in the first pclk cycle after presetn");
    program_case();
    if (monitor.finished())
      fail("old walk ended before the start after presetn could be written");
    walks_before = monitor.walks;
    monitor.follow_up = 1'b1;
    progress_monotonic = 1'b0;
    write_register(REG_CTRL, 32'd1);
    expect_register(REG_STATUS, BUSY, "start taken after presetn");
    wait_walk(40000, data);
    progress_monotonic = 1'b1;
    if (monitor.walks != walks_before + 1)
      fail("start taken after presetn did not walk after the old walk's end");
    if (!data[1])
      fail($sformatf("STATUS %h after the walks, DONE missing", data));
    if (!irq)
      fail("irq low with DONE set and enabled");
    drain();
    monitor.end_walk(1'b1, 1'b0);
    report_walk("second walk after presetn");
    if (window.compare("second walk after presetn") != 0)
      fail("second walk after presetn left the wrong memory");
  endtask

  // registers

  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] status;
    logic [11:0] unmapped [8] = '{12'h02c, 12'h038, 12'h03c, 12'h04c, 12'h050, 12'h080, 12'h400, 12'hffc};
    logic [31:0] empty_sizes [2] = '{32'h0005_0000, 32'h0000_0005};

    set_timing(60, 60, 0, 100, 1'b0);

    // reset values and decoding
    expect_reset_values("after reset");
    expect_register(12'h001, ID_VALUE, "address bits 1 and 0 ignored");
    expect_register(12'h003, ID_VALUE, "address bits 1 and 0 ignored");
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data, 1'b1);
      write_register(unmapped[i], 32'hffff_ffff, 1'b1);
    end

    // read-only registers refuse writes
    write_register(REG_ID, 32'h0, 1'b1);
    write_register(REG_ERROR_ADDR_LO, 32'hffff_ffff, 1'b1);
    write_register(REG_ERROR_ADDR_HI, 32'hffff_ffff, 1'b1);
    write_register(REG_PROGRESS, 32'hffff_ffff, 1'b1);
    expect_reset_values("after refused writes");

    // read-write registers, with their unused bits
    for (logic [11:0] address = REG_IRQ_ENABLE; address <= REG_CLEAR_HI; address += 4) begin
      if (writable(address) == 0)
        continue;
      write_register(address, 32'hffff_ffff);
      expect_register(address, writable(address), "all ones");
      write_register(address, 32'ha5a5_5a5a);
      expect_register(address, 32'ha5a5_5a5a & writable(address), "pattern");
      write_register(address, 32'h0);
      expect_register(address, 32'h0, "zero");
    end
    write_register(REG_CLEAR_LO + 12'h3, 32'h1234_5678);
    expect_register(REG_CLEAR_LO, 32'h1234_5678, "address bits 1 and 0 ignored on write");

    // byte strobes
    for (int lane = 0; lane < 4; lane++) begin
      write_register(REG_CLEAR_HI, 32'h0);
      write_register(REG_CLEAR_HI, 32'hffff_ffff, 1'b0, 4'(1 << lane));
      expect_register(REG_CLEAR_HI, 32'hff << (8 * lane), "single byte strobe");
    end
    write_register(REG_CLEAR_HI, 32'h0);
    write_register(REG_CLEAR_HI, 32'h0102_0304, 1'b0, 4'b0101);
    expect_register(REG_CLEAR_HI, 32'h0002_0004, "strobe 0101");
    write_register(REG_CLEAR_HI, 32'hffff_ffff, 1'b0, 4'b0000);
    expect_register(REG_CLEAR_HI, 32'h0002_0004, "strobe 0000");
    write_register(REG_CLEAR_HI, 32'h0);
    write_register(REG_CLEAR_LO, 32'h0);

    // back-to-back accesses with psel held high between them, refused ones among them
    begin
      bit writes [$] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0};
      logic [11:0] addresses [$] = '{REG_CLEAR_LO, REG_CLEAR_LO, 12'h02c, REG_CLEAR_LO, 12'h050, REG_CLEAR_HI, REG_ID,
                                     REG_ID, REG_CLEAR_HI, REG_IRQ_ENABLE, REG_IRQ_ENABLE, 12'h080, REG_CLEAR_LO,
                                     REG_CLEAR_LO};
      logic [31:0] values [$] = '{32'h1357_9bdf, 0, 32'hffff_ffff, 0, 0, 32'h2468_ace0, 0, 32'h0, 0, 32'h0000_00ff,
                                  0, 0, 32'h0, 0};
      bit refused [$] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
      logic [31:0] expected [$] = '{0, 32'h1357_9bdf, 0, 32'h1357_9bdf, 0, 0, ID_VALUE, 0, 32'h2468_ace0, 0,
                                    32'h0000_00fe, 0, 0, 0};
      logic [31:0] read_data [$];
      bit refusals [$];
      apb.chain(writes, addresses, values, read_data, refusals);
      foreach (addresses[i]) begin
        if (refusals[i] != refused[i])
          fail($sformatf("back-to-back access %0d to %h: pslverr %0d, expected %0d", i, addresses[i], refusals[i],
                         refused[i]));
        if (!writes[i] && read_data[i] != expected[i])
          fail($sformatf("back-to-back read %0d of %h returned %h, expected %h", i, addresses[i], read_data[i],
                         expected[i]));
      end
      write_register(REG_CLEAR_HI, 32'h0);
      write_register(REG_IRQ_ENABLE, 32'h0);
      expect_reset_values("after back-to-back accesses");
    end

    // CTRL: reads 0, START needs its byte and a valid FORMAT
    write_register(REG_CTRL, 32'd0);
    write_register(REG_CTRL, 32'd1, 1'b0, 4'b1110);
    expect_register(REG_CTRL, 32'd0, "CTRL");
    write_register(REG_FORMAT, 32'd3);
    write_register(REG_CTRL, 32'd1, 1'b1);
    repeat (40) @(posedge clk);
    expect_register(REG_STATUS, 32'd0, "START refused");
    write_register(REG_FORMAT, 32'd0);

    // a walk with errors sets the sticky bits, and W1C clears them one at a time
    set_timing(6, 6, 0, 100, 1'b0);
    run_case("errors");
    read_register(REG_STATUS, status);
    if (status[7:1] == 0)
      fail("errors case set no STATUS bit");
    write_register(REG_STATUS, 32'hff, 1'b0, 4'b0000);
    expect_register(REG_STATUS, status, "W1C with no strobe");
    write_register(REG_STATUS, 32'h1);
    expect_register(REG_STATUS, status, "write of 1 to BUSY");
    for (int bit_number = 1; bit_number < 8; bit_number++) begin
      write_register(REG_IRQ_ENABLE, 32'h0);
      repeat (3) @(posedge pclk);
      if (irq)
        fail("irq high with IRQ_ENABLE clear");
      write_register(REG_IRQ_ENABLE, 32'(1) << bit_number);
      repeat (3) @(posedge pclk);
      if (irq != status[bit_number])
        fail($sformatf("irq %0d with STATUS %h and IRQ_ENABLE bit %0d", irq, status, bit_number));
      write_register(REG_STATUS, 32'(1) << bit_number);
      status[bit_number] = 1'b0;
      expect_register(REG_STATUS, status, $sformatf("W1C of bit %0d", bit_number));
      repeat (3) @(posedge pclk);
      if (irq)
        fail($sformatf("irq high after STATUS bit %0d was cleared", bit_number));
    end
    write_register(REG_IRQ_ENABLE, 32'hff);
    expect_register(REG_IRQ_ENABLE, 32'hfe, "IRQ_ENABLE bit 0");

    // ABORTED from a START taken while rst_n is low
    #(period_ns * 0.3);
    rst_n = 1'b0;
    write_register(REG_CTRL, 32'd1);
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    polls_for_status(ABORTED, "START while rst_n is low");
    repeat (3) @(posedge pclk);
    if (!irq)
      fail("irq low with ABORTED set and enabled");
    write_register(REG_STATUS, ABORTED);
    expect_register(REG_STATUS, 32'd0, "W1C of ABORTED");
    write_register(REG_IRQ_ENABLE, 32'h0);

    // rst_n with no walk has no effect at the register port
    write_register(REG_CLEAR_LO, 32'hcafe_f00d);
    shadow[REG_CLEAR_LO[6:2]] = 32'hcafe_f00d;
    pulse_rst_n(3);
    repeat (100) @(posedge clk);
    expect_register(REG_STATUS, 32'd0, "rst_n with no walk");
    expect_register(REG_CLEAR_LO, 32'hcafe_f00d, "rst_n with no walk");

    // while BUSY: configuration and START refused, IRQ_ENABLE and W1C taken, reads served
    set_timing(60, 60, 0, 100, 1'b0);
    load_case("basic_rgba8");
    program_case();
    write_register(REG_IRQ_ENABLE, DONE);
    shadow[REG_IRQ_ENABLE[6:2]] = DONE;
    start_walk();
    for (logic [11:0] address = REG_SURFACE_BASE_LO; address <= REG_CLEAR_HI; address += 4) begin
      if (!is_config(address))
        continue;
      write_register(address, ~shadow[address[6:2]], 1'b1);
      expect_register(address, shadow[address[6:2]] & writable(address), "config write while BUSY");
    end
    write_register(REG_CTRL, 32'd1, 1'b1);
    write_register(REG_STATUS, STICKY);
    write_register(REG_IRQ_ENABLE, DONE | 32'h1);
    expect_register(REG_IRQ_ENABLE, DONE, "IRQ_ENABLE while BUSY");
    read_register(REG_STATUS, data);
    if (!data[0] && !monitor.finished())
      fail($sformatf("STATUS %h during the walk, BUSY missing", data));
    if (irq && !data[1])
      fail("irq high while BUSY with only BUSY and DONE enabled");
    expect_register(REG_ID, ID_VALUE, "ID while BUSY");
    wait_walk(40000, status);
    check_outcome(status);
    repeat (3) @(posedge pclk);
    if (!irq)
      fail("irq low after DONE with DONE enabled");
    write_register(REG_STATUS, DONE);
    repeat (3) @(posedge pclk);
    if (irq)
      fail("irq high after DONE was cleared");

    // presetn with no walk
    write_register(REG_SURFACE_SIZE, 32'h0003_0004);
    @(posedge pclk);
    #1.0;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    reset_shadow();
    repeat (3) @(posedge pclk);
    expect_reset_values("presetn with no walk");

    // a walk with a width or a height of zero ends with DONE and no traffic
    foreach (empty_sizes[i]) begin
      write_register(REG_STATUS, STICKY);
      write_register(REG_SURFACE_SIZE, empty_sizes[i]);
      shadow[REG_SURFACE_SIZE[6:2]] = empty_sizes[i];
      derive_walk();
      start_walk();
      wait_walk(20000, status);
      if (status != DONE)
        fail($sformatf("walk of size %h: STATUS %h", empty_sizes[i], status));
      monitor.end_walk(1'b1, 1'b0);
    end
  endtask

  task automatic polls_for_status(input logic [31:0] value, input string label);
    logic [31:0] status;
    int polls = 0;
    do begin
      repeat (40) @(posedge clk);
      read_register(REG_STATUS, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status != value)
      fail($sformatf("%s: STATUS %h, expected %h", label, status, value));
  endtask

  // errors against a running walk

  // the interface gives no time from an error response at the ports to its STATUS bit; the flag crosses
  // into pclk through two flip-flops, so 100 edges (ten pclk cycles) is ample
  localparam longint STATUS_LAG = 100;

  // lane read errors and reserved codes of the walk, in walk order, with their STATUS bits
  int error_tiles [$];
  logic [31:0] error_bits [$];
  bit reported [string];

  function automatic void fail_once(input string key, input string message);
    if (reported.exists(key))
      return;
    reported[key] = 1'b1;
    fail(message);
  endfunction

  task automatic find_errors();
    error_tiles.delete();
    error_bits.delete();
    foreach (monitor.tiles[i]) begin
      bit failing = 1'b0;
      for (int sector = 0; sector < monitor.tiles[i].sectors; sector++)
        if (window.fails_read(monitor.tiles[i].address + 64'(sector) * 32))
          failing = 1'b1;
      if (monitor.tiles[i].compressed && failing) begin
        error_tiles.push_back(i);
        error_bits.push_back(TILE_READ_ERROR);
      end else if (!monitor.tiles[i].work && monitor.tiles[i].code != 4'h0) begin
        error_tiles.push_back(i);
        error_bits.push_back(CODE_ERROR);
      end
    end
    if (error_tiles.size() < 2 || error_bits[0] != TILE_READ_ERROR ||
        monitor.tiles[error_tiles[0]].address != {case_expect[2], case_expect[1]}) begin
      fail($sformatf("%s needs a lane read error first, at ERROR_ADDR, and later errors", case_name));
      finish();
    end
  endtask

  // an error has arisen once its read response or its metadata line has come back at the ports
  function automatic bit error_seen(int number);
    int index = error_tiles[number];
    if (error_bits[number] == TILE_READ_ERROR)
      return monitor.tiles[index].released >= 0;
    return monitor.lines[monitor.tiles[index].line].read_done;
  endfunction

  // poll STATUS until the walk's first error shows; the next error must still be on its way
  task automatic wait_first_error();
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    int polls = 0;
    do begin
      repeat (40) @(posedge clk);
      read_register(REG_STATUS, status);
      polls++;
      if (status != BUSY && status != (BUSY | TILE_READ_ERROR)) begin
        fail($sformatf("STATUS %h while waiting for the first error, expected %h or %h", status, BUSY,
                       BUSY | TILE_READ_ERROR));
        finish();
      end
    end while (status == BUSY && polls < 500);
    if (status == BUSY) begin
      fail("first read error of the walk never showed in STATUS");
      finish();
    end
    note($sformatf("STATUS %h at clk edge %0d", status, cycle));
    read_register(REG_ERROR_ADDR_LO, low);
    read_register(REG_ERROR_ADDR_HI, high);
    if ({high, low} != monitor.tiles[error_tiles[0]].address)
      fail($sformatf("ERROR_ADDR %h after the first error, expected %h", {high, low},
                     monitor.tiles[error_tiles[0]].address));
    if (error_seen(1)) begin
      fail($sformatf("%s: the second error (tile %h) came back before software acted on the first", case_name,
                     monitor.tiles[error_tiles[1]].address));
      finish();
    end
  endtask

  // STATUS, ERROR_ADDR and STATUS again: the address must agree with the bits read on either side
  task automatic poll_errors(output logic [31:0] status, output longint unsigned address, output logic [31:0] later);
    logic [31:0] low;
    logic [31:0] high;
    read_register(REG_STATUS, status);
    read_register(REG_ERROR_ADDR_LO, low);
    read_register(REG_ERROR_ADDR_HI, high);
    read_register(REG_STATUS, later);
    address = {high, low};
  endtask

  // W1C of every error bit while the walk runs: later errors set their bits again, and ERROR_ADDR
  // takes the error whose bit is set first after the clear
  task automatic test_clear_walk();
    localparam logic [31:0] ERRORS = 32'hf8;
    logic [31:0] status;
    logic [31:0] later;
    logic [31:0] expected = DONE;
    logic [31:0] seen = '0;
    logic [31:0] first_bits = '0;
    longint unsigned address;
    longint unsigned first;
    longint unsigned loaded = 0;
    longint unsigned candidates [$];
    longint start;
    int polls = 0;

    set_timing(30, 30, 0, 100, 1'b0);
    load_case("walk_errors_rgba8");
    program_case();
    start_walk();
    find_errors();
    first = monitor.tiles[error_tiles[0]].address;
    for (int i = 1; i < error_tiles.size(); i++)
      expected |= error_bits[i];
    wait_first_error();

    write_register(REG_STATUS, STICKY);
    note($sformatf("STICKY written to STATUS at clk edge %0d", cycle));
    if (monitor.finished() || error_seen(1)) begin
      fail("walk ended or its second error came back before STATUS was cleared");
      finish();
    end

    do begin
      if (polls > 0)
        repeat (40) @(posedge clk);
      start = cycle;
      poll_errors(status, address, later);
      polls++;

      if ((status & ~(BUSY | expected)) != 0)
        fail_once("bits", $sformatf("STATUS %h after the clear, expected no bits beyond %h", status, BUSY | expected));
      if (status[0] == status[1])
        fail_once("busy", $sformatf("STATUS %h after the clear: BUSY and DONE must not be equal", status));
      if (status[1] && !monitor.finished())
        fail_once("done", $sformatf("DONE set before the walk ended at the ports: STATUS %h", status));
      if ((seen & ~status) != 0 || ((seen | status) & ~later & STICKY) != 0)
        fail_once("sticky", $sformatf("STATUS bits fell without a write: %h, then %h and %h", seen, status, later));
      seen |= (status | later) & STICKY;

      // a bit only after an error of its kind, and a read error's bit soon after it
      for (int i = 1; i < error_tiles.size(); i++) begin
        longint released = monitor.tiles[error_tiles[i]].released;
        if ((status & error_bits[i]) != 0 && !error_seen(i)) begin
          bit other = 1'b0;
          for (int j = 1; j < error_tiles.size(); j++)
            if (error_bits[j] == error_bits[i] && error_seen(j))
              other = 1'b1;
          if (!other)
            fail_once($sformatf("early%0d", i), $sformatf("STATUS %h after the clear, bit %h set before any error of its kind",
                                                          status, error_bits[i]));
        end
        if (error_bits[i] == TILE_READ_ERROR && released >= 0 && start > released + STATUS_LAG &&
            (status & TILE_READ_ERROR) == 0)
          fail_once($sformatf("late%0d", i), $sformatf("STATUS %h: TILE_READ_ERROR still clear %0d edges after the read error of tile %h at edge %0d",
                                                       status, start - released, monitor.tiles[error_tiles[i]].address,
                                                       released));
      end

      // the first poll with an error bit names the errors that may have come first; a code error is
      // found inside the order partition, so the ports give no time for it
      if (first_bits == 0 && (status & ERRORS) != 0) begin
        first_bits = status & ERRORS;
        for (int i = 1; i < error_tiles.size(); i++)
          if ((first_bits & error_bits[i]) != 0 && error_seen(i))
            candidates.push_back(monitor.tiles[error_tiles[i]].address);
        note($sformatf("STATUS %h, the first error bits after the clear, at clk edge %0d", status, cycle));
      end

      // ERROR_ADDR keeps the cleared error until a bit is set, then one of those errors, and holds it
      if ((later & ERRORS) == 0 && address != first)
        fail_once("kept", $sformatf("ERROR_ADDR %h with STATUS %h, expected %h until a later error", address, later,
                                    first));
      if ((status & ERRORS) != 0) begin
        if (loaded == 0) begin
          loaded = address;
          if (!(address inside {candidates}))
            fail_once("address", $sformatf("ERROR_ADDR %h with STATUS %h, expected the first error after the clear (%s)",
                                           address, status, address_list(candidates)));
        end else if (address != loaded) begin
          fail_once("moved", $sformatf("ERROR_ADDR %h with STATUS %h, was %h", address, status, loaded));
        end
      end
    end while (status[0] && polls < 1000);

    case_expect[0] = expected;
    case_expect[4] = 32'd1;
    if (candidates.size() > 0)
      {case_expect[2], case_expect[1]} = loaded inside {candidates} ? loaded : candidates[0];
    else
      fail("no error bit set after the clear");
    check_outcome(status);
  endtask

  function automatic string address_list(longint unsigned addresses [$]);
    string text = "";
    foreach (addresses[i])
      text = {text, i > 0 ? " or " : "", $sformatf("%h", addresses[i])};
    return text;
  endfunction

  // presetn while the walk runs, after its first error: every register reads its reset value until the
  // walk's end, which sets DONE and the walk's error bits together
  task automatic test_preset_walk();
    logic [31:0] status;
    logic [31:0] later;
    longint unsigned address;
    int polls = 0;

    set_timing(30, 30, 0, 100, 1'b0);
    load_case("walk_errors_rgba8");
    program_case();
    start_walk();
    find_errors();
    wait_first_error();

    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #3.0;
    presetn = 1'b1;
    note($sformatf("presetn high again at clk edge %0d", cycle));
    reset_shadow();
    repeat (3) @(posedge pclk);
    expect_reset_values("after presetn with an error reported", 1'b1);
    if (monitor.finished()) begin
      fail("walk ended before the registers could be read after presetn");
      finish();
    end

    do begin
      repeat (40) @(posedge clk);
      poll_errors(status, address, later);
      polls++;
      if (status != 32'd0 && status != case_expect[0])
        fail_once("bits", $sformatf("STATUS %h after presetn, expected 0 until the walk's end, then %h", status,
                                    case_expect[0]));
      if (status != 32'd0 && !monitor.finished())
        fail_once("done", $sformatf("STATUS %h before the walk ended at the ports", status));
      if (later == 32'd0 && address != 0)
        fail_once("address", $sformatf("ERROR_ADDR %h after presetn with STATUS 0, expected 0", address));
      if (status == case_expect[0]) begin
        bit known = 1'b0;
        foreach (error_tiles[i])
          if (monitor.tiles[error_tiles[i]].address == address)
            known = 1'b1;
        if (!known)
          fail_once("known", $sformatf("ERROR_ADDR %h at the walk's end is no error of the walk", address));
      end
    end while (!status[1] && polls < 1000);

    if (status != case_expect[0])
      fail($sformatf("STATUS %h at the end of the walk after presetn, expected %h", status, case_expect[0]));
    expect_register(REG_PROGRESS, case_expect[3], "walk's end after presetn");
    drain();
    monitor.end_walk(1'b1, 1'b1);
    report_walk("after presetn");
    if (window.compare("walk after presetn") != 0)
      fail("walk after presetn left the wrong memory");
  endtask

  // presetn and then rst_n in one walk, and a second walk after them: the cut walk may report anything,
  // while the second walk's error must show, load ERROR_ADDR, raise irq and clear as usual
  task automatic test_preset_clk_walk();
    localparam logic [31:0] ENABLED = 32'hf8;
    logic [31:0] status;
    logic [31:0] later;
    logic [31:0] own;
    logic [31:0] final_status;
    longint unsigned address;
    longint unsigned expected_address;
    longint deadline;
    longint released;
    longint start;
    longint seen_at = -1;
    int index;
    int polls = 0;
    bit cleared = 1'b0;
    bit seen_busy = 1'b0;

    reported.delete();
    set_timing(30, 30, 0, 100, 1'b0);
    load_case("walk_errors_rgba8");
    program_case();
    start_walk();
    find_errors();
    wait_first_error();

    // presetn
    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #3.0;
    presetn = 1'b1;
    reset_shadow();
    note($sformatf("presetn high again at clk edge %0d", cycle));

    // rst_n once the next error response has come back and has had time to reach STATUS
    deadline = cycle + 40000;
    while (!error_seen(1) && !monitor.finished() && cycle < deadline)
      @(posedge clk);
    if (!error_seen(1)) begin
      fail($sformatf("walk of %s ended or stalled before its error at %h came back", case_name,
                     monitor.tiles[error_tiles[1]].address));
      finish();
    end
    released = monitor.tiles[error_tiles[1]].released;
    while (cycle < released + STATUS_LAG)
      @(posedge clk);
    poll_errors(status, address, later);
    note($sformatf("after presetn: STATUS %h, ERROR_ADDR %h, STATUS %h at clk edge %0d, error of tile %h back at edge %0d",
                   status, address, later, cycle, monitor.tiles[error_tiles[1]].address, released));
    if (monitor.finished()) begin
      fail("walk ended before rst_n could cut it");
      finish();
    end
    @(posedge clk);
    pulse_rst_n(4);
    note($sformatf("rst_n high again at clk edge %0d", cycle));

    // the cut walk's traffic must stop, and its STATUS is only recorded
    repeat (200) @(posedge clk);
    if (monitor.walk_active)
      fail("walk still active in the bench after rst_n");
    poll_errors(status, address, later);
    note($sformatf("after rst_n: STATUS %h, ERROR_ADDR %h, STATUS %h at clk edge %0d", status, address, later,
                   cycle));

    // second walk with interrupts on error bits
    load_case("error_single_read");
    program_case();
    write_register(REG_IRQ_ENABLE, ENABLED);
    shadow[REG_IRQ_ENABLE[6:2]] = ENABLED;
    own = case_expect[0] & ENABLED;
    expected_address = {case_expect[2], case_expect[1]};
    start_walk();
    index = monitor.tile_at(expected_address);
    if (index < 0 || own != TILE_READ_ERROR) begin
      fail($sformatf("%s needs a single lane read error", case_name));
      finish();
    end

    do begin
      repeat (40) @(posedge clk);
      start = cycle;
      poll_errors(status, address, later);
      polls++;
      released = monitor.tiles[index].released;

      if (((status | later) & ~(BUSY | DONE | own)) != 0)
        fail_once("second bits", $sformatf("STATUS %h, then %h in the second walk, expected no bits beyond %h",
                                           status, later, BUSY | DONE | own));
      if (status[1] && !monitor.finished())
        fail_once("second done", $sformatf("DONE set before the second walk ended at the ports: STATUS %h", status));
      if ((status & own) != 0 && released < 0)
        fail_once("second early", $sformatf("STATUS %h before the read error of tile %h came back", status,
                                            expected_address));
      if (!cleared && released >= 0 && start > released + STATUS_LAG && (status & own) == 0)
        fail_once("second late", $sformatf("STATUS %h: TILE_READ_ERROR still clear %0d edges after the read error of tile %h at edge %0d",
                                           status, start - released, expected_address, released));

      // the bit names the error, drives irq and clears on a write of 1
      if (!cleared && (status & own) != 0) begin
        seen_at = start;
        seen_busy = status[0];
        note($sformatf("second walk: STATUS %h at clk edge %0d, %0d edges after the read error of tile %h", status,
                       start, start - released, expected_address));
        if (address != expected_address)
          fail($sformatf("ERROR_ADDR %h with STATUS %h in the second walk, expected %h", address, status,
                         expected_address));
        repeat (3) @(posedge pclk);
        if (!irq)
          fail($sformatf("irq low with STATUS %h and IRQ_ENABLE %h", later, ENABLED));
        write_register(REG_STATUS, own);
        read_register(REG_STATUS, later);
        cleared = 1'b1;
        note($sformatf("second walk: STATUS %h after the write of %h at clk edge %0d", later, own, cycle));
        if ((later & own) != 0)
          fail($sformatf("STATUS %h after the write of %h, expected the bit clear", later, own));
        if ((later & ENABLED) == 0) begin
          repeat (3) @(posedge pclk);
          if (irq)
            fail($sformatf("irq high with STATUS %h and IRQ_ENABLE %h", later, ENABLED));
        end
        status = later;
      end
    end while (status[0] && polls < 1000);

    if (!cleared)
      fail("TILE_READ_ERROR of the second walk never showed in STATUS");
    else if (!seen_busy)
      fail($sformatf("TILE_READ_ERROR of the second walk first showed at clk edge %0d, after the walk had ended",
                     seen_at));
    read_register(REG_STATUS, final_status);
    if ((final_status & ENABLED) == 0) begin
      repeat (3) @(posedge pclk);
      if (irq)
        fail($sformatf("irq high with STATUS %h and IRQ_ENABLE %h", final_status, ENABLED));
    end
    case_expect[0] = cleared ? DONE : DONE | own;
    check_outcome(final_status);
  endtask

  // PROGRESS against a new start

  // A read returns PROGRESS as it was at the edge that ends its setup phase, so the metadata lines back
  // are taken at that edge. Lines of any walk but the watched one count as none.
  bit progress_sampling = 1'b0;
  int progress_walk = 0;
  int progress_limits [$];

  always @(posedge pclk)
    if (progress_sampling && apb_psel && !apb_penable && !apb_pwrite && apb_paddr == REG_PROGRESS)
      progress_limits.push_back(monitor.walks == progress_walk ? lines_back() : 0);

  // metadata lines of the bench's walk whose read data has come back
  function automatic int lines_back();
    int count = 0;
    for (int l = 0; l < monitor.lines.size(); l++)
      count += int'(monitor.lines[l].read_done);
    return count;
  endfunction

  // a tile seen at a lane by the given clk edge shows that the pick has passed every line before its own
  function automatic int lines_passed(longint latest);
    int count = 0;
    for (int t = 0; t < monitor.tiles.size(); t++)
      if (monitor.tiles[t].first >= 0 && monitor.tiles[t].first <= latest && monitor.tiles[t].line > count)
        count = monitor.tiles[t].line;
    return count;
  endfunction

  // reads from the START on, back to back from the pclk cycle after the write, until BUSY clears. None may
  // exceed the new walk's line count or its metadata lines back, and those within the count must not fall.
  // walk is the bench's number for the new walk, and last returns the final read.
  task automatic watch_start(input string label, input int lines, input int earlier, input int walk,
                             input longint limit, output logic [31:0] status, output logic [31:0] last);
    bit writes [$] = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    logic [11:0] addresses [$] = '{REG_CTRL, REG_PROGRESS, REG_PROGRESS, REG_PROGRESS, REG_PROGRESS, REG_PROGRESS,
                                   REG_PROGRESS, REG_PROGRESS, REG_PROGRESS};
    logic [31:0] values [$] = '{32'd1, 0, 0, 0, 0, 0, 0, 0, 0};
    logic [31:0] read_data [$];
    bit refusals [$];
    logic [31:0] previous = '0;
    logic [31:0] highest = '0;
    logic [31:0] first_above = '0;
    logic [31:0] first_ahead = '0;
    longint deadline = cycle + limit;
    int reads = 0;
    int above = 0;
    int first_read = 0;
    int falls = 0;
    int ahead = 0;
    int ahead_read = 0;
    int ahead_back = 0;
    int unsampled = 0;

    status = BUSY;
    last = '0;
    progress_limits.delete();
    progress_walk = walk;
    progress_sampling = 1'b1;
    apb.chain(writes, addresses, values, read_data, refusals);
    if (refusals[0])
      fail($sformatf("%s: START refused", label));
    forever begin
      foreach (addresses[i]) begin
        if (writes[i])
          continue;
        if (refusals[i])
          fail($sformatf("%s: read of %h refused", label, addresses[i]));
        if (addresses[i] == REG_STATUS) begin
          status = read_data[i];
          continue;
        end
        reads++;
        last = read_data[i];
        if (reads > progress_limits.size()) begin
          unsampled++;
        end else if (read_data[i] > 32'(progress_limits[reads - 1])) begin
          if (ahead == 0) begin
            first_ahead = read_data[i];
            ahead_back = progress_limits[reads - 1];
            ahead_read = reads;
          end
          ahead++;
        end
        if (read_data[i] > highest)
          highest = read_data[i];
        if (read_data[i] > 32'(lines)) begin
          if (above == 0) begin
            first_above = read_data[i];
            first_read = reads;
          end
          above++;
          continue;
        end
        if (read_data[i] < previous)
          falls++;
        previous = read_data[i];
      end
      if (!status[0])
        break;
      if (cycle > deadline) begin
        fail($sformatf("%s: still BUSY %0d cycles after START", label, limit));
        finish();
      end
      writes = '{1'b0, 1'b0, 1'b0, 1'b0};
      addresses = '{REG_PROGRESS, REG_PROGRESS, REG_PROGRESS, REG_STATUS};
      values = '{0, 0, 0, 0};
      apb.chain(writes, addresses, values, read_data, refusals);
    end
    progress_sampling = 1'b0;

    note($sformatf("%s: %0d reads of PROGRESS from START to STATUS %h, highest %0d", label, reads, status, highest));
    if (above > 0)
      fail($sformatf("%s: PROGRESS above the new walk's %0d lines in %0d of %0d reads after START, first %0d at read %0d, highest %0d (the earlier walk has %0d lines)",
                     label, lines, above, reads, first_above, first_read, highest, earlier));
    if (falls > 0)
      fail($sformatf("%s: PROGRESS fell %0d times within the new walk", label, falls));
    if (ahead > 0)
      fail($sformatf("%s: PROGRESS ahead of the new walk's metadata lines back in %0d of %0d reads, first %0d with %0d back at read %0d",
                     label, ahead, reads, first_ahead, ahead_back, ahead_read));
    if (unsampled > 0)
      fail($sformatf("%s: %0d of %0d reads of PROGRESS have no sampled setup phase", label, unsampled, reads));
  endtask

  // one walk watched from its START, then checked against the case
  task automatic watched_walk(input string label);
    logic [31:0] earlier;
    logic [31:0] status;
    logic [31:0] last;
    read_register(REG_PROGRESS, earlier);
    monitor.begin_walk(walk_format, walk_surface, walk_pitch, walk_width, walk_height, walk_meta);
    watch_start(label, monitor.lines.size(), int'(earlier), monitor.walks, 40000, status, last);
    if (status[1] && !monitor.finished())
      fail($sformatf("%s: DONE set before the walk ended at the ports", label));
    check_outcome(status);
  endtask

  // rst_n after the START write: delay counts clk edges from the pclk edge that takes the write, and a
  // negative delay waits for the walk's first metadata read instead
  task automatic cut_start(input string label, input int delay);
    int waited = 0;
    do begin
      @(posedge pclk);
    end while (!(apb_psel && apb_penable && apb_pwrite && apb_paddr == REG_CTRL && apb_pready));
    if (delay < 0) begin
      do begin
        @(posedge clk);
        waited++;
      end while (!arvalid[0] && waited < 200);
      if (!arvalid[0])
        fail($sformatf("%s: no metadata read within 200 cycles of START", label));
    end else begin
      repeat (delay) @(posedge clk);
    end

    // a line whose data has come back may be counted, and then PROGRESS need not read 0
    if (monitor.lines.size() > 0 && monitor.lines[0].read_done)
      fail($sformatf("%s: metadata came back before rst_n fell, so the cut is too late for this check", label));
    note($sformatf("%s: rst_n low at clk edge %0d", label, cycle));
    pulse_rst_n(3);
  endtask

  // the surface walked once more to set PROGRESS to its line count, then a START cut by rst_n
  task automatic cut_trial(input int delay);
    string label = delay < 0 ? "START cut at the first metadata read" :
                   $sformatf("START cut %0d clk edges after the write", delay);
    logic [31:0] status;
    logic [31:0] last;

    watched_walk({"walk before the ", label});
    write_register(REG_STATUS, STICKY);

    monitor.begin_walk(walk_format, walk_surface, walk_pitch, walk_width, walk_height, walk_meta);
    fork
      cut_start(label, delay);
      watch_start(label, 0, int'(case_expect[3]), monitor.walks, 4000, status, last);
    join
    if (status != ABORTED)
      fail($sformatf("%s: STATUS %h once BUSY cleared, expected %h", label, status, ABORTED));
    expect_aborted(label);
    expect_register(REG_PROGRESS, 32'd0, {label, ", after ABORTED"});
  endtask

  function automatic bit tile_written(int line);
    for (int t = 0; t < monitor.tiles.size(); t++)
      if (monitor.tiles[t].written >= 0 && monitor.tiles[t].line >= line)
        return 1'b1;
    return 1'b0;
  endfunction

  typedef enum int {
    CUT_AT_WRITE,
    CUT_AT_RESPONSE,
    CUT_AT_LINES
  } cut_point_t;

  // rst_n once the ports show the walk running: at its first lane write address, at the first lane write
  // response for a tile of the given line or a later one, or with the given number of metadata lines back
  task automatic cut_walk(input string label, input cut_point_t point, input int lines, output longint at);
    longint deadline = cycle + 20000;
    bit reached = 1'b0;
    while (!reached && cycle < deadline) begin
      @(posedge clk);
      case (point)
        CUT_AT_WRITE: reached = awvalid[4:1] != '0;
        CUT_AT_RESPONSE: reached = tile_written(lines);
        default: reached = lines_back() >= lines;
      endcase
    end
    at = cycle;
    if (!reached || monitor.finished()) begin
      fail($sformatf("%s: the walk did not reach its cut", label));
      return;
    end
    note($sformatf("%s: rst_n low at clk edge %0d, %0d of %0d metadata lines back", label, cycle, lines_back(),
                   monitor.lines.size()));
    pulse_rst_n(3);
  endtask

  // a walk cut by rst_n after the clk side has taken it. PROGRESS keeps the count reached, which lies
  // between the lines before the last tile seen at a lane and the lines back. Tiles seen in the last
  // 12 clk edges, about one pclk period, are left out, because the count trails the pick.
  task automatic late_cut(input string label, input cut_point_t point, input int lines);
    logic [31:0] earlier;
    logic [31:0] status;
    logic [31:0] last;
    logic [31:0] kept;
    longint at;
    int passed;
    int back;

    read_register(REG_PROGRESS, earlier);
    monitor.begin_walk(walk_format, walk_surface, walk_pitch, walk_width, walk_height, walk_meta);
    fork
      cut_walk(label, point, lines, at);
      watch_start(label, monitor.lines.size(), int'(earlier), monitor.walks, 20000, status, last);
    join
    if (status != ABORTED)
      fail($sformatf("%s: STATUS %h once BUSY cleared, expected %h", label, status, ABORTED));
    expect_aborted(label);

    passed = lines_passed(at - 12);
    back = lines_back();
    read_register(REG_PROGRESS, kept);
    note($sformatf("%s: PROGRESS %0d after ABORTED, with at least %0d lines passed and %0d back at the cut", label,
                   kept, passed, back));
    if (kept != last)
      fail($sformatf("%s: PROGRESS %0d after ABORTED, %0d when BUSY cleared", label, kept, last));
    if (kept < 32'(passed) || kept > 32'(back))
      fail($sformatf("%s: PROGRESS %0d after the cut, expected %0d to %0d", label, kept, passed, back));
  endtask

  task automatic test_progress_start();
    int cuts [6] = '{0, 1, 2, 4, 6, -1};
    int earlier_lines;
    logic [31:0] status;
    logic [31:0] progress;
    logic [31:0] last;
    int mismatches;

    // a long walk, then a short one on another surface
    set_timing(10, 10, 0, 100, 1'b0);
    run_case("workload_rgba8");
    earlier_lines = monitor.lines.size();
    set_timing(10, 100, 0, 100, 1'b0);
    load_case("cleared_rgba8");
    program_case();
    watched_walk("short walk after a long one");

    // starts cut by rst_n. Cuts 0 and 1 clk edges after the write come before req has passed its
    // synchronizer, and a cut 2 edges after it falls on the configuration copy. At 4 and 6 edges the clk
    // side has taken the start at this clock phase, which the ports do not show, so only the cut at the
    // first metadata read is certainly after the copy.
    set_timing(6, 6, 0, 100, 1'b0);
    read_latency[0] = 40;
    load_case("basic_rgba8");
    program_case();
    foreach (cuts[i])
      cut_trial(cuts[i]);

    // walks cut later, each on a redrawn surface. The last two STARTs are taken while PROGRESS holds
    // another walk's count.
    load_case("basic_rgba8");
    program_case();
    late_cut("walk cut at its first lane write", CUT_AT_WRITE, 0);
    load_case("lines_rgba8");
    program_case();
    late_cut("walk cut with 20 metadata lines back", CUT_AT_LINES, 20);
    load_case("lines_rgba8");
    watched_walk("walk after the cut with 20 metadata lines back");
    load_case("basic_rgba8");
    program_case();
    late_cut("walk cut at a write response in its third line", CUT_AT_RESPONSE, 2);

    // a start taken while a walk orphaned by presetn runs on
    set_timing(30, 30, 0, 100, 1'b0);
    load_case("workload_rgba8");
    program_case();
    start_walk();
    do begin
      repeat (40) @(posedge clk);
      read_register(REG_PROGRESS, progress);
    end while (progress < 4 && !monitor.finished());

    @(posedge pclk);
    #2.0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #3.0;
    presetn = 1'b1;
    reset_shadow();
    repeat (3) @(posedge pclk);
    read_register(REG_PROGRESS, progress);
    note($sformatf("PROGRESS %0d after presetn, orphaned walk at %0d of %0d lines read", progress,
                   monitor.lines_read, monitor.lines.size()));

    // the new walk expands a surface of its own, placed above the orphaned walk's
    overlay_case("basic_rgba8", 64'h14_0000);
    program_case();
    if (monitor.finished()) begin
      fail("orphaned walk ended before the new START could be written");
      finish();
    end
    fork
      begin
        longint deadline = cycle + 60000;
        while (!monitor.finished() && cycle < deadline)
          @(posedge clk);
        note($sformatf("orphaned walk ended at the ports at clk edge %0d", cycle));
        monitor.end_walk(1'b1, 1'b1);
        report_walk("orphaned by presetn");
        monitor.begin_walk(walk_format, walk_surface, walk_pitch, walk_width, walk_height, walk_meta);
      end
      watch_start("START during an orphaned walk", int'(case_expect[3]), earlier_lines, monitor.walks + 1, 80000,
                  status, last);
    join
    if (status != DONE)
      fail($sformatf("START during an orphaned walk: STATUS %h at the end, expected %h", status, DONE));
    if (!monitor.finished())
      fail("START during an orphaned walk: BUSY cleared before the new walk ended at the ports");
    expect_register(REG_PROGRESS, case_expect[3], "START during an orphaned walk, at the end");
    drain();
    monitor.end_walk(1'b1, 1'b1);
    report_walk("after the orphaned walk");
    mismatches = window.compare("walks around presetn");
    if (mismatches != 0)
      fail($sformatf("walks around presetn left the wrong memory in %0d sectors", mismatches));
  endtask

  // run control

  initial begin
    real value;
    for (int p = 0; p < PORTS; p++) begin
      read_latency[p] = 4;
      write_latency[p] = 4;
    end
    reset_shadow();
    if ($value$plusargs("period_ns=%f", value))
      period_ns = value;
    if ($value$plusargs("watchdog_us=%f", value))
      watchdog_us = value;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 32'h2c1b3c6d + 32'h297a2d39;
    if (random_state == 0)
      random_state = 32'h1;
    pclk_offset_ns = 1.0 + (seed % 7) * 1.13;
    note($sformatf("test %s, seed %0d, clk period %0.4f ns", test, seed, period_ns));
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(pclk_offset_ns);
        forever begin
          #5.0;
          pclk = ~pclk;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test, watchdog_us));
        finish();
      end
    join_none

    // both resets fall before the first clock edge and are released apart, rst_n only once pclk has
    // risen twice, since flip-flops without reset power up at any value and the start request is
    // reset on pclk
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge clk);
    repeat (2) @(posedge pclk);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    #1.7;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    split_list(test, test_list);
    foreach (test_list[i]) begin
      case (test_list[i])
        "basic", "formats", "cleared", "errors", "hazard", "clk_reset", "pclk_reset", "regs", "workload",
        "clear_walk", "preset_walk", "preset_clk_walk", "progress_start", "rate", "rate_pick":
          ;
        default: begin
          fail($sformatf("unknown test %s", test_list[i]));
          finish();
        end
      endcase
    end

    // a list of tests runs them one after the other in the same simulation
    foreach (test_list[i]) begin
      current_test = test_list[i];
      ->test_start;
      @(test_end);
    end
    repeat (20) @(posedge clk);
    finish();
  end

  // each test runs from its own process
  string test_list [$];
  string current_test = "";
  event test_start;
  event test_end;

  function automatic void split_list(input string text, ref string items [$]);
    int start = 0;
    items.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial forever begin @(test_start); if (current_test == "basic") begin test_basic(); ->test_end; end end
  initial forever begin @(test_start); if (current_test == "formats") begin test_formats(); ->test_end; end end
  initial forever begin @(test_start); if (current_test == "cleared") begin test_cleared(); ->test_end; end end
  initial forever begin @(test_start); if (current_test == "errors") begin test_errors(); ->test_end; end end
  initial forever begin @(test_start); if (current_test == "hazard") begin test_hazard(); ->test_end; end end
  initial forever begin @(test_start); if (current_test == "clk_reset") begin test_clk_reset(); ->test_end; end end
  initial forever begin @(test_start); if (current_test == "pclk_reset") begin test_pclk_reset(); ->test_end; end end
  initial forever begin @(test_start); if (current_test == "regs") begin test_regs(); ->test_end; end end
  initial forever begin @(test_start); if (current_test == "workload") begin test_workload(); ->test_end; end end
  initial forever begin @(test_start); if (current_test == "clear_walk") begin test_clear_walk(); ->test_end; end end
  initial forever begin @(test_start); if (current_test == "preset_walk") begin test_preset_walk(); ->test_end; end end
  initial forever begin @(test_start); if (current_test == "preset_clk_walk") begin test_preset_clk_walk(); ->test_end; end end
  initial forever begin @(test_start); if (current_test == "progress_start") begin test_progress_start(); ->test_end; end end
  initial forever begin @(test_start); if (current_test == "rate") begin test_rate(); ->test_end; end end
  initial forever begin @(test_start); if (current_test == "rate_pick") begin test_rate_pick(); ->test_end; end end

endmodule
