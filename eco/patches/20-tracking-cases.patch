--- /dev/null
+++ b/model/tracking_cases.py
@@ -0,0 +1,179 @@
+#!/usr/bin/env python3
+import argparse
+import cmath
+import math
+import pathlib
+import random
+import sys
+import time
+
+sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
+import hawkhurst_model as hm  # noqa: E402
+import gen_cases  # noqa: E402
+
+BIN = gen_cases.BIN
+
+# STIMULUS
+SAMPLES = 200_000
+SPACING = 8
+SPUR_WORD = 0x1234_5678
+SPUR_PHASE = 0.3
+SPUR_LEVEL = -30.0            # dBFS, complex amplitude
+INSTALL_OFFSET = 1            # bins above the spur
+NEAR_OFFSET = 16              # bins above the spur
+NEAR_PHASE = 1.9
+NOISE_SEED = 1
+SLOT = 0
+
+# FIGURES
+SETTLE = 20_000               # frequency error judged from this sample on
+WINDOW = 100_000              # suppression over the last WINDOW samples
+EARLY_WINDOW = 4_096          # suppression over the samples just before SETTLE
+FREQUENCY_LIMIT = 0.5         # bins
+
+# name: (noise, near spur, suppression limit over WINDOW, limit at SETTLE)
+CASES = {
+    "n": (False, False, 30.0, 30.0),
+    "a": (True, False, 20.0, None),
+    "b": (False, True, 30.0, None),
+    "c": (True, True, 20.0, None),
+}
+
+
+class Stimulus(gen_cases.Signal):
+    """Tones of gen_cases.Signal plus complex white Gaussian noise, drawn in sample order."""
+
+    def __init__(self, noise_power=0.0, seed=NOISE_SEED):
+        super().__init__()
+        self.sigma = math.sqrt(noise_power / 2)
+        self.random = random.Random(seed)
+        self.next = 0
+
+    def sample(self, n):
+        assert n == self.next, "samples must be drawn in order"
+        self.next += 1
+        value_i = 0.0
+        value_q = 0.0
+        for amplitude, word, phase, start in self.tones:
+            angle = 2 * math.pi * ((word * n) & hm.MASK32) / 2 ** 32 + phase
+            value_i += amplitude * math.cos(angle)
+            value_q += amplitude * math.sin(angle)
+        if self.sigma:
+            value_i += self.random.gauss(0.0, self.sigma)
+            value_q += self.random.gauss(0.0, self.sigma)
+        return hm.join(hm.sat(round(value_i), 16), hm.sat(round(value_q), 16))
+
+
+def build(name, loop=None):
+    noise, near, _, _ = CASES[name]
+    amplitude = gen_cases.dbfs(SPUR_LEVEL)
+    signal = Stimulus(amplitude ** 2 if noise else 0.0)
+    signal.add(amplitude, SPUR_WORD, SPUR_PHASE)
+    if near:
+        signal.add(amplitude, gen_cases.word_near(SPUR_WORD, NEAR_OFFSET), NEAR_PHASE)
+    case = gen_cases.Case(f"tracking_{name}", signal, seed=NOISE_SEED)
+    if loop is not None:
+        case.write(hm.LOOP, loop)
+    case.install(SLOT, gen_cases.word_near(SPUR_WORD, INSTALL_OFFSET), 0)
+    return case
+
+
+# The only state read from the model: the slot's frequency word.
+def slot_frequency(model, slot):
+    return model.freq[slot] & hm.MASK32
+
+
+# MEASUREMENT
+class Figures:
+    def __init__(self, word, samples):
+        self.word = word
+        self.samples = samples
+        self.worst = 0.0
+        self.worst_at = None
+        self.late = [0j, 0j]
+        self.early = [0j, 0j]
+
+    def add(self, n, x, y, frequency):
+        if n >= SETTLE:
+            error = abs(hm.signed32(frequency - self.word)) / BIN
+            if error > self.worst or self.worst_at is None:
+                self.worst = error
+                self.worst_at = n
+        if n >= self.samples - WINDOW:
+            self.project(self.late, n, x, y)
+        if SETTLE - EARLY_WINDOW <= n < SETTLE:
+            self.project(self.early, n, x, y)
+
+    def project(self, sums, n, x, y):
+        rotation = cmath.exp(-2j * math.pi * ((self.word * n) & hm.MASK32) / 2 ** 32)
+        sums[0] += complex(*hm.split(x)) * rotation
+        sums[1] += complex(*hm.split(y)) * rotation
+
+    @staticmethod
+    def suppression(sums):
+        return 20 * math.log10(abs(sums[0]) / max(abs(sums[1]), 1e-9))
+
+
+def run(name, out=None, loop=None):
+    start = time.time()
+    case = build(name, loop)
+    figures = Figures(SPUR_WORD, SAMPLES)
+    for n in range(SAMPLES):
+        accepted = case.strobe(SPACING)
+        assert accepted
+        figures.add(n, case.stim[-1][1], case.exp[-1] & hm.MASK32, slot_frequency(case.model, SLOT))
+    if out is not None:
+        folder = case.save(out)
+        (folder / "track.hex").write_text("".join(f"{value:08x}\n" for value in track_words(name)))
+    return figures, time.time() - start
+
+
+# Bench parameters, one 32-bit word a line: spur word, slot, samples, settle
+# sample, late window, early window, frequency limit (1/65536 bin), and the
+# two suppression limits (1/100 dB, 0 for none).
+def track_words(name):
+    _, _, late_limit, early_limit = CASES[name]
+    return [SPUR_WORD, SLOT, SAMPLES, SETTLE, WINDOW, EARLY_WINDOW,
+            round(FREQUENCY_LIMIT * 65536), round(100 * late_limit),
+            round(100 * early_limit) if early_limit is not None else 0]
+
+
+def verdict(name, figures):
+    _, _, late_limit, early_limit = CASES[name]
+    late = figures.suppression(figures.late)
+    early = figures.suppression(figures.early)
+    misses = []
+    if figures.worst > FREQUENCY_LIMIT:
+        misses.append("frequency")
+    if late < late_limit:
+        misses.append("suppression")
+    if early_limit is not None and early < early_limit:
+        misses.append(f"suppression at {SETTLE}")
+    return late, early, misses
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", help="folder for the case files of the RTL run")
+    parser.add_argument("--loop", type=lambda text: int(text, 16),
+                        help="LOOP register written before the install, in hex (reset value by default)")
+    parser.add_argument("names", nargs="*", help="cases to run (all by default)")
+    args = parser.parse_args()
+
+    names = args.names or list(CASES)
+    failed = 0
+    print(f"{'case':6}{'worst error (bins)':>20}{'at sample':>11}{'suppression (dB)':>18}"
+          f"{'at ' + str(SETTLE):>10}{'limit':>7}  verdict")
+    for name in names:
+        figures, seconds = run(name, args.out, args.loop)
+        late, early, misses = verdict(name, figures)
+        failed += bool(misses)
+        limit = CASES[name][2]
+        print(f"{name:6}{figures.worst:20.3f}{figures.worst_at:11d}{late:18.2f}{early:10.2f}{limit:7.0f}  "
+              f"{'FAIL (' + ', '.join(misses) + ')' if misses else 'PASS'}  {seconds:.1f} s", flush=True)
+    print(f"model tracking cases: {len(names) - failed} of {len(names)} pass")
+    return 1 if failed else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- /dev/null
+++ b/tb/tracking_tb.sv
@@ -0,0 +1,402 @@
+// Long tracking run of one software-installed spur, against the reference model's case files.
+`timescale 1ns/1ps
+
+// Slot frequency word inside the design, relative to dut.
+`ifndef TRACKING_FREQUENCY
+`define TRACKING_FREQUENCY g_lane[0].u_lane.frequency_q[0]
+`endif
+
+module tracking_tb;
+
+  localparam int  MAX_STROBES = 1 << 18;
+  localparam int  MAX_OPS     = 64;
+  localparam int  TRACK_WORDS = 9;
+  localparam int  LATENCY     = 15;
+  localparam real TWO_PI      = 6.283185307179586;
+  localparam real BIN         = 131072.0;          // frequency word of one FFT bin
+
+  // CASE FILES
+  // Each line gets one bit above its field, set before the load, which
+  // $readmemh clears, so a short file shows in two-state simulation too.
+  logic [64:0] case_meta  [0:0];
+  logic [48:0] case_stim  [0:MAX_STROBES-1];
+  logic [33:0] case_exp   [0:MAX_STROBES-1];
+  logic [96:0] case_ops   [0:MAX_OPS-1];
+  logic [32:0] case_track [0:TRACK_WORDS-1];
+
+  // PORTS
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        rx_valid = 1'b0;
+  logic [31:0] rx_data = '0;
+  logic        apb_clk = 1'b0;
+  logic        apb_rst_n = 1'b0;
+  logic        apb_psel = 1'b0;
+  logic        apb_penable = 1'b0;
+  logic        apb_pwrite = 1'b0;
+  logic [11:0] apb_paddr = '0;
+  logic [31:0] apb_pwdata = '0;
+  logic [3:0]  apb_pstrb = '0;
+  wire  [31:0] apb_prdata;
+  wire         apb_pready;
+  wire         apb_pslverr;
+  wire  [15:0] scan_out;
+  wire         cln_valid;
+  wire  [31:0] cln_data;
+  wire         irq;
+  wire         bc_out_valid;
+  wire  [47:0] bc_out_data;
+
+  hawkhurst_sce dut (
+    .clk          (clk),
+    .rst_n        (rst_n),
+    .rx_valid     (rx_valid),
+    .rx_data      (rx_data),
+    .apb_clk      (apb_clk),
+    .apb_rst_n    (apb_rst_n),
+    .apb_psel     (apb_psel),
+    .apb_penable  (apb_penable),
+    .apb_pwrite   (apb_pwrite),
+    .apb_paddr    (apb_paddr),
+    .apb_pwdata   (apb_pwdata),
+    .apb_pstrb    (apb_pstrb),
+    .apb_pprot    (3'b000),
+    .apb_prdata   (apb_prdata),
+    .apb_pready   (apb_pready),
+    .apb_pslverr  (apb_pslverr),
+    .scan_en      (1'b0),
+    .test_mode    (1'b0),
+    .scan_in      (16'h0000),
+    .scan_out     (scan_out),
+    .cln_valid    (cln_valid),
+    .cln_data     (cln_data),
+    .irq          (irq),
+    .bc_in_valid  (1'b0),
+    .bc_in_data   (48'h0),
+    .bc_out_valid (bc_out_valid),
+    .bc_out_data  (bc_out_data)
+  );
+
+  // CLOCKS
+  initial begin
+    forever begin
+      #0.472 clk = 1'b1;
+      #0.471 clk = 1'b0;
+    end
+  end
+
+  always #5.0 apb_clk = ~apb_clk;
+
+  // FAILURES
+  string case_dir = "";
+  int    failures = 0;
+
+  function automatic void fail(input string message);
+    failures++;
+    if (failures <= 10) begin
+      $display("TRACKING FAIL at %0.3f ns: %s", $realtime, message);
+    end
+  endfunction
+
+  // CASE PARAMETERS
+  int          strobes;
+  int          operations;
+  logic [31:0] spur_word;
+  int          samples;
+  int          settle;
+  int          window;
+  int          early_window;
+  longint      frequency_limit;      // 1/65536 bin
+  real         late_limit_db;
+  real         early_limit_db;
+
+  function automatic bit file_exists(input string path);
+    int handle;
+
+    handle = $fopen(path, "r");
+    if (handle == 0) begin
+      fail($sformatf("case file %s is missing", path));
+      return 1'b0;
+    end
+    $fclose(handle);
+    return 1'b1;
+  endfunction
+
+  function automatic bit load_case();
+    if (!file_exists({case_dir, "/meta.hex"}) || !file_exists({case_dir, "/stim.hex"}) ||
+        !file_exists({case_dir, "/exp.hex"}) || !file_exists({case_dir, "/ops.hex"}) ||
+        !file_exists({case_dir, "/track.hex"})) begin
+      return 1'b0;
+    end
+    case_meta[0] = {1'b1, 64'h0};
+    $readmemh({case_dir, "/meta.hex"}, case_meta);
+    strobes    = int'(case_meta[0][31:0]);
+    operations = int'(case_meta[0][63:32]);
+    if (case_meta[0][64] !== 1'b0 || strobes <= 0 || strobes > MAX_STROBES || operations > MAX_OPS) begin
+      fail($sformatf("meta.hex gives %0d strobes and %0d operations, the bench holds %0d and %0d",
+                     strobes, operations, MAX_STROBES, MAX_OPS));
+      return 1'b0;
+    end
+    for (int i = 0; i < strobes; i++) begin
+      case_stim[i] = {1'b1, 48'h0};
+      case_exp[i]  = {1'b1, 33'h0};
+    end
+    for (int i = 0; i < operations; i++) begin
+      case_ops[i] = {1'b1, 96'h0};
+    end
+    for (int i = 0; i < TRACK_WORDS; i++) begin
+      case_track[i] = {1'b1, 32'h0};
+    end
+    $readmemh({case_dir, "/stim.hex"}, case_stim);
+    $readmemh({case_dir, "/exp.hex"}, case_exp);
+    $readmemh({case_dir, "/ops.hex"}, case_ops);
+    $readmemh({case_dir, "/track.hex"}, case_track);
+    if (case_stim[strobes-1][48] !== 1'b0 || case_exp[strobes-1][33] !== 1'b0 ||
+        (operations > 0 && case_ops[operations-1][96] !== 1'b0) || case_track[TRACK_WORDS-1][32] !== 1'b0) begin
+      fail("a case file is short");
+      return 1'b0;
+    end
+
+    spur_word       = case_track[0][31:0];
+    samples         = int'(case_track[2][31:0]);
+    settle          = int'(case_track[3][31:0]);
+    window          = int'(case_track[4][31:0]);
+    early_window    = int'(case_track[5][31:0]);
+    frequency_limit = longint'(case_track[6][31:0]);
+    late_limit_db   = real'(case_track[7][31:0]) / 100.0;
+    early_limit_db  = real'(case_track[8][31:0]) / 100.0;
+    if (samples != strobes || window > samples || settle > samples || early_window > settle) begin
+      fail($sformatf("track.hex: %0d samples, settle %0d, windows %0d and %0d, for %0d strobes",
+                     samples, settle, window, early_window, strobes));
+      return 1'b0;
+    end
+    for (int i = 0; i < strobes; i++) begin
+      if (case_exp[i][32] !== 1'b1 || case_stim[i][47:32] < 16'd8) begin
+        fail($sformatf("strobe %0d is not accepted in the case", i));
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // APB WRITES
+  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
+    int waits;
+
+    @(negedge apb_clk);
+    apb_psel    = 1'b1;
+    apb_pwrite  = 1'b1;
+    apb_paddr   = address;
+    apb_pwdata  = data;
+    apb_pstrb   = 4'hF;
+    @(negedge apb_clk);
+    apb_penable = 1'b1;
+    waits = 0;
+    do begin
+      @(posedge apb_clk);
+      waits++;
+    end while (apb_pready !== 1'b1 && waits < 64);
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
+      fail($sformatf("write of %03h: pready %b, pslverr %b", address, apb_pready, apb_pslverr));
+    end
+    @(negedge apb_clk);
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected);
+    int waits;
+
+    @(negedge apb_clk);
+    apb_psel    = 1'b1;
+    apb_pwrite  = 1'b0;
+    apb_paddr   = address;
+    apb_pstrb   = 4'h0;
+    @(negedge apb_clk);
+    apb_penable = 1'b1;
+    waits = 0;
+    do begin
+      @(posedge apb_clk);
+      waits++;
+    end while (apb_pready !== 1'b1 && waits < 64);
+    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
+      fail($sformatf("read of %03h: %08h, expected %08h", address, apb_prdata, expected));
+    end
+    @(negedge apb_clk);
+    apb_psel    = 1'b0;
+    apb_penable = 1'b0;
+  endtask
+
+  task automatic perform(input int number);
+    case (case_ops[number][63:60])
+      4'd1: apb_write(case_ops[number][59:48], case_ops[number][31:0]);
+      4'd2: apb_read(case_ops[number][59:48], case_ops[number][31:0]);
+      default: fail($sformatf("operation %0d has kind %0d, which this bench does not drive",
+                              number, case_ops[number][63:60]));
+    endcase
+  endtask
+
+  // FIGURES
+  int     outputs = 0;
+  int     mismatches = 0;
+  int     unknown_frequency = 0;
+  longint worst_error = 0;
+  int     worst_at = -1;
+  real    late_x_i = 0.0, late_x_q = 0.0, late_y_i = 0.0, late_y_q = 0.0;
+  real    early_x_i = 0.0, early_x_q = 0.0, early_y_i = 0.0, early_y_q = 0.0;
+
+  function automatic real suppression_db(input real x_i, input real x_q, input real y_i, input real y_q);
+    real y_power;
+
+    y_power = y_i * y_i + y_q * y_q;
+    if (y_power < 1.0e-18) begin
+      y_power = 1.0e-18;
+    end
+    return 10.0 * $log10((x_i * x_i + x_q * x_q) / y_power);
+  endfunction
+
+  // The slot's frequency is read one edge after cln_valid is launched. The
+  // slot was written at edge 9 of this round, and the next round writes it
+  // at edge 17 at the earliest.
+  always @(posedge clk) begin
+    logic [31:0] frequency;
+    longint      error;
+    logic [31:0] phase;
+    real         angle;
+    real         rotation_i;
+    real         rotation_q;
+    real         x_i, x_q, y_i, y_q;
+
+    if (cln_valid === 1'b1 && outputs < strobes) begin
+      if (cln_data !== case_exp[outputs][31:0]) begin
+        mismatches++;
+        if (mismatches <= 5) begin
+          fail($sformatf("strobe %0d: cln_data %08h, the model gives %08h",
+                         outputs, cln_data, case_exp[outputs][31:0]));
+        end
+      end
+
+      frequency = dut.`TRACKING_FREQUENCY;
+      if ($isunknown(frequency)) begin
+        unknown_frequency++;
+        if (unknown_frequency <= 5) begin
+          fail($sformatf("strobe %0d: the slot's frequency word is unknown", outputs));
+        end
+      end else if (outputs >= settle) begin
+        error = longint'($signed(frequency - spur_word));
+        if (error < 0) begin
+          error = -error;
+        end
+        if (error > worst_error || worst_at < 0) begin
+          worst_error = error;
+          worst_at    = outputs;
+        end
+      end
+
+      phase      = spur_word * 32'(outputs);
+      angle      = TWO_PI * real'(phase) / 4294967296.0;
+      rotation_i = $cos(angle);
+      rotation_q = -$sin(angle);
+      x_i = real'($signed(case_stim[outputs][31:16]));
+      x_q = real'($signed(case_stim[outputs][15:0]));
+      y_i = real'($signed(cln_data[31:16]));
+      y_q = real'($signed(cln_data[15:0]));
+      if (outputs >= samples - window) begin
+        late_x_i += x_i * rotation_i - x_q * rotation_q;
+        late_x_q += x_i * rotation_q + x_q * rotation_i;
+        late_y_i += y_i * rotation_i - y_q * rotation_q;
+        late_y_q += y_i * rotation_q + y_q * rotation_i;
+      end
+      if (outputs >= settle - early_window && outputs < settle) begin
+        early_x_i += x_i * rotation_i - x_q * rotation_q;
+        early_x_q += x_i * rotation_q + x_q * rotation_i;
+        early_y_i += y_i * rotation_i - y_q * rotation_q;
+        early_y_q += y_i * rotation_q + y_q * rotation_i;
+      end
+      outputs++;
+    end
+  end
+
+  // MAIN
+  initial begin
+    int  next_operation;
+    real late_db;
+    real early_db;
+    real worst_bins;
+    bit  missed;
+
+    if (!$value$plusargs("case=%s", case_dir)) begin
+      fail("no +case=DIR given");
+    end else if (load_case()) begin
+      #50.0;
+      rst_n     = 1'b1;
+      apb_rst_n = 1'b1;
+      repeat (4) @(negedge apb_clk);
+
+      next_operation = 0;
+      for (int s = 0; s < strobes; s++) begin
+        if (next_operation < operations && int'(case_ops[next_operation][95:64]) == s) begin
+          repeat (20) @(negedge clk);
+          rx_valid = 1'b0;
+          while (next_operation < operations && int'(case_ops[next_operation][95:64]) == s) begin
+            perform(next_operation);
+            next_operation++;
+          end
+          @(negedge clk);
+        end
+        for (int k = 1; k < int'(case_stim[s][47:32]); k++) begin
+          @(negedge clk);
+          rx_valid = 1'b0;
+        end
+        @(negedge clk);
+        rx_valid = 1'b1;
+        rx_data  = case_stim[s][31:0];
+      end
+      @(negedge clk);
+      rx_valid = 1'b0;
+      repeat (LATENCY + 8) @(negedge clk);
+      while (next_operation < operations) begin
+        perform(next_operation);
+        next_operation++;
+      end
+
+      if (outputs != strobes) begin
+        fail($sformatf("%0d of %0d strobes gave cln_valid", outputs, strobes));
+      end
+      late_db    = suppression_db(late_x_i, late_x_q, late_y_i, late_y_q);
+      early_db   = suppression_db(early_x_i, early_x_q, early_y_i, early_y_q);
+      worst_bins = real'(worst_error) / BIN;
+      missed     = 1'b0;
+      if (worst_error * 65536 > frequency_limit * longint'(BIN)) begin
+        missed = 1'b1;
+      end
+      if (late_db < late_limit_db) begin
+        missed = 1'b1;
+      end
+      if (early_limit_db > 0.0 && early_db < early_limit_db) begin
+        missed = 1'b1;
+      end
+      $display("tracking %s: %0d samples, %0d cln_data differ from the model", case_dir, outputs, mismatches);
+      $display("tracking %s: worst frequency error %0.3f bins at sample %0d (limit %0.3f from sample %0d)",
+               case_dir, worst_bins, worst_at, real'(frequency_limit) / 65536.0, settle);
+      $display("tracking %s: suppression %0.2f dB over the last %0d samples (limit %0.1f), %0.2f dB before sample %0d%s",
+               case_dir, late_db, window, late_limit_db, early_db, settle,
+               early_limit_db > 0.0 ? $sformatf(" (limit %0.1f)", early_limit_db) : "");
+      if (missed) begin
+        fail("the tracking figures miss their limits");
+      end
+    end
+
+    $display("tracking %s: %s", case_dir, failures == 0 ? "PASS" : "FAIL");
+    $finish;
+  end
+
+  // WATCHDOG
+  initial begin
+    #(20.0 * 1.0e6);
+    fail("watchdog at 20 ms");
+    $display("tracking %s: FAIL", case_dir);
+    $finish;
+  end
+
+endmodule
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -283,3 +283,55 @@
   runs.
 * A strobe in the first 10 edges after ``rst_n`` rises is never driven,
   because the interface does not say whether it is accepted.
+
+Tracking cases
+--------------
+
+The tracking cases run outside the bench, because each takes 200,000
+samples and reads the tracking slot's frequency word inside the lane.
+``model/tracking_cases.py`` runs them on the reference model, prints the
+figures, and writes each case in the vector format above with a
+``track.hex`` beside it. ``tracking_tb.sv`` drives the same samples into the
+RTL, compares every ``cln_data`` with the model's, reads the slot's
+frequency word once per sample (the macro ``TRACKING_FREQUENCY``, a path
+below ``dut``) and works out the same figures. ``make tracking-cases`` runs
+both on the patched sources, and ``make tracking-cases-1.0`` runs them on
+release 1.0 with only these files added.
+
+A spur S at -30 dBFS (word ``0x1234_5678``, phase 0.3 rad) is installed by
+software in slot 0, one bin above its frequency, before the first sample,
+with every other register at its reset value. A sample comes every 8 cycles.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Added to S
+     - Suppression limit
+   * - ``n``
+     - nothing
+     - 30 dB, and 30 dB over the 4,096 samples before sample 20,000
+   * - ``a``
+     - complex white Gaussian noise of S's power, drawn by Python's
+       ``random.Random(1).gauss``, I then Q of each sample in turn
+     - 20 dB
+   * - ``b``
+     - a spur of S's level 16 bins above S (phase 1.9 rad) that no slot
+       tracks
+     - 30 dB
+   * - ``c``
+     - both
+     - 20 dB
+
+The sum is rounded to the nearest integer, ties to even, and saturated to
+16 bits. A case passes when the slot's frequency word lies within 0.5 bin
+of S at every sample from sample 20,000 on, and S is suppressed by at least
+its limit. The suppression is the ratio of the input's and the cleaned
+output's projections on S's frequency over the last 100,000 samples. There
+the neighbour of ``b`` and ``c`` leaks in at -50 dB and the noise at about
+-50 dB relative to S.
+
+``track.hex`` holds one hex word a line: S's word, the slot, the number of
+samples, the first sample of the frequency check, the two windows, the
+frequency limit in 1/65,536 bin, and the two suppression limits in 1/100 dB
+(0 for none).
