// Unit testbench of the reset edges inside the macro, with resets that change between clock edges.
`timescale 1ns/1ps

package reset_check;
  bit armed;                                      // both resets have been applied once
  bit main_window;                                // the main internal reset is surely asserted
  int failures;
  int gates;
  int gate_cycles;                                // clock-gate edges checked inside a main reset
  int reset_edges;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("RESET FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction
endpackage

// Bound into every clock gate. The enable may change only with a rising clock
// edge, and must be high at every edge while the main reset is asserted.
module gate_check (
  input logic clk,
  input logic enable
);

  realtime last_rise = -1.0;

  initial begin
    reset_check::gates++;
  end

  always @(posedge clk) begin
    last_rise = $realtime;
    if (reset_check::armed && reset_check::main_window) begin
      reset_check::gate_cycles++;
      if (enable !== 1'b1) begin
        reset_check::fail($sformatf("%m: enable %b at a clk edge during the main reset", enable));
      end
    end
  end

  always @(enable) begin
    if (reset_check::armed && $realtime != last_rise) begin
      reset_check::fail($sformatf("%m: enable changed to %b off the clk edge", enable));
    end
  end

endmodule

// Bound into both reset synchronizers. The internal reset may change only with
// a rising edge of its own clock.
module reset_edge_check (
  input logic clk,
  input logic rst
);

  realtime last_rise = -1.0;

  always @(posedge clk) begin
    last_rise = $realtime;
  end

  always @(rst) begin
    if (reset_check::armed) begin
      reset_check::reset_edges++;
      if ($realtime != last_rise) begin
        reset_check::fail($sformatf("%m: internal reset changed to %b off its clock edge", rst));
      end
    end
  end

endmodule

bind sce_clock_gate gate_check u_gate_check (.clk(clk), .enable(enable));
bind sce_reset_sync reset_edge_check u_edge_check (.clk(clk), .rst(rst));

module reset_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_PHASE = 3.217;
  localparam real RESET_NS = 40.0;                // minimum length of either reset
  localparam int  WINDOW_EDGES = 3;               // 2 plain flops and the clock-gate latch
  localparam int  MAIN_RESETS = 40;
  localparam int  APB_RESETS = 12;

  logic        clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;
  logic        cln_valid;
  logic [31:0] cln_data;
  logic        irq;
  logic        bc_out_valid;
  logic [47:0] bc_out_data;
  longint      clk_edges = 0;
  longint      fall_edge = 0;

  hawkhurst_sce dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_valid     (1'b0),
    .rx_data      (32'h0),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'h0),
    .apb_pwdata   (32'h0),
    .apb_pstrb    (4'h0),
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
    .bc_in_valid  (1'b0),
    .bc_in_data   (48'h0),
    .bc_out_valid (bc_out_valid),
    .bc_out_data  (bc_out_data)
  );

  // CLOCKS
  initial begin
    fork
      forever begin
        #(CLK_PERIOD / 2.0) clk = 1'b1;
        #(CLK_PERIOD / 2.0) clk = 1'b0;
      end
      begin
        #(APB_PHASE);
        forever begin
          apb_clk = 1'b1;
          #(APB_PERIOD / 2.0) apb_clk = 1'b0;
          #(APB_PERIOD / 2.0);
        end
      end
    join_none
  end

  // MAIN RESET WINDOW
  // The internal reset is asserted from the third clk edge after rst_n falls,
  // so every gate must pass that edge and each one up to the release.
  always @(posedge clk) begin
    clk_edges++;
    reset_check::main_window = !rst_n && clk_edges >= fall_edge + WINDOW_EDGES;
  end

  always @(negedge rst_n) begin
    fall_edge = clk_edges;
  end

  // Waits until a point at the given fraction of a clk period after a rising edge.
  task automatic wait_phase(input real fraction);
    @(posedge clk);
    #(fraction * CLK_PERIOD);
  endtask

  // SEQUENCE
  initial begin
    int main_lengths [MAIN_RESETS];
    real fraction;

    #1;
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_NS);
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);
    reset_check::armed = 1'b1;

    // Main resets that fall and rise at points spread over the clk period,
    // some with an APB reset beside them.
    for (int i = 0; i < MAIN_RESETS; i++) begin
      fraction = 0.03 + 0.94 * real'(i) / real'(MAIN_RESETS);
      wait_phase(fraction);
      rst_n = 1'b0;
      if (i % 4 == 1) begin
        apb_rst_n = 1'b0;
      end
      #(RESET_NS + real'(i % 7) * 3.1);
      wait_phase(1.0 - fraction);
      rst_n     = 1'b1;
      apb_rst_n = 1'b1;
      repeat (3 + i % 5) @(posedge apb_clk);
    end

    // APB resets alone
    for (int i = 0; i < APB_RESETS; i++) begin
      #(0.37 + 0.83 * real'(i));
      apb_rst_n = 1'b0;
      #(RESET_NS + 1.3 * real'(i));
      apb_rst_n = 1'b1;
      repeat (4) @(posedge apb_clk);
    end

    repeat (20) @(posedge clk);
    if (reset_check::gates == 0 || reset_check::gate_cycles == 0 || reset_check::reset_edges == 0) begin
      reset_check::fail($sformatf("nothing was checked: %0d gates, %0d gate edges in reset, %0d reset edges",
                                  reset_check::gates, reset_check::gate_cycles, reset_check::reset_edges));
    end
    if (reset_check::failures != 0) begin
      $fatal(1, "RESET UNIT TEST FAILED (%0d)", reset_check::failures);
    end
    $display("RESET UNIT TEST PASSED: %0d clock gates, %0d gate edges in a main reset, %0d internal reset edges",
             reset_check::gates, reset_check::gate_cycles, reset_check::reset_edges);
    $finish;
  end

  initial begin
    #(1ms);
    $fatal(1, "RESET UNIT TEST TIMED OUT");
  end

endmodule
