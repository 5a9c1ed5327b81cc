--- a/rtl/hre_range_merge.sv
+++ b/rtl/hre_range_merge.sv
@@ -154,6 +154,8 @@
   logic [2:0] last_code;
   logic cut_counted;
   logic cut_drop;
+  logic length_differs;
+  logic [1:0] class_now;
 
   // M3
   logic m2_valid;
@@ -390,6 +392,11 @@
   assign key_older = m1_key < {source_epoch, source_sequence};
   assign key_newer = m1_key > {source_epoch, source_sequence};
 
+  // M2: a fragment of the recorded message with another message length drops the context
+  assign length_differs = (m1_key == {source_epoch, source_sequence}) && (m1_msg_len != source_length)
+                          && (phase_entry == PHASE_ASSEMBLING);
+  assign class_now = ((m1_class == CLASS_FRAGMENT) && length_differs) ? CLASS_MALFORMED : m1_class;
+
   // M2: apply the verdict rules in order
   always_comb begin
     fresh = 1'b0;
@@ -399,10 +406,10 @@
       code = VRD_SKIPPED;
     end else if (phase_entry == PHASE_BUSY) begin
       code = VRD_BUSY;
-    end else if (m1_class == CLASS_MALFORMED) begin
+    end else if (class_now == CLASS_MALFORMED) begin
       code = VRD_MALFORMED;
       phase_next = PHASE_IDLE;
-    end else if (m1_class == CLASS_SKIPPED) begin
+    end else if (class_now == CLASS_SKIPPED) begin
       code = VRD_SKIPPED;
     end else if ((phase_entry == PHASE_IDLE) || key_newer) begin
       fresh = 1'b1;
