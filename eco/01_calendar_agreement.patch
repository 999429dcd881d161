diff -ruN a/rtl/fxdm_top.sv b/rtl/fxdm_top.sv
--- a/rtl/fxdm_top.sv
+++ b/rtl/fxdm_top.sv
@@ -89,6 +89,8 @@
   logic reference_c;
   logic reference_cr;
   logic unexpected_pulse;
+  logic disagreement_pulse;
+  logic agreement_alarm;
 
   // registers and table access
   logic             enable;
@@ -313,6 +315,8 @@
     .start_pulse(start_pulse),
     .arm_write(arm_write),
     .arm_value(arm_value),
+    .grp_advance(grp_advance),
+    .grp_frame(grp_frame),
     .cal_next(cal_next),
     .armed(armed),
     .target(target),
@@ -320,7 +324,8 @@
     .reference_c(reference_c),
     .reference_cr(reference_cr),
     .mux_ca(mux_ca),
-    .unexpected_pulse(unexpected_pulse)
+    .unexpected_pulse(unexpected_pulse),
+    .disagreement_pulse(disagreement_pulse)
   );
 
   fxdm_top_alarm_counters u_alarm_counters (
@@ -334,6 +339,7 @@
     .skew_pulse(skew_pulse),
     .mismatch_pulse(mismatch_pulse),
     .unexpected_pulse(unexpected_pulse),
+    .agreement_alarm(agreement_alarm),
     .clear(counter_clear),
     .count(count),
     .mux_alarm(mux_alarm)
@@ -370,6 +376,8 @@
     .oh_ca(oh_ca),
     .fill(fill),
     .count(count),
+    .disagreement_pulse(disagreement_pulse),
+    .agreement_alarm(agreement_alarm),
     .sched_req(sched_req),
     .sched_write(sched_write),
     .sched_table(sched_table),
diff -ruN a/rtl/fxdm_top_alarm_counters.sv b/rtl/fxdm_top_alarm_counters.sv
--- a/rtl/fxdm_top_alarm_counters.sv
+++ b/rtl/fxdm_top_alarm_counters.sv
@@ -10,6 +10,7 @@
   input  logic             skew_pulse,
   input  logic             mismatch_pulse,
   input  logic             unexpected_pulse,
+  input  logic             agreement_alarm,
   input  logic [13:0]      clear,
   output logic [13:0][15:0] count,
   output logic [7:0]       mux_alarm
@@ -94,7 +95,7 @@
   // pin registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      mux_alarm[6:0] <= '0;
+      mux_alarm <= '0;
     end else begin
       mux_alarm[0] <= enable && !(&oh_lock);
       mux_alarm[1] <= enable && !(&mf_lock);
@@ -103,9 +104,8 @@
       mux_alarm[4] <= |overflow;
       mux_alarm[5] <= mismatch_pulse;
       mux_alarm[6] <= unexpected_pulse;
+      mux_alarm[7] <= agreement_alarm;
     end
   end
 
-  assign mux_alarm[7] = 1'b0;
-
 endmodule
diff -ruN a/rtl/fxdm_top_calendar.sv b/rtl/fxdm_top_calendar.sv
--- a/rtl/fxdm_top_calendar.sv
+++ b/rtl/fxdm_top_calendar.sv
@@ -1,9 +1,10 @@
 // Calendar switch controller. It follows the lowest instance in Lock (the
-// reference), raises the acknowledge toward the far end once an armed
-// switch is requested, and moves cal_next when the reference's C then
-// changes to the target. An alignment start that loads the target from the
-// reference also ends the switch. Any other change of the reference's C
-// pulses the unexpected calendar alarm and leaves cal_next alone.
+// reference) and raises the acknowledge toward the far end once an armed
+// switch is requested. The switch moves cal_next only when a change of C
+// leaves all eight instances on the target, and an alignment start that
+// loads the target from the reference also ends it. The first group of every
+// OH frame pulses the agreement alarm if the eight C differ. A change of the
+// reference's C that no switch expects pulses the unexpected calendar alarm.
 module fxdm_top_calendar (
   input  logic       clk,
   input  logic       rst_n,
@@ -14,6 +15,8 @@
   input  logic       start_pulse,
   input  logic       arm_write,
   input  logic       arm_value,
+  input  logic       grp_advance,
+  input  logic       grp_frame,
   output logic       cal_next,
   output logic       armed,
   output logic       target,
@@ -21,7 +24,8 @@
   output logic       reference_c,
   output logic       reference_cr,
   output logic       mux_ca,
-  output logic       unexpected_pulse
+  output logic       unexpected_pulse,
+  output logic       disagreement_pulse
 );
 
   logic [7:0] reference;
@@ -31,6 +35,10 @@
   logic [7:0] settled;
   logic       c_change;
   logic       expected_change;
+  logic       any_change;
+  logic       all_set;
+  logic       all_clear;
+  logic       agreed;
   logic       switch_end;
 
   // reference instance, one-hot
@@ -64,7 +72,13 @@
   assign reference_cr = |(reference & oh_cr);
   assign c_change = |(reference & settled & (oh_c ^ previous_c));
   assign expected_change = armed && (ca_sent == target) && (reference_c == target);
-  assign switch_end = (c_change && expected_change) || (start_pulse && (reference_c == target));
+
+  // agreement of all eight instances
+  assign any_change = |(oh_c ^ previous_c);
+  assign all_set = &oh_c;
+  assign all_clear = ~|oh_c;
+  assign agreed = armed && (ca_sent == target) && (&settled) && any_change && (target ? all_set : all_clear);
+  assign switch_end = agreed || (start_pulse && (reference_c == target));
 
   // switch state; an ARM write takes effect after the change it meets
   always_ff @(posedge clk) begin
@@ -74,11 +88,13 @@
       target <= 1'b0;
       ca_sent <= 1'b0;
       unexpected_pulse <= 1'b0;
+      disagreement_pulse <= 1'b0;
     end else begin
       unexpected_pulse <= c_change && !expected_change;
+      disagreement_pulse <= grp_advance && grp_frame && !all_set && !all_clear;
       if (start_pulse)
         cal_next <= reference_c;
-      else if (c_change && expected_change)
+      else if (agreed)
         cal_next <= target;
       if (armed && (reference_cr == target))
         ca_sent <= target;
diff -ruN a/rtl/fxdm_top_register_file.sv b/rtl/fxdm_top_register_file.sv
--- a/rtl/fxdm_top_register_file.sv
+++ b/rtl/fxdm_top_register_file.sv
@@ -36,6 +36,8 @@
   input  logic [7:0]       oh_ca,
   input  logic [3:0][8:0]  fill,
   input  logic [13:0][15:0] count,
+  input  logic             disagreement_pulse,
+  output logic             agreement_alarm,
   output logic             sched_req,
   output logic             sched_write,
   output logic             sched_table,
@@ -65,6 +67,7 @@
   localparam int COUNTER_OFFSET = 16;
   localparam int HEADROOM_OFFSET = 32;
   localparam int ECO_OFFSET = 33;
+  localparam logic [9:0] ECO_ALARM_ADDRESS = {4'hF, 6'(ECO_OFFSET)};
 
   localparam logic [31:0] ID_VALUE = 32'h4658_4D31;
   localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(RD_LAG), 16'(DESKEW_DEPTH)};
@@ -104,6 +107,10 @@
   logic [31:0]           done_rdata;
   logic                  answer_enable;
   logic                  answer_clk;
+  logic [9:0]            held_address;
+  logic                  eco_alarm_select;
+  logic                  eco_alarm_write;
+  logic [31:0]           eco_alarm_value;
 
   fxdm_sync u_request_sync (
     .clk(clk),
@@ -259,6 +266,12 @@
       counter_clear[i] = commit && write && select[COUNTERS + i];
   end
 
+  // The ECO registers decode from the held address, so that they need no
+  // select flop of their own.
+  assign held_address = {sched_table, sched_entry, sched_word};
+  assign eco_alarm_select = (held_address == ECO_ALARM_ADDRESS);
+  assign eco_alarm_write = commit && write && eco_alarm_select;
+
   // datapath enable
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -285,6 +298,16 @@
     end
   end
 
+  // calendar agreement alarm, write 1 to clear
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      agreement_alarm <= 1'b0;
+    else if (disagreement_pulse)
+      agreement_alarm <= 1'b1;
+    else if (eco_alarm_write && wdata[0])
+      agreement_alarm <= 1'b0;
+  end
+
   // Revision number, from tie cells beside the read mux (design review R21)
   fxdm_top_revision u_revision (
     .revision(revision)
@@ -307,11 +330,14 @@
       value[COUNTERS + i] = {16'd0, count[i]};
   end
 
+  assign eco_alarm_value = {31'd0, agreement_alarm};
+
   // read mux
   always_comb begin
     read_data = '0;
     for (int i = 0; i < SELECTS; i++)
       read_data = read_data | (value[i] & {32{select[i]}});
+    read_data = read_data | (eco_alarm_value & {32{eco_alarm_select}});
   end
 
 endmodule
diff -ruN a/rtl/fxdm_top_revision.sv b/rtl/fxdm_top_revision.sv
--- a/rtl/fxdm_top_revision.sv
+++ b/rtl/fxdm_top_revision.sv
@@ -4,7 +4,7 @@
   output logic [7:0] revision
 );
 
-  localparam logic [7:0] VALUE = 8'd0;
+  localparam logic [7:0] VALUE = 8'd1;
 
   for (genvar b = 0; b < 8; b++) begin : g_bit
     logic high;
