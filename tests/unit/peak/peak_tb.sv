// Unit testbench of the peak search with a modelled bin read port.
`timescale 1ns/1ps

module peak_tb;

  localparam int SEARCH_LIMIT = 2000;
  localparam int BIN_LATENCY  = 5;

  // DUT PORTS
  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             record_done = 1'b0;
  logic             fft_done = 1'b0;
  logic [7:0]       window = '0;
  logic [31:0]      threshold = '0;
  logic             bin_request;
  logic [9:0]       bin_address;
  logic             bin_valid;
  logic [31:0]      bin_data;
  logic             search_busy;
  logic             search_done;
  logic [3:0]       candidate_valid;
  logic [3:0][31:0] candidate_offset;

  always #5 clk = ~clk;

  sce_peak dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .record_done      (record_done),
    .fft_done         (fft_done),
    .window           (window),
    .threshold        (threshold),
    .bin_request      (bin_request),
    .bin_address      (bin_address),
    .bin_valid        (bin_valid),
    .bin_data         (bin_data),
    .search_busy      (search_busy),
    .search_done      (search_done),
    .candidate_valid  (candidate_valid),
    .candidate_offset (candidate_offset)
  );

  int errors = 0;

  // BIN PORT
  // Data comes five cycles after the request and is held for two cycles, as
  // the FFT's bank path gives it. Requests may not come in adjacent cycles.
  logic [31:0] spectrum [1024];
  logic [31:0] bin_pipe [BIN_LATENCY];
  logic        valid_pipe [BIN_LATENCY];
  logic        searching = 1'b0;

  initial begin
    for (int n = 0; n < BIN_LATENCY; n++) begin
      valid_pipe[n] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst && bin_request && valid_pipe[0]) begin
      $error("bin requests in adjacent cycles");
      errors++;
    end
    if (!rst && bin_request && !searching) begin
      $error("bin request outside a search");
      errors++;
    end
    valid_pipe[0] <= bin_request;
    bin_pipe[0]   <= spectrum[bin_address];
    for (int n = 1; n < BIN_LATENCY; n++) begin
      valid_pipe[n] <= valid_pipe[n - 1];
      bin_pipe[n]   <= bin_pipe[n - 1];
    end
  end

  logic [31:0] bin_held;
  logic        held_valid = 1'b0;
  logic [31:0] garbage;

  always @(posedge clk) begin
    held_valid <= bin_valid;
    bin_held   <= bin_pipe[BIN_LATENCY - 1];
    garbage    <= $urandom;
  end

  assign bin_valid = valid_pipe[BIN_LATENCY - 1];
  assign bin_data  = bin_valid ? bin_pipe[BIN_LATENCY - 1] : held_valid ? bin_held : garbage;

  // CASES
  logic [31:0] expected [7];
  string       names [$];
  string       line;
  int          file;

  task automatic run_case(input string name);
    int cycles;
    int count;
    $readmemh({`BUILD_DIR, "/", name, ".bins.hex"}, spectrum);
    $readmemh({`BUILD_DIR, "/", name, ".expected.hex"}, expected);
    window    = expected[0][7:0];
    threshold = expected[1];
    count     = int'(expected[2]);

    @(negedge clk);
    record_done = 1'b1;
    @(negedge clk);
    record_done = 1'b0;
    window      = 8'($urandom);
    threshold   = $urandom;
    if (!search_busy) begin
      $error("%s: search_busy low after record_done", name);
      errors++;
    end
    repeat ($urandom_range(3, 40)) @(negedge clk);
    searching = 1'b1;
    fft_done  = 1'b1;
    @(negedge clk);
    fft_done = 1'b0;
    cycles   = 1;
    while (!search_done && cycles < SEARCH_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (!search_done) begin
      $error("%s: no search_done within %0d cycles", name, SEARCH_LIMIT);
      errors++;
    end
    searching = 1'b0;

    for (int hold = 0; hold < 3; hold++) begin
      for (int c = 0; c < 4; c++) begin
        if (candidate_valid[c] !== (c < count)) begin
          $error("%s: candidate %0d valid %b", name, c, candidate_valid[c]);
          errors++;
        end else if (c < count && candidate_offset[c] !== expected[3 + c]) begin
          $error("%s: candidate %0d offset %08x, expected %08x", name, c, candidate_offset[c], expected[3 + c]);
          errors++;
        end
      end
      if (hold == 0 && !search_busy) begin
        $error("%s: search_busy low in the search_done cycle", name);
        errors++;
      end
      if (hold == 1 && search_busy) begin
        $error("%s: search_busy high after search_done", name);
        errors++;
      end
      repeat (hold * 50 + 1) @(negedge clk);
    end
    $display("FIGURE peak_cycles %0d (%s, window %0d, %0d candidates)", cycles, name, expected[0][7:0], count);
  endtask

  initial begin
    file = $fopen({`BUILD_DIR, "/cases.txt"}, "r");
    while ($fgets(line, file) != 0) begin
      names.push_back(line.substr(0, line.len() - 2));
    end
    $fclose(file);

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    foreach (names[n]) begin
      run_case(names[n]);
    end

    // Reset in the middle of a scan, then the first case again.
    fork
      run_case(names[0]);
      begin
        repeat (150) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
      end
    join_any
    disable fork;
    searching = 1'b0;
    @(negedge clk);
    if (search_busy || search_done || candidate_valid != '0) begin
      $error("peak search not idle after a reset");
      errors++;
    end
    run_case(names[0]);

    if (errors == 0) begin
      $display("PEAK UNIT TEST PASSED");
    end else begin
      $display("PEAK UNIT TEST FAILED: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000000;
    $display("PEAK UNIT TEST FAILED: watchdog");
    $finish;
  end

endmodule
