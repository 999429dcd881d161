diff -ruN a/rtl/fxdm_top_register_file.sv b/rtl/fxdm_top_register_file.sv
--- a/rtl/fxdm_top_register_file.sv
+++ b/rtl/fxdm_top_register_file.sv
@@ -68,6 +68,7 @@
   localparam int HEADROOM_OFFSET = 32;
   localparam int ECO_OFFSET = 33;
   localparam logic [9:0] ECO_ALARM_ADDRESS = {4'hF, 6'(ECO_OFFSET)};
+  localparam logic [9:0] HEADROOM_ADDRESS = {4'hF, 6'(HEADROOM_OFFSET)};
 
   localparam logic [31:0] ID_VALUE = 32'h4658_4D31;
   localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(RD_LAG), 16'(DESKEW_DEPTH)};
@@ -111,6 +112,9 @@
   logic                  eco_alarm_select;
   logic                  eco_alarm_write;
   logic [31:0]           eco_alarm_value;
+  logic                  headroom_select;
+  logic [7:0]            headroom_threshold;
+  logic [3:0]            headroom_flag;
 
   fxdm_sync u_request_sync (
     .clk(clk),
@@ -271,6 +275,7 @@
   assign held_address = {sched_table, sched_entry, sched_word};
   assign eco_alarm_select = (held_address == ECO_ALARM_ADDRESS);
   assign eco_alarm_write = commit && write && eco_alarm_select;
+  assign headroom_select = (held_address == HEADROOM_ADDRESS);
 
   // datapath enable
   always_ff @(posedge clk) begin
@@ -308,6 +313,27 @@
       agreement_alarm <= 1'b0;
   end
 
+  // The threshold loads through a mux, not a clock gate, because the ECO
+  // revision keeps the clock tree of the base revision.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      headroom_threshold <= '0;
+    else if (commit && write && headroom_select)
+      headroom_threshold <= wdata[7:0];
+  end
+
+  // headroom flags, write 1 to clear
+  always_ff @(posedge clk) begin
+    for (int m = 0; m < MEMBERS; m++) begin
+      if (!rst_n)
+        headroom_flag[m] <= 1'b0;
+      else if ({1'b0, fill[m]} + {2'b00, headroom_threshold} >= 10'(BUFFER_WORDS))
+        headroom_flag[m] <= 1'b1;
+      else if (eco_alarm_write && wdata[4 + m])
+        headroom_flag[m] <= 1'b0;
+    end
+  end
+
   // Revision number, from tie cells beside the read mux (design review R21)
   fxdm_top_revision u_revision (
     .revision(revision)
@@ -330,7 +356,7 @@
       value[COUNTERS + i] = {16'd0, count[i]};
   end
 
-  assign eco_alarm_value = {31'd0, agreement_alarm};
+  assign eco_alarm_value = {24'd0, headroom_flag, 3'd0, agreement_alarm};
 
   // read mux
   always_comb begin
@@ -338,6 +364,7 @@
     for (int i = 0; i < SELECTS; i++)
       read_data = read_data | (value[i] & {32{select[i]}});
     read_data = read_data | (eco_alarm_value & {32{eco_alarm_select}});
+    read_data = read_data | ({24'd0, headroom_threshold} & {32{headroom_select}});
   end
 
 endmodule
