// Acquisition mixer, CIC decimator and capture writer.
module sce_acquire (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              clean_valid,
  input  logic [31:0]       clean_data,
  input  logic              acq_run,
  input  logic [31:0]       acq_word,
  output logic              record_start,
  output logic              record_done,

  input  logic              copy_request,      // FFT copy read of one capture word
  input  logic [8:0]        copy_address,
  output logic [63:0]       copy_data,         // valid two cycles after the request
  output logic [1:0]        capture_busy       // that SRAM is written in the next cycle
);

  localparam logic [15:0] LAST_SAMPLE  = 16'd32863;
  localparam int          PIPE_STEPS   = 13;

  // sat16(rne(value, 15))
  function automatic logic signed [15:0] round_saturate_15(input logic signed [32:0] value);
    logic signed [33:0] biased;
    logic signed [18:0] rounded;
    biased  = 34'(value) + 34'sd16383 + $signed({33'd0, value[15]});
    rounded = 19'(biased >>> 15);
    if (rounded > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -19'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  // CLOCK GATE
  logic                  gated_clk;
  logic                  clock_enable;
  logic [PIPE_STEPS-1:0] step_q;             // step_q[n] is high in cycle n + 1 of a sample
  logic [1:0]            busy_q;
  logic                  write_valid_q;
  logic                  copy_pending_q;
  logic                  recording_q;

  assign clock_enable = rst | (clean_valid & (acq_run | recording_q)) | (|step_q) | (|busy_q) | write_valid_q |
                        copy_request | copy_pending_q;

  sce_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // RECORD CONTROL
  logic [15:0] sample_count_q;       // samples of the record taken so far
  logic        accept;
  logic        start;
  logic        last;
  logic        record_start_q;
  logic        record_done_q;

  assign accept = clean_valid & acq_run;
  assign start  = accept & ~recording_q;
  assign last   = accept & recording_q & (sample_count_q == LAST_SAMPLE);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      recording_q    <= 1'b0;
      record_start_q <= 1'b0;
      record_done_q  <= 1'b0;
    end else begin
      if (clean_valid) begin
        recording_q <= accept & ~last;
      end
      record_start_q <= start;
      record_done_q  <= last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      sample_count_q <= 16'd1;
    end else if (accept) begin
      sample_count_q <= sample_count_q + 16'd1;
    end
  end

  assign record_start = record_start_q;
  assign record_done  = record_done_q;

  // SAMPLE PIPELINE
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[PIPE_STEPS-2:0], accept};
    end
  end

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

  always_ff @(posedge gated_clk) begin
    if (!rst && reset_applied && clean_valid) begin
      assert (step_q[6:0] == '0);
    end
  end

  // MIXER PHASE
  logic signed [15:0] sample_i_q;
  logic signed [15:0] sample_q_q;
  logic [31:0]        word_q;
  logic [31:0]        theta_q;
  logic [9:0]         table_index_q;
  logic               round_up;

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      sample_i_q <= clean_data[31:16];
      sample_q_q <= clean_data[15:0];
    end
  end

  // The table index is rne(theta, 22) mod 1024, so only the carry into bit 22 is formed.
  assign round_up = theta_q[21] & (theta_q[22] | (|theta_q[20:0]));

  always_ff @(posedge gated_clk) begin
    if (start) begin
      word_q  <= acq_word;
      theta_q <= '0;
    end else if (step_q[0]) begin
      theta_q <= theta_q + word_q;
    end
    if (step_q[0]) begin
      table_index_q <= theta_q[31:22] + {9'd0, round_up};
    end
  end

  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;
  logic signed [15:0] cos_q;
  logic signed [15:0] sin_q;

  sce_sine_table u_sine_table (
    .index     (table_index_q),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  always_ff @(posedge gated_clk) begin
    if (step_q[1]) begin
      cos_q <= table_cos;
      sin_q <= table_sin;
    end
  end

  // COMPLEX MIXER
  // Both multipliers serve I in cycle 3 and Q in cycle 4. Each product is
  // split on the table operand's low byte to give two stages.
  logic               quadrature_half;
  logic signed [15:0] factor_0;
  logic signed [15:0] factor_1;
  logic signed [24:0] low_0_q;
  logic signed [23:0] high_0_q;
  logic signed [24:0] low_1_q;
  logic signed [23:0] high_1_q;

  assign quadrature_half = step_q[3];
  assign factor_0   = quadrature_half ? sample_q_q : sample_i_q;
  assign factor_1   = quadrature_half ? sample_i_q : sample_q_q;

  always_ff @(posedge gated_clk) begin
    if (step_q[2] | step_q[3]) begin
      low_0_q  <= factor_0 * $signed({1'b0, cos_q[7:0]});
      high_0_q <= factor_0 * $signed(cos_q[15:8]);
      low_1_q  <= factor_1 * $signed({1'b0, sin_q[7:0]});
      high_1_q <= factor_1 * $signed(sin_q[15:8]);
    end
  end

  logic signed [32:0] product_0;
  logic signed [32:0] product_1;
  logic signed [32:0] mix_sum_q;

  assign product_0 = (33'(high_0_q) <<< 8) + 33'(low_0_q);
  assign product_1 = (33'(high_1_q) <<< 8) + 33'(low_1_q);

  always_ff @(posedge gated_clk) begin
    if (step_q[3]) begin
      mix_sum_q <= product_0 + product_1;
    end else if (step_q[4]) begin
      mix_sum_q <= product_0 - product_1;
    end
  end

  logic signed [15:0] mixed_i_q;
  logic signed [15:0] mixed_q_q;

  always_ff @(posedge gated_clk) begin
    if (step_q[4]) begin
      mixed_i_q <= round_saturate_15(mix_sum_q);
    end
    if (step_q[5]) begin
      mixed_q_q <= round_saturate_15(mix_sum_q);
    end
  end

  // OUTPUT FLAGS
  // By cycle 7 the count already includes this sample, and the next sample
  // cannot have arrived yet.
  logic       first_q;
  logic       due_q;
  logic       keep_q;
  logic [9:0] record_index_q;
  logic       first_now;

  assign first_now = (sample_count_q == 16'd1);

  always_ff @(posedge gated_clk) begin
    if (step_q[6]) begin
      first_q        <= first_now;
      due_q          <= (sample_count_q[4:0] == 5'd0);
      keep_q         <= (sample_count_q[4:0] == 5'd0) & (sample_count_q >= 16'd128);
      record_index_q <= sample_count_q[14:5] - 10'd4;
    end
  end

  // CIC DECIMATOR
  // One adder per channel runs the three integrators and three combs in
  // consecutive cycles, each step using the value just computed.
  logic [31:0] integrator_q [2][3];
  logic [31:0] previous_q   [2][3];    // i3, c1 and c2 at the previous output
  logic [31:0] comb_q       [2];
  logic [31:0] cic_augend        [2];
  logic [31:0] cic_addend        [2];
  logic [31:0] cic_sum      [2];
  logic        cic_subtract;

  assign cic_subtract = step_q[9] | step_q[10] | step_q[11];

  for (genvar ch = 0; ch < 2; ch++) begin : g_cic
    logic [31:0] mixed_wide;

    assign mixed_wide = (ch == 0) ? 32'(mixed_i_q) : 32'(mixed_q_q);

    always_comb begin
      cic_augend[ch] = comb_q[ch];
      cic_addend[ch] = previous_q[ch][2];
      if (step_q[6]) begin
        cic_augend[ch] = first_now ? 32'd0 : integrator_q[ch][0];
        cic_addend[ch] = mixed_wide;
      end else if (step_q[7]) begin
        cic_augend[ch] = first_q ? 32'd0 : integrator_q[ch][1];
        cic_addend[ch] = integrator_q[ch][0];
      end else if (step_q[8]) begin
        cic_augend[ch] = first_q ? 32'd0 : integrator_q[ch][2];
        cic_addend[ch] = integrator_q[ch][1];
      end else if (step_q[9]) begin
        cic_augend[ch] = integrator_q[ch][2];
        cic_addend[ch] = previous_q[ch][0];
      end else if (step_q[10]) begin
        cic_addend[ch] = previous_q[ch][1];
      end
    end

    assign cic_sum[ch] = cic_augend[ch] + (cic_subtract ? ~cic_addend[ch] : cic_addend[ch]) + {31'd0, cic_subtract};

    always_ff @(posedge gated_clk) begin
      if (step_q[6] && first_now) begin
        previous_q[ch][0] <= '0;
        previous_q[ch][1] <= '0;
        previous_q[ch][2] <= '0;
      end
      if (step_q[6]) begin
        integrator_q[ch][0] <= cic_sum[ch];
      end
      if (step_q[7]) begin
        integrator_q[ch][1] <= cic_sum[ch];
      end
      if (step_q[8]) begin
        integrator_q[ch][2] <= cic_sum[ch];
      end
      if (due_q && step_q[9]) begin
        comb_q[ch]        <= cic_sum[ch];
        previous_q[ch][0] <= integrator_q[ch][2];
      end
      if (due_q && step_q[10]) begin
        comb_q[ch]        <= cic_sum[ch];
        previous_q[ch][1] <= comb_q[ch];
      end
      if (due_q && step_q[11]) begin
        comb_q[ch]        <= cic_sum[ch];
        previous_q[ch][2] <= comb_q[ch];
      end
    end
  end

  // DECIMATED SAMPLE
  logic signed [15:0] cic_output [2];

  assign cic_output[0] = round_saturate_15(33'($signed(comb_q[0])));
  assign cic_output[1] = round_saturate_15(33'($signed(comb_q[1])));

  // CAPTURE WRITER
  // The even sample stays in its register until the pair is written, since
  // the next even sample comes 64 clean samples later.
  logic [31:0] even_sample_q;
  logic [31:0] odd_sample_q;
  logic [8:0]  write_address_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy_q        <= '0;
      write_valid_q <= 1'b0;
    end else begin
      busy_q[0]     <= step_q[11] & keep_q & record_index_q[0] & ~record_index_q[9];
      busy_q[1]     <= step_q[11] & keep_q & record_index_q[0] & record_index_q[9];
      write_valid_q <= |busy_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step_q[12] && keep_q) begin
      if (record_index_q[0]) begin
        odd_sample_q    <= {cic_output[0], cic_output[1]};
        write_address_q <= record_index_q[9:1];
      end else begin
        even_sample_q <= {cic_output[0], cic_output[1]};
      end
    end
  end

  assign capture_busy = busy_q;

  // CAPTURE MEMORIES
  logic        copy_sram_q;
  logic [63:0] read_data [2];

  for (genvar s = 0; s < 2; s++) begin : g_capture
    logic write_here;
    logic copy_here;

    assign write_here = write_valid_q & (write_address_q[8] == 1'(s));
    assign copy_here  = copy_request & (copy_address[8] == 1'(s));

    sce_sram_capture u_capture (
      .clk        (gated_clk),
      .enable     (write_here | copy_here),
      .write      (write_here),
      .address    (write_here ? write_address_q[7:0] : copy_address[7:0]),
      .write_data ({odd_sample_q, even_sample_q}),
      .read_data  (read_data[s])
    );

    always_ff @(posedge gated_clk) begin
      if (!rst && reset_applied) begin
        assert (!(write_here && copy_here));
      end
    end
  end

  // COPY READ DATA
  logic [63:0] copy_data_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      copy_pending_q <= 1'b0;
    end else begin
      copy_pending_q <= copy_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (copy_request) begin
      copy_sram_q <= copy_address[8];
    end
    if (copy_pending_q) begin
      copy_data_q <= read_data[copy_sram_q];
    end
  end

  assign copy_data = copy_data_q;

endmodule
