--- a/model/hawkhurst_model.py
+++ b/model/hawkhurst_model.py
@@ -38,7 +38,7 @@
 SEARCH_RESET = 0x00080020
 THRESHOLD_RESET = 0x00001000
 
-LOOP_MASK = 0x001F1F0F
+LOOP_MASK = 0x0F1F1F0F
 WEAK_MASK = 0x00FF1F1F
 SEARCH_MASK = 0x00FF00FF
 
--- a/rtl/hawkhurst_sce.sv
+++ b/rtl/hawkhurst_sce.sv
@@ -95,6 +95,7 @@
   logic [3:0]          mu_shift;
   logic [4:0]          kp_shift;
   logic [4:0]          ki_shift;
+  logic [3:0]          lock_shift;
   logic [4:0]          wmin;
   logic [4:0]          rel_level;
   logic [7:0]          rel_time;
@@ -120,6 +121,7 @@
       .mu_shift      (mu_shift),
       .kp_shift      (kp_shift),
       .ki_shift      (ki_shift),
+      .lock_shift    (lock_shift),
       .wmin          (wmin),
       .rel_level     (rel_level),
       .rel_time      (rel_time),
@@ -301,6 +303,7 @@
     .mu_shift         (mu_shift),
     .kp_shift         (kp_shift),
     .ki_shift         (ki_shift),
+    .lock_shift       (lock_shift),
     .wmin             (wmin),
     .rel_level        (rel_level),
     .rel_time         (rel_time),
--- a/rtl/sce_control.sv
+++ b/rtl/sce_control.sv
@@ -38,6 +38,7 @@
   output logic [3:0]           mu_shift,
   output logic [4:0]           kp_shift,
   output logic [4:0]           ki_shift,
+  output logic [3:0]           lock_shift,
   output logic [4:0]           wmin,
   output logic [4:0]           rel_level,
   output logic [7:0]           rel_time,
@@ -219,7 +220,7 @@
   always_comb begin
     general_read[ID_WORD]           = BLOCK_ID;
     general_read[CTRL_WORD]         = {31'd0, search_en_q};
-    general_read[LOOP_WORD]         = {11'd0, ki_shift, 3'd0, kp_shift, 4'd0, mu_shift};
+    general_read[LOOP_WORD]         = {4'd0, lock_shift, 3'd0, ki_shift, 3'd0, kp_shift, 4'd0, mu_shift};
     general_read[WEAK_WORD]         = {8'd0, rel_time, 3'd0, rel_level, 3'd0, wmin};
     general_read[SEARCH_WORD]       = {8'd0, settle_q, 8'd0, window};
     general_read[THRESHOLD_WORD]    = threshold;
@@ -326,6 +327,7 @@
       mu_shift       <= 4'd6;
       kp_shift       <= 5'd4;
       ki_shift       <= 5'd20;
+      lock_shift     <= 4'd0;
       wmin           <= 5'd4;
       rel_level      <= 5'd3;
       rel_time       <= 8'd0;
@@ -346,6 +348,7 @@
         mu_shift <= write_value[3:0];
         kp_shift <= write_value[12:8];
         ki_shift <= write_value[20:16];
+        lock_shift <= write_value[27:24];
       end
       if (general_write[WEAK_WORD]) begin
         wmin      <= write_value[4:0];
--- a/rtl/sce_lane.sv
+++ b/rtl/sce_lane.sv
@@ -19,6 +19,7 @@
   input  logic [3:0]  mu_shift,
   input  logic [4:0]  kp_shift,
   input  logic [4:0]  ki_shift,
+  input  logic [3:0]  lock_shift,
   input  logic [4:0]  wmin,
   input  logic [4:0]  rel_level,
   input  logic [7:0]  rel_time,
@@ -44,6 +45,7 @@
   logic [31:0] error_word_q   [2];       // e(n) {I, Q}, by parity
   logic [15:0] weak_count_q   [8];
   logic [1:0]  skip_q         [8];
+  logic [3:0]  lock_count_q   [8];       // updates since install, saturating
   logic [7:0]  weak_release_q [2];       // weak releases due in the next round of that parity
   logic [7:0]  active_q;
 
@@ -536,6 +538,8 @@
   logic [32:0]        integral_step;
   logic [32:0]        proportional_step;
   /* verilator lint_on UNUSEDSIGNAL */
+  logic [5:0]         locked_shift;
+  logic [4:0]         proportional_shift;
   logic               stage7_install;
   logic [23:0]        stage7_proportional;
   logic               stage7_proportional_up;
@@ -551,7 +555,10 @@
   assign back_update = back_active && skip_q[back_slot] == 2'd0;
 
   assign integral_step     = shift_round(32'(stage6_normalized), ki_shift);
-  assign proportional_step = shift_round(32'(stage6_normalized), kp_shift);
+  assign locked_shift       = 6'(kp_shift) + 6'(lock_shift);
+  assign proportional_shift = lock_count_q[back_slot] != 4'hF ? kp_shift
+                            : locked_shift[5] ? 5'd31 : locked_shift[4:0];
+  assign proportional_step = shift_round(32'(stage6_normalized), proportional_shift);
   assign integrator_sum    = 25'(signed'(stage6_integrator)) + 25'(signed'(integral_step[23:0]))
                            + 25'(integral_step[32]);
   assign integrator_new    = saturate24(integrator_sum);
@@ -576,6 +583,16 @@
       end
     end
   end
+
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < 8; k++) begin
+      if (install_apply && install_slot_q == 3'(k)) begin
+        lock_count_q[k] <= 4'd0;
+      end else if (back_update && back_slot == 3'(k) && lock_count_q[k] != 4'hF) begin
+        lock_count_q[k] <= lock_count_q[k] + 4'd1;
+      end
+    end
+  end
 
   // These bits go without reset, because a reset leaves every slot inactive
   // and a slot's own install clears its bits before the slot is active again.
--- a/tb/hawkhurst_sce_tb.sv
+++ b/tb/hawkhurst_sce_tb.sv
@@ -452,7 +452,7 @@
     end
     case (word)
       ADDR_CTRL:         return 32'h0000_0001;
-      ADDR_LOOP:         return 32'h001F_1F0F;
+      ADDR_LOOP:         return 32'h0F1F_1F0F;
       ADDR_WEAK:         return 32'h00FF_1F1F;
       ADDR_SEARCH:       return 32'h00FF_00FF;
       ADDR_THRESHOLD:    return 32'hFFFF_FFFF;
--- a/tests/cases/overrun/ops.hex
+++ b/tests/cases/overrun/ops.hex
@@ -80,7 +80,7 @@
 0000000010040000fffffffe
 000000002004000000000000
 0000000010080000ffffffff
-0000000020080000001f1f0f
+00000000200800000f1f1f0f
 00000000100c0000ffffffff
 00000000200c000000ff1f1f
 0000000010100000ffffffff
