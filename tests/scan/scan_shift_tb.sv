`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime SETTLE = 9.43;

  logic shift_clk = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  // chain count, lengths and parities
  `include "scan_shift_chains.svh"

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  logic [CHAINS-1:0] sent [0:SHIFTS-1];
  int errors = 0;
  int reported [CHAINS];
  int seed = 17;

  // the function-mode SDC gives scan_en and scan_mode a multicycle of 10 clk
  // periods (9.43 ns at 0.943 ns). This assertion shows only that the bench
  // keeps that distance from a change of either to the next rising edge, and
  // nothing about the timing of the netlist.
  realtime last_change = -1.0e9;
  always @(scan_en or scan_mode) last_change = $realtime;
  always @(posedge shift_clk)
    if ($realtime - last_change < SETTLE) begin
      $display("FAIL protocol: clock edge at %0.3f ns, %0.3f ns after scan_en or scan_mode changed",
               $realtime, $realtime - last_change);
      $display("SCAN FAIL");
      $finish;
    end

  // one shift period with the clock low, for a change of scan_en or scan_mode
  task automatic pause();
    #(SHIFT_PERIOD);
  endtask

  // compare, drive the next bit, then one clock pulse
  task automatic shift(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = LENGTHS[16*chain +: 16];
      if (cycle >= length && cycle - length < SHIFTS) begin
        logic expected = sent[cycle - length][chain] ^ PARITIES[chain];
        if (scan_out[chain] !== expected) begin
          errors++;
          if (reported[chain] < 5)
            $display("FAIL chain %0d: shift %0d, scan_out %b, expected %b", chain, cycle,
                     scan_out[chain], expected);
          reported[chain]++;
        end
      end
    end
    if (cycle < SHIFTS) begin
      sent[cycle] = $urandom;
      scan_in = sent[cycle];
      #(SHIFT_PERIOD / 2) shift_clk = 1'b1;
      #(SHIFT_PERIOD / 2) shift_clk = 1'b0;
    end
  endtask

  initial begin
    void'($urandom(seed));
    foreach (reported[chain]) reported[chain] = 0;
    pause();
    scan_mode = 1'b1;
    pause();
    scan_en = 1'b1;

    // the planted protocol fault leaves out the pause before the first edge
    if (!$test$plusargs("early_scan_en"))
      pause();

    for (int cycle = 0; cycle <= SHIFTS; cycle++)
      shift(cycle);

    pause();
    scan_en = 1'b0;
    pause();
    scan_mode = 1'b0;
    pause();

    for (int chain = 0; chain < CHAINS; chain++)
      if (reported[chain] > 5)
        $display("FAIL chain %0d: %0d mismatches in all", chain, reported[chain]);
    $display("shifts %0d, chains %0d, errors %0d", SHIFTS, CHAINS, errors);
    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
