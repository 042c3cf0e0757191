--- a/tb/event_checker.sv
+++ b/tb/event_checker.sv
@@ -20,6 +20,7 @@
   localparam int READY_RANDOM = 2;
 
   // case data
+  string case_root = "tests/cases";
   logic [35:0] expected [0:MAX_BEATS-1];
   logic [31:0] frame_beats [0:MAX_FRAMES-1];
   int frame_first [MAX_FRAMES];
@@ -92,8 +93,8 @@
       frame_beats[f] = '1;
     for (int i = 0; i < total_beats && i < MAX_BEATS; i++)
       expected[i] = '1;
-    $readmemh({"tests/cases/", name, "/expected.hex"}, expected);
-    $readmemh({"tests/cases/", name, "/frames.hex"}, frame_beats);
+    $readmemh({case_root, "/", name, "/expected.hex"}, expected);
+    $readmemh({case_root, "/", name, "/frames.hex"}, frame_beats);
     first = 0;
     for (int f = 0; f < frames; f++) begin
       if (frame_beats[f] == '1 || frame_beats[f] == 0)
--- a/tb/gundi_ecp_tb.sv
+++ b/tb/gundi_ecp_tb.sv
@@ -358,10 +358,10 @@
 
   // case handling
 
-  task automatic load_case(input string name);
+  task automatic load_case(input string name, input string root = "tests/cases");
     for (int i = 0; i < 5; i++)
       meta[i] = '1;
-    $readmemh({"tests/cases/", name, "/meta.hex"}, meta);
+    $readmemh({root, "/", name, "/meta.hex"}, meta);
     if (meta[4] == '1 || meta[0] == 0 || meta[0] == '1) begin
       fail($sformatf("case %s: meta.hex is missing or short", name));
       return;
@@ -371,10 +371,12 @@
     for (int i = 0; i < meta[2]; i++)
       setup_writes[i] = '1;
     if (meta[2] != 0)
-      $readmemh({"tests/cases/", name, "/writes.hex"}, setup_writes);
+      $readmemh({root, "/", name, "/writes.hex"}, setup_writes);
     for (int i = 0; i < meta[2]; i++)
       if (setup_writes[i] == '1)
         fail($sformatf("case %s: writes.hex ends at write %0d of %0d", name, i, meta[2]));
+    u_pixels.case_root = root;
+    u_events.case_root = root;
     u_pixels.load(name, meta[0]);
     u_pixels.frame_gap = meta[1];
     u_pixels.frames_started = 0;
@@ -2484,6 +2486,236 @@
     end
   endtask
 
+  // Fixed latencies of the output guarantee. The merger can take an event EVENT_LATENCY edges after the edge that
+  // samples its pixel beat, and counts a stripe past row r ROW_LATENCY edges after the edge that samples the first
+  // beat of row r. A beat that it releases is taken OUTPUT_LATENCY edges later while evt_ready is high.
+  localparam int EVENT_LATENCY = 94;
+  localparam int ROW_LATENCY = 99;
+  localparam int OUTPUT_LATENCY = 2;
+  localparam int NEVER = 1 << 30;
+
+  // reasons for an idle output cycle
+  localparam int RELEASED = 0;
+  localparam int NOT_ARRIVED = 1;
+  localparam int ORDER = 2;
+  localparam int ENTERING = 3;
+  localparam int FRAME_OPEN = 4;
+  localparam int FRAME_END = 5;
+  localparam int REASONS = 6;
+  localparam string REASON_NAME [REASONS] = '{"released", "next event not yet at the merger",
+    "a stripe without a stored word has not passed the row", "a word is entering its FIFO",
+    "the frame's first event is not yet taken", "a stripe has not left the frame"};
+
+  // beats of the idle stripe case in output order
+  int beat_frame [$];
+  int beat_stripe [$];
+  int beat_row [$];
+  int beat_reach [$];
+  bit beat_last [$];
+  int next_reach [$][STRIPE_COUNT];
+  int frame_reach [$];
+  int first_take [$];
+  int frame_idle [$];
+
+  // first edge at which the merger counts every stripe past row r of frame f
+  function automatic int row_passed(input int frame, input int row);
+    if (row < 0)
+      return frame == 0 ? 0 : row_passed(frame - 1, FRAME_ROWS - 1);
+    return u_pixels.start_cycle[frame] + 1 + GROUPS * row + ROW_LATENCY;
+  endfunction
+
+  // A stripe's next word sits in its FIFO's input register in the cycle before it can be taken. Its key is not
+  // known then, and the frontier that came with it already counts it, so that stripe holds every pick and the
+  // frame's end.
+  function automatic bit entering(input int reach, input int at);
+    return at == reach - 1;
+  endfunction
+
+  // why event j cannot be taken at this edge
+  function automatic int take_hold(input int j, input int at);
+    if (at < beat_reach[j])
+      return NOT_ARRIVED;
+    for (int e = 0; e < STRIPE_COUNT; e++) begin
+      int reach = next_reach[j][e];
+      if (e == beat_stripe[j] || at >= reach)
+        continue;
+      if (entering(reach, at))
+        return ENTERING;
+      if (at < row_passed(beat_frame[j], e < beat_stripe[j] ? beat_row[j] : beat_row[j] - 1))
+        return ORDER;
+    end
+    return RELEASED;
+  endfunction
+
+  // why the frame whose last beat is k cannot end at this edge
+  function automatic int end_hold(input int k, input int at);
+    if (at <= frame_reach[beat_frame[k]])
+      return NOT_ARRIVED;
+    if (at < row_passed(beat_frame[k], FRAME_ROWS - 1))
+      return FRAME_END;
+    for (int e = 0; e < STRIPE_COUNT; e++)
+      if (entering(next_reach[k][e], at))
+        return ENTERING;
+    return RELEASED;
+  endfunction
+
+  // Why beat k cannot be released at this edge. The merger releases an event when it takes the next one, and the
+  // last beat of a frame when the frame ends.
+  function automatic int release_hold(input int k, input int at);
+    if (first_take[k] >= at)
+      return FRAME_OPEN;
+    if (beat_last[k])
+      return end_hold(k, at);
+    return take_hold(k + 1, at);
+  endfunction
+
+  // List the beats with the edge from which each event can be taken
+  task automatic list_idle_beats();
+    int pending [STRIPE_COUNT];
+    int limit = u_events.taken_edge[meta[3] - 1];
+    beat_frame.delete();
+    beat_stripe.delete();
+    beat_row.delete();
+    beat_reach.delete();
+    beat_last.delete();
+    next_reach.delete();
+    frame_reach.delete();
+    first_take.delete();
+    frame_idle.delete();
+    for (int f = 0; f < meta[0]; f++) begin
+      int count [STRIPE_COUNT] = '{default: 0};
+      frame_reach.push_back(0);
+      for (int i = 0; i < u_events.frame_beats[f]; i++) begin
+        logic [32:0] beat = u_events.case_beat(f, i);
+        int column = beat[24:18];
+        int stripe = column / STRIPE_COLUMNS;
+        int reach = u_pixels.start_cycle[f] + 1 + GROUPS * beat[31:25] + (column % STRIPE_COLUMNS) / PIXELS_PER_CYCLE
+                    + EVENT_LATENCY;
+        beat_frame.push_back(f);
+        beat_last.push_back(beat[32]);
+        beat_row.push_back(beat[31:25]);
+        if (beat[7:0] == 0) begin
+          beat_stripe.push_back(-1);
+          beat_reach.push_back(0);
+        end else begin
+          beat_stripe.push_back(stripe);
+          beat_reach.push_back(reach);
+          if (reach > frame_reach[f])
+            frame_reach[f] = reach;
+          count[stripe]++;
+        end
+      end
+      frame_idle.push_back(-1);
+      for (int e = 0; e < STRIPE_COUNT; e++)
+        if (count[e] == 0)
+          frame_idle[f] = e;
+    end
+
+    // find each stripe's next event after every beat
+    for (int e = 0; e < STRIPE_COUNT; e++)
+      pending[e] = NEVER;
+    for (int j = beat_frame.size() - 1; j >= 0; j--) begin
+      int reaches [STRIPE_COUNT];
+      foreach (pending[e])
+        reaches[e] = pending[e];
+      next_reach.push_front(reaches);
+      if (beat_stripe[j] >= 0)
+        pending[beat_stripe[j]] = beat_reach[j];
+    end
+
+    // Find the first edge at which each frame's first event can be taken. The merger takes it in the cycle that
+    // ends the frame before it, or later. The other beats need no bound, as the merger has taken each of them
+    // by the time it releases the beat before.
+    for (int k = 0; k < beat_frame.size(); k++) begin
+      int take = -1;
+      if (k == 0 || beat_frame[k] != beat_frame[k - 1]) begin
+        int ended = 0;
+        if (k != 0) begin
+          ended = limit;
+          for (int at = row_passed(beat_frame[k - 1], FRAME_ROWS - 1); at < limit; at++)
+            if (end_hold(k - 1, at) == RELEASED) begin
+              ended = at;
+              break;
+            end
+        end
+        take = ended;
+        if (beat_stripe[k] >= 0) begin
+          take = limit;
+          for (int at = ended > beat_reach[k] ? ended : beat_reach[k]; at < limit; at++)
+            if (take_hold(k, at) == RELEASED) begin
+              take = at;
+              break;
+            end
+        end
+      end
+      first_take.push_back(take);
+    end
+  endtask
+
+  // Idle stripe case. For each choice of idle stripe, the other three stripes offer 1.5 events a cycle in segments
+  // of rows. With evt_ready held high, every edge without a beat is an idle cycle that the output guarantee allows,
+  // or a lost one.
+  task automatic test_idle_stripe();
+    int full_drops;
+    int ahead_drops;
+    int queue_drops;
+    int next = 0;
+    int lost = 0;
+    int early = 0;
+    int lost_by_stripe [STRIPE_COUNT] = '{default: 0};
+    int idle_by_reason [REASONS] = '{default: 0};
+    load_case("idle_stripe", "eco/cases");
+    watchdog_cycles = cycle + 40 * meta[2] + 2 * meta[0] * (FRAME_CYCLES + meta[1]) + 20000;
+    reset_all();
+    run_setup();
+    u_events.restart();
+    u_events.ready_mode = u_events.READY_HIGH;
+    u_pixels.row_gaps = 0;
+    u_pixels.start_cycle.delete();
+    u_events.expect_case();
+    stream_case();
+    wait_output("idle_stripe");
+    u_events.finish();
+    check_counters(full_drops, ahead_drops, queue_drops);
+    if (u_events.taken_edge.size() != meta[3] || u_events.missing != 0) begin
+      fail($sformatf("%0d of %0d beats taken, the idle cycles cannot be counted", u_events.taken_edge.size(), meta[3]));
+      return;
+    end
+    list_idle_beats();
+
+    // classify every edge up to the last beat
+    for (int at = u_pixels.start_cycle[0] + 1; at <= u_events.taken_edge[meta[3] - 1]; at++) begin
+      int reason = release_hold(next, at - OUTPUT_LATENCY);
+      if (u_events.taken_edge[next] == at) begin
+        if (reason != RELEASED) begin
+          early++;
+          if (early <= 10)
+            fail($sformatf("frame %0d beat %0d left at edge %0d, before the guarantee allows it (%s)",
+                           beat_frame[next], next, at, REASON_NAME[reason]));
+        end
+        next++;
+      end else if (reason != RELEASED) begin
+        idle_by_reason[reason]++;
+      end else begin
+        lost++;
+        if (frame_idle[beat_frame[next]] >= 0)
+          lost_by_stripe[frame_idle[beat_frame[next]]]++;
+        if (lost <= 20)
+          note($sformatf("output cycle lost at edge %0d: frame %0d, beat of row %0d of stripe %0d due, stripe %0d idle",
+                         at, beat_frame[next], beat_row[next], beat_stripe[next], frame_idle[beat_frame[next]]));
+      end
+    end
+
+    // report idle cycles by reason and lost cycles by idle stripe
+    for (int r = 1; r < REASONS; r++)
+      note($sformatf("%0d idle output cycles: %s", idle_by_reason[r], REASON_NAME[r]));
+    for (int e = 0; e < STRIPE_COUNT; e++)
+      note($sformatf("stripe %0d idle: %0d output cycles lost", e, lost_by_stripe[e]));
+    $display("FIGURE idle_stripe_lost_cycles %0d", lost);
+    if (lost > 0)
+      fail($sformatf("the output lost %0d cycles with one stripe idle", lost));
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test))
       test = "basic";
@@ -2513,7 +2745,10 @@
         test_counter_clear();
       end
       "overflow": test_overflow();
-      "workload": test_workload();
+      "workload": begin
+        test_workload();
+        test_idle_stripe();
+      end
       "map_stream": begin
         test_map_stream();
         test_map_collisions();
--- a/tb/pixel_source.sv
+++ b/tb/pixel_source.sv
@@ -18,6 +18,9 @@
 
   logic [PIXEL_BITS-1:0] pixels [0:MAX_FRAMES*FRAME_PIXELS-1];
 
+  // folder that holds the case folders
+  string case_root = "tests/cases";
+
   // amounts added to every pixel of a frame that is sent raised
   logic [PIXEL_BITS-1:0] raise [0:FRAME_PIXELS-1];
 
@@ -60,7 +63,7 @@
       $display("BENCH FAIL pixel source: case %s has %0d frames, room for %0d", name, frames, MAX_FRAMES);
       $error("case too long");
     end
-    $readmemh({"tests/cases/", name, "/pixels.hex"}, pixels);
+    $readmemh({case_root, "/", name, "/pixels.hex"}, pixels);
   endtask
 
   // queue a frame of the loaded case
