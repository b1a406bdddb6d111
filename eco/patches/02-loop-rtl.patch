diff --git a/rtl/hawkhurst_sce.sv b/rtl/hawkhurst_sce.sv
index 5869149..e276beb 100644
--- a/rtl/hawkhurst_sce.sv
+++ b/rtl/hawkhurst_sce.sv
@@ -98,6 +98,9 @@ module hawkhurst_sce #(
   logic [4:0]          wmin;
   logic [4:0]          rel_level;
   logic [7:0]          rel_time;
+  logic [3:0]          lock_time;
+  logic [3:0]          lock_mu;
+  logic [3:0]          lock_kp;
   logic                err_valid;
   logic                err_parity;
   logic [31:0]         err_data;
@@ -123,6 +126,9 @@ module hawkhurst_sce #(
       .wmin          (wmin),
       .rel_level     (rel_level),
       .rel_time      (rel_time),
+      .lock_time     (lock_time),
+      .lock_mu       (lock_mu),
+      .lock_kp       (lock_kp),
       .err_valid     (err_valid),
       .err_parity    (err_parity),
       .err_data      (err_data),
@@ -304,6 +310,9 @@ module hawkhurst_sce #(
     .wmin             (wmin),
     .rel_level        (rel_level),
     .rel_time         (rel_time),
+    .lock_time        (lock_time),
+    .lock_mu          (lock_mu),
+    .lock_kp          (lock_kp),
     .acq_run          (acq_run),
     .acq_word         (acq_word),
     .record_start     (record_start),
diff --git a/rtl/sce_control.sv b/rtl/sce_control.sv
index 1c08ca1..dcaffc1 100644
--- a/rtl/sce_control.sv
+++ b/rtl/sce_control.sv
@@ -41,6 +41,9 @@ module sce_control #(
   output logic [4:0]           wmin,
   output logic [4:0]           rel_level,
   output logic [7:0]           rel_time,
+  output logic [3:0]           lock_time,
+  output logic [3:0]           lock_mu,
+  output logic [3:0]           lock_kp,
 
   // SEARCH
   output logic                 acq_run,
@@ -77,6 +80,7 @@ module sce_control #(
   localparam int PLAN_WORD         = 12;
   localparam int INSTALL_FREQ_WORD = 13;
   localparam int INSTALL_WORD      = 14;
+  localparam int LOCK_WORD         = 15;
 
   // EVENT bits
   localparam int HANDOFF = 0;
@@ -194,7 +198,7 @@ module sce_control #(
   assign general_index  = reg_address[5:2];
   assign harm_index     = reg_address[5:2];
   assign slot_index     = reg_address[6:2];
-  assign general_hit    = reg_address[11:6] == 6'd0 && general_index != 4'd15;
+  assign general_hit    = reg_address[11:6] == 6'd0;
   assign harm_hit       = reg_address[11:6] == 6'd1;
   assign slot_freq_hit  = reg_address[11:7] == 5'd1 && slot_index < 5'd24;
   assign slot_entry_hit = reg_address[11:7] == 5'd2 && slot_index < 5'd24;
@@ -232,7 +236,7 @@ module sce_control #(
     general_read[PLAN_WORD]         = {24'd0, plan_q};
     general_read[INSTALL_FREQ_WORD] = install_word_q;
     general_read[INSTALL_WORD]      = '0;
-    general_read[15]                = '0;
+    general_read[LOCK_WORD]         = {12'd0, lock_kp, 4'd0, lock_mu, 4'd0, lock_time};
   end
 
   for (genvar g = 0; g < 32; g++) begin : g_slot_view
@@ -323,14 +327,17 @@ module sce_control #(
   always_ff @(posedge clk) begin
     if (rst) begin
       search_en_q    <= 1'b0;
-      mu_shift       <= 4'd6;
-      kp_shift       <= 5'd4;
-      ki_shift       <= 5'd20;
+      mu_shift       <= 4'd10;
+      kp_shift       <= 5'd6;
+      ki_shift       <= 5'd31;
+      lock_time      <= 4'd8;
+      lock_mu        <= 4'd2;
+      lock_kp        <= 4'd2;
       wmin           <= 5'd4;
-      rel_level      <= 5'd3;
+      rel_level      <= 5'd7;
       rel_time       <= 8'd0;
       window         <= 8'd32;
-      settle_q       <= 8'd8;
+      settle_q       <= 8'd160;
       threshold      <= 32'h0000_1000;
       event_q        <= '0;
       irq_enable_q   <= '0;
@@ -347,6 +354,11 @@ module sce_control #(
         kp_shift <= write_value[12:8];
         ki_shift <= write_value[20:16];
       end
+      if (general_write[LOCK_WORD]) begin
+        lock_time <= write_value[3:0];
+        lock_mu   <= write_value[11:8];
+        lock_kp   <= write_value[19:16];
+      end
       if (general_write[WEAK_WORD]) begin
         wmin      <= write_value[4:0];
         rel_level <= write_value[12:8];
diff --git a/rtl/sce_lane.sv b/rtl/sce_lane.sv
index d383c3a..f591413 100644
--- a/rtl/sce_lane.sv
+++ b/rtl/sce_lane.sv
@@ -22,6 +22,9 @@ module sce_lane (
   input  logic [4:0]  wmin,
   input  logic [4:0]  rel_level,
   input  logic [7:0]  rel_time,
+  input  logic [3:0]  lock_time,
+  input  logic [3:0]  lock_mu,
+  input  logic [3:0]  lock_kp,
 
   // ERROR RETURN
   input  logic        err_valid,
@@ -52,6 +55,7 @@ module sce_lane (
   logic [2:0]  stage_slot   [1:LAST_STAGE];
   logic        stage_parity [1:LAST_STAGE];
   logic        stage_active [1:LAST_STAGE];
+  logic        stage_tick   [1:LAST_STAGE];
 
   // STATE MEMORY PORTS
   logic [63:0] memory_read_data;
@@ -105,6 +109,23 @@ module sce_lane (
     end
   end
 
+  // ROUND COUNT
+  // The count holds the number of rounds started, so it is the round's own
+  // number at its round start and one more for the rest of the round.
+  logic [9:0]  round_count_q;
+  logic        issue_tick;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      round_count_q <= 10'd0;
+    end else if (round_start) begin
+      round_count_q <= round_count_q + 10'd1;
+    end
+  end
+
+  // Round n is a tick round when n mod 1024 is 1023
+  assign issue_tick = round_start ? round_count_q == 10'h3FF : round_count_q == 10'd0;
+
   // ROUND ACTIVITY
   logic        install_pending_q;
   logic        install_activate_q;       // cleared by a release in the next round
@@ -193,10 +214,59 @@ module sce_lane (
     stage_slot[1]   <= issue_slot;
     stage_parity[1] <= issue_parity;
     stage_active[1] <= issue_active;
+    stage_tick[1]   <= issue_tick;
     for (int k = 2; k <= LAST_STAGE; k++) begin
       stage_slot[k]   <= stage_slot[k-1];
       stage_parity[k] <= stage_parity[k-1];
       stage_active[k] <= stage_active[k-1];
+      stage_tick[k]   <= stage_tick[k-1];
+    end
+  end
+
+  // LOCK GEAR
+  // A slot is locked in a round when its count of tick rounds since install,
+  // as it stood at the round's start, has reached lock_time. The count is
+  // written back at stage 6, so every earlier stage of the round reads the
+  // value of the round's start.
+  // Each loop narrows by one step a tick after the lock, up to its setting.
+  logic [3:0]  lock_count_q [8];
+  logic [3:0]  issue_steps;
+  logic [3:0]  stage5_steps;
+  logic [3:0]  mu_add;
+  logic [3:0]  kp_add;
+  logic [4:0]  mu_sum;
+  logic [3:0]  locked_mu;
+  logic [5:0]  kp_sum;
+  logic [4:0]  locked_kp;
+  logic        issue_locked;
+  logic        stage5_locked;
+  logic [4:0]  stage1_step_shift;
+
+  assign issue_locked  = lock_time != 4'd0 && lock_count_q[issue_slot] >= lock_time;
+  assign stage5_locked = lock_time != 4'd0 && lock_count_q[stage_slot[5]] >= lock_time;
+  assign issue_steps   = lock_count_q[issue_slot] - lock_time + 4'd1;
+  assign stage5_steps  = lock_count_q[stage_slot[5]] - lock_time + 4'd1;
+  assign mu_add        = issue_steps < lock_mu ? issue_steps : lock_mu;
+  assign kp_add        = stage5_steps < lock_kp ? stage5_steps : lock_kp;
+  assign mu_sum        = 5'(mu_shift) + 5'(mu_add);
+  assign locked_mu     = mu_sum[4] ? 4'd15 : mu_sum[3:0];
+  assign kp_sum        = 6'(kp_shift) + 6'(kp_add);
+  assign locked_kp     = kp_sum[5] ? 5'd31 : kp_sum[4:0];
+
+  always_ff @(posedge clk) begin
+    stage1_step_shift <= 5'd11 + 5'(issue_locked ? locked_mu : mu_shift);
+  end
+
+  // DITHER
+  // One LFSR step for every slot issue, so that slot s of round n takes the
+  // state after step 8n + s + 1 in cycle c + 1.
+  logic [31:0] dither_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      dither_q <= 32'hACE1_2468;
+    end else if (issue_valid) begin
+      dither_q <= {1'b0, dither_q[31:1]} ^ (dither_q[0] ? 32'h8020_0003 : 32'd0);
     end
   end
 
@@ -272,12 +342,17 @@ module sce_lane (
   logic [31:0]        stage2_phasor;
   logic signed [31:0] gradient_i;
   logic signed [31:0] gradient_q;
-  // The quotients fit their registers, so their upper bits only copy the sign.
+  logic [25:0]        step_mask;
+  logic [25:0]        filled_i;
+  logic [25:0]        filled_q;
+  // The quotients fit their registers, so their upper bits only copy the sign,
+  // and only the carry of each dither sum is used.
   /* verilator lint_off UNUSEDSIGNAL */
-  logic [32:0]        step_i;
-  logic [32:0]        step_q;
+  logic [31:0]        step_i;
+  logic [31:0]        step_q;
+  logic [26:0]        dither_sum_i;
+  logic [26:0]        dither_sum_q;
   /* verilator lint_on UNUSEDSIGNAL */
-  logic [4:0]         step_shift;
   logic signed [20:0] stage2_step_i;
   logic signed [20:0] stage2_step_q;
   logic               stage2_step_i_up;
@@ -298,19 +373,26 @@ module sce_lane (
 
   assign gradient_i = (32'(stage1_gradient_i_high) <<< 8) + 32'(stage1_gradient_i_low);
   assign gradient_q = (32'(stage1_gradient_q_high) <<< 8) + 32'(stage1_gradient_q_low);
-  assign step_shift = 5'd11 + 5'(mu_shift);
-  assign step_i     = shift_round(gradient_i, step_shift);
-  assign step_q     = shift_round(gradient_q, step_shift);
 
-  // The rounding increment is kept apart and enters the weight add as a carry
+  // floor((g + (r mod 2^sh)) / 2^sh) is floor(g / 2^sh) plus the carry out of
+  // the low sh bits. Filling the bits above sh with ones carries it to bit 26.
+  assign step_mask    = ~(26'h3FF_FFFF << stage1_step_shift);
+  assign step_i       = gradient_i >>> stage1_step_shift;
+  assign step_q       = gradient_q >>> stage1_step_shift;
+  assign filled_i     = gradient_i[25:0] | ~step_mask;
+  assign filled_q     = gradient_q[25:0] | ~step_mask;
+  assign dither_sum_i = {1'b0, filled_i} + {1'b0, dither_q[25:0] & step_mask};
+  assign dither_sum_q = {1'b0, filled_q} + {1'b0, dither_q[31:6] & step_mask};
+
+  // The carry is kept apart and enters the weight add
   always_ff @(posedge clk) begin
     stage2_step_i    <= step_i[20:0];
     stage2_step_q    <= step_q[20:0];
-    stage2_step_i_up <= step_i[32];
-    stage2_step_q_up <= step_q[32];
+    stage2_step_i_up <= dither_sum_i[26];
+    stage2_step_q_up <= dither_sum_q[26];
   end
 
-  // CYCLE C + 2: WEIGHT ADD, OLD WEIGHT LEVEL, ESTIMATE FIRST HALF
+  // CYCLE C + 2: WEIGHT ADD, OLD WEIGHT MAGNITUDE, ESTIMATE FIRST HALF
   logic [63:0]        stage2_memory;
   logic signed [19:0] weight_i;
   logic signed [19:0] weight_q;
@@ -319,7 +401,8 @@ module sce_lane (
   logic [19:0]        magnitude_i;
   logic [19:0]        magnitude_q;
   logic [19:0]        magnitude;
-  logic [4:0]         level;
+  logic [19:0]        larger_old;
+  logic [19:0]        smaller_old;
   logic signed [7:0]  cos_high;
   logic signed [8:0]  cos_low;
   logic signed [7:0]  sin_high;
@@ -329,8 +412,8 @@ module sce_lane (
   logic signed [19:0] stage3_weight_q;
   logic signed [19:0] stage3_old_i;
   logic signed [19:0] stage3_old_q;
+  logic [19:0]        stage3_magnitude;
   logic [23:0]        stage3_integrator;
-  logic [4:0]         stage3_level;
   logic               stage3_normalize;
   logic               stage3_weak;
   logic signed [28:0] stage3_estimate_i_high;
@@ -347,19 +430,14 @@ module sce_lane (
   assign weight_sum_i = 22'(weight_i) + 22'(stage2_step_i) + 22'(stage2_step_i_up);
   assign weight_sum_q = 22'(weight_q) + 22'(stage2_step_q) + 22'(stage2_step_q_up);
 
-  // floor(log2(max(|wI|, |wQ|))) is the leading one of |wI| | |wQ|
+  // max(|wI|, |wQ|) and |wI| | |wQ| have the same leading one
   assign magnitude_i = weight_i[19] ? 20'(-weight_i) : weight_i;
   assign magnitude_q = weight_q[19] ? 20'(-weight_q) : weight_q;
   assign magnitude   = magnitude_i | magnitude_q;
 
-  always_comb begin
-    level = 5'd0;
-    for (int b = 1; b < 20; b++) begin
-      if (magnitude[b]) begin
-        level = 5'(b);
-      end
-    end
-  end
+  // Magnitude estimate a + b / 2 - a / 16, with a and b the larger and the smaller part
+  assign larger_old  = magnitude_i > magnitude_q ? magnitude_i : magnitude_q;
+  assign smaller_old = magnitude_i > magnitude_q ? magnitude_q : magnitude_i;
 
   assign cos_high = stage2_phasor[31:24];
   assign cos_low  = {1'b0, stage2_phasor[23:16]};
@@ -371,8 +449,8 @@ module sce_lane (
     stage3_weight_q        <= saturate20(weight_sum_q);
     stage3_old_i           <= weight_i;
     stage3_old_q           <= weight_q;
+    stage3_magnitude       <= larger_old + (smaller_old >> 1) - (larger_old >> 4);
     stage3_integrator      <= stage2_memory[23:0];
-    stage3_level           <= level;
     stage3_normalize       <= (magnitude >> wmin) != 20'd0;
     stage3_weak            <= (magnitude >> rel_level) == 20'd0;
     stage3_estimate_i_high <= weight_i * cos_high - weight_q * sin_high;
@@ -381,7 +459,7 @@ module sce_lane (
     stage3_estimate_q_low  <= weight_i * sin_low + weight_q * cos_low;
   end
 
-  // CYCLE C + 3: ESTIMATE SECOND HALF, DISCRIMINATOR FIRST HALF
+  // CYCLE C + 3: ESTIMATE SECOND HALF, DISCRIMINATOR FIRST HALF, LOOP GAIN
   logic signed [35:0] estimate_wide_i;
   logic signed [35:0] estimate_wide_q;
   logic signed [5:0]  old_i_high;
@@ -390,6 +468,9 @@ module sce_lane (
   logic signed [5:0]  old_q_high;
   logic signed [7:0]  old_q_middle;
   logic signed [7:0]  old_q_low;
+  logic [4:0]         level;
+  logic [4:0]         stage4_level;
+  logic [5:0]         stage4_gain;
 
   logic signed [17:0] stage4_estimate_i;
   logic signed [17:0] stage4_estimate_q;
@@ -399,7 +480,6 @@ module sce_lane (
   logic signed [19:0] stage4_weight_i;
   logic signed [19:0] stage4_weight_q;
   logic [23:0]        stage4_integrator;
-  logic [4:0]         stage4_level;
   logic               stage4_normalize;
   logic               stage4_weak;
 
@@ -419,23 +499,34 @@ module sce_lane (
   assign old_q_middle = {1'b0, stage3_old_q[13:7]};
   assign old_q_low    = {1'b0, stage3_old_q[6:0]};
 
+  // L = floor(log2(mag)), and the gain R from the three bits below the leading one
+  always_comb begin
+    level = 5'd0;
+    for (int b = 1; b < 20; b++) begin
+      if (stage3_magnitude[b]) begin
+        level = 5'(b);
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
+    stage4_level           <= level;
+    stage4_gain            <= loop_gain(3'({stage3_magnitude, 3'd0} >> level));
     stage4_rotation_high   <= stage3_weight_q * old_i_high - stage3_weight_i * old_q_high;
     stage4_rotation_middle <= stage3_weight_q * old_i_middle - stage3_weight_i * old_q_middle;
     stage4_rotation_low    <= stage3_weight_q * old_i_low - stage3_weight_i * old_q_low;
     stage4_weight_i        <= stage3_weight_i;
     stage4_weight_q        <= stage3_weight_q;
     stage4_integrator      <= stage3_integrator;
-    stage4_level           <= stage3_level;
     stage4_normalize       <= stage3_normalize;
     stage4_weak            <= stage3_weak;
   end
 
-  // CYCLE C + 4: LANE SUM, DISCRIMINATOR SECOND HALF
+  // CYCLE C + 4: LANE SUM, DISCRIMINATOR SECOND HALF TIMES GAIN
   logic signed [20:0] stage5_sum_i;
   logic signed [20:0] stage5_sum_q;
   logic               stage5_sum_valid;
-  logic signed [40:0] stage5_rotation;
+  logic signed [46:0] stage5_rotation;
   logic signed [19:0] stage5_weight_i;
   logic signed [19:0] stage5_weight_q;
   logic [23:0]        stage5_integrator;
@@ -467,9 +558,25 @@ module sce_lane (
   assign sum_i     = stage5_sum_i;
   assign sum_q     = stage5_sum_q;
 
+  // The gain multiplies each part, and the three products are reduced to a
+  // sum and a carry word here. Their carry chain is left to the next cycle,
+  // which has the slack for it.
+  logic signed [6:0]  gain;
+  logic [46:0]        gained_high;
+  logic [46:0]        gained_middle;
+  logic [46:0]        gained_low;
+  logic [46:0]        stage5_rotation_sum;
+  logic [46:0]        stage5_rotation_carry;
+
+  assign gain          = signed'({1'b0, stage4_gain});
+  assign gained_high   = 47'(stage4_rotation_high * gain) << 14;
+  assign gained_middle = 47'(stage4_rotation_middle * gain) << 7;
+  assign gained_low    = 47'(stage4_rotation_low * gain);
+
   always_ff @(posedge clk) begin
-    stage5_rotation   <= (41'(stage4_rotation_high) <<< 14) + (41'(stage4_rotation_middle) <<< 7)
-                       + 41'(stage4_rotation_low);
+    stage5_rotation_sum   <= gained_high ^ gained_middle ^ gained_low;
+    stage5_rotation_carry <= ((gained_high & gained_middle) | (gained_high & gained_low)
+                             | (gained_middle & gained_low)) << 1;
     stage5_weight_i   <= stage4_weight_i;
     stage5_weight_q   <= stage4_weight_q;
     stage5_integrator <= stage4_integrator;
@@ -479,11 +586,11 @@ module sce_lane (
   end
 
   // CYCLE C + 5: NORMALIZATION
-  logic [64:0]        scaled;
+  logic [65:0]        scaled;
   logic [5:0]         scale_shift;
-  logic [64:0]        scale_below;
-  logic [64:0]        scale_half;
-  logic [64:0]        scale_quotient;
+  logic [65:0]        scale_below;
+  logic [65:0]        scale_half;
+  logic [65:0]        scale_quotient;
   logic               scale_up;
   logic               scale_high;
   logic               scale_low;
@@ -494,18 +601,20 @@ module sce_lane (
   logic signed [19:0] stage6_weight_q;
   logic [23:0]        stage6_integrator;
   logic               stage6_weak;
+  logic [4:0]         stage6_kp_shift;
 
-  // dn = sat24(rne(d * 2^24, 2L))
-  assign scaled         = {stage5_rotation, 24'd0};
+  // dn = sat24(rne(d * R * 2^19, 2L))
+  assign stage5_rotation = stage5_rotation_sum + stage5_rotation_carry;
+  assign scaled         = {stage5_rotation, 19'd0};
   assign scale_shift    = {stage5_level, 1'b0};
-  assign scale_below    = ~({65{1'b1}} << scale_shift);
+  assign scale_below    = ~({66{1'b1}} << scale_shift);
   assign scale_half     = scale_below ^ (scale_below >> 1);
   assign scale_quotient = signed'(scaled) >>> scale_shift;
-  assign scale_up       = (scaled & scale_half) != 65'd0
-                       && ((scaled & (scale_below >> 1)) != 65'd0 || scale_quotient[0]);
-  assign scale_high     = !scale_quotient[64]
-                       && (scale_quotient[63:23] != 41'd0 || (scale_quotient[22:0] == '1 && scale_up));
-  assign scale_low      = scale_quotient[64] && scale_quotient[63:23] != '1;
+  assign scale_up       = (scaled & scale_half) != 66'd0
+                       && ((scaled & (scale_below >> 1)) != 66'd0 || scale_quotient[0]);
+  assign scale_high     = !scale_quotient[65]
+                       && (scale_quotient[64:23] != 42'd0 || (scale_quotient[22:0] == '1 && scale_up));
+  assign scale_low      = scale_quotient[65] && scale_quotient[64:23] != '1;
 
   always_comb begin
     if (!stage5_normalize) begin
@@ -525,6 +634,7 @@ module sce_lane (
     stage6_weight_q   <= stage5_weight_q;
     stage6_integrator <= stage5_integrator;
     stage6_weak       <= stage5_weak;
+    stage6_kp_shift   <= stage5_locked ? locked_kp : kp_shift;
   end
 
   // CYCLE C + 6: INTEGRATOR AND SLOT WRITE-BACK
@@ -551,7 +661,7 @@ module sce_lane (
   assign back_update = back_active && skip_q[back_slot] == 2'd0;
 
   assign integral_step     = shift_round(32'(stage6_normalized), ki_shift);
-  assign proportional_step = shift_round(32'(stage6_normalized), kp_shift);
+  assign proportional_step = shift_round(32'(stage6_normalized), stage6_kp_shift);
   assign integrator_sum    = 25'(signed'(stage6_integrator)) + 25'(signed'(integral_step[23:0]))
                            + 25'(integral_step[32]);
   assign integrator_new    = saturate24(integrator_sum);
@@ -577,6 +687,20 @@ module sce_lane (
     end
   end
 
+  // The lock count goes without reset, like the weak count, because an install
+  // clears it before the slot is active. It counts on in skip rounds and while
+  // the slot is inactive.
+  always_ff @(posedge clk) begin
+    for (int k = 0; k < 8; k++) begin
+      if (install_apply && install_slot_q == 3'(k)) begin
+        lock_count_q[k] <= 4'd0;
+      end else if (stage_valid[LAST_STAGE] && stage_tick[LAST_STAGE] && back_slot == 3'(k)
+                   && lock_count_q[k] != 4'hF) begin
+        lock_count_q[k] <= lock_count_q[k] + 4'd1;
+      end
+    end
+  end
+
   // These bits go without reset, because a reset leaves every slot inactive
   // and a slot's own install clears its bits before the slot is active again.
   always_ff @(posedge clk) begin
@@ -660,6 +784,20 @@ module sce_lane (
     return 18'(signed'(value[35:19])) + 18'(up);
   endfunction
 
+  // R = round(64 / ((8.5 + i) / 8)^2) for the three bits i below the leading one
+  function automatic logic [5:0] loop_gain(input logic [2:0] fraction);
+    case (fraction)
+      3'd0:    return 6'd57;
+      3'd1:    return 6'd45;
+      3'd2:    return 6'd37;
+      3'd3:    return 6'd31;
+      3'd4:    return 6'd26;
+      3'd5:    return 6'd22;
+      3'd6:    return 6'd19;
+      default: return 6'd17;
+    endcase
+  endfunction
+
   function automatic logic signed [19:0] saturate20(input logic signed [21:0] value);
     if (value > 22'sd524287) begin
       return 20'h7FFFF;
