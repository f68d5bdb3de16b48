diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -63,7 +63,7 @@ module control_registers
 
   localparam logic [15:0] CHIP_ID    = 16'h0DFE;
   // Release 1.2 and later: major number in bits 7:4, minor in bits 3:0 (0 before 1.2)
-  localparam logic [15:0] REVISION   = 16'h0012;
+  localparam logic [15:0] REVISION   = 16'h0013;
 
   localparam logic [3:0]  ADDRESS_CHIP_ID        = 4'h0;
   localparam logic [3:0]  ADDRESS_CONTROL        = 4'h1;
@@ -375,7 +375,7 @@ module control_registers
   assign zero_start = start_pending && !dp_clear && !dp_active && (idle_frames == 2'd2) && !apply;
   assign zero_last  = zero_active && (zero_address == 8'(ZERO_CYCLES - 1));
   assign dp_start   = waiting && frame_last && !apply && !run_clear;
-  assign dp_stop    = dp_active && frame_last && !run;
+  assign dp_stop    = dp_active && frame_last && !run_next;
 
   assign quiesce_request = dp_reset_pending || bist_pending || dp_clear;
 
@@ -419,10 +419,11 @@ module control_registers
         idle_frames <= idle_frames + 2'd1;
       end
 
-      // Control register. Setting RUN before a pending stop cancels the stop.
+      // Control register. Setting RUN before a pending stop cancels the stop,
+      // so a set while the datapath runs queues no start.
       run <= run_next;
       if (run_set) begin
-        start_pending <= !dp_active || frame_last;
+        start_pending <= !dp_active;
       end
       if (run_clear) begin
         start_pending <= 1'b0;
diff -ruN a/tb/ocotillo_tb.sv b/tb/ocotillo_tb.sv
--- a/tb/ocotillo_tb.sv
+++ b/tb/ocotillo_tb.sv
@@ -38,7 +38,7 @@ module ocotillo_tb;
   localparam logic [7:0] EVENT_DROPS        = 8'h80;
 
   localparam logic [15:0] CHIP_ID_VALUE  = 16'h0DFE;
-  localparam logic [15:0] REVISION_VALUE = 16'h0012;
+  localparam logic [15:0] REVISION_VALUE = 16'h0013;
   localparam logic [15:0] RUN            = 16'h0001;
   localparam logic [15:0] DP_RESET       = 16'h0002;
   localparam logic [15:0] BIST_START     = 16'h0004;
@@ -2154,7 +2154,7 @@ module ocotillo_tb;
     drain_reads();
 
     // Every address once. RW registers keep the configuration, REVISION
-    // reads 0x0012 and unused addresses read 0.
+    // reads 0x0013 and unused addresses read 0.
     for (int address = 0; address < 256; address++) begin
       access = register_access(address[7:0]);
       read_async(address[7:0], (access == ACCESS_RW) ? shadow[address] :
