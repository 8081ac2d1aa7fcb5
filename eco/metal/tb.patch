diff -ruN a/tb/ats_model.sv b/tb/ats_model.sv
--- a/tb/ats_model.sv	2026-12-23 16:25:24.624135093 +0000
+++ b/tb/ats_model.sv	2026-12-23 16:25:24.629546043 +0000
@@ -34,7 +34,9 @@
   //
   // Checked exactly:
   //   drop or enqueue of every descriptor (disabled shaper, residence time,
-  //     queue full while the queue count is known), and its eligibility time
+  //     queue full while the queue count is known), and its eligibility time.
+  //     A residence field of 0 is the limit of 2^29 ns of the metal-only
+  //     revisions torne_ats-metal and torne_ats_900-metal
   //   drop order and pointer, and the drop cycle a + 7 whenever the issue
   //     stage cannot have held the descriptor: a credit is taken as back one
   //     cycle after its ring write, bounded by the write buffer ahead of it
@@ -127,6 +129,7 @@
   localparam int     SCRUB_FORCED = 65536;
   localparam int     STILL_OPEN   = 32'h7fff_ffff;
   localparam longint WINDOW       = 64'sd1073741824;
+  localparam longint OPEN_LIMIT   = 64'sd536870912;
 
   // Register map
   localparam logic [15:0] SHAPERS_END    = 16'h0400;
@@ -458,6 +461,12 @@
   // Shaper update (IEEE 802.1Qcr, steps 1 to 5)
   // ---------------------------------------------------------------------------
 
+  function automatic longint residence_limit(logic [12:0] field);
+    if (field == 0)
+      return OPEN_LIMIT;
+    return longint'(field) * 8192;
+  endfunction
+
   function automatic outcome_t update(logic [63:0] word, logic [13:0] length, longint arrival,
                                       longint bucket_empty, longint group_eligible);
     outcome_t result;
@@ -476,7 +485,7 @@
     result.group       = int'(word[62:56]);
     result.queue       = int'(word[53]);
     result.eligibility = eligibility;
-    result.drop        = !word[63] || eligibility > arrival + longint'(word[52:40]) * 8192;
+    result.drop        = !word[63] || eligibility > arrival + residence_limit(word[52:40]);
     result.group_next  = eligibility;
     if (eligibility < bucket_empty + full)
       result.bucket_next = bucket_empty + recovery;
diff -ruN a/tb/torne_ats_tb.sv b/tb/torne_ats_tb.sv
--- a/tb/torne_ats_tb.sv	2026-12-23 16:25:24.624215704 +0000
+++ b/tb/torne_ats_tb.sv	2026-12-23 16:25:24.885303057 +0000
@@ -186,6 +186,8 @@
   int unsigned random_states [4];
   int          bench_errors;
   logic        started = 1'b0;
+  logic        metal_follows;
+  logic        metal_turn = 1'b0;
 
   // Cycle c ends at the edge that samples the inputs of cycle c
   longint      cycle;
@@ -299,6 +301,14 @@
     int total_errors;
     int model_errors_before;
 
+    // The shaper run hands over to the metal cases here, and the verdict
+    // waits for their end
+    if (metal_follows) begin
+      metal_follows = 1'b0;
+      metal_turn    = 1'b1;
+      return;
+    end
+
     model_errors_before = model.errors;
     model.final_check();
     if (model.errors != model_errors_before)
@@ -1005,10 +1015,14 @@
     int     window_cycles;
     int     rate;
 
+    // Every fourth shaper has a residence field of 0. Stamps run out of order
+    // with the frame length, so many of its frames are eligible after their
+    // arrival, which the field of 0 allows only in the metal revisions.
     bring_up();
     for (int index = 0; index < 16; index++) begin
       configure_shaper(65 * index,
-                       shaper_word(1, 5 * index + 3, 8, 16000, 12, index % PORT_QUEUES));
+                       shaper_word(1, 5 * index + 3, (index % 4 == 0) ? 0 : 8, 16000, 12,
+                                   index % PORT_QUEUES));
       traffic_shapers.push_back(65 * index);
     end
 
@@ -1029,10 +1043,38 @@
     drain(80000);
     if (dropped_count != 0)
       fail($sformatf("%0d frames dropped in a workload sized to drop none", dropped_count));
+    for (int index = 0; index < 16; index += 4)
+      if (late_stamps(65 * index) == 0)
+        fail($sformatf("no frame of shaper %0d was eligible after its arrival", 65 * index));
     if (rate < 995)
       fail($sformatf("%0d descriptors accepted per 1,000 cycles, below one per cycle", rate));
   endtask
 
+  // Frames whose stamp lies before that of an earlier frame of their shaper,
+  // and which its group time therefore holds past their arrival
+  function automatic int late_stamps(int shaper);
+    int          pointers [$];
+    logic [31:0] latest;
+    logic [31:0] stamp;
+    int          count;
+
+    for (int pointer = 0; pointer < 65536; pointer++)
+      if (frame_state[pointer] == FRAME_RELEASED && word_shaper(frame_word[pointer]) == shaper)
+        pointers.push_back(pointer);
+    pointers.sort() with (frame_accept[item]);
+    count = 0;
+    foreach (pointers[index]) begin
+      stamp = frame_word[pointers[index]][82:51];
+      if (index > 0 && signed'(stamp - latest) < 0)
+        count++;
+      else
+        latest = stamp;
+    end
+    $display("workload: shaper %0d, %0d of %0d frames eligible after their arrival", shaper, count,
+             pointers.size());
+    return count;
+  endfunction
+
   // ===========================================================================
   // Run: latency
   // ===========================================================================
@@ -1387,8 +1429,9 @@
     if (held == 0)
       fail("no frame of a fast shaper waited for its group");
 
+    // A word with a residence field of 0 can hold frames for 2^29 ns
     wide_parameters();
-    drain(64'd70000000);
+    drain(64'd600000000);
   endtask
 
   // A value of random width, so that short and long values are drawn alike
@@ -1453,7 +1496,7 @@
     bucket     = model.bucket[shaper];
     group_time = model.group_time[word[62:56]];
     due        = (group_time > bucket + recovery) ? group_time : bucket + recovery;
-    arrival    = due - longint'(word[52:40]) * 8192 - longint'(random_chance(50));
+    arrival    = due - residence_limit(word) - longint'(random_chance(50));
 
 
     if (arrival > model.now - 16) begin
@@ -2840,6 +2883,475 @@
   endtask
 
   // ===========================================================================
+  // Run: metal
+  // ===========================================================================
+
+  // In the metal-only revisions a residence field of 0 selects a limit of
+  // 2^29 ns instead of 0. Every other value keeps its units of 8,192 ns.
+  localparam longint OPEN_LIMIT_NS   = 64'd536870912;
+  localparam int     METAL_CYCLES    = 60000;
+
+  localparam int     METAL_FAR       = 400;
+  localparam int     METAL_FAR_PEER  = 401;
+  localparam int     METAL_SLOW      = 410;
+  localparam int     METAL_SLOW_PEER = 411;
+  localparam int     METAL_UNIT      = 420;
+  localparam int     METAL_UNIT_PEER = 421;
+  localparam int     METAL_ZERO      = 430;
+  localparam int     METAL_TWO       = 431;
+  localparam int     METAL_TRAFFIC   = 440;
+
+  localparam int     SLOW_LENGTH     = 1522;
+  localparam longint SLOW_RECOVERY   = 64'd12176000;
+  localparam longint SLOW_PERIOD     = 64'd1230;
+  localparam int     SLOW_TAIL       = 1000;
+
+  int metal_case;
+
+  typedef struct {
+    bit     kept;
+    longint eligibility;
+    longint bucket;
+    longint group;
+  } metal_result_t;
+
+  function automatic bit metal_on(int number);
+    return metal_case == 0 || metal_case == number;
+  endfunction
+
+  function automatic longint residence_limit(logic [63:0] word);
+    if (word[52:40] == 0)
+      return OPEN_LIMIT_NS;
+    return longint'(word[52:40]) * 64'd8192;
+  endfunction
+
+  // Stored times as the model holds them, raised to the clamp value where
+  // the scrub may have raised them
+  function automatic longint metal_bucket(int shaper);
+    longint clamp;
+    clamp = model.now - WINDOW_NS;
+    return (model.bucket[shaper] > clamp) ? model.bucket[shaper] : clamp;
+  endfunction
+
+  function automatic longint metal_group(int shaper);
+    longint clamp;
+    longint stored;
+    clamp  = model.now - WINDOW_NS;
+    stored = model.group_time[param_shadow[shaper][62:56]];
+    return (stored > clamp) ? stored : clamp;
+  endfunction
+
+  // Shaper update with the residence rule of the metal revisions, for a
+  // descriptor that the model has not taken yet
+  function automatic metal_result_t metal_update(logic [63:0] word, int length, longint arrival,
+                                                 longint bucket, longint group);
+    metal_result_t result;
+    longint        recovery;
+    longint        fill;
+
+    recovery = (longint'(length) * longint'(word[23:0])) >>> 10;
+    fill     = (longint'(word[39:24]) * longint'(word[23:0])) >>> 10;
+    result.eligibility = arrival;
+    if (group > result.eligibility)
+      result.eligibility = group;
+    if (bucket + recovery > result.eligibility)
+      result.eligibility = bucket + recovery;
+    result.kept   = word[63] && result.eligibility <= arrival + residence_limit(word);
+    result.group  = group;
+    result.bucket = bucket;
+    if (result.kept) begin
+      result.group = result.eligibility;
+      if (result.eligibility < bucket + fill)
+        result.bucket = bucket + recovery;
+      else
+        result.bucket = result.eligibility + recovery - fill;
+    end
+    return result;
+  endfunction
+
+  function automatic string fate_name(int pointer);
+    if (frame_state[pointer] == FRAME_DROPPED)
+      return "dropped";
+    return "kept";
+  endfunction
+
+  function automatic void expect_fate(int pointer, bit kept, string label);
+    if (kept && (frame_state[pointer] == FRAME_DROPPED || frame_state[pointer] == FRAME_QUEUED))
+      fail($sformatf("%s: frame %h in state %0d, expected kept", label, pointer,
+                     frame_state[pointer]));
+    if (!kept && frame_state[pointer] != FRAME_DROPPED)
+      fail($sformatf("%s: frame %h in state %0d, expected dropped", label, pointer,
+                     frame_state[pointer]));
+  endfunction
+
+  // Times of a shaper in use that stay within 2^30 ns of time_now are never
+  // read as stale, so the scrub cannot clamp them and refill the bucket.
+  // Idle shapers fall behind, and there the clamp is harmless.
+  function automatic void check_window(string label, int shaper);
+    longint bucket_lead;
+    longint group_lead;
+    bucket_lead = model.bucket[shaper] - model.now;
+    group_lead  = model.group_time[param_shadow[shaper][62:56]] - model.now;
+    if (bucket_lead <= -WINDOW_NS || bucket_lead >= WINDOW_NS ||
+        group_lead <= -WINDOW_NS || group_lead >= WINDOW_NS)
+      fail($sformatf("%s: shaper %0d holds bucket %0d ns and group %0d ns from time_now", label,
+                     shaper, bucket_lead, group_lead));
+  endfunction
+
+  task automatic metal_configure(input bit all);
+    if (all) begin
+      configure_shaper(METAL_FAR_PEER,  shaper_word(1, 60, 0, 0, 0, 1));
+      configure_shaper(METAL_SLOW,      shaper_word(1, 61, 0, SLOW_LENGTH, 8192000, 1));
+      configure_shaper(METAL_SLOW_PEER, shaper_word(1, 61, 0, 0, 0, 0));
+      configure_shaper(METAL_UNIT,      shaper_word(1, 62, 1, 0, 1048576, 0));
+      configure_shaper(METAL_UNIT_PEER, shaper_word(1, 62, 1, 0, 0, 1));
+      configure_shaper(METAL_TWO,       shaper_word(1, 63, 2, 0, 0, 1));
+    end
+    configure_shaper(METAL_FAR,  shaper_word(1, 60, 0, 0, 8388608, 0));
+    configure_shaper(METAL_ZERO, shaper_word(1, 63, 0, 0, 102400, 0));
+    for (int index = 0; index < 4; index++)
+      configure_shaper(METAL_TRAFFIC + index,
+                       shaper_word(1, 64 + index, 0, 2000, 12, index % PORT_QUEUES));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Residence limit to the ns
+  // ---------------------------------------------------------------------------
+
+  // A frame stamped so that its eligibility time lies exactly at its limit
+  // after the stamp (over = 0), or 1 ns past it (over = 1). Time moves on
+  // first where that stamp would lie ahead of time_now.
+  task automatic limit_frame(input string label, input int shaper, input int egress,
+                             input int length, input int over);
+    logic [63:0]   word;
+    metal_result_t result;
+    longint        recovery;
+    longint        due;
+    longint        arrival;
+    int            pointer;
+
+    word     = param_shadow[shaper];
+    recovery = (longint'(length) * longint'(word[23:0])) >>> 10;
+    due      = metal_bucket(shaper) + recovery;
+    if (metal_group(shaper) > due)
+      due = metal_group(shaper);
+    arrival  = due - residence_limit(word) - longint'(over);
+    if (arrival > time_ns - 16) begin
+      advance_time(arrival - time_ns + 16, SAFE_STEP_NS);
+      @(negedge clk);
+    end
+
+    result  = metal_update(word, length, arrival, metal_bucket(shaper), metal_group(shaper));
+    pointer = offer_stamped(shaper, egress, length, arrival);
+    wait_accepted(20);
+    wait_cycles(16);
+    expect_fate(pointer, result.kept,
+                $sformatf("%s: shaper %0d frame eligible %0d ns after its arrival, limit %0d ns",
+                          label, shaper, result.eligibility - arrival, residence_limit(word)));
+    $display("metal: %s: shaper %0d eligible %0d ns after its arrival, %s", label, shaper,
+             result.eligibility - arrival, fate_name(pointer));
+    if (result.kept != (over == 0))
+      fail($sformatf("%s: shaper %0d frame not placed at its limit", label, shaper));
+  endtask
+
+  // The shaper's own bucket sets the eligibility time, and on its peer,
+  // which has no rate, the group time of both does
+  task automatic limit_check(input string label, input int shaper, input int peer,
+                             input int length, input int egress);
+    int sides [2];
+    sides = '{shaper, peer};
+    for (int side = 0; side < 2; side++)
+      for (int over = 1; over >= 0; over--)
+        limit_frame(label, sides[side], (egress + 2 * side + 1 - over) % 16,
+                    (side == 0) ? length : 64, over);
+    check_window(label, shaper);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Frames held far beyond any non-zero field
+  // ---------------------------------------------------------------------------
+
+  // Shaper 400 recovers L = 131,072,000 ns per 16,000-byte frame and has no
+  // burst. Four frames with one stamp are eligible 0, 2L, 4L and 6L after
+  // it. The largest non-zero field allows 67 ms, so the second and third
+  // pass only by the field of 0, and the fourth is past 2^29 ns.
+  task automatic metal_far();
+    int frames [4];
+
+    @(negedge clk);
+    for (int index = 0; index < 4; index++)
+      frames[index] = offer(METAL_FAR, index, 16000);
+    wait_accepted(40);
+    wait_cycles(20);
+    for (int index = 0; index < 4; index++) begin
+      expect_fate(frames[index], index < 3,
+                  $sformatf("far: frame %0d, eligible %0d x 131,072,000 ns after its arrival", index,
+                            2 * index));
+      $display("metal: far: frame %0d eligible %0d ns after its arrival, %s", index,
+               longint'(2 * index) * 64'd131072000, fate_name(frames[index]));
+    end
+    check_window("far", METAL_FAR);
+    limit_check("far", METAL_FAR, METAL_FAR_PEER, 16000, 4);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Overloaded slow shaper
+  // ---------------------------------------------------------------------------
+
+  // Shaper 410 runs at 1 Mb/s with a burst of one frame, so L = F =
+  // 12,176,000 ns, and its 1,522-byte frames every 1,230 ns each gain
+  // L - 1,230 ns on their arrival. Frames 0 to 44 pass and frame 45 is the
+  // first past 2^29 ns. The next frame would pass 11 ms later, so the tail
+  // of 1,000 frames, one in four cycles over about three sweeps of the
+  // scrub, must be dropped whole. A bucket time read as stale and clamped would refill the bucket
+  // and let a tail frame pass.
+  task automatic metal_slow();
+    int     frames [$];
+    longint start;
+    longint arrival;
+    int     passing;
+    int     first_drop;
+    int     kept;
+    int     wrong;
+    int     index;
+
+    passing    = int'(OPEN_LIMIT_NS / (SLOW_RECOVERY - SLOW_PERIOD)) + 1;
+    first_drop = -1;
+    index      = 0;
+    @(negedge clk);
+    start = time_ns;
+    while (first_drop < 0 ? index < passing + 20 : index < first_drop + SLOW_TAIL) begin
+      arrival = start + longint'(index) * SLOW_PERIOD;
+      step_time_to(arrival + arrival_delay(SLOW_LENGTH));
+      @(negedge clk);
+      frames.push_back(offer_stamped(METAL_SLOW, index % 16, SLOW_LENGTH, arrival));
+      wait_cycles(3);
+      if (first_drop < 0)
+        foreach (frames[earlier])
+          if (first_drop < 0 && frame_state[frames[earlier]] == FRAME_DROPPED)
+            first_drop = earlier;
+      check_window("slow", METAL_SLOW);
+      index++;
+    end
+    wait_accepted(20);
+    wait_cycles(20);
+
+    kept  = 0;
+    wrong = -1;
+    foreach (frames[number]) begin
+      if (frame_state[frames[number]] != FRAME_DROPPED)
+        kept++;
+      if ((frame_state[frames[number]] != FRAME_DROPPED) != (number < passing) && wrong < 0)
+        wrong = number;
+    end
+    $display("metal: slow shaper kept %0d of %0d frames, first drop at frame %0d", kept,
+             frames.size(), first_drop);
+    if (wrong >= 0)
+      fail($sformatf("slow: frame %0d %s, where frames 0 to %0d pass and the rest meet 2^29 ns",
+                     wrong, (wrong < passing) ? "dropped" : "kept", passing - 1));
+    limit_check("slow", METAL_SLOW, METAL_SLOW_PEER, SLOW_LENGTH, 8);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // One residence unit
+  // ---------------------------------------------------------------------------
+
+  // Shaper 420 allows one unit (8,192 ns) and recovers 1,000 ns per
+  // 1,000-byte frame, so its limit is unchanged by the metal revisions
+  task automatic metal_unit();
+    int first;
+
+    @(negedge clk);
+    first = offer(METAL_UNIT, 12, 1000);
+    wait_accepted(20);
+    wait_cycles(16);
+    expect_fate(first, 1'b1, "unit: first frame");
+    limit_check("unit", METAL_UNIT, METAL_UNIT_PEER, 1000, 12);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Adjacent descriptors of one group
+  // ---------------------------------------------------------------------------
+
+  // Shapers 430 (field 0, 100 ns per byte, no burst) and 431 (two units,
+  // 16,384 ns, no rate) share group 63. Each pair is accepted in adjacent
+  // cycles, and the second is stamped so that the group time that the first
+  // writes puts it exactly at its limit, or 1 ns past it. With 431 first,
+  // its frame is eligible on arrival and that of 430 2^29 ns after its
+  // stamp. With 430 first, its frame is eligible 2^28 ns after its stamp,
+  // which only the field of 0 allows, and moves the group time that the
+  // frame of 431 then meets.
+  task automatic metal_pairs();
+    int            first_shaper;
+    int            second_shaper;
+    int            first_length;
+    longint        first_arrival;
+    longint        second_arrival;
+    longint        due;
+    int            first;
+    int            second;
+    metal_result_t leading;
+    metal_result_t trailing;
+    string         label;
+
+    for (int order = 0; order < 2; order++)
+      for (int over = 1; over >= 0; over--) begin
+        first_shaper  = (order == 0) ? METAL_TWO : METAL_ZERO;
+        second_shaper = (order == 0) ? METAL_ZERO : METAL_TWO;
+        first_length  = (order == 0) ? 64 : 1000;
+        label         = $sformatf("pairs: %0d then %0d, %0d ns past the limit", first_shaper,
+                                  second_shaper, over);
+
+        // Stamps, with time moved on so that both lie in the past
+        @(negedge clk);
+        if (order == 0) begin
+          first_arrival = time_ns - 100;
+        end else begin
+          due = metal_bucket(first_shaper) +
+                ((longint'(first_length) * longint'(param_shadow[first_shaper][23:0])) >>> 10);
+          if (metal_group(first_shaper) > due)
+            due = metal_group(first_shaper);
+          first_arrival = due - OPEN_LIMIT_NS / 2;
+        end
+        leading = metal_update(param_shadow[first_shaper], first_length, first_arrival,
+                               metal_bucket(first_shaper), metal_group(first_shaper));
+        second_arrival = leading.group - residence_limit(param_shadow[second_shaper]) -
+                         longint'(over);
+        if (second_arrival > time_ns - 16) begin
+          advance_time(second_arrival - time_ns + 16, SAFE_STEP_NS);
+          @(negedge clk);
+        end
+        trailing = metal_update(param_shadow[second_shaper], 64, second_arrival,
+                                metal_bucket(second_shaper), leading.group);
+        if (!leading.kept || trailing.kept != (over == 0) ||
+            trailing.eligibility != leading.group ||
+            order == 1 && leading.group == metal_group(first_shaper))
+          fail($sformatf("%s: stamps do not place the case", label));
+
+        first  = offer_stamped(first_shaper, 2 + order, first_length, first_arrival);
+        second = offer_stamped(second_shaper, 10 + order, 64, second_arrival);
+        wait_accepted(20);
+        wait_cycles(16);
+        if (frame_accept[second] != frame_accept[first] + 1)
+          fail($sformatf("%s: accepted in cycles %0d and %0d, not adjacent", label,
+                         frame_accept[first], frame_accept[second]));
+        expect_fate(first, 1'b1, $sformatf("%s, first frame %0d ns after its arrival", label,
+                                           leading.eligibility - first_arrival));
+        expect_fate(second, over == 0, $sformatf("%s, second frame", label));
+        $display("metal: %s: first %0d ns after its arrival %s, second %s in the next cycle", label,
+                 leading.eligibility - first_arrival, fate_name(first), fate_name(second));
+      end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Core reset
+  // ---------------------------------------------------------------------------
+
+  // The core reset lands in the given visit phase under traffic of shapers
+  // 440 to 443 (field 0), with frames of shaper 400 held for up to 2^29 ns.
+  // A descriptor waits from the first cycle after the reset, and a ring read
+  // is sent in that cycle. Initialization disables every shaper, so that
+  // descriptor is dropped although its word reads a residence field of 0.
+  // Under new words shaper 400 is eligible on arrival again, and the second
+  // frame of shaper 430 passes 200 us after its arrival.
+  task automatic metal_reset(input int phase);
+    int          held [2];
+    int          probe;
+    int          fresh;
+    int          chain [2];
+    longint      release_cycle;
+    logic [82:0] removed [$];
+
+    traffic_shapers = '{METAL_TRAFFIC, METAL_TRAFFIC + 1, METAL_TRAFFIC + 2, METAL_TRAFFIC + 3};
+    set_traffic(70, 16'hffff, 64, 1518);
+    set_ready_all(READY_RANDOM, 80, 1);
+    traffic_enable = 1'b1;
+    held[0] = offer(METAL_FAR, 3, 16000);
+    held[1] = offer(METAL_FAR, 11, 16000);
+    wait_cycles(200);
+    if (frame_state[held[0]] != FRAME_FLIGHT && frame_state[held[1]] != FRAME_FLIGHT)
+      fail($sformatf("reset phase %0d: no frame of shaper 400 held", phase));
+
+    while (visit_phase(cycle + 2) != phase)
+      @(negedge clk);
+    rst_n = 1'b0;
+    traffic_enable = 1'b0;
+    wait_cycles(8);
+
+    // First cycle after the reset
+    rst_n = 1'b1;
+    release_cycle = cycle + 2;
+    wait_until_cycle(release_cycle - 1);
+    if (desc_ready)
+      fail("metal reset: desc_ready high at the end of the core reset");
+    u_source.flush(removed);
+    foreach (removed[index]) begin
+      frame_state[word_pointer(removed[index])] = FRAME_FREE;
+      shaper_queued[word_shaper(removed[index])]--;
+      offered_count--;
+    end
+    probe = offer(METAL_ZERO, 6, 64);
+    ring_expect(COMMAND_READ, 16'(METAL_ZERO), 64'd0, STATUS_BUSY);
+    wait_core_ready(INIT_CYCLES + 200);
+    if (core_reset_end != release_cycle)
+      fail($sformatf("metal reset: core reset ended in cycle %0d, expected %0d", core_reset_end,
+                     release_cycle));
+    wait_out(probe, 40);
+    if (frame_accept[probe] != core_ready_cycle || frame_state[probe] != FRAME_DROPPED ||
+        frame_out[probe] != frame_accept[probe] + 7)
+      fail($sformatf("reset phase %0d: descriptor accepted in cycle %0d and out in cycle %0d in state %0d, desc_ready rose in cycle %0d",
+                     phase, frame_accept[probe], frame_out[probe], frame_state[probe],
+                     core_ready_cycle));
+    wait_cycles(READY_MARGIN);
+    ring_read(16'(METAL_ZERO));
+
+    // Fresh times under new words
+    metal_configure(1'b0);
+    set_ready_all(READY_HIGH, 100, 1);
+    @(negedge clk);
+    fresh    = offer(METAL_FAR, 12, 16000);
+    chain[0] = offer(METAL_ZERO, 13, 1000);
+    chain[1] = offer(METAL_ZERO, 14, 1000);
+    wait_out(fresh, 40);
+    if (frame_state[fresh] != FRAME_RELEASED)
+      fail($sformatf("reset phase %0d: shaper 400 not eligible on arrival after the reset", phase));
+    expect_fate(chain[0], 1'b1, "reset: first frame of shaper 430");
+    expect_fate(chain[1], 1'b1, "reset: second frame of shaper 430, 200 us after its arrival");
+    $display("metal: reset in phase %0d: probe dropped in a + %0d, shaper 400 out in a + %0d",
+             phase, frame_out[probe] - frame_accept[probe], frame_out[fresh] - frame_accept[fresh]);
+    drain(400000);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run
+  // ---------------------------------------------------------------------------
+
+  task automatic run_metal();
+    int unpredicted_before;
+
+    bring_up();
+    metal_configure(1'b1);
+    set_ready_all(READY_HIGH, 100, 1);
+    unpredicted_before = model.unpredicted;
+    if (metal_on(1))
+      metal_far();
+    if (metal_on(2))
+      metal_slow();
+    if (metal_on(3))
+      metal_unit();
+    if (metal_on(4))
+      metal_pairs();
+    drain(OPEN_LIMIT_NS + 64'd64000000);
+    if (metal_on(5))
+      for (int phase = 0; phase < 4; phase++)
+        metal_reset(phase);
+    drain(1000000);
+    if (model.unpredicted != unpredicted_before)
+      fail($sformatf("%0d descriptors of the metal cases not predicted exactly",
+                     model.unpredicted - unpredicted_before));
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -2850,6 +3362,9 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", clock_period_ns));
+    metal_case = 0;
+    void'($value$plusargs("metal_case=%d", metal_case));
+    metal_follows = test_name == "shaper";
     seed_streams(seed);
 
     // Bench state
@@ -2935,11 +3450,14 @@
       "fairness":     begin time_ns = 64'h7000_0000;              watchdog_cycles = 20000;  end
       "separation":   begin time_ns = 64'h8000_0000;              watchdog_cycles = 20000;  end
       "scrub":        begin time_ns = 64'h9000_0000;              watchdog_cycles = 50000;  end
+      "metal":        begin time_ns = 64'hb000_0000;              watchdog_cycles = METAL_CYCLES; end
       default: begin
         time_ns = 0;
         watchdog_cycles = 0;
       end
     endcase
+    if (metal_follows)
+      watchdog_cycles += METAL_CYCLES;
     time_now = time_ns[31:0];
 
     started = 1'b1;
@@ -2951,7 +3469,7 @@
     join_none
     if (!(test_name inside {"workload", "latency", "shaper", "queues", "refill", "backpressure",
                             "config", "reset_core", "random", "fairness", "separation",
-                            "scrub"})) begin
+                            "scrub", "metal"})) begin
       fail($sformatf("unknown run %s", test_name));
       finish_run();
     end
@@ -3053,5 +3571,24 @@
       finish_run();
     end
   end
+
+  // The metal cases run alone, or after the shaper run's own checks. Both
+  // resets then come first, so that the cases start from an idle core.
+  initial begin
+    wait (started);
+    if (test_name == "metal" || metal_follows) begin
+      if (test_name != "metal") begin
+        wait (metal_turn);
+        $display("%s: run done, metal cases follow", test_name);
+        @(negedge clk);
+        traffic_enable = 1'b0;
+        set_ready_all(READY_HIGH, 100, 1);
+        rst_n      = 1'b0;
+        ring_rst_n = 1'b0;
+      end
+      run_metal();
+      finish_run();
+    end
+  end
 
 endmodule
