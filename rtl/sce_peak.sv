// Peak search over the FFT bins around DC with parabolic interpolation.
module sce_peak (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              record_done,
  input  logic              fft_done,
  input  logic [7:0]        window,
  input  logic [31:0]       threshold,

  output logic              bin_request,
  output logic [9:0]        bin_address,
  input  logic              bin_valid,
  input  logic [31:0]       bin_data,          // held for two cycles from bin_valid

  output logic              search_busy,
  output logic              search_done,
  output logic [3:0]        candidate_valid,
  output logic [3:0][31:0]  candidate_offset
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    SELECT,
    FETCH,
    DIVIDE
  } peak_state_t;

  // CLOCK GATE
  logic        gated_clk;
  logic        clock_enable;
  peak_state_t state_q;
  logic [2:0]  return_q;          // return_q[n] is high n + 1 cycles after bin_valid
  logic        evaluate_q;
  logic        search_done_q;

  assign clock_enable = rst | record_done | fft_done | (state_q != IDLE) | bin_valid | (|return_q) |
                        evaluate_q | search_done_q;

  sce_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // SEARCH SETTINGS
  logic [7:0]  window_q;
  logic [31:0] threshold_q;
  logic        search_busy_q;

  always_ff @(posedge gated_clk) begin
    if (record_done) begin
      window_q    <= window;
      threshold_q <= threshold;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      search_busy_q <= 1'b0;
    end else if (record_done) begin
      search_busy_q <= 1'b1;
    end else if (search_done_q) begin
      search_busy_q <= 1'b0;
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
    if (!rst && reset_applied) begin
      assert (!(record_done && search_busy_q));
    end
  end

  assign search_busy = search_busy_q;

  // BIN READS
  logic              issue_active_q;
  logic signed [9:0] issue_bin_q;
  logic signed [9:0] last_bin_q;
  logic signed [9:0] receive_bin_q;
  logic              bin_request_q;
  logic [9:0]        bin_address_q;
  logic              request_now;

  assign request_now = issue_active_q & ~bin_request_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bin_request_q <= 1'b0;
    end else begin
      bin_request_q <= request_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request_now) begin
      bin_address_q <= issue_bin_q;
    end
  end

  assign bin_request = bin_request_q;
  assign bin_address = bin_address_q;

  // BIN POWER
  // One multiplier squares I in the cycle of bin_valid and Q in the next.
  logic signed [15:0] square_factor;
  logic signed [24:0] square_low_q;
  logic signed [23:0] square_high_q;
  logic signed [31:0] square;
  logic [30:0]        square_i_q;
  logic [31:0]        power;
  logic [31:0]        power_q [3];      // P(j-1), P(j), P(j+1)

  assign square_factor = return_q[0] ? bin_data[15:0] : bin_data[31:16];

  always_ff @(posedge gated_clk) begin
    square_low_q  <= square_factor * $signed({1'b0, square_factor[7:0]});
    square_high_q <= square_factor * $signed(square_factor[15:8]);
  end

  assign square = (32'(square_high_q) <<< 8) + 32'(square_low_q);
  assign power  = {1'b0, square_i_q} + 32'(square);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      return_q <= '0;
    end else begin
      return_q <= {return_q[1:0], bin_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (return_q[0]) begin
      square_i_q <= square[30:0];
    end
    if (return_q[1]) begin
      power_q[0] <= power_q[1];
      power_q[1] <= power_q[2];
      power_q[2] <= power;
    end
  end

  // WINDOW FILL
  logic [1:0]        fill_q;
  logic              window_last;
  logic signed [9:0] center_bin_q;

  assign window_last = return_q[1] & (receive_bin_q == last_bin_q);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      evaluate_q <= 1'b0;
    end else begin
      evaluate_q <= return_q[1] & (fill_q == 2'd2) & (state_q == SCAN);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (return_q[1]) begin
      center_bin_q <= receive_bin_q - 10'sd1;
    end
  end

  // RANKING
  // A candidate value holds the peak power while the scan ranks it, and the
  // offset once it has been interpolated.
  logic [3:0]        candidate_valid_q;
  logic signed [9:0] candidate_bin_q   [4];
  logic [31:0]       candidate_value_q [4];
  logic              local_maximum;
  logic [3:0]        beaten;

  assign local_maximum = (power_q[1] > threshold_q) & (power_q[1] > power_q[0]) & (power_q[1] >= power_q[2]);

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      beaten[s] = ~candidate_valid_q[s] | (power_q[1] > candidate_value_q[s]);
    end
  end

  // OFFSET RESULT
  logic [1:0]  candidate_index_q;
  logic        offset_ready;
  logic [31:0] offset_value;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      candidate_valid_q <= '0;
    end else if (record_done) begin
      candidate_valid_q <= '0;
    end else if (evaluate_q && local_maximum) begin
      for (int s = 0; s < 4; s++) begin
        if (s > 0 && beaten[s] && beaten[s - 1]) begin
          candidate_valid_q[s] <= candidate_valid_q[s - 1];
        end else if (beaten[s]) begin
          candidate_valid_q[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (evaluate_q && local_maximum) begin
      for (int s = 0; s < 4; s++) begin
        if (s > 0 && beaten[s] && beaten[s - 1]) begin
          candidate_bin_q[s]   <= candidate_bin_q[s - 1];
          candidate_value_q[s] <= candidate_value_q[s - 1];
        end else if (beaten[s]) begin
          candidate_bin_q[s]   <= center_bin_q;
          candidate_value_q[s] <= power_q[1];
        end
      end
    end
    if (offset_ready) begin
      candidate_value_q[candidate_index_q] <= offset_value;
    end
  end

  assign candidate_valid = candidate_valid_q;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      candidate_offset[s] = candidate_value_q[s];
    end
  end

  // SEQUENCER
  logic              last_evaluated_q;
  logic [3:0]        divide_step_q;
  logic signed [9:0] first_bin;
  logic              select_done;

  assign first_bin   = -10'sd1 - $signed({2'b00, window_q});
  assign select_done = ~candidate_valid_q[candidate_index_q];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state_q        <= IDLE;
      issue_active_q <= 1'b0;
      search_done_q  <= 1'b0;
    end else begin
      search_done_q <= 1'b0;
      if (request_now && issue_bin_q == last_bin_q) begin
        issue_active_q <= 1'b0;
      end
      unique case (state_q)
        IDLE: begin
          if (fft_done) begin
            state_q        <= SCAN;
            issue_active_q <= 1'b1;
          end
        end
        SCAN: begin
          if (evaluate_q && last_evaluated_q) begin
            state_q <= SELECT;
          end
        end
        SELECT: begin
          if (select_done) begin
            state_q       <= IDLE;
            search_done_q <= 1'b1;
          end else begin
            state_q        <= FETCH;
            issue_active_q <= 1'b1;
          end
        end
        FETCH: begin
          if (window_last) begin
            state_q <= DIVIDE;
          end
        end
        default: begin
          if (offset_ready) begin
            state_q <= (candidate_index_q == 2'd3) ? IDLE : SELECT;
            search_done_q <= (candidate_index_q == 2'd3);
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state_q == IDLE) begin
      issue_bin_q       <= first_bin;
      receive_bin_q     <= first_bin;
      last_bin_q        <= -first_bin;
      fill_q            <= '0;
      candidate_index_q <= '0;
      last_evaluated_q  <= 1'b0;
    end else begin
      if (request_now) begin
        issue_bin_q <= issue_bin_q + 10'sd1;
      end
      if (return_q[1]) begin
        receive_bin_q <= receive_bin_q + 10'sd1;
        fill_q        <= (fill_q == 2'd2) ? 2'd2 : fill_q + 2'd1;
      end
      if (window_last) begin
        last_evaluated_q <= 1'b1;
      end
      if (state_q == SELECT) begin
        issue_bin_q   <= candidate_bin_q[candidate_index_q] - 10'sd1;
        receive_bin_q <= candidate_bin_q[candidate_index_q] - 10'sd1;
        last_bin_q    <= candidate_bin_q[candidate_index_q] + 10'sd1;
      end
      if (offset_ready) begin
        candidate_index_q <= candidate_index_q + 2'd1;
      end
    end
  end

  assign search_done = search_done_q;

  // INTERPOLATION DIVIDER
  // delta = 1024 * num / den rounded half to even, one quotient bit a cycle.
  logic signed [32:0] numerator_q;
  logic [33:0]        denominator_q;
  logic [33:0]        remainder_q;
  logic [9:0]         quotient_q;
  logic               negative_q;
  logic [10:0]        magnitude_q;
  logic [34:0]        remainder_doubled;
  logic               quotient_bit;
  logic               round_up;

  assign remainder_doubled = {remainder_q, 1'b0};
  assign quotient_bit      = (remainder_doubled >= {1'b0, denominator_q});
  assign round_up          = (remainder_doubled > {1'b0, denominator_q}) |
                             ((remainder_doubled == {1'b0, denominator_q}) & quotient_q[0]);
  assign offset_ready      = (state_q == DIVIDE) & (divide_step_q == 4'd13);

  always_ff @(posedge gated_clk) begin
    if (state_q != DIVIDE) begin
      divide_step_q <= '0;
    end else begin
      divide_step_q <= divide_step_q + 4'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state_q == DIVIDE) begin
      if (divide_step_q == 4'd0) begin
        numerator_q   <= $signed({1'b0, power_q[2]}) - $signed({1'b0, power_q[0]});
        denominator_q <= {({1'b0, power_q[1]} << 1) - {1'b0, power_q[0]} - {1'b0, power_q[2]}, 1'b0};
      end else if (divide_step_q == 4'd1) begin
        negative_q  <= numerator_q[32];
        remainder_q <= {1'b0, numerator_q[32] ? -numerator_q : numerator_q};
        quotient_q  <= '0;
      end else if (divide_step_q <= 4'd11) begin
        remainder_q <= 34'(quotient_bit ? remainder_doubled - {1'b0, denominator_q} : remainder_doubled);
        quotient_q  <= {quotient_q[8:0], quotient_bit};
      end else if (divide_step_q == 4'd12) begin
        magnitude_q <= {1'b0, quotient_q} + {10'd0, round_up};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst && reset_applied && state_q == DIVIDE && divide_step_q == 4'd1) begin
      assert (denominator_q != '0);
    end
    if (!rst && reset_applied && state_q == DIVIDE && divide_step_q == 4'd13) begin
      assert (magnitude_q <= 11'd512);
    end
  end

  logic signed [31:0] delta_scaled;

  assign delta_scaled = negative_q ? -$signed({14'd0, magnitude_q, 7'd0}) : $signed({14'd0, magnitude_q, 7'd0});
  assign offset_value = 32'(($signed(32'(candidate_bin_q[candidate_index_q])) <<< 17) + delta_scaled);

endmodule
