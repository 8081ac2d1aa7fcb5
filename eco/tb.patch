diff -ruN a/tb/ats_model.sv b/tb/ats_model.sv
--- a/tb/ats_model.sv	2026-12-23 16:25:24.196246614 +0000
+++ b/tb/ats_model.sv	2026-12-23 16:25:24.201889680 +0000
@@ -47,10 +47,12 @@
   //     pointer out exactly once, valid only after a cycle with ready high
   //   every cycle of each release group, against the register states that
   //     the ports leave possible (output buffer, waiting flags, turn, grant
-  //     and the decision of the last visit). A visit moves the earliest
-  //     eligible visible head (lower queue on a tie) when the buffer has room
-  //     and the turn allows it, and every release or cycle without one must
-  //     match some state
+  //     and the decision of the last visit). A visit moves the eligible
+  //     visible class-7 head ahead of an eligible visible head of another
+  //     class (the override of the ECO revision torne_ats-eco), and otherwise
+  //     the earliest eligible visible head (lower queue on a tie), when the
+  //     buffer has room and the turn allows it, and every release or cycle
+  //     without one must match some state
   //   head visibility from a + 9 for a frame that reaches an empty queue, and
   //     from the port's next visit for the frame behind a moved head
   //   desc_ready and every valid low in reset, desc_ready low for the 256
@@ -1138,6 +1140,11 @@
   // head that may have been clamped compares anywhere between its own time
   // and the clamp value. Returns 0 where a head may also have been dropped,
   // since the frame behind it would then compete.
+  //
+  // The class-7 override is applied inside each combination of heads that
+  // may be present. A combination without the class-7 head keeps the other
+  // one, so a class-7 head whose write the issue stage may have held back
+  // never removes a choice that the RTL makes without it.
   function automatic bit decide(int group, shadow_t state, int visit);
     int        lane;
     int        port;
@@ -1151,6 +1158,8 @@
     int        heads  [PORT_QUEUES];
     longint    low    [PORT_QUEUES];
     longint    high   [PORT_QUEUES];
+    bit        class7 [PORT_QUEUES];
+    bit        override;
     choice_t   choice;
 
     choices.delete();
@@ -1164,6 +1173,7 @@
       heads[index]  = 0;
       low[index]    = 0;
       high[index]   = 0;
+      class7[index] = 1'b0;
       held          = 0;
       moved         = 0;
       if (state.count > 0 && state.first.queue == queue) begin
@@ -1190,6 +1200,7 @@
       heads[index]  = head;
       low[index]    = frames[head].rounded;
       high[index]   = later(frames[head].rounded, limit + 1 - WINDOW);
+      class7[index] = frames[head].frame_priority == 3'd7;
     end
 
     for (int take_low = 0; take_low < 2; take_low++)
@@ -1197,12 +1208,15 @@
         if (take_low != 0 && status[0] == 0 || take_low == 0 && status[0] == 2 ||
             take_high != 0 && status[1] == 0 || take_high == 0 && status[1] == 2)
           continue;
+        override = take_low != 0 && take_high != 0 && class7[0] != class7[1];
         for (int index = 0; index < PORT_QUEUES; index++) begin
           choice      = '0;
           choice.lane = 2'(lane);
-          if (index == 0 && (take_low == 0 || take_high != 0 && low[0] > high[1]))
+          if (override && !class7[index])
+            continue;
+          if (index == 0 && (take_low == 0 || !override && take_high != 0 && low[0] > high[1]))
             continue;
-          if (index == 1 && (take_high == 0 || take_low != 0 && low[1] >= high[0]))
+          if (index == 1 && (take_high == 0 || !override && take_low != 0 && low[1] >= high[0]))
             continue;
           choice.valid       = 1'b1;
           choice.frame.slot  = heads[index];
diff -ruN a/tb/torne_ats_tb.sv b/tb/torne_ats_tb.sv
--- a/tb/torne_ats_tb.sv	2026-12-23 16:25:24.196359646 +0000
+++ b/tb/torne_ats_tb.sv	2026-12-23 16:25:24.438629250 +0000
@@ -186,6 +186,8 @@
   int unsigned random_states [4];
   int          bench_errors;
   logic        started = 1'b0;
+  logic        class7_follows;
+  logic        class7_turn = 1'b0;
 
   // Cycle c ends at the edge that samples the inputs of cycle c
   longint      cycle;
@@ -237,6 +239,7 @@
   int          traffic_length_high;
   logic        shaper_paused [1024];
   int          ring_gap_percent;
+  int          priority_span;
   longint      offer_slot_cycle;
   logic        desc_ready_dropped;
 
@@ -299,6 +302,14 @@
     int total_errors;
     int model_errors_before;
 
+    // With +class7 the run hands over to the class-7 cases here, and the
+    // verdict waits for their end
+    if (class7_follows) begin
+      class7_follows = 1'b0;
+      class7_turn    = 1'b1;
+      return;
+    end
+
     model_errors_before = model.errors;
     model.final_check();
     if (model.errors != model_errors_before)
@@ -574,10 +585,13 @@
   // Descriptors
   // ===========================================================================
 
+  // Priority 7 takes the class-7 override of the ECO revision, so order
+  // checks across the queues of a port draw from priority_span = 7
   function automatic int offer_frame(int shaper, int egress, int length, int ingress,
-                                     longint arrival, int stream);
+                                     longint arrival, int stream, int frame_priority = -1);
     int          pointer;
     logic [82:0] word;
+    int          drawn;
 
     if (offered_count >= 65536)
       fail("more descriptors than pointers");
@@ -586,7 +600,10 @@
     pointer      = next_pointer;
     next_pointer = (next_pointer + 1) % 65536;
 
-    word    = {arrival[31:0], 14'(length), 16'(pointer), 4'(egress), 3'(random_below(8, stream)),
+    drawn   = random_below(priority_span, stream);
+    if (frame_priority >= 0)
+      drawn = frame_priority;
+    word    = {arrival[31:0], 14'(length), 16'(pointer), 4'(egress), 3'(drawn),
                4'(ingress), 10'(shaper)};
     frame_state[pointer] = FRAME_QUEUED;
     frame_word[pointer]  = word;
@@ -1779,6 +1796,7 @@
     // Port 4g + 2 holds them in queue 0 alone and port 4g + 3 in queue 1
     // alone, so that a fresh head in the other queue meets a clamped one.
     set_ready_all(READY_LOW, 0, 1);
+    priority_span = 7;
     @(negedge clk);
     for (int queue = 0; queue < PORT_QUEUES; queue++)
       for (int port = 0; port < 16; port++)
@@ -1799,6 +1817,7 @@
     set_ready_all(READY_HIGH, 100, 1);
     wait_cycles(400);
     drain(80000);
+    priority_span = 8;
 
     // Old frames first on every port
     foreach (new_frames[later])
@@ -1837,6 +1856,7 @@
 
     configure_shaper(72, shaper_word(1, 72, 8, 0, 1));
     configure_shaper(73, shaper_word(1, 73, 8, 0, 1));
+    priority_span = 7;
 
     // Output buffers full from port 4g, so that the turn then passes to the
     // waiting port 4g + 1 and next to 4g + 3, and both deciding visits move
@@ -1885,6 +1905,7 @@
     end
     foreach (fill[index])
       wait_out(fill[index], 100);
+    priority_span = 8;
 
     // Order per group
     for (int group = 0; group < 4; group++) begin
@@ -2505,6 +2526,7 @@
     set_ready(1, READY_LOW, 0, 1);
 
     // Two frames in the output buffer and a full queue behind them
+    priority_span = 7;
     @(negedge clk);
     for (int index = 0; index < QUEUE_CAPACITY + 2; index++)
       old_frames.push_back(offer(130, 6, random_between(64, 1518)));
@@ -2543,6 +2565,7 @@
       wait_cycles(random_between(4, 14));
     end
     drain(80000);
+    priority_span = 8;
 
     // Old frames first and in order
     for (int index = 1; index < old_frames.size(); index++)
@@ -2840,6 +2863,782 @@
   endtask
 
   // ===========================================================================
+  // Run: class7
+  // ===========================================================================
+
+  // Shapers 150 (queue 0) and 151 (queue 1) have no rate, so a frame is
+  // eligible at its arrival stamp, which the cases set ahead of time_now.
+  // Every case starts once the frames before it have left, so their stamps
+  // are past and the group times never raise a new one.
+  localparam int CLASS_SHAPER  = 150;
+  localparam int CLASS_TRAFFIC = 152;
+  localparam int CLASS_PROBE   = 153;
+  localparam int CLASS_WRITE   = 160;
+  localparam int CLASS_CYCLES  = 60000;
+
+  int class_case;
+  int class_delayed;
+
+  function automatic bit case_on(int number);
+    return class_case == 0 || class_case == number;
+  endfunction
+
+  function automatic int offer_class(int queue, int port, int frame_priority, longint eligible);
+    return offer_frame(CLASS_SHAPER + queue, port, 64, random_below(16), eligible, STREAM_SCRIPT,
+                       frame_priority);
+  endfunction
+
+  // Even, and far enough ahead that offers and head writes finish first
+  function automatic longint class_base();
+    return (time_ns + 2000) & ~64'd1;
+  endfunction
+
+  function automatic longint first_visit(int port, longint from);
+    longint at;
+    at = from;
+    while (visit_phase(at) != port % 4)
+      at++;
+    return at;
+  endfunction
+
+  // time_now reads target in cycle at
+  task automatic time_in_cycle(input longint at, input longint target);
+    wait_until_cycle(at - 1);
+    step_time_to(target);
+  endtask
+
+  task automatic class_configure();
+    configure_shaper(CLASS_SHAPER,     shaper_word(1, 90, 8, 0, 0, 0));
+    configure_shaper(CLASS_SHAPER + 1, shaper_word(1, 91, 8, 0, 0, 1));
+    configure_shaper(CLASS_TRAFFIC,    shaper_word(1, 92, 8, 16000, 12, 1));
+  endtask
+
+  task automatic class_settle(input string label);
+    int waited = 0;
+    while ((in_flight_count != 0 || model.in_flight() != 0) && waited < DRAIN_TIMEOUT) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (in_flight_count != 0)
+      fail($sformatf("%s: %0d frames still in flight", label, in_flight_count));
+    wait_cycles(8);
+  endtask
+
+  function automatic void expect_order(string label, int pointers [$]);
+    for (int index = 1; index < pointers.size(); index++)
+      if (frame_state[pointers[index - 1]] != FRAME_RELEASED ||
+          frame_state[pointers[index]] != FRAME_RELEASED ||
+          frame_out[pointers[index]] <= frame_out[pointers[index - 1]])
+        fail($sformatf("%s: frame %h (port %0d, priority %0d) out in cycle %0d, not after %h (port %0d, priority %0d) out in cycle %0d",
+                       label, pointers[index], word_egress(frame_word[pointers[index]]),
+                       frame_word[pointers[index]][16:14], frame_out[pointers[index]],
+                       pointers[index - 1], word_egress(frame_word[pointers[index - 1]]),
+                       frame_word[pointers[index - 1]][16:14], frame_out[pointers[index - 1]]));
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Two heads per port, stepped eligible together
+  // ---------------------------------------------------------------------------
+
+  localparam int PAIR_LATER = 0;
+  localparam int PAIR_BOTH  = 1;
+  localparam int PAIR_TIE   = 2;
+  localparam int PAIR_PLAIN = 3;
+
+  // One head in each queue of every port in ports, written before time_now
+  // steps past both in cycle step_at (of visit phase step_phase where that
+  // is not -1), so port p is first decided at visit t from step_at + 2. The
+  // head expected first leaves in t + 2 and the other in t + 6.
+  //   PAIR_LATER  class 7 in queue arg at base + 200, priority p mod 7 at base
+  //   PAIR_BOTH   class 7 in both, queue 0 at base + 100, queue 1 at base
+  //   PAIR_TIE    class 7 in both, queue 0 at base + 2, queue 1 at base + 1
+  //   PAIR_PLAIN  priority 3, 5 or 6 (by p + arg / 2) in queue arg % 2 at
+  //               base + 200, priority 0 at base
+  task automatic pair_round(input string label, input int pattern, input int arg,
+                            input logic [15:0] ports, input int step_phase);
+    int     heads [16][2];
+    int     priorities [16][2];
+    int     first [16];
+    longint offsets [2];
+    int     plain [3];
+    longint base;
+    longint step_at;
+    longint visit;
+
+    plain = '{3, 5, 6};
+    for (int port = 0; port < 16; port++)
+      case (pattern)
+        PAIR_LATER: begin
+          priorities[port][arg]     = 7;
+          priorities[port][1 - arg] = port % 7;
+          offsets[arg]              = 200;
+          offsets[1 - arg]          = 0;
+          first[port]               = arg;
+        end
+        PAIR_BOTH: begin
+          priorities[port] = '{7, 7};
+          offsets          = '{100, 0};
+          first[port]      = 1;
+        end
+        PAIR_TIE: begin
+          priorities[port] = '{7, 7};
+          offsets          = '{2, 1};
+          first[port]      = 0;
+        end
+        default: begin
+          priorities[port][arg % 2]     = plain[(port + arg / 2) % 3];
+          priorities[port][1 - arg % 2] = 0;
+          offsets[arg % 2]              = 200;
+          offsets[1 - arg % 2]          = 0;
+          first[port]                   = 1 - arg % 2;
+        end
+      endcase
+
+    @(negedge clk);
+    base = class_base();
+    for (int queue = 0; queue < PORT_QUEUES; queue++)
+      for (int port = 0; port < 16; port++)
+        if (ports[port])
+          heads[port][queue] = offer_class(queue, port, priorities[port][queue],
+                                           base + offsets[queue]);
+    wait_accepted(100);
+    wait_cycles(12);
+
+    step_at = cycle + 2;
+    while (step_phase >= 0 && visit_phase(step_at) != step_phase)
+      step_at++;
+    time_in_cycle(step_at, base + 208);
+    wait_until_cycle(step_at + 16);
+
+    for (int port = 0; port < 16; port++)
+      if (ports[port]) begin
+        visit = first_visit(port, step_at + 2);
+        expect_out(heads[port][first[port]], FRAME_RELEASED, visit + 2,
+                   $sformatf("%s port %0d first head (queue %0d, priority %0d)", label, port,
+                             first[port], priorities[port][first[port]]));
+        expect_out(heads[port][1 - first[port]], FRAME_RELEASED, visit + 6,
+                   $sformatf("%s port %0d second head (queue %0d, priority %0d)", label, port,
+                             1 - first[port], priorities[port][1 - first[port]]));
+      end
+    class_settle(label);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Class-7 head not yet eligible
+  // ---------------------------------------------------------------------------
+
+  // C3 and C7: queue 1 holds class 7 at base + 2,000, queue 0 priority
+  // other_priority at base. time_now first steps past base only, and later
+  // to base + 1,999 in cycle late_at, so the class-7 head is first eligible
+  // at the visits from late_at + 3.
+  task automatic late_class7(input string label, input int other_priority);
+    int     early [16];
+    int     late [16];
+    longint base;
+    longint step_at;
+    longint late_at;
+
+    @(negedge clk);
+    base = class_base();
+    for (int port = 0; port < 16; port++)
+      early[port] = offer_class(0, port, (other_priority < 0) ? port % 7 : other_priority, base);
+    for (int port = 0; port < 16; port++)
+      late[port] = offer_class(1, port, 7, base + 2000);
+    wait_accepted(100);
+    wait_cycles(12);
+
+    step_at = cycle + 2;
+    time_in_cycle(step_at, base + 100);
+    late_at = step_at + 24;
+    time_in_cycle(late_at, base + 1999);
+    wait_until_cycle(late_at + 16);
+
+    for (int port = 0; port < 16; port++) begin
+      expect_out(early[port], FRAME_RELEASED, first_visit(port, step_at + 2) + 2,
+                 $sformatf("%s port %0d eligible head", label, port));
+      expect_out(late[port], FRAME_RELEASED, first_visit(port, late_at + 3) + 2,
+                 $sformatf("%s port %0d class-7 head at base + 2000", label, port));
+    end
+    class_settle(label);
+  endtask
+
+  // C4: class 7 at odd time E, priority 2 at E - 101, and time_now at E in
+  // cycle t - 2 of the visit of lane, then at least E + 1
+  task automatic odd_class7(input int lane);
+    int     other [4];
+    int     seven [4];
+    longint base;
+    longint visit;
+    int     port;
+
+    @(negedge clk);
+    base = class_base() + 1;
+    for (int group = 0; group < 4; group++)
+      other[group] = offer_class(0, 4 * group + lane, 2, base - 101);
+    for (int group = 0; group < 4; group++)
+      seven[group] = offer_class(1, 4 * group + lane, 7, base);
+    wait_accepted(100);
+    wait_cycles(12);
+
+    visit = first_visit(lane, cycle + 4);
+    time_in_cycle(visit - 2, base);
+    wait_until_cycle(visit + 12);
+    for (int group = 0; group < 4; group++) begin
+      port = 4 * group + lane;
+      expect_out(other[group], FRAME_RELEASED, visit + 2,
+                 $sformatf("C4 port %0d priority 2 head, time_now %0d at its visit", port, base));
+      expect_out(seven[group], FRAME_RELEASED, visit + 6,
+                 $sformatf("C4 port %0d class-7 head at odd time %0d", port, base));
+    end
+    class_settle("C4");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Class-7 entry behind a class-7 head
+  // ---------------------------------------------------------------------------
+
+  localparam int BEHIND_RING   = 0;
+  localparam int BEHIND_EVEN   = 1;
+  localparam int BEHIND_ODD    = 2;
+  localparam int BEHIND_BUFFER = 3;
+
+  // Queue 1 holds class-7 H at base + 100 and class-7 E behind it, queue 0
+  // priority 1 K at base. H and K are eligible from visit t, and so is E in
+  // BEHIND_RING and BEHIND_BUFFER. In BEHIND_BUFFER, E is accepted in t - 7
+  // and is still in the write buffer at the refill. In BEHIND_EVEN and
+  // BEHIND_ODD, time_now of t + 2 equals the even or odd time of E.
+  task automatic behind_case(input string label, input logic [15:0] ports, input int variant);
+    int     keep [16];
+    int     head [16];
+    int     behind [16];
+    longint base;
+    longint behind_time;
+    longint step_at;
+    longint visit [16];
+    int     order [$];
+
+    @(negedge clk);
+    base = class_base();
+    case (variant)
+      BEHIND_EVEN: behind_time = base + 400;
+      BEHIND_ODD:  behind_time = base + 401;
+      default:     behind_time = base + 200;
+    endcase
+    for (int port = 0; port < 16; port++)
+      if (ports[port])
+        keep[port] = offer_class(0, port, 1, base);
+    for (int port = 0; port < 16; port++)
+      if (ports[port])
+        head[port] = offer_class(1, port, 7, base + 100);
+    if (variant != BEHIND_BUFFER)
+      for (int port = 0; port < 16; port++)
+        if (ports[port])
+          behind[port] = offer_class(1, port, 7, behind_time);
+    wait_accepted(100);
+    wait_cycles(12);
+
+    step_at = cycle + 12;
+    for (int port = 0; port < 16; port++)
+      if (ports[port])
+        visit[port] = first_visit(port, step_at + 2);
+
+    // Accepted in t - 7, the entry reaches the write buffer in the refill cycle
+    if (variant == BEHIND_BUFFER) begin
+      for (int port = 0; port < 16; port++)
+        if (ports[port])
+          order.push_back(port);
+      order.sort() with (visit[item]);
+      foreach (order[index]) begin
+        wait_until_cycle(visit[order[index]] - 8);
+        behind[order[index]] = offer_class(1, order[index], 7, behind_time);
+      end
+    end
+
+    time_in_cycle(step_at, (variant == BEHIND_EVEN || variant == BEHIND_ODD) ? base + 200 :
+                                                                              base + 300);
+    if (variant == BEHIND_EVEN || variant == BEHIND_ODD)
+      time_in_cycle(visit[order_first(ports)] + 2, behind_time);
+    wait_until_cycle(step_at + 24);
+
+    for (int port = 0; port < 16; port++)
+      if (ports[port]) begin
+        if (variant == BEHIND_BUFFER && frame_accept[behind[port]] != visit[port] - 7)
+          fail($sformatf("%s port %0d: entry E accepted in cycle %0d, planned %0d", label, port,
+                         frame_accept[behind[port]], visit[port] - 7));
+        expect_out(head[port], FRAME_RELEASED, visit[port] + 2,
+                   $sformatf("%s port %0d class-7 head H", label, port));
+        if (variant == BEHIND_ODD) begin
+          expect_out(keep[port], FRAME_RELEASED, visit[port] + 6,
+                     $sformatf("%s port %0d priority 1 head K", label, port));
+          expect_out(behind[port], FRAME_RELEASED, visit[port] + 10,
+                     $sformatf("%s port %0d class-7 entry E at odd time", label, port));
+        end else begin
+          expect_out(behind[port], FRAME_RELEASED, visit[port] + 6,
+                     $sformatf("%s port %0d class-7 entry E behind H", label, port));
+          expect_out(keep[port], FRAME_RELEASED, visit[port] + 10,
+                     $sformatf("%s port %0d priority 1 head K", label, port));
+        end
+      end
+    class_settle(label);
+  endtask
+
+  function automatic int order_first(logic [15:0] ports);
+    for (int port = 0; port < 16; port++)
+      if (ports[port])
+        return port;
+    return 0;
+  endfunction
+
+  // C17: class 7 behind priority 2 in queue 0, queue 1 empty
+  task automatic class7_queued();
+    int     front [16];
+    int     back [16];
+    longint base;
+    longint step_at;
+    longint visit;
+
+    @(negedge clk);
+    base = class_base();
+    for (int port = 0; port < 16; port++)
+      front[port] = offer_class(0, port, 2, base);
+    for (int port = 0; port < 16; port++)
+      back[port] = offer_class(0, port, 7, base + 100);
+    wait_accepted(100);
+    wait_cycles(12);
+    step_at = cycle + 2;
+    time_in_cycle(step_at, base + 200);
+    wait_until_cycle(step_at + 16);
+    for (int port = 0; port < 16; port++) begin
+      visit = first_visit(port, step_at + 2);
+      expect_out(front[port], FRAME_RELEASED, visit + 2,
+                 $sformatf("C17 port %0d priority 2 frame ahead in queue 0", port));
+      expect_out(back[port], FRAME_RELEASED, visit + 6,
+                 $sformatf("C17 port %0d class-7 frame behind it", port));
+    end
+    class_settle("C17");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Class-7 frame written straight into an empty queue
+  // ---------------------------------------------------------------------------
+
+  // Queue 0 of the four ports of group 1 holds four priority 3 frames at
+  // base to base + 30, mostly in the ring. The class-7 frame C (base + 100)
+  // is accepted in cycle a into queue 1 of the port visited in a + lead, as
+  // time_now steps past every frame in cycle a. With ring_delay >= 0 a
+  // SHAPER write ends that many cycles after the ring edge of its last byte
+  // before a, so that the write may take the issue slot a + 1.
+  localparam int DIRECT_GROUP = 1;
+
+  task automatic direct_case(input string label, input int lead, input int ring_delay);
+    int            backlog [4][4];
+    int            seven;
+    int            port;
+    int            ticket;
+    int            ahead;
+    longint        base;
+    longint        accepted_at;
+    longint        decided;
+    ring_options_t options;
+    int            kept [$];
+
+    @(negedge clk);
+    base = class_base();
+    for (int index = 0; index < 4; index++)
+      for (int lane = 0; lane < 4; lane++)
+        backlog[lane][index] = offer_class(0, 4 * DIRECT_GROUP + lane, 3, base + 10 * index);
+    wait_accepted(100);
+    wait_cycles(16);
+
+    if (ring_delay >= 0) begin
+      options      = ring_defaults();
+      options.gaps = '0;
+      ticket = ring_submit(access_job(COMMAND_WRITE, 16'(CLASS_WRITE),
+                                      shaper_word(1, 93, 8, 16000, 12 + ring_delay), options));
+      while (ring_active != ticket || u_ring_master.bytes_sent < 12)
+        @(negedge clk);
+      @(posedge ring_clk);
+      wait_cycles(ring_delay + 1);
+    end
+
+    accepted_at = cycle + 1;
+    port = 4 * DIRECT_GROUP + visit_phase(accepted_at + lead);
+    step_time_to(base + 200);
+    seven = offer_class(1, port, 7, base + 100);
+    if (ring_delay >= 0)
+      ring_wait(ticket);
+    wait_until_cycle(accepted_at + 40);
+
+    if (frame_accept[seven] != accepted_at)
+      fail($sformatf("%s: class-7 frame accepted in cycle %0d, planned %0d", label,
+                     frame_accept[seven], accepted_at));
+    decided = first_visit(port, accepted_at + 9);
+    ahead  = 0;
+    for (longint visit = first_visit(port, accepted_at + 2); visit < decided; visit += 4) begin
+      expect_out(backlog[port % 4][ahead], FRAME_RELEASED, visit + 2,
+                 $sformatf("%s port %0d priority 3 head at visit a + %0d", label, port,
+                           visit - accepted_at));
+      ahead++;
+    end
+
+    // A held issue slot moves C one visit later, behind one more queue 0 head
+    if (ring_delay >= 0 && frame_state[seven] == FRAME_RELEASED &&
+        frame_out[seven] == decided + 6 && frame_out[backlog[port % 4][ahead]] == decided + 2) begin
+      class_delayed++;
+      $display("%s: issue held for the ring write, class-7 frame at visit a + %0d", label,
+               decided + 4 - accepted_at);
+      expect_out(backlog[port % 4][ahead + 1], FRAME_RELEASED, decided + 10,
+                 $sformatf("%s port %0d priority 3 head after the held class-7 frame", label,
+                           port));
+    end else begin
+      expect_out(seven, FRAME_RELEASED, decided + 2,
+                 $sformatf("%s port %0d class-7 frame accepted in a, at visit a + %0d", label,
+                           port, decided - accepted_at));
+      expect_out(backlog[port % 4][ahead], FRAME_RELEASED, decided + 6,
+                 $sformatf("%s port %0d priority 3 head after the class-7 frame", label, port));
+    end
+    class_settle(label);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Output buffer and turns
+  // ---------------------------------------------------------------------------
+
+  // Two frames of filler_lane fill every output buffer while ready is low
+  task automatic fill_buffers(input int filler_lane, output int fillers [4][2]);
+    set_ready_all(READY_LOW, 0, 1);
+    @(negedge clk);
+    for (int index = 0; index < 2; index++)
+      for (int group = 0; group < 4; group++)
+        fillers[group][index] = offer_class(0, 4 * group + filler_lane, 4, time_ns);
+    wait_accepted(100);
+    wait_cycles(32);
+  endtask
+
+  // C14: every port holds class 7 at base + 100 and priority p mod 7 at base
+  // behind full buffers. Egress then takes one word in every period cycles.
+  // The fillers came from lane 3, so the turn starts at lane 0 and the
+  // class-7 frames of lanes 0 to 3 leave first, then the other heads.
+  task automatic full_buffer(input int period);
+    int     fillers [4][2];
+    int     seven [16];
+    int     other [16];
+    int     order [$];
+    longint base;
+    longint start;
+
+    fill_buffers(3, fillers);
+    base = class_base();
+    for (int port = 0; port < 16; port++)
+      other[port] = offer_class(0, port, port % 7, base);
+    for (int port = 0; port < 16; port++)
+      seven[port] = offer_class(1, port, 7, base + 100);
+    wait_accepted(100);
+    wait_cycles(12);
+    time_in_cycle(cycle + 2, base + 200);
+    wait_cycles(24);
+
+    start = cycle;
+    for (int group = 0; group < 4; group++)
+      set_ready(group, READY_PULSE, 0, period);
+    for (int port = 0; port < 16; port++) begin
+      wait_out(seven[port], 20 * period);
+      wait_out(other[port], 20 * period);
+    end
+
+    for (int group = 0; group < 4; group++) begin
+      order.delete();
+      order.push_back(fillers[group][0]);
+      order.push_back(fillers[group][1]);
+      for (int lane = 0; lane < 4; lane++)
+        order.push_back(seven[4 * group + lane]);
+      for (int lane = 0; lane < 4; lane++)
+        order.push_back(other[4 * group + lane]);
+      expect_order($sformatf("C14 ready every %0d cycles, rel%0d", period, group), order);
+      foreach (order[index])
+        if (frame_out[order[index]] <= start)
+          fail($sformatf("C14 rel%0d: frame %h out in cycle %0d, while ready was low", group,
+                         order[index], frame_out[order[index]]));
+    end
+    set_ready_all(READY_HIGH, 100, 1);
+    class_settle("C14");
+  endtask
+
+  // C15: lane 0 holds priority 3 and lane 1 class 7 beside priority 2, both
+  // waiting after the fillers of lane 3. Lane 0 has the turn and moves first.
+  task automatic turn_case();
+    int     fillers [4][2];
+    int     first [4];
+    int     seven [4];
+    int     other [4];
+    int     order [$];
+    longint base;
+
+    fill_buffers(3, fillers);
+    base = class_base();
+    for (int group = 0; group < 4; group++) begin
+      other[group] = offer_class(0, 4 * group + 1, 2, base);
+      first[group] = offer_class(0, 4 * group, 3, base + 50);
+    end
+    for (int group = 0; group < 4; group++)
+      seven[group] = offer_class(1, 4 * group + 1, 7, base + 100);
+    wait_accepted(100);
+    wait_cycles(12);
+    time_in_cycle(cycle + 2, base + 200);
+    wait_cycles(24);
+
+    set_ready_all(READY_PULSE, 0, 12);
+    for (int group = 0; group < 4; group++) begin
+      wait_out(first[group], 200);
+      wait_out(seven[group], 200);
+      wait_out(other[group], 200);
+    end
+    for (int group = 0; group < 4; group++) begin
+      order = '{fillers[group][0], fillers[group][1], first[group], seven[group], other[group]};
+      expect_order($sformatf("C15 rel%0d", group), order);
+    end
+    set_ready_all(READY_HIGH, 100, 1);
+    class_settle("C15");
+  endtask
+
+  // C16: queue 0 of lane 1 holds a head for 2^30 ns and more behind full
+  // buffers, then a fresh class-7 frame joins queue 1. Ready rises in cycle
+  // r with lane 1 visited in r + 3, after both fillers have left.
+  task automatic clamp_case();
+    int     fillers [4][2];
+    int     held [4];
+    int     seven [4];
+    longint rise;
+
+    fill_buffers(2, fillers);
+    for (int group = 0; group < 4; group++)
+      held[group] = offer_class(0, 4 * group + 1, 4, time_ns);
+    wait_accepted(100);
+    advance_time(WINDOW_NS + 64'd1048576, SAFE_STEP_NS);
+    wait_cycles(16);
+
+    @(negedge clk);
+    for (int group = 0; group < 4; group++)
+      seven[group] = offer_class(1, 4 * group + 1, 7, time_ns);
+    wait_accepted(100);
+    wait_cycles(16);
+
+    rise = cycle + 2;
+    while (visit_phase(rise) != 2)
+      rise++;
+    wait_until_cycle(rise - 1);
+    set_ready_all(READY_HIGH, 100, 1);
+    wait_until_cycle(rise + 16);
+    for (int group = 0; group < 4; group++) begin
+      expect_out(fillers[group][0], FRAME_RELEASED, rise + 1, $sformatf("C16 rel%0d filler", group));
+      expect_out(fillers[group][1], FRAME_RELEASED, rise + 2, $sformatf("C16 rel%0d filler", group));
+      expect_out(seven[group], FRAME_RELEASED, rise + 5,
+                 $sformatf("C16 port %0d fresh class-7 frame", 4 * group + 1));
+      expect_out(held[group], FRAME_RELEASED, rise + 9,
+                 $sformatf("C16 port %0d head held over 2^30 ns", 4 * group + 1));
+    end
+    class_settle("C16");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Core reset with class-7 heads held
+  // ---------------------------------------------------------------------------
+
+  // C18: ports 5, 9, 2 and 14 hold class 7 beside an earlier priority 4 head
+  // behind full buffers, under traffic, when the core reset lands in the
+  // given visit phase. From the first cycle after it ends a descriptor
+  // waits, ready is high and a ring read is sent.
+  task automatic reset_case(input int phase);
+    int            fillers [4][2];
+    int            held_ports [4];
+    int            probe;
+    int            released_before;
+    longint        release_cycle;
+    logic [82:0]   removed [$];
+    longint        base;
+
+    held_ports = '{5, 9, 2, 14};
+    fill_buffers(3, fillers);
+    base = class_base();
+    foreach (held_ports[index])
+      void'(offer_class(0, held_ports[index], 4, base));
+    foreach (held_ports[index])
+      void'(offer_class(1, held_ports[index], 7, base + 100));
+    wait_accepted(100);
+    wait_cycles(12);
+    time_in_cycle(cycle + 2, base + 200);
+
+    traffic_shapers = '{CLASS_TRAFFIC};
+    set_traffic(70, 16'hffff, 64, 1518);
+    traffic_enable = 1'b1;
+    wait_cycles(100);
+
+    while (visit_phase(cycle + 2) != phase)
+      @(negedge clk);
+    rst_n = 1'b0;
+    traffic_enable = 1'b0;
+    wait_cycles(8);
+
+    // First cycle after the reset: descriptor, ready and a ring read
+    rst_n = 1'b1;
+    release_cycle = cycle + 2;
+    wait_until_cycle(release_cycle - 1);
+    if (desc_ready)
+      fail("C18: desc_ready high at the end of the core reset");
+    u_source.flush(removed);
+    foreach (removed[index]) begin
+      frame_state[word_pointer(removed[index])] = FRAME_FREE;
+      shaper_queued[word_shaper(removed[index])]--;
+      offered_count--;
+    end
+    probe = offer(CLASS_PROBE, 6, 64);
+    set_ready_all(READY_HIGH, 100, 1);
+    released_before = released_count;
+    ring_expect(COMMAND_READ, CAPABILITY, 64'd0, STATUS_BUSY);
+    wait_core_ready(INIT_CYCLES + 200);
+    if (core_reset_end != release_cycle)
+      fail($sformatf("C18: core reset ended in cycle %0d, expected %0d", core_reset_end,
+                     release_cycle));
+    wait_out(probe, 40);
+    if (frame_accept[probe] != core_ready_cycle || frame_state[probe] != FRAME_DROPPED ||
+        frame_out[probe] != frame_accept[probe] + 7)
+      fail($sformatf("C18 phase %0d: descriptor accepted in cycle %0d and out in cycle %0d in state %0d, desc_ready rose in cycle %0d",
+                     phase, frame_accept[probe], frame_out[probe], frame_state[probe],
+                     core_ready_cycle));
+    if (released_count != released_before)
+      fail($sformatf("C18 phase %0d: %0d frames released after the reset", phase,
+                     released_count - released_before));
+    wait_cycles(READY_MARGIN);
+
+    class_configure();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Run
+  // ---------------------------------------------------------------------------
+
+  localparam int STEP_PAIR   = 0;
+  localparam int STEP_LATE   = 1;
+  localparam int STEP_ODD    = 2;
+  localparam int STEP_BEHIND = 3;
+  localparam int STEP_DIRECT = 4;
+  localparam int STEP_FULL   = 5;
+  localparam int STEP_TURN   = 6;
+  localparam int STEP_CLAMP  = 7;
+  localparam int STEP_QUEUED = 8;
+  localparam int STEP_RESET  = 9;
+
+  typedef struct {
+    string       label;
+    int          kind;
+    int          pattern;
+    int          arg;
+    logic [15:0] ports;
+    int          phase;
+  } class_step_t;
+
+  class_step_t class_steps [$];
+
+  function automatic void add_step(string label, int kind, int pattern, int arg,
+                                   logic [15:0] ports, int phase);
+    class_steps.push_back('{label: label, kind: kind, pattern: pattern, arg: arg, ports: ports,
+                            phase: phase});
+  endfunction
+
+  // Every case task is called from one place, because Verilator expands a
+  // timed task at each call and the bench would take minutes to compile
+  task automatic run_class7();
+    class_step_t step;
+
+    if (case_on(1)) begin
+      add_step("C1 class 7 in queue 1", STEP_PAIR, PAIR_LATER, 1, 16'hffff, -1);
+      add_step("C1 class 7 in queue 0", STEP_PAIR, PAIR_LATER, 0, 16'hffff, -1);
+    end
+    if (case_on(2))
+      for (int arg = 0; arg < 6; arg++)
+        add_step($sformatf("C2 later head in queue %0d", arg % 2), STEP_PAIR, PAIR_PLAIN, arg,
+                 16'hffff, -1);
+    if (case_on(3))
+      add_step("C3", STEP_LATE, 0, -1, 16'hffff, -1);
+    if (case_on(4))
+      for (int lane = 0; lane < 4; lane++)
+        add_step("C4", STEP_ODD, 0, lane, 16'h1111 << lane, -1);
+    if (case_on(5))
+      add_step("C5", STEP_PAIR, PAIR_BOTH, 0, 16'hffff, -1);
+    if (case_on(6))
+      add_step("C6 tie on the rounded time", STEP_PAIR, PAIR_TIE, 0, 16'hffff, -1);
+    if (case_on(7))
+      add_step("C7", STEP_LATE, 0, 7, 16'hffff, -1);
+    if (case_on(8))
+      add_step("C8", STEP_BEHIND, BEHIND_RING, 0, 16'hffff, -1);
+    if (case_on(9))
+      for (int lane = 0; lane < 4; lane++)
+        add_step("C9", STEP_BEHIND, BEHIND_EVEN, 0, 16'h1111 << lane, -1);
+    if (case_on(10))
+      for (int lane = 0; lane < 4; lane++)
+        add_step("C10", STEP_BEHIND, BEHIND_ODD, 0, 16'h1111 << lane, -1);
+    if (case_on(11))
+      add_step("C11", STEP_BEHIND, BEHIND_BUFFER, 0, 16'h8421, -1);
+    if (case_on(12))
+      for (int lead = 8; lead < 12; lead++)
+        add_step($sformatf("C12 visit in a + %0d", lead), STEP_DIRECT, lead, -1, '0, -1);
+    if (case_on(13))
+      for (int phase = 0; phase < 4; phase++) begin
+        add_step($sformatf("C13 step in phase %0d, C1", phase), STEP_PAIR, PAIR_LATER, 1,
+                 16'hffff, phase);
+        add_step($sformatf("C13 step in phase %0d, C5", phase), STEP_PAIR, PAIR_BOTH, 0,
+                 16'hffff, phase);
+      end
+    if (case_on(14)) begin
+      add_step("C14", STEP_FULL, 0, 12, '0, -1);
+      add_step("C14", STEP_FULL, 0, 80, '0, -1);
+    end
+    if (case_on(15))
+      add_step("C15", STEP_TURN, 0, 0, '0, -1);
+    if (case_on(16))
+      add_step("C16", STEP_CLAMP, 0, 0, '0, -1);
+    if (case_on(17))
+      add_step("C17", STEP_QUEUED, 0, 0, '0, -1);
+    if (case_on(19))
+      for (int delay = 0; delay < 8; delay++)
+        add_step($sformatf("C19 ring write ended %0d cycles after its edge", delay), STEP_DIRECT,
+                 9, delay, '0, -1);
+    if (case_on(18))
+      for (int phase = 0; phase < 4; phase++) begin
+        add_step("C18", STEP_RESET, 0, phase, '0, -1);
+        add_step($sformatf("C18 phase %0d, after the reset", phase), STEP_PAIR, PAIR_LATER, 1,
+                 16'h4224, -1);
+      end
+
+    bring_up();
+    class_configure();
+    set_ready_all(READY_HIGH, 100, 1);
+    class_delayed = 0;
+    foreach (class_steps[index]) begin
+      step = class_steps[index];
+      case (step.kind)
+        STEP_PAIR:   pair_round(step.label, step.pattern, step.arg, step.ports, step.phase);
+        STEP_LATE:   late_class7(step.label, step.arg);
+        STEP_ODD:    odd_class7(step.arg);
+        STEP_BEHIND: behind_case(step.label, step.ports, step.pattern);
+        STEP_DIRECT: direct_case(step.label, step.pattern, step.arg);
+        STEP_FULL:   full_buffer(step.arg);
+        STEP_TURN:   turn_case();
+        STEP_CLAMP:  clamp_case();
+        STEP_QUEUED: class7_queued();
+        default:     reset_case(step.arg);
+      endcase
+    end
+
+    if (case_on(19)) begin
+      $display("class7: C19 held the class-7 frame in %0d of 8 repeats", class_delayed);
+      if (class_delayed == 0)
+        fail("C19: no repeat had the ring write take the issue slot a + 1");
+    end
+    drain(20000);
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
 
@@ -2850,6 +3649,9 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", clock_period_ns));
+    class_case = 0;
+    void'($value$plusargs("case=%d", class_case));
+    class7_follows = $test$plusargs("class7") && test_name != "class7";
     seed_streams(seed);
 
     // Bench state
@@ -2886,6 +3688,7 @@
     traffic_length_low = 64;
     traffic_length_high = 1518;
     ring_gap_percent   = 0;
+    priority_span      = 8;
     offer_slot_cycle   = -1;
     desc_ready_dropped = 1'b0;
     ring_thread_enable = 1'b0;
@@ -2935,11 +3738,14 @@
       "fairness":     begin time_ns = 64'h7000_0000;              watchdog_cycles = 20000;  end
       "separation":   begin time_ns = 64'h8000_0000;              watchdog_cycles = 20000;  end
       "scrub":        begin time_ns = 64'h9000_0000;              watchdog_cycles = 50000;  end
+      "class7":       begin time_ns = 64'ha000_0000;              watchdog_cycles = CLASS_CYCLES; end
       default: begin
         time_ns = 0;
         watchdog_cycles = 0;
       end
     endcase
+    if (class7_follows)
+      watchdog_cycles += CLASS_CYCLES;
     time_now = time_ns[31:0];
 
     started = 1'b1;
@@ -2951,7 +3757,7 @@
     join_none
     if (!(test_name inside {"workload", "latency", "shaper", "queues", "refill", "backpressure",
                             "config", "reset_core", "random", "fairness", "separation",
-                            "scrub"})) begin
+                            "scrub", "class7"})) begin
       fail($sformatf("unknown run %s", test_name));
       finish_run();
     end
@@ -3053,5 +3859,25 @@
       finish_run();
     end
   end
+
+  // The class-7 cases run alone, or after another run's own checks. Both
+  // resets then come first, as between the rounds of the random run, so that
+  // the cases start from an idle core and their own shapers.
+  initial begin
+    wait (started);
+    if (test_name == "class7" || class7_follows) begin
+      if (test_name != "class7") begin
+        wait (class7_turn);
+        $display("%s: run done, class-7 cases follow", test_name);
+        @(negedge clk);
+        traffic_enable = 1'b0;
+        set_ready_all(READY_HIGH, 100, 1);
+        rst_n      = 1'b0;
+        ring_rst_n = 1'b0;
+      end
+      run_class7();
+      finish_run();
+    end
+  end
 
 endmodule
