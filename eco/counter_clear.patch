diff -ruN a/rtl/qsic_axi_slave.sv b/rtl/qsic_axi_slave.sv
--- a/rtl/qsic_axi_slave.sv
+++ b/rtl/qsic_axi_slave.sv
@@ -165,6 +165,7 @@
   logic       write_wstrb_ok;
   logic       write_plan_low;
   logic       write_plan_high;
+  logic       write_counter;
   logic       read_mapped;
   logic [7:0] write_slot;
   logic [13:0] read_word;
@@ -172,6 +173,7 @@
   assign write_wstrb_ok = w_strb == 4'hF;
   assign write_plan_low = aw_addr[15:11] == 5'b00010 && aw_addr[2:0] == 3'b000;
   assign write_plan_high = aw_addr[15:11] == 5'b00010 && aw_addr[2:0] == 3'b100;
+  assign write_counter = aw_addr[15:6] == 10'd0 && aw_addr[5] != aw_addr[4] && aw_addr[1:0] == 2'b00;
   assign write_slot = aw_addr[10:3];
   assign read_word = ar_addr[15:2];
   assign read_mapped = ar_addr[1:0] == 2'b00
@@ -253,6 +255,13 @@
                 stage_valid <= 1'b0;
               end
               state <= CORE;
+            end else if (write_counter) begin
+              s_axi_bvalid <= 1'b0;
+              req <= 1'b1;
+              req_write <= 1'b1;
+              req_addr <= aw_addr[15:2];
+              req_both <= 1'b0;
+              state <= CORE;
             end
           end else if (read_go) begin
             last_write <= 1'b0;
diff -ruN a/rtl/qsic_regs.sv b/rtl/qsic_regs.sv
--- a/rtl/qsic_regs.sv
+++ b/rtl/qsic_regs.sv
@@ -3,8 +3,9 @@
 // The AXI slave hands over one decoded access at a time with a four-phase
 // request and acknowledge, which is safe for either phase of the core clock
 // against the AXI clock because each side only acts on a level that the
-// other holds. Status and counter reads are answered here, and plan and
-// tracked-state accesses go through the context bank arbiter.
+// other holds. Status and counter reads and counter clears are answered
+// here, and plan and tracked-state accesses go through the context bank
+// arbiter.
 module qsic_regs
   import qsic_pkg::*;
 (
@@ -53,8 +54,19 @@
 
   // counters
 
+  typedef enum logic [1:0] {
+    IDLE,
+    BANK,
+    ACKED
+  } state_t;
+
+  state_t      state;
   logic [15:0] counter [8];
   logic [4:0]  increment [8];
+  logic [13:0] word;
+  logic        is_bank;
+  logic        clear_access;
+  logic [7:0]  clear;
 
   assign increment[0] = event_cancelled;
   assign increment[1] = 5'(event_window);
@@ -65,6 +77,14 @@
   assign increment[6] = event_late;
   assign increment[7] = 5'(event_symbol);
 
+  // A write clears its counter in the cycle that a read would sample it,
+  // and keeps that cycle's events, so that no event is lost.
+  assign clear_access = state == IDLE && req && !ack && req_write && !is_bank;
+
+  for (genvar c = 0; c < 8; c++) begin : g_clear
+    assign clear[c] = clear_access && word == 14'(4 + c);
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int c = 0; c < 8; c++) begin
@@ -75,7 +95,11 @@
         logic [16:0] sum;
 
         sum = {1'b0, counter[c]} + 17'(increment[c]);
-        counter[c] <= sum[16] ? 16'hFFFF : sum[15:0];
+        if (clear[c]) begin
+          counter[c] <= 16'(increment[c]);
+        end else begin
+          counter[c] <= sum[16] ? 16'hFFFF : sum[15:0];
+        end
       end
     end
   end
@@ -86,9 +110,7 @@
   logic [7:0]           busy_field;
   logic [31:0]          status;
   logic [31:0]          register_data;
-  logic [13:0]          word;
   logic [2:0]           counter_index;
-  logic                 is_bank;
 
   // switched lanes read 0 while the region is off
   for (genvar l = 0; l < NUM_LANES; l++) begin : g_busy
@@ -116,14 +138,7 @@
 
   // access sequencing
 
-  typedef enum logic [1:0] {
-    IDLE,
-    BANK,
-    ACKED
-  } state_t;
-
-  state_t state;
-  logic   dropped;
+  logic dropped;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
