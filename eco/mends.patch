diff --git a/rtl/ipp_apb_slave.sv b/rtl/ipp_apb_slave.sv
--- a/rtl/ipp_apb_slave.sv
+++ b/rtl/ipp_apb_slave.sv
@@ -247,11 +247,12 @@
     end
   end
 
-  // Flag a write ended by a core reset. Only a write started since the last APB
-  // reset counts, so a request left high at power-up ends without a flag.
+  // Flag a write ended by a core reset. A write started here counts, also
+  // through an APB reset that follows it; a request left high at power-up,
+  // which the core reset ends during the APB reset, ends without a flag.
   always_ff @(posedge pclk) begin
     if (!logic_reset_n) begin
-      write_owned <= 1'b0;
+      write_owned <= write_owned && write_request;
     end else if (start_write) begin
       write_owned <= 1'b1;
     end else if (!write_request) begin
diff --git a/rtl/ipp_tap.sv b/rtl/ipp_tap.sv
--- a/rtl/ipp_tap.sv
+++ b/rtl/ipp_tap.sv
@@ -94,8 +94,10 @@
     end
   end
 
-  always_ff @(posedge tck) begin
-    if (state_next == TEST_LOGIC_RESET) begin
+  // Load the instruction at the falling edge in Update-IR, and IDCODE at the
+  // falling edge in Test-Logic-Reset
+  always_ff @(negedge tck) begin
+    if (state == TEST_LOGIC_RESET) begin
       instruction <= IDCODE;
     end else if (state == UPDATE_IR) begin
       instruction <= instruction_shift;
@@ -142,9 +144,10 @@
     end
   end
 
-  // Load the start flag only with the key, and clear it in Test-Logic-Reset
-  always_ff @(posedge tck) begin
-    if (state_next == TEST_LOGIC_RESET) begin
+  // Load the start flag only with the key, at the falling edge in Update-DR,
+  // and clear it at the falling edge in Test-Logic-Reset
+  always_ff @(negedge tck) begin
+    if (state == TEST_LOGIC_RESET) begin
       start_flag <= 1'b0;
     end else if (state == UPDATE_DR && instruction == MBIST_CTRL && data_shift[32:1] == START_KEY) begin
       start_flag <= data_shift[0];
