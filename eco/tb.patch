--- a/tb/toubkal_tb.sv
+++ b/tb/toubkal_tb.sv
@@ -26,6 +26,8 @@
   localparam int OP_NO_WRITES = 18;
   localparam int OP_JUSTIFIED = 19;
   localparam int OP_RESUME_CHECK = 20;
+  localparam int OP_RANGE = 21;
+  localparam int OP_CLEAR_SWEEP = 22;
 
   localparam int LATE_LIMIT = 3000;        // line bytes an action may start after its time
   localparam real SPI_HALF_NS = 40.0;      // spi_sck at 12.5 MHz
@@ -460,11 +462,50 @@
   task automatic expect_register(input int address, input int mask, input int value);
     logic [15:0] read_value;
     register_read(address, read_value);
+    if (address == 'h04) begin
+      $display("%t: ALARM reads %04h, expected %04h under mask %04h", $time, read_value, value, mask);
+    end
     if ((read_value & mask) != value) begin
       fail($sformatf("register %02h reads %04h, expected %04h under mask %04h", address, read_value, value, mask));
     end
   endtask
 
+  task automatic expect_range(input int address, input int mask, input int low, input int high);
+    logic [15:0] read_value;
+    register_read(address, read_value);
+    $display("%t: register %02h reads %0d, expected %0d to %0d", $time, address, read_value & mask, low, high);
+    if ((read_value & mask) < low || (read_value & mask) > high) begin
+      fail($sformatf("register %02h reads %0d under mask %04h, expected %0d to %0d", address, read_value & mask, mask,
+                     low, high));
+    end
+  endtask
+
+  // Clearing writes, each followed by a read. Write n starts n * spacing clk cycles after
+  // the first at the same phase of clk, so that the writes meet every cycle of a pass whose
+  // length divides spacing - 1.
+  task automatic clear_sweep(input int address, input int data, input int count, input int spacing, input int mask,
+                             input int value);
+    logic [15:0] read_value;
+    realtime     first;
+    int          misses;
+    misses = 0;
+    @(posedge clk);
+    #(core_period_ns / 4.0);
+    first = $realtime;
+    for (int index = 0; index < count; index++) begin
+      #(first + index * spacing * core_period_ns - $realtime);
+      register_write(address, data);
+      register_read(address, read_value);
+      if ((read_value & mask) != value) begin
+        misses++;
+        fail($sformatf("clearing write %0d of %04h: register %02h reads %04h, expected %04h under mask %04h", index, data,
+                       address, read_value, value, mask));
+      end
+    end
+    $display("%t: %0d clearing writes of %04h to register %02h, %0d cycles apart: %0d reads differ from %04h under mask %04h",
+             $time, count, data, address, spacing, misses, value, mask);
+  endtask
+
   task automatic poll_register(input int address, input int mask, input int value, input longint deadline);
     logic [15:0] read_value;
     forever begin
@@ -535,7 +576,7 @@
     end
   endtask
 
-  task automatic chip_reset(input int line_cycles, input int identity);
+  task automatic chip_reset(input int line_cycles, input int identity, input int revision, input int alarm);
     logic [15:0] read_value;
     rst_n = 0;
     repeat (line_cycles) @(posedge lin_clk);
@@ -547,6 +588,14 @@
     if (read_value != identity) begin
       fail($sformatf("ID read in the first cycle after reset gives %04h", read_value));
     end
+    spi_transfer({1'b1, 7'h07, 16'h0000}, read_value);
+    if (read_value != revision) begin
+      fail($sformatf("REVISION read just after reset gives %04h, expected %04h", read_value, revision));
+    end
+    spi_transfer({1'b1, 7'h04, 16'h0000}, read_value);
+    if (read_value != alarm) begin
+      fail($sformatf("ALARM read just after reset gives %04h, expected %04h", read_value, alarm));
+    end
   endtask
 
   task automatic final_report();
@@ -772,7 +821,7 @@
       OP_WRITE: register_write(argument[0], argument[1]);
       OP_EXPECT: expect_register(argument[0], argument[1], argument[2]);
       OP_POLL: poll_register(argument[0], argument[1], argument[2], time_bytes + argument[3]);
-      OP_CHIP_RESET: chip_reset(argument[0], argument[1]);
+      OP_CHIP_RESET: chip_reset(argument[0], argument[1], argument[2], argument[3]);
       OP_MAP: u_sink.map(argument[0], argument[1], argument[2], argument[3], argument[4], argument[5] != 0);
       OP_POH: u_sink.check_overhead(argument[0] != 0);
       OP_RESYNC: u_sink.resync_allowed = argument[0] != 0;
@@ -788,6 +837,8 @@
         end
       end
       OP_DELAY: check_delay(argument[0], argument[1], argument[2]);
+      OP_RANGE: expect_range(argument[0], argument[1], argument[2], argument[3]);
+      OP_CLEAR_SWEEP: clear_sweep(argument[0], argument[1], argument[2], argument[3], argument[4], argument[5]);
       OP_CAPACITY: measure_bursts(argument[0] != 0);
       OP_FIGURE: begin
         case (argument[0])
