// In-place radix-2 FFT of one record over four single-port banks.
module sce_fft (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               record_done,
  output logic               fft_done,

  output logic               copy_request,
  output logic [8:0]         copy_address,
  input  logic [63:0]        copy_data,
  input  logic [1:0]         capture_busy,

  input  logic               bin_request,      // at most every second cycle
  input  logic [9:0]         bin_address,
  output logic               bin_valid,        // five cycles after the request
  output logic [31:0]        bin_data
);

  typedef enum logic [1:0] {
    IDLE,
    COPY,
    TRANSFORM
  } fft_state_t;

  // sat16(rne(value, 1))
  function automatic logic signed [15:0] halve_saturate(input logic signed [18:0] value);
    logic signed [18:0] rounded;
    rounded = (value >>> 1) + $signed({18'd0, value[0] & value[1]});
    if (rounded > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (rounded < -19'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  function automatic logic [1:0] bank_of(input logic [9:0] point);
    return {^point, point[9]};
  endfunction

  // Point i1 of butterfly n in stage t, with a zero put in at bit t.
  function automatic logic [9:0] first_point(input logic [8:0] butterfly, input logic [3:0] stage);
    logic [9:0] stage_bit;
    logic [9:0] low_mask;
    stage_bit = 10'd1 << stage;
    low_mask  = stage_bit - 10'd1;
    return ({1'b0, butterfly} & low_mask) | ({butterfly, 1'b0} & ~low_mask & ~stage_bit);
  endfunction

  // CLOCK GATE
  logic       gated_clk;
  logic       clock_enable;
  fft_state_t state_q;
  logic       read_valid_q;
  logic [8:0] flight_q;          // flight_q[n] is high in cycle n + 2 of a butterfly
  logic [3:0] probe_q;           // the same for a bin read
  logic [3:0] bank_enable_q;
  logic [1:0] copy_flight_q;
  logic       copy_request_q;
  logic       fft_done_q;

  assign clock_enable = rst | record_done | (state_q != IDLE) | bin_request | read_valid_q | (|flight_q) |
                        (|probe_q) | (|bank_enable_q) | (|copy_flight_q) | copy_request_q | fft_done_q;

  sce_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // SEQUENCER
  logic [9:0] copy_count_q;
  logic [3:0] stage_q;
  logic [8:0] read_count_q;
  logic       issue_done_q;
  logic       copy_issue;
  logic       butterfly_issue;
  logic       stage_drained;

  assign copy_issue      = (state_q == COPY) & ~copy_count_q[9] & ~capture_busy[copy_count_q[8]];
  assign butterfly_issue = (state_q == TRANSFORM) & ~issue_done_q & ~read_valid_q;
  assign stage_drained   = issue_done_q & ~read_valid_q & (flight_q[7:0] == '0);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state_q        <= IDLE;
      copy_request_q <= 1'b0;
      fft_done_q     <= 1'b0;
    end else begin
      copy_request_q <= copy_issue;
      fft_done_q     <= 1'b0;
      unique case (state_q)
        IDLE: begin
          if (record_done) begin
            state_q <= COPY;
          end
        end
        COPY: begin
          if (copy_count_q[9] && !copy_request_q && copy_flight_q == '0) begin
            state_q <= TRANSFORM;
          end
        end
        default: begin
          if (stage_drained && stage_q == 4'd9 && flight_q == '0) begin
            state_q    <= IDLE;
            fft_done_q <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state_q == IDLE) begin
      copy_count_q <= '0;
      stage_q      <= '0;
      read_count_q <= '0;
      issue_done_q <= 1'b0;
    end else begin
      if (copy_issue) begin
        copy_count_q <= copy_count_q + 10'd1;
      end
      if (butterfly_issue) begin
        read_count_q <= read_count_q + 9'd1;
        issue_done_q <= (read_count_q == 9'd511);
      end
      if (stage_drained && stage_q != 4'd9) begin
        stage_q      <= stage_q + 4'd1;
        issue_done_q <= 1'b0;
      end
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
      assert (!(record_done && state_q != IDLE));
      assert (!(bin_request && (state_q != IDLE || read_valid_q)));
    end
  end

  assign fft_done     = fft_done_q;
  assign copy_request = copy_request_q;

  // COPY PATH
  logic [8:0] copy_address_q;
  logic [8:0] copy_word_q [2];

  always_ff @(posedge gated_clk) begin
    if (copy_issue) begin
      copy_address_q <= copy_count_q[8:0];
    end
    copy_word_q[0] <= copy_address_q;
    copy_word_q[1] <= copy_word_q[0];
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      copy_flight_q <= '0;
    end else begin
      copy_flight_q <= {copy_flight_q[0], copy_request_q};
    end
  end

  assign copy_address = copy_address_q;

  // Record sample 2w goes to point bitrev(2w) and sample 2w + 1 to that point plus 512.
  logic [7:0]  copy_bank_word;
  logic        copy_parity;
  logic [31:0] copy_even;
  logic [31:0] copy_odd;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      copy_bank_word[b] = copy_word_q[1][8 - b];
    end
  end

  assign copy_parity = ^copy_word_q[1];
  assign copy_even   = {halve_saturate(19'($signed(copy_data[31:16]))), halve_saturate(19'($signed(copy_data[15:0])))};
  assign copy_odd    = {halve_saturate(19'($signed(copy_data[63:48]))), halve_saturate(19'($signed(copy_data[47:32])))};

  // READ ADDRESS GENERATOR
  logic [9:0] issue_point;
  logic [1:0] read_bank_q [2];
  logic [7:0] read_word_q [2];
  logic [8:0] read_twiddle_q;
  logic       read_pair_q;

  assign issue_point = first_point(read_count_q, stage_q);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= butterfly_issue | bin_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (butterfly_issue) begin
      read_bank_q[0] <= bank_of(issue_point);
      read_bank_q[1] <= bank_of(issue_point | (10'd1 << stage_q));
      read_word_q[0] <= issue_point[7:0];
      read_word_q[1] <= issue_point[7:0] | 8'((10'd1 << stage_q));
      read_twiddle_q <= 9'({read_count_q, 9'd0} >> stage_q);
      read_pair_q    <= 1'b1;
    end else if (bin_request) begin
      read_bank_q[0] <= bank_of(bin_address);
      read_word_q[0] <= bin_address[7:0];
      read_pair_q    <= 1'b0;
    end
  end

  // WRITE ADDRESS GENERATOR
  logic [8:0] write_count_q;
  logic [9:0] write_point;
  logic [1:0] write_bank_q [2];
  logic [7:0] write_word_q [2];

  assign write_point = first_point(write_count_q, stage_q);

  always_ff @(posedge gated_clk) begin
    if (state_q == IDLE) begin
      write_count_q <= '0;
    end else if (flight_q[7]) begin
      write_count_q <= write_count_q + 9'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (flight_q[7]) begin
      write_bank_q[0] <= bank_of(write_point);
      write_bank_q[1] <= bank_of(write_point | (10'd1 << stage_q));
      write_word_q[0] <= write_point[7:0];
      write_word_q[1] <= write_point[7:0] | 8'((10'd1 << stage_q));
    end
  end

  // FLIGHT FLAGS
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      flight_q <= '0;
      probe_q  <= '0;
    end else begin
      flight_q <= {flight_q[7:0], read_valid_q & read_pair_q};
      probe_q  <= {probe_q[2:0], read_valid_q & ~read_pair_q};
    end
  end

  // BANK INPUT REGISTERS
  logic [31:0] butterfly_result [2];
  logic [7:0]  bank_address_q   [4];
  logic [31:0] bank_write_q     [4];
  logic [3:0]  bank_write_enable_q;
  logic [31:0] bank_read        [4];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        bank_enable_q[b]       <= 1'b0;
        bank_write_enable_q[b] <= 1'b0;
      end else begin
        bank_enable_q[b]       <= 1'b0;
        bank_write_enable_q[b] <= 1'b0;
        if (copy_flight_q[1] && (b == {copy_parity, 1'b0} || b == {~copy_parity, 1'b1})) begin
          bank_enable_q[b]       <= 1'b1;
          bank_write_enable_q[b] <= 1'b1;
        end
        if (read_valid_q && (b == read_bank_q[0] || (read_pair_q && b == read_bank_q[1]))) begin
          bank_enable_q[b] <= 1'b1;
        end
        if (flight_q[8] && (b == write_bank_q[0] || b == write_bank_q[1])) begin
          bank_enable_q[b]       <= 1'b1;
          bank_write_enable_q[b] <= 1'b1;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (copy_flight_q[1]) begin
        bank_address_q[b] <= copy_bank_word;
        bank_write_q[b]   <= (b % 2 == 1) ? copy_odd : copy_even;
      end else if (read_valid_q) begin
        bank_address_q[b] <= (b == read_bank_q[0]) ? read_word_q[0] : read_word_q[1];
      end else if (flight_q[8]) begin
        bank_address_q[b] <= (b == write_bank_q[0]) ? write_word_q[0] : write_word_q[1];
        bank_write_q[b]   <= (b == write_bank_q[0]) ? butterfly_result[0] : butterfly_result[1];
      end
    end

    sce_sram_bank u_bank (
      .clk        (gated_clk),
      .enable     (bank_enable_q[b]),
      .write      (bank_write_enable_q[b]),
      .address    (bank_address_q[b]),
      .write_data (bank_write_q[b]),
      .read_data  (bank_read[b])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (!rst && reset_applied) begin
      assert (!(read_valid_q && flight_q[8]));
      assert (!(copy_flight_q[1] && (read_valid_q || flight_q[8])));
    end
  end

  // BANK OUTPUT REGISTERS
  // The read data is taken every cycle, because only the cycle after a read
  // access is ever selected below.
  logic [31:0] bank_read_q [4];

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_read_q[b] <= bank_read[b];
    end
  end

  // OPERANDS AND TWIDDLE
  logic [1:0]         select_q  [2][2];   // [stage][operand]
  logic [8:0]         twiddle_index_q [2];
  logic [31:0]        operand_a_q;
  logic [31:0]        operand_b_q;
  logic signed [15:0] table_cos;
  logic signed [15:0] table_sin;
  logic signed [15:0] twiddle_i_q;
  logic signed [15:0] twiddle_q_q;

  always_ff @(posedge gated_clk) begin
    if (read_valid_q) begin
      select_q[0][0]     <= read_bank_q[0];
      select_q[0][1]     <= read_bank_q[1];
      twiddle_index_q[0] <= read_twiddle_q;
    end
    if (flight_q[1] | probe_q[1]) begin
      select_q[1][0]     <= select_q[0][0];
      select_q[1][1]     <= select_q[0][1];
      twiddle_index_q[1] <= twiddle_index_q[0];
    end
  end

  sce_sine_table u_twiddle_table (
    .index     ({1'b0, twiddle_index_q[1]}),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  always_ff @(posedge gated_clk) begin
    if (flight_q[2] | probe_q[2]) begin
      operand_a_q <= bank_read_q[select_q[1][0]];
      operand_b_q <= bank_read_q[select_q[1][1]];
      twiddle_i_q <= table_cos;
      twiddle_q_q <= -table_sin;
    end
  end

  assign bin_valid = probe_q[3];
  assign bin_data  = operand_a_q;

  // TWIDDLE MULTIPLY
  // Both multipliers serve TI in cycle 5 and TQ in cycle 6 of a butterfly.
  logic               quadrature_half;
  logic signed [15:0] factor_0;
  logic signed [15:0] factor_1;
  logic signed [24:0] low_0_q;
  logic signed [23:0] high_0_q;
  logic signed [24:0] low_1_q;
  logic signed [23:0] high_1_q;

  assign quadrature_half = flight_q[4];
  assign factor_0        = quadrature_half ? operand_b_q[15:0] : operand_b_q[31:16];
  assign factor_1        = quadrature_half ? operand_b_q[31:16] : operand_b_q[15:0];

  always_ff @(posedge gated_clk) begin
    low_0_q  <= twiddle_i_q * $signed({1'b0, factor_0[7:0]});
    high_0_q <= twiddle_i_q * $signed(factor_0[15:8]);
    low_1_q  <= twiddle_q_q * $signed({1'b0, factor_1[7:0]});
    high_1_q <= twiddle_q_q * $signed(factor_1[15:8]);
  end

  logic signed [32:0] product_0;
  logic signed [32:0] product_1;
  logic signed [32:0] twiddle_sum_q;
  logic signed [33:0] twiddle_biased;
  logic signed [17:0] twiddle_product_q;

  assign product_0 = (33'(high_0_q) <<< 8) + 33'(low_0_q);
  assign product_1 = (33'(high_1_q) <<< 8) + 33'(low_1_q);

  always_ff @(posedge gated_clk) begin
    if (flight_q[4]) begin
      twiddle_sum_q <= product_0 - product_1;
    end else begin
      twiddle_sum_q <= product_0 + product_1;
    end
  end

  assign twiddle_biased = 34'(twiddle_sum_q) + 34'sd16383 + $signed({33'd0, twiddle_sum_q[15]});

  always_ff @(posedge gated_clk) begin
    twiddle_product_q <= 18'(twiddle_biased >>> 15);
  end

  // BUTTERFLY
  logic signed [15:0] operand_a_line_q [3];
  logic signed [15:0] sum_half;
  logic signed [15:0] difference_half;
  logic signed [15:0] sum_i_q;
  logic signed [15:0] difference_i_q;
  logic signed [15:0] sum_q_q;
  logic signed [15:0] difference_q_q;

  always_ff @(posedge gated_clk) begin
    operand_a_line_q[0] <= flight_q[4] ? operand_a_q[15:0] : operand_a_q[31:16];
    operand_a_line_q[1] <= operand_a_line_q[0];
    operand_a_line_q[2] <= operand_a_line_q[1];
  end

  assign sum_half        = halve_saturate(19'(operand_a_line_q[2]) + 19'(twiddle_product_q));
  assign difference_half = halve_saturate(19'(operand_a_line_q[2]) - 19'(twiddle_product_q));

  always_ff @(posedge gated_clk) begin
    if (flight_q[6]) begin
      sum_i_q        <= sum_half;
      difference_i_q <= difference_half;
    end
    if (flight_q[7]) begin
      sum_q_q        <= sum_half;
      difference_q_q <= difference_half;
    end
  end

  assign butterfly_result[0] = {sum_i_q, sum_q_q};
  assign butterfly_result[1] = {difference_i_q, difference_q_q};

endmodule
