--- a/tb/qsic_tb.sv
+++ b/tb/qsic_tb.sv
@@ -44,6 +44,9 @@
     int resp;
     logic [31:0] rdata;
     logic [31:0] mask;
+    logic [3:0] strobe;
+    int group;
+    int member;
     int file_line;
   } access_t;
 
@@ -156,6 +159,7 @@
 
   // run settings
   string test = "";
+  string cases = "tests/cases";
   string case_dir;
   real period_ns = 6.451;
   real drive_delay = 0.0;
@@ -166,6 +170,12 @@
   access_t accesses[$];
   string info_lines[$];
 
+  // read groups of axi.txt, each with exactly one read that holds the event
+  int group_members[int];
+  int group_answered[int];
+  int group_raised[int];
+  int group_raised_member[int];
+
   // per-line observations
   int line = -1;
   bit seen_valid[];
@@ -326,6 +336,48 @@
     $fclose(fd);
   endfunction
 
+  function automatic bit is_decimal(string token);
+    if (token.len() == 0)
+      return 1'b0;
+    for (int i = 0; i < token.len(); i++)
+      if (token.getc(i) < "0" || token.getc(i) > "9")
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // optional fields after the seven columns: strb=H on a write, one=N on
+  // the reads of a group and on the writes between them
+  function automatic void read_options(string text, int number, ref access_t a);
+    string words[$];
+    string value;
+    split(text, words);
+    a.strobe = 4'hF;
+    a.group = -1;
+    a.member = 0;
+    for (int j = 7; j < words.size(); j++) begin
+      if (words[j].len() == 6 && words[j].substr(0, 4) == "strb=" && is_hex(words[j].substr(5, 5)) && a.write) begin
+        a.strobe = 4'(words[j].substr(5, 5).atohex());
+      end else if (words[j].len() > 4 && words[j].substr(0, 3) == "one=" && a.resp == 0 && (a.write || a.mask != 0)) begin
+        value = words[j].substr(4, words[j].len() - 1);
+        if (!is_decimal(value))
+          bad_line("axi.txt", number, text);
+        a.group = value.atoi();
+      end else begin
+        bad_line("axi.txt", number, text);
+      end
+    end
+    if (a.group >= 0 && !group_members.exists(a.group)) begin
+      group_members[a.group] = 0;
+      group_answered[a.group] = 0;
+      group_raised[a.group] = 0;
+      group_raised_member[a.group] = -1;
+    end
+    if (a.group >= 0 && !a.write) begin
+      a.member = group_members[a.group];
+      group_members[a.group]++;
+    end
+  endfunction
+
   function automatic void read_axi();
     int fd;
     int number;
@@ -352,6 +404,7 @@
       a.rdata = v[5];
       a.mask = v[6];
       a.file_line = number;
+      read_options(text, number, a);
       accesses.push_back(a);
     end
     $fclose(fd);
@@ -493,11 +546,30 @@
     axi_idle();
   endtask
 
+  // A read of a group returns rdata, or rdata + 1 if it holds the group's
+  // event, under the mask.
+  task automatic group_response(access_t a, logic [31:0] data);
+    group_answered[a.group]++;
+    if ($isunknown(data & a.mask)) begin
+      fail($sformatf("%s: rdata %h is unknown in compared bits", access_text(current), data));
+    end else if (((data ^ (a.rdata + 32'd1)) & a.mask) == 0) begin
+      group_raised[a.group]++;
+      group_raised_member[a.group] = a.member;
+    end else if (((data ^ a.rdata) & a.mask) != 0) begin
+      fail($sformatf("%s: rdata expected %h or %h got %h (mask %h, group %0d)", access_text(current),
+                     a.rdata & a.mask, (a.rdata + 32'd1) & a.mask, data & a.mask, a.mask, a.group));
+    end
+  endtask
+
   task automatic axi_response(logic [1:0] resp, logic [31:0] data);
     access_t a;
     a = accesses[current];
     if (a.resp != RESP_FREE && resp !== 2'(a.resp))
       fail($sformatf("%s: response expected %0d got %0d", access_text(current), a.resp, resp));
+    if (a.group >= 0 && !a.write) begin
+      group_response(a, data);
+      return;
+    end
     if (!a.write && a.resp != RESP_FREE && $isunknown(data & a.mask))
       fail($sformatf("%s: rdata %h is unknown in compared bits", access_text(current), data));
     else if (!a.write && a.resp != RESP_FREE && ((data ^ a.rdata) & a.mask) != 0)
@@ -564,10 +636,15 @@
     ready_wait = 0;
     if (current % 2 == 1 && (next_access >= accesses.size() || accesses[next_access].start > k + 32))
       ready_wait = 1;
+
+    // a group compares accesses by their distance from an event, so each
+    // must be raised on its own line
+    if (a.group >= 0 && k != a.start)
+      fail($sformatf("%s: raised %0d lines after its start", access_text(current), k - a.start));
     if (a.write) begin
       s_axi_awaddr = a.addr;
       s_axi_wdata = a.wdata;
-      s_axi_wstrb = 4'hF;
+      s_axi_wstrb = a.strobe;
       aw_open = 1'b1;
       w_open = 1'b1;
       b_open = 1'b1;
@@ -808,6 +885,43 @@
     $display("FIGURE turnaround_cycles %0d", largest);
   endtask
 
+  // Every group must have all its reads answered and exactly one of them
+  // holding the event. Over the run the event must fall on the first read
+  // of some groups and on a later read of others, so a sweep that never
+  // crosses the point at which the access acts fails.
+  task automatic check_groups();
+    int first_read;
+    int later_read;
+    int previous;
+    first_read = 0;
+    later_read = 0;
+    previous = 0;
+    foreach (group_members[g]) begin
+      if (group_members[g] < 2) begin
+        fail($sformatf("axi.txt group %0d has %0d reads, it needs two or more", g, group_members[g]));
+      end else if (group_answered[g] != group_members[g]) begin
+        fail($sformatf("group %0d: %0d of its %0d reads answered", g, group_answered[g], group_members[g]));
+      end else if (group_raised[g] != 1) begin
+        fail($sformatf("group %0d: %0d of its %0d reads hold the event, exactly one must", g, group_raised[g],
+                       group_members[g]));
+      end else begin
+        if (group_raised_member[g] == 0)
+          first_read++;
+        else
+          later_read++;
+        if (group_raised_member[g] != previous)
+          $display("group %0d: the event moves to read %0d", g, group_raised_member[g]);
+        previous = group_raised_member[g];
+      end
+    end
+    if (group_members.num() == 0)
+      return;
+    $display("%0d groups: the event on the first read in %0d, on a later read in %0d", group_members.num(),
+             first_read, later_read);
+    if (first_read == 0 || later_read == 0)
+      fail("the groups never cross the point at which the access acts");
+  endtask
+
   // sequences on the test access port
 
   // line k runs from the rising edge of clk at (k + 0.5) periods
@@ -978,7 +1092,8 @@
       fail("no +test= given");
       $finish;
     end
-    case_dir = {"tests/cases/", test};
+    void'($value$plusargs("cases=%s", cases));
+    case_dir = {cases, "/", test};
     read_stim();
     read_expect();
     read_axi();
@@ -1078,6 +1193,7 @@
                      accesses.size() - next_access + (current >= 0 ? 1 : 0)));
     if (!tap_done)
       fail("the TAP sequence did not finish within the vectors");
+    check_groups();
 
     // the model and the bench must agree on where cycle 0 lies
     info_list("epochs", model_epochs);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -60,8 +60,10 @@
 Running it
 ----------
 
-Every run reads ``tests/cases/<test>/`` relative to the current folder, so
-it is started from the top of the checkout. With Verilator:
+Every run reads its vectors from ``<cases>/<test>/``, where ``+cases=DIR``
+names the folder of the runs (``tests/cases`` by default). The folder is
+taken relative to the current folder, so a run is started from the top of
+the checkout. With Verilator:
 
 .. code-block:: sh
 
@@ -102,13 +104,44 @@
 The AXI4-Lite master raises valid a fifth of a period after edge
 ``start`` of ``axi.txt`` and keeps one access open at a time, so an access
 whose start has passed waits for the one before. Write address and data are
-raised together, with ``wstrb`` at ``4'hF``. Every other access holds
+raised together, with ``wstrb`` from the line's ``strb=`` field and
+``4'hF`` where it has none. Every other access holds
 ``bready`` or ``rready`` low for one cycle of valid, unless the next access
 is due within 32 lines, to exercise the slave's hold rules. The master holds
 every valid low while ``axi_rst_n`` is low and drops an open access there.
 An expected response of ``f`` is not compared, and ``rdata`` is compared
 under the mask. An access must get its response within 800 lines.
 
+A line of ``axi.txt`` may end in two optional fields:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 16 84
+
+   * - Field
+     - Meaning
+   * - ``strb=H``
+     - Write strobe of a write, one hex digit.
+   * - ``one=N``
+     - The access belongs to group ``N`` (decimal). A read of a group
+       returns either its ``rdata`` or ``rdata`` + 1 under the mask, and
+       exactly one read of the group returns the larger value. Every
+       access of a group must be raised on its own ``start`` line and get
+       the expected response.
+
+Any other field fails the run, as does a group with fewer than two reads.
+Over the whole run, the larger value must fall on the first read of some
+groups and on a later read of others. The bench prints the group at which
+it moves from one read to the other.
+
+Groups exist because the model does not know in which cycle a counter
+moves, only the bound on it, so it cannot predict whether an event close
+to an access lands before or after the cycle in which the access acts. A
+read and a counter clear act in the same cycle of an access, and the clear
+keeps the events of that cycle, so a given event is either in the value of
+a read or in the counter after a clear made at the same distance from it.
+The bench checks exactly this, without knowing the cycle.
+
 Runs
 ----
 
@@ -135,14 +168,18 @@
        the ``rst_n`` and ``axi_rst_n`` pulses at the third line of
        ``minimum_reset_lines``, each followed by an IDCODE read in the first
        ``tck`` cycle.
-   * - ``slots``, ``plan``, ``overbook``, ``region``, ``doppler``, ``axi``,
+   * - ``slots``, ``plan``, ``overbook``, ``region``, ``doppler``,
        ``window``
      - The vectors alone.
+   * - ``axi``
+     - The vectors, and in release 1.1 the read groups of the counter
+       clear, described below.
    * - ``bist``
      - BIST started through ``BIST_CTRL``, ``BIST_STATUS`` polled until done
        with no fail bit, then the request cleared through ``BIST_CTRL``, and
        six more requests each cut by ``trst_n`` (two ``tck`` cycles) at
-       0.3 to 5.3 ``clk`` cycles after its Update-DR.
+       0.3 to 5.3 ``clk`` cycles after its Update-DR. In release 1.1 also
+       the counter accesses in the hold, described below.
 
 In ``bist`` the request is placed 8 to 40 lines before ``bist_first_line``.
 The lines from its Update-DR up to that line are not compared, because the
@@ -167,6 +204,82 @@
 minus ``last_line`` of the earlier one over these boundaries. Their count
 must equal ``observable_boundaries``.
 
+Counter clear
+-------------
+
+From release 1.1 a write to a counter clears it. The tests of the clear
+are part of the ``axi`` and ``bist`` runs when the cases are written with
+``python3 model/gen_cases.py --release 1.1``. In ``axi`` they follow the
+released accesses of the run and cover the interface page's rules in this
+order, and ``bist`` adds the clear in the BIST hold:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 18 82
+
+   * - Part
+     - Contents
+   * - Rounds
+     - Every counter is made nonzero by its own events. Bursts are played
+       for ``CANCELLED``, and announcements are made too close to their
+       start, with the plan disabled, with a length of 0, for a switched
+       lane while ``iso_en`` is high, and inside the spacing of a burst
+       that never gets its words, which is itself counted in
+       ``DROP_LATE``. Words for a slot with no record give
+       ``DROP_SYMBOL``. Each counter is then cleared and all eight are
+       read, the cleared one in the next access. After new events the round
+       is repeated in reverse address order, so a clear that also hits
+       either neighbour finds it nonzero. A burst of 1,200 symbols plays
+       under both rounds.
+   * - Same cycle
+     - A sweep of groups for ``DROP_SYMBOL`` (a word for a slot with no
+       record) and ``DROP_WINDOW`` (an announcement 10 cycles before its
+       start). Each group is a clear with no event near it, a read 48 lines
+       later with one event at the offset from its start, a clear another
+       48 lines later with its own event at the same offset, and a read 48
+       lines after that. Both reads expect 0 or 1, and exactly one must
+       hold the event. The offsets run from -4 to +40 lines, which covers
+       every cycle in which the model allows an access to act.
+   * - Limit
+     - 65,540 words for a slot with no record, one a cycle, take
+       ``DROP_SYMBOL`` to 0xFFFF. The sweep of ``DROP_WINDOW`` runs under
+       the start of that stream, and in its last 2,600 cycles every counter
+       gets a write with a strobe other than 0xF, and ``ID``, ``STATUS``,
+       unaligned counter addresses and unlisted addresses near the counters
+       or aliasing them in the upper bits get writes with a full strobe. All
+       must get SLVERR, and a clear among them would leave ``DROP_SYMBOL``
+       far below its limit. It then stays at 0xFFFF over five more words, is
+       cleared, reads 0 in the next access and counts three more words.
+   * - Limit in a stream
+     - A second stream of one word a cycle takes ``DROP_SYMBOL`` back to
+       0xFFFF and runs on for 400 more words. A read 48 lines before the
+       clear returns 0xFFFF. The clear lands in the stream, so it meets one
+       event in its own cycle and keeps it, and a read 48 lines after the
+       clear must return exactly 48 (0x30). Because one event falls in
+       every cycle, this value does not depend on the cycle in which the
+       two accesses act. A clear that lost the event of its cycle reads 47
+       (0x2F), and one that failed at the limit reads 0xFFFF. After the
+       stream the counter is cleared again and reads 0 in the next access.
+   * - Resets
+     - A clear in the first cycle after ``axi_rst_n``, with the other
+       counters kept. At the core reset, a clear raised while ``rst_n`` is
+       low, one in the first cycle after it and a read in the next access,
+       followed by new events that must be counted from 0. The outcome of
+       a clear cut by a reset is free, so the one cut by ``axi_rst_n`` goes
+       to a counter that already holds 0, and the one cut by ``rst_n`` is
+       followed by the reset's own clear.
+   * - BIST hold
+     - In ``bist``, five words for a slot with no record and three
+       announcements 10 cycles before their start give ``DROP_SYMBOL`` 5
+       and ``DROP_WINDOW`` 3 before the hold, on top of the bursts in
+       ``CANCELLED``. From 200 lines into the hold, a ``STATUS`` read must
+       show the hold (bit 1), ``DROP_SYMBOL`` is read, cleared and read
+       again as 0 in the next access, ``DROP_WINDOW`` gets a write with
+       strobe 0x3 that must get SLVERR and still reads 3, all eight
+       counters are read, and a last ``STATUS`` read must still show the
+       hold. The counter reads after the core reset that ends BIST must
+       return 0.
+
 Port rules
 ----------
 
@@ -216,8 +329,10 @@
   ``rdata`` bits outside the mask.
 - The register map itself. Addresses, responses and values come from
   ``axi.txt`` alone.
-- Write strobes other than ``4'hF``, write address and data on separate
-  cycles, and more than one access in flight.
+- Write address and data on separate cycles, and more than one access in
+  flight.
+- The same-cycle rule as a sweep of offsets for a counter at 0xFFFF. At
+  the limit it is checked with one event in every cycle.
 - The crossing from ``clk`` to ``tck`` (``BIST_STATUS`` read while ``done``
   changes) at each cycle offset. Only the direction from ``tck`` to ``clk``
   is swept.
