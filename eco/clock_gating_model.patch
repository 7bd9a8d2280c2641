--- a/model/fakeregfile_64x64.v
+++ b/model/fakeregfile_64x64.v
@@ -122,11 +122,11 @@
   end
 
   // HOLD-OFF AND WRITE WINDOWS
-  // Plusargs in ns name two windows, each from the first wclk edge at or after
-  // its start to the first edge at or after its end. No row may change and no
-  // write enable may rise in the hold window, and every bank must take writes
-  // in the write window, which a bench uses to show that its traffic reaches
-  // the macros.
+  // Plusargs in ns name two windows, each open from its start time up to its
+  // end time, whether or not wclk has an edge there. No row may change and no
+  // write enable may rise at a wclk edge in the hold window, and every bank
+  // must take writes in the write window, which a bench uses to show that its
+  // traffic reaches the macros.
   integer hold_from_ns;
   integer hold_to_ns;
   integer hold_state;             // 0 before, 1 open, 2 checked
@@ -138,6 +138,7 @@
   integer changed_rows;
   integer check_row;
   reg [63:0] saved_rows [0:63];
+  reg windows_read = 1'b0;
 
   initial begin
     hold_state = 0;
@@ -158,6 +159,45 @@
       $error("%m: write window from %0d to %0d ns is empty or half given", write_from_ns, write_to_ns);
     if (hold_from_ns >= 0 && write_from_ns >= 0 && hold_from_ns < write_to_ns && write_from_ns < hold_to_ns)
       $error("%m: hold and write windows overlap");
+
+    windows_read = 1'b1;
+  end
+
+  // Each window opens and closes in a block of its own, once the block above
+  // has read the times. Writes of an edge land after these steps in the same
+  // time step, so a window takes the writes of an edge at its start and not
+  // those of an edge at its end.
+  initial begin
+    wait (windows_read === 1'b1);
+    if (hold_from_ns >= 0 && hold_to_ns > hold_from_ns) begin
+      #(hold_from_ns);
+      hold_state = 1;
+      save_rows;
+      #(hold_to_ns - hold_from_ns);
+      hold_state = 2;
+      compare_rows(1);
+      $display("%m: bank %0d hold window %0d to %0d ns, %0d write enables, %0d rows changed", bank_number,
+               hold_from_ns, hold_to_ns, hold_writes, changed_rows);
+      if (changed_rows != 0 || hold_writes != 0)
+        $error("%m: bank %0d took %0d write enables and changed %0d rows while writes were held off",
+               bank_number, hold_writes, changed_rows);
+    end
+  end
+
+  initial begin
+    wait (windows_read === 1'b1);
+    if (write_from_ns >= 0 && write_to_ns > write_from_ns) begin
+      #(write_from_ns);
+      write_state = 1;
+      save_rows;
+      #(write_to_ns - write_from_ns);
+      write_state = 2;
+      compare_rows(0);
+      $display("%m: bank %0d write window %0d to %0d ns, %0d write enables, %0d rows changed", bank_number,
+               write_from_ns, write_to_ns, write_writes, changed_rows);
+      if (changed_rows == 0)
+        $error("%m: bank %0d changed no row in the write window, so the traffic never reached it", bank_number);
+    end
   end
 
   task save_rows;
@@ -183,38 +223,20 @@
     end
   endtask
 
-  // Writes of an edge land after this block reads the rows, so the window
-  // takes the writes of its first edge and not those of its closing edge.
-  always @(posedge wclk) begin
-    if (hold_state == 1 && $realtime >= hold_to_ns) begin
-      hold_state = 2;
-      compare_rows(1);
-      $display("%m: bank %0d hold window %0d to %0d ns, %0d write enables, %0d rows changed", bank_number,
-               hold_from_ns, hold_to_ns, hold_writes, changed_rows);
-      if (changed_rows != 0 || hold_writes != 0)
-        $error("%m: bank %0d took %0d write enables and changed %0d rows while writes were held off",
-               bank_number, hold_writes, changed_rows);
-    end
-    if (hold_state == 0 && hold_from_ns >= 0 && $realtime >= hold_from_ns) begin
-      hold_state = 1;
-      save_rows;
+  // An edge at the very time that a window opens or closes may run ahead of
+  // the timed step, so edges test the time and not the window's state.
+  function in_window;
+    input integer from_ns;
+    input integer to_ns;
+    begin
+      in_window = from_ns >= 0 && to_ns > from_ns && $realtime >= from_ns && $realtime < to_ns;
     end
-    if (hold_state == 1 && wen_in !== 1'b0)
-      hold_writes = hold_writes + 1;
+  endfunction
 
-    if (write_state == 1 && $realtime >= write_to_ns) begin
-      write_state = 2;
-      compare_rows(0);
-      $display("%m: bank %0d write window %0d to %0d ns, %0d write enables, %0d rows changed", bank_number,
-               write_from_ns, write_to_ns, write_writes, changed_rows);
-      if (changed_rows == 0)
-        $error("%m: bank %0d changed no row in the write window, so the traffic never reached it", bank_number);
-    end
-    if (write_state == 0 && write_from_ns >= 0 && $realtime >= write_from_ns) begin
-      write_state = 1;
-      save_rows;
-    end
-    if (write_state == 1 && wen_in === 1'b1)
+  always @(posedge wclk) begin
+    if (in_window(hold_from_ns, hold_to_ns) && wen_in !== 1'b0)
+      hold_writes = hold_writes + 1;
+    if (in_window(write_from_ns, write_to_ns) && wen_in === 1'b1)
       write_writes = write_writes + 1;
   end
 
@@ -227,11 +249,11 @@
   end
 
   // KNOWN-READ WINDOW
-  // Every read from the first rclk edge at or after the start to the first at
-  // or after the end must return a known word. The bank's compare takes an
-  // unknown word as a match, so an unknown BIST read would otherwise pass. The
-  // bench keeps this window inside a BIST run, where each row is written
-  // before it is read, and functional reads of unwritten rows stay outside.
+  // Every read at an rclk edge from the start time up to the end time must
+  // return a known word. The bank's compare takes an unknown word as a match,
+  // so an unknown BIST read would otherwise pass. The bench keeps this window
+  // inside a BIST run, where each row is written before it is read, and
+  // functional reads of unwritten rows stay outside.
   integer known_from_ns;
   integer known_to_ns;
   integer known_state;            // 0 before, 1 open, 2 checked
@@ -248,21 +270,22 @@
       known_to_ns = -1;
     if ((known_from_ns >= 0 || known_to_ns >= 0) && known_to_ns <= known_from_ns)
       $error("%m: known-read window from %0d to %0d ns is empty or half given", known_from_ns, known_to_ns);
-  end
 
-  always @(posedge rclk) begin
-    if (known_state == 1 && $realtime >= known_to_ns) begin
+    if (known_from_ns >= 0 && known_to_ns > known_from_ns) begin
+      #(known_from_ns);
+      known_state = 1;
+      #(known_to_ns - known_from_ns);
       known_state = 2;
       $display("%m: bank %0d known-read window %0d to %0d ns, %0d reads, %0d unknown", bank_number, known_from_ns,
                known_to_ns, known_reads, unknown_reads);
       if (known_reads == 0)
         $error("%m: bank %0d made no read in the known-read window", bank_number);
     end
-    if (known_state == 0 && known_from_ns >= 0 && $realtime >= known_from_ns)
-      known_state = 1;
+  end
 
+  always @(posedge rclk) begin
     // Only the first unknown read of a bank is reported in full.
-    if (known_state == 1 && ren_in !== 1'b0) begin
+    if (in_window(known_from_ns, known_to_ns) && ren_in !== 1'b0) begin
       known_reads = known_reads + 1;
       if (ren_in !== 1'b1 || ^raddr_in === 1'bx || ^faulty_read(raddr_in) === 1'bx) begin
         if (unknown_reads == 0)
@@ -278,6 +301,74 @@
       $error("%m: the run ended before the known-read window closed");
   end
 
+  // GATED-CLOCK WINDOW
+  // With both clocks behind gates that open on the port enables, every wclk
+  // edge from the start time up to the end time must carry a write enable and
+  // every rclk edge a read enable. The bench keeps scan_en low in the window,
+  // because the test enable runs the clocks while the enables are held off.
+  integer gated_from_ns;
+  integer gated_to_ns;
+  integer gated_state;            // 0 before, 1 open, 2 checked
+  integer gated_write_edges;
+  integer gated_read_edges;
+  integer idle_write_edges;
+  integer idle_read_edges;
+
+  initial begin
+    gated_state = 0;
+    gated_write_edges = 0;
+    gated_read_edges = 0;
+    idle_write_edges = 0;
+    idle_read_edges = 0;
+    if (!$value$plusargs("sram_gated_from_ns=%d", gated_from_ns))
+      gated_from_ns = -1;
+    if (!$value$plusargs("sram_gated_to_ns=%d", gated_to_ns))
+      gated_to_ns = -1;
+    if ((gated_from_ns >= 0 || gated_to_ns >= 0) && gated_to_ns <= gated_from_ns)
+      $error("%m: gated-clock window from %0d to %0d ns is empty or half given", gated_from_ns, gated_to_ns);
+
+    if (gated_from_ns >= 0 && gated_to_ns > gated_from_ns) begin
+      #(gated_from_ns);
+      gated_state = 1;
+      #(gated_to_ns - gated_from_ns);
+      gated_state = 2;
+      $display("%m: bank %0d gated-clock window %0d to %0d ns, %0d wclk and %0d rclk edges, %0d without enable",
+               bank_number, gated_from_ns, gated_to_ns, gated_write_edges, gated_read_edges,
+               idle_write_edges + idle_read_edges);
+      if (gated_write_edges == 0 || gated_read_edges == 0)
+        $error("%m: bank %0d had %0d wclk and %0d rclk edges in the gated-clock window, so a port was never judged",
+               bank_number, gated_write_edges, gated_read_edges);
+    end
+  end
+
+  // Only the first edge without its enable of each port is reported.
+  always @(posedge wclk) begin
+    if (in_window(gated_from_ns, gated_to_ns)) begin
+      gated_write_edges = gated_write_edges + 1;
+      if (wen_in !== 1'b1) begin
+        if (idle_write_edges == 0)
+          $error("%m: bank %0d wclk edge with write enable %b in the gated-clock window", bank_number, wen_in);
+        idle_write_edges = idle_write_edges + 1;
+      end
+    end
+  end
+
+  always @(posedge rclk) begin
+    if (in_window(gated_from_ns, gated_to_ns)) begin
+      gated_read_edges = gated_read_edges + 1;
+      if (ren_in !== 1'b1) begin
+        if (idle_read_edges == 0)
+          $error("%m: bank %0d rclk edge with read enable %b in the gated-clock window", bank_number, ren_in);
+        idle_read_edges = idle_read_edges + 1;
+      end
+    end
+  end
+
+  final begin
+    if (gated_from_ns >= 0 && gated_state != 2)
+      $error("%m: the run ended before the gated-clock window closed");
+  end
+
   // SAME-ROW CHECK
   always @(posedge rclk) begin
     if (ren_in === 1'b1 && wen_in === 1'b1 && raddr_in === waddr_in)
