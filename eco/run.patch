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
@@ -768,6 +768,11 @@ module ocotillo_tb;
   realtime transition_end;
   int      frames_done;
 
+  // A start after a plain stop keeps the blanker and notch state, while the
+  // model starts from zero state, so only the frame order of such a
+  // generation is judged.
+  bit      state_kept;
+
   // Bin parts at a saturation limit since the last rst_n
   int      bin_limit_words;
 
@@ -809,6 +814,7 @@ module ocotillo_tb;
     previous_start   = 0;
     transition_end   = 0;
     frames_done      = 0;
+    state_kept       = 0;
     probe_edge       = 0;
     probe_open       = 0;
     probe_position   = -1;
@@ -850,7 +856,7 @@ module ocotillo_tb;
     for (int i = 0; i < 16; i++)
       if (payload[16 * i +: 16] == 16'h7FFF || payload[16 * i +: 16] == 16'h8000)
         bin_limit_words = bin_limit_words + 1;
-    if (offset >= case_frames)
+    if (offset >= case_frames || state_kept)
       return;
     expected = data_file[3 * offset + phase][255:0];
     checks = checks + 1;
@@ -1232,6 +1238,7 @@ module ocotillo_tb;
       next_offset[p] = 0;
     frames_done = 0;
     active      = 1;
+    state_kept  = 0;
     expect_events(frame);
   endtask
 
@@ -1901,7 +1908,8 @@ module ocotillo_tb;
   endtask
 
   // Datapath reset placed at every byte of a data packet (R3), then with
-  // rst_n in both orders.
+  // rst_n in both orders. The RUN boundary cases follow, because the bench
+  // has no room for another run.
   task automatic test_reset_datapath();
     bit          covered [DATA_BYTES];
     int          target;
@@ -1979,6 +1987,8 @@ module ocotillo_tb;
     configure();
     start_datapath();
     wait_frames_done(2, 4 * frame_ns());
+
+    run_boundary_cases();
   endtask
 
   // rst_n in mid-traffic (R5)
@@ -2154,7 +2164,7 @@ module ocotillo_tb;
     drain_reads();
 
     // Every address once. RW registers keep the configuration, REVISION
-    // reads 0x0012 and unused addresses read 0.
+    // reads 0x0013 and unused addresses read 0.
     for (int address = 0; address < 256; address++) begin
       access = register_access(address[7:0]);
       read_async(address[7:0], (access == ACCESS_RW) ? shadow[address] :
@@ -2771,4 +2781,356 @@ module ocotillo_tb;
     check(race_checks == 21, $sformatf("%0d clear races judged, expected 21", race_checks));
   endtask
 
+  // ============================================================================
+  // RUN at the frame boundary
+  // ============================================================================
+
+  // A RUN clear stops the datapath at the next frame cycle 0, and a RUN set
+  // before that cycle cancels the stop. Each case puts the register bus pulse
+  // of a CONTROL write on frame cycle 894, 895 or 0 with an aligned write.
+  // The frame boundary is first placed in the bench's cycle count with
+  // aligned reads of FRAME_NUMBER, which reach the bus at the same distance
+  // from their targets as aligned writes. Outcomes are taken from the data
+  // packets, START_FRAME and aligned reads of STATUS.
+  localparam int          MID_FRAME  = FRAME_CYCLES / 2;
+  localparam logic [15:0] DP_HELD    = 16'h0000;
+  localparam logic [15:0] DP_RUNNING = 16'h0001;
+  localparam logic [15:0] DP_ZEROING = 16'h0002;
+  localparam logic [15:0] DP_STATE   = 16'h0003;
+
+  // Aligned target whose bus pulse falls in cycle 0 of frame frame_zero
+  longint frame_target;
+  int     frame_zero;
+
+  typedef struct {
+    int          ticket;
+    logic [7:0]  address;
+    logic [15:0] expected;
+    logic [15:0] mask;
+    string       place;
+  } boundary_read_t;
+
+  boundary_read_t boundary_reads [$];
+
+  initial begin
+    frame_target = 0;
+    frame_zero   = 0;
+  end
+
+  // Frame timing
+  function automatic longint frame_cycle_target(input int frame, input int frame_cycle);
+    return frame_target + longint'(frame - frame_zero) * FRAME_CYCLES + frame_cycle;
+  endfunction
+
+  function automatic string place_of(input longint target);
+    longint offset;
+
+    offset = target - frame_target;
+    return $sformatf("frame %0d cycle %0d", frame_zero + int'(offset / FRAME_CYCLES),
+                     int'(offset % FRAME_CYCLES));
+  endfunction
+
+  // First frame whose cycle FRAME_CYCLE a packet started now can still reach
+  function automatic int next_frame(input int frame_cycle);
+    int frame;
+
+    frame = frame_zero;
+    while (frame_cycle_target(frame, frame_cycle) < cycle + ALIGN_LEAD)
+      frame++;
+    return frame;
+  endfunction
+
+  task automatic wait_target(input longint target);
+    while (cycle < target)
+      @(posedge refclk);
+  endtask
+
+  // Frame boundary
+  // FRAME_NUMBER steps once a frame, so the counter search of the clear races
+  // gives the last aligned target whose read still sees the old frame. The
+  // target after it has its bus pulse in frame cycle 0.
+  task automatic find_frame_boundary(output bit found_boundary);
+    string       names [3];
+    logic [7:0]  addresses [3];
+    longint      first [3];
+    int          width [3];
+    longint      found [3];
+    int          ticket;
+    logic [15:0] value;
+
+    names[0]     = "FRAME_NUMBER";
+    addresses[0] = FRAME_NUMBER;
+    first[0]     = cycle + ALIGN_LEAD;
+    width[0]     = FRAME_CYCLES;
+    locate_events(1, names, addresses, first, width, FRAME_CYCLES, found);
+    found_boundary = (found[0] >= 0);
+    if (!found_boundary)
+      return;
+
+    frame_target = next_slot(found[0] + 1, FRAME_CYCLES);
+    read_aligned(FRAME_NUMBER, frame_target, ticket);
+    take_answer(ticket, value);
+    frame_zero = value;
+    $display("run boundary: an aligned packet for cycle %0d meets cycle 0 of frame %0d",
+             frame_target, frame_zero);
+    check_frame_boundary(found_boundary);
+  endtask
+
+  // Reads in cycle 0 and in cycle 895 of one frame must both see that frame.
+  task automatic check_frame_boundary(output bit kept);
+    int          frame;
+    int          ticket [2];
+    logic [15:0] value [2];
+
+    frame = next_frame(0);
+    read_aligned(FRAME_NUMBER, frame_cycle_target(frame, 0), ticket[0]);
+    read_aligned(FRAME_NUMBER, frame_cycle_target(frame, FRAME_CYCLES - 1), ticket[1]);
+    take_answer(ticket[0], value[0]);
+    take_answer(ticket[1], value[1]);
+    kept = (value[0] == 16'(frame) && value[1] == 16'(frame));
+    check(kept, $sformatf("FRAME_NUMBER reads %0d in cycle 0 and %0d in cycle %0d of frame %0d",
+                          value[0], value[1], FRAME_CYCLES - 1, frame));
+    $display("run boundary: FRAME_NUMBER reads %0d in cycle 0 and %0d in cycle %0d of frame %0d",
+             value[0], value[1], FRAME_CYCLES - 1, frame);
+  endtask
+
+  // Reads of a pass
+  // They are sent in time order and judged at the end of the pass.
+  task automatic read_status(input longint target, input logic [15:0] expected);
+    boundary_read_t entry;
+
+    read_aligned(STATUS, target, entry.ticket);
+    entry.address  = STATUS;
+    entry.expected = expected;
+    entry.mask     = DP_STATE;
+    entry.place    = place_of(target);
+    boundary_reads.push_back(entry);
+  endtask
+
+  // Edge in FRAME_CYCLE of FRAME, read in the cycle before it on an early
+  // pass and in its own cycle on a late one
+  task automatic read_edge(input int frame, input int frame_cycle,
+                           input logic [15:0] status_before, input logic [15:0] status_after,
+                           input bit late);
+    if (late)
+      read_status(frame_cycle_target(frame, frame_cycle), status_after);
+    else
+      read_status(frame_cycle_target(frame, frame_cycle) - 1, status_before);
+  endtask
+
+  task automatic read_start_frame(input int frame);
+    boundary_read_t entry;
+
+    read_async(START_FRAME, 16'h0000, 0, entry.ticket);
+    entry.address  = START_FRAME;
+    entry.expected = 16'(frame);
+    entry.mask     = 16'hFFFF;
+    entry.place    = "";
+    boundary_reads.push_back(entry);
+  endtask
+
+  task automatic judge_reads(input string name, output string seen);
+    logic [15:0] value;
+    string       starts;
+
+    seen   = "STATUS";
+    starts = "START_FRAME";
+    foreach (boundary_reads[i]) begin
+      take_answer(boundary_reads[i].ticket, value);
+      value = value & boundary_reads[i].mask;
+      if (boundary_reads[i].address == STATUS) begin
+        check(value == boundary_reads[i].expected,
+              $sformatf("%s: STATUS in %s reads %h, expected %h", name, boundary_reads[i].place,
+                        value, boundary_reads[i].expected));
+        seen = {seen, $sformatf(" %0d", value)};
+      end else begin
+        check(value == boundary_reads[i].expected,
+              $sformatf("%s: START_FRAME reads %0d, expected %0d", name, value,
+                        boundary_reads[i].expected));
+        starts = {starts, $sformatf(" %0d", value)};
+      end
+    end
+    seen = {seen, ", ", starts};
+    boundary_reads.delete();
+  endtask
+
+  // Generations
+  // Frames of the generation up to LAST sent by every phase, and no later one
+  task automatic check_frames_sent(input string name, input int last);
+    for (int p = 0; p < 3; p++)
+      check(next_offset[p] == last - start_frame + 1,
+            $sformatf("%s: phase %0d sent frames %0d to %0d, expected %0d to %0d", name, p,
+                      start_frame, start_frame + next_offset[p] - 1, start_frame, last));
+  endtask
+
+  // Every pass starts with a datapath reset, so the model holds from its
+  // first frame.
+  task automatic start_generation(input bit late, output int first);
+    start_datapath(DP_RESET | RUN, 0);
+    first = start_frame;
+    read_edge(first, 0, DP_HELD, DP_RUNNING, late);
+  endtask
+
+  // RUN cleared in mid-frame, and the generation closed once its last frame
+  // has left
+  task automatic stop_generation(input string name);
+    int          frame;
+    logic [15:0] value;
+
+    frame = next_frame(MID_FRAME);
+    write_aligned(CONTROL, 16'h0000, frame_cycle_target(frame, MID_FRAME));
+    wait_target(frame_cycle_target(frame + 2, MID_FRAME));
+    check_frames_sent(name, frame);
+    read_register(STATUS, value);
+    check((value & DP_STATE) == DP_HELD,
+          $sformatf("%s: STATUS reads %h after the stop in frame %0d", name, value, frame + 1));
+    active = 0;
+  endtask
+
+  // Passes
+  // A RUN clear in cycle 0 of frame first + 1, or in one of its last two
+  // cycles, stops the datapath at the start of frame first + 2. A set case
+  // clears RUN in mid-frame first + 1, then sets it in cycle 894 or 895 of
+  // that frame, which cancels the stop, or in cycle 0 of frame first + 2,
+  // after the stop. STATUS is read ALIGN_SPACE cycles either side of the
+  // write, the nearest that the host link allows, and at the edges that the
+  // write leaves room around.
+  task automatic boundary_pass(input string name, input bit set, input int position,
+                               input bit late);
+    int          first;
+    int          stop;
+    int          restart;
+    int          sent;
+    longint      written;
+    logic [15:0] expected;
+    string       seen;
+    string       pass;
+    string       action;
+
+    start_generation(late, first);
+    stop = first + 2;
+    if (set)
+      write_aligned(CONTROL, 16'h0000, frame_cycle_target(first + 1, MID_FRAME));
+
+    // Write at the boundary
+    if (set && position == 0)
+      written = frame_cycle_target(stop, 0);
+    else
+      written = frame_cycle_target(first + 1, position);
+    if (set)
+      expected = (position == 0) ? DP_HELD : DP_RUNNING;
+    else
+      expected = (position == 0) ? DP_RUNNING : DP_HELD;
+    read_status(written - ALIGN_SPACE, DP_RUNNING);
+    write_aligned(CONTROL, set ? RUN : 16'h0000, written);
+    read_status(written + ALIGN_SPACE, expected);
+
+    // Stop taken
+    if (!set) begin
+      if (position == 0)
+        read_edge(stop, 0, DP_RUNNING, DP_HELD, late);
+      wait_target(frame_cycle_target(stop + 2, MID_FRAME));
+      check_frames_sent(name, stop - 1);
+      sent = next_offset[0];
+      read_start_frame(first);
+
+    // Stop cancelled. A stop taken by mistake would restart the datapath with
+    // frame stop + 3, so START_FRAME is read after that frame has begun.
+    end else if (position != 0) begin
+      wait_target(frame_cycle_target(stop + 3, MID_FRAME));
+      check_frames_sent(name, stop + 1);
+      sent = next_offset[0];
+      read_start_frame(first);
+
+    // Stop taken, then two idle frames, the zeroing and a new start
+    end else begin
+      wait_target(frame_cycle_target(stop + 1, MID_FRAME));
+      check_frames_sent(name, stop - 1);
+      sent = next_offset[0];
+      read_start_frame(first);
+      restart    = stop + 3;
+      u_adc.base = 8 * restart;
+      begin_generation(restart);
+      state_kept = 1;
+      read_edge(stop + 2, 1, DP_HELD, DP_ZEROING, late);
+      read_edge(restart, 0, DP_HELD, DP_RUNNING, late);
+      wait_target(frame_cycle_target(restart, MID_FRAME));
+      read_start_frame(restart);
+    end
+
+    judge_reads(name, seen);
+    pass   = "early";
+    action = "cleared";
+    if (late)
+      pass = "late";
+    if (set)
+      action = "set";
+    $display("run boundary %s, %s pass: RUN %s in %s, frames %0d to %0d sent, %s", name, pass,
+             action, place_of(written), first, first + sent - 1, seen);
+    if (set)
+      stop_generation(name);
+    else
+      active = 0;
+  endtask
+
+  // Cases written in cycle 0 leave room for reads on both sides of an edge,
+  // so they run an early and a late pass.
+  task automatic run_boundary_cases();
+    int      positions [3];
+    int      misses;
+    int      errors_before;
+    bit      aligned;
+    bit      kept;
+    realtime started;
+    string   kind;
+    string   name;
+    string   verdict;
+    string   missed [$];
+
+    // A miss must not end the run before every case is judged and the
+    // figure is printed.
+    keep_going = 1'b1;
+    started    = $realtime;
+
+    find_frame_boundary(aligned);
+    if (aligned)
+      stop_generation("reset_datapath");
+
+    positions = '{894, 895, 0};
+    misses    = 0;
+    for (int set = 0; set < 2; set++)
+      foreach (positions[i]) begin
+        if (set)
+          kind = "run_set";
+        else
+          kind = "run_clear";
+        name = $sformatf("%s_%0d", kind, positions[i]);
+        errors_before = errors + link_errors;
+        if (aligned) begin
+          if (positions[i] == 0)
+            boundary_pass(name, set, positions[i], 0);
+          boundary_pass(name, set, positions[i], 1);
+        end
+        verdict = "pass";
+        if (!aligned)
+          verdict = "not run";
+        else if (errors + link_errors > errors_before)
+          verdict = "missed";
+        if (verdict != "pass") begin
+          misses++;
+          missed.push_back($sformatf("%s %s", name, verdict));
+        end
+        $display("run boundary %s: %s", name, verdict);
+      end
+
+    // Same boundary at the end
+    if (aligned)
+      check_frame_boundary(kept);
+    $display("run boundary cases: %0.1f us", ($realtime - started) / 1000.0);
+
+    $display("FIGURE run_boundary_misses %0d", misses);
+    foreach (missed[i])
+      fail($sformatf("run boundary case %s", missed[i]));
+  endtask
+
 endmodule
