// Unit testbench of the FFT and the peak search behind it, with a modelled capture port.
`timescale 1ns/1ps

module fft_tb;

  localparam int MAX_RECORDS = 8;
  localparam int FFT_LIMIT   = 12000;
  localparam int SEARCH_LIMIT = 14000;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        record_done = 1'b0;
  logic        fft_done;
  logic        copy_request;
  logic [8:0]  copy_address;
  logic [63:0] copy_data;
  logic [1:0]  capture_busy = '0;
  logic        bin_request;
  logic [9:0]  bin_address;
  logic        bin_valid;
  logic [31:0] bin_data;
  logic        check_request = 1'b0;
  logic [9:0]  check_address = '0;
  logic        peak_request;
  logic [9:0]  peak_address;
  logic [7:0]  window = '0;
  logic [31:0] threshold = '0;
  logic             search_busy;
  logic             search_done;
  logic [3:0]       candidate_valid;
  logic [3:0][31:0] candidate_offset;

  always #5 clk = ~clk;

  sce_fft dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .record_done  (record_done),
    .fft_done     (fft_done),
    .copy_request (copy_request),
    .copy_address (copy_address),
    .copy_data    (copy_data),
    .capture_busy (capture_busy),
    .bin_request  (bin_request),
    .bin_address  (bin_address),
    .bin_valid    (bin_valid),
    .bin_data     (bin_data)
  );

  sce_peak peak (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .record_done      (record_done),
    .fft_done         (fft_done),
    .window           (window),
    .threshold        (threshold),
    .bin_request      (peak_request),
    .bin_address      (peak_address),
    .bin_valid        (bin_valid),
    .bin_data         (bin_data),
    .search_busy      (search_busy),
    .search_done      (search_done),
    .candidate_valid  (candidate_valid),
    .candidate_offset (candidate_offset)
  );

  assign bin_request = check_request | peak_request;
  assign bin_address = peak_request ? peak_address : check_address;

  // CAPTURE PORT
  // Read data comes two cycles after the request and is garbage otherwise.
  // Busy pulses stand for capture writes in the following cycle.
  logic [63:0] capture [512];
  logic [63:0] capture_stage;
  logic        capture_pending = 1'b0;
  logic [1:0]  busy_previous = '0;
  logic        busy_random = 1'b0;
  int          errors = 0;

  always @(posedge clk) begin
    if (!rst && copy_request && busy_previous[copy_address[8]]) begin
      $error("copy read of SRAM %0d in the cycle of a capture write", copy_address[8]);
      errors++;
    end
    busy_previous   <= capture_busy;
    capture_busy    <= (busy_random && $urandom_range(0, 5) == 0) ? 2'(1 << $urandom_range(0, 1)) : 2'b00;
    capture_pending <= copy_request;
    if (copy_request) begin
      capture_stage <= capture[copy_address];
    end
    copy_data <= capture_pending ? capture_stage : {$urandom, $urandom};
  end

  // BIN READS
  // Stimulus changes on the falling edge, clear of the gated clocks.
  logic [31:0] expected [1024];
  logic [9:0]  receive_address [$];
  logic [31:0] held_data;
  logic        held_check = 1'b0;

  always @(posedge clk) begin
    held_check <= bin_valid;
    held_data  <= bin_data;
    if (!rst && held_check && bin_data !== held_data) begin
      $error("bin data not held for a second cycle");
      errors++;
    end
    if (!rst && bin_valid && !search_busy) begin
      if (receive_address.size() == 0) begin
        $error("bin_valid without a request");
        errors++;
      end else begin
        automatic logic [9:0] k = receive_address.pop_front();
        if (bin_data !== expected[k]) begin
          if (errors < 20) begin
            $error("bin %0d: got %08x, expected %08x", k, bin_data, expected[k]);
          end
          errors++;
        end
      end
    end
  end

  task automatic read_bins();
    for (int k = 0; k < 1024; k++) begin
      @(negedge clk);
      check_request = 1'b1;
      check_address = 10'(k);
      receive_address.push_back(10'(k));
      @(negedge clk);
      check_request = 1'b0;
    end
    repeat (10) @(negedge clk);
    if (receive_address.size() != 0) begin
      $error("%0d bin reads not answered", receive_address.size());
      errors++;
      receive_address.delete();
    end
  endtask

  logic [31:0] search_expected [7];

  task automatic transform(input string name, input bit check);
    int cycles;
    int count;
    $readmemh({`BUILD_DIR, "/", name, ".record.hex"}, capture);
    $readmemh({`BUILD_DIR, "/", name, ".bins.hex"}, expected);
    $readmemh({`BUILD_DIR, "/", name, ".search.hex"}, search_expected);
    window    = search_expected[0][7:0];
    threshold = search_expected[1];
    count     = int'(search_expected[2]);
    @(negedge clk);
    record_done = 1'b1;
    @(negedge clk);
    record_done = 1'b0;
    cycles = 1;
    while (!fft_done && cycles < FFT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (!fft_done) begin
      $error("%s: no fft_done within %0d cycles", name, FFT_LIMIT);
      errors++;
    end
    if (check) begin
      $display("FIGURE fft_cycles %0d (%s)", cycles, name);
      while (!search_done && cycles < SEARCH_LIMIT) begin
        @(negedge clk);
        cycles++;
      end
      if (!search_done) begin
        $error("%s: no search_done within %0d cycles", name, SEARCH_LIMIT);
        errors++;
      end
      for (int c = 0; c < 4; c++) begin
        if (candidate_valid[c] !== (c < count)) begin
          $error("%s: candidate %0d valid %b", name, c, candidate_valid[c]);
          errors++;
        end else if (c < count && candidate_offset[c] !== search_expected[3 + c]) begin
          $error("%s: candidate %0d offset %08x, expected %08x", name, c, candidate_offset[c], search_expected[3 + c]);
          errors++;
        end
      end
      @(negedge clk);
      read_bins();
      if (busy_random) begin
        $display("FIGURE search_cycles %0d (%s, %0d candidates, with capture writes)", cycles, name, count);
      end else begin
        $display("FIGURE search_cycles %0d (%s, %0d candidates)", cycles, name, count);
      end
    end
  endtask

  // SEQUENCE
  string names [$];
  string line;
  int    file;

  initial begin
    file = $fopen({`BUILD_DIR, "/records.txt"}, "r");
    while ($fgets(line, file)) begin
      names.push_back(line.substr(0, line.len() - 2));
    end
    $fclose(file);

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    foreach (names[n]) begin
      busy_random = (n % 2 == 1);
      transform(names[n], 1'b1);
    end

    // Reset in the middle of a transform, then a full record again.
    fork
      transform(names[0], 1'b0);
      begin
        repeat (3000) @(negedge clk);
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
      end
    join_any
    disable fork;
    repeat (5) @(negedge clk);
    if (fft_done || copy_request || search_busy) begin
      $error("FFT not idle after a reset");
      errors++;
    end
    transform(names[0], 1'b1);

    if (errors == 0) begin
      $display("FFT UNIT TEST PASSED");
    end else begin
      $display("FFT UNIT TEST FAILED: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("FFT UNIT TEST FAILED: watchdog");
    $finish;
  end

endmodule
