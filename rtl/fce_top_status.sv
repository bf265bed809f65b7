module fce_top_status
  import fce_pkg::*;
#(
  parameter int PROGRESS_BITS = 25
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic start,
  output logic reported,

  input  logic [LANES-1:0] done_valid,
  input  logic [LANES-1:0][SLOT_BITS-1:0] done_slot,
  input  logic [LANES-1:0][1:0] done_status,
  input  logic [2:0] oerr_valid,
  input  logic [63:0] oerr_addr,
  input  logic line_passed,

  output logic [LANES-1:0] lookup_valid,
  output logic [LANES-1:0][SLOT_BITS-1:0] lookup_slot,
  input  logic [63:8] lookup_addr,

  output logic [4:0] error_flags,
  output logic [63:0] error_address,
  input  logic flags_taken,
  output logic [PROGRESS_BITS-1:0] progress_gray
);

  // completion and order error capture
  logic [LANES-1:0][1:0] lane_error;
  logic [2:0] order_error;
  logic [63:0] order_address;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lookup_slot[lane] <= done_slot[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_error <= '0;
      order_error <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_error[lane] <= done_valid[lane] ? done_status[lane] : 2'b00;
      end
      order_error <= oerr_valid;
    end
  end

  // error events, lanes 0 to 3 ahead of the order partition
  logic [LANES-1:0] lane_read;
  logic [LANES-1:0] lane_write;
  logic [4:0] events;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_read[lane] = (lane_error[lane] == DONE_READ_ERROR);
      lane_write[lane] = (lane_error[lane] == DONE_WRITE_ERROR);
    end
  end

  assign lookup_valid = lane_read | lane_write;
  assign events = {order_error, |lane_write, |lane_read};

  // reports to the pclk side
  // a report stays on error_flags and error_address until the pclk side has taken it, and the
  // events that arrive meanwhile wait in pending
  logic taken_sync;
  logic order_only;
  logic offer;
  logic [4:0] pending;

  fce_sync u_taken_sync (
    .clk(clk),
    .d(flags_taken),
    .q(taken_sync)
  );

  assign order_only = (order_error != '0) & (lookup_valid == '0);
  assign offer = (error_flags == '0) & ~taken_sync & (pending != '0) & ~order_only;
  assign reported = (events == '0) & (pending == '0) & (error_flags == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      error_flags <= '0;
    end else begin
      pending <= (offer ? 5'd0 : pending) | events;
      if (offer) begin
        error_flags <= pending;
      end else if (taken_sync) begin
        error_flags <= '0;
      end
    end
  end

  // order_address also keeps the first address of the pending report, from its first event to
  // the offer. An order event in the cycle of the offer would need the register at the same
  // edge, so the offer waits for a cycle without one.
  logic order_clk;

  fce_clock_gate u_order_gate (
    .clk(clk),
    .enable(((pending == '0) | offer) & ~order_only),
    .scan_en(scan_en),
    .gated_clk(order_clk)
  );

  always_ff @(posedge order_clk) begin
    order_address <= (lookup_valid != '0) ? {lookup_addr, 8'h00} : oerr_addr;
  end

  logic address_clk;

  fce_clock_gate u_address_gate (
    .clk(clk),
    .enable(offer),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    error_address <= order_address;
  end

  // lines passed, crossed in Gray code
  logic passed_q;
  logic [PROGRESS_BITS-1:0] progress_count;
  logic [PROGRESS_BITS-1:0] progress_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      passed_q <= 1'b0;
    end else begin
      passed_q <= line_passed;
    end
  end

  // two halves with a registered carry condition, so that no add spans the whole count
  localparam int LOW_BITS = PROGRESS_BITS / 2;
  localparam int HIGH_BITS = PROGRESS_BITS - LOW_BITS;

  logic low_full;

  always_comb begin
    if (start) begin
      progress_next = '0;
    end else begin
      progress_next[LOW_BITS-1:0] = progress_count[LOW_BITS-1:0] + LOW_BITS'(passed_q);
      progress_next[PROGRESS_BITS-1:LOW_BITS] = progress_count[PROGRESS_BITS-1:LOW_BITS] + HIGH_BITS'(passed_q & low_full);
    end
  end

  // no reset, so a reset of the clk domain keeps the last walk's count
  always_ff @(posedge clk) begin
    progress_count <= progress_next;
    progress_gray <= progress_next ^ (progress_next >> 1);
    low_full <= &progress_next[LOW_BITS-1:0];
  end

endmodule
