diff -ruN a/rtl/fxdm_top.sv b/rtl/fxdm_top.sv
--- a/rtl/fxdm_top.sv
+++ b/rtl/fxdm_top.sv
@@ -377,6 +377,7 @@
     .fill(fill),
     .count(count),
     .disagreement_pulse(disagreement_pulse),
+    .crc_error(crc_error),
     .agreement_alarm(agreement_alarm),
     .sched_req(sched_req),
     .sched_write(sched_write),
diff -ruN a/rtl/fxdm_top_register_file.sv b/rtl/fxdm_top_register_file.sv
--- a/rtl/fxdm_top_register_file.sv
+++ b/rtl/fxdm_top_register_file.sv
@@ -37,6 +37,7 @@
   input  logic [3:0][8:0]  fill,
   input  logic [13:0][15:0] count,
   input  logic             disagreement_pulse,
+  input  logic [7:0]       crc_error,
   output logic             agreement_alarm,
   output logic             sched_req,
   output logic             sched_write,
@@ -115,6 +116,7 @@
   logic                  headroom_select;
   logic [7:0]            headroom_threshold;
   logic [3:0]            headroom_flag;
+  logic [3:0]            crc_seen;
 
   fxdm_sync u_request_sync (
     .clk(clk),
@@ -339,6 +341,19 @@
     .revision(revision)
   );
 
+  // CRC seen flags, one per member over both its instances, write 1 to
+  // clear; an error in the cycle of a clear wins
+  always_ff @(posedge clk) begin
+    for (int m = 0; m < MEMBERS; m++) begin
+      if (!rst_n)
+        crc_seen[m] <= 1'b0;
+      else if (crc_error[2 * m] || crc_error[2 * m + 1])
+        crc_seen[m] <= 1'b1;
+      else if (eco_alarm_write && wdata[8 + m])
+        crc_seen[m] <= 1'b0;
+    end
+  end
+
   // read values
   always_comb begin
     value = '0;
@@ -356,7 +371,7 @@
       value[COUNTERS + i] = {16'd0, count[i]};
   end
 
-  assign eco_alarm_value = {24'd0, headroom_flag, 3'd0, agreement_alarm};
+  assign eco_alarm_value = {20'd0, crc_seen, headroom_flag, 3'd0, agreement_alarm};
 
   // read mux
   always_comb begin
diff -ruN a/rtl/fxdm_top_revision.sv b/rtl/fxdm_top_revision.sv
--- a/rtl/fxdm_top_revision.sv
+++ b/rtl/fxdm_top_revision.sv
@@ -4,7 +4,7 @@
   output logic [7:0] revision
 );
 
-  localparam logic [7:0] VALUE = 8'd1;
+  localparam logic [7:0] VALUE = 8'd2;
 
   for (genvar b = 0; b < 8; b++) begin : g_bit
     logic high;
