--- a/rtl/hre_range_merge.sv
+++ b/rtl/hre_range_merge.sv
@@ -119,6 +119,15 @@
   logic [1:0] m1_phase;
   logic m1_forward;
   logic m1_released;
+  logic forward;
+  logic reopened;
+  logic [31:0] held_key;
+  logic [11:0] held_length;
+  logic wrong_ahead;
+  logic wrong_held;
+  logic m1_wrong_length_ahead;
+  logic m1_wrong_length_forward;
+  logic m1_wrong_length_lookup;
 
   // M2
   logic in_range;
@@ -154,6 +163,9 @@
   logic [2:0] last_code;
   logic cut_counted;
   logic cut_drop;
+  logic phase_high;
+  logic wrong_length;
+  logic [1:0] class_now;
 
   // M3
   logic m2_valid;
@@ -270,7 +282,7 @@
       m1_end <= fragment_end[11:0];
       m1_whole <= (hdr_offset == 24'd0) && (hdr_frag_len == hdr_msg_len);
       m1_phase <= header_phase;
-      m1_forward <= (m1_valid || cut_drop) && (m1_ctx == hdr_ctx);
+      m1_forward <= forward;
       m1_released <= release_valid && (release_ctx == hdr_ctx);
     end
   end
@@ -285,6 +297,8 @@
     end
   end
 
+  assign forward = (m1_valid || cut_drop) && (m1_ctx == hdr_ctx);
+
   // M1: load the state for M2. Take M2's result while the context stays, else the kept state when it
   // is of this context, else the macro data; these cover every write the macro read cannot see.
   // The recorded length is loaded once more for each held range, which compares with it.
@@ -329,6 +343,34 @@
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
+  assign wrong_ahead = ({hdr_epoch, hdr_sequence} == m1_key) && (hdr_msg_len[11:0] != m1_msg_len);
+  assign wrong_held = ({hdr_epoch, hdr_sequence} == held_key) && (hdr_msg_len[11:0] != held_length);
+  assign reopened = hdr_first && hdr_open;
+
+  // M1: register the compares apart for a forwarded and a looked-up record, and leave out the first
+  // record of an opening packet, which finds its context idle
+  always_ff @(posedge core_clk) begin
+    m1_wrong_length_ahead <= !reopened && forward && wrong_ahead;
+    m1_wrong_length_forward <= !reopened && forward && wrong_held;
+    m1_wrong_length_lookup <= !reopened && !forward && wrong_held;
+  end
+
   // M2: take a release of this context in the previous cycle, which wins, else the previous record's
   // change from its update register, else the phase looked up on entry, then apply an open. The
   // release comes from the far side of the block, so it is compared and registered on its own.
@@ -390,6 +432,16 @@
   assign key_older = m1_key < {source_epoch, source_sequence};
   assign key_newer = m1_key > {source_epoch, source_sequence};
 
+  // M2: a fragment of the recorded message with another message length drops the context while it
+  // is assembling on entry. A forwarded record takes the compare with the record ahead when that
+  // record stored; a merge stores the message and length that it held, so that compare serves it
+  // too. The phase is decoded from its registers bit by bit, its high bit with the release, so that
+  // the class bit lies three gates from its registers.
+  assign phase_high = m1_forward ? update_phase[1] : m1_phase[1];
+  assign wrong_length = (update_phase[0] && (m2_store ? m1_wrong_length_ahead : m1_wrong_length_forward))
+                        || (m1_phase[0] && m1_wrong_length_lookup);
+  assign class_now = ((m1_class == CLASS_FRAGMENT) && !m1_released && !phase_high && wrong_length) ? CLASS_MALFORMED : m1_class;
+
   // M2: apply the verdict rules in order
   always_comb begin
     fresh = 1'b0;
@@ -399,10 +451,10 @@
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
