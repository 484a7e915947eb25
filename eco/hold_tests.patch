--- a/tb/README.rst
+++ b/tb/README.rst
@@ -179,7 +179,9 @@
        with no fail bit, then the request cleared through ``BIST_CTRL``, and
        six more requests each cut by ``trst_n`` (two ``tck`` cycles) at
        0.3 to 5.3 ``clk`` cycles after its Update-DR. In release 1.1 also
-       the counter accesses in the hold, described below.
+       the counter accesses in the hold, and a request in traffic cut by
+       ``trst_n`` about 6.4 ``clk`` cycles after its Update-DR, before the
+       engines start, both described below.
 
 In ``bist`` the request is placed 8 to 40 lines before ``bist_first_line``.
 The lines from its Update-DR up to that line are not compared, because the
@@ -190,6 +192,21 @@
 again (``sym_ready`` high) by the fourth rising edge of ``clk`` after each
 request falls, and the bench prints how many edges it took.
 
+The request in traffic comes after the core reset that ends BIST, while
+every lane plays a burst, so the short hold stops all four without a save.
+It is placed 8 to 40 lines after the first line of ``withdrawn_lines``, the
+core must have been held on at least one line and must run again by the
+fourth rising edge of ``clk`` after ``trst_n`` falls, and the TAP sequence
+must end by the second line. IDCODE is read after the cut. These lines are
+found from the times of the bench's own clock edges, because ``clk`` runs
+with its half period rounded to the picosecond and drifts against the
+nominal one by about three lines over 20,000. From the first line of
+``withdrawn_lines`` to the core reset that follows
+(``withdrawn_reset_lines``) the residual is written as ``x``. The AXI reads
+in between expect the tracked state of each stopped slot as its acquisition
+wrote it, ``STATUS`` with every lane still busy, the counters as they were
+and a plan word. After the core reset ``STATUS`` must show no lane busy.
+
 Turnaround
 ----------
 
--- a/tb/qsic_tb.sv
+++ b/tb/qsic_tb.sv
@@ -180,6 +180,7 @@
   int line = -1;
   bit seen_valid[];
   bit seen_ready[];
+  realtime line_time[$];
 
   // core reset tracking, from rst_n as the edges of clk saw it
   int high_edges = 0;
@@ -1019,6 +1020,7 @@
     int hold_last;
     int update_line;
     int sweep_line;
+    int window[$];
     logic [3:0] status;
     logic [31:0] unused;
 
@@ -1078,6 +1080,75 @@
     end
     if (line >= hold_last - 40)
       fail($sformatf("the BIST sequence ran to line %0d, past the hold window", line));
+
+    // release 1.1: one more request, in traffic after the core reset
+    info_list("withdrawn_lines", window);
+    if (window.size() == 2)
+      tap_withdrawn(window[0], window[1]);
+  endtask
+
+  // The clock's half period is rounded to the time precision, so over a
+  // long run line_at() drifts by a few lines. This takes the line from the
+  // edges themselves.
+  function automatic int line_of(realtime t);
+    for (int k = line_time.size() - 1; k >= 0; k--)
+      if (line_time[k] <= t)
+        return k;
+    return -1;
+  endfunction
+
+  // A BIST request in traffic, cut by trst_n in the quiet state before the
+  // engines start. The core is held for a few cycles and then runs on
+  // without a reset.
+  task automatic tap_withdrawn(int first, int last);
+    int update_line;
+    int fell;
+    int held_first;
+    int held_last;
+    logic [31:0] unused;
+
+    // the request goes out 8 to 40 lines into the model's window
+    tap.scan_ir(IR_BIST_CTRL);
+    wait (line >= first - 20);
+    hold_since_reset = 1'b1;
+    tap.scan_dr(1, 32'h1, unused);
+    update_line = line_of(tap.update_time);
+    $display("BIST requested in traffic on line %0d", update_line);
+    if (update_line < first + 8 || update_line > first + 40) begin
+      fail($sformatf("BIST start landed on line %0d, the window begins at %0d", update_line, first));
+      return;
+    end
+
+    // The hold rises about three clk cycles after Update-DR and the engines
+    // start nine cycles after that. The scan returns half a tck period (3.1
+    // clk cycles) after the update, so a cut 3.3 cycles later lands in the
+    // quiet state with about three cycles to spare.
+    #(3.3 * period_ns);
+    fell = line_of($realtime);
+    tap.reset_pulse(2);
+    tap.idle(1);
+
+    // the core must have been held, and run again as after the other cuts
+    held_first = -1;
+    held_last = -1;
+    for (int k = update_line; k < line; k++)
+      if (!seen_ready[k]) begin
+        if (held_first < 0)
+          held_first = k;
+        held_last = k;
+      end
+    if (held_first < 0) begin
+      fail($sformatf("no core hold seen after the BIST request on line %0d", update_line));
+    end else begin
+      $display("trst_n on line %0d: core held on lines %0d to %0d, %0d rising edges of clk after it", fell,
+               held_first, held_last, held_last + 1 - fell);
+      if (held_last + 1 - fell > LEAVE_EDGES)
+        fail($sformatf("core still held on line %0d, %0d rising edges of clk after trst_n", held_last,
+                       held_last + 1 - fell));
+    end
+    if (line > last)
+      fail($sformatf("the withdrawn request ran to line %0d, past the window", line));
+    tap.check_idcode("after the withdrawn request", 1'b1);
   endtask
 
   // run control
@@ -1165,6 +1236,7 @@
     for (int k = 0; k < stim.size(); k++) begin
       @(posedge clk);
       line = k;
+      line_time.push_back($realtime);
       if (rst_n) begin
         high_edges++;
         if (high_edges == RELEASE_EDGES) begin
