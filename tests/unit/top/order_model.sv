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
  input  logic lreq_valid,
  output logic lreq_ready,
  input  logic [63:6] lreq_meta_addr,
  input  logic [63:8] lreq_tile_addr,
  input  logic [7:0] lreq_count,
  output logic [LANES-1:0] disp_valid,
  output logic [SLOT_BITS-1:0] disp_slot,
  output logic [63:8] disp_tile_addr,
  output logic [3:0] disp_code,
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
  output logic order_idle,
  output logic line_passed,
  output logic [2:0] oerr_valid,
  output logic [63:0] oerr_addr,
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
  assign axi_arvalid = '0;
  assign axi_araddr = '0;
  assign axi_arid = '0;
  assign axi_arlen = '0;
  assign axi_rready = '0;
  assign axi_awvalid = '0;
  assign axi_awaddr = '0;
  assign axi_awid = '0;
  assign axi_awlen = '0;
  assign axi_wvalid = '0;
  assign axi_wdata = '0;
  assign axi_wlast = '0;
  assign axi_bready = '0;
  assign scan_out = '0;
  logic rst;
  fce_reset_sync u_reset_sync (.clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .rst(rst));

  // requests are logged for the testbench and worked one at a time
  logic taken_q;
  logic [63:6] meta_q;
  logic [63:8] tile_q;
  logic [7:0] count_q;
  logic [63:6] queue_meta [$];
  logic [63:8] queue_tile [$];
  int work;
  int in_flight;
  int line_number;
  int oerr_countdown;
  logic [LANES-1:0] done_any;
  assign done_any = {done3_valid, done2_valid, done1_valid, done0_valid};

  always @(posedge clk) begin
    disp_valid <= '0;
    line_passed <= 1'b0;
    oerr_valid <= '0;
    if (rst) begin
      lreq_ready <= 1'b0;
      taken_q <= 1'b0;
      order_idle <= 1'b1;
      queue_meta.delete();
      queue_tile.delete();
      work <= 0;
      in_flight = 0;
      oerr_countdown = -1;
      line_number <= 0;
    end else begin
      taken_q <= lreq_valid & lreq_ready;
      if (lreq_valid & lreq_ready) begin
        meta_q <= lreq_meta_addr;
        tile_q <= lreq_tile_addr;
        count_q <= lreq_count;
      end
      if (taken_q) begin
        if (order_idle) line_number <= 0;
        queue_meta.push_back(meta_q);
        queue_tile.push_back(tile_q);
        fce_top_tb.log_request(meta_q, tile_q, count_q, cfg_format);
      end
      if (fce_top_tb.one_line_at_a_time)
        lreq_ready <= (queue_meta.size() == 0) && !taken_q && !(lreq_valid & lreq_ready) && in_flight == 0 && !lreq_ready;
      else
        lreq_ready <= (queue_meta.size() + (taken_q ? 1 : 0) + (lreq_valid & lreq_ready ? 1 : 0)) < 4;
      in_flight = in_flight - $countones(done_any);
      if (queue_meta.size() > 0) begin
        if (work < fce_top_tb.line_delay) begin
          work <= work + 1;
        end else begin
          if (fce_top_tb.dispatch_lines) begin
            disp_valid[line_number % 4] <= 1'b1;
            disp_slot <= SLOT_BITS'((line_number / 4) % SLOTS);
            disp_tile_addr <= queue_tile[0];
            disp_code <= 4'h1;
            in_flight = in_flight + 1;
            if (fce_top_tb.oerr_with_tile && line_number == 0) oerr_countdown = fce_top_tb.lane_latency + fce_top_tb.lane_skew * 3 + 2;
          end
          line_passed <= 1'b1;
          line_number <= line_number + 1;
          void'(queue_meta.pop_front());
          void'(queue_tile.pop_front());
          work <= 0;
        end
      end
      if (oerr_countdown >= 0) begin
        oerr_countdown = oerr_countdown - 1;
        if (oerr_countdown == 0) begin
          oerr_valid <= 3'b100;
          oerr_addr <= 64'h0000_0000_dead_0000;
        end
      end
      if (fce_top_tb.inject_oerr != '0) begin
        oerr_valid <= fce_top_tb.inject_oerr;
        oerr_addr <= fce_top_tb.inject_oerr_addr;
      end
      order_idle <= ~taken_q & (queue_meta.size() == 0) & (in_flight == 0);
    end
  end
endmodule
