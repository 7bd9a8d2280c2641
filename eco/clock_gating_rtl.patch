--- a/rtl/uoq_bank.v
+++ b/rtl/uoq_bank.v
@@ -29,15 +29,38 @@
   // Enables are forced off in shift and in core reset, because the macro
   // pins are decoded from arbitrary register state at those times.
   wire hold_off = scan_en | core_reset;
+  wire ram_write_enable = select_write_enable & ~hold_off;
+  wire ram_read_enable  = select_read_enable & ~hold_off;
+
+  // MACRO CLOCK GATES
+  // Each gate opens on exactly the enable of its port, hold-off included, so
+  // the macro sees no edge in a core reset. In shift the test enable runs
+  // both clocks while the enables stay held off.
+  wire write_clk;
+  wire read_clk;
+
+  uoq_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (ram_write_enable),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
+  uoq_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (ram_read_enable),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
 
   fakeregfile_64x64 u_ram (
-    .wclk      (clk),
-    .wen_in    (select_write_enable & ~hold_off),
+    .wclk      (write_clk),
+    .wen_in    (ram_write_enable),
     .waddr_in  (select_write_address),
     .wdata_in  (select_write_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
-    .ren_in    (select_read_enable & ~hold_off),
+    .rclk      (read_clk),
+    .ren_in    (ram_read_enable),
     .raddr_in  (select_read_address),
     .rdata_out (read_data)
   );
