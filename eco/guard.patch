diff -ruN a/rtl/preamble_correlator.sv b/rtl/preamble_correlator.sv
--- a/rtl/preamble_correlator.sv	2026-12-26 12:02:57.482924571 +0000
+++ b/rtl/preamble_correlator.sv	2026-12-26 12:03:03.675873838 +0000
@@ -83,6 +83,7 @@
   logic [BANDS-1:0][7:0]  qualify;
   logic [BANDS-1:0][15:0] energy_floor;
   logic [2:0]  margin;
+  logic [2:0]  tilt;
   logic [BANDS-1:0] lag_written;
 
   for (genvar b = 0; b < BANDS; b++) begin : g_config
@@ -173,8 +174,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       margin <= 3'd3;
+      tilt <= 3'd6;
     end else if (reg_write && (reg_address == REG_CORR_MARGIN)) begin
       margin <= reg_wdata[2:0];
+      tilt <= reg_wdata[6:4];
     end
   end
 
@@ -566,6 +569,7 @@
   logic [1:0]                         head_state;
   logic [7:0]                         head_count;
   logic [21:0]                        guard_energy;
+  logic [1:0]                         guard_state;
   logic                               rotate;
   logic                               ring_clk;
   logic [STATE_BITS-1:0]              tail_entry;
@@ -576,6 +580,7 @@
   assign head_state = stream_valid[0] ? stream_ring[0][9:8] : SEARCH;
   assign head_count = stream_valid[0] ? stream_ring[0][7:0] : 8'd0;
   assign guard_energy = stream_valid[1] ? stream_ring[1][31:10] : 22'd0;
+  assign guard_state = stream_valid[1] ? stream_ring[1][9:8] : SEARCH;
 
   clock_gate u_ring_gate (
     .clk       (clk),
@@ -665,6 +670,10 @@
   logic               guard;
   logic [28:0]        guard_shifted;
   logic [22:0]        guard_limit;
+  logic [28:0]        tilt_shifted;
+  logic [22:0]        tilt_limit;
+  logic [PHASES-1:0]  held;
+  logic               veto;
 
   assign horner = beat[9] || beat[10] || beat[11] || beat[12];
 
@@ -703,6 +712,15 @@
   assign guard_shifted = {7'd0, guard_energy} << margin;
   assign guard_limit = (|guard_shifted[28:22]) ? 23'h40_0000 : {1'b0, guard_shifted[21:0]};
 
+  // Tilt guard
+  // A CENELEC-B preamble that a tilted line raises in channel 1 passes the
+  // ratio test, but its own band has qualified on it by then. While CENELEC-B
+  // of the phase waits after a plateau, or has detected since CENELEC-A left
+  // SEARCH, CENELEC-A is accepted only above Pe(B) << TILT.
+  assign tilt_shifted = {7'd0, guard_energy} << tilt;
+  assign tilt_limit = (|tilt_shifted[28:22]) ? 23'h40_0000 : {1'b0, tilt_shifted[21:0]};
+  assign veto = ((guard_state == WAIT) || |(held & run_phase)) && ({1'b0, new_energy} <= tilt_limit);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enough_energy <= 1'b0;
@@ -712,7 +730,7 @@
     end else begin
       if (beat[9]) begin
         enough_energy <= new_energy[21:STATE_FRACTION] >= band_floor;
-        guard <= !band[0] || ({1'b0, new_energy} > guard_limit);
+        guard <= !band[0] || (({1'b0, new_energy} > guard_limit) && !veto);
       end
       if (beat[13]) begin
         plateau_sign <= bound_sum[28];
@@ -783,6 +801,21 @@
 
   assign tail_entry = {new_correlation, new_energy, next_state, next_count};
 
+  // CENELEC-B detections of each phase, held until CENELEC-A returns to SEARCH
+  for (genvar p = 0; p < PHASES; p++) begin : g_held
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        held[p] <= 1'b0;
+      end else if (flush) begin
+        held[p] <= 1'b0;
+      end else if (rotate && run_phase[p] && band[1] && detected) begin
+        held[p] <= 1'b1;
+      end else if (rotate && run_phase[p] && band[0] && (next_state == SEARCH)) begin
+        held[p] <= 1'b0;
+      end
+    end
+  end
+
   // Warm-up counts frames since a clear, zeroing or lag write
   logic [BANDS-1:0][9:0] warm;
 
@@ -880,7 +913,7 @@
       end
     end
     if (reg_address == REG_CORR_MARGIN) begin
-      read_value = {13'd0, margin};
+      read_value = {9'd0, tilt, 1'b0, margin};
     end
     if (reg_address == REG_DETECT_FLAGS) begin
       read_value = {13'd0, detect_flags};
diff -ruN a/tb/adc_source.sv b/tb/adc_source.sv
--- a/tb/adc_source.sv	2026-12-26 12:02:57.483365326 +0000
+++ b/tb/adc_source.sv	2026-12-26 12:14:13.496810995 +0000
@@ -5,7 +5,7 @@
 `timescale 1ns/1ps
 
 module adc_source #(
-  parameter int  DEPTH      = 4096,
+  parameter int  DEPTH      = 4608,
   parameter real DATA_DELAY = 13.0
 ) (
   input  logic       rst_n,
diff -ruN a/tb/ocotillo_tb.sv b/tb/ocotillo_tb.sv
--- a/tb/ocotillo_tb.sv	2026-12-26 12:02:57.483537659 +0000
+++ b/tb/ocotillo_tb.sv	2026-12-26 13:18:38.192909693 +0000
@@ -30,6 +30,7 @@
   localparam logic [7:0] BRANCH_SATURATIONS = 8'h50;
   localparam logic [7:0] BIN_SATURATIONS    = 8'h51;
   localparam logic [7:0] CENA_LAG           = 8'h60;
+  localparam logic [7:0] CORR_MARGIN        = 8'h6C;
   localparam logic [7:0] DETECT_FLAGS       = 8'h6D;
   localparam logic [7:0] CORR_STATUS        = 8'h6E;
   localparam logic [7:0] EVENT_DROPS        = 8'h80;
@@ -57,7 +58,7 @@
   localparam int OUTSTANDING    = 16;
 
   // Case store sizes
-  localparam int MAX_DATA   = 1536;
+  localparam int MAX_DATA   = 1728;
   localparam int MAX_EVENTS = 1024;
   localparam int MAX_CONFIG = 256;
 
@@ -217,12 +218,18 @@
   end
 
   // The run stops soon after the first error, so a broken design does not use
-  // up the time of the runs that follow it.
+  // up the time of the runs that follow it. +keep_going lets a run go on to
+  // its end, to see every failure of a known broken design.
+  bit keep_going;
+
+  initial
+    keep_going = $test$plusargs("keep_going");
+
   task automatic fail(input string message);
     errors = errors + 1;
     if (errors <= 30)
       $display("ERROR %0.1f ns: %s", $realtime, message);
-    if (errors == 1)
+    if (errors == 1 && !keep_going)
       fork
         begin
           #(20000.0);
@@ -269,6 +276,9 @@
       "blanker":         watchdog_us = 400.0;
       "notch":           watchdog_us = 500.0;
       "preamble":        watchdog_us = 10500.0;
+      "tilt":            watchdog_us = 8500.0;
+      "tilt_steps":      watchdog_us = 14000.0;
+      "release_all":     watchdog_us = 30000.0;
       default:           watchdog_us = 1500.0;
     endcase
     #(watchdog_us * 1000.0);
@@ -448,7 +458,7 @@
       8'h60, 8'h64, 8'h68: return 16'h00FF;
       8'h61, 8'h65, 8'h69: return 16'h0FFF;
       8'h62, 8'h66, 8'h6A: return 16'hFF7F;
-      8'h6C:        return 16'h0007;
+      8'h6C:        return 16'h0077;
       default:      return 16'hFFFF;
     endcase
   endfunction
@@ -480,7 +490,7 @@
       8'h68:        return 16'h0020;
       8'h69:        return 16'h0578;
       8'h6A:        return 16'h6048;
-      8'h6C:        return 16'h0003;
+      8'h6C:        return 16'h0063;
       default:      return 16'h0000;
     endcase
   endfunction
@@ -1339,6 +1349,9 @@
                           test_cases("preamble");
                           test_cases("tone");
                         end
+      "tilt":           test_tilt();
+      "tilt_steps":     test_tilt_steps();
+      "release_all":    test_release_all();
       default:          fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
@@ -1599,9 +1612,33 @@
   endtask
 
   // Directed cases
-  // Every listed case whose name begins with GROUP runs in turn. A preamble
-  // case may give events of its own band plan only, and the tone case none,
-  // whatever the model expects.
+  // Every listed case whose name begins with GROUP runs in turn. The cases of
+  // the release 1.1 guard run by name only. A preamble case may give events of
+  // its own band plan only, a tilted CENELEC-B preamble CENELEC-B events only,
+  // and the tone case none, whatever the model expects.
+  function automatic int case_band(input string name);
+    case (name)
+      "preamble_cena":        return 0;
+      "preamble_cenb":        return 1;
+      "preamble_fcc_default": return 2;
+      "preamble_guard":       return 0;
+      "preamble_low_level":   return 2;
+      "preamble_cena_edge":   return 0;
+      "preamble_fcc_guard":   return 2;
+      "tilt_00db", "tilt_05db", "tilt_10db", "tilt_15db", "tilt_20db": return 1;
+      "tone_alone":           return 3;
+      default:                return -1;
+    endcase
+  endfunction
+
+  task automatic run_cases(input string names [$]);
+    foreach (names[i]) begin
+      band_only = case_band(names[i]);
+      run_case(names[i]);
+    end
+    band_only = -1;
+  endtask
+
   task automatic test_cases(input string group);
     string names [$];
     string candidates [$];
@@ -1614,19 +1651,68 @@
         names.push_back(candidates[i]);
     if (names.size() == 0)
       fail($sformatf("no case of group %s in %s", group, case_root));
+    run_cases(names);
+  endtask
+
+  // Tilt guard
+  // tilt_short refuses CENELEC-A reversals of tilted CENELEC-B preambles while
+  // CENELEC-B waits and while its event is held, at the reset TILT of 6, and
+  // accepts the CENELEC-A preamble that follows on phase C. tilt_short_tilt4
+  // runs the same conversions with TILT 4, where some of them pass.
+  // preamble_cena_edge holds a CENELEC-A preamble just above the MARGIN ratio,
+  // and tilt_10db a G3-PLC-like CENELEC-B preamble with 10 dB of tilt. The
+  // TILT field of CORR_MARGIN is then read beside MARGIN, with bits 3 and 15:7
+  // reading 0.
+  task automatic test_tilt();
+    string names [$];
+
+    names = '{"tilt_short", "tilt_short_tilt4", "preamble_cena_edge", "tilt_10db"};
+    run_cases(names);
+    reset_chip();
+    expect_register(CORR_MARGIN, 16'h0063);
+    write_register(CORR_MARGIN, 16'h0043);
+    expect_register(CORR_MARGIN, 16'h0043);
+    write_register(CORR_MARGIN, 16'hFFFF);
+    expect_register(CORR_MARGIN, 16'h0077);
+    write_register(CORR_MARGIN, 16'h0008);
+    expect_register(CORR_MARGIN, 16'h0000);
+    write_register(CORR_MARGIN, 16'h0035);
+    expect_register(CORR_MARGIN, 16'h0035);
+    reset_chip();
+    expect_register(CORR_MARGIN, 16'h0063);
+  endtask
+
+  // The other steps of the G3-PLC-like CENELEC-B preamble, with 5, 15 and
+  // 20 dB of tilt. The figure is the highest step up to which every case
+  // passed, which the sign-off goal of release 1.1 holds at 10 dB or more.
+  task automatic test_tilt_steps();
+    string names [$];
+    int    steps [$];
+    int    reached;
+    int    errors_at_start;
+
+    names = '{"tilt_05db", "tilt_15db", "tilt_20db"};
+    steps = '{5, 15, 20};
+    reached = 0;
     foreach (names[i]) begin
-      case (names[i])
-        "preamble_cena": band_only = 0;
-        "preamble_cenb": band_only = 1;
-        "preamble_fcc_default": band_only = 2;
-        "preamble_guard":       band_only = 0;
-        "preamble_low_level":   band_only = 2;
-        "tone_alone":    band_only = 3;
-        default:         band_only = -1;
-      endcase
+      errors_at_start = errors;
+      band_only = case_band(names[i]);
       run_case(names[i]);
+      if (errors == errors_at_start && reached == (i == 0 ? 0 : steps[i - 1]))
+        reached = steps[i];
     end
     band_only = -1;
+    $display("FIGURE tilt_db %0d", reached);
+  endtask
+
+  // Every case of the release 1.1 guard, for runs by hand: about 3100 frames,
+  // which is too long for the bench's list
+  task automatic test_release_all();
+    string names [$];
+
+    names = '{"tilt_short", "tilt_short_tilt4", "preamble_cena_edge", "preamble_fcc_guard",
+              "tilt_00db", "tilt_05db", "tilt_10db", "tilt_15db", "tilt_20db"};
+    run_cases(names);
   endtask
 
   // BIST
