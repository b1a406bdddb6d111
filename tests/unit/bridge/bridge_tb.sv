// Unit testbench of the APB bridge and the register file behind it.
`timescale 1ns/1ps

module bridge_tb;

  localparam int LANES = 2;
  localparam int SLOTS = 8 * LANES;
  localparam int MAX_OPS = 4096;
  localparam int HANG_LIMIT = 24;                 // apb_clk cycles before a transfer counts as hung
  localparam real RESET_NS = 40.0;                // minimum length of either reset

  localparam logic [11:0] THRESHOLD = 12'h014;
  localparam logic [11:0] EVENT = 12'h01C;
  localparam logic [11:0] IRQ_ENABLE = 12'h020;
  localparam logic [11:0] ID = 12'h000;

  // SETTINGS
  real clk_period = 0.943;
  real apb_period = 10.0;
  real apb_phase = 3.1;
  bit  func_timing = 1'b1;                        // cycle counts and reset windows hold at 943 ps only

  // VECTORS
  logic [31:0]  meta [2];
  logic [119:0] ops [MAX_OPS];
  int op_count;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic rst;
  logic apb_rst;

  initial begin
    void'($value$plusargs("clk_period=%f", clk_period));
    void'($value$plusargs("apb_period=%f", apb_period));
    void'($value$plusargs("apb_phase=%f", apb_phase));
    func_timing = !$test$plusargs("slow_clk");
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(apb_phase);
        forever #(apb_period / 2.0) apb_clk = ~apb_clk;
      end
    join_none
  end

  sce_reset_sync u_main_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  sce_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .reset_n   (apb_rst_n),
    .test_mode (1'b0),
    .rst       (apb_rst)
  );

  // DUT
  logic             apb_psel = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite = 1'b0;
  logic [11:0]      apb_paddr = '0;
  logic [31:0]      apb_pwdata = '0;
  logic [3:0]       apb_pstrb = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;
  logic             irq;
  logic             reg_request;
  logic             reg_write;
  logic [11:2]      reg_address;
  logic [31:0]      reg_write_data;
  logic [3:0]       reg_strobe;
  logic             reg_ack;
  logic [31:0]      reg_read_data;
  logic             reg_error;
  logic             irq_level;
  logic             bc_valid = 1'b0;
  logic [47:0]      bc_data = '0;
  logic             round_start = 1'b0;
  logic             overrun = 1'b0;
  logic [SLOTS-1:0] active = '0;
  logic [SLOTS-1:0] auto_release = '0;
  logic [SLOTS-1:0] release_slots;
  logic [LANES-1:0] install_valid;
  logic [2:0]       install_slot;
  logic [31:0]      install_freq;
  logic [3:0]       mu_shift;
  logic [4:0]       kp_shift;
  logic [4:0]       ki_shift;
  logic [4:0]       wmin;
  logic [4:0]       rel_level;
  logic [7:0]       rel_time;
  logic             acq_run;
  logic [31:0]      acq_word;
  logic [7:0]       window;
  logic [31:0]      threshold;

  sce_apb_bridge u_bridge (
    .apb_clk        (apb_clk),
    .apb_rst        (apb_rst),
    .apb_psel       (apb_psel),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr[11:2]),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .irq            (irq),
    .clk            (clk),
    .rst            (rst),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_strobe     (reg_strobe),
    .reg_ack        (reg_ack),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error),
    .irq_level      (irq_level)
  );

  sce_control #(.LANES(LANES)) u_control (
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
    .clean_valid      (1'b0),
    .active           (active),
    .auto_release     (auto_release),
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
    .record_start     (1'b0),
    .record_done      (1'b0),
    .search_busy      (1'b0),
    .search_done      (1'b0),
    .candidate_valid  ('0),
    .candidate_offset ('0),
    .window           (window),
    .threshold        (threshold)
  );

  // FAILURES
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("BRIDGE FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // APB MONITOR
  // pready must be low from the fourth apb_clk edge of an APB reset on
  int edges_in_apb_reset = 0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      edges_in_apb_reset++;
      if (edges_in_apb_reset >= 4 && apb_pready !== 1'b0) begin
        fail("apb_pready high during the APB reset");
      end
    end else begin
      edges_in_apb_reset = 0;
      if (apb_pready === 1'b0 && apb_pslverr !== 1'b0) begin
        fail("apb_pslverr high outside the completion cycle");
      end
    end
  end

  // APB REQUESTER
  // The requester drives and samples at the falling edge; the DUT samples at the rising edge.
  logic [31:0] last_data;
  logic        last_error;
  logic        last_irq;
  int          last_cycles;
  logic        last_aborted;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit start_now = 1'b0);
    if (!start_now) begin
      @(negedge apb_clk);
    end
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    apb_pstrb   <= write ? strobe : 4'h0;
    last_aborted = 1'b0;
    last_cycles  = 1;
    @(posedge apb_clk);
    @(negedge apb_clk);
    apb_penable <= 1'b1;
    forever begin
      if (!apb_rst_n) begin
        last_aborted = 1'b1;
        break;
      end
      if ($isunknown(apb_pready)) begin
        fail($sformatf("apb_pready unknown in a transfer to %03h", address));
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      if (last_cycles > HANG_LIMIT) begin
        fail($sformatf("transfer to %03h hung", address));
        last_aborted = 1'b1;
        break;
      end
      last_cycles++;
      @(negedge apb_clk);
    end
    last_cycles++;
    last_data  = apb_prdata;
    last_error = apb_pslverr;
    last_irq   = irq;
    if (!last_aborted) begin
      @(posedge apb_clk);
    end
    #0.1;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expect_data,
                                 input string what);
    apb_access(1'b0, address, '0, 4'h0);
    if (last_error !== 1'b0 || last_data !== expect_data) begin
      fail($sformatf("%s: read of %03h gave %08h error %b, expected %08h", what, address, last_data,
                     last_error, expect_data));
    end
  endtask

  task automatic apb_write_ok(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data, 4'hF);
    if (last_error !== 1'b0) begin
      fail($sformatf("write of %03h completed with an error", address));
    end
  endtask

  // CLK-DOMAIN STIMULUS
  task automatic clk_pulse_overrun();
    @(negedge clk);
    overrun <= 1'b1;
    @(negedge clk);
    overrun <= 1'b0;
  endtask

  int          install_count = 0;
  logic [4:0]  install_seen_slot;
  logic [31:0] install_seen_freq;

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (install_valid[l]) begin
        install_count     <= install_count + 1;
        install_seen_slot <= 5'(8 * l) + 5'(install_slot);
        install_seen_freq <= install_freq;
      end
    end
  end

  int installs_before;

  task automatic run_op(input logic [119:0] op);
    logic [3:0]  kind;
    logic [3:0]  error;
    logic [3:0]  strobe;
    logic [11:0] address;
    logic [47:0] data;
    logic [47:0] expect_value;

    {kind, error, strobe, address, data, expect_value} = op[119:0];
    case (kind)
      4'd1: begin
        apb_access(1'b1, address, data[31:0], strobe);
        if (last_error !== error[0]) begin
          fail($sformatf("write of %03h: apb_pslverr %b, expected %b", address, last_error, error[0]));
        end
      end
      4'd2: begin
        apb_access(1'b0, address, '0, 4'h0);
        if (last_error !== error[0] || last_data !== expect_value[31:0]) begin
          fail($sformatf("read of %03h gave %08h error %b, expected %08h error %b", address, last_data,
                         last_error, expect_value[31:0], error[0]));
        end
      end
      4'd3: begin
        @(negedge clk);
        if (release_slots !== expect_value[SLOTS-1:0]) begin
          fail($sformatf("release_slots %04h before a round start, expected %04h", release_slots,
                         expect_value[SLOTS-1:0]));
        end
        installs_before = install_count;
        round_start <= 1'b1;
        @(negedge clk);
        round_start <= 1'b0;
        repeat (6) @(negedge clk);
        if (release_slots !== '0) begin
          fail("release_slots not cleared after the round start");
        end
      end
      4'd4: begin
        @(negedge clk);
        bc_valid <= 1'b1;
        bc_data  <= data;
        @(negedge clk);
        bc_valid <= 1'b0;
        repeat (2) @(negedge clk);
      end
      default: begin
        if (install_count - installs_before != int'(expect_value[40])
            || (expect_value[40] && {install_seen_slot, install_seen_freq} !== expect_value[36:0])) begin
          fail($sformatf("%0d installs, last slot %0d word %08h, expected %0d slot %0d word %08h",
                         install_count - installs_before, install_seen_slot, install_seen_freq,
                         expect_value[40], expect_value[36:32], expect_value[31:0]));
        end
      end
    endcase
  endtask

  // RESET HELPERS
  task automatic main_reset(input real length);
    rst_n <= 1'b0;
    #(length);
    rst_n <= 1'b1;
  endtask

  task automatic settle_after_reset();
    repeat (8) @(negedge apb_clk);
  endtask

  // SECTIONS
  task automatic register_map();
    for (int i = 0; i < op_count; i++) begin
      run_op(ops[i]);
    end
    $display("register map: %0d operations", op_count);
  endtask

  task automatic event_and_irq();
    apb_write_ok(IRQ_ENABLE, 32'h0000_001F);
    apb_write_ok(EVENT, 32'h0000_001F);
    if (last_irq !== 1'b0) begin
      fail("irq high with no event");
    end
    clk_pulse_overrun();
    repeat (4) @(negedge apb_clk);
    if (irq !== 1'b1) begin
      fail("irq low after an overrun event");
    end
    apb_read_expect(EVENT, 32'h0000_0004, "EVENT after an overrun");

    // The clearing write completes only after irq has fallen
    apb_access(1'b1, EVENT, 32'h0000_0004, 4'h1);
    if (last_irq !== 1'b0) begin
      fail("irq still high when the EVENT clearing write completed");
    end
    apb_read_expect(EVENT, 32'h0, "EVENT after clearing");

    // irq follows an IRQ_ENABLE write before the write completes, both ways
    clk_pulse_overrun();
    repeat (4) @(negedge apb_clk);
    apb_access(1'b1, IRQ_ENABLE, 32'h0, 4'hF);
    if (last_irq !== 1'b0) begin
      fail("irq still high when the IRQ_ENABLE write completed");
    end
    apb_access(1'b1, IRQ_ENABLE, 32'h0000_0004, 4'hF);
    if (last_irq !== 1'b1) begin
      fail("irq still low when the IRQ_ENABLE write completed");
    end

    // A clear without a strobe on byte 0 clears nothing
    apb_access(1'b1, EVENT, 32'h0000_00FF, 4'hE);
    apb_read_expect(EVENT, 32'h0000_0004, "EVENT after a clear without byte 0");

    // An event in the clearing cycle sets the bit again
    fork
      apb_access(1'b1, EVENT, 32'h0000_0004, 4'h1);
      begin
        @(negedge clk iff reg_request);
        overrun <= 1'b1;
        @(negedge clk);
        overrun <= 1'b0;
      end
    join
    if (last_irq !== 1'b1) begin
      fail("irq low after an event in the clearing cycle");
    end
    apb_read_expect(EVENT, 32'h0000_0004, "EVENT after an event in the clearing cycle");

    // Weak-weight release from a lane
    @(negedge clk);
    auto_release <= 16'h0100;
    @(negedge clk);
    auto_release <= '0;
    apb_read_expect(EVENT, 32'h0000_0006, "EVENT after a weak-weight release");
    apb_write_ok(EVENT, 32'h0000_001F);
    apb_write_ok(IRQ_ENABLE, 32'h0);
    apb_read_expect(EVENT, 32'h0, "EVENT at the end");
    $display("events and irq: done");
  endtask

  int single_min = 1000;
  int single_max = 0;
  int chained_max = 0;

  task automatic transfer_cycles();
    for (int i = 0; i < 64; i++) begin
      bit chained;
      chained = i > 0 && $urandom_range(0, 1) == 1;
      if (!chained) begin
        repeat ($urandom_range(1, 3)) @(negedge apb_clk);
      end
      if (i % 2 == 0) begin
        apb_access(1'b1, THRESHOLD, 32'(i), 4'hF);
      end else begin
        apb_access(1'b0, THRESHOLD, '0, 4'h0);
        if (last_data !== 32'(i - 1)) begin
          fail("read back of THRESHOLD in the timing run");
        end
      end
      if (chained) begin
        chained_max = (last_cycles > chained_max) ? last_cycles : chained_max;
      end else begin
        single_min = (last_cycles < single_min) ? last_cycles : single_min;
        single_max = (last_cycles > single_max) ? last_cycles : single_max;
      end
    end
    $display("transfer cycles: single %0d to %0d, back to back up to %0d", single_min, single_max,
             chained_max);
    if (func_timing && (single_max > 5 || chained_max > 6)) begin
      fail("a transfer took more apb_clk cycles than derived");
    end
  endtask

  // Main reset starting in each apb_clk cycle of a read, at ten points of each cycle.
  // A read whose acknowledge was seen on the APB side must complete normally.
  logic ack_crossed;

  always @(posedge apb_clk) begin
    if (u_bridge.ack_seen === 1'b1 && u_bridge.request_q === 1'b1) begin
      ack_crossed <= 1'b1;
    end
  end

  task automatic main_reset_in_read();
    int normal [8];
    int errors [8];

    for (int j = 0; j < 8; j++) begin
      normal[j] = 0;
      errors[j] = 0;
      for (int f = 0; f < 10; f++) begin
        logic [31:0] value;
        value = $urandom() | 32'h0100_0000;
        apb_write_ok(THRESHOLD, value);
        @(negedge apb_clk);
        ack_crossed <= 1'b0;
        fork
          apb_access(1'b0, THRESHOLD, '0, 4'h0, 1'b1);
          begin
            #(j * apb_period + (f + 0.5) * apb_period / 10.0);
            main_reset(RESET_NS);
          end
        join
        if (last_aborted) begin
          fail($sformatf("read with a main reset in cycle %0d did not complete", j));
        end else if (last_error === 1'b1 && last_data === 32'h0 && ack_crossed) begin
          fail($sformatf("read with a main reset in cycle %0d failed after its acknowledge crossed", j));
        end else if (last_error === 1'b1 && last_data === 32'h0) begin
          errors[j]++;
        end else if (last_error === 1'b0 && last_data === value) begin
          normal[j]++;
        end else begin
          fail($sformatf("read with a main reset in cycle %0d gave %08h error %b (held %08h)", j, last_data,
                         last_error, value));
        end
        wait (rst_n === 1'b1);
        settle_after_reset();
        apb_read_expect(THRESHOLD, 32'h0000_1000, "THRESHOLD after a main reset");
      end
      $display("main reset in cycle %0d of a read: %0d normal, %0d with error", j, normal[j], errors[j]);
    end
    if (errors[0] != 10 || normal[7] != 10) begin
      fail("a read cut by a main reset at its start or after its end gave the other outcome");
    end
  endtask

  // Transfers starting in each apb_clk cycle after the main reset ends
  task automatic access_after_main_reset();
    for (int d = 0; d < 7; d++) begin
      int normal;
      int errors;
      normal = 0;
      errors = 0;
      for (int f = 0; f < 4; f++) begin
        @(posedge apb_clk);
        #(0.7 + f * 2.3);
        main_reset(RESET_NS);
        repeat (d) @(posedge apb_clk);
        #0.1;
        apb_access(1'b0, ID, '0, 4'h0, 1'b1);
        if (last_aborted) begin
          fail($sformatf("read in cycle %0d after the main reset did not complete", d));
        end else if (last_error === 1'b1 && last_data === 32'h0) begin
          errors++;
        end else if (last_error === 1'b0 && last_data === 32'h5CE0_0000 + LANES) begin
          normal++;
        end else begin
          fail($sformatf("read in cycle %0d after the main reset gave %08h error %b", d, last_data, last_error));
        end
        settle_after_reset();
      end
      $display("read starting in cycle %0d after the main reset: %0d normal, %0d with error", d, normal, errors);
      if (func_timing && ((d <= 1 && normal != 0) || (d >= 4 && errors != 0))) begin
        fail($sformatf("read starting in cycle %0d after the main reset is outside its window", d));
      end
    end
  endtask

  // APB reset starting in each apb_clk cycle of a write
  task automatic apb_reset_in_write();
    real fractions [3] = '{1.3, 5.1, 8.7};
    logic [31:0] old_value;

    old_value = 32'h0000_1000;
    for (int j = 0; j < 8; j++) begin
      int taken;
      taken = 0;
      foreach (fractions[f]) begin
        logic [31:0] value;
        value = $urandom() | 32'h0200_0000;
        @(negedge apb_clk);
        fork
          apb_access(1'b1, THRESHOLD, value, 4'hF, 1'b1);
          begin
            #(j * apb_period + fractions[f] * apb_period / 10.0);
            apb_rst_n <= 1'b0;
            #(RESET_NS);
            apb_rst_n <= 1'b1;
          end
        join
        wait (apb_rst_n === 1'b1);
        @(posedge apb_clk);
        #0.1;
        apb_access(1'b0, THRESHOLD, '0, 4'h0, 1'b1);
        if (last_aborted || last_error !== 1'b0) begin
          fail($sformatf("read in the first cycle after an APB reset in cycle %0d of a write failed", j));
        end else if (last_data === value) begin
          taken++;
          old_value = value;
        end else if (last_data !== old_value) begin
          fail($sformatf("write cut by an APB reset in cycle %0d left %08h (old %08h, new %08h)", j,
                         last_data, old_value, value));
        end
        repeat (2) @(negedge apb_clk);
      end
      $display("APB reset in cycle %0d of a write: %0d of 3 took effect", j, taken);
    end
  endtask

  // Both resets at their minimum length, together
  task automatic both_resets();
    apb_write_ok(THRESHOLD, 32'h1357_9BDF);
    apb_write_ok(12'h040, 32'h2468_ACE0);
    @(negedge clk);
    fork
      main_reset(RESET_NS);
      begin
        apb_rst_n <= 1'b0;
        #(RESET_NS);
        apb_rst_n <= 1'b1;
      end
    join
    repeat (4) @(posedge apb_clk);
    #0.1;
    apb_access(1'b0, THRESHOLD, '0, 4'h0, 1'b1);
    if (func_timing && (last_error !== 1'b0 || last_data !== 32'h0000_1000)) begin
      fail("THRESHOLD after both resets");
    end
    settle_after_reset();
    apb_read_expect(12'h040, 32'h0, "HARM[0] after both resets");
    apb_read_expect(ID, 32'h5CE0_0000 + LANES, "ID after both resets");
  endtask

  initial begin
    string folder;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors folder given");
    end
    $readmemh({folder, "/meta.hex"}, meta);
    op_count = int'(meta[0]);
    $readmemh({folder, "/ops.hex"}, ops, 0, op_count - 1);
    active = meta[1][SLOTS-1:0];

    // Both resets fall after time 0, so the synchronizers see an edge in four-state simulation too
    #1;
    rst_n     <= 1'b0;
    apb_rst_n <= 1'b0;
    #(RESET_NS);
    rst_n     <= 1'b1;
    apb_rst_n <= 1'b1;
    settle_after_reset();

    register_map();
    event_and_irq();
    transfer_cycles();
    main_reset_in_read();
    access_after_main_reset();
    apb_reset_in_write();
    both_resets();

    if (failures != 0) begin
      $fatal(1, "BRIDGE UNIT TEST FAILED (%0d)", failures);
    end
    $display("BRIDGE UNIT TEST PASSED");
    $finish;
  end

  initial begin
    #(2ms);
    $fatal(1, "BRIDGE UNIT TEST TIMED OUT");
  end

endmodule
