// Shifts a random pattern through every scan chain of the final netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int WINDOW = 64;              // bits compared after the longest chain fills
  localparam int MAX_LENGTH = 4096;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] chain_word [CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  logic        sent [CHAINS][MAX_LENGTH + WINDOW];
  int          longest;
  int          shortest;
  int          errors = 0;

  // MACRO IN SCAN SHIFT
  // Both clocks shift at 100 MHz, and every functional input rests at 0.
  hawkhurst_sce dut (
    .clk          (clock),
    .rst_n        (1'b1),
    .rx_valid     (1'b0),
    .rx_data      (32'h0),
    .apb_clk      (clock),
    .apb_rst_n    (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'h0),
    .apb_pwdata   (32'h0),
    .apb_pstrb    (4'h0),
    .apb_pprot    (3'h0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .cln_valid    (),
    .cln_data     (),
    .irq          (),
    .bc_in_valid  (1'b0),
    .bc_in_data   (48'h0),
    .bc_out_valid (),
    .bc_out_data  ()
  );

  always #5 clock = ~clock;

  // CHAINS
  // Each word holds a chain's length, and in bit 31 whether it inverts.
  initial begin
    string chains_file;
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    $readmemh(chains_file, chain_word);
    longest = 0;
    shortest = MAX_LENGTH;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain][30:0] == 0 || chain_word[chain][30:0] > MAX_LENGTH) begin
        $fatal(1, "scan shift: chain %0d has no usable length in %s", chain, chains_file);
      end
      length[chain] = int'(chain_word[chain][30:0]);
      inverted[chain] = chain_word[chain][31];
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
    end
  end

  // SHIFT AND COMPARE
  // A bit driven before rising edge t leaves scan_out after edge t + length,
  // so the output between edges s and s + 1 must equal the bit sent before
  // edge s - length + 1, inverted where the chain inverts. Inputs change and
  // outputs are read on the falling edge, away from the rising one.
  initial begin
    @(negedge clock);
    for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int sent_cycle = cycle - length[chain];
        if (sent_cycle >= 0) begin
          automatic logic expected = sent[chain][sent_cycle] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (errors < 10) begin
              $display("scan shift, chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors++;
          end
        end
        sent[chain][cycle] = 1'($urandom());
        scan_in[chain] = sent[chain][cycle];
      end
      @(negedge clock);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift, chain %0d: %0d flops, %s", chain, length[chain], inverted[chain] ? "inverting" : "true");
    end
    if (errors > 0) begin
      $display("scan shift: FAILED, %0d wrong bits", errors);
      $fatal(1);
    end
    $display("scan shift: passed, %0d chains flushed, %0d to %0d flops, at least %0d bits compared on each",
      CHAINS, shortest, longest, WINDOW);
    $finish;
  end

endmodule
