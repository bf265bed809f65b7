`timescale 1ns/1ps

module xcheck_tb;

  import fce_pkg::*;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime RESET_START = 2.0;
  localparam realtime CHECK_START = 50.0;
  localparam realtime RESET_END = 100.0;
  localparam int IDLE_CYCLES = 500;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic checking = 1'b0;
  bit tracing = $test$plusargs("trace");
  int errors = 0;

  // ports, instance and the list of control outputs
  `include "xcheck_dut.svh"

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // outputs are judged between clock edges, once reset has acted
  always @(negedge clk)
    if (checking) begin
      check_controls();
      if (tracing)
        trace_controls();
    end

  // every register word read over APB once the level is idle, at the top only
  localparam int LAST_WORD = 'h12;
  int reads = 0;

  task automatic register_reads();
`ifdef XCHECK_APB
    for (int word = 0; word <= LAST_WORD; word++) begin
      @(negedge pclk);
      apb_paddr = 12'(4 * word);
      apb_pwrite = 1'b0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      @(negedge pclk);
      apb_penable = 1'b1;
      if ($isunknown(apb_prdata)) begin
        $display("FAIL %0.3f ns: apb_prdata is %h in the read of word 0x%0h", $realtime, apb_prdata, word);
        errors++;
      end
      @(negedge pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      reads++;
    end
`endif
  endtask

  initial begin
    #(RESET_START);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(CHECK_START - RESET_START);
    checking = 1'b1;
    #(RESET_END - CHECK_START);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    register_reads();
    @(negedge clk);
    $display("checked from %0.1f ns to %0.1f ns, reset released at %0.1f ns, register reads %0d, errors %0d",
             CHECK_START, $realtime, RESET_END, reads, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
