diff -ru a/rtl/ats_param.sv b/rtl/ats_param.sv
--- a/rtl/ats_param.sv	2026-12-23 00:40:12.904159540 +0000
+++ b/rtl/ats_param.sv	2026-12-23 00:40:19.647807903 +0000
@@ -69,6 +69,11 @@
   // member select, so it is taken by position.
   localparam int PRIORITY_LSB  = SHAPER_BITS + PORT_BITS;
 
+  // A max_residence of 0 selects a limit of 2^29 ns, the longest that keeps
+  // every stored time inside the comparison window. The field's own span
+  // ends at bit 25, so this bit is ORed into the addend.
+  localparam int ZERO_RESIDENCE_BIT = 29;
+
   typedef logic [TIME_BITS-1:0] time_t;
 
   // Three-to-two carry-save adder with carry_in in the free low carry bit
@@ -97,6 +102,8 @@
   logic [PARAM_BANKS-1:0]                   read_bank;
   logic [PARAM_BANKS-1:0][63:0]             read_q;
   param_word_t                              word;
+  logic                                     residence_zero;
+  time_t                                    residence_span;
 
   logic                                     product_valid;
   logic                                     product_enabled;
@@ -195,6 +202,11 @@
   assign lookup_shaper = word_stage.descriptor.shaper;
   assign lookup_group  = word_stage.scrub ? word_stage.group : word.group;
 
+  // Residence limit term
+  assign residence_zero = ~|word.max_residence;
+  assign residence_span = (time_t'(word.max_residence) << RESIDENCE_LSB) |
+                          (time_t'(residence_zero) << ZERO_RESIDENCE_BIT);
+
   ats_multiplier #(
     .MULTIPLIER_BITS   (LENGTH_BITS),
     .MULTIPLICAND_BITS (RATE_BITS),
@@ -240,8 +252,7 @@
       product_enabled  <= word.enable;
       product_queue    <= word.queue[QUEUE_BITS-1:0];
       product_arrival  <= word_stage.descriptor.arrival;
-      product_limit    <= word_stage.descriptor.arrival +
-                          (time_t'(word.max_residence) << RESIDENCE_LSB);
+      product_limit    <= word_stage.descriptor.arrival + residence_span;
       product_pointer  <= word_stage.descriptor.pointer;
       product_length   <= word_stage.descriptor.length;
       product_priority <= word_stage.descriptor[PRIORITY_LSB +: PRIO_BITS];
