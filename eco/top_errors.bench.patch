diff -ruN a/tb/bench.sh b/tb/bench.sh
--- a/tb/bench.sh
+++ b/tb/bench.sh
@@ -1,5 +1,5 @@
 #!/bin/bash
-# usage: tb/bench.sh [faults]
+# usage: tb/bench.sh [faults | PLUSARGS...]
 set -u
 cd "$(dirname "$0")/.."
 out=${BENCH_DIR:-build/bench}
@@ -18,6 +18,10 @@
   "+test=basic +seed=2 +ready_percent=30 +read_latency=80 +write_latency=60"
   "+test=basic +seed=3 +case=rgba16f"
   "+test=basic +seed=4 +case=errors"
+  "+test=hazard +case=hazard_rgba16f"
+  "+test=clear_walk"
+  "+test=preset_walk"
+  "+test=preset_clk_walk"
 )
 period=0.9804
 
@@ -65,6 +69,8 @@
 }
 
 if [ "${1:-}" != faults ]; then
+  # runs named on the command line replace the list
+  [ $# -gt 0 ] && runs=("$@")
   build "$out/obj" tb/*.sv
   passed=0
   failed=0
diff -ruN a/tb/fce_tb.sv b/tb/fce_tb.sv
--- a/tb/fce_tb.sv
+++ b/tb/fce_tb.sv
@@ -1144,7 +1144,15 @@
     end
   endtask
 
+  // +case may name several hazard cases, walked one after the other
   task automatic test_hazard();
+    string names [$];
+    split_list(case_override != "" ? case_override : "hazard_rgba8", names);
+    foreach (names[i])
+      hazard_walks(names[i]);
+  endtask
+
+  task automatic hazard_walks(input string name);
     localparam int EARLIEST = -10;
     localparam int LATEST = 3;
     localparam int AFTER_FIRST = -3;
@@ -1161,12 +1169,18 @@
     int drift;
     int kind = 0;
 
+    sweep_hits.delete();
+    sweep_misses.delete();
+    sweep_hits_after.delete();
+    sweep_misses_after.delete();
+    monitor.largest_fall = 0;
+    note($sformatf("hazard: case %s", name));
     set_timing(4, 4, 0, 100, 1'b0);
     backend_ready = 100;
     monitor.early_limit = 48;
 
     // learning walk: tile timing relative to the first metadata read
-    run_case("hazard_rgba8");
+    run_case(name);
     foreach (monitor.tiles[i]) begin
       learned_first.push_back(monitor.tiles[i].first < 0 ? -1 : monitor.tiles[i].first - monitor.anchor);
       learned_release.push_back(monitor.tiles[i].released < 0 ? -1 : monitor.tiles[i].released - monitor.anchor);
@@ -1175,7 +1189,7 @@
     end
     order.sort() with (learned_first[item]);
     if (order.size() == 0) begin
-      fail("hazard_rgba8 has no tile with work");
+      fail($sformatf("%s has no tile with work", name));
       return;
     end
 
@@ -1193,7 +1207,7 @@
           covered = 1'b0;
       if (covered)
         break;
-      load_case("hazard_rgba8");
+      load_case(name);
       program_case();
       start_walk();
       wait_anchor();
@@ -1232,7 +1246,7 @@
     end
 
     // every tile hit near its first access at once, so that stalls overlap and held writes queue up
-    load_case("hazard_rgba8");
+    load_case(name);
     program_case();
     start_walk();
     wait_anchor();
@@ -1248,7 +1262,7 @@
     transfers += monitor.transfers.size();
 
     // a hit followed by misses, and misses alone to idle and released tiles
-    load_case("hazard_rgba8");
+    load_case(name);
     program_case();
     start_walk();
     wait_anchor();
@@ -1716,6 +1730,414 @@
       fail($sformatf("%s: STATUS %h, expected %h", label, status, value));
   endtask
 
+  // errors against a running walk
+
+  // the interface gives no time from an error response at the ports to its STATUS bit; the flag crosses
+  // into pclk through two flip-flops, so 100 edges (ten pclk cycles) is ample
+  localparam longint STATUS_LAG = 100;
+
+  // lane read errors and reserved codes of the walk, in walk order, with their STATUS bits
+  int error_tiles [$];
+  logic [31:0] error_bits [$];
+  bit reported [string];
+
+  function automatic void fail_once(input string key, input string message);
+    if (reported.exists(key))
+      return;
+    reported[key] = 1'b1;
+    fail(message);
+  endfunction
+
+  task automatic find_errors();
+    error_tiles.delete();
+    error_bits.delete();
+    foreach (monitor.tiles[i]) begin
+      bit failing = 1'b0;
+      for (int sector = 0; sector < monitor.tiles[i].sectors; sector++)
+        if (window.fails_read(monitor.tiles[i].address + 64'(sector) * 32))
+          failing = 1'b1;
+      if (monitor.tiles[i].compressed && failing) begin
+        error_tiles.push_back(i);
+        error_bits.push_back(TILE_READ_ERROR);
+      end else if (!monitor.tiles[i].work && monitor.tiles[i].code != 4'h0) begin
+        error_tiles.push_back(i);
+        error_bits.push_back(CODE_ERROR);
+      end
+    end
+    if (error_tiles.size() < 2 || error_bits[0] != TILE_READ_ERROR ||
+        monitor.tiles[error_tiles[0]].address != {case_expect[2], case_expect[1]}) begin
+      fail($sformatf("%s needs a lane read error first, at ERROR_ADDR, and later errors", case_name));
+      finish();
+    end
+  endtask
+
+  // an error has arisen once its read response or its metadata line has come back at the ports
+  function automatic bit error_seen(int number);
+    int index = error_tiles[number];
+    if (error_bits[number] == TILE_READ_ERROR)
+      return monitor.tiles[index].released >= 0;
+    return monitor.lines[monitor.tiles[index].line].read_done;
+  endfunction
+
+  // poll STATUS until the walk's first error shows; the next error must still be on its way
+  task automatic wait_first_error();
+    logic [31:0] status;
+    logic [31:0] low;
+    logic [31:0] high;
+    int polls = 0;
+    do begin
+      repeat (40) @(posedge clk);
+      read_register(REG_STATUS, status);
+      polls++;
+      if (status != BUSY && status != (BUSY | TILE_READ_ERROR)) begin
+        fail($sformatf("STATUS %h while waiting for the first error, expected %h or %h", status, BUSY,
+                       BUSY | TILE_READ_ERROR));
+        finish();
+      end
+    end while (status == BUSY && polls < 500);
+    if (status == BUSY) begin
+      fail("first read error of the walk never showed in STATUS");
+      finish();
+    end
+    note($sformatf("STATUS %h at clk edge %0d", status, cycle));
+    read_register(REG_ERROR_ADDR_LO, low);
+    read_register(REG_ERROR_ADDR_HI, high);
+    if ({high, low} != monitor.tiles[error_tiles[0]].address)
+      fail($sformatf("ERROR_ADDR %h after the first error, expected %h", {high, low},
+                     monitor.tiles[error_tiles[0]].address));
+    if (error_seen(1)) begin
+      fail($sformatf("%s: the second error (tile %h) came back before software acted on the first", case_name,
+                     monitor.tiles[error_tiles[1]].address));
+      finish();
+    end
+  endtask
+
+  // STATUS, ERROR_ADDR and STATUS again: the address must agree with the bits read on either side
+  task automatic poll_errors(output logic [31:0] status, output longint unsigned address, output logic [31:0] later);
+    logic [31:0] low;
+    logic [31:0] high;
+    read_register(REG_STATUS, status);
+    read_register(REG_ERROR_ADDR_LO, low);
+    read_register(REG_ERROR_ADDR_HI, high);
+    read_register(REG_STATUS, later);
+    address = {high, low};
+  endtask
+
+  // W1C of every error bit while the walk runs: later errors set their bits again, and ERROR_ADDR
+  // takes the error whose bit is set first after the clear
+  task automatic test_clear_walk();
+    localparam logic [31:0] ERRORS = 32'hf8;
+    logic [31:0] status;
+    logic [31:0] later;
+    logic [31:0] expected = DONE;
+    logic [31:0] seen = '0;
+    logic [31:0] first_bits = '0;
+    longint unsigned address;
+    longint unsigned first;
+    longint unsigned loaded = 0;
+    longint unsigned candidates [$];
+    longint start;
+    int polls = 0;
+
+    set_timing(30, 30, 0, 100, 1'b0);
+    load_case("walk_errors_rgba8");
+    program_case();
+    start_walk();
+    find_errors();
+    first = monitor.tiles[error_tiles[0]].address;
+    for (int i = 1; i < error_tiles.size(); i++)
+      expected |= error_bits[i];
+    wait_first_error();
+
+    write_register(REG_STATUS, STICKY);
+    note($sformatf("STICKY written to STATUS at clk edge %0d", cycle));
+    if (monitor.finished() || error_seen(1)) begin
+      fail("walk ended or its second error came back before STATUS was cleared");
+      finish();
+    end
+
+    do begin
+      if (polls > 0)
+        repeat (40) @(posedge clk);
+      start = cycle;
+      poll_errors(status, address, later);
+      polls++;
+
+      if ((status & ~(BUSY | expected)) != 0)
+        fail_once("bits", $sformatf("STATUS %h after the clear, expected no bits beyond %h", status, BUSY | expected));
+      if (status[0] == status[1])
+        fail_once("busy", $sformatf("STATUS %h after the clear: BUSY and DONE must not be equal", status));
+      if (status[1] && !monitor.finished())
+        fail_once("done", $sformatf("DONE set before the walk ended at the ports: STATUS %h", status));
+      if ((seen & ~status) != 0 || ((seen | status) & ~later & STICKY) != 0)
+        fail_once("sticky", $sformatf("STATUS bits fell without a write: %h, then %h and %h", seen, status, later));
+      seen |= (status | later) & STICKY;
+
+      // a bit only after an error of its kind, and a read error's bit soon after it
+      for (int i = 1; i < error_tiles.size(); i++) begin
+        longint released = monitor.tiles[error_tiles[i]].released;
+        if ((status & error_bits[i]) != 0 && !error_seen(i)) begin
+          bit other = 1'b0;
+          for (int j = 1; j < error_tiles.size(); j++)
+            if (error_bits[j] == error_bits[i] && error_seen(j))
+              other = 1'b1;
+          if (!other)
+            fail_once($sformatf("early%0d", i), $sformatf("STATUS %h after the clear, bit %h set before any error of its kind",
+                                                          status, error_bits[i]));
+        end
+        if (error_bits[i] == TILE_READ_ERROR && released >= 0 && start > released + STATUS_LAG &&
+            (status & TILE_READ_ERROR) == 0)
+          fail_once($sformatf("late%0d", i), $sformatf("STATUS %h: TILE_READ_ERROR still clear %0d edges after the read error of tile %h at edge %0d",
+                                                       status, start - released, monitor.tiles[error_tiles[i]].address,
+                                                       released));
+      end
+
+      // the first poll with an error bit names the errors that may have come first; a code error is
+      // found inside the order partition, so the ports give no time for it
+      if (first_bits == 0 && (status & ERRORS) != 0) begin
+        first_bits = status & ERRORS;
+        for (int i = 1; i < error_tiles.size(); i++)
+          if ((first_bits & error_bits[i]) != 0 && error_seen(i))
+            candidates.push_back(monitor.tiles[error_tiles[i]].address);
+        note($sformatf("STATUS %h, the first error bits after the clear, at clk edge %0d", status, cycle));
+      end
+
+      // ERROR_ADDR keeps the cleared error until a bit is set, then one of those errors, and holds it
+      if ((later & ERRORS) == 0 && address != first)
+        fail_once("kept", $sformatf("ERROR_ADDR %h with STATUS %h, expected %h until a later error", address, later,
+                                    first));
+      if ((status & ERRORS) != 0) begin
+        if (loaded == 0) begin
+          loaded = address;
+          if (!(address inside {candidates}))
+            fail_once("address", $sformatf("ERROR_ADDR %h with STATUS %h, expected the first error after the clear (%s)",
+                                           address, status, address_list(candidates)));
+        end else if (address != loaded) begin
+          fail_once("moved", $sformatf("ERROR_ADDR %h with STATUS %h, was %h", address, status, loaded));
+        end
+      end
+    end while (status[0] && polls < 1000);
+
+    case_expect[0] = expected;
+    case_expect[4] = 32'd1;
+    if (candidates.size() > 0)
+      {case_expect[2], case_expect[1]} = loaded inside {candidates} ? loaded : candidates[0];
+    else
+      fail("no error bit set after the clear");
+    check_outcome(status);
+  endtask
+
+  function automatic string address_list(longint unsigned addresses [$]);
+    string text = "";
+    foreach (addresses[i])
+      text = {text, i > 0 ? " or " : "", $sformatf("%h", addresses[i])};
+    return text;
+  endfunction
+
+  // presetn while the walk runs, after its first error: every register reads its reset value until the
+  // walk's end, which sets DONE and the walk's error bits together
+  task automatic test_preset_walk();
+    logic [31:0] status;
+    logic [31:0] later;
+    longint unsigned address;
+    int polls = 0;
+
+    set_timing(30, 30, 0, 100, 1'b0);
+    load_case("walk_errors_rgba8");
+    program_case();
+    start_walk();
+    find_errors();
+    wait_first_error();
+
+    @(posedge pclk);
+    #2.0;
+    presetn = 1'b0;
+    repeat (3) @(posedge pclk);
+    #3.0;
+    presetn = 1'b1;
+    note($sformatf("presetn high again at clk edge %0d", cycle));
+    reset_shadow();
+    repeat (3) @(posedge pclk);
+    expect_reset_values("after presetn with an error reported", 1'b1);
+    if (monitor.finished()) begin
+      fail("walk ended before the registers could be read after presetn");
+      finish();
+    end
+
+    do begin
+      repeat (40) @(posedge clk);
+      poll_errors(status, address, later);
+      polls++;
+      if (status != 32'd0 && status != case_expect[0])
+        fail_once("bits", $sformatf("STATUS %h after presetn, expected 0 until the walk's end, then %h", status,
+                                    case_expect[0]));
+      if (status != 32'd0 && !monitor.finished())
+        fail_once("done", $sformatf("STATUS %h before the walk ended at the ports", status));
+      if (later == 32'd0 && address != 0)
+        fail_once("address", $sformatf("ERROR_ADDR %h after presetn with STATUS 0, expected 0", address));
+      if (status == case_expect[0]) begin
+        bit known = 1'b0;
+        foreach (error_tiles[i])
+          if (monitor.tiles[error_tiles[i]].address == address)
+            known = 1'b1;
+        if (!known)
+          fail_once("known", $sformatf("ERROR_ADDR %h at the walk's end is no error of the walk", address));
+      end
+    end while (!status[1] && polls < 1000);
+
+    if (status != case_expect[0])
+      fail($sformatf("STATUS %h at the end of the walk after presetn, expected %h", status, case_expect[0]));
+    expect_register(REG_PROGRESS, case_expect[3], "walk's end after presetn");
+    drain();
+    monitor.end_walk(1'b1, 1'b1);
+    report_walk("after presetn");
+    if (window.compare("walk after presetn") != 0)
+      fail("walk after presetn left the wrong memory");
+  endtask
+
+  // presetn and then rst_n in one walk, and a second walk after them: the cut walk may report anything,
+  // while the second walk's error must show, load ERROR_ADDR, raise irq and clear as usual
+  task automatic test_preset_clk_walk();
+    localparam logic [31:0] ENABLED = 32'hf8;
+    logic [31:0] status;
+    logic [31:0] later;
+    logic [31:0] own;
+    logic [31:0] final_status;
+    longint unsigned address;
+    longint unsigned expected_address;
+    longint deadline;
+    longint released;
+    longint start;
+    longint seen_at = -1;
+    int index;
+    int polls = 0;
+    bit cleared = 1'b0;
+    bit seen_busy = 1'b0;
+
+    reported.delete();
+    set_timing(30, 30, 0, 100, 1'b0);
+    load_case("walk_errors_rgba8");
+    program_case();
+    start_walk();
+    find_errors();
+    wait_first_error();
+
+    // presetn
+    @(posedge pclk);
+    #2.0;
+    presetn = 1'b0;
+    repeat (3) @(posedge pclk);
+    #3.0;
+    presetn = 1'b1;
+    reset_shadow();
+    note($sformatf("presetn high again at clk edge %0d", cycle));
+
+    // rst_n once the next error response has come back and has had time to reach STATUS
+    deadline = cycle + 40000;
+    while (!error_seen(1) && !monitor.finished() && cycle < deadline)
+      @(posedge clk);
+    if (!error_seen(1)) begin
+      fail($sformatf("walk of %s ended or stalled before its error at %h came back", case_name,
+                     monitor.tiles[error_tiles[1]].address));
+      finish();
+    end
+    released = monitor.tiles[error_tiles[1]].released;
+    while (cycle < released + STATUS_LAG)
+      @(posedge clk);
+    poll_errors(status, address, later);
+    note($sformatf("after presetn: STATUS %h, ERROR_ADDR %h, STATUS %h at clk edge %0d, error of tile %h back at edge %0d",
+                   status, address, later, cycle, monitor.tiles[error_tiles[1]].address, released));
+    if (monitor.finished()) begin
+      fail("walk ended before rst_n could cut it");
+      finish();
+    end
+    @(posedge clk);
+    pulse_rst_n(4);
+    note($sformatf("rst_n high again at clk edge %0d", cycle));
+
+    // the cut walk's traffic must stop, and its STATUS is only recorded
+    repeat (200) @(posedge clk);
+    if (monitor.walk_active)
+      fail("walk still active in the bench after rst_n");
+    poll_errors(status, address, later);
+    note($sformatf("after rst_n: STATUS %h, ERROR_ADDR %h, STATUS %h at clk edge %0d", status, address, later,
+                   cycle));
+
+    // second walk with interrupts on error bits
+    load_case("error_single_read");
+    program_case();
+    write_register(REG_IRQ_ENABLE, ENABLED);
+    shadow[REG_IRQ_ENABLE[6:2]] = ENABLED;
+    own = case_expect[0] & ENABLED;
+    expected_address = {case_expect[2], case_expect[1]};
+    start_walk();
+    index = monitor.tile_at(expected_address);
+    if (index < 0 || own != TILE_READ_ERROR) begin
+      fail($sformatf("%s needs a single lane read error", case_name));
+      finish();
+    end
+
+    do begin
+      repeat (40) @(posedge clk);
+      start = cycle;
+      poll_errors(status, address, later);
+      polls++;
+      released = monitor.tiles[index].released;
+
+      if (((status | later) & ~(BUSY | DONE | own)) != 0)
+        fail_once("second bits", $sformatf("STATUS %h, then %h in the second walk, expected no bits beyond %h",
+                                           status, later, BUSY | DONE | own));
+      if (status[1] && !monitor.finished())
+        fail_once("second done", $sformatf("DONE set before the second walk ended at the ports: STATUS %h", status));
+      if ((status & own) != 0 && released < 0)
+        fail_once("second early", $sformatf("STATUS %h before the read error of tile %h came back", status,
+                                            expected_address));
+      if (!cleared && released >= 0 && start > released + STATUS_LAG && (status & own) == 0)
+        fail_once("second late", $sformatf("STATUS %h: TILE_READ_ERROR still clear %0d edges after the read error of tile %h at edge %0d",
+                                           status, start - released, expected_address, released));
+
+      // the bit names the error, drives irq and clears on a write of 1
+      if (!cleared && (status & own) != 0) begin
+        seen_at = start;
+        seen_busy = status[0];
+        note($sformatf("second walk: STATUS %h at clk edge %0d, %0d edges after the read error of tile %h", status,
+                       start, start - released, expected_address));
+        if (address != expected_address)
+          fail($sformatf("ERROR_ADDR %h with STATUS %h in the second walk, expected %h", address, status,
+                         expected_address));
+        repeat (3) @(posedge pclk);
+        if (!irq)
+          fail($sformatf("irq low with STATUS %h and IRQ_ENABLE %h", later, ENABLED));
+        write_register(REG_STATUS, own);
+        read_register(REG_STATUS, later);
+        cleared = 1'b1;
+        note($sformatf("second walk: STATUS %h after the write of %h at clk edge %0d", later, own, cycle));
+        if ((later & own) != 0)
+          fail($sformatf("STATUS %h after the write of %h, expected the bit clear", later, own));
+        if ((later & ENABLED) == 0) begin
+          repeat (3) @(posedge pclk);
+          if (irq)
+            fail($sformatf("irq high with STATUS %h and IRQ_ENABLE %h", later, ENABLED));
+        end
+        status = later;
+      end
+    end while (status[0] && polls < 1000);
+
+    if (!cleared)
+      fail("TILE_READ_ERROR of the second walk never showed in STATUS");
+    else if (!seen_busy)
+      fail($sformatf("TILE_READ_ERROR of the second walk first showed at clk edge %0d, after the walk had ended",
+                     seen_at));
+    read_register(REG_STATUS, final_status);
+    if ((final_status & ENABLED) == 0) begin
+      repeat (3) @(posedge pclk);
+      if (irq)
+        fail($sformatf("irq high with STATUS %h and IRQ_ENABLE %h", final_status, ENABLED));
+    end
+    case_expect[0] = cleared ? DONE : DONE | own;
+    check_outcome(final_status);
+  endtask
+
 
   // run control
 
@@ -1773,32 +2195,56 @@
     presetn = 1'b1;
     repeat (4) @(posedge pclk);
 
-    case (test)
-      "basic", "formats", "cleared", "errors", "hazard", "clk_reset", "pclk_reset", "regs", "workload":
-        tests_go = 1'b1;
-      default: begin
-        fail($sformatf("unknown test %s", test));
-        finish();
-      end
-    endcase
-  end
-
-  // each test runs from its own process
-  bit tests_go = 1'b0;
+    split_list(test, test_list);
+    foreach (test_list[i]) begin
+      case (test_list[i])
+        "basic", "formats", "cleared", "errors", "hazard", "clk_reset", "pclk_reset", "regs", "workload",
+        "clear_walk", "preset_walk", "preset_clk_walk":
+          ;
+        default: begin
+          fail($sformatf("unknown test %s", test_list[i]));
+          finish();
+        end
+      endcase
+    end
 
-  task automatic conclude();
+    // a list of tests runs them one after the other in the same simulation
+    foreach (test_list[i]) begin
+      current_test = test_list[i];
+      ->test_start;
+      @(test_end);
+    end
     repeat (20) @(posedge clk);
     finish();
-  endtask
+  end
+
+  // each test runs from its own process
+  string test_list [$];
+  string current_test = "";
+  event test_start;
+  event test_end;
+
+  function automatic void split_list(input string text, ref string items [$]);
+    int start = 0;
+    items.delete();
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        items.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
 
-  initial begin wait (tests_go); if (test == "basic") begin test_basic(); conclude(); end end
-  initial begin wait (tests_go); if (test == "formats") begin test_formats(); conclude(); end end
-  initial begin wait (tests_go); if (test == "cleared") begin test_cleared(); conclude(); end end
-  initial begin wait (tests_go); if (test == "errors") begin test_errors(); conclude(); end end
-  initial begin wait (tests_go); if (test == "hazard") begin test_hazard(); conclude(); end end
-  initial begin wait (tests_go); if (test == "clk_reset") begin test_clk_reset(); conclude(); end end
-  initial begin wait (tests_go); if (test == "pclk_reset") begin test_pclk_reset(); conclude(); end end
-  initial begin wait (tests_go); if (test == "regs") begin test_regs(); conclude(); end end
-  initial begin wait (tests_go); if (test == "workload") begin test_workload(); conclude(); end end
+  initial forever begin @(test_start); if (current_test == "basic") begin test_basic(); ->test_end; end end
+  initial forever begin @(test_start); if (current_test == "formats") begin test_formats(); ->test_end; end end
+  initial forever begin @(test_start); if (current_test == "cleared") begin test_cleared(); ->test_end; end end
+  initial forever begin @(test_start); if (current_test == "errors") begin test_errors(); ->test_end; end end
+  initial forever begin @(test_start); if (current_test == "hazard") begin test_hazard(); ->test_end; end end
+  initial forever begin @(test_start); if (current_test == "clk_reset") begin test_clk_reset(); ->test_end; end end
+  initial forever begin @(test_start); if (current_test == "pclk_reset") begin test_pclk_reset(); ->test_end; end end
+  initial forever begin @(test_start); if (current_test == "regs") begin test_regs(); ->test_end; end end
+  initial forever begin @(test_start); if (current_test == "workload") begin test_workload(); ->test_end; end end
+  initial forever begin @(test_start); if (current_test == "clear_walk") begin test_clear_walk(); ->test_end; end end
+  initial forever begin @(test_start); if (current_test == "preset_walk") begin test_preset_walk(); ->test_end; end end
+  initial forever begin @(test_start); if (current_test == "preset_clk_walk") begin test_preset_clk_walk(); ->test_end; end end
 
 endmodule
