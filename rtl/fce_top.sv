module fce_top
  import fce_pkg::*;
(
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,

  // address bits 1 and 0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0] apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,
  output logic meta_axi_arvalid,
  input  logic meta_axi_arready,
  output logic [63:0] meta_axi_araddr,
  output logic [SLOT_BITS-1:0] meta_axi_arid,
  output logic [7:0] meta_axi_arlen,
  input  logic meta_axi_rvalid,
  output logic meta_axi_rready,
  input  logic [255:0] meta_axi_rdata,
  input  logic [SLOT_BITS-1:0] meta_axi_rid,
  input  logic [1:0] meta_axi_rresp,
  input  logic meta_axi_rlast,
  output logic meta_axi_awvalid,
  input  logic meta_axi_awready,
  output logic [63:0] meta_axi_awaddr,
  output logic [SLOT_BITS-1:0] meta_axi_awid,
  output logic [7:0] meta_axi_awlen,
  output logic meta_axi_wvalid,
  input  logic meta_axi_wready,
  output logic [255:0] meta_axi_wdata,
  output logic meta_axi_wlast,
  input  logic meta_axi_bvalid,
  output logic meta_axi_bready,
  input  logic [SLOT_BITS-1:0] meta_axi_bid,
  input  logic [1:0] meta_axi_bresp,
  output logic lane0_axi_arvalid,
  input  logic lane0_axi_arready,
  output logic [63:0] lane0_axi_araddr,
  output logic [SLOT_BITS-1:0] lane0_axi_arid,
  output logic [7:0] lane0_axi_arlen,
  input  logic lane0_axi_rvalid,
  output logic lane0_axi_rready,
  input  logic [255:0] lane0_axi_rdata,
  input  logic [SLOT_BITS-1:0] lane0_axi_rid,
  input  logic [1:0] lane0_axi_rresp,
  input  logic lane0_axi_rlast,
  output logic lane0_axi_awvalid,
  input  logic lane0_axi_awready,
  output logic [63:0] lane0_axi_awaddr,
  output logic [SLOT_BITS-1:0] lane0_axi_awid,
  output logic [7:0] lane0_axi_awlen,
  output logic lane0_axi_wvalid,
  input  logic lane0_axi_wready,
  output logic [255:0] lane0_axi_wdata,
  output logic lane0_axi_wlast,
  input  logic lane0_axi_bvalid,
  output logic lane0_axi_bready,
  input  logic [SLOT_BITS-1:0] lane0_axi_bid,
  input  logic [1:0] lane0_axi_bresp,
  output logic lane1_axi_arvalid,
  input  logic lane1_axi_arready,
  output logic [63:0] lane1_axi_araddr,
  output logic [SLOT_BITS-1:0] lane1_axi_arid,
  output logic [7:0] lane1_axi_arlen,
  input  logic lane1_axi_rvalid,
  output logic lane1_axi_rready,
  input  logic [255:0] lane1_axi_rdata,
  input  logic [SLOT_BITS-1:0] lane1_axi_rid,
  input  logic [1:0] lane1_axi_rresp,
  input  logic lane1_axi_rlast,
  output logic lane1_axi_awvalid,
  input  logic lane1_axi_awready,
  output logic [63:0] lane1_axi_awaddr,
  output logic [SLOT_BITS-1:0] lane1_axi_awid,
  output logic [7:0] lane1_axi_awlen,
  output logic lane1_axi_wvalid,
  input  logic lane1_axi_wready,
  output logic [255:0] lane1_axi_wdata,
  output logic lane1_axi_wlast,
  input  logic lane1_axi_bvalid,
  output logic lane1_axi_bready,
  input  logic [SLOT_BITS-1:0] lane1_axi_bid,
  input  logic [1:0] lane1_axi_bresp,
  output logic lane2_axi_arvalid,
  input  logic lane2_axi_arready,
  output logic [63:0] lane2_axi_araddr,
  output logic [SLOT_BITS-1:0] lane2_axi_arid,
  output logic [7:0] lane2_axi_arlen,
  input  logic lane2_axi_rvalid,
  output logic lane2_axi_rready,
  input  logic [255:0] lane2_axi_rdata,
  input  logic [SLOT_BITS-1:0] lane2_axi_rid,
  input  logic [1:0] lane2_axi_rresp,
  input  logic lane2_axi_rlast,
  output logic lane2_axi_awvalid,
  input  logic lane2_axi_awready,
  output logic [63:0] lane2_axi_awaddr,
  output logic [SLOT_BITS-1:0] lane2_axi_awid,
  output logic [7:0] lane2_axi_awlen,
  output logic lane2_axi_wvalid,
  input  logic lane2_axi_wready,
  output logic [255:0] lane2_axi_wdata,
  output logic lane2_axi_wlast,
  input  logic lane2_axi_bvalid,
  output logic lane2_axi_bready,
  input  logic [SLOT_BITS-1:0] lane2_axi_bid,
  input  logic [1:0] lane2_axi_bresp,
  output logic lane3_axi_arvalid,
  input  logic lane3_axi_arready,
  output logic [63:0] lane3_axi_araddr,
  output logic [SLOT_BITS-1:0] lane3_axi_arid,
  output logic [7:0] lane3_axi_arlen,
  input  logic lane3_axi_rvalid,
  output logic lane3_axi_rready,
  input  logic [255:0] lane3_axi_rdata,
  input  logic [SLOT_BITS-1:0] lane3_axi_rid,
  input  logic [1:0] lane3_axi_rresp,
  input  logic lane3_axi_rlast,
  output logic lane3_axi_awvalid,
  input  logic lane3_axi_awready,
  output logic [63:0] lane3_axi_awaddr,
  output logic [SLOT_BITS-1:0] lane3_axi_awid,
  output logic [7:0] lane3_axi_awlen,
  output logic lane3_axi_wvalid,
  input  logic lane3_axi_wready,
  output logic [255:0] lane3_axi_wdata,
  output logic lane3_axi_wlast,
  input  logic lane3_axi_bvalid,
  output logic lane3_axi_bready,
  input  logic [SLOT_BITS-1:0] lane3_axi_bid,
  input  logic [1:0] lane3_axi_bresp,
  input  logic cb_aw_valid,
  input  logic cb_aw_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] cb_aw_addr,
  // verilator lint_on UNUSEDSIGNAL
  output logic cb_stall,

  input  logic scan_en,
  input  logic scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0] scan_out
);

  localparam int PROGRESS_BITS = 25;

  // resets
  logic rst;
  logic prst;

  fce_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst(rst)
  );

  fce_reset_sync u_preset_sync (
    .clk(pclk),
    .rst_n(presetn),
    .scan_mode(scan_mode),
    .rst(prst)
  );

  // chains 10 and 11 are stitched by the flow
  assign scan_out[11:10] = 2'b00;

  // each partition chain starts on a register of the top, so that the wire
  // from the west scan pins to an east partition is a register-to-register
  // path rather than an input path within the port budget. The flow keeps
  // these registers off the top's own chains and gives their scan input the
  // net of their data input, so that they load scan_in in every mode.
  logic [9:0] scan_head;

  always_ff @(posedge clk) begin
    scan_head <= scan_in[9:0];
  end

  // crossing nets
  logic req;
  logic seen;
  logic ack;
  logic active;
  logic result;
  logic [63:8] surface_base;
  logic [63:6] meta_base;
  logic [31:8] pitch;
  logic [15:0] width;
  logic [15:0] height;
  logic [1:0] format;
  logic [63:0] clear;
  logic [4:0] error_flags;
  logic [63:0] error_address;
  logic flags_taken;
  logic [PROGRESS_BITS-1:0] progress_gray;

  // clk domain control
  logic start;
  logic load;
  logic walk_end;
  logic reported;
  logic [1:0] cfg_format;
  logic [63:0] cfg_clear;

  // partition nets
  logic lreq_valid;
  logic lreq_ready;
  logic [63:6] lreq_meta_addr;
  logic [63:8] lreq_tile_addr;
  logic [7:0] lreq_count;
  logic [LANES-1:0] disp_valid;
  logic [SLOT_BITS-1:0] disp_slot;
  logic [63:8] disp_tile_addr;
  logic [3:0] disp_code;
  logic [LANES-1:0] done_valid;
  logic [LANES-1:0][SLOT_BITS-1:0] done_slot;
  logic [LANES-1:0][1:0] done_status;
  logic order_idle;
  logic line_passed;
  logic [2:0] oerr_valid;
  logic [63:0] oerr_addr;
  logic [LANES-1:0] lookup_valid;
  logic [LANES-1:0][SLOT_BITS-1:0] lookup_slot;
  logic [63:8] lookup_addr;

  fce_top_registers #(
    .PROGRESS_BITS(PROGRESS_BITS)
  ) u_registers (
    .pclk(pclk),
    .rst(prst),
    .scan_en(scan_en),
    .apb_word(apb_paddr[11:2]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .req(req),
    .seen(seen),
    .ack(ack),
    .active(active),
    .result(result),
    .surface_base(surface_base),
    .meta_base(meta_base),
    .pitch(pitch),
    .width(width),
    .height(height),
    .format(format),
    .clear(clear),
    .error_flags(error_flags),
    .error_address(error_address),
    .flags_taken(flags_taken),
    .progress_gray(progress_gray)
  );

  fce_top_handshake u_handshake (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .req(req),
    .seen(seen),
    .ack(ack),
    .active(active),
    .result(result),
    .format(format),
    .clear(clear),
    .cfg_format(cfg_format),
    .cfg_clear(cfg_clear),
    .start(start),
    .load(load),
    .walk_end(walk_end),
    .reported(reported)
  );

  fce_top_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(start),
    .load(load),
    .walk_end(walk_end),
    .surface_base(surface_base),
    .meta_base(meta_base),
    .pitch(pitch),
    .width(width),
    .height(height),
    .cfg_format(cfg_format),
    .lreq_valid(lreq_valid),
    .lreq_ready(lreq_ready),
    .lreq_meta_addr(lreq_meta_addr),
    .lreq_tile_addr(lreq_tile_addr),
    .lreq_count(lreq_count),
    .order_idle(order_idle)
  );

  fce_top_table u_table (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_format(cfg_format),
    .cb_aw_valid(cb_aw_valid),
    .cb_aw_ready(cb_aw_ready),
    .cb_aw_addr(cb_aw_addr[63:8]),
    .cb_stall(cb_stall),
    .disp_valid(disp_valid),
    .disp_slot(disp_slot),
    .disp_tile_addr(disp_tile_addr),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .lookup_valid(lookup_valid),
    .lookup_slot(lookup_slot),
    .lookup_addr(lookup_addr)
  );

  fce_top_status #(
    .PROGRESS_BITS(PROGRESS_BITS)
  ) u_status (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(start),
    .reported(reported),
    .done_valid(done_valid),
    .done_slot(done_slot),
    .done_status(done_status),
    .oerr_valid(oerr_valid),
    .oerr_addr(oerr_addr),
    .line_passed(line_passed),
    .lookup_valid(lookup_valid),
    .lookup_slot(lookup_slot),
    .lookup_addr(lookup_addr),
    .error_flags(error_flags),
    .error_address(error_address),
    .flags_taken(flags_taken),
    .progress_gray(progress_gray)
  );

  // partitions
  fce_order u_order (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_head[9:8]),
    .scan_out(scan_out[9:8]),
    .cfg_format(cfg_format),
    .lreq_valid(lreq_valid),
    .lreq_ready(lreq_ready),
    .lreq_meta_addr(lreq_meta_addr),
    .lreq_tile_addr(lreq_tile_addr),
    .lreq_count(lreq_count),
    .disp_valid(disp_valid),
    .disp_slot(disp_slot),
    .disp_tile_addr(disp_tile_addr),
    .disp_code(disp_code),
    .done0_valid(done_valid[0]),
    .done0_slot(done_slot[0]),
    .done0_status(done_status[0]),
    .done1_valid(done_valid[1]),
    .done1_slot(done_slot[1]),
    .done1_status(done_status[1]),
    .done2_valid(done_valid[2]),
    .done2_slot(done_slot[2]),
    .done2_status(done_status[2]),
    .done3_valid(done_valid[3]),
    .done3_slot(done_slot[3]),
    .done3_status(done_status[3]),
    .order_idle(order_idle),
    .line_passed(line_passed),
    .oerr_valid(oerr_valid),
    .oerr_addr(oerr_addr),
    .axi_arvalid(meta_axi_arvalid),
    .axi_arready(meta_axi_arready),
    .axi_araddr(meta_axi_araddr),
    .axi_arid(meta_axi_arid),
    .axi_arlen(meta_axi_arlen),
    .axi_rvalid(meta_axi_rvalid),
    .axi_rready(meta_axi_rready),
    .axi_rdata(meta_axi_rdata),
    .axi_rid(meta_axi_rid),
    .axi_rresp(meta_axi_rresp),
    .axi_rlast(meta_axi_rlast),
    .axi_awvalid(meta_axi_awvalid),
    .axi_awready(meta_axi_awready),
    .axi_awaddr(meta_axi_awaddr),
    .axi_awid(meta_axi_awid),
    .axi_awlen(meta_axi_awlen),
    .axi_wvalid(meta_axi_wvalid),
    .axi_wready(meta_axi_wready),
    .axi_wdata(meta_axi_wdata),
    .axi_wlast(meta_axi_wlast),
    .axi_bvalid(meta_axi_bvalid),
    .axi_bready(meta_axi_bready),
    .axi_bid(meta_axi_bid),
    .axi_bresp(meta_axi_bresp)
  );

  fce_lane u_lane0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_head[1:0]),
    .scan_out(scan_out[1:0]),
    .cfg_format(cfg_format),
    .cfg_clear(cfg_clear),
    .disp_valid(disp_valid[0]),
    .disp_slot(disp_slot),
    .disp_tile_addr(disp_tile_addr),
    .disp_code(disp_code),
    .done_valid(done_valid[0]),
    .done_slot(done_slot[0]),
    .done_status(done_status[0]),
    .axi_arvalid(lane0_axi_arvalid),
    .axi_arready(lane0_axi_arready),
    .axi_araddr(lane0_axi_araddr),
    .axi_arid(lane0_axi_arid),
    .axi_arlen(lane0_axi_arlen),
    .axi_rvalid(lane0_axi_rvalid),
    .axi_rready(lane0_axi_rready),
    .axi_rdata(lane0_axi_rdata),
    .axi_rid(lane0_axi_rid),
    .axi_rresp(lane0_axi_rresp),
    .axi_rlast(lane0_axi_rlast),
    .axi_awvalid(lane0_axi_awvalid),
    .axi_awready(lane0_axi_awready),
    .axi_awaddr(lane0_axi_awaddr),
    .axi_awid(lane0_axi_awid),
    .axi_awlen(lane0_axi_awlen),
    .axi_wvalid(lane0_axi_wvalid),
    .axi_wready(lane0_axi_wready),
    .axi_wdata(lane0_axi_wdata),
    .axi_wlast(lane0_axi_wlast),
    .axi_bvalid(lane0_axi_bvalid),
    .axi_bready(lane0_axi_bready),
    .axi_bid(lane0_axi_bid),
    .axi_bresp(lane0_axi_bresp)
  );

  fce_lane u_lane1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_head[3:2]),
    .scan_out(scan_out[3:2]),
    .cfg_format(cfg_format),
    .cfg_clear(cfg_clear),
    .disp_valid(disp_valid[1]),
    .disp_slot(disp_slot),
    .disp_tile_addr(disp_tile_addr),
    .disp_code(disp_code),
    .done_valid(done_valid[1]),
    .done_slot(done_slot[1]),
    .done_status(done_status[1]),
    .axi_arvalid(lane1_axi_arvalid),
    .axi_arready(lane1_axi_arready),
    .axi_araddr(lane1_axi_araddr),
    .axi_arid(lane1_axi_arid),
    .axi_arlen(lane1_axi_arlen),
    .axi_rvalid(lane1_axi_rvalid),
    .axi_rready(lane1_axi_rready),
    .axi_rdata(lane1_axi_rdata),
    .axi_rid(lane1_axi_rid),
    .axi_rresp(lane1_axi_rresp),
    .axi_rlast(lane1_axi_rlast),
    .axi_awvalid(lane1_axi_awvalid),
    .axi_awready(lane1_axi_awready),
    .axi_awaddr(lane1_axi_awaddr),
    .axi_awid(lane1_axi_awid),
    .axi_awlen(lane1_axi_awlen),
    .axi_wvalid(lane1_axi_wvalid),
    .axi_wready(lane1_axi_wready),
    .axi_wdata(lane1_axi_wdata),
    .axi_wlast(lane1_axi_wlast),
    .axi_bvalid(lane1_axi_bvalid),
    .axi_bready(lane1_axi_bready),
    .axi_bid(lane1_axi_bid),
    .axi_bresp(lane1_axi_bresp)
  );

  fce_lane u_lane2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_head[5:4]),
    .scan_out(scan_out[5:4]),
    .cfg_format(cfg_format),
    .cfg_clear(cfg_clear),
    .disp_valid(disp_valid[2]),
    .disp_slot(disp_slot),
    .disp_tile_addr(disp_tile_addr),
    .disp_code(disp_code),
    .done_valid(done_valid[2]),
    .done_slot(done_slot[2]),
    .done_status(done_status[2]),
    .axi_arvalid(lane2_axi_arvalid),
    .axi_arready(lane2_axi_arready),
    .axi_araddr(lane2_axi_araddr),
    .axi_arid(lane2_axi_arid),
    .axi_arlen(lane2_axi_arlen),
    .axi_rvalid(lane2_axi_rvalid),
    .axi_rready(lane2_axi_rready),
    .axi_rdata(lane2_axi_rdata),
    .axi_rid(lane2_axi_rid),
    .axi_rresp(lane2_axi_rresp),
    .axi_rlast(lane2_axi_rlast),
    .axi_awvalid(lane2_axi_awvalid),
    .axi_awready(lane2_axi_awready),
    .axi_awaddr(lane2_axi_awaddr),
    .axi_awid(lane2_axi_awid),
    .axi_awlen(lane2_axi_awlen),
    .axi_wvalid(lane2_axi_wvalid),
    .axi_wready(lane2_axi_wready),
    .axi_wdata(lane2_axi_wdata),
    .axi_wlast(lane2_axi_wlast),
    .axi_bvalid(lane2_axi_bvalid),
    .axi_bready(lane2_axi_bready),
    .axi_bid(lane2_axi_bid),
    .axi_bresp(lane2_axi_bresp)
  );

  fce_lane u_lane3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_head[7:6]),
    .scan_out(scan_out[7:6]),
    .cfg_format(cfg_format),
    .cfg_clear(cfg_clear),
    .disp_valid(disp_valid[3]),
    .disp_slot(disp_slot),
    .disp_tile_addr(disp_tile_addr),
    .disp_code(disp_code),
    .done_valid(done_valid[3]),
    .done_slot(done_slot[3]),
    .done_status(done_status[3]),
    .axi_arvalid(lane3_axi_arvalid),
    .axi_arready(lane3_axi_arready),
    .axi_araddr(lane3_axi_araddr),
    .axi_arid(lane3_axi_arid),
    .axi_arlen(lane3_axi_arlen),
    .axi_rvalid(lane3_axi_rvalid),
    .axi_rready(lane3_axi_rready),
    .axi_rdata(lane3_axi_rdata),
    .axi_rid(lane3_axi_rid),
    .axi_rresp(lane3_axi_rresp),
    .axi_rlast(lane3_axi_rlast),
    .axi_awvalid(lane3_axi_awvalid),
    .axi_awready(lane3_axi_awready),
    .axi_awaddr(lane3_axi_awaddr),
    .axi_awid(lane3_axi_awid),
    .axi_awlen(lane3_axi_awlen),
    .axi_wvalid(lane3_axi_wvalid),
    .axi_wready(lane3_axi_wready),
    .axi_wdata(lane3_axi_wdata),
    .axi_wlast(lane3_axi_wlast),
    .axi_bvalid(lane3_axi_bvalid),
    .axi_bready(lane3_axi_bready),
    .axi_bid(lane3_axi_bid),
    .axi_bresp(lane3_axi_bresp)
  );

endmodule
