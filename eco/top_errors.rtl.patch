diff -ruN a/rtl/fce_top.sv b/rtl/fce_top.sv
--- a/rtl/fce_top.sv
+++ b/rtl/fce_top.sv
@@ -203,13 +203,14 @@
   logic [63:0] clear;
   logic [4:0] error_flags;
   logic [63:0] error_address;
+  logic flags_taken;
   logic [PROGRESS_BITS-1:0] progress_gray;
 
   // clk domain control
   logic start;
   logic load;
   logic walk_end;
-  logic clear_errors;
+  logic reported;
   logic [1:0] cfg_format;
   logic [63:0] cfg_clear;
 
@@ -264,6 +265,7 @@
     .clear(clear),
     .error_flags(error_flags),
     .error_address(error_address),
+    .flags_taken(flags_taken),
     .progress_gray(progress_gray)
   );
 
@@ -283,7 +285,7 @@
     .start(start),
     .load(load),
     .walk_end(walk_end),
-    .clear_errors(clear_errors)
+    .reported(reported)
   );
 
   fce_top_sequencer u_sequencer (
@@ -333,7 +335,7 @@
     .rst(rst),
     .scan_en(scan_en),
     .start(start),
-    .clear_errors(clear_errors),
+    .reported(reported),
     .done_valid(done_valid),
     .done_slot(done_slot),
     .done_status(done_status),
@@ -345,6 +347,7 @@
     .lookup_addr(lookup_addr),
     .error_flags(error_flags),
     .error_address(error_address),
+    .flags_taken(flags_taken),
     .progress_gray(progress_gray)
   );
 
diff -ruN a/rtl/fce_top_handshake.sv b/rtl/fce_top_handshake.sv
--- a/rtl/fce_top_handshake.sv
+++ b/rtl/fce_top_handshake.sv
@@ -17,7 +17,7 @@
   output logic start,
   output logic load,
   input  logic walk_end,
-  output logic clear_errors
+  input  logic reported
 );
 
   typedef enum logic [2:0] {
@@ -71,7 +71,7 @@
       end
       IDLE: if (req_sync) state_next = LOAD;
       LOAD: state_next = WALK;
-      WALK: if (walk_end) state_next = FINISH;
+      WALK: if (walk_end & reported) state_next = FINISH;
       FINISH: state_next = ACK;
       ACK: if (seen_sync) state_next = RELEASE;
       RELEASE: if (~seen_sync) state_next = IDLE;
@@ -81,7 +81,6 @@
 
   assign start = (state == IDLE) & req_sync;
   assign load = (state == LOAD);
-  assign clear_errors = (state == ACK) & seen_sync;
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/fce_top_registers.sv b/rtl/fce_top_registers.sv
--- a/rtl/fce_top_registers.sv
+++ b/rtl/fce_top_registers.sv
@@ -32,6 +32,7 @@
 
   input  logic [4:0] error_flags,
   input  logic [63:0] error_address,
+  output logic flags_taken,
   input  logic [PROGRESS_BITS-1:0] progress_gray
 );
 
@@ -59,6 +60,8 @@
   logic done;
   logic aborted;
   logic [4:0] errors;
+  logic [4:0] errors_shown;
+  logic hidden;
   logic [7:1] irq_enable;
   logic [63:0] error_address_held;
   logic [31:8] surface_low;
@@ -121,7 +124,7 @@
         read_data = ID_VALUE;
       end
       WORD_CTRL: ;
-      WORD_STATUS: read_data[7:0] = {errors, aborted, done, busy};
+      WORD_STATUS: read_data[7:0] = {errors_shown, aborted, done, busy};
       WORD_IRQ_ENABLE: read_data[7:1] = irq_enable;
       WORD_SURFACE_BASE_LO: begin
         configuration = 1'b1;
@@ -161,11 +164,15 @@
       end
       WORD_ERROR_ADDR_LO: begin
         read_only = 1'b1;
-        read_data = error_address_held[31:0];
+        if (!hidden) begin
+          read_data = error_address_held[31:0];
+        end
       end
       WORD_ERROR_ADDR_HI: begin
         read_only = 1'b1;
-        read_data = error_address_held[63:32];
+        if (!hidden) begin
+          read_data = error_address_held[63:32];
+        end
       end
       WORD_PROGRESS: begin
         read_only = 1'b1;
@@ -366,12 +373,16 @@
 
   // sticky status bits, set wins over clear
   logic [7:1] clear_mask;
-  logic [4:0] error_rise;
+  logic take;
   logic [4:0] errors_kept;
 
   assign clear_mask = (write & (apb_word == WORD_STATUS) & apb_pstrb[0]) ? apb_pwdata[7:1] : '0;
-  assign error_rise = flags_sync & ~flags_previous;
-  assign errors_kept = errors & ~clear_mask[7:3];
+  assign errors_kept = hidden ? errors : errors & ~clear_mask[7:3];
+  assign errors_shown = hidden ? 5'd0 : errors;
+
+  // a report is taken whole one cycle after its first flag is seen, because the flags of one
+  // report can leave their synchronizers a cycle apart
+  assign take = ~flags_taken & (flags_previous != '0) & (flags_sync != '0);
 
   always_ff @(posedge pclk) begin
     if (rst) begin
@@ -379,22 +390,30 @@
       aborted <= 1'b0;
       errors <= '0;
       flags_previous <= '0;
+      flags_taken <= 1'b0;
+      hidden <= 1'b0;
       irq <= 1'b0;
     end else begin
       done <= done & ~clear_mask[1] | finish & ~result;
       aborted <= aborted & ~clear_mask[2] | finish & result;
-      errors <= errors_kept | error_rise;
+      errors <= errors_kept | (take ? flags_sync : 5'd0);
       flags_previous <= flags_sync;
-      irq <= |({errors, aborted, done} & irq_enable);
+      flags_taken <= take | flags_taken & (flags_sync != '0);
+      irq <= |({errors_shown, aborted, done} & irq_enable);
+
+      // errors taken while req is low belong to a walk orphaned by a reset of this domain,
+      // and show with its DONE or ABORTED, or once active falls if rst_n cuts that walk,
+      // which then sends no ack
+      hidden <= ~finish & active_sync & (hidden | take & ~req);
     end
   end
 
-  // first error address, qualified by the rising flag
+  // first error address, loaded while bits 7 to 3 are clear
   logic address_clk;
 
   fce_clock_gate u_address_gate (
     .clk(pclk),
-    .enable(rst | (error_rise != '0) & (errors_kept == '0)),
+    .enable(rst | take & (errors_kept == '0)),
     .scan_en(scan_en),
     .gated_clk(address_clk)
   );
diff -ruN a/rtl/fce_top_status.sv b/rtl/fce_top_status.sv
--- a/rtl/fce_top_status.sv
+++ b/rtl/fce_top_status.sv
@@ -8,7 +8,7 @@
   input  logic scan_en,
 
   input  logic start,
-  input  logic clear_errors,
+  output logic reported,
 
   input  logic [LANES-1:0] done_valid,
   input  logic [LANES-1:0][SLOT_BITS-1:0] done_slot,
@@ -23,6 +23,7 @@
 
   output logic [4:0] error_flags,
   output logic [63:0] error_address,
+  input  logic flags_taken,
   output logic [PROGRESS_BITS-1:0] progress_gray
 );
 
@@ -35,7 +36,6 @@
     for (int lane = 0; lane < LANES; lane++) begin
       lookup_slot[lane] <= done_slot[lane];
     end
-    order_address <= oerr_addr;
   end
 
   always_ff @(posedge clk) begin
@@ -54,7 +54,6 @@
   logic [LANES-1:0] lane_read;
   logic [LANES-1:0] lane_write;
   logic [4:0] events;
-  logic [63:0] first_address;
 
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
@@ -65,28 +64,66 @@
 
   assign lookup_valid = lane_read | lane_write;
   assign events = {order_error, |lane_write, |lane_read};
-  assign first_address = (lookup_valid != '0) ? {lookup_addr, 8'h00} : order_address;
 
-  // sticky for the walk, dropped with ack
+  // reports to the pclk side
+  // a report stays on error_flags and error_address until the pclk side has taken it, and the
+  // events that arrive meanwhile wait in pending
+  logic taken_sync;
+  logic order_only;
+  logic offer;
+  logic [4:0] pending;
+
+  fce_sync u_taken_sync (
+    .clk(clk),
+    .d(flags_taken),
+    .q(taken_sync)
+  );
+
+  assign order_only = (order_error != '0) & (lookup_valid == '0);
+  assign offer = (error_flags == '0) & ~taken_sync & (pending != '0) & ~order_only;
+  assign reported = (events == '0) & (pending == '0) & (error_flags == '0);
+
   always_ff @(posedge clk) begin
-    if (rst | clear_errors) begin
+    if (rst) begin
+      pending <= '0;
       error_flags <= '0;
     end else begin
-      error_flags <= error_flags | events;
+      pending <= (offer ? 5'd0 : pending) | events;
+      if (offer) begin
+        error_flags <= pending;
+      end else if (taken_sync) begin
+        error_flags <= '0;
+      end
     end
   end
 
+  // order_address also keeps the first address of the pending report, from its first event to
+  // the offer. An order event in the cycle of the offer would need the register at the same
+  // edge, so the offer waits for a cycle without one.
+  logic order_clk;
+
+  fce_clock_gate u_order_gate (
+    .clk(clk),
+    .enable(((pending == '0) | offer) & ~order_only),
+    .scan_en(scan_en),
+    .gated_clk(order_clk)
+  );
+
+  always_ff @(posedge order_clk) begin
+    order_address <= (lookup_valid != '0) ? {lookup_addr, 8'h00} : oerr_addr;
+  end
+
   logic address_clk;
 
   fce_clock_gate u_address_gate (
     .clk(clk),
-    .enable((error_flags == '0) & (events != '0)),
+    .enable(offer),
     .scan_en(scan_en),
     .gated_clk(address_clk)
   );
 
   always_ff @(posedge address_clk) begin
-    error_address <= first_address;
+    error_address <= order_address;
   end
 
   // lines passed, crossed in Gray code
