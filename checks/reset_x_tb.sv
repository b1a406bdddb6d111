// Checks in four states that no control output of the macro is unknown after reset.
`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_HALF = 0.4715;   // 943 ps
  localparam realtime APB_HALF = 5.0;      // 10 ns
  localparam realtime RESET_LENGTH = 40.0; // the shortest reset of either port
  localparam int      SETTLE_CYCLES = 10;  // apb_clk cycles for both synchronizers to release
  localparam int      WATCH_CYCLES = 400;  // clk cycles checked after release

  logic        clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        rx_valid = 1'b0;
  logic [31:0] rx_data = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        bc_in_valid = 1'b0;
  logic [47:0] bc_in_data = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;
  logic        cln_valid;
  logic [31:0] cln_data;
  logic        irq;
  logic        bc_out_valid;
  logic [47:0] bc_out_data;
  logic        checking = 1'b0;
  int          unknown = 0;
  int          samples = 0;

  // MACRO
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
    .apb_pstrb    (4'hF),
    .apb_pprot    (3'h0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out),
    .cln_valid    (cln_valid),
    .cln_data     (cln_data),
    .irq          (irq),
    .bc_in_valid  (bc_in_valid),
    .bc_in_data   (bc_in_data),
    .bc_out_valid (bc_out_valid),
    .bc_out_data  (bc_out_data)
  );

  // CLOCKS
  // The APB clock starts a little after clk, so that no edges of the two meet.
  always #(CLK_HALF) clk = ~clk;
  initial begin
    #1.3;
    forever #(APB_HALF) apb_clk = ~apb_clk;
  end

  // CONTROL OUTPUTS
  // Read on the falling edges of both clocks once checking starts.
  task automatic check_outputs(string edge_name);
    logic [20:0] outputs = {cln_valid, apb_pready, apb_pslverr, irq, bc_out_valid, scan_out};
    samples++;
    if ($isunknown(outputs)) begin
      if (unknown < 5) begin
        $display("reset check, %0t (%s): cln_valid %b apb_pready %b apb_pslverr %b irq %b bc_out_valid %b scan_out %b",
          $realtime, edge_name, cln_valid, apb_pready, apb_pslverr, irq, bc_out_valid, scan_out);
      end
      unknown++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_outputs("clk");
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      check_outputs("apb_clk");
    end
  end

  // SEQUENCE
  // Both resets are held for their shortest length from power-up, with every
  // input known. Checking starts as they rise and goes on through one sample,
  // one broadcast and one APB read.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(RESET_LENGTH);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    checking = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge apb_clk);

    @(negedge clk);
    rx_valid = 1'b1;
    rx_data = 32'h1234_5678;
    bc_in_valid = 1'b1;
    bc_in_data = 48'h00_10_0000_0400;
    @(negedge clk);
    rx_valid = 1'b0;
    bc_in_valid = 1'b0;

    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 40 && apb_pready !== 1'b1; wait_cycles++) begin
      @(negedge apb_clk);
    end
    if (apb_pready !== 1'b1) begin
      $display("reset check, APB: the read did not complete");
      unknown++;
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    repeat (WATCH_CYCLES) @(negedge clk);
    if (unknown > 0) begin
      $display("reset check: FAILED, %0d of %0d samples had an unknown control output or the read hung", unknown, samples);
      $fatal(1);
    end
    $display("reset check: passed, control outputs known in all %0d samples after a %0.0f ns reset", samples, RESET_LENGTH);
    $finish;
  end

endmodule
