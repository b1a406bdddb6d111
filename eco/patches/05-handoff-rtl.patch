diff --git a/rtl/sce_control.sv b/rtl/sce_control.sv
index dcaffc1..e79805a 100644
--- a/rtl/sce_control.sv
+++ b/rtl/sce_control.sv
@@ -121,9 +121,11 @@ module sce_control #(
     return index;
   endfunction
 
-  // Within 2 bins: |difference| <= 2^18, signed modulo 2^32
+  // Within 3 bins: |difference| <= 3 * 2^17, signed modulo 2^32
   function automatic logic near_word(input logic [31:0] difference);
-    return difference[31:18] == '0 || difference[31:18] == '1 || difference == 32'h0004_0000;
+    logic [31:0] magnitude;
+    magnitude = difference[31] ? -difference : difference;
+    return magnitude <= 32'h0006_0000;
   endfunction
 
   // REGISTERS
@@ -488,8 +490,7 @@ module sce_control #(
   logic        due_now;
   logic        due_next;
   logic        handoff_due;
-  logic [3:0]  eligible;
-  logic [1:0]  chosen;
+  logic        eligible;
   logic        free_any;
   logic [SLOT_BITS-1:0] free_slot;
   logic        handoff_go;
@@ -504,27 +505,24 @@ module sce_control #(
   assign due_next    = pending_q & (round_number_q + 12'd1 == due_round_q);
   assign handoff_due = round_start_q & due_now;
 
-  for (genvar i = 0; i < 4; i++) begin : g_eligible
-    assign eligible[i] = candidate_valid_q[i] & ~|(exclude_q[i] & active);
-  end
-
-  assign chosen      = eligible[0] ? 2'd0 : eligible[1] ? 2'd1 : eligible[2] ? 2'd2 : 2'd3;
+  // Only the strongest candidate is handed off, since weaker maxima beside an excluded one are often its leakage.
+  assign eligible    = candidate_valid_q[0] & ~|(exclude_q[0] & active);
   assign free_any    = ~&active;
   assign free_slot   = lowest_slot(~active);
-  assign handoff_go  = handoff_due & ~pending_stale_q & (|eligible) & free_any;
+  assign handoff_go  = handoff_due & ~pending_stale_q & eligible & free_any;
   assign software_go = round_start_q & software_armed_q & software_pending_q
                      & ~due_now & ~due_next & ~install_last_q;
   assign install_go  = handoff_go | software_go;
 
   assign install_target = handoff_go ? free_slot : software_slot_q;
-  assign install_word   = handoff_go ? candidate_q[chosen] : software_word_q;
+  assign install_word   = handoff_go ? candidate_q[0] : software_word_q;
   assign install_entry  = handoff_go ? pending_entry_q : software_entry_q;
   assign pending_word   = harm_q[pending_entry_q];
 
   assign event_set[HANDOFF] = handoff_go;
   assign event_set[RELEASE] = |auto_release;
   assign event_set[OVERRUN] = overrun;
-  assign event_set[FULL]    = handoff_due & ~pending_stale_q & (|eligible) & ~free_any;
+  assign event_set[FULL]    = handoff_due & ~pending_stale_q & eligible & ~free_any;
   assign event_set[DROPPED] = handoff_due & pending_stale_q;
 
   // PENDING RECORD
