module fce_top_sequencer
  import fce_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic start,
  input  logic load,
  output logic walk_end,

  input  logic [63:8] surface_base,
  input  logic [63:6] meta_base,
  input  logic [31:8] pitch,
  input  logic [15:0] width,
  input  logic [15:0] height,
  input  logic [1:0] cfg_format,

  output logic lreq_valid,
  input  logic lreq_ready,
  output logic [63:6] lreq_meta_addr,
  output logic [63:8] lreq_tile_addr,
  output logic [7:0] lreq_count,

  input  logic order_idle
);

  // walk geometry, copied at the start
  logic [31:8] row_pitch;
  logic [15:0] row_width;

  // running position
  logic [63:8] row_address;
  logic [63:8] line_address;
  logic [15:0] remaining;
  logic [15:0] rows_left;
  logic sent_all;

  // request handshake and settle
  logic transfer;
  logic stepping;
  logic settling;
  logic order_idle_q;

  assign transfer = lreq_valid & lreq_ready;

  // next line, one step every second cycle at most
  logic wide16;
  logic more_in_row;
  logic last_row;
  logic [63:8] row_next;
  logic [63:8] line_step;
  logic [63:6] meta_next;
  logic [63:8] line_next;
  logic [15:0] remaining_next;
  logic [7:0] count_next;

  assign wide16 = (cfg_format == FORMAT_RGBA16F);
  assign more_in_row = (remaining[15:8] != '0) | remaining[7] & (remaining[6:0] != '0);
  assign last_row = (rows_left == 16'd1);

  // the long increments are cut into 16-bit segments whose carries come from registered flags
  // the flags trail their registers by one cycle, which is safe because the registers change only
  // at the start and in stepping cycles, and a stepping cycle never follows either directly
  logic [2:0] meta_full;
  logic [2:0] line_full;
  logic row_full;

  always_ff @(posedge clk) begin
    meta_full[0] <= &lreq_meta_addr[21:6];
    meta_full[1] <= &lreq_meta_addr[37:22];
    meta_full[2] <= &lreq_meta_addr[53:38];
    line_full[0] <= wide16 ? &line_address[30:16] : &line_address[30:15];
    line_full[1] <= &line_address[46:31];
    line_full[2] <= &line_address[62:47];
    row_full <= &row_address[47:32];
  end

  assign meta_next[21:6] = lreq_meta_addr[21:6] + 16'd1;
  assign meta_next[37:22] = lreq_meta_addr[37:22] + 16'(meta_full[0]);
  assign meta_next[53:38] = lreq_meta_addr[53:38] + 16'(&meta_full[1:0]);
  assign meta_next[63:54] = lreq_meta_addr[63:54] + 10'(&meta_full);

  // 128 tiles are 32 KiB, or 64 KiB for RGBA16F
  assign line_step[14:8] = line_address[14:8];
  assign line_step[30:15] = line_address[30:15] + (wide16 ? 16'd2 : 16'd1);
  assign line_step[46:31] = line_address[46:31] + 16'(line_full[0]);
  assign line_step[62:47] = line_address[62:47] + 16'(&line_full[1:0]);
  assign line_step[63] = line_address[63] ^ (&line_full);

  // the pitch reaches bit 31 only, so the upper half takes a precomputed increment by carry select
  logic row_carry;
  logic [63:32] row_high_plus;

  assign {row_carry, row_next[31:8]} = {1'b0, row_address[31:8]} + {1'b0, row_pitch};
  assign row_high_plus[47:32] = row_address[47:32] + 16'd1;
  assign row_high_plus[63:48] = row_address[63:48] + 16'(row_full);
  assign row_next[63:32] = row_carry ? row_high_plus : row_address[63:32];

  always_comb begin
    if (load) begin
      line_next = line_address;
      remaining_next = remaining;
    end else if (more_in_row) begin
      line_next = line_step;
      remaining_next = remaining - 16'd128;
    end else begin
      line_next = row_next;
      remaining_next = row_width;
    end
    count_next = (remaining_next[15:7] != '0) ? 8'd128 : {1'b0, remaining_next[6:0]};
  end

  // register groups, each behind its own clock gate
  logic geometry_clk;
  logic line_clk;
  logic meta_clk;
  logic row_clk;

  fce_clock_gate u_geometry_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(geometry_clk)
  );

  fce_clock_gate u_line_gate (
    .clk(clk),
    .enable(start | load | stepping),
    .scan_en(scan_en),
    .gated_clk(line_clk)
  );

  fce_clock_gate u_meta_gate (
    .clk(clk),
    .enable(start | stepping),
    .scan_en(scan_en),
    .gated_clk(meta_clk)
  );

  fce_clock_gate u_row_gate (
    .clk(clk),
    .enable(start | stepping & ~more_in_row),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge geometry_clk) begin
    row_pitch <= pitch;
    row_width <= width;
  end

  // the request fields load at the start too, and LOAD overwrites them before lreq_valid rises
  always_ff @(posedge line_clk) begin
    if (start) begin
      line_address <= surface_base;
      remaining <= width;
    end else begin
      line_address <= line_next;
      remaining <= remaining_next;
    end
    lreq_tile_addr[63:9] <= line_next[63:9];
    lreq_tile_addr[8] <= line_next[8] & ~wide16;
    lreq_count <= count_next;
  end

  always_ff @(posedge meta_clk) begin
    if (start) begin
      lreq_meta_addr <= meta_base;
    end else begin
      lreq_meta_addr <= meta_next;
    end
  end

  always_ff @(posedge row_clk) begin
    if (start) begin
      row_address <= surface_base;
      rows_left <= height;
    end else begin
      row_address <= row_next;
      rows_left <= rows_left - 16'd1;
    end
  end

  // an empty surface sends nothing
  logic last_line;

  assign last_line = ~more_in_row & last_row;

  always_ff @(posedge clk) begin
    if (load) begin
      sent_all <= (remaining == '0) | (rows_left == '0);
    end else if (stepping & last_line) begin
      sent_all <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lreq_valid <= 1'b0;
      stepping <= 1'b0;
      settling <= 1'b0;
      order_idle_q <= 1'b0;
    end else begin
      if (load) begin
        lreq_valid <= (remaining != '0) & (rows_left != '0);
      end else if (transfer) begin
        lreq_valid <= 1'b0;
      end else if (stepping) begin
        lreq_valid <= ~last_line;
      end
      stepping <= transfer;
      settling <= stepping;
      order_idle_q <= order_idle;
    end
  end

  // order_idle_q is trusted from the third edge after the last transfer
  assign walk_end = sent_all & ~settling & order_idle_q;

endmodule
