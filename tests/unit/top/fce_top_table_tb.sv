`timescale 1ns/1ps
module fce_top_table_tb;
  import fce_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  logic rst;
  logic [1:0] cfg_format = FORMAT_RGBA8;
  logic cb_aw_valid = 0, cb_aw_ready = 0;
  logic [63:8] cb_aw_addr = '0;
  logic cb_stall;
  logic [LANES-1:0] disp_valid = '0;
  logic [SLOT_BITS-1:0] disp_slot = '0;
  logic [63:8] disp_tile_addr = '0;
  logic [LANES-1:0] done_valid = '0;
  logic [LANES-1:0][SLOT_BITS-1:0] done_slot = '0;
  logic scan_en = 0;
  logic [LANES-1:0] lookup_valid = '0;
  logic [LANES-1:0][SLOT_BITS-1:0] lookup_slot = '0;
  logic [63:8] lookup_addr;
  int edge_count = 0;
  int errors = 0;

  always #5 clk = ~clk;

  fce_reset_sync u_sync (.clk(clk), .rst_n(rst_n), .scan_mode(1'b0), .rst(rst));

  fce_top_table dut (.*);

  // advance to just after the next rising edge
  task automatic step();
    @(posedge clk);
    edge_count++;
    #1;
  endtask

  task automatic steps(int n);
    repeat (n) step();
  endtask

  task automatic expect_stall(logic value, string what);
    if (cb_stall !== value) begin
      $display("FAIL edge %0d: cb_stall=%b, expected %b (%s)", edge_count, cb_stall, value, what);
      errors++;
    end
  endtask

  // inputs set now are sampled at the next edge
  task automatic drive_disp(int lane, int slot, logic [63:8] address);
    disp_valid = '0;
    disp_valid[lane] = 1'b1;
    disp_slot = slot[SLOT_BITS-1:0];
    disp_tile_addr = address;
  endtask

  task automatic drive_done(int lane, int slot);
    done_valid[lane] = 1'b1;
    done_slot[lane] = slot[SLOT_BITS-1:0];
  endtask

  task automatic drive_cb(logic [63:8] address);
    cb_aw_valid = 1'b1;
    cb_aw_ready = 1'b1;
    cb_aw_addr = address;
  endtask

  task automatic idle_inputs();
    disp_valid = '0;
    done_valid = '0;
    cb_aw_valid = 1'b0;
    cb_aw_ready = 1'b0;
  endtask

  // stall profile after a transfer at edge t, checked from t+1 to t+last
  int t;

  initial begin
    // reset: cb_stall high from the first edge after rst_n falls
    #2;
    step();
    expect_stall(1, "in reset");
    steps(4);
    rst_n = 1;
    edge_count = 0;
    step();
    expect_stall(1, "edge 1 after rst_n rises");
    step();
    expect_stall(1, "edge 2 after rst_n rises");
    step();
    expect_stall(1, "edge 3 after rst_n rises");
    step();
    expect_stall(0, "edge 4 after rst_n rises");
    steps(3);

    // A: hit on an entry allocated earlier, released later
    drive_disp(1, 3, 56'h00_1234_5600);
    step();
    idle_inputs();
    steps(4);
    drive_cb(56'h00_1234_5600);
    step();
    t = edge_count;
    idle_inputs();
    step();
    expect_stall(0, "A t+1");
    step();
    expect_stall(1, "A t+2");
    steps(5);
    expect_stall(1, "A held");
    drive_done(1, 3);
    step();
    idle_inputs();
    expect_stall(1, "A at release edge");
    step();
    expect_stall(0, "A edge after release");
    steps(3);

    // B: tile allocated at t+1 is hit
    drive_cb(56'h00_0000_0a00);
    step();
    t = edge_count;
    idle_inputs();
    drive_disp(2, 5, 56'h00_0000_0a00);
    step();
    idle_inputs();
    expect_stall(0, "B t+1");
    step();
    expect_stall(1, "B t+2");
    steps(2);
    expect_stall(1, "B held until the release");
    drive_done(2, 5);
    step();
    idle_inputs();
    step();
    expect_stall(0, "B after release");
    steps(3);

    // C: tile allocated at t+2 is not hit
    drive_cb(56'h00_0000_0b00);
    step();
    idle_inputs();
    step();
    drive_disp(0, 0, 56'h00_0000_0b00);
    step();
    idle_inputs();
    expect_stall(0, "C t+2");
    step();
    expect_stall(0, "C t+3");
    drive_done(0, 0);
    step();
    idle_inputs();
    steps(3);

    // D: release at t+1 leaves no stall
    drive_disp(3, 15, 56'h00_0000_0c00);
    step();
    idle_inputs();
    steps(3);
    drive_cb(56'h00_0000_0c00);
    step();
    idle_inputs();
    drive_done(3, 15);
    step();
    idle_inputs();
    step();
    expect_stall(0, "D t+2");
    step();
    expect_stall(0, "D t+3");
    steps(3);

    // E: release at t+2 gives one stall cycle
    drive_disp(3, 14, 56'h00_0000_0d00);
    step();
    idle_inputs();
    steps(3);
    drive_cb(56'h00_0000_0d00);
    step();
    idle_inputs();
    step();
    drive_done(3, 14);
    step();
    idle_inputs();
    expect_stall(1, "E t+2");
    step();
    expect_stall(0, "E t+3");
    steps(3);

    // F: bit 8 compared for RGBA8, ignored for RGBA16F
    drive_disp(0, 7, 56'h00_0000_0e00);
    step();
    idle_inputs();
    steps(2);
    drive_cb(56'h00_0000_0e01);
    step();
    idle_inputs();
    steps(2);
    expect_stall(0, "F RGBA8 bit 8 differs");
    drive_done(0, 7);
    step();
    idle_inputs();
    steps(2);
    cfg_format = FORMAT_RGBA16F;
    drive_disp(0, 7, 56'h00_0000_0e00);
    step();
    idle_inputs();
    steps(2);
    drive_cb(56'h00_0000_0e01);
    step();
    idle_inputs();
    steps(2);
    expect_stall(1, "F RGBA16F bit 8 ignored");
    drive_done(0, 7);
    step();
    idle_inputs();
    step();
    expect_stall(0, "F released");
    cfg_format = FORMAT_RGBA8;
    steps(2);

    // G: two held tiles, stall until the later release; lookups
    drive_disp(1, 1, 56'h00_0000_1100);
    step();
    drive_disp(2, 2, 56'h00_0000_2200);
    step();
    idle_inputs();
    drive_cb(56'h00_0000_1100);
    step();
    drive_cb(56'h00_0000_2200);
    step();
    idle_inputs();
    lookup_slot[1] = 1;
    lookup_slot[2] = 2;
    lookup_slot[3] = 2;
    lookup_valid = 4'b0110;
    step();
    if (lookup_addr !== 56'h00_0000_1100) begin
      $display("FAIL lookup lane 1 first: %h", lookup_addr);
      errors++;
    end
    lookup_valid = 4'b1100;
    #1;
    if (lookup_addr !== 56'h00_0000_2200) begin
      $display("FAIL lookup lane 2 first: %h", lookup_addr);
      errors++;
    end
    lookup_valid = 4'b0000;
    expect_stall(1, "G both held");
    drive_done(1, 1);
    step();
    idle_inputs();
    steps(3);
    expect_stall(1, "G one still held");
    drive_done(2, 2);
    step();
    idle_inputs();
    expect_stall(1, "G release edge");
    step();
    expect_stall(0, "G after last release");

    // H: no transfer without ready
    drive_disp(0, 9, 56'h00_0000_3300);
    step();
    idle_inputs();
    cb_aw_valid = 1'b1;
    cb_aw_addr = 56'h00_0000_3300;
    step();
    idle_inputs();
    steps(3);
    expect_stall(0, "H valid without ready");
    drive_done(0, 9);
    step();
    idle_inputs();
    steps(2);

    // I: tiles allocated at t and at t-1 are hit
    drive_disp(1, 4, 56'h00_0000_4400);
    step();
    drive_disp(2, 4, 56'h00_0000_5500);
    drive_cb(56'h00_0000_5500);
    step();
    idle_inputs();
    step();
    expect_stall(0, "I t+1");
    step();
    expect_stall(1, "I t+2 allocated at t");
    drive_done(2, 4);
    step();
    idle_inputs();
    step();
    expect_stall(0, "I released");
    drive_cb(56'h00_0000_4400);
    step();
    idle_inputs();
    steps(2);
    expect_stall(1, "I older tile");
    drive_done(1, 4);
    step();
    idle_inputs();
    step();
    expect_stall(0, "I older tile released");

`ifdef BAD_DISPATCH
    disp_valid = 4'b0011;
    step();
    idle_inputs();
    steps(2);
`endif

    if (errors == 0) $display("PASS fce_top_table_tb");
    else $display("FAIL fce_top_table_tb: %0d errors", errors);
    $finish;
  end
endmodule
