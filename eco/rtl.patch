diff -ru a/rtl/ats_release_group.sv b/rtl/ats_release_group.sv
--- a/rtl/ats_release_group.sv	2026-12-20 13:37:24.841193107 +0000
+++ b/rtl/ats_release_group.sv	2026-12-20 13:37:33.596458590 +0000
@@ -60,6 +60,7 @@
   logic [HALF_BITS-1:0]                                            clamp_half;
   logic [PORTS_PER_GROUP-1:0][QUEUES_PER_PORT-1:0]                 head_visible;
   logic [PORTS_PER_GROUP-1:0][QUEUES_PER_PORT-1:0][HALF_BITS-1:0]  head_time;
+  logic [PORTS_PER_GROUP-1:0][QUEUES_PER_PORT-1:0]                 head_class7;
   logic [1:0]                                                      visit_port;
   logic [QUEUES_PER_PORT-1:0]                                      visit_stale;
   logic                                                            select_valid;
@@ -81,6 +82,7 @@
     .now_half     (time_west[TIME_BITS-1:1]),
     .head_valid   (head_visible),
     .head_time,
+    .head_class7,
     .visit_port,
     .visit_stale,
     .select_valid,
@@ -274,6 +276,7 @@
       assign take_clamp       = clamp & ~(direct | refill_pending | reset);
       assign selected_frame[p * QUEUES_PER_PORT + q] = {FRAME_BITS{selected}} & frame;
       assign head_time[p][q]  = eligibility;
+      assign head_class7[p][q] = &frame[FRAME_BITS-1 -: PRIO_BITS];
 
       ats_clock_gate u_frame_gate (
         .clk,
diff -ru a/rtl/ats_release_selector.sv b/rtl/ats_release_selector.sv
--- a/rtl/ats_release_selector.sv	2026-12-20 13:37:24.841316376 +0000
+++ b/rtl/ats_release_selector.sv	2026-12-20 13:37:33.594124353 +0000
@@ -1,6 +1,6 @@
 // =============================================================================
 // ats_release_selector.sv
-// Earliest eligible queue head of the visited port
+// Class-7 or earliest eligible queue head of the visited port
 // =============================================================================
 
 module ats_release_selector
@@ -11,6 +11,7 @@
   input  logic [TIME_BITS-2:0]                                           now_half,
   input  logic [PORTS_PER_GROUP-1:0][QUEUES_PER_PORT-1:0]                head_valid,
   input  logic [PORTS_PER_GROUP-1:0][QUEUES_PER_PORT-1:0][TIME_BITS-2:0] head_time,
+  input  logic [PORTS_PER_GROUP-1:0][QUEUES_PER_PORT-1:0]                head_class7,
   output logic [1:0]                                                     visit_port,
   output logic [QUEUES_PER_PORT-1:0]                                     visit_stale,
   output logic                                                           select_valid,
@@ -38,6 +39,7 @@
   logic [PORTS_PER_GROUP-1:0]                next_select;
   logic [QUEUES_PER_PORT-1:0]                next_valid;
   logic [QUEUES_PER_PORT-1:0][HALF_BITS-1:0] next_time;
+  logic [QUEUES_PER_PORT-1:0]                next_class7;
   logic [QUEUES_PER_PORT-1:0]                next_eligible;
   logic [QUEUES_PER_PORT-1:0]                next_stale;
   logic [PAIRS-1:0]                          next_order;
@@ -46,11 +48,13 @@
 
   // Heads of the next port, selected by a one-hot copy of the visit counter
   always_comb begin
-    next_valid = '0;
-    next_time  = '0;
+    next_valid  = '0;
+    next_time   = '0;
+    next_class7 = '0;
     for (int p = 0; p < PORTS_PER_GROUP; p++) begin
-      next_valid = next_valid | ({QUEUES_PER_PORT{next_select[p]}} & head_valid[p]);
-      next_time  = next_time | ({QUEUES_PER_PORT * HALF_BITS{next_select[p]}} & head_time[p]);
+      next_valid  = next_valid | ({QUEUES_PER_PORT{next_select[p]}} & head_valid[p]);
+      next_time   = next_time | ({QUEUES_PER_PORT * HALF_BITS{next_select[p]}} & head_time[p]);
+      next_class7 = next_class7 | ({QUEUES_PER_PORT{next_select[p]}} & head_class7[p]);
     end
   end
 
@@ -64,13 +68,18 @@
     assign next_stale[q]    = next_eligible[q] & lead[HALF_BITS-2];
   end
 
-  // Order of each pair, set when the lower queue is at or before the other
+  // Order of each pair, class 7 first, then time
+  // The class select sits after the subtraction, so the time path gains one
+  // mux. The class flag of a head that is not eligible is stale, which is
+  // harmless because the visit cycle ignores the order of such a head.
   for (genvar i = 0; i < QUEUES_PER_PORT; i++) begin : g_first
     for (genvar j = i + 1; j < QUEUES_PER_PORT; j++) begin : g_second
       logic [HALF_BITS-1:0] distance;
+      logic                 class_differs;
 
       assign distance                     = next_time[j] - next_time[i];
-      assign next_order[pair_index(i, j)] = ~distance[HALF_BITS-1];
+      assign class_differs                = next_class7[i] ^ next_class7[j];
+      assign next_order[pair_index(i, j)] = class_differs ? next_class7[i] : ~distance[HALF_BITS-1];
     end
   end
 
