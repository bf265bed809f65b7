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
  logic cb_aw_valid = 0, cb_aw_ready = 1;
  logic [63:0] cb_aw_addr = '0;
  logic cb_stall;
  logic scan_en = 0, scan_mode = 0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // lane model controls
  int lane_latency = 12;
  int lane_skew = 0;
  logic [1:0] lane_status = DONE_OK;

  always #500 clk = ~clk;
  initial begin
    #3700;
    forever #5150 pclk = ~pclk;
  end

  // metadata port
  logic arvalid, arready, rvalid, rready, rlast, awvalid, awready, wvalid, wready, wlast, bvalid, bready;
  logic [63:0] araddr, awaddr;
  logic [3:0] arid, rid, awid, bid;
  logic [7:0] arlen, awlen;
  logic [255:0] rdata, wdata;
  logic [1:0] rresp, bresp;
  logic zero = 1'b0;
  logic [255:0] zero_data = '0;

  fce_top dut (
    .clk, .pclk, .rst_n, .presetn,
    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_pstrb,
    .apb_prdata, .apb_pready, .apb_pslverr, .irq,
    .meta_axi_arvalid(arvalid), .meta_axi_arready(arready), .meta_axi_araddr(araddr), .meta_axi_arid(arid), .meta_axi_arlen(arlen),
    .meta_axi_rvalid(rvalid), .meta_axi_rready(rready), .meta_axi_rdata(rdata), .meta_axi_rid(rid), .meta_axi_rresp(rresp), .meta_axi_rlast(rlast),
    .meta_axi_awvalid(awvalid), .meta_axi_awready(awready), .meta_axi_awaddr(awaddr), .meta_axi_awid(awid), .meta_axi_awlen(awlen),
    .meta_axi_wvalid(wvalid), .meta_axi_wready(wready), .meta_axi_wdata(wdata), .meta_axi_wlast(wlast),
    .meta_axi_bvalid(bvalid), .meta_axi_bready(bready), .meta_axi_bid(bid), .meta_axi_bresp(bresp),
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

  // metadata memory, 32-byte beats, fixed read latency
  logic [255:0] memory [logic [63:0]];
  logic [63:0] read_error_line = '1;
  logic [63:0] read_queue [$];
  int read_delay [$];
  logic [63:0] write_address [$];
  int write_beat = 0;
  int response_pending = 0;
  int reads = 0;
  int writes = 0;

  assign arready = 1'b1;
  assign awready = 1'b1;
  assign wready = 1'b1;
  assign rid = '0;
  assign bid = '0;
  assign bresp = 2'b00;

  function automatic logic [255:0] beat(logic [63:0] address);
    return memory.exists(address) ? memory[address] : '0;
  endfunction

  int read_beat = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      rvalid <= 0;
      bvalid <= 0;
      read_queue.delete();
      read_delay.delete();
      write_address.delete();
      read_beat = 0;
      write_beat = 0;
      response_pending = 0;
    end else begin
      for (int i = 0; i < read_delay.size(); i++) read_delay[i]--;
      if (arvalid) begin
        read_queue.push_back(araddr);
        read_delay.push_back(8);
        reads++;
      end
      rvalid <= 0;
      if (read_queue.size() > 0 && read_delay[0] <= 0) begin
        rvalid <= 1;
        rdata <= beat(read_queue[0] + 64'(32 * read_beat));
        rresp <= (read_queue[0] == read_error_line) ? 2'b10 : 2'b00;
        rlast <= (read_beat == 1);
        if (read_beat == 1) begin
          read_beat = 0;
          void'(read_queue.pop_front());
          void'(read_delay.pop_front());
        end else begin
          read_beat = 1;
        end
      end
      if (awvalid) write_address.push_back(awaddr);
      if (wvalid) begin
        memory[write_address[0] + 64'(32 * write_beat)] = wdata;
        if (wlast) begin
          void'(write_address.pop_front());
          write_beat = 0;
          response_pending++;
          writes++;
        end else begin
          write_beat++;
        end
      end
      bvalid <= 0;
      if (response_pending > 0 && !bvalid) begin
        bvalid <= 1;
        response_pending--;
      end
    end
  end

  // cb transfers aimed at tiles shortly after their allocation
  int stall_rises = 0;
  int hits_sent = 0;
  logic stall_q = 0;
  always @(posedge clk) begin
    stall_q <= cb_stall;
    if (rst_n && cb_stall && !stall_q) stall_rises++;
  end
  always @(posedge clk) begin
    #100;
    cb_aw_valid = 0;
    if (rst_n && dut.disp_valid != 0 && hits_sent < 20 && ($urandom % 4 == 0)) begin
      cb_aw_valid = 1;
      cb_aw_addr = {dut.disp_tile_addr, 8'h40};
      hits_sent++;
    end
  end

  int errors = 0;
  task automatic check(logic condition, string what);
    if (!condition) begin
      $display("FAIL at %0t: %s", $time, what);
      errors++;
    end
  endtask

  localparam logic [11:0] CTRL = 12'h004, STATUS = 12'h008;
  localparam logic [11:0] SURFACE_BASE_LO = 12'h010, SURFACE_BASE_HI = 12'h014;
  localparam logic [11:0] META_BASE_LO = 12'h018, META_BASE_HI = 12'h01C;
  localparam logic [11:0] SURFACE_PITCH = 12'h020, SURFACE_SIZE = 12'h024, FORMAT = 12'h028;
  localparam logic [11:0] ERROR_ADDR_LO = 12'h040, ERROR_ADDR_HI = 12'h044, PROGRESS = 12'h048;

  task automatic apb(logic write, logic [11:0] address, logic [31:0] data, output logic [31:0] read);
    @(posedge pclk);
    #100;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hf : 4'h0;
    @(posedge pclk);
    #100;
    apb_penable = 1;
    forever begin
      @(negedge pclk);
      read = apb_prdata;
      if (apb_pready) break;
    end
    @(posedge pclk);
    #100;
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb(1, address, data, unused);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    apb(0, address, 0, data);
  endtask

  task automatic walk(int width, int height, output logic [31:0] status);
    int n = 0;
    write(SURFACE_BASE_LO, 32'h0100_0000);
    write(SURFACE_BASE_HI, 32'h0);
    write(META_BASE_LO, 32'h0020_0000);
    write(META_BASE_HI, 32'h0);
    write(SURFACE_PITCH, 32'h0010_0000);
    write(SURFACE_SIZE, {16'(height), 16'(width)});
    write(FORMAT, 32'h0);
    write(CTRL, 32'h1);
    do begin
      read(STATUS, status);
      n++;
    end while (status[0] && n < 3000);
    check(!status[0], "walk did not end");
  endtask

  int dispatched = 0;
  always @(posedge clk) if (rst_n && dut.disp_valid != 0) dispatched++;

  logic [31:0] status;
  logic [31:0] data;

  initial begin
    // every tile of four rows of 200 tiles cleared
    for (int line = 0; line < 8; line++) begin
      memory[64'h0020_0000 + 64'(64 * line)] = {32{8'h11}};
      memory[64'h0020_0000 + 64'(64 * line) + 32] = {32{8'h11}};
    end
    #20000;
    rst_n = 1;
    presetn = 1;
    #50000;

    walk(200, 4, status);
    check(status == 32'h2, $sformatf("walk of cleared tiles, STATUS %h", status));
    check(dispatched == 800, $sformatf("%0d tiles dispatched, expected 800", dispatched));
    read(PROGRESS, data);
    check(data == 8, $sformatf("PROGRESS %0d, expected 8", data));
    check(reads == 8 && writes == 8, $sformatf("%0d metadata reads and %0d rewrites", reads, writes));
    for (int line = 0; line < 8; line++) begin
      logic [511:0] bits = {memory[64'h0020_0000 + 64'(64 * line) + 32], memory[64'h0020_0000 + 64'(64 * line)]};
      int valid = (line % 2 == 0) ? 128 : 72;
      for (int k = 0; k < 128; k++) begin
        check(bits[4*k +: 4] == ((k < valid) ? 4'h0 : 4'h1), $sformatf("line %0d tile %0d code %h", line, k, bits[4*k +: 4]));
      end
    end
    check(stall_rises > 0, $sformatf("cb_stall rose %0d times for %0d aimed transfers", stall_rises, hits_sent));
    check(cb_stall == 0, "cb_stall low after the walk");
    write(STATUS, 32'hfe);

    // metadata read error on the third line, lane write error on every tile
    for (int line = 0; line < 4; line++) begin
      memory[64'h0020_0000 + 64'(64 * line)] = {32{8'h11}};
      memory[64'h0020_0000 + 64'(64 * line) + 32] = {32{8'h11}};
    end
    read_error_line = 64'h0020_0080;
    lane_status = DONE_WRITE_ERROR;
    dispatched = 0;
    walk(128, 4, status);
    check(status == 32'h32, $sformatf("errors, STATUS %h", status));
    check(dispatched == 384, $sformatf("%0d tiles dispatched, expected 384", dispatched));
    read(ERROR_ADDR_LO, data);
    check(data == 32'h0100_0000, $sformatf("first error address %h", data));

    $display("dispatched %0d, reads %0d, writes %0d, stall rises %0d", dispatched, reads, writes, stall_rises);
    if (errors == 0) $display("PASS fce_top_integration_tb");
    else $display("FAIL fce_top_integration_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200_000_000;
    $display("FAIL fce_top_integration_tb: time-out");
    $finish;
  end
endmodule
