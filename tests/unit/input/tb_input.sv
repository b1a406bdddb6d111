`timescale 1ns / 1ps

module tb_input;

  localparam int MAX_CYCLES = 1 << 15;

  logic        clk = 1'b0;
  logic [33:0] vectors [MAX_CYCLES];
  logic [33:0] vector;
  int          cycles;
  int          log_file;
  string       vector_path;
  string       log_path;

  logic        rst;
  logic        rx_valid;
  logic [31:0] rx_data;
  logic        round_start;
  logic        round_parity;
  logic [31:0] round_sample;
  logic        overrun;

  sce_input dut (
    .clk          (clk),
    .rst          (rst),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .round_start  (round_start),
    .round_parity (round_parity),
    .round_sample (round_sample),
    .overrun      (overrun)
  );

  always #1 clk = !clk;

  // VECTOR FIELDS
  assign rst      = vector[0];
  assign rx_valid = vector[1];
  assign rx_data  = vector[33:2];

  // RUN
  initial begin
    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("log=%s", log_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +vectors=FILE +log=FILE +cycles=N");
    end
    $readmemh(vector_path, vectors);
    log_file = $fopen(log_path, "w");
    vector = 34'd1;
    repeat (4) @(posedge clk);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      vector = vectors[t];
      #0.5;
      $fdisplay(log_file, "%0d %0d %0d %h %0d", t, round_start, round_parity, round_sample, overrun);
    end
    $fclose(log_file);
    $finish;
  end

endmodule
