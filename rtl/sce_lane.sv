// Canceller lane of eight spurs, each with an NCO, a delayed-LMS weight and a frequency-locked loop.
module sce_lane (
  input  logic        clk,
  input  logic        rst,

  // ROUND
  input  logic        round_start,
  input  logic        round_parity,

  // SLOT CONTROL
  input  logic [7:0]  release_slots,
  input  logic        install_valid,
  input  logic [2:0]  install_slot,
  input  logic [31:0] install_freq,
  output logic [7:0]  active,
  output logic [7:0]  auto_release,

  // LOOP SETTINGS
  input  logic [3:0]  mu_shift,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  input  logic [4:0]  wmin,
  input  logic [4:0]  rel_level,
  input  logic [7:0]  rel_time,

  // ERROR RETURN
  input  logic        err_valid,
  input  logic        err_parity,
  input  logic [31:0] err_data,

  // LANE SUM
  output logic        sum_valid,
  output logic [20:0] sum_i,
  output logic [20:0] sum_q
);

  // Pipeline stage k holds the slot that issued k cycles earlier (cycle c + k).
  localparam int LAST_STAGE = 6;

  // SLOT STATE
  logic [31:0] phase_q        [8];
  logic [31:0] frequency_q    [8];
  logic [31:0] history_q      [2][8];    // phasor {cos, sin} of the last two rounds, by parity
  logic [31:0] error_word_q   [2];       // e(n) {I, Q}, by parity
  logic [15:0] weak_count_q   [8];
  logic [1:0]  skip_q         [8];
  logic [7:0]  weak_release_q [2];       // weak releases due in the next round of that parity
  logic [7:0]  active_q;

  // PIPELINE TOKENS
  logic        stage_valid  [1:LAST_STAGE];
  logic [2:0]  stage_slot   [1:LAST_STAGE];
  logic        stage_parity [1:LAST_STAGE];
  logic        stage_active [1:LAST_STAGE];

  // STATE MEMORY PORTS
  logic [63:0] memory_read_data;
  logic        memory_write_enable_q;
  logic [2:0]  memory_write_slot_q;
  logic [63:0] memory_write_data_q;

  // ISSUE
  logic        issue_busy_q;
  logic [2:0]  issue_count_q;
  logic        round_parity_q;
  logic        issue_valid;
  logic [2:0]  issue_slot;
  logic        issue_parity;
  logic [2:0]  ahead_slot;
  logic        ahead_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_busy_q  <= 1'b0;
      issue_count_q <= 3'd0;
    end else if (issue_valid) begin
      issue_busy_q  <= issue_count_q != 3'd7;
      issue_count_q <= issue_count_q + 3'd1;
    end
  end

  // The parity resets to 1 because the first round after reset is round 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      round_parity_q <= 1'b1;
    end else if (round_start) begin
      round_parity_q <= round_parity;
    end
  end

  // The count wraps to 0 after slot 7, so it names slot 0 at round start.
  assign issue_valid  = round_start || issue_busy_q;
  assign issue_slot   = issue_count_q;
  assign issue_parity = round_start ? !round_parity_q : round_parity_q;

  // The slot that issues in the next cycle, so that its LMS operands can be
  // selected a cycle early: slot 0 of the next round while idle.
  always_comb begin
    if (issue_busy_q) begin
      ahead_slot   = issue_count_q + 3'd1;
      ahead_parity = issue_count_q == 3'd7 ? !round_parity_q : round_parity_q;
    end else begin
      ahead_slot   = round_start ? 3'd1 : 3'd0;
      ahead_parity = !round_parity_q;
    end
  end

  // ROUND ACTIVITY
  logic        install_pending_q;
  logic        install_activate_q;       // cleared by a release in the next round
  logic        install_parity_q;
  logic [2:0]  install_slot_q;
  logic [31:0] install_freq_q;
  logic        install_apply;
  logic [7:0]  install_mask;
  logic [7:0]  install_ready;
  logic [7:0]  install_set;
  logic [7:0]  weak_apply;
  logic [7:0]  round_clear;
  logic [7:0]  round_active;
  logic        issue_active;

  // At a round start a pending install is one from the previous round, and it
  // counts as active from then on even where its write-back lands later.
  assign install_mask  = install_pending_q ? 8'd1 << install_slot_q : 8'd0;
  assign install_ready = install_activate_q ? install_mask : 8'd0;
  assign weak_apply   = weak_release_q[round_parity] & ~install_mask;
  assign round_clear  = round_start ? (release_slots | weak_apply) : 8'd0;
  assign round_active = round_start ? (active_q | install_ready) & ~round_clear : active_q;
  assign issue_active = round_active[issue_slot];
  assign install_set  = install_apply && !round_clear[install_slot_q] ? install_ready : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 8'd0;
    end else begin
      active_q <= round_active | install_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      auto_release <= 8'd0;
    end else begin
      auto_release <= round_start ? weak_apply & active_q & ~release_slots : 8'd0;
    end
  end

  assign active = active_q;

  // PENDING INSTALL
  assign install_apply = install_pending_q
                      && stage_valid[LAST_STAGE]
                      && stage_slot[LAST_STAGE] == install_slot_q
                      && stage_parity[LAST_STAGE] == install_parity_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      install_pending_q <= 1'b0;
    end else if (install_valid) begin
      install_pending_q <= 1'b1;
    end else if (install_apply) begin
      install_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (install_valid) begin
      install_activate_q <= 1'b1;
      install_parity_q   <= round_parity_q;
      install_slot_q     <= install_slot;
      install_freq_q     <= install_freq;
    end else if (round_clear[install_slot_q]) begin
      install_activate_q <= 1'b0;
    end
  end

  // PIPELINE TOKENS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= LAST_STAGE; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue_valid;
      for (int k = 2; k <= LAST_STAGE; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_slot[1]   <= issue_slot;
    stage_parity[1] <= issue_parity;
    stage_active[1] <= issue_active;
    for (int k = 2; k <= LAST_STAGE; k++) begin
      stage_slot[k]   <= stage_slot[k-1];
      stage_parity[k] <= stage_parity[k-1];
      stage_active[k] <= stage_active[k-1];
    end
  end

  // CYCLE C: PHASE, TABLE INDEX, LMS PRODUCT FIRST HALF
  logic [31:0]        issue_phase;
  logic [31:0]        issue_frequency;
  logic               phase_round_up;
  logic [9:0]         stage1_index;
  logic [31:0]        stage0_error;
  logic [31:0]        stage0_phasor;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;
  logic signed [7:0]  past_cos_high;
  logic signed [8:0]  past_cos_low;
  logic signed [7:0]  past_sin_high;
  logic signed [8:0]  past_sin_low;
  logic signed [24:0] stage1_gradient_i_high;
  logic signed [24:0] stage1_gradient_i_low;
  logic signed [24:0] stage1_gradient_q_high;
  logic signed [24:0] stage1_gradient_q_low;

  assign issue_phase     = phase_q[issue_slot];
  assign issue_frequency = frequency_q[issue_slot];

  // An inactive slot's phase runs on unused, as nothing reads it before an install loads it.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (install_apply && install_slot_q == 3'(k)) begin
        phase_q[k] <= 32'd0;
      end else if (issue_valid && issue_slot == 3'(k)) begin
        phase_q[k] <= issue_phase + issue_frequency;
      end
    end
  end

  // Table index rne(phase, 22) mod 1024, where a tie rounds up only from an odd quotient
  assign phase_round_up = issue_phase[21] && (issue_phase[22] || issue_phase[20:0] != 21'd0);

  always_ff @(posedge clk) begin
    stage1_index <= issue_phase[31:22] + 10'(phase_round_up);
  end

  // e(n-2) and p(n-2) of the slot are the registers of its round's parity
  always_ff @(posedge clk) begin
    stage0_error  <= error_word_q[ahead_parity];
    stage0_phasor <= history_q[ahead_parity][ahead_slot];
  end

  assign error_i       = stage0_error[31:16];
  assign error_q       = stage0_error[15:0];
  assign past_cos_high = stage0_phasor[31:24];
  assign past_cos_low  = {1'b0, stage0_phasor[23:16]};
  assign past_sin_high = stage0_phasor[15:8];
  assign past_sin_low  = {1'b0, stage0_phasor[7:0]};

  // e * conj(p'), with p' split into a signed high and an unsigned low byte
  always_ff @(posedge clk) begin
    stage1_gradient_i_high <= error_i * past_cos_high + error_q * past_sin_high;
    stage1_gradient_i_low  <= error_i * past_cos_low + error_q * past_sin_low;
    stage1_gradient_q_high <= error_q * past_cos_high - error_i * past_sin_high;
    stage1_gradient_q_low  <= error_q * past_cos_low - error_i * past_sin_low;
  end

  always_ff @(posedge clk) begin
    if (err_valid) begin
      error_word_q[err_parity] <= err_data;
    end
  end

  // CYCLE C + 1: SINE TABLE, LMS PRODUCT SECOND HALF AND STEP
  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;
  logic [31:0]        stage2_phasor;
  logic signed [31:0] gradient_i;
  logic signed [31:0] gradient_q;
  // The quotients fit their registers, so their upper bits only copy the sign.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]        step_i;
  logic [32:0]        step_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]         step_shift;
  logic signed [20:0] stage2_step_i;
  logic signed [20:0] stage2_step_q;
  logic               stage2_step_i_up;
  logic               stage2_step_q_up;

  sce_sine_table u_table (
    .index     (stage1_index),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  always_ff @(posedge clk) begin
    stage2_phasor <= {table_cos, table_sin};
    if (stage_valid[1]) begin
      history_q[stage_parity[1]][stage_slot[1]] <= {table_cos, table_sin};
    end
  end

  assign gradient_i = (32'(stage1_gradient_i_high) <<< 8) + 32'(stage1_gradient_i_low);
  assign gradient_q = (32'(stage1_gradient_q_high) <<< 8) + 32'(stage1_gradient_q_low);
  assign step_shift = 5'd11 + 5'(mu_shift);
  assign step_i     = shift_round(gradient_i, step_shift);
  assign step_q     = shift_round(gradient_q, step_shift);

  // The rounding increment is kept apart and enters the weight add as a carry
  always_ff @(posedge clk) begin
    stage2_step_i    <= step_i[20:0];
    stage2_step_q    <= step_q[20:0];
    stage2_step_i_up <= step_i[32];
    stage2_step_q_up <= step_q[32];
  end

  // CYCLE C + 2: WEIGHT ADD, OLD WEIGHT LEVEL, ESTIMATE FIRST HALF
  logic [63:0]        stage2_memory;
  logic signed [19:0] weight_i;
  logic signed [19:0] weight_q;
  logic signed [21:0] weight_sum_i;
  logic signed [21:0] weight_sum_q;
  logic [19:0]        magnitude_i;
  logic [19:0]        magnitude_q;
  logic [19:0]        magnitude;
  logic [4:0]         level;
  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;

  logic signed [19:0] stage3_weight_i;
  logic signed [19:0] stage3_weight_q;
  logic signed [19:0] stage3_old_i;
  logic signed [19:0] stage3_old_q;
  logic [23:0]        stage3_integrator;
  logic [4:0]         stage3_level;
  logic               stage3_normalize;
  logic               stage3_weak;
  logic signed [28:0] stage3_estimate_i_high;
  logic signed [28:0] stage3_estimate_i_low;
  logic signed [28:0] stage3_estimate_q_high;
  logic signed [28:0] stage3_estimate_q_low;

  always_ff @(posedge clk) begin
    stage2_memory <= memory_read_data;
  end

  assign weight_i     = stage2_memory[63:44];
  assign weight_q     = stage2_memory[43:24];
  assign weight_sum_i = 22'(weight_i) + 22'(stage2_step_i) + 22'(stage2_step_i_up);
  assign weight_sum_q = 22'(weight_q) + 22'(stage2_step_q) + 22'(stage2_step_q_up);

  // floor(log2(max(|wI|, |wQ|))) is the leading one of |wI| | |wQ|
  assign magnitude_i = weight_i[19] ? 20'(-weight_i) : weight_i;
  assign magnitude_q = weight_q[19] ? 20'(-weight_q) : weight_q;
  assign magnitude   = magnitude_i | magnitude_q;

  always_comb begin
    level = 5'd0;
    for (int b = 1; b < 20; b++) begin
      if (magnitude[b]) begin
        level = 5'(b);
      end
    end
  end

  assign cos_high = stage2_phasor[31:24];
  assign cos_low  = {1'b0, stage2_phasor[23:16]};
  assign sin_high = stage2_phasor[15:8];
  assign sin_low  = {1'b0, stage2_phasor[7:0]};

  always_ff @(posedge clk) begin
    stage3_weight_i        <= saturate20(weight_sum_i);
    stage3_weight_q        <= saturate20(weight_sum_q);
    stage3_old_i           <= weight_i;
    stage3_old_q           <= weight_q;
    stage3_integrator      <= stage2_memory[23:0];
    stage3_level           <= level;
    stage3_normalize       <= (magnitude >> wmin) != 20'd0;
    stage3_weak            <= (magnitude >> rel_level) == 20'd0;
    stage3_estimate_i_high <= weight_i * cos_high - weight_q * sin_high;
    stage3_estimate_i_low  <= weight_i * cos_low - weight_q * sin_low;
    stage3_estimate_q_high <= weight_i * sin_high + weight_q * cos_high;
    stage3_estimate_q_low  <= weight_i * sin_low + weight_q * cos_low;
  end

  // CYCLE C + 3: ESTIMATE SECOND HALF, DISCRIMINATOR FIRST HALF
  logic signed [35:0] estimate_wide_i;
  logic signed [35:0] estimate_wide_q;
  logic signed [5:0]  old_i_high;
  logic signed [7:0]  old_i_middle;
  logic signed [7:0]  old_i_low;
  logic signed [5:0]  old_q_high;
  logic signed [7:0]  old_q_middle;
  logic signed [7:0]  old_q_low;

  logic signed [17:0] stage4_estimate_i;
  logic signed [17:0] stage4_estimate_q;
  logic signed [25:0] stage4_rotation_high;
  logic signed [27:0] stage4_rotation_middle;
  logic signed [27:0] stage4_rotation_low;
  logic signed [19:0] stage4_weight_i;
  logic signed [19:0] stage4_weight_q;
  logic [23:0]        stage4_integrator;
  logic [4:0]         stage4_level;
  logic               stage4_normalize;
  logic               stage4_weak;

  assign estimate_wide_i = (36'(stage3_estimate_i_high) <<< 8) + 36'(stage3_estimate_i_low);
  assign estimate_wide_q = (36'(stage3_estimate_q_high) <<< 8) + 36'(stage3_estimate_q_low);

  always_ff @(posedge clk) begin
    stage4_estimate_i <= stage_active[3] ? round_estimate(estimate_wide_i) : 18'sd0;
    stage4_estimate_q <= stage_active[3] ? round_estimate(estimate_wide_q) : 18'sd0;
  end

  // d = wQ' * wI - wI' * wQ, with the old weight split into three pieces
  assign old_i_high   = stage3_old_i[19:14];
  assign old_i_middle = {1'b0, stage3_old_i[13:7]};
  assign old_i_low    = {1'b0, stage3_old_i[6:0]};
  assign old_q_high   = stage3_old_q[19:14];
  assign old_q_middle = {1'b0, stage3_old_q[13:7]};
  assign old_q_low    = {1'b0, stage3_old_q[6:0]};

  always_ff @(posedge clk) begin
    stage4_rotation_high   <= stage3_weight_q * old_i_high - stage3_weight_i * old_q_high;
    stage4_rotation_middle <= stage3_weight_q * old_i_middle - stage3_weight_i * old_q_middle;
    stage4_rotation_low    <= stage3_weight_q * old_i_low - stage3_weight_i * old_q_low;
    stage4_weight_i        <= stage3_weight_i;
    stage4_weight_q        <= stage3_weight_q;
    stage4_integrator      <= stage3_integrator;
    stage4_level           <= stage3_level;
    stage4_normalize       <= stage3_normalize;
    stage4_weak            <= stage3_weak;
  end

  // CYCLE C + 4: LANE SUM, DISCRIMINATOR SECOND HALF
  logic signed [20:0] stage5_sum_i;
  logic signed [20:0] stage5_sum_q;
  logic               stage5_sum_valid;
  logic signed [40:0] stage5_rotation;
  logic signed [19:0] stage5_weight_i;
  logic signed [19:0] stage5_weight_q;
  logic [23:0]        stage5_integrator;
  logic [4:0]         stage5_level;
  logic               stage5_normalize;
  logic               stage5_weak;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      if (stage_slot[4] == 3'd0) begin
        stage5_sum_i <= 21'(stage4_estimate_i);
        stage5_sum_q <= 21'(stage4_estimate_q);
      end else begin
        stage5_sum_i <= stage5_sum_i + 21'(stage4_estimate_i);
        stage5_sum_q <= stage5_sum_q + 21'(stage4_estimate_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_sum_valid <= 1'b0;
    end else begin
      stage5_sum_valid <= stage_valid[4] && stage_slot[4] == 3'd7;
    end
  end

  assign sum_valid = stage5_sum_valid;
  assign sum_i     = stage5_sum_i;
  assign sum_q     = stage5_sum_q;

  always_ff @(posedge clk) begin
    stage5_rotation   <= (41'(stage4_rotation_high) <<< 14) + (41'(stage4_rotation_middle) <<< 7)
                       + 41'(stage4_rotation_low);
    stage5_weight_i   <= stage4_weight_i;
    stage5_weight_q   <= stage4_weight_q;
    stage5_integrator <= stage4_integrator;
    stage5_level      <= stage4_level;
    stage5_normalize  <= stage4_normalize;
    stage5_weak       <= stage4_weak;
  end

  // CYCLE C + 5: NORMALIZATION
  logic [64:0]        scaled;
  logic [5:0]         scale_shift;
  logic [64:0]        scale_below;
  logic [64:0]        scale_half;
  logic [64:0]        scale_quotient;
  logic               scale_up;
  logic               scale_high;
  logic               scale_low;
  logic signed [23:0] normalized;

  logic signed [23:0] stage6_normalized;
  logic signed [19:0] stage6_weight_i;
  logic signed [19:0] stage6_weight_q;
  logic [23:0]        stage6_integrator;
  logic               stage6_weak;

  // dn = sat24(rne(d * 2^24, 2L))
  assign scaled         = {stage5_rotation, 24'd0};
  assign scale_shift    = {stage5_level, 1'b0};
  assign scale_below    = ~({65{1'b1}} << scale_shift);
  assign scale_half     = scale_below ^ (scale_below >> 1);
  assign scale_quotient = signed'(scaled) >>> scale_shift;
  assign scale_up       = (scaled & scale_half) != 65'd0
                       && ((scaled & (scale_below >> 1)) != 65'd0 || scale_quotient[0]);
  assign scale_high     = !scale_quotient[64]
                       && (scale_quotient[63:23] != 41'd0 || (scale_quotient[22:0] == '1 && scale_up));
  assign scale_low      = scale_quotient[64] && scale_quotient[63:23] != '1;

  always_comb begin
    if (!stage5_normalize) begin
      normalized = 24'sd0;
    end else if (scale_high) begin
      normalized = 24'h7F_FFFF;
    end else if (scale_low) begin
      normalized = 24'h80_0000;
    end else begin
      normalized = scale_quotient[23:0] + 24'(scale_up);
    end
  end

  always_ff @(posedge clk) begin
    stage6_normalized <= normalized;
    stage6_weight_i   <= stage5_weight_i;
    stage6_weight_q   <= stage5_weight_q;
    stage6_integrator <= stage5_integrator;
    stage6_weak       <= stage5_weak;
  end

  // CYCLE C + 6: INTEGRATOR AND SLOT WRITE-BACK
  logic [2:0]         back_slot;
  logic               back_parity;
  logic               back_active;
  logic               back_update;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]        integral_step;
  logic [32:0]        proportional_step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               stage7_install;
  logic [23:0]        stage7_proportional;
  logic               stage7_proportional_up;
  logic signed [24:0] integrator_sum;
  logic signed [23:0] integrator_new;
  logic [15:0]        weak_count;
  logic [15:0]        weak_count_new;
  logic               weak_trigger;

  assign back_slot   = stage_slot[LAST_STAGE];
  assign back_parity = stage_parity[LAST_STAGE];
  assign back_active = stage_valid[LAST_STAGE] && stage_active[LAST_STAGE];
  assign back_update = back_active && skip_q[back_slot] == 2'd0;

  assign integral_step     = shift_round(32'(stage6_normalized), ki_shift);
  assign proportional_step = shift_round(32'(stage6_normalized), kp_shift);
  assign integrator_sum    = 25'(signed'(stage6_integrator)) + 25'(signed'(integral_step[23:0]))
                           + 25'(integral_step[32]);
  assign integrator_new    = saturate24(integrator_sum);

  // The count saturates at 16 bits, and a release falls due when it reaches 256 * rel_time
  assign weak_count     = weak_count_q[back_slot];
  assign weak_count_new = !stage6_weak ? 16'd0 : weak_count == 16'hFFFF ? weak_count : weak_count + 16'd1;
  assign weak_trigger   = stage_valid[LAST_STAGE] && rel_time != 8'd0 && weak_count_new == {rel_time, 8'd0};

  // An inactive slot also counts, and may even trigger a weak release of its
  // own, because an install clears both before the slot can act on them.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (install_apply && install_slot_q == 3'(k)) begin
        skip_q[k]       <= 2'd2;
        weak_count_q[k] <= 16'd0;
      end else if (stage_valid[LAST_STAGE] && back_slot == 3'(k)) begin
        if (skip_q[k] != 2'd0) begin
          skip_q[k] <= skip_q[k] - 2'd1;
        end
        weak_count_q[k] <= weak_count_new;
      end
    end
  end

  // These bits go without reset, because a reset leaves every slot inactive
  // and a slot's own install clears its bits before the slot is active again.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < 8; k++) begin
        if (install_apply && install_slot_q == 3'(k)) begin
          weak_release_q[p][k] <= 1'b0;
        end else if (weak_trigger && back_slot == 3'(k) && back_parity == 1'(p)) begin
          weak_release_q[p][k] <= 1'b1;
        end else if (round_start && round_parity == 1'(p)) begin
          weak_release_q[p][k] <= 1'b0;
        end
      end
    end
  end

  // STATE MEMORY WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_write_enable_q <= 1'b0;
    end else begin
      memory_write_enable_q <= install_apply || back_update;
    end
  end

  always_ff @(posedge clk) begin
    memory_write_slot_q    <= back_slot;
    memory_write_data_q    <= install_apply ? 64'd0 : {stage6_weight_i, stage6_weight_q, integrator_new};
    stage7_install         <= install_apply;
    stage7_proportional    <= proportional_step[23:0];
    stage7_proportional_up <= proportional_step[32];
  end

  // CYCLE C + 7: FREQUENCY
  // The frequency is written at edge c + 8, the last edge before the slot's
  // phase update in the next round reads it.
  logic [31:0] frequency_new;

  assign frequency_new = frequency_q[memory_write_slot_q] + 32'(signed'(stage7_proportional))
                       + 32'(stage7_proportional_up) + 32'(signed'(memory_write_data_q[23:0]));

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (memory_write_enable_q && memory_write_slot_q == 3'(k)) begin
        frequency_q[k] <= stage7_install ? install_freq_q : frequency_new;
      end
    end
  end

  // STATE MEMORY
  sce_sram_state u_state (
    .clk           (clk),
    .read_enable   (issue_valid),
    .read_address  ({3'd0, issue_slot}),
    .read_data     (memory_read_data),
    .write_enable  (memory_write_enable_q),
    .write_address ({3'd0, memory_write_slot_q}),
    .write_data    (memory_write_data_q)
  );

  // ARITHMETIC
  // Arithmetic shift right with rounding to nearest, ties to even. The result
  // is {round-up bit, truncated quotient}, so the increment can ride on the
  // carry of the next adder.
  function automatic logic [32:0] shift_round(input logic [31:0] value, input logic [4:0] shift);
    logic [31:0] below;
    logic [31:0] half;
    logic [31:0] quotient;
    logic        up;
    below    = ~(32'hFFFF_FFFF << shift);
    half     = below ^ (below >> 1);
    quotient = signed'(value) >>> shift;
    up       = (value & half) != 32'd0 && ((value & (below >> 1)) != 32'd0 || quotient[0]);
    return {up, quotient};
  endfunction

  // rne(x, 19) of the estimate, which always fits 18 bits
  function automatic logic signed [17:0] round_estimate(input logic signed [35:0] value);
    logic up;
    up = value[18] && (value[17:0] != 18'd0 || value[19]);
    return 18'(signed'(value[35:19])) + 18'(up);
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [21:0] value);
    if (value > 22'sd524287) begin
      return 20'h7FFFF;
    end
    if (value < -22'sd524288) begin
      return 20'h80000;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'h7F_FFFF;
    end
    if (value < -25'sd8388608) begin
      return 24'h80_0000;
    end
    return value[23:0];
  endfunction

  // ASSERTIONS
  // The checks wait for the first reset, because a simulation may start from
  // random register values. The flag is a bit, so it starts at 0 in every
  // simulator, and synthesis drops it because only the checks read it.
  bit reset_applied;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_applied <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_applied) begin
      assert (!(round_start && issue_busy_q));
      assert (!round_start || round_parity == !round_parity_q);
      assert (!(install_valid && install_pending_q));
      assert (!install_valid || (stage_valid[2] && stage_slot[2] == 3'd0));
      assert (!(install_apply && issue_valid && issue_slot == install_slot_q));
    end
  end

endmodule
