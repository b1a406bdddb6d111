deliberate test bug: the ECO's fix taken out, the proportional step kept at kp_shift whatever the count of updates (stand-in for the loop patch)
--- a/rtl/sce_lane.sv
+++ b/rtl/sce_lane.sv
@@ -558,7 +558,7 @@
   assign locked_shift       = 6'(kp_shift) + 6'(lock_shift);
   assign proportional_shift = lock_count_q[back_slot] != 4'hF ? kp_shift
                             : locked_shift[5] ? 5'd31 : locked_shift[4:0];
-  assign proportional_step = shift_round(32'(stage6_normalized), proportional_shift);
+  assign proportional_step = shift_round(32'(stage6_normalized), kp_shift);
   assign integrator_sum    = 25'(signed'(stage6_integrator)) + 25'(signed'(integral_step[23:0]))
                            + 25'(integral_step[32]);
   assign integrator_new    = saturate24(integrator_sum);
