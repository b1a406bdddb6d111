// Unit testbench of the acquisition with a copy reader that contends for the capture SRAMs.
`timescale 1ns/1ps

module acquire_tb;

  localparam int MAX_SAMPLES = 80000;
  localparam int MAX_WRITES  = 1200;
  localparam int MAX_EVENTS  = 16;

  // VECTORS
  logic [31:0] meta   [3];
  logic [83:0] stim   [MAX_SAMPLES];
  logic [75:0] writes [MAX_WRITES];
  logic [35:0] events [MAX_EVENTS];

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        clean_valid = 1'b0;
  logic [31:0] clean_data = '0;
  logic        acq_run = 1'b0;
  logic [31:0] acq_word = '0;
  logic        record_start;
  logic        record_done;
  logic        copy_request = 1'b0;
  logic [8:0]  copy_address = '0;
  logic [63:0] copy_data;
  logic [1:0]  capture_busy;

  always #5 clk = ~clk;

  sce_acquire dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .clean_valid  (clean_valid),
    .clean_data   (clean_data),
    .acq_run      (acq_run),
    .acq_word     (acq_word),
    .record_start (record_start),
    .record_done  (record_done),
    .copy_request (copy_request),
    .copy_address (copy_address),
    .copy_data    (copy_data),
    .capture_busy (capture_busy)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // CAPTURE WRITES
  // Every write to a capture SRAM is compared in order with the expected list
  // and kept in a shadow copy that the copy reads are checked against.
  logic [63:0] shadow [512];
  bit          written [512];
  int          write_index = 0;

  for (genvar s = 0; s < 2; s++) begin : g_watch
    always @(posedge clk) begin
      if (!rst && dut.g_capture[s].u_capture.enable && dut.g_capture[s].u_capture.write) begin
        automatic logic [8:0] address = {1'(s), dut.g_capture[s].u_capture.address};
        automatic logic [63:0] data = dut.g_capture[s].u_capture.write_data;
        if (write_index >= meta[1]) begin
          $error("unexpected capture write %03x", address);
          errors++;
        end else if (address !== writes[write_index][72:64] || data !== writes[write_index][63:0]) begin
          if (errors < 20) begin
            $error("write %0d: got %03x %016x, expected %03x %016x", write_index, address, data,
                   writes[write_index][72:64], writes[write_index][63:0]);
          end
          errors++;
        end
        shadow[address]  = data;
        written[address] = 1'b1;
        write_index++;
      end
    end
  end

  // RECORD EVENTS
  int event_index = 0;
  int sample_cycle [MAX_SAMPLES];

  always @(posedge clk) begin
    if (!rst && (record_start || record_done)) begin
      automatic logic [3:0] kind = record_start ? 4'd1 : 4'd2;
      automatic int n = int'(events[event_index][31:0]);
      if (record_start && record_done) begin
        $error("record_start and record_done together");
        errors++;
      end
      if (event_index >= meta[2] || kind != events[event_index][35:32]) begin
        $error("unexpected record event %0d at cycle %0d", kind, cycle);
        errors++;
      end else if (cycle - sample_cycle[n] > 2) begin
        $error("record event %0d for sample %0d came %0d cycles late", kind, n, cycle - sample_cycle[n]);
        errors++;
      end
      event_index++;
    end
  end

  // COPY READER
  // Reads random words in most cycles, so reads meet capture writes. A read
  // in the cycle after a busy flag of its SRAM would collide with the write.
  logic [1:0]  busy_previous = '0;
  logic [64:0] read_expected [$];
  logic        read_pending [2] = '{1'b0, 1'b0};
  int          reads = 0;
  int          blocked = 0;

  always @(posedge clk) begin
    if (!rst && copy_request && busy_previous[copy_address[8]]) begin
      $error("copy read of SRAM %0d in the cycle of a capture write", copy_address[8]);
      errors++;
    end
    busy_previous <= capture_busy;
    read_pending[1] <= read_pending[0];
    read_pending[0] <= copy_request;
    if (copy_request) begin
      read_expected.push_back({written[copy_address], shadow[copy_address]});
    end
    if (!rst && read_pending[1]) begin
      automatic logic [64:0] expected = read_expected.pop_front();
      if (expected[64] && copy_data !== expected[63:0]) begin
        $error("copy read: got %016x, expected %016x", copy_data, expected[63:0]);
        errors++;
      end
      reads++;
    end
  end

  // Stimulus changes on the falling edge, clear of the gated clocks.
  always @(negedge clk) begin
    automatic logic [8:0] address = 9'($urandom_range(0, 511));
    automatic logic       want = !rst && $urandom_range(0, 3) != 0;
    copy_request = want && !busy_previous[address[8]];
    copy_address = address;
    if (want && busy_previous[address[8]]) begin
      blocked++;
    end
  end

  // SAMPLES
  initial begin
    foreach (written[w]) begin
      written[w] = 1'b0;
    end
    $readmemh({`BUILD_DIR, "/meta.hex"}, meta);
    $readmemh({`BUILD_DIR, "/stim.hex"}, stim);
    $readmemh({`BUILD_DIR, "/writes.hex"}, writes);
    $readmemh({`BUILD_DIR, "/events.hex"}, events);

    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    for (int n = 0; n < meta[0]; n++) begin
      repeat (int'(stim[n][83:68]) - 1) @(negedge clk);
      clean_valid = 1'b1;
      clean_data  = stim[n][31:0];
      acq_word    = stim[n][63:32];
      acq_run     = stim[n][64];
      sample_cycle[n] = cycle;
      @(negedge clk);
      clean_valid = 1'b0;
      clean_data  = {$urandom};
      acq_run     = 1'($urandom);
      acq_word    = {$urandom};
    end
    repeat (40) @(negedge clk);

    if (write_index != meta[1]) begin
      $error("%0d capture writes, expected %0d", write_index, meta[1]);
      errors++;
    end
    if (event_index != meta[2]) begin
      $error("%0d record events, expected %0d", event_index, meta[2]);
      errors++;
    end
    $display("acquire: %0d samples, %0d writes, %0d copy reads, %0d blocked", meta[0], write_index, reads, blocked);
    if (errors == 0) begin
      $display("ACQUIRE UNIT TEST PASSED");
    end else begin
      $display("ACQUIRE UNIT TEST FAILED: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000000;
    $display("ACQUIRE UNIT TEST FAILED: watchdog");
    $finish;
  end

endmodule
