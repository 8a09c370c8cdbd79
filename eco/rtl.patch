--- a/rtl/alignment_monitor.sv
+++ b/rtl/alignment_monitor.sv
@@ -51,6 +51,7 @@
   output logic [27:0] group_fill,
   output logic [63:0] group_delay,
   output logic [3:0]  delay_alarm,
+  output logic [3:0]  delay_warn,
   // self-test
   input  logic        bist_start,
   output logic        bist_done,
@@ -395,6 +396,7 @@
   logic       result_startable;
   logic [7:0] result_min_mf;
   logic       result_over;
+  logic       result_warn;
   logic [15:0] result_delay;
 
   // GROUP UPDATE
@@ -780,12 +782,16 @@
     delay_3_total     <= $signed({1'b0, delay_2_coarse}) + 19'(delay_2_fine);
   end
 
+  // 48 ms, 24 multiframes of 756 bursts
+  localparam logic signed [18:0] WARN_BURSTS = 19'sd18144;
+
   assign result_valid     = delay_3_valid;
   assign result_group     = delay_3_group;
   assign result_any       = delay_3_any;
   assign result_startable = delay_3_startable;
   assign result_min_mf    = delay_3_min_mf;
   assign result_over      = delay_3_total > 19'sd24192;
+  assign result_warn      = delay_3_total > WARN_BURSTS;
 
   always_comb begin
     if (delay_3_total < 19'sd0) begin
@@ -873,12 +879,14 @@
   always_ff @(posedge gated_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       delay_alarm <= 4'd0;
+      delay_warn  <= 4'd0;
       for (int g = 0; g < GROUPS; g++) begin
         delay_register[g] <= 16'd0;
       end
     end else begin
       for (int g = 0; g < GROUPS; g++) begin
         delay_alarm[g] <= result_valid & (result_group == 2'(g)) & result_any & result_over;
+        delay_warn[g]  <= result_valid & (result_group == 2'(g)) & result_any & result_warn;
         if (result_valid && result_group == 2'(g)) begin
           delay_register[g] <= result_delay;
         end
@@ -937,6 +945,8 @@
   );
 
   // GATE HOLD
+  // delay_warn needs no term of its own. A warning's result also loads its group's delay
+  // register with a value above 18,144, so the gate stays open for the edge that clears it.
   logic [3:0] delay_nonzero;
 
   always_comb begin
--- a/rtl/spi_registers.sv
+++ b/rtl/spi_registers.sv
@@ -27,6 +27,7 @@
   input  logic [3:0]  group_running,
   input  logic [63:0] group_delay,
   input  logic [3:0]  delay_alarm,
+  input  logic [3:0]  delay_warn,
   input  logic        staging_overflow,
   input  logic        ingress_overflow,
   input  logic        egress_underflow,
@@ -42,6 +43,7 @@
   import toubkal_pkg::GROUPS;
 
   localparam logic [15:0] CHIP_ID = 16'h7DDC;
+  localparam logic [15:0] REVISION = 16'h0001;
 
   // Register addresses
   localparam logic [6:0] ADDRESS_ID           = 7'h00;
@@ -51,6 +53,7 @@
   localparam logic [6:0] ADDRESS_ALARM        = 7'h04;
   localparam logic [6:0] ADDRESS_LOCK         = 7'h05;
   localparam logic [6:0] ADDRESS_RUNNING      = 7'h06;
+  localparam logic [6:0] ADDRESS_REVISION     = 7'h07;
   localparam logic [2:0] PAGE_MEMBER_CFG      = 3'h1;
   localparam logic [2:0] PAGE_GROUP_CFG       = 3'h2;
   localparam logic [2:0] PAGE_GROUP_DELAY     = 3'h3;
@@ -144,14 +147,14 @@
 
   // WRITE DECODE
   logic [6:0]  write_address;
-  logic [6:0]  write_data;        // no register is wider
+  logic [10:0] write_data;        // ALARM is the widest
   logic        write_control;
   logic        write_alarm;
   logic        write_member;
   logic        write_group;
 
   assign write_address = shift[22:16];
-  assign write_data    = shift[6:0];
+  assign write_data    = shift[10:0];
   assign write_control = write_strobe & (write_address == ADDRESS_CONTROL);
   assign write_alarm   = write_strobe & (write_address == ADDRESS_ALARM);
   assign write_member  = write_strobe & (write_address[6:4] == PAGE_MEMBER_CFG)
@@ -274,6 +277,8 @@
   logic [6:0] alarm_set;
   logic [6:0] alarm_clear;
   logic [6:0] alarm;
+  logic [3:0] warn_clear;
+  logic [3:0] warn;
 
   always_ff @(posedge clk or negedge sys_rst_n) begin
     if (!sys_rst_n) begin
@@ -297,6 +302,18 @@
     end
   end
 
+  // DELAY_WARN changes only on a warning or a write to ALARM, so the metal change clocks
+  // it behind ALARM's clock gate, with the warnings added to that gate's enable.
+  assign warn_clear = write_alarm ? write_data[10:7] : 4'd0;
+
+  always_ff @(posedge clk or negedge sys_rst_n) begin
+    if (!sys_rst_n) begin
+      warn <= 4'd0;
+    end else begin
+      warn <= (warn & ~warn_clear) | delay_warn;
+    end
+  end
+
   // READ MUX
   // Status inputs are registers of the core clock, read directly when the address is
   // complete.
@@ -330,9 +347,10 @@
           ADDRESS_CONTROL[3:0]:      read_value = {14'd0, core_reset_bit, line_reset_bit};
           ADDRESS_STATUS[3:0]:       read_value = status;
           ADDRESS_MBIST_RESULT[3:0]: read_value = {1'b0, mbist_fail, 1'b0, mbist_pass};
-          ADDRESS_ALARM[3:0]:        read_value = {9'd0, alarm};
+          ADDRESS_ALARM[3:0]:        read_value = {5'd0, warn, alarm};
           ADDRESS_LOCK[3:0]:         read_value = {4'd0, member_lock};
           ADDRESS_RUNNING[3:0]:      read_value = {12'd0, group_running};
+          ADDRESS_REVISION[3:0]:     read_value = REVISION;
           default:                   read_value = 16'd0;
         endcase
       end
--- a/rtl/toubkal_core.sv
+++ b/rtl/toubkal_core.sv
@@ -261,6 +261,7 @@
   logic [27:0] group_fill;
   logic [63:0] group_delay;
   logic [3:0]  delay_alarm;
+  logic [3:0]  delay_warn;
   logic        rtn_done;
   logic [3:0]  rtn_done_member;
 
@@ -308,6 +309,7 @@
     .group_fill          (group_fill),
     .group_delay         (group_delay),
     .delay_alarm         (delay_alarm),
+    .delay_warn          (delay_warn),
     .bist_start          (bist_start[2]),
     .bist_done           (bist_done[2]),
     .bist_fail           (bist_fail[2])
@@ -473,6 +475,7 @@
     .group_running      (group_running),
     .group_delay        (group_delay),
     .delay_alarm        (delay_alarm),
+    .delay_warn         (delay_warn),
     .staging_overflow   (staging_overflow),
     .ingress_overflow   (ingress_overflow),
     .egress_underflow   (egress_underflow),
