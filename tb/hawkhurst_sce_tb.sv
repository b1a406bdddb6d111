// Self-checking top-level testbench of the spur cancellation engine.
`timescale 1ns/1ps

module hawkhurst_sce_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_LOOP         = 12'h008;
  localparam logic [11:0] ADDR_WEAK         = 12'h00C;
  localparam logic [11:0] ADDR_SEARCH       = 12'h010;
  localparam logic [11:0] ADDR_THRESHOLD    = 12'h014;
  localparam logic [11:0] ADDR_STATUS       = 12'h018;
  localparam logic [11:0] ADDR_EVENT        = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h020;
  localparam logic [11:0] ADDR_ACTIVE       = 12'h024;
  localparam logic [11:0] ADDR_RELEASE      = 12'h028;
  localparam logic [11:0] ADDR_HARM_ENABLE  = 12'h02C;
  localparam logic [11:0] ADDR_PLAN         = 12'h030;
  localparam logic [11:0] ADDR_INSTALL_FREQ = 12'h034;
  localparam logic [11:0] ADDR_INSTALL      = 12'h038;
  localparam logic [11:0] ADDR_HARM         = 12'h040;
  localparam logic [11:0] ADDR_SLOT_FREQ    = 12'h080;
  localparam logic [11:0] ADDR_SLOT_ENTRY   = 12'h100;

  localparam logic [31:0] ID_CODE = 32'h5CE0_0000;

  // TIMING
  localparam int  LATENCY        = 15;     // launch edge of cln_valid after the sampling edge
  localparam int  LATENCY_LIMIT  = 18;
  localparam int  MIN_SPACING    = 8;
  localparam real RESET_NS       = 40.0;   // minimum length of either reset
  localparam int  APB_WAIT_LIMIT = 64;     // apb_clk cycles before a transfer counts as hung

  // CASE STORAGE
  // Each line gets one bit above its field, set before the load, which
  // $readmemh clears, so a short file shows in two-state simulation too.
  localparam int MAX_STROBES = 1 << 18;
  localparam int MAX_OPS     = 1 << 14;

  logic [64:0] case_meta [0:0];
  logic [48:0] case_stim [0:MAX_STROBES-1];
  logic [33:0] case_exp  [0:MAX_STROBES-1];
  logic [96:0] case_ops  [0:MAX_OPS-1];

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_valid = 1'b0;
  logic [31:0] rx_data = '0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         cln_valid;
  wire  [31:0] cln_data;
  wire         irq;
  logic        bc_in_valid = 1'b0;
  logic [47:0] bc_in_data = '0;
  wire         bc_out_valid;
  wire  [47:0] bc_out_data;

  hawkhurst_sce dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cln_valid    (cln_valid),
    .cln_data     (cln_data),
    .irq          (irq),
    .bc_in_valid  (bc_in_valid),
    .bc_in_data   (bc_in_data),
    .bc_out_valid (bc_out_valid),
    .bc_out_data  (bc_out_data)
  );

  // SETTINGS
  string test_name     = "";
  string case_root     = "tests/cases";
  real   period_ns     = 0.943;
  real   apb_period_ns = 10.0;
  real   apb_phase_ns  = 3.217;
  int    seed          = 1;
  int    lanes         = 2;
  real   timeout_us    = 0.0;
  bit    verbose       = 1'b0;
  real   deadline_ns   = 200000.0;       // watchdog, replaced for a vector run once its case is read

  // FAILURES
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // CLOCKS
  real clk_high_ns = 0.471;
  real clk_low_ns  = 0.472;

  task automatic run_clk();
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  endtask

  task automatic run_apb_clk();
    #(apb_phase_ns);
    forever begin
      apb_clk = 1'b1;
      #(apb_period_ns / 2.0) apb_clk = 1'b0;
      #(apb_period_ns / 2.0);
    end
  endtask

  // RESET TRACKING
  longint clk_edges        = 0;        // rising clk edges so far
  real    main_fall_time   = 0.0;
  real    main_rise_time   = -1.0e9;
  longint main_fall_edge   = 0;
  longint main_rise_edge   = -1000;
  int     main_fall_count  = 0;
  bit     main_released    = 1'b0;     // rst_n has risen at least once
  real    apb_fall_time    = 0.0;
  real    apb_rise_time    = -1.0e9;
  int     apb_fall_count   = 0;
  bit     apb_released     = 1'b0;
  real    release_time     = -1.0;     // time step of the last reset release by the bench
  event   main_release_event;
  event   apb_release_event;

  // CHECKER STATE
  longint expect_edge  [$];            // sampling edge of each accepted strobe in flight
  int     expect_index [$];
  logic [31:0] expect_data [$];
  bit     expect_check [$];

  bit     vector_mode      = 1'b0;
  bit     passthrough      = 1'b1;     // no slot active, so cln_data must equal rx_data
  bit     have_accepted    = 1'b0;
  longint last_accept_edge = 0;
  int     accepted_count   = 0;
  int     rejected_count   = 0;
  int     ignored_count    = 0;
  int     broadcasts_in_reset = 0;
  int     output_count     = 0;
  int     worst_latency    = -1;
  logic [48:0] bc_previous = '0;

  // STROBE QUEUE
  longint strobe_edge_q  [$];
  logic [31:0] strobe_data_q [$];
  int     strobe_index_q [$];
  int     rx_index = 0;
  longint last_strobe_edge = 0;

  // BROADCAST QUEUE
  logic [47:0] broadcast_q [$];

  // SHADOW REGISTERS
  logic [31:0] shadow           [0:1023];
  logic [31:0] shadow_previous  [0:1023];
  bit          shadow_either    [0:1023];

  // RESET DRIVERS
  task automatic set_main_reset(input logic level);
    rst_n = level;
    if (!level) begin
      main_fall_time  = $realtime;
      main_fall_edge  = clk_edges;
      main_fall_count = main_fall_count + 1;
      have_accepted   = 1'b0;
      expect_edge.delete();
      expect_index.delete();
      expect_data.delete();
      expect_check.delete();
      reset_shadow();
    end else begin
      main_rise_time = $realtime;
      main_rise_edge = clk_edges;
      main_released  = 1'b1;
      release_time   = $realtime;
      ->main_release_event;
    end
  endtask

  task automatic set_apb_reset(input logic level);
    apb_rst_n = level;
    if (!level) begin
      apb_fall_time  = $realtime;
      apb_fall_count = apb_fall_count + 1;
      apb_psel       = 1'b0;
      apb_penable    = 1'b0;
    end else begin
      apb_rise_time = $realtime;
      apb_released  = 1'b1;
      release_time  = $realtime;
      ->apb_release_event;
    end
  endtask

  function automatic bit main_reset_zone(input longint edge_index);
    return !rst_n || (edge_index <= main_rise_edge + 10);
  endfunction

  // SAMPLE DRIVER
  always @(negedge clk) begin
    rx_valid <= 1'b0;
    rx_data  <= random32();
    while (strobe_edge_q.size() != 0 && strobe_edge_q[0] < clk_edges + 1) begin
      if (strobe_index_q[0] >= 0 && vector_mode) begin
        fail($sformatf("strobe %0d missed its edge %0d", strobe_index_q[0], strobe_edge_q[0]));
      end
      void'(strobe_edge_q.pop_front());
      void'(strobe_data_q.pop_front());
      void'(strobe_index_q.pop_front());
    end
    if (strobe_edge_q.size() != 0 && strobe_edge_q[0] == clk_edges + 1) begin
      // A strobe just after a main reset may or may not be accepted, so none is driven there.
      if (vector_mode || !rst_n || clk_edges + 1 > main_rise_edge + 10) begin
        rx_valid <= 1'b1;
        rx_data  <= strobe_data_q[0];
        rx_index <= strobe_index_q[0];
      end
      void'(strobe_edge_q.pop_front());
      void'(strobe_data_q.pop_front());
      void'(strobe_index_q.pop_front());
    end
  end

  // BROADCAST DRIVER
  always @(negedge clk) begin
    bc_in_valid <= 1'b0;
    bc_in_data  <= {16'(random32()), random32()};
    if (broadcast_q.size() != 0) begin
      bc_in_valid <= 1'b1;
      bc_in_data  <= broadcast_q.pop_front();
    end
  end

  // CLK SIDE MONITOR
  always @(posedge clk) begin
    clk_edges = clk_edges + 1;

    if (clk_edges > 2 && {bc_out_valid, bc_out_data} !== bc_previous) begin
      fail($sformatf("bc_out %b %012h, expected %b %012h from the previous edge",
                     bc_out_valid, bc_out_data, bc_previous[48], bc_previous[47:0]));
    end
    bc_previous = {bc_in_valid, bc_in_data};
    if (bc_in_valid) begin
      take_broadcast(bc_in_data);
    end

    if (main_released && !(!rst_n && clk_edges <= main_fall_edge + 4)) begin
      if ($isunknown(cln_valid)) begin
        fail("cln_valid unknown");
      end
      if (scan_out !== 16'h0000) begin
        fail($sformatf("scan_out %04h outside test mode", scan_out));
      end
    end

    if (rx_valid) begin
      take_strobe(clk_edges);
    end

    if (cln_valid === 1'b1) begin
      take_output(clk_edges - 1);
    end

    while (expect_edge.size() != 0 && clk_edges - 1 > expect_edge[0] + LATENCY_LIMIT) begin
      fail($sformatf("strobe %0d sampled at edge %0d has no cln_valid within %0d edges",
                     expect_index[0], expect_edge[0], LATENCY_LIMIT));
      void'(expect_edge.pop_front());
      void'(expect_index.pop_front());
      void'(expect_data.pop_front());
      void'(expect_check.pop_front());
    end
  end

  task automatic take_strobe(input longint edge_index);
    bit accepted;

    if (main_reset_zone(edge_index)) begin
      ignored_count++;
      return;
    end
    accepted = !have_accepted || (edge_index - last_accept_edge >= MIN_SPACING);
    if (vector_mode) begin
      if (case_exp[rx_index][32] !== accepted) begin
        fail($sformatf("strobe %0d: the case says accepted %0d, its spacing of %0d cycles says %0d",
                       rx_index, case_exp[rx_index][32], edge_index - last_accept_edge, accepted));
      end
      accepted = case_exp[rx_index][32];
    end
    if (!accepted) begin
      rejected_count++;
      return;
    end
    have_accepted    = 1'b1;
    last_accept_edge = edge_index;
    accepted_count++;
    expect_edge.push_back(edge_index);
    expect_index.push_back(rx_index);
    if (vector_mode) begin
      expect_data.push_back(case_exp[rx_index][31:0]);
      expect_check.push_back(1'b1);
    end else begin
      expect_data.push_back(rx_data);
      expect_check.push_back(passthrough);
    end
  endtask

  task automatic take_output(input longint launch_edge);
    int latency;

    if (!rst_n || launch_edge <= main_fall_edge + 4) begin
      if (launch_edge > main_fall_edge + 4) begin
        fail($sformatf("cln_valid launched at edge %0d during the main reset", launch_edge));
      end
      return;
    end
    if (expect_edge.size() == 0) begin
      fail($sformatf("cln_valid launched at edge %0d with no accepted strobe in flight", launch_edge));
      return;
    end
    latency = int'(launch_edge - expect_edge[0]);
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (latency != LATENCY) begin
      fail($sformatf("strobe %0d: cln_valid %0d edges after the sampling edge, expected %0d",
                     expect_index[0], latency, LATENCY));
    end
    if (expect_check[0] && cln_data !== expect_data[0]) begin
      fail($sformatf("strobe %0d: cln_data expected %08h, got %08h",
                     expect_index[0], expect_data[0], cln_data));
    end
    output_count++;
    void'(expect_edge.pop_front());
    void'(expect_index.pop_front());
    void'(expect_data.pop_front());
    void'(expect_check.pop_front());
  endtask

  task automatic take_broadcast(input logic [47:0] data);
    int entry;

    if (!rst_n) begin
      if (clk_edges <= main_fall_edge + 4) begin
        fail("bench drove a broadcast too close to the start of a main reset");
      end
      broadcasts_in_reset++;
      return;
    end
    if (clk_edges <= main_rise_edge + 10) begin
      fail("bench drove a broadcast too close to the end of a main reset");
      return;
    end
    entry = int'(data[35:32]);
    shadow[(ADDR_HARM >> 2) + entry] = data[31:0];
    shadow_either[(ADDR_HARM >> 2) + entry] = 1'b0;
    shadow[ADDR_HARM_ENABLE >> 2][entry] = data[36];
    shadow_either[ADDR_HARM_ENABLE >> 2] = 1'b0;
    shadow[ADDR_PLAN >> 2] = {24'h0, data[47:40]};
  endtask

  // APB SIDE MONITOR
  int apb_edges_since_fall = 0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_edges_since_fall++;
      if (apb_edges_since_fall >= 5 && apb_pready !== 1'b0) begin
        fail("apb_pready not low during the APB reset");
      end
    end else begin
      apb_edges_since_fall = 0;
    end
    if (apb_released && main_released && $realtime > apb_rise_time + 3.0 * apb_period_ns) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        fail("apb_pready or apb_pslverr unknown");
      end
      if ($isunknown(irq)) begin
        fail("irq unknown");
      end
    end
  end

  // REGISTER MODEL
  function automatic bit is_mapped(input logic [11:0] address);
    logic [11:0] word;

    word = {address[11:2], 2'b00};
    return (word <= ADDR_INSTALL) ||
           (word >= ADDR_HARM && word < ADDR_HARM + 12'h040) ||
           (word >= ADDR_SLOT_FREQ && word < ADDR_SLOT_FREQ + 12'h060) ||
           (word >= ADDR_SLOT_ENTRY && word < ADDR_SLOT_ENTRY + 12'h060);
  endfunction

  function automatic logic [31:0] rw_mask(input logic [11:0] address);
    logic [11:0] word;

    word = {address[11:2], 2'b00};
    if (word >= ADDR_HARM && word < ADDR_HARM + 12'h040) begin
      return 32'hFFFF_FFFF;
    end
    case (word)
      ADDR_CTRL:         return 32'h0000_0001;
      ADDR_LOOP:         return 32'h001F_1F0F;
      ADDR_WEAK:         return 32'h00FF_1F1F;
      ADDR_SEARCH:       return 32'h00FF_00FF;
      ADDR_THRESHOLD:    return 32'hFFFF_FFFF;
      ADDR_IRQ_ENABLE:   return 32'h0000_001F;
      ADDR_HARM_ENABLE:  return 32'h0000_FFFF;
      ADDR_INSTALL_FREQ: return 32'hFFFF_FFFF;
      default:           return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_ID:        return ID_CODE + 32'(lanes);
      ADDR_LOOP:      return 32'h0014_0406;
      ADDR_WEAK:      return 32'h0000_0304;
      ADDR_SEARCH:    return 32'h0008_0020;
      ADDR_THRESHOLD: return 32'h0000_1000;
      default:        return 32'h0000_0000;
    endcase
  endfunction

  // Bits that a read must match: every bit of a stored register, and the
  // reserved bits of those that change on their own.
  function automatic logic [31:0] read_check_mask(input logic [11:0] address);
    logic [11:0] word;

    word = {address[11:2], 2'b00};
    case (word)
      ADDR_STATUS: return 32'hFFFF_FF08;
      ADDR_EVENT:  return 32'hFFFF_FFE0;
      ADDR_ACTIVE: return ~((32'h1 << (8 * lanes)) - 32'h1);
      default:     return 32'hFFFF_FFFF;
    endcase
  endfunction

  task automatic reset_shadow();
    for (int i = 0; i < 1024; i++) begin
      shadow[i]        = reset_value(12'(i << 2));
      shadow_previous[i] = shadow[i];
      shadow_either[i] = 1'b0;
    end
  endtask

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int word;
    logic [31:0] mask;
    logic [31:0] lanes_written;
    int entry;

    word = int'(address[11:2]);
    lanes_written = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    mask = rw_mask(address) & lanes_written;
    if (mask != 0) begin
      shadow[word] = (shadow[word] & ~mask) | (data & mask);
      shadow_either[word] = 1'b0;
    end
    if ({address[11:2], 2'b00} == ADDR_INSTALL && strobe == 4'hF) begin
      if (int'(data[4:0]) < 8 * lanes) begin
        shadow[(ADDR_SLOT_FREQ >> 2) + int'(data[4:0])]  = shadow[ADDR_INSTALL_FREQ >> 2];
        shadow[(ADDR_SLOT_ENTRY >> 2) + int'(data[4:0])] = {28'h0, data[11:8]};
      end
    end
  endtask

  // APB TRANSFERS
  event        apb_setup_seen;
  real         apb_setup_time = 0.0;
  logic [31:0] apb_last_read = '0;
  bit          apb_last_error = 1'b0;
  bit          apb_last_cut = 1'b0;
  bit          apb_last_irq = 1'b0;
  int          apb_transfer_count = 0;
  int          apb_error_count = 0;
  int          apb_cut_count = 0;

  // Outcome that the specification gives for a transfer whose setup phase
  // is sampled at setup_time: 0 normal, 1 error, 2 either.
  function automatic int main_reset_outcome(input real setup_time);
    int edges;

    if (!rst_n) begin
      edges = $rtoi($floor((setup_time - main_fall_time) / apb_period_ns)) + 1;
      return (edges >= 4) ? 1 : 2;
    end
    edges = $rtoi($floor((setup_time - main_rise_time) / apb_period_ns)) + 1;
    if (edges <= 2) begin
      // Released with the APB reset, the error window and the first-cycle rule of the APB reset overlap.
      return (setup_time - apb_rise_time < 4.0 * apb_period_ns) ? 2 : 1;
    end
    return (edges == 3) ? 2 : 0;
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit immediate);
    int          waits;
    int          outcome;
    int          falls_at_setup;
    int          word;
    logic [31:0] expected;
    logic [31:0] alternative;
    bit          either_value;
    logic [31:0] check_mask;
    bit          mapped;

    apb_last_cut   = 1'b0;
    apb_last_error = 1'b0;
    apb_last_read  = '0;
    if ($realtime != release_time) begin
      immediate = 1'b0;
    end
    if (!immediate) begin
      @(negedge apb_clk);
    end
    if (!apb_rst_n) begin
      apb_last_cut = 1'b1;
      return;
    end
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write ? data : random32();
    apb_pstrb   = write ? strobe : 4'h0;
    apb_pprot   = 3'(random32());

    @(posedge apb_clk or negedge apb_rst_n);
    if (!apb_rst_n) begin
      cut_transfer(write, address, data, strobe);
      return;
    end
    apb_setup_time = $realtime;
    ->apb_setup_seen;
    outcome        = main_reset_outcome(apb_setup_time);
    falls_at_setup = main_fall_count;
    word           = int'(address[11:2]);
    mapped         = is_mapped(address);
    expected       = mapped ? shadow[word] : 32'h0;
    alternative    = shadow_previous[word];
    either_value   = mapped && shadow_either[word];
    check_mask     = mapped ? read_check_mask(address) : 32'hFFFF_FFFF;

    @(negedge apb_clk or negedge apb_rst_n);
    if (!apb_rst_n) begin
      cut_transfer(write, address, data, strobe);
      return;
    end
    apb_penable = 1'b1;

    waits = 0;
    forever begin
      @(posedge apb_clk or negedge apb_rst_n);
      if (!apb_rst_n) begin
        cut_transfer(write, address, data, strobe);
        return;
      end
      if ($isunknown(apb_pready)) begin
        fail($sformatf("apb_pready unknown in a transfer to %03h", address));
      end
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("transfer to %03h not completed after %0d cycles", address, APB_WAIT_LIMIT));
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_last_cut = 1'b1;
        return;
      end
    end
    apb_last_read  = apb_prdata;
    apb_last_error = apb_pslverr;
    apb_last_irq   = irq;
    apb_transfer_count++;
    apb_error_count += int'(apb_last_error === 1'b1);
    if (main_fall_count != falls_at_setup) begin
      outcome = 2;
    end

    if (verbose) begin
      $display("%0.3f ns: %s %03h setup at %0.3f ns, outcome rule %0d, pslverr %b, data %08h",
               $realtime, write ? "write" : "read", address, apb_setup_time, outcome, apb_last_error,
               write ? data : apb_last_read);
    end
    if ($isunknown(apb_pslverr)) begin
      fail($sformatf("apb_pslverr unknown in a transfer to %03h", address));
    end else if (outcome == 1 && !apb_last_error) begin
      fail($sformatf("%s of %03h completed without apb_pslverr inside the main reset window",
                     write ? "write" : "read", address));
    end else if (outcome == 0 && apb_last_error !== !mapped) begin
      fail($sformatf("%s of %03h: apb_pslverr %b, expected %b",
                     write ? "write" : "read", address, apb_last_error, !mapped));
    end

    if (!write) begin
      if (apb_last_error) begin
        if (apb_last_read !== 32'h0) begin
          fail($sformatf("read of %03h with apb_pslverr returned %08h, expected 0", address, apb_last_read));
        end
      end else if (!vector_mode && ((apb_last_read ^ expected) & check_mask) != 0 &&
                   !(either_value && ((apb_last_read ^ alternative) & check_mask) == 0)) begin
        fail($sformatf("read of %03h returned %08h, expected %08h (bits %08h)",
                       address, apb_last_read, expected, check_mask));
      end else if (either_value) begin
        shadow[word] = apb_last_read;
        shadow_either[word] = 1'b0;
      end
    end else if (!apb_last_error && mapped && main_fall_count == falls_at_setup) begin
      shadow_write(address, data, strobe);
    end

    @(negedge apb_clk or negedge apb_rst_n);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // A write cut by an APB reset may or may not have taken effect.
  task automatic cut_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe);
    int          word;
    logic [31:0] previous_value;

    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_last_cut = 1'b1;
    apb_cut_count++;
    word = int'(address[11:2]);
    if (write && is_mapped(address) && rw_mask(address) != 0) begin
      previous_value = shadow[word];
      shadow_write(address, data, strobe);
      shadow_previous[word] = previous_value;
      shadow_either[word]   = 1'b1;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_transfer(1'b1, address, data, 4'hF, 1'b0);
  endtask

  task automatic apb_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    apb_transfer(1'b1, address, data, strobe, 1'b0);
  endtask

  task automatic apb_read(input logic [11:0] address);
    apb_transfer(1'b0, address, 32'h0, 4'h0, 1'b0);
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    apb_read(address);
    if (!apb_last_cut && !apb_last_error && ((apb_last_read ^ expected) & mask) != 0) begin
      fail($sformatf("%s: %03h read %08h, expected %08h (bits %08h)", what, address,
                     apb_last_read, expected, mask));
    end
  endtask

  task automatic check_all_registers();
    for (int address = 0; address < 12'h160; address += 4) begin
      if (is_mapped(12'(address))) begin
        apb_read(12'(address));
      end
    end
  endtask

  // WAITS
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(negedge apb_clk);
  endtask

  task automatic wait_rounds(input int rounds);
    int target;

    target = accepted_count + rounds;
    while (accepted_count < target) begin
      @(negedge clk);
    end
    wait_clk(24);
  endtask

  // DIRECTED TRAFFIC
  bit traffic_on = 1'b0;
  bit traffic_short_gap = 1'b0;        // next strobe under 8 cycles after the last, so it is rejected
  int traffic_index = 0;

  always @(negedge clk) begin
    int gap;
    longint target;

    if (traffic_on && !vector_mode && strobe_edge_q.size() == 0) begin
      if (traffic_short_gap) begin
        gap = (random32() % 2 == 0) ? MIN_SPACING - 1 : random_range(1, MIN_SPACING - 1);
        traffic_short_gap = 1'b0;
      end else if (5'(random32()) == 5'd0) begin
        gap = random_range(10, 40);
      end else begin
        gap = 8 + int'(random32() % 2);
      end
      target = last_strobe_edge + gap;
      if (target < clk_edges + 2) begin
        target = clk_edges + 2 + int'(random32() % 2);
      end
      strobe_edge_q.push_back(target);
      strobe_data_q.push_back(random32());
      strobe_index_q.push_back(traffic_index);
      traffic_index++;
      last_strobe_edge = target;
    end
  end

  task automatic request_overrun();
    int rejected_before;

    rejected_before = rejected_count;
    traffic_short_gap = 1'b1;
    while (rejected_count == rejected_before) begin
      @(negedge clk);
    end
    wait_clk(24);
  endtask

  task automatic wait_irq(input logic level, input string what);
    int cycles;

    cycles = 0;
    while (irq !== level) begin
      @(posedge apb_clk);
      cycles++;
      if (cycles > 20) begin
        fail($sformatf("%s: irq not %b after 20 apb_clk cycles", what, level));
        return;
      end
    end
  endtask

  // RESET PULSES
  task automatic main_reset_pulse(input real delay_ns);
    #(delay_ns);
    set_main_reset(1'b0);
    #(RESET_NS);
    set_main_reset(1'b1);
  endtask

  task automatic apb_reset_pulse(input real delay_ns);
    #(delay_ns);
    set_apb_reset(1'b0);
    #(RESET_NS);
    set_apb_reset(1'b1);
  endtask

  // Delay before a reset pulse, so that its release lies at least half a
  // nanosecond from any apb_clk edge and a transfer can start in that step.
  function automatic real release_clear(input real delay_ns);
    real phase;
    real release_time;

    release_time = $realtime + delay_ns + RESET_NS - apb_phase_ns;
    phase = release_time - apb_period_ns * $floor(release_time / apb_period_ns);
    if (phase < 0.5) begin
      return delay_ns + 0.5 - phase;
    end
    if (phase > apb_period_ns / 2.0 - 0.5 && phase < apb_period_ns / 2.0 + 0.5) begin
      return delay_ns + apb_period_ns / 2.0 + 0.5 - phase;
    end
    if (phase > apb_period_ns - 0.5) begin
      return delay_ns + apb_period_ns + 0.5 - phase;
    end
    return delay_ns;
  endfunction

  // RUN END
  bit run_done = 1'b0;

  task automatic finish_run(input string summary);
    if (run_done) begin
      return;
    end
    traffic_on = 1'b0;
    while (strobe_edge_q.size() != 0) begin
      @(negedge clk);
    end
    wait_clk(2 * LATENCY_LIMIT + 8);
    if (expect_edge.size() != 0) begin
      fail($sformatf("%0d accepted strobes have no cln_valid at the end", expect_edge.size()));
    end
    if (accepted_count == 0) begin
      fail("no strobe was accepted");
    end
    $display("%s", summary);
    $display("run %s: %0d clk cycles, %0d strobes accepted, %0d rejected, %0d strobes and %0d broadcasts in reset",
             test_name, clk_edges, accepted_count, rejected_count, ignored_count, broadcasts_in_reset);
    $display("run %s: %0d APB transfers completed, %0d of them with apb_pslverr, %0d cut by the APB reset",
             test_name, apb_transfer_count, apb_error_count, apb_cut_count);
    $display("FIGURE latency_cycles %0d", worst_latency);
    run_done = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", failures);
    end
    $finish;
  endtask

  task automatic power_up(input real length_ns);
    #(length_ns);
    set_main_reset(1'b1);
    set_apb_reset(1'b1);
  endtask

  // VECTOR RUNS
  function automatic bit case_file_exists(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name, output int strobes, output int operations);
    string directory;

    directory  = {case_root, "/", name};
    strobes    = 0;
    operations = 0;
    if (!case_file_exists({directory, "/meta.hex"}) || !case_file_exists({directory, "/stim.hex"}) ||
        !case_file_exists({directory, "/exp.hex"})) begin
      return;
    end
    case_meta[0] = {1'b1, 64'h0};
    $readmemh({directory, "/meta.hex"}, case_meta);
    if (case_meta[0][64] !== 1'b0) begin
      fail($sformatf("case %s: meta.hex is empty", name));
      return;
    end
    strobes    = int'(case_meta[0][31:0]);
    operations = int'(case_meta[0][63:32]);
    if (strobes <= 0 || strobes > MAX_STROBES || operations < 0 || operations > MAX_OPS) begin
      fail($sformatf("case %s: meta.hex gives %0d strobes and %0d operations, the bench holds %0d and %0d",
                     name, strobes, operations, MAX_STROBES, MAX_OPS));
      strobes    = 0;
      operations = 0;
      return;
    end
    for (int i = 0; i < strobes; i++) begin
      case_stim[i] = {1'b1, 48'h0};
      case_exp[i]  = {1'b1, 33'h0};
    end
    $readmemh({directory, "/stim.hex"}, case_stim);
    $readmemh({directory, "/exp.hex"}, case_exp);
    if (case_stim[strobes - 1][48] !== 1'b0 || case_exp[strobes - 1][33] !== 1'b0) begin
      fail($sformatf("case %s: stim.hex or exp.hex holds fewer than %0d lines", name, strobes));
      strobes = 0;
      return;
    end
    if (operations > 0) begin
      if (!case_file_exists({directory, "/ops.hex"})) begin
        strobes = 0;
        return;
      end
      for (int i = 0; i < operations; i++) begin
        case_ops[i] = {1'b1, 96'h0};
      end
      $readmemh({directory, "/ops.hex"}, case_ops);
      if (case_ops[operations - 1][96] !== 1'b0) begin
        fail($sformatf("case %s: ops.hex holds fewer than %0d lines", name, operations));
        strobes = 0;
      end
    end
  endtask

  task automatic perform_operation(input int number, input logic [96:0] operation);
    int          kind;
    logic [11:0] address;
    logic [47:0] data;

    kind    = int'(operation[63:60]);
    address = operation[59:48];
    data    = operation[47:0];
    case (kind)
      1: begin
        apb_write(address, data[31:0]);
      end
      2: begin
        apb_read(address);
        if (!apb_last_error && apb_last_read !== data[31:0]) begin
          fail($sformatf("operation %0d before strobe %0d: read of %03h expected %08h, got %08h",
                         number, int'(operation[95:64]), address, data[31:0], apb_last_read));
        end
      end
      3: begin
        @(negedge clk);
        broadcast_q.push_back(data);
        wait_clk(3);
      end
      default: begin
        fail($sformatf("operation %0d has unknown kind %0d", number, kind));
      end
    endcase
  endtask

  task automatic run_vectors(input string name);
    int     strobes;
    int     operations;
    int     next_operation;
    int     gap;
    int     stretch_first;
    int     stretch_strobes;
    longint stretch_start;
    longint best_cycles;
    int     best_strobes;
    longint edge_index;
    int     expected_accepts;

    load_case(name, strobes, operations);
    if (strobes == 0) begin
      return;
    end
    vector_mode = 1'b1;
    deadline_ns = $realtime + 1000.0;
    for (int s = 0; s < strobes; s++) begin
      deadline_ns += 1.5 * period_ns * real'(case_stim[s][47:32]);
    end
    deadline_ns += 2000.0 * real'(operations) + 20000.0;
    wait_apb(8);
    @(negedge clk);

    next_operation  = 0;
    edge_index      = clk_edges + 1;
    stretch_strobes = 0;
    stretch_start   = 0;
    best_cycles     = 0;
    best_strobes    = 0;
    for (int s = 0; s < strobes; s++) begin
      gap = int'(case_stim[s][47:32]);
      if (next_operation < operations && int'(case_ops[next_operation][95:64]) < s) begin
        fail($sformatf("operation %0d is out of order", next_operation));
        return;
      end
      if (next_operation < operations && int'(case_ops[next_operation][95:64]) == s) begin
        while (clk_edges < edge_index + 20 || strobe_edge_q.size() != 0) begin
          @(negedge clk);
        end
        while (next_operation < operations && int'(case_ops[next_operation][95:64]) == s) begin
          perform_operation(next_operation, case_ops[next_operation]);
          next_operation++;
        end
        @(negedge clk);
        edge_index = clk_edges + 1;
        stretch_strobes = 0;
      end
      if (gap < 1) begin
        fail($sformatf("strobe %0d has a gap of %0d cycles", s, gap));
        return;
      end
      edge_index = edge_index + gap;
      strobe_edge_q.push_back(edge_index);
      strobe_data_q.push_back(case_stim[s][31:0]);
      strobe_index_q.push_back(s);

      // Sustained part: the longest stretch of accepted strobes with no operation between them.
      if (case_exp[s][32]) begin
        if (stretch_strobes == 0) begin
          stretch_start = edge_index;
        end
        stretch_strobes++;
        if (stretch_strobes > 1 && stretch_strobes > best_strobes) begin
          best_strobes = stretch_strobes;
          best_cycles  = edge_index - stretch_start;
        end
      end
    end
    while (strobe_edge_q.size() != 0) begin
      @(negedge clk);
    end
    if (next_operation < operations) begin
      while (clk_edges < edge_index + 20) begin
        @(negedge clk);
      end
      while (next_operation < operations && int'(case_ops[next_operation][95:64]) == strobes) begin
        perform_operation(next_operation, case_ops[next_operation]);
        next_operation++;
      end
      if (next_operation < operations) begin
        fail($sformatf("operation %0d has strobe index %0d beyond the %0d strobes",
                       next_operation, int'(case_ops[next_operation][95:64]), strobes));
      end
    end
    wait_clk(2 * LATENCY_LIMIT);

    expected_accepts = 0;
    for (int s = 0; s < strobes; s++) begin
      expected_accepts += int'(case_exp[s][32]);
    end
    if (output_count != expected_accepts) begin
      fail($sformatf("%0d cleaned samples for %0d accepted strobes", output_count, expected_accepts));
    end
    if (name == "workload") begin
      if (best_strobes < 2) begin
        fail("workload has no sustained stretch of accepted strobes");
      end else begin
        $display("FIGURE cycles_per_sample %0.3f", real'(best_cycles) / real'(best_strobes - 1));
      end
    end
    finish_run($sformatf("case %s: %0d strobes, %0d operations", name, strobes, operations));
  endtask

  // APB RUN
  task automatic test_apb();
    logic [31:0] pattern;
    logic [31:0] merged;
    logic [11:0] address;
    logic [11:0] rw_registers [$];
    logic [11:0] fixed_registers [$];
    int          slot_a;
    int          slot_b;

    power_up(50.0);
    traffic_on = 1'b1;
    wait_apb(8);

    // RESET VALUES
    check_all_registers();
    apb_read_expect(ADDR_ID, ID_CODE + 32'(lanes), 32'hFFFF_FFFF, "ID");
    if (apb_last_read[7:0] < 1 || apb_last_read[7:0] > 3) begin
      fail($sformatf("ID lane count %0d", apb_last_read[7:0]));
    end

    // READ AND WRITE ACCESS
    rw_registers = '{ADDR_CTRL, ADDR_LOOP, ADDR_WEAK, ADDR_SEARCH, ADDR_THRESHOLD, ADDR_IRQ_ENABLE,
                     ADDR_HARM_ENABLE, ADDR_INSTALL_FREQ};
    for (int i = 0; i < 16; i++) begin
      rw_registers.push_back(ADDR_HARM + 12'(4 * i));
    end
    foreach (rw_registers[i]) begin
      address = rw_registers[i];
      // Search stays off: CTRL and HARM_ENABLE are never both set here.
      if (address == ADDR_CTRL || address == ADDR_HARM_ENABLE) begin
        apb_write(address, 32'hFFFF_FFFF);
        apb_read(address);
        apb_write(address, 32'h0);
        apb_read(address);
        continue;
      end
      apb_write(address, 32'hFFFF_FFFF);
      apb_read(address);
      apb_write(address, 32'h0);
      apb_read(address);
      apb_write(address, random32());
      apb_read(address);
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h0);

    // READ-ONLY AND WRITE-ONLY
    fixed_registers = '{ADDR_ID, ADDR_STATUS, ADDR_ACTIVE, ADDR_PLAN, ADDR_SLOT_FREQ, ADDR_SLOT_FREQ + 12'h05C,
                        ADDR_SLOT_ENTRY, ADDR_SLOT_ENTRY + 12'h05C};
    foreach (fixed_registers[i]) begin
      apb_write(fixed_registers[i], random32());
      apb_read(fixed_registers[i]);
    end
    apb_write(ADDR_RELEASE, 32'h00FF_FFFF);
    apb_read(ADDR_RELEASE);
    apb_write(ADDR_INSTALL_FREQ, 32'h0BAD_F00D);
    apb_write(ADDR_INSTALL, 32'h0000_0F1F);        // slot 31 does not exist
    apb_read(ADDR_INSTALL);
    wait_rounds(4);
    apb_read_expect(ADDR_ACTIVE, 32'h0, 32'hFFFF_FFFF, "install into a missing slot");
    check_all_registers();

    // BYTE LANES
    foreach (rw_registers[i]) begin
      address = rw_registers[i];
      if (address == ADDR_CTRL || address == ADDR_HARM_ENABLE) begin
        continue;
      end
      for (int strobe = 0; strobe < 16; strobe++) begin
        if (rw_mask(address) != 32'hFFFF_FFFF && strobe % 5 != 0) begin
          continue;
        end
        apb_write(address, 32'h0);
        pattern = random32() | 32'h0101_0101;
        apb_write_strobe(address, pattern, 4'(strobe));
        apb_read(address);
      end
    end
    apb_write(ADDR_HARM_ENABLE, 32'h0000_A5C3);
    apb_write_strobe(ADDR_HARM_ENABLE, 32'h0000_5A3C, 4'b0010);
    apb_read_expect(ADDR_HARM_ENABLE, 32'h0000_5AC3, 32'hFFFF_FFFF, "HARM_ENABLE byte lane 1");
    apb_write(ADDR_HARM_ENABLE, 32'h0);

    // ADDRESS BITS 1 AND 0
    for (int low = 1; low < 4; low++) begin
      apb_read_expect(ADDR_ID + 12'(low), ID_CODE + 32'(lanes), 32'hFFFF_FFFF, "ID at an unaligned address");
    end
    apb_write(ADDR_THRESHOLD + 12'd2, 32'h1357_9BDF);
    apb_read_expect(ADDR_THRESHOLD, 32'h1357_9BDF, 32'hFFFF_FFFF, "write at an unaligned address");

    // UNMAPPED ADDRESSES
    begin
      logic [11:0] unmapped [$];
      unmapped = '{12'h03C, 12'h0E0, 12'h0FC, 12'h160, 12'h200, 12'h414, 12'h7FC, 12'h800, 12'h840, 12'hFFC};
      for (int i = 0; i < 20; i++) begin
        do begin
          address = 12'(random32());
        end while (is_mapped(address));
        unmapped.push_back(address);
      end
      foreach (unmapped[i]) begin
        apb_read(unmapped[i]);
        apb_write(unmapped[i], random32());
      end
    end
    check_all_registers();

    // EVENT AND INTERRUPT
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    apb_read_expect(ADDR_EVENT, 32'h0, 32'hFFFF_FFFF, "EVENT before any overrun");
    request_overrun();
    apb_read_expect(ADDR_EVENT, 32'h4, 32'hFFFF_FFFF, "EVENT after an overrun");
    wait_apb(6);
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE clear");
    end
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_0004);
    if (apb_last_irq !== 1'b1) begin
      fail("irq not high when the write of IRQ_ENABLE completed");
    end
    apb_write(ADDR_EVENT, 32'h0);
    apb_write_strobe(ADDR_EVENT, 32'h0000_0004, 4'b1110);
    apb_write(ADDR_EVENT, 32'hFFFF_FFFB);
    apb_read_expect(ADDR_EVENT, 32'h4, 32'hFFFF_FFFF, "EVENT after writes that clear nothing");
    if (irq !== 1'b1) begin
      fail("irq fell after writes that clear nothing");
    end
    apb_write(ADDR_EVENT, 32'h0000_0004);
    if (apb_last_irq !== 1'b0) begin
      fail("irq still high when the clearing write of EVENT completed");
    end
    apb_read_expect(ADDR_EVENT, 32'h0, 32'hFFFF_FFFF, "EVENT after the clearing write");
    for (int i = 0; i < 8; i++) begin
      request_overrun();
      wait_irq(1'b1, "overrun with its interrupt enabled");
      wait_clk(random_range(0, 11));
      apb_write(ADDR_EVENT, 32'hFFFF_FFFF);
      if (apb_last_irq !== 1'b0) begin
        fail($sformatf("irq still high when clearing write %0d of EVENT completed", i));
      end
      if (irq !== 1'b0) begin
        fail("irq high after the clearing write");
      end
    end
    request_overrun();
    wait_irq(1'b1, "overrun with its interrupt enabled");
    apb_write(ADDR_IRQ_ENABLE, 32'h0);
    if (apb_last_irq !== 1'b0) begin
      fail("irq still high when the write that disables it completed");
    end
    apb_read_expect(ADDR_EVENT, 32'h4, 32'hFFFF_FFFF, "EVENT with its interrupt disabled");
    apb_write(ADDR_EVENT, 32'h4);
    apb_read_expect(ADDR_EVENT, 32'h0, 32'hFFFF_FFFF, "EVENT cleared");

    // SEARCH STATUS
    apb_write(ADDR_HARM + 12'd12, 32'h0123_4567);
    apb_write(ADDR_HARM + 12'd36, 32'h89AB_CDEF);
    apb_write(ADDR_HARM_ENABLE, 32'h0000_0208);
    apb_read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FF0F, "STATUS with the search off");
    apb_write(ADDR_CTRL, 32'h1);
    wait_rounds(4);
    apb_read_expect(ADDR_STATUS, 32'h0000_0033, 32'hFFFF_FFFF, "STATUS while entry 3 is captured");
    apb_write(ADDR_CTRL, 32'h0);
    wait_rounds(2);
    apb_read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FF0F, "STATUS after the search is cleared");
    apb_write(ADDR_HARM_ENABLE, 32'h0);

    // INSTALL AND RELEASE
    slot_a = 3;
    slot_b = (lanes > 1) ? 9 : 6;
    passthrough = 1'b0;
    apb_write(ADDR_INSTALL_FREQ, 32'h0A00_0000);
    apb_write(ADDR_INSTALL, 32'(5 << 8 | slot_a));
    wait_rounds(4);
    apb_read_expect(ADDR_ACTIVE, 32'h1 << slot_a, 32'hFFFF_FFFF, "ACTIVE after an install");
    apb_read(ADDR_SLOT_FREQ + 12'(4 * slot_a));
    apb_read(ADDR_SLOT_ENTRY + 12'(4 * slot_a));
    apb_write(ADDR_INSTALL_FREQ, 32'hF123_4568);
    apb_write(ADDR_INSTALL, 32'(7 << 8 | slot_b));
    wait_rounds(4);
    apb_read_expect(ADDR_ACTIVE, (32'h1 << slot_a) | (32'h1 << slot_b), 32'hFFFF_FFFF, "ACTIVE after two installs");
    apb_write(ADDR_INSTALL_FREQ, 32'h0B00_0001);
    apb_write(ADDR_INSTALL, 32'(6 << 8 | slot_a));
    wait_rounds(4);
    apb_write(ADDR_INSTALL, 32'(2 << 8 | 8 * lanes));
    wait_rounds(4);
    apb_read_expect(ADDR_ACTIVE, (32'h1 << slot_a) | (32'h1 << slot_b), 32'hFFFF_FFFF, "ACTIVE after installs over a slot");
    for (int g = 0; g < 24; g++) begin
      apb_read(ADDR_SLOT_FREQ + 12'(4 * g));
      apb_read(ADDR_SLOT_ENTRY + 12'(4 * g));
    end
    apb_write(ADDR_RELEASE, 32'h1 << slot_a);
    wait_rounds(3);
    apb_read_expect(ADDR_ACTIVE, 32'h1 << slot_b, 32'hFFFF_FFFF, "ACTIVE after RELEASE");
    apb_write(ADDR_HARM + 12'd28, 32'h7777_0000);
    wait_rounds(3);
    apb_read_expect(ADDR_ACTIVE, 32'h0, 32'hFFFF_FFFF, "ACTIVE after a write to the slot's entry");
    apb_read_expect(ADDR_SLOT_FREQ + 12'(4 * slot_a), 32'h0B00_0001, 32'hFFFF_FFFF, "SLOT_FREQ kept after release");
    wait_rounds(3);
    passthrough = 1'b1;

    // BROADCAST
    for (int i = 0; i < 24; i++) begin
      @(negedge clk);
      broadcast_q.push_back({16'(random32()), random32()});
      wait_clk(random_range(0, 6));
    end
    wait_clk(4);
    for (int i = 0; i < 16; i++) begin
      apb_read(ADDR_HARM + 12'(4 * i));
    end
    apb_read(ADDR_HARM_ENABLE);
    apb_read(ADDR_PLAN);
    apb_write(ADDR_HARM_ENABLE, 32'h0);
    wait_rounds(8);
    check_all_registers();

    finish_run("directed APB run");
  endtask

  // RESETS RUN
  task automatic install_spurs();
    passthrough = 1'b0;
    apb_write(ADDR_INSTALL_FREQ, 32'h0200_0000);
    apb_write(ADDR_INSTALL, 32'h0000_0100);
    wait_rounds(2);
    apb_write(ADDR_INSTALL_FREQ, 32'hFD00_0000);
    apb_write(ADDR_INSTALL, 32'(2 << 8 | 8 * lanes - 1));
    wait_rounds(3);
    apb_read_expect(ADDR_ACTIVE, 32'h1 | (32'h1 << (8 * lanes - 1)), 32'hFFFF_FFFF, "ACTIVE before the main reset");
  endtask

  task automatic write_non_reset_values();
    apb_write(ADDR_LOOP, 32'h000A_0B05);
    apb_write(ADDR_WEAK, 32'h0011_0A02);
    apb_write(ADDR_SEARCH, 32'h0003_0011);
    apb_write(ADDR_THRESHOLD, 32'hCAFE_0001);
    apb_write(ADDR_IRQ_ENABLE, 32'h0000_001F);
    apb_write(ADDR_HARM_ENABLE, 32'h0000_8001);
    apb_write(ADDR_INSTALL_FREQ, 32'h7654_3210);
    for (int i = 0; i < 16; i++) begin
      apb_write(ADDR_HARM + 12'(4 * i), random32());
    end
  endtask

  // Main reset during traffic, with broadcasts inside it that must be ignored.
  task automatic main_reset_in_traffic(input real delay_ns);
    fork
      main_reset_pulse(delay_ns);
      begin
        wait (rst_n == 1'b0);
        wait_clk(12);
        broadcast_q.push_back({8'h3C, 4'h0, 1'b1, 4'h6, 32'h6666_6666});
        wait_clk(3);
        broadcast_q.push_back({8'hC3, 4'h0, 1'b1, 4'hF, 32'hFFFF_0000});
      end
      begin
        wait (rst_n == 1'b0);
        passthrough = 1'b1;
      end
      begin
        int falls;

        falls = main_fall_count;
        while (main_fall_count == falls || rst_n !== 1'b1) begin
          apb_transfer(1'(random32()), ADDR_THRESHOLD, random32(), 4'hF, 1'b0);
        end
      end
    join
  endtask

  task automatic test_resets();
    real         delay;
    logic [31:0] value;

    // BOTH AT THE MINIMUM LENGTH FROM THE START STATE
    #(release_clear(0.0) + RESET_NS);
    set_main_reset(1'b1);
    set_apb_reset(1'b1);
    apb_transfer(1'b0, ADDR_ID, 32'h0, 4'h0, 1'b1);
    wait_apb(6);
    check_all_registers();
    traffic_on = 1'b1;
    wait_rounds(6);

    // MAIN RESET WHILE IDLE
    write_non_reset_values();
    traffic_on = 1'b0;
    wait_clk(40);
    main_reset_pulse(release_clear(0.0));
    apb_transfer(1'b1, ADDR_THRESHOLD, 32'h1111_2222, 4'hF, 1'b1);
    wait_apb(5);
    check_all_registers();
    traffic_on = 1'b1;

    // MAIN RESET ALONE IN TRAFFIC
    write_non_reset_values();
    install_spurs();
    main_reset_in_traffic(real'(random_range(30, 300)) + 0.37);
    wait_apb(5);
    check_all_registers();
    wait_rounds(4);
    apb_read_expect(ADDR_ACTIVE, 32'h0, 32'hFFFF_FFFF, "ACTIVE after the main reset");

    // APB RESET ALONE IN TRAFFIC
    write_non_reset_values();
    install_spurs();
    fork
      apb_reset_pulse(release_clear(real'(random_range(12, 35))));
      apb_write(ADDR_HARM + 12'd16, 32'h2222_2222);
    join
    apb_transfer(1'b0, ADDR_HARM + 12'd16, 32'h0, 4'h0, 1'b1);
    check_all_registers();
    apb_read_expect(ADDR_ACTIVE, 32'h1 | (32'h1 << (8 * lanes - 1)), 32'hFFFF_FFFF, "ACTIVE after the APB reset");
    apb_write(ADDR_RELEASE, 32'h00FF_FFFF);
    wait_rounds(3);
    apb_read_expect(ADDR_ACTIVE, 32'h0, 32'hFFFF_FFFF, "ACTIVE after RELEASE");
    wait_rounds(3);
    passthrough = 1'b1;

    // MAIN RESET IN EACH CYCLE OF A READ
    for (int k = 0; k < 10; k++) begin
      value = random32();
      apb_write(ADDR_THRESHOLD, value);
      delay = 0.6 + 0.93 * k;
      fork
        begin
          @(apb_setup_seen);
          main_reset_pulse(real'(k) * apb_period_ns + delay);
        end
        apb_read(ADDR_THRESHOLD);
      join
      apb_transfer(1'b0, ADDR_THRESHOLD, 32'h0, 4'h0, 1'b1);
      wait_apb(k % 5);
      apb_read(ADDR_THRESHOLD);
      wait_apb(5);
      apb_read(ADDR_THRESHOLD);
    end

    // APB RESET IN EACH CYCLE OF A WRITE
    for (int k = 0; k < 10; k++) begin
      value = random32();
      delay = 0.7 + 0.91 * k;
      fork
        begin
          @(apb_setup_seen);
          apb_reset_pulse(real'(k) * apb_period_ns + delay);
        end
        apb_write(ADDR_HARM + 12'd8, value);
      join
      apb_transfer(1'b0, ADDR_HARM + 12'd8, 32'h0, 4'h0, 1'b1);
      apb_write(ADDR_HARM + 12'd8, ~value);
      apb_read(ADDR_HARM + 12'd8);
      apb_read(ADDR_THRESHOLD);
    end

    // BOTH TOGETHER
    write_non_reset_values();
    fork
      main_reset_pulse(release_clear(3.0));
      apb_reset_pulse(release_clear(3.0));
    join
    apb_transfer(1'b0, ADDR_THRESHOLD, 32'h0, 4'h0, 1'b1);
    wait_apb(5);
    check_all_registers();

    write_non_reset_values();
    fork
      main_reset_pulse(release_clear(2.0));
      apb_reset_pulse(release_clear(17.0));
    join
    apb_transfer(1'b0, ADDR_THRESHOLD, 32'h0, 4'h0, 1'b1);
    wait_apb(5);
    check_all_registers();

    write_non_reset_values();
    fork
      apb_reset_pulse(release_clear(2.0));
      main_reset_pulse(release_clear(52.0));
    join
    apb_transfer(1'b0, ADDR_THRESHOLD, 32'h0, 4'h0, 1'b1);
    wait_apb(5);
    check_all_registers();
    wait_rounds(4);

    finish_run("directed reset run");
  endtask

  // WATCHDOG
  task automatic watchdog();
    while ($realtime < deadline_ns) begin
      #(1000.0);
    end
    if (run_done) begin
      return;
    end
    fail($sformatf("watchdog: run %s still going at %0.1f us", test_name, $realtime / 1000.0));
    run_done = 1'b1;
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("BENCH FAIL: %0d errors", failures);
    $finish;
  endtask

  // MAIN
  initial begin
    reset_shadow();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    void'($value$plusargs("apb_phase_ns=%f", apb_phase_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    verbose = $test$plusargs("verbose");
    random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    if (timeout_us != 0.0) begin
      deadline_ns = 1000.0 * timeout_us;
    end
    $display("run %s: clk %0.3f ns, apb_clk %0.3f ns at phase %0.3f ns, seed %0d",
             test_name, period_ns, apb_period_ns, apb_phase_ns, seed);

    fork
      run_clk();
      run_apb_clk();
      watchdog();
    join_none

    case (test_name)
      "apb":    test_apb();
      "resets": test_resets();
      "workload", "spacing", "search", "two_entries", "rewrite", "tones", "release", "overrun": begin
        power_up(50.0);
        run_vectors(test_name);
        if (failures != 0) begin
          finish_run($sformatf("case %s", test_name));
        end
      end
      default: begin
        fail($sformatf("unknown run '%s'", test_name));
      end
    endcase
    if (!run_done) begin
      run_done = 1'b1;
      $display("BENCH FAIL: %0d errors", failures);
      $finish;
    end
  end

endmodule
