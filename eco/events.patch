diff -ruN a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -62,6 +62,8 @@
   localparam logic [1:0]  KIND_ERROR = 2'd3;
 
   localparam logic [15:0] CHIP_ID    = 16'h0DFE;
+  // Release 1.2 and later: major number in bits 7:4, minor in bits 3:0 (0 before 1.2)
+  localparam logic [15:0] REVISION   = 16'h0012;
 
   localparam logic [3:0]  ADDRESS_CHIP_ID        = 4'h0;
   localparam logic [3:0]  ADDRESS_CONTROL        = 4'h1;
@@ -74,6 +76,7 @@
   localparam logic [3:0]  ADDRESS_PACKET_ERRORS  = 4'h8;
   localparam logic [3:0]  ADDRESS_RESPONSE_DROPS = 4'h9;
   localparam logic [3:0]  ADDRESS_COEF_REFUSED   = 4'hA;
+  localparam logic [3:0]  ADDRESS_REVISION       = 4'hB;
 
   // ---------------------------------------------------------------------------
   // Command sequencer
@@ -514,6 +517,7 @@
       ADDRESS_PACKET_ERRORS:  own_rdata = counter_value[PACKET_ERRORS];
       ADDRESS_RESPONSE_DROPS: own_rdata = counter_value[RESPONSE_DROPS];
       ADDRESS_COEF_REFUSED:   own_rdata = counter_value[COEF_REFUSALS];
+      ADDRESS_REVISION:       own_rdata = REVISION;
       default:                own_rdata = '0;
     endcase
   end
diff -ruN a/rtl/fft16.sv b/rtl/fft16.sv
--- a/rtl/fft16.sv
+++ b/rtl/fft16.sv
@@ -553,7 +553,8 @@
     if (!rst_n) begin
       saturations <= 16'd0;
     end else if (saturations_clear) begin
-      saturations <= 16'd0;
+      // Release 1.2: a saturation in the cycle of the clearing write is counted
+      saturations <= {15'd0, total_valid && output_saturated};
     end else begin
       saturations <= saturations + 16'd1;
     end
diff -ruN a/rtl/filter_bank.sv b/rtl/filter_bank.sv
--- a/rtl/filter_bank.sv
+++ b/rtl/filter_bank.sv
@@ -503,7 +503,8 @@
     if (!rst_n) begin
       saturations <= 16'd0;
     end else if (saturations_clear) begin
-      saturations <= 16'd0;
+      // Release 1.2: a saturation in the cycle of the clearing write is counted
+      saturations <= {15'd0, result_valid && branch_saturated};
     end else begin
       saturations <= saturations + 16'd1;
     end
diff -ruN a/rtl/framer.sv b/rtl/framer.sv
--- a/rtl/framer.sv
+++ b/rtl/framer.sv
@@ -556,7 +556,8 @@
     if (!rst_n) begin
       event_drops <= '0;
     end else if (drops_clear) begin
-      event_drops <= '0;
+      // Release 1.2: a drop in the cycle of the clearing write is counted
+      event_drops <= {15'd0, event_drop};
     end else begin
       event_drops <= event_drops + 16'd1;
     end
diff -ruN a/rtl/impulse_blanker.sv b/rtl/impulse_blanker.sv
--- a/rtl/impulse_blanker.sv
+++ b/rtl/impulse_blanker.sv
@@ -412,7 +412,8 @@
     if (!rst_n) begin
       blank_count <= '0;
     end else if (count_clear) begin
-      blank_count <= '0;
+      // Release 1.2: a blanked sample in the cycle of the clearing write is counted
+      blank_count <= {15'd0, s3_active & blank};
     end else if (blank_count != 16'hffff) begin
       blank_count <= blank_count + 16'd1;
     end
diff -ruN a/rtl/preamble_correlator.sv b/rtl/preamble_correlator.sv
--- a/rtl/preamble_correlator.sv
+++ b/rtl/preamble_correlator.sv
@@ -873,7 +873,7 @@
     end
   end
 
-  // The host clear wins over a detection in the same cycle
+  // A detection wins over a host clear in the same cycle (release 1.2)
   logic flags_clear;
 
   assign flags_clear = reg_write && (reg_address == REG_DETECT_FLAGS);
@@ -882,10 +882,11 @@
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         detect_flags[p] <= 1'b0;
-      end else if (flags_clear && reg_wdata[p]) begin
-        detect_flags[p] <= 1'b0;
       end else if (report && run_phase[p]) begin
+        // Release 1.2: a detection wins over a clearing write in its cycle
         detect_flags[p] <= 1'b1;
+      end else if (flags_clear && reg_wdata[p]) begin
+        detect_flags[p] <= 1'b0;
       end
     end
   end
diff -ruN a/tb/ocotillo_tb.sv b/tb/ocotillo_tb.sv
--- a/tb/ocotillo_tb.sv
+++ b/tb/ocotillo_tb.sv
@@ -21,9 +21,11 @@
   localparam logic [7:0] PACKET_ERRORS  = 8'h08;
   localparam logic [7:0] RESPONSE_DROPS = 8'h09;
   localparam logic [7:0] COEF_REFUSED   = 8'h0A;
+  localparam logic [7:0] REVISION       = 8'h0B;
 
   localparam logic [7:0] BLANK_CONTROL      = 8'h10;
   localparam logic [7:0] BLANK_STATUS       = 8'h15;
+  localparam logic [7:0] BLANK_COUNT        = 8'h16;
   localparam logic [7:0] NOTCH_ENABLE       = 8'h21;
   localparam logic [7:0] NOTCH_INIT         = 8'h28;
   localparam logic [7:0] NOTCH_A            = 8'h30;
@@ -36,6 +38,7 @@
   localparam logic [7:0] EVENT_DROPS        = 8'h80;
 
   localparam logic [15:0] CHIP_ID_VALUE  = 16'h0DFE;
+  localparam logic [15:0] REVISION_VALUE = 16'h0012;
   localparam logic [15:0] RUN            = 16'h0001;
   localparam logic [15:0] DP_RESET       = 16'h0002;
   localparam logic [15:0] BIST_START     = 16'h0004;
@@ -183,25 +186,37 @@
     end
   end
 
+  // A low phase is held until hclk_resume when that lies ahead, which places
+  // an aligned packet against refclk (send_aligned).
+  realtime hclk_resume;
+
   initial begin
-    hclk = 1'b0;
+    hclk        = 1'b0;
+    hclk_resume = 0;
     #(1.0);
     #(hclk_phase);
     forever begin
       #(hclk_period / 2.0);
-      hclk = ~hclk;
+      hclk = 1'b1;
+      #(hclk_period / 2.0);
+      hclk = 1'b0;
+      if (hclk_resume > $realtime)
+        #(hclk_resume - $realtime);
     end
   end
 
   realtime refclk_rise;
+  realtime refclk_step;
 
   initial begin
     cycle       = 0;
     refclk_rise = 0;
+    refclk_step = 0;
   end
 
   always @(posedge refclk) begin
     cycle       = cycle + 1;
+    refclk_step = $realtime - refclk_rise;
     refclk_rise = $realtime;
   end
 
@@ -272,13 +287,14 @@
       "bist":            watchdog_us = 900.0;
       "reset_host":      watchdog_us = 1500.0;
       "reset_datapath":  watchdog_us = 2500.0;
-      "host_traffic":    watchdog_us = 700.0;
+      "host_traffic":    watchdog_us = 1400.0;
       "blanker":         watchdog_us = 400.0;
       "notch":           watchdog_us = 500.0;
       "preamble":        watchdog_us = 10500.0;
       "tilt":            watchdog_us = 8500.0;
       "tilt_steps":      watchdog_us = 14000.0;
       "release_all":     watchdog_us = 30000.0;
+      "clear_races":     watchdog_us = 3000.0;
       default:           watchdog_us = 1500.0;
     endcase
     #(watchdog_us * 1000.0);
@@ -403,7 +419,8 @@
   function automatic access_t register_access(input logic [7:0] address);
     int offset;
 
-    if (address == CHIP_ID || (address >= STATUS && address <= FRAME_NUMBER))
+    if (address == CHIP_ID || (address >= STATUS && address <= FRAME_NUMBER) ||
+        address == REVISION)
       return ACCESS_RO;
     if (address == CONTROL || address == COEF_DATA)
       return ACCESS_OTHER;
@@ -517,6 +534,10 @@
       value = CHIP_ID_VALUE;
       return 1;
     end
+    if (address == REVISION) begin
+      value = REVISION_VALUE;
+      return 1;
+    end
     if (address == CONTROL)
       return 1;
     if (address == FRAME_NUMBER || address == COEF_DATA || access == ACCESS_OTHER)
@@ -1352,6 +1373,7 @@
       "tilt":           test_tilt();
       "tilt_steps":     test_tilt_steps();
       "release_all":    test_release_all();
+      "clear_races":    test_clear_races();
       default:          fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
@@ -2108,6 +2130,8 @@
   // Host traffic during processing (R6, R7)
   // All 256 coefficients are read back while the workload runs, then reads
   // flood the link for three frames. Data packets must all arrive and match.
+  // The clear races of release 1.2 follow, because the bench has no room for
+  // another run.
   task automatic test_host_traffic();
     int          ticket;
     int          sent;
@@ -2129,13 +2153,14 @@
       read_async(COEF_DATA, coefficients[i], 1, ticket);
     drain_reads();
 
-    // Every address once. RW registers keep the configuration, and unused
-    // addresses read 0.
+    // Every address once. RW registers keep the configuration, REVISION
+    // reads 0x0012 and unused addresses read 0.
     for (int address = 0; address < 256; address++) begin
       access = register_access(address[7:0]);
       read_async(address[7:0], (access == ACCESS_RW) ? shadow[address] :
-                               (address == 0) ? CHIP_ID_VALUE : 16'h0000,
-                 address == 0 || access == ACCESS_NONE ||
+                               (address == 0) ? CHIP_ID_VALUE :
+                               (address == REVISION) ? REVISION_VALUE : 16'h0000,
+                 address == 0 || address == REVISION || access == ACCESS_NONE ||
                  (access == ACCESS_RW && address != COEF_ADDRESS), ticket);
     end
     drain_reads();
@@ -2177,6 +2202,573 @@
 
     check_warm_up();
     check_test_clocks();
+    test_clear_races();
+  endtask
+
+  // ============================================================================
+  // Clear races
+  // ============================================================================
+
+  // A clearing host write and a detection or counted event can meet in one
+  // clk cycle, and from release 1.2 the detection or event wins. The bench
+  // finds that cycle from pins and reads alone. Every packet of these cases
+  // is aligned: hclk is stretched so that its last nibble is sampled
+  // ALIGN_PHASE refclk periods after the rise that starts its target cycle.
+  // Aligned reads and writes then reach the register bus at one fixed
+  // distance from their targets, so an aligned write for cycle N meets an
+  // event exactly when an aligned read for N + 1 is the first to see it.
+  // Every stimulus repeats its event with a fixed period, which lets reads in
+  // later periods narrow down the event's cycle.
+  localparam real ALIGN_PHASE = 0.8;
+  localparam int  ALIGN_LEAD  = 48;
+  localparam int  ALIGN_SPACE = 36;
+  localparam int  MAX_PROBES  = 12;
+
+  localparam int MAX_CONVERSIONS = 4608;
+  localparam int DETECT_PERIOD   = 2 * FRAME_CYCLES;
+
+  localparam logic [7:0] BLANK_FACTOR = 8'h11;
+  localparam logic [7:0] BLANK_FLOOR  = 8'h12;
+  localparam logic [7:0] BLANK_HOLD   = 8'h13;
+  localparam logic [7:0] CENA_GROUP   = 8'h61;
+  localparam logic [7:0] CENA_DETECT  = 8'h62;
+  localparam logic [7:0] CENA_FLOOR   = 8'h63;
+  localparam logic [7:0] CENB_LAG     = 8'h64;
+  localparam logic [7:0] CENB_DETECT  = 8'h66;
+  localparam logic [7:0] CENB_FLOOR   = 8'h67;
+  localparam logic [7:0] FCC_LAG      = 8'h68;
+  localparam logic [7:0] FCC_GROUP    = 8'h69;
+  localparam logic [7:0] FCC_DETECT   = 8'h6A;
+
+  // Aligned packets
+  // The caller holds the host link.
+  task automatic send_aligned(input logic [63:0] nibbles, input int count, input longint target);
+    realtime last;
+    realtime first;
+
+    // The inbound FIFO takes the previous packet on the hclk edge after its
+    // last nibble, so that edge must not move.
+    repeat (2)
+      @(posedge hclk);
+    last  = refclk_rise + (real'(target - cycle) + ALIGN_PHASE) * refclk_step;
+    first = last - real'(count) * hclk_period;
+    if (first < $realtime + 1.5 * hclk_period) begin
+      fail($sformatf("aligned packet for cycle %0d started in cycle %0d, too late", target, cycle));
+      first = $realtime + 1.5 * hclk_period;
+      last  = first + real'(count) * hclk_period;
+    end
+    hclk_resume = first - 0.5 * hclk_period;
+    #(first - 5.0 - $realtime);
+    u_host.send(nibbles, count);
+    if (u_host.last_edge < last - 0.01 || u_host.last_edge > last + 0.01)
+      fail($sformatf("aligned packet for cycle %0d ended at %0.3f ns, not %0.3f ns", target,
+                     u_host.last_edge, last));
+  endtask
+
+  task automatic write_aligned(input logic [7:0] address, input logic [15:0] data,
+                               input longint target);
+    host_acquire();
+    send_aligned({36'h0, 4'h1, address, data}, 7, target);
+    host_release();
+  endtask
+
+  task automatic read_aligned(input logic [7:0] address, input longint target, output int ticket);
+    read_t entry;
+
+    while (pending.size() >= OUTSTANDING)
+      @(posedge hclk);
+    host_acquire();
+    ticket         = next_ticket;
+    next_ticket    = next_ticket + 1;
+    entry.address  = address;
+    entry.expected = 16'h0;
+    entry.compare  = 0;
+    entry.ticket   = ticket;
+    pending.push_back(entry);
+    send_aligned({52'h0, 4'h2, address}, 3, target);
+    host_release();
+  endtask
+
+  task automatic take_answer(input int ticket, output logic [15:0] data);
+    bit answered;
+
+    wait_answer(ticket, 20000.0, answered);
+    data = 16'h0;
+    if (!answered) begin
+      fail($sformatf("no response to aligned read %0d", ticket));
+    end else begin
+      data = answers[ticket];
+      answers.delete(ticket);
+    end
+  endtask
+
+  // First cycle FIRST + k * PERIOD that a packet started now can still reach
+  function automatic longint next_slot(input longint first, input int period);
+    longint target;
+
+    target = first;
+    if (target < cycle + ALIGN_LEAD)
+      target += ((cycle + ALIGN_LEAD - target + period - 1) / period) * period;
+    return target;
+  endfunction
+
+  // Outcomes
+  // They are judged only after the figure is printed, so that a design that
+  // loses events still reports how many.
+  int    race_checks;
+  int    lost_events;
+  string race_errors [$];
+
+  initial begin
+    race_checks = 0;
+    lost_events = 0;
+  end
+
+  task automatic race_outcome(input string what, input int offset, input bit passed, input bit lost,
+                              input string seen);
+    string line;
+    string verdict;
+
+    race_checks = race_checks + 1;
+    lost_events = lost_events + lost;
+    case (offset)
+      -1:      line = $sformatf("%s, clear one cycle before the event: %s", what, seen);
+      0:       line = $sformatf("%s, clear in the cycle of the event: %s", what, seen);
+      default: line = $sformatf("%s, clear one cycle after the event: %s", what, seen);
+    endcase
+    verdict = "";
+    if (!passed) begin
+      verdict = " (wrong)";
+      race_errors.push_back(line);
+    end
+    $display("clear race %s%s", line, verdict);
+  endtask
+
+  // Counter search
+  // Counter s counts one event every PERIOD cycles. It is read aligned in
+  // cycle FIRST[s], then at offsets m within WIDTH[s] cycles of it, each in a
+  // later period. A read k periods on returns the first value plus k, plus 1
+  // if the event of the first period comes before offset m. The window of
+  // offsets thus narrows to the aligned cycle whose write meets that event.
+  // The counters share periods, with up to four reads each while a window is
+  // wide, and a read that would come too close to an earlier one waits for
+  // the next round. Each window is first shown to hold one event.
+  typedef struct {
+    longint target;
+    int     search;
+    int     offset;
+    int     ticket;
+  } probe_t;
+
+  task automatic locate_events(input int count, input string name [3],
+                               input logic [7:0] address [3], input longint first [3],
+                               input int width [3], input int period, output longint found [3]);
+    logic [15:0] base [3];
+    logic [15:0] value;
+    int          low [3];
+    int          high [3];
+    bit          shown [3];
+    int          ticket [3];
+    bit          searching;
+    int          parts;
+    int          step;
+    int          periods;
+    longint      last;
+    probe_t      probe;
+    probe_t      planned [$];
+    probe_t      kept [$];
+
+    for (int s = 0; s < count; s++) begin
+      found[s] = -1;
+      low[s]   = 0;
+      high[s]  = width[s];
+      shown[s] = 0;
+      read_aligned(address[s], first[s], ticket[s]);
+    end
+    for (int s = 0; s < count; s++)
+      take_answer(ticket[s], base[s]);
+
+    searching = 1;
+    while (searching) begin
+      // Reads of the round
+      planned.delete();
+      for (int s = 0; s < count; s++) begin
+        probe.search = s;
+        if (!shown[s]) begin
+          probe.offset = width[s];
+          planned.push_back(probe);
+        end
+        parts = (high[s] - low[s]) / ALIGN_SPACE;
+        parts = (parts < 2) ? 2 : (parts > 5) ? 5 : parts;
+        for (int i = 1; i < parts && high[s] - low[s] > 1; i++) begin
+          probe.offset = low[s] + (high[s] - low[s]) * i / parts;
+          planned.push_back(probe);
+        end
+      end
+      foreach (planned[i])
+        planned[i].target = next_slot(first[planned[i].search] + planned[i].offset, period);
+      planned.sort() with (item.target);
+
+      kept.delete();
+      last = 0;
+      foreach (planned[i])
+        if (kept.size() < MAX_PROBES &&
+            (kept.size() == 0 || planned[i].target >= last + ALIGN_SPACE)) begin
+          kept.push_back(planned[i]);
+          last = planned[i].target;
+        end
+      foreach (kept[i])
+        read_aligned(address[kept[i].search], kept[i].target, kept[i].ticket);
+
+      // Answers
+      foreach (kept[i]) begin
+        probe = kept[i];
+        take_answer(probe.ticket, value);
+        periods = int'((probe.target - first[probe.search] - probe.offset) / period);
+        step    = int'(16'(value - base[probe.search])) - periods;
+        if (step != 0 && step != 1) begin
+          fail($sformatf("%s went from %0d to %0d in %0d periods of %0d cycles",
+                         name[probe.search], base[probe.search], value, periods, period));
+          return;
+        end
+        if (probe.offset == width[probe.search] && !shown[probe.search]) begin
+          if (step == 0) begin
+            fail($sformatf("%s counts no event within %0d cycles of aligned cycle %0d",
+                           name[probe.search], width[probe.search], first[probe.search]));
+            return;
+          end
+          shown[probe.search] = 1;
+        end else if (step == 1) begin
+          if (probe.offset < high[probe.search])
+            high[probe.search] = probe.offset;
+        end else begin
+          if (probe.offset > low[probe.search])
+            low[probe.search] = probe.offset;
+        end
+      end
+
+      searching = 0;
+      for (int s = 0; s < count; s++) begin
+        if (low[s] >= high[s]) begin
+          fail($sformatf("%s counts out of order between offsets %0d and %0d", name[s], high[s],
+                         low[s]));
+          return;
+        end
+        if (high[s] - low[s] > 1 || !shown[s])
+          searching = 1;
+      end
+    end
+
+    for (int s = 0; s < count; s++) begin
+      found[s] = first[s] + low[s];
+      $display("%s: an aligned write in cycle %0d meets an event, one every %0d cycles",
+               name[s], found[s], period);
+    end
+  endtask
+
+  // Clearing writes one cycle before, in and one cycle after the cycle of an
+  // event, each read back before the next event
+  task automatic race_counter(input string name, input logic [7:0] address, input longint found,
+                              input int period);
+    logic [15:0] value;
+    logic [15:0] expected;
+
+    if (found < 0)
+      return;
+    for (int offset = -1; offset <= 1; offset++) begin
+      write_aligned(address, 16'h0000, next_slot(found + offset, period));
+      read_register(address, value);
+      expected = (offset <= 0) ? 16'd1 : 16'd0;
+      race_outcome(name, offset, value == expected, offset == 0 && value == 16'd0,
+                   $sformatf("reads %0d, expected %0d", value, expected));
+    end
+  endtask
+
+  task automatic wait_count(input string name, input logic [7:0] address, input int frames);
+    logic [15:0] value;
+
+    value = 16'd0;
+    for (int i = 0; i < frames && value == 16'd0; i++) begin
+      #(frame_ns());
+      read_register(address, value);
+    end
+    check(value != 16'd0, $sformatf("%s still reads 0 after %0d frames", name, frames));
+  endtask
+
+  task automatic start_race_stimulus();
+    case_events   = 0;
+    case_frames   = 0;
+    events_strict = 0;
+    for (int p = 0; p < 3; p++)
+      detect_allowed[p] = 1;
+    u_adc.length = MAX_CONVERSIONS;
+    start_datapath();
+  endtask
+
+  // Detection stimulus
+  // Every phase carries tones on the centres of bins 2, 4 and 6, and their
+  // sign turns every two frames. The prototype keeps taps 0 to 7 only, so a
+  // bin sees the eight samples of one frame and no other tone. At a lag of
+  // one frame each band sees a plateau and then a reversal, which gives one
+  // detection every two frames. CENELEC-A is moved to bin 6 and FCC to bin 4,
+  // and the louder tone on bin 6 passes the CENELEC-A guard at a MARGIN and
+  // TILT of 0.
+  task automatic detection_stimulus();
+    real level;
+    int  sign;
+
+    for (int n = 0; n < MAX_CONVERSIONS; n++) begin
+      sign = ((n / 8) % 4 < 2) ? 1 : -1;
+      u_adc.samples[n][48] = 1'b0;
+      for (int p = 0; p < 3; p++) begin
+        level = 6000.0 * $cos(2.0 * 3.14159265358979 * 6.0 * n / 16.0 + 0.3 + p) +
+                3000.0 * $cos(2.0 * 3.14159265358979 * 2.0 * n / 16.0 + 0.3 + p) +
+                4000.0 * $cos(2.0 * 3.14159265358979 * 4.0 * n / 16.0 + 0.3 + p);
+        u_adc.samples[n][47 - 16 * p -: 16] = 16'($rtoi($floor(real'(sign) * level + 0.5)));
+      end
+    end
+  endtask
+
+  // Cycle in which each pin still at -1 in SEEN is first found at LEVEL,
+  // sampled 1 ns after every adc_sclk rise
+  task automatic wait_detect_pins(input logic level, input real timeout_ns,
+                                  inout longint seen [3]);
+    realtime limit;
+
+    limit = $realtime + timeout_ns;
+    while ((seen[0] < 0 || seen[1] < 0 || seen[2] < 0) && $realtime < limit) begin
+      @(posedge adc_sclk);
+      #(1.0);
+      for (int p = 0; p < 3; p++)
+        if (seen[p] < 0 && detect[p] === level)
+          seen[p] = cycle;
+    end
+    if (seen[0] < 0 || seen[1] < 0 || seen[2] < 0)
+      fail($sformatf("detect pins %b, waited for all at %b", detect, level));
+  endtask
+
+  task automatic race_detections();
+    longint      rise [3];
+    longint      fall [3];
+    longint      estimate [3];
+    longint      found [3];
+    longint      written;
+    longint      clear_at;
+    longint      target;
+    longint      previous;
+    int          low [3];
+    int          high [3];
+    int          middle [3];
+    int          ticket [3];
+    int          order [$];
+    bit          asked [3];
+    bit          searching;
+    bit          expected;
+    logic [15:0] value;
+    string       names [3];
+    logic [7:0]  addresses [3];
+    longint      first [3];
+    int          width [3];
+
+    reset_chip();
+    for (int i = 0; i < 256; i++)
+      coefficients[i] = (i < 8) ? 16'h4000 : 16'h0000;
+    load_coefficients();
+    write_register(NOTCH_ENABLE, 16'h0000);
+    write_register(BLANK_CONTROL, 16'h0050);
+    write_register(CORR_MARGIN, 16'h0000);
+    write_register(CENA_GROUP, 16'h0440);
+    write_register(FCC_GROUP, 16'h0510);
+    write_register(CENA_DETECT, 16'h0108);
+    write_register(CENB_DETECT, 16'h0108);
+    write_register(FCC_DETECT, 16'h0108);
+    write_register(CENA_LAG, 16'h0001);
+    write_register(CENB_LAG, 16'h0001);
+    write_register(FCC_LAG, 16'h0001);
+
+    // Only FCC may detect here, because a later band of the same phase would
+    // set a flag again after a clear in the cycle of an earlier band's
+    // detection. Floors of 0xFFFF hold CENELEC-A and CENELEC-B in SEARCH and
+    // keep them warm for the event drops.
+    write_register(CENA_FLOOR, 16'hFFFF);
+    write_register(CENB_FLOOR, 16'hFFFF);
+    detection_stimulus();
+    start_race_stimulus();
+
+    // Coarse estimate
+    // The pins rise with the first detections, and a clearing write half a
+    // period later gives the delay from an aligned write to the pins. Pins
+    // change only at adc_sclk rises, seven cycles apart, and both levels take
+    // the same path, so the cycle that meets a detection lies within six
+    // cycles of the estimate.
+    for (int p = 0; p < 3; p++) begin
+      rise[p] = -1;
+      fall[p] = -1;
+    end
+    wait_detect_pins(1'b1, 12.0 * frame_ns(), rise);
+    written = next_slot(rise[0] + DETECT_PERIOD / 2, DETECT_PERIOD);
+    write_aligned(DETECT_FLAGS, 16'h0007, written);
+    wait_detect_pins(1'b0, 200.0 * clk_period, fall);
+    for (int p = 0; p < 3; p++)
+      if (rise[p] < 0 || fall[p] < 0)
+        return;
+    for (int p = 0; p < 3; p++) begin
+      estimate[p] = rise[p] - (fall[p] - written);
+      low[p]      = -10;
+      high[p]     = 11;
+      order.push_back(p);
+    end
+    order.sort() with (estimate[item]);
+    $display("detect pins rose in cycles %0d, %0d and %0d and fell %0d cycles after a clear",
+             rise[0], rise[1], rise[2], fall[0] - written);
+
+    // Bisection, one round per detection period. The flags are cleared half
+    // a period early, then each phase reads its flag once.
+    searching = 1;
+    while (searching) begin
+      clear_at = next_slot(estimate[order[0]] - DETECT_PERIOD / 2, DETECT_PERIOD);
+      write_aligned(DETECT_FLAGS, 16'h0007, clear_at);
+      previous = clear_at;
+      foreach (order[i]) begin
+        asked[order[i]] = 0;
+        if (high[order[i]] - low[order[i]] > 1) begin
+          middle[order[i]] = (low[order[i]] + high[order[i]]) / 2;
+          target = clear_at + DETECT_PERIOD / 2 + estimate[order[i]] - estimate[order[0]] +
+                   middle[order[i]];
+          if (target >= previous + ALIGN_SPACE) begin
+            read_aligned(DETECT_FLAGS, target, ticket[order[i]]);
+            asked[order[i]] = 1;
+            previous        = target;
+          end
+        end
+      end
+      searching = 0;
+      for (int p = 0; p < 3; p++) begin
+        if (asked[p]) begin
+          take_answer(ticket[p], value);
+          if (value[p])
+            high[p] = middle[p];
+          else
+            low[p] = middle[p];
+        end
+        if (high[p] - low[p] > 1)
+          searching = 1;
+      end
+    end
+    for (int p = 0; p < 3; p++) begin
+      found[p] = estimate[p] + low[p];
+      check(low[p] > -10 && low[p] < 10,
+            $sformatf("phase %0d detects %0d cycles from the estimate, at the edge of the search",
+                      p, low[p]));
+      $display("DETECT_FLAGS phase %0d: an aligned write in cycle %0d meets a detection", p,
+               found[p]);
+    end
+
+    // Races
+    // Each phase clears its own flag in the same period, and flags and pins
+    // are taken once the last write has passed.
+    for (int offset = -1; offset <= 1; offset++) begin
+      target   = next_slot(found[order[0]] + offset, DETECT_PERIOD);
+      previous = target - ALIGN_SPACE;
+      foreach (order[i]) begin
+        written = target + found[order[i]] - found[order[0]];
+        if (written < previous + ALIGN_SPACE)
+          fail($sformatf("the detection of phase %0d comes too soon after the one before it",
+                         order[i]));
+        write_aligned(DETECT_FLAGS, 16'(1 << order[i]), written);
+        previous = written;
+      end
+      while (cycle < written + 64)
+        @(posedge refclk);
+      read_register(DETECT_FLAGS, value);
+      expected = (offset <= 0);
+      for (int p = 0; p < 3; p++)
+        race_outcome($sformatf("DETECT_FLAGS phase %0d", p), offset,
+                     value[p] == expected && detect[p] === expected,
+                     offset == 0 && (!value[p] || detect[p] !== 1'b1),
+                     $sformatf("flag %0d, pin %b, expected %0d", value[p], detect[p], expected));
+    end
+
+    // Event drops
+    // With the floors back, nine events in a detection frame meet an event
+    // queue of eight while data packets hold the link. The ninth is the FCC
+    // event of the last phase, one cycle after its detection, so the search
+    // starts near the cycle found for that flag.
+    write_register(CENA_FLOOR, 16'h0010);
+    write_register(CENB_FLOOR, 16'h0010);
+    wait_count("EVENT_DROPS", EVENT_DROPS, 8);
+    names[0]     = "EVENT_DROPS";
+    addresses[0] = EVENT_DROPS;
+    first[0]     = next_slot(found[order[2]] + 1 - 16, DETECT_PERIOD);
+    width[0]     = 33;
+    locate_events(1, names, addresses, first, width, DETECT_PERIOD, found);
+    race_counter("EVENT_DROPS", EVENT_DROPS, found[0], DETECT_PERIOD);
+  endtask
+
+  // Saturations and blanking
+  // Taps 0 to 16 of the prototype are 1.0, so with a DC of 20000 on phase A
+  // branch 0 adds two samples and saturates, while the other fifteen give
+  // 20000 each and saturate the real part of bin 0. Phase B carries an
+  // impulse of 30000 in conversion 3 of every frame, above a floor of 25000
+  // that the DC stays below. Each counter counts one event a frame.
+  task automatic race_counters();
+    string      names [3];
+    logic [7:0] addresses [3];
+    longint     first [3];
+    int         width [3];
+    longint     found [3];
+
+    // Taps 8 to 255 are still 0 from the detection prototype.
+    reset_chip();
+    write_register(COEF_ADDRESS, 16'h0000);
+    for (int i = 0; i <= 16; i++) begin
+      write_register(COEF_DATA, 16'h7FFF);
+      coefficients[i]        = 16'h7FFF;
+      loaded_coefficients[i] = 16'h7FFF;
+    end
+    write_register(NOTCH_ENABLE, 16'h0000);
+    write_register(BLANK_CONTROL, 16'h0001);
+    write_register(BLANK_FACTOR, 16'h0000);
+    write_register(BLANK_FLOOR, 16'd25000);
+    write_register(BLANK_HOLD, 16'h0000);
+    for (int n = 0; n < MAX_CONVERSIONS; n++)
+      u_adc.samples[n] = {1'b0, 16'd20000, (n % 8 == 3) ? 16'd30000 : 16'd0, 16'd0};
+    start_race_stimulus();
+    wait_count("BRANCH_SATURATIONS", BRANCH_SATURATIONS, 8);
+
+    names[0]     = "BRANCH_SATURATIONS";
+    names[1]     = "BIN_SATURATIONS";
+    names[2]     = "BLANK_COUNT";
+    addresses[0] = BRANCH_SATURATIONS;
+    addresses[1] = BIN_SATURATIONS;
+    addresses[2] = BLANK_COUNT;
+    for (int s = 0; s < 3; s++) begin
+      first[s] = cycle + ALIGN_LEAD + ALIGN_SPACE * s;
+      width[s] = FRAME_CYCLES;
+    end
+    locate_events(3, names, addresses, first, width, FRAME_CYCLES, found);
+    for (int s = 0; s < 3; s++)
+      race_counter(names[s], addresses[s], found[s], FRAME_CYCLES);
+  endtask
+
+  // The host_traffic run leaves the chip in test mode with a slow refclk.
+  task automatic test_clear_races();
+    realtime started;
+
+    started    = $realtime;
+    clk_period = 1000.0 / 134.4;
+    void'($value$plusargs("period_ns=%f", clk_period));
+    scan_en    = 1'b0;
+    test_mode  = 1'b0;
+    link_hold  = 1'b0;
+    race_detections();
+    race_counters();
+    $display("clear races: %0d judged, %0d events lost, %0.1f us", race_checks, lost_events,
+             ($realtime - started) / 1000.0);
+    $display("FIGURE lost_events %0d", lost_events);
+    foreach (race_errors[i])
+      fail($sformatf("clear race %s", race_errors[i]));
+    check(race_checks == 21, $sformatf("%0d clear races judged, expected 21", race_checks));
   endtask
 
 endmodule
