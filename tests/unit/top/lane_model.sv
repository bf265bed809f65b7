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
  // completes each tile after a fixed latency with the status the testbench asks for
  int index;
  initial begin
    string name;
    name = $sformatf("%m");
    for (int i = 0; i + 6 < name.len(); i++) begin
      if (name.substr(i, i + 5) == "u_lane") index = name.getc(i + 6) - "0";
    end
  end
  int countdown [$];
  logic [SLOT_BITS-1:0] slots [$];
  logic [1:0] statuses [$];
  always @(posedge clk) begin
    done_valid <= 1'b0;
    if (rst) begin
      countdown.delete();
      slots.delete();
      statuses.delete();
    end else begin
      for (int i = 0; i < countdown.size(); i++) countdown[i] = countdown[i] - 1;
      if (countdown.size() > 0 && countdown[0] <= 0) begin
        done_valid <= 1'b1;
        done_slot <= slots[0];
        done_status <= statuses[0];
        void'(countdown.pop_front());
        void'(slots.pop_front());
        void'(statuses.pop_front());
      end
      if (disp_valid) begin
        countdown.push_back(fce_top_tb.lane_latency + fce_top_tb.lane_skew * (3 - index));
        slots.push_back(disp_slot);
        statuses.push_back(fce_top_tb.lane_status);
      end
    end
  end
endmodule
