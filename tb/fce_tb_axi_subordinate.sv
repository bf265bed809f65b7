`timescale 1ns/1ps

module fce_tb_axi_subordinate #(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  longint cycle,
  input  int unsigned seed,
  input  int read_latency,
  input  int write_latency,
  input  int latency_spread,
  input  int ready_percent,
  input  bit reorder,
  input  bit ready_in_reset,
  input  logic [1:0] format,

  input  logic arvalid,
  output logic arready,
  input  logic [63:0] araddr,
  input  logic [fce_pkg::SLOT_BITS-1:0] arid,
  input  logic [7:0] arlen,

  output logic rvalid,
  input  logic rready,
  output logic [255:0] rdata,
  output logic [fce_pkg::SLOT_BITS-1:0] rid,
  output logic [1:0] rresp,
  output logic rlast,

  input  logic awvalid,
  output logic awready,
  input  logic [63:0] awaddr,
  input  logic [fce_pkg::SLOT_BITS-1:0] awid,
  input  logic [7:0] awlen,

  input  logic wvalid,
  output logic wready,
  input  logic [255:0] wdata,
  input  logic wlast,

  output logic bvalid,
  input  logic bready,
  output logic [fce_pkg::SLOT_BITS-1:0] bid,
  output logic [1:0] bresp
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam int SLOTS = fce_pkg::SLOTS;

  typedef struct {
    logic [fce_pkg::SLOT_BITS-1:0] id;
    longint unsigned address;
    int beats;
    longint due;
    logic [1:0] resp;
  } burst_t;

  string name = (PORT == 0) ? "meta" : $sformatf("lane%0d", PORT - 1);

  burst_t reads [$];
  burst_t writes [$];
  burst_t responses [$];

  // read data channel
  burst_t r_burst;
  bit r_active = 1'b0;
  bit r_offered = 1'b0;
  int r_beat = 0;

  // write response channel
  burst_t b_burst;
  bit b_offered = 1'b0;

  int w_beat = 0;
  bit ar_ready_q = 1'b0;
  bit aw_ready_q = 1'b0;
  bit w_ready_q = 1'b0;

  // manager-side protocol tracking
  bit ar_waiting = 1'b0;
  bit aw_waiting = 1'b0;
  bit w_waiting = 1'b0;
  logic [63:0] ar_address_q = '0;
  logic [fce_pkg::SLOT_BITS-1:0] ar_id_q = '0;
  logic [7:0] ar_length_q = '0;
  logic [63:0] aw_address_q = '0;
  logic [fce_pkg::SLOT_BITS-1:0] aw_id_q = '0;
  logic [7:0] aw_length_q = '0;
  logic [255:0] w_data_q = '0;
  logic w_last_q = 1'b0;
  int aw_offers = 0;
  int w_bursts = 0;
  bit w_started = 1'b0;

  int unsigned random_state = 32'h1;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rid = '0;
    rresp = '0;
    rlast = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    r_burst = '{default: '0};
    b_burst = '{default: '0};
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic int spread();
    if (latency_spread <= 0)
      return 0;
    return int'(next_random() % (latency_spread + 1));
  endfunction

  function automatic void fail(string message);
    fce_tb.fail($sformatf("%s port: %s", name, message));
  endfunction

  function automatic void reset_state();
    reads.delete();
    writes.delete();
    responses.delete();
    r_active = 1'b0;
    r_offered = 1'b0;
    r_beat = 0;
    b_offered = 1'b0;
    w_beat = 0;
    ar_ready_q = ready_in_reset;
    aw_ready_q = ready_in_reset;
    w_ready_q = 1'b0;
    ar_waiting = 1'b0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    aw_offers = 0;
    w_bursts = 0;
    w_started = 1'b0;
    random_state = seed ^ (32'h9e3779b9 * (PORT + 1));
    if (random_state == 0)
      random_state = 32'h1;
  endfunction

  // request checks
  function automatic void check_read_request();
    int lane = PORT - 1;
    if (PORT == 0) begin
      if (arlen != 8'd1)
        fail($sformatf("metadata read with arlen %0d", arlen));
      if (arid != 4'd0)
        fail($sformatf("metadata read with arid %0d", arid));
      if (araddr[5:0] != 6'd0)
        fail($sformatf("metadata read address %h not line aligned", araddr));
    end else begin
      if (araddr[10:9] != 2'(lane))
        fail($sformatf("read address %h belongs to lane %0d", araddr, araddr[10:9]));
      if (araddr[7:0] != 8'd0 || (format == 2'd1 && araddr[8]))
        fail($sformatf("read address %h not tile aligned", araddr));
      if (int'(arlen) >= (format == 2'd1 ? 6 : 3))
        fail($sformatf("read of %0d sectors exceeds the format's largest compressed tile", arlen + 1));
      if (int'(arid) >= SLOTS)
        fail($sformatf("arid %0d out of range", arid));
    end
  endfunction

  function automatic void check_write_request();
    int lane = PORT - 1;
    if (PORT == 0) begin
      if (awlen != 8'd1)
        fail($sformatf("metadata write with awlen %0d", awlen));
      if (awid != 4'd0)
        fail($sformatf("metadata write with awid %0d", awid));
      if (awaddr[5:0] != 6'd0)
        fail($sformatf("metadata write address %h not line aligned", awaddr));
    end else begin
      if (awaddr[10:9] != 2'(lane))
        fail($sformatf("write address %h belongs to lane %0d", awaddr, awaddr[10:9]));
      if (awaddr[7:0] != 8'd0 || (format == 2'd1 && awaddr[8]))
        fail($sformatf("write address %h not tile aligned", awaddr));
      if (awlen != (format == 2'd1 ? 8'd15 : 8'd7))
        fail($sformatf("tile write with awlen %0d in format %0d", awlen, format));
      if (int'(awid) >= SLOTS)
        fail($sformatf("awid %0d out of range", awid));
    end
  endfunction

  function automatic void check_manager();
    if (ar_waiting && (!arvalid || araddr != ar_address_q || arid != ar_id_q || arlen != ar_length_q))
      fail("AR dropped or changed before arready");
    if (aw_waiting && (!awvalid || awaddr != aw_address_q || awid != aw_id_q || awlen != aw_length_q))
      fail("AW dropped or changed before awready");
    if (w_waiting && (!wvalid || wdata != w_data_q || wlast != w_last_q))
      fail("W dropped or changed before wready");
    if (arvalid && !ar_waiting)
      check_read_request();
    if (awvalid && !aw_waiting) begin
      check_write_request();
      aw_offers++;
    end
    if (wvalid && !w_started && aw_offers <= w_bursts)
      fail("write data offered ahead of its address");
    if (PORT == 0 && r_offered && !rready)
      fail("rready low while read data is offered");
    if (b_offered && !bready)
      fail("bready low while a write response is offered");
  endfunction

  function automatic void note_manager();
    ar_waiting = arvalid && !ar_ready_q;
    aw_waiting = awvalid && !aw_ready_q;
    w_waiting = wvalid && !w_ready_q;
    ar_address_q = araddr;
    ar_id_q = arid;
    ar_length_q = arlen;
    aw_address_q = awaddr;
    aw_id_q = awid;
    aw_length_q = awlen;
    w_data_q = wdata;
    w_last_q = wlast;
  endfunction

  function automatic logic [1:0] read_response(longint unsigned start, int beat);
    if (!fce_tb.window.contains(start + 64'(beat) * 32))
      return DECERR;
    if (fce_tb.window.fails_read(start))
      return SLVERR;
    return OKAY;
  endfunction

  // oldest burst of each ID that is due, picked at random between IDs when reordering
  function automatic int pick(ref burst_t queue [$], input longint now);
    int candidates [$];
    bit [15:0] seen = '0;
    for (int i = 0; i < queue.size(); i++) begin
      if (!seen[queue[i].id] && queue[i].due <= now)
        candidates.push_back(i);
      seen[queue[i].id] = 1'b1;
      if (!reorder)
        break;
    end
    if (candidates.size() == 0)
      return -1;
    if (!reorder)
      return candidates[0];
    return candidates[next_random() % candidates.size()];
  endfunction

  function automatic void step();
    longint now = cycle;
    int index;
    bit r_hold = r_offered && !rready;

    check_manager();

    // read data handshake
    if (r_offered && rready) begin
      r_beat++;
      if (r_beat == r_burst.beats)
        r_active = 1'b0;
    end

    // read request handshake
    if (arvalid && ar_ready_q) begin
      burst_t burst;
      burst.id = arid;
      burst.address = araddr;
      burst.beats = int'(arlen) + 1;
      burst.due = now + longint'(read_latency + spread());
      burst.resp = OKAY;
      reads.push_back(burst);
    end

    // write response handshake
    if (b_offered && bready)
      b_offered = 1'b0;

    // write request handshake
    if (awvalid && aw_ready_q) begin
      burst_t burst;
      burst.id = awid;
      burst.address = awaddr;
      burst.beats = int'(awlen) + 1;
      burst.due = 0;
      burst.resp = OKAY;
      if (!fce_tb.window.contains(awaddr) || !fce_tb.window.contains(awaddr + 64'(awlen) * 32))
        burst.resp = DECERR;
      else if (fce_tb.window.fails_write(awaddr))
        burst.resp = SLVERR;
      writes.push_back(burst);
    end

    // write data handshake
    if (wvalid && w_ready_q) begin
      if (writes.size() == 0) begin
        fail("write data accepted with no address");
      end else begin
        if (wlast != (w_beat == writes[0].beats - 1))
          fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst", wlast, w_beat, writes[0].beats));
        if (writes[0].resp == OKAY)
          fce_tb.window.write_sector(writes[0].address + 64'(w_beat) * 32, wdata);
        w_beat++;
        w_started = 1'b1;
        if (w_beat == writes[0].beats) begin
          burst_t burst = writes.pop_front();
          burst.due = now + longint'(write_latency + spread());
          responses.push_back(burst);
          w_beat = 0;
          w_started = 1'b0;
          w_bursts++;
        end
      end
    end

    note_manager();

    // next read beat. A lane may hold rready low, and a beat it has not taken stays on the channel
    // unchanged, since the window may have been written since it was read.
    if (!r_hold) begin
      r_offered = 1'b0;
      if (r_active) begin
        r_offered = ready_percent >= 100 || chance(ready_percent);
      end else begin
        index = pick(reads, now + 1);
        if (index >= 0 && (ready_percent >= 100 || chance(ready_percent))) begin
          r_burst = reads[index];
          reads.delete(index);
          r_active = 1'b1;
          r_beat = 0;
          r_offered = 1'b1;
        end
      end
      if (r_offered) begin
        rvalid <= 1'b1;
        rdata <= fce_tb.window.read_sector(r_burst.address + 64'(r_beat) * 32);
        rid <= r_burst.id;
        rresp <= read_response(r_burst.address, r_beat);
        rlast <= (r_beat == r_burst.beats - 1);
      end else begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
      end
    end

    // next write response
    if (!b_offered) begin
      index = pick(responses, now + 1);
      if (index >= 0 && (ready_percent >= 100 || chance(ready_percent))) begin
        b_burst = responses[index];
        responses.delete(index);
        b_offered = 1'b1;
      end
    end
    bvalid <= b_offered;
    bid <= b_burst.id;
    bresp <= b_burst.resp;

    // ready back-pressure
    ar_ready_q = ready_percent >= 100 || chance(ready_percent);
    aw_ready_q = ready_percent >= 100 || chance(ready_percent);
    w_ready_q = writes.size() > 0 && (ready_percent >= 100 || chance(ready_percent));
    arready <= ar_ready_q;
    awready <= aw_ready_q;
    wready <= w_ready_q;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_state();
      arready <= ar_ready_q;
      awready <= aw_ready_q;
      wready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      step();
    end
  end

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && responses.size() == 0 && !r_active && !b_offered;
  endfunction

endmodule
