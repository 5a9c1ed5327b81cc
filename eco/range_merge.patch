--- a/rtl/hre_range_merge.sv
+++ b/rtl/hre_range_merge.sv
@@ -119,6 +119,10 @@
   logic [1:0] m1_phase;
   logic m1_forward;
   logic m1_released;
+  logic [31:0] held_key;
+  logic [11:0] held_length;
+  logic m1_wrong_length_ahead;
+  logic m1_wrong_length_held;
 
   // M2
   logic in_range;
@@ -154,6 +158,8 @@
   logic [2:0] last_code;
   logic cut_counted;
   logic cut_drop;
+  logic wrong_length;
+  logic [1:0] class_now;
 
   // M3
   logic m2_valid;
@@ -329,6 +335,27 @@
     end
   end
 
+  // M1: compare the record's message with the state that M2 will take, both with the state held
+  // now and with the message of the record ahead, which replaces it if that record stores. Only
+  // an open or a restart changes the recorded length, so M2 then only selects.
+  always_comb begin
+    if (chain || !hdr_first) begin
+      held_key = {source_epoch, source_sequence};
+      held_length = source_length;
+    end else if (from_state) begin
+      held_key = {state_epoch, state_sequence};
+      held_length = state_length;
+    end else begin
+      held_key = {key_rdata[15:0], sequence_rdata};
+      held_length = key_rdata[27:16];
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    m1_wrong_length_ahead <= ({hdr_epoch, hdr_sequence} == m1_key) && (hdr_msg_len[11:0] != m1_msg_len);
+    m1_wrong_length_held <= ({hdr_epoch, hdr_sequence} == held_key) && (hdr_msg_len[11:0] != held_length);
+  end
+
   // M2: take a release of this context in the previous cycle, which wins, else the previous record's
   // change from its update register, else the phase looked up on entry, then apply an open. The
   // release comes from the far side of the block, so it is compared and registered on its own.
@@ -390,6 +417,12 @@
   assign key_older = m1_key < {source_epoch, source_sequence};
   assign key_newer = m1_key > {source_epoch, source_sequence};
 
+  // M2: a fragment of the recorded message with another message length drops the context. Take
+  // the compare with the record ahead when that record was forwarded and stored. A merge stores the
+  // message and length that it already held, so the compare with the record ahead serves it too.
+  assign wrong_length = (m1_forward && m2_store) ? m1_wrong_length_ahead : m1_wrong_length_held;
+  assign class_now = ((m1_class == CLASS_FRAGMENT) && wrong_length && (phase_entry == PHASE_ASSEMBLING)) ? CLASS_MALFORMED : m1_class;
+
   // M2: apply the verdict rules in order
   always_comb begin
     fresh = 1'b0;
@@ -399,10 +432,10 @@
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
