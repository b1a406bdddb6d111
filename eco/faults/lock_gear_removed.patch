Fault of the ECO: the ECO's lock gear taken out, so every loop keeps its wide gear as in release 1.0
--- a/rtl/sce_lane.sv
+++ b/rtl/sce_lane.sv
@@ -242,8 +242,8 @@
   logic        stage5_locked;
   logic [4:0]  stage1_step_shift;
 
-  assign issue_locked  = lock_time != 4'd0 && lock_count_q[issue_slot] >= lock_time;
-  assign stage5_locked = lock_time != 4'd0 && lock_count_q[stage_slot[5]] >= lock_time;
+  assign issue_locked  = 1'b0;
+  assign stage5_locked = 1'b0;
   assign issue_steps   = lock_count_q[issue_slot] - lock_time + 4'd1;
   assign stage5_steps  = lock_count_q[stage_slot[5]] - lock_time + 4'd1;
   assign mu_add        = issue_steps < lock_mu ? issue_steps : lock_mu;
