// Unit testbench of the control unit with stubbed lanes, acquisition and peak search.
`timescale 1ns/1ps

module control_tb;

  localparam int LANES = 2;
  localparam int SLOTS = 8 * LANES;
  localparam int RECORD_LAST = 32863;
  localparam int SEARCH_CYCLES = 12000;          // record_done to search_done
  localparam int MAX_OPS = 256;
  localparam int MAX_LIST = 64;

  // VECTORS
  logic [31:0]  meta [5];
  logic [135:0] ops [MAX_OPS];
  logic [131:0] search [MAX_LIST];
  logic [71:0]  installs [MAX_LIST];
  logic [63:0]  starts [MAX_LIST];
  int rounds;
  int op_count;
  int search_count;
  int install_count;
  int start_count;

  // DUT PORTS
  logic                 clk = 1'b0;
  logic                 rst = 1'b1;
  logic                 reg_request = 1'b0;
  logic                 reg_write = 1'b0;
  logic [11:2]          reg_address = '0;
  logic [31:0]          reg_write_data = '0;
  logic [3:0]           reg_strobe = '0;
  logic                 reg_ack;
  logic [31:0]          reg_read_data;
  logic                 reg_error;
  logic                 irq_level;
  logic                 bc_valid = 1'b0;
  logic [47:0]          bc_data = '0;
  logic                 round_start = 1'b0;
  logic                 overrun = 1'b0;
  logic                 clean_valid = 1'b0;
  logic [SLOTS-1:0]     active;
  logic [SLOTS-1:0]     release_slots;
  logic [LANES-1:0]     install_valid;
  logic [2:0]           install_slot;
  logic [31:0]          install_freq;
  logic [3:0]           mu_shift;
  logic [4:0]           kp_shift;
  logic [4:0]           ki_shift;
  logic [4:0]           wmin;
  logic [4:0]           rel_level;
  logic [7:0]           rel_time;
  logic                 acq_run;
  logic [31:0]          acq_word;
  logic                 record_start;
  logic                 record_done;
  logic                 search_busy;
  logic                 search_done = 1'b0;
  logic [3:0]           candidate_valid = '0;
  logic [3:0][31:0]     candidate_offset = '0;
  logic [7:0]           window;
  logic [31:0]          threshold;

  sce_control #(.LANES(LANES)) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_strobe       (reg_strobe),
    .reg_ack          (reg_ack),
    .reg_read_data    (reg_read_data),
    .reg_error        (reg_error),
    .irq_level        (irq_level),
    .bc_valid         (bc_valid),
    .bc_data          (bc_data),
    .round_start      (round_start),
    .overrun          (overrun),
    .clean_valid      (clean_valid),
    .active           (active),
    .auto_release     ('0),
    .release_slots    (release_slots),
    .install_valid    (install_valid),
    .install_slot     (install_slot),
    .install_freq     (install_freq),
    .mu_shift         (mu_shift),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .wmin             (wmin),
    .rel_level        (rel_level),
    .rel_time         (rel_time),
    .acq_run          (acq_run),
    .acq_word         (acq_word),
    .record_start     (record_start),
    .record_done      (record_done),
    .search_busy      (search_busy),
    .search_done      (search_done),
    .candidate_valid  (candidate_valid),
    .candidate_offset (candidate_offset),
    .window           (window),
    .threshold        (threshold)
  );

  always #0.4715 clk = ~clk;

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("CONTROL FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // CYCLES AND ROUNDS
  int cycle = 0;
  int round_index = -1;
  int clean_index = 0;
  int round_cycles [$];
  int clean_cycles [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    round_start <= round_cycles.size() > 0 && round_cycles[0] == cycle;
    clean_valid <= clean_cycles.size() > 0 && clean_cycles[0] == cycle;
    if (round_cycles.size() > 0 && round_cycles[0] == cycle) begin
      void'(round_cycles.pop_front());
    end
    if (clean_cycles.size() > 0 && clean_cycles[0] == cycle) begin
      void'(clean_cycles.pop_front());
    end
  end

  // LANE STUB
  // Installs of a round become active with the next round start, then releases apply.
  logic [SLOTS-1:0] installed;
  int install_seen = 0;

  always @(posedge clk) begin
    if (rst) begin
      active    <= '0;
      installed <= '0;
    end else begin
      if (round_start) begin
        active      <= (active | installed) & ~release_slots;
        installed   <= '0;
        round_index <= round_index + 1;
      end
      for (int l = 0; l < LANES; l++) begin
        if (install_valid[l]) begin
          installed[8 * l + int'(install_slot)] <= 1'b1;
          if (install_seen >= install_count) begin
            fail($sformatf("unexpected install in round %0d slot %0d", round_index, 8 * l + int'(install_slot)));
          end else if (installs[install_seen] !== {32'(round_index), 8'(8 * l + int'(install_slot)), install_freq}) begin
            fail($sformatf("install round %0d slot %0d word %08h, expected round %0d slot %0d word %08h",
                           round_index, 8 * l + int'(install_slot), install_freq,
                           installs[install_seen][71:40], installs[install_seen][39:32], installs[install_seen][31:0]));
          end
          install_seen++;
        end
      end
      if ($countones(install_valid) > 1) begin
        fail("install_valid on more than one lane");
      end
    end
  end

  // ACQUISITION AND SEARCH STUB
  logic recording = 1'b0;
  int   sample_count = 0;
  int   start_seen = 0;
  int   search_seen = 0;
  int   search_at = -1;

  always @(posedge clk) begin
    record_start <= 1'b0;
    record_done  <= 1'b0;
    if (rst) begin
      recording   <= 1'b0;
      search_busy <= 1'b0;
    end else begin
      if (clean_valid) begin
        clean_index <= clean_index + 1;
        if (acq_run && !recording) begin
          record_start <= 1'b1;
          recording    <= 1'b1;
          sample_count <= 1;
          if (start_seen >= start_count) begin
            fail($sformatf("unexpected record start at clean sample %0d", clean_index));
          end else if (starts[start_seen] !== {32'(clean_index), acq_word}) begin
            fail($sformatf("record start at %0d word %08h, expected at %0d word %08h", clean_index, acq_word,
                           starts[start_seen][63:32], starts[start_seen][31:0]));
          end
          start_seen++;
        end else if (acq_run && sample_count == RECORD_LAST) begin
          record_done <= 1'b1;
          recording   <= 1'b0;
          search_busy <= 1'b1;
          search_at   <= cycle + SEARCH_CYCLES;
        end else if (acq_run) begin
          sample_count <= sample_count + 1;
        end else begin
          recording <= 1'b0;
        end
      end
      if (search_done) begin
        search_busy <= 1'b0;
      end
    end
  end

  always @(negedge clk) begin
    search_done <= 1'b0;
    if (cycle == search_at) begin
      if (search_seen >= search_count) begin
        fail("more search results needed than given");
      end else begin
        search_done      <= 1'b1;
        candidate_valid  <= search[search_seen][131:128];
        candidate_offset <= search[search_seen][127:0];
      end
      search_seen++;
    end
  end

  // REGISTER ACCESS
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data);
    @(negedge clk);
    reg_request    <= 1'b1;
    reg_write      <= write;
    reg_address    <= address[11:2];
    reg_write_data <= data;
    reg_strobe     <= strobe;
    @(negedge clk);
    reg_request <= 1'b0;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack the cycle after a request to %03h", address));
    end
    if (reg_error !== 1'b0) begin
      fail($sformatf("reg_error on %03h", address));
    end
    read_data = reg_read_data;
  endtask

  task automatic run_op(input logic [135:0] op);
    logic [31:0] read_data;
    logic [3:0]  kind;

    kind = op[103:100];
    if (kind == 4'd1) begin
      access(1'b1, op[95:84], op[63:32], op[99:96], read_data);
    end else if (kind == 4'd2) begin
      access(1'b0, op[95:84], '0, 4'h0, read_data);
      if (read_data !== op[31:0]) begin
        fail($sformatf("read of %03h before round %0d gave %08h, expected %08h", op[95:84], op[135:104],
                       read_data, op[31:0]));
      end
    end else begin
      @(negedge clk);
      bc_valid <= 1'b1;
      bc_data  <= op[79:32];
      @(negedge clk);
      bc_valid <= 1'b0;
      repeat (2) @(negedge clk);
    end
  endtask

  // ROUND SEQUENCE
  int unsigned random_state = 32'h1234_5678;

  function automatic int spacing();
    random_state = random_state * 1664525 + 1013904223;
    return (random_state[31:29] < 3'd5) ? 9 : 8;
  endfunction

  initial begin
    int op_index;
    int strobe_cycle;

    $readmemh({`BUILD_DIR, "/meta.hex"}, meta);
    rounds        = int'(meta[0]);
    op_count      = int'(meta[1]);
    search_count  = int'(meta[2]);
    install_count = int'(meta[3]);
    start_count   = int'(meta[4]);
    $readmemh({`BUILD_DIR, "/ops.hex"}, ops, 0, op_count - 1);
    $readmemh({`BUILD_DIR, "/search.hex"}, search, 0, search_count - 1);
    $readmemh({`BUILD_DIR, "/installs.hex"}, installs, 0, install_count - 1);
    $readmemh({`BUILD_DIR, "/starts.hex"}, starts, 0, start_count - 1);

    repeat (10) @(negedge clk);
    rst <= 1'b0;
    repeat (4) @(negedge clk);
    if (window !== 8'd32 || threshold !== 32'h1000 || mu_shift !== 4'd6 || kp_shift !== 5'd4
        || ki_shift !== 5'd20 || wmin !== 5'd4 || rel_level !== 5'd3 || rel_time !== 8'd0) begin
      fail("register outputs differ from their reset values");
    end

    op_index = 0;
    strobe_cycle = cycle;
    for (int n = 0; n < rounds; n++) begin
      if (op_index < op_count && int'(ops[op_index][135:104]) == n) begin
        while (cycle < strobe_cycle + 20) begin
          @(negedge clk);
        end
        while (op_index < op_count && int'(ops[op_index][135:104]) == n) begin
          run_op(ops[op_index]);
          op_index++;
        end
        strobe_cycle = cycle + 2;
      end else begin
        strobe_cycle = strobe_cycle + spacing();
      end
      round_cycles.push_back(strobe_cycle + 1);
      clean_cycles.push_back(strobe_cycle + 15);
      while (cycle < strobe_cycle) begin
        @(negedge clk);
      end
    end
    repeat (40) @(negedge clk);

    if (install_seen != install_count) begin
      fail($sformatf("%0d installs seen, %0d expected", install_seen, install_count));
    end
    if (start_seen != start_count) begin
      fail($sformatf("%0d record starts seen, %0d expected", start_seen, start_count));
    end
    if (irq_level !== 1'b0) begin
      fail("irq_level set with IRQ_ENABLE clear");
    end
    if (failures != 0) begin
      $fatal(1, "CONTROL UNIT TEST FAILED (%0d)", failures);
    end
    $display("CONTROL UNIT TEST PASSED: %0d rounds, %0d installs, %0d record starts, %0d searches",
             rounds, install_seen, start_seen, search_seen);
    $finish;
  end

endmodule
