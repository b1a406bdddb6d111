`timescale 1ns / 1ps

module tb_output;

  localparam int MAX_CYCLES = 1 << 14;
  localparam int WIDTH = 35 + 42 * 3;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [WIDTH-1:0] vectors [MAX_CYCLES];
  logic [WIDTH-1:0] vector;
  int               cycles;
  int               log_file;
  string            vector_path;
  string            log_path;

  logic        round_start;
  logic        round_parity;
  logic [31:0] round_sample;
  logic        sum_valid;
  logic [62:0] sum_i;
  logic [62:0] sum_q;
  logic        cln_valid   [1:3];
  logic [31:0] cln_data    [1:3];
  logic        err_valid   [1:3];
  logic        err_parity  [1:3];
  logic [31:0] err_data    [1:3];
  logic        clean_valid [1:3];
  logic [31:0] clean_data  [1:3];

  // Instance L adds the sums of the first L lanes.
  for (genvar lanes = 1; lanes <= 3; lanes++) begin : g_dut
    sce_output #(
      .LANES (lanes)
    ) dut (
      .clk          (clk),
      .rst          (rst),
      .round_start  (round_start),
      .round_parity (round_parity),
      .round_sample (round_sample),
      .sum_valid    ({lanes{sum_valid}}),
      .sum_i        (sum_i[21*lanes-1:0]),
      .sum_q        (sum_q[21*lanes-1:0]),
      .cln_valid    (cln_valid[lanes]),
      .cln_data     (cln_data[lanes]),
      .err_valid    (err_valid[lanes]),
      .err_parity   (err_parity[lanes]),
      .err_data     (err_data[lanes]),
      .clean_valid  (clean_valid[lanes]),
      .clean_data   (clean_data[lanes])
    );
  end

  always #1 clk = !clk;

  // VECTOR FIELDS
  assign round_start  = vector[0];
  assign round_parity = vector[1];
  assign round_sample = vector[33:2];
  assign sum_valid    = vector[34];
  assign sum_i        = vector[97:35];
  assign sum_q        = vector[160:98];

  // RUN
  initial begin
    if (!$value$plusargs("vectors=%s", vector_path) || !$value$plusargs("log=%s", log_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "usage: +vectors=FILE +log=FILE +cycles=N");
    end
    $readmemh(vector_path, vectors);
    log_file = $fopen(log_path, "w");
    vector = '0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    for (int t = 0; t < cycles; t++) begin
      vector = vectors[t];
      #0.5;
      for (int lanes = 1; lanes <= 3; lanes++) begin
        $fdisplay(log_file, "%0d %0d %0d %h %0d %0d %h %0d %h", t, lanes, cln_valid[lanes], cln_data[lanes],
                  err_valid[lanes], err_parity[lanes], err_data[lanes], clean_valid[lanes], clean_data[lanes]);
      end
      @(negedge clk);
    end
    $fclose(log_file);
    $finish;
  end

endmodule
