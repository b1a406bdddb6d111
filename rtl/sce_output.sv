// Output stage that subtracts the lane sums from the sample and returns the cleaned sample as the error.
module sce_output #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst,

  // ROUND
  input  logic               round_start,
  input  logic               round_parity,
  input  logic [31:0]        round_sample,

  // LANE SUMS
  input  logic [LANES-1:0]   sum_valid,
  input  logic [21*LANES-1:0] sum_i,
  input  logic [21*LANES-1:0] sum_q,

  // CLEANED SAMPLE
  output logic               cln_valid,
  output logic [31:0]        cln_data,
  output logic               err_valid,
  output logic               err_parity,
  output logic [31:0]        err_data,
  output logic               clean_valid,
  output logic [31:0]        clean_data
);

  logic [31:0]        sample_q [2];   // by round parity
  logic               sum_parity_q;   // parity of the round whose sums arrive next
  logic signed [23:0] total_i;
  logic signed [23:0] total_q;
  logic signed [23:0] difference_i;
  logic signed [23:0] difference_q;
  logic signed [23:0] difference_i_q;
  logic signed [23:0] difference_q_q;
  logic               difference_valid_q;
  logic               difference_parity_q;
  logic               parity_q;

  // SAMPLE HOLD
  // The samples are held by round parity, because the next round starts before
  // this round's subtraction in cycle 13.
  always_ff @(posedge clk) begin
    if (round_start) begin
      sample_q[round_parity] <= round_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_parity_q <= 1'b0;
    end else if (sum_valid[0]) begin
      sum_parity_q <= !sum_parity_q;
    end
  end

  // LANE TOTAL AND SUBTRACTION
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_i = total_i + 24'(signed'(sum_i[21*lane +: 21]));
      total_q = total_q + 24'(signed'(sum_q[21*lane +: 21]));
    end
    difference_i = 24'(signed'(sample_q[sum_parity_q][31:16])) - total_i;
    difference_q = 24'(signed'(sample_q[sum_parity_q][15:0])) - total_q;
  end

  always_ff @(posedge clk) begin
    difference_i_q      <= difference_i;
    difference_q_q      <= difference_q;
    difference_parity_q <= sum_parity_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid_q <= 1'b0;
    end else begin
      difference_valid_q <= sum_valid[0];
    end
  end

  // SATURATION AND OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      cln_valid <= 1'b0;
      cln_data  <= '0;
      parity_q  <= 1'b0;
    end else begin
      cln_valid <= difference_valid_q;
      if (difference_valid_q) begin
        cln_data <= {saturate16(difference_i_q), saturate16(difference_q_q)};
        parity_q <= difference_parity_q;
      end
    end
  end

  assign err_valid   = cln_valid;
  assign err_parity  = parity_q;
  assign err_data    = cln_data;
  assign clean_valid = cln_valid;
  assign clean_data  = cln_data;

  function automatic logic [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -24'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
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

  // Every lane runs the same schedule, so their sums arrive together
  always_ff @(posedge clk) begin
    if (!rst && reset_applied) begin
      assert (sum_valid == '0 || sum_valid == '1);
    end
  end

endmodule
