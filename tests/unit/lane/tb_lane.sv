`timescale 1ns / 1ps

module tb_lane;

  localparam int MAX_CYCLES = 1 << 16;

  logic         clk = 1'b0;
  logic         rst;
  logic         rst_start = 1'b1;
  logic [112:0] vectors [MAX_CYCLES];
  logic [112:0] vector;
  int           cycles;
  int           log_file;
  string        vector_path;
  string        log_path;

  logic        round_start;
  logic        round_parity;
  logic [7:0]  release_slots;
  logic        install_valid;
  logic [2:0]  install_slot;
  logic [31:0] install_freq;
  logic        err_valid;
  logic        err_parity;
  logic [31:0] err_data;
  logic [3:0]  mu_shift;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [4:0]  wmin;
  logic [4:0]  rel_level;
  logic [7:0]  rel_time;
  logic [7:0]  active;
  logic [7:0]  auto_release;
  logic        sum_valid;
  logic [20:0] sum_i;
  logic [20:0] sum_q;

  sce_lane dut (
    .clk           (clk),
    .rst           (rst),
    .round_start   (round_start),
    .round_parity  (round_parity),
    .release_slots (release_slots),
    .install_valid (install_valid),
    .install_slot  (install_slot),
    .install_freq  (install_freq),
    .active        (active),
    .auto_release  (auto_release),
    .mu_shift      (mu_shift),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .wmin          (wmin),
    .rel_level     (rel_level),
    .rel_time      (rel_time),
    .err_valid     (err_valid),
    .err_parity    (err_parity),
    .err_data      (err_data),
    .sum_valid     (sum_valid),
    .sum_i         (sum_i),
    .sum_q         (sum_q)
  );

  always #1 clk = !clk;

  // VECTOR FIELDS
  assign round_start   = vector[0];
  assign round_parity  = vector[1];
  assign release_slots = vector[9:2];
  assign install_valid = vector[10];
  assign install_slot  = vector[13:11];
  assign install_freq  = vector[45:14];
  assign err_valid     = vector[46];
  assign err_parity    = vector[47];
  assign err_data      = vector[79:48];
  assign mu_shift      = vector[83:80];
  assign kp_shift      = vector[88:84];
  assign ki_shift      = vector[93:89];
  assign wmin          = vector[98:94];
  assign rel_level     = vector[103:99];
  assign rel_time      = vector[111:104];
  assign rst           = rst_start || vector[112];

  // RUN
  // Inputs change at the falling edge, and the outputs of the cycle are
  // logged half a phase later, after the combinational issue signals settle.
  initial begin
    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("log=%s", log_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +vectors=FILE +log=FILE +cycles=N");
    end
    $readmemh(vector_path, vectors);
    log_file = $fopen(log_path, "w");
    vector = '0;
    vector[1] = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_start = 1'b0;
    for (int t = 0; t < cycles; t++) begin
      vector = vectors[t];
      #0.5;
      $fdisplay(log_file, "%0d %0d %h %h %h %h %0d %h %h %0d %0d %0d %h %h", t,
                sum_valid, sum_i, sum_q, active, auto_release,
                dut.u_state.write_enable, dut.u_state.write_address, dut.u_state.write_data,
                dut.issue_valid, dut.issue_slot, dut.issue_active, dut.issue_phase, dut.issue_frequency);
      @(negedge clk);
    end
    $fclose(log_file);
    $finish;
  end

endmodule
