--- a/tb/hawkhurst_sce_tb.sv
+++ b/tb/hawkhurst_sce_tb.sv
@@ -181,6 +181,7 @@
   bit     expect_check [$];
 
   bit     vector_mode      = 1'b0;
+  bit     pull_on          = 1'b0;     // cleaned samples feed the spur pull figures
   bit     passthrough      = 1'b1;     // no slot active, so cln_data must equal rx_data
   bit     have_accepted    = 1'b0;
   longint last_accept_edge = 0;
@@ -381,6 +382,9 @@
       fail($sformatf("strobe %0d: cln_data expected %08h, got %08h",
                      expect_index[0], expect_data[0], cln_data));
     end
+    if (pull_on) begin
+      pull_take(expect_index[0], expect_data[0], cln_data);
+    end
     output_count++;
     void'(expect_edge.pop_front());
     void'(expect_index.pop_front());
@@ -1454,6 +1458,145 @@
     finish_run("directed reset run");
   endtask
 
+  // SPUR PULL RUN
+  // A spur at -30 dBFS is installed one bin above its frequency, beside an
+  // uncancelled spur of equal level 16 bins away. The spur's suppression is
+  // measured at the ports in windows of 2,048 samples, one whole beat
+  // between the two spurs, so the neighbour drops out of each projection.
+  localparam int          PULL_WINDOW    = 2048;
+  localparam int          PULL_NEAR_BINS = 16;
+  localparam logic [31:0] PULL_WORD      = 32'h1234_5678;
+  localparam logic [31:0] PULL_BIN       = 32'h0002_0000;
+  localparam real         PULL_AMPLITUDE = 1036.18;   // -30 dBFS
+  localparam real         TWO_PI         = 6.283185307179586;
+
+  int  pull_samples  = 36864;          // per part
+  int  pull_from     = 22528;          // first judged sample of each part
+  real pull_min_db   = 27.0;
+  int  pull_near     = 0;              // neighbour offset of the part, in bins
+  logic [31:0] pull_loop;              // LOOP written before the run, if given
+  real pull_x_i, pull_x_q, pull_y_i, pull_y_q;
+  real pull_worst_db;
+  int  pull_judged;
+
+  function automatic real pull_angle(input logic [31:0] word, input int n);
+    logic [31:0] phase;
+
+    phase = word * 32'(n);
+    return TWO_PI * real'(phase) / 4294967296.0;
+  endfunction
+
+  function automatic logic [31:0] pull_sample(input int n);
+    real spur;
+    real near;
+    real value_i;
+    real value_q;
+
+    spur    = pull_angle(PULL_WORD, n) + 0.3;
+    near    = pull_angle(PULL_WORD + 32'(pull_near) * PULL_BIN, n) + 1.9;
+    value_i = PULL_AMPLITUDE * ($cos(spur) + $cos(near));
+    value_q = PULL_AMPLITUDE * ($sin(spur) + $sin(near));
+    return {16'($rtoi(value_i + (value_i < 0.0 ? -0.5 : 0.5))), 16'($rtoi(value_q + (value_q < 0.0 ? -0.5 : 0.5)))};
+  endfunction
+
+  task automatic pull_take(input int n, input logic [31:0] x, input logic [31:0] y);
+    real angle;
+    real rotation_i;
+    real rotation_q;
+    real suppression;
+    real power;
+
+    if (n % PULL_WINDOW == 0) begin
+      pull_x_i = 0.0;
+      pull_x_q = 0.0;
+      pull_y_i = 0.0;
+      pull_y_q = 0.0;
+    end
+    angle      = pull_angle(PULL_WORD, n);
+    rotation_i = $cos(angle);
+    rotation_q = -$sin(angle);
+    pull_x_i += real'($signed(x[31:16])) * rotation_i - real'($signed(x[15:0])) * rotation_q;
+    pull_x_q += real'($signed(x[31:16])) * rotation_q + real'($signed(x[15:0])) * rotation_i;
+    pull_y_i += real'($signed(y[31:16])) * rotation_i - real'($signed(y[15:0])) * rotation_q;
+    pull_y_q += real'($signed(y[31:16])) * rotation_q + real'($signed(y[15:0])) * rotation_i;
+    if (n % PULL_WINDOW != PULL_WINDOW - 1) begin
+      return;
+    end
+
+    power = pull_y_i * pull_y_i + pull_y_q * pull_y_q;
+    suppression = 10.0 * $log10((pull_x_i * pull_x_i + pull_x_q * pull_x_q) / (power > 1.0e-9 ? power : 1.0e-9));
+    $display("pull, neighbour %0d bins: samples %0d to %0d, spur suppressed by %0.1f dB",
+             pull_near, n + 1 - PULL_WINDOW, n, suppression);
+    if (n + 1 - PULL_WINDOW >= pull_from) begin
+      pull_judged++;
+      if (suppression < pull_worst_db) begin
+        pull_worst_db = suppression;
+      end
+      if (suppression < pull_min_db) begin
+        fail($sformatf("neighbour at %0d bins: spur suppressed by %0.1f dB in samples %0d to %0d, limit %0.1f dB",
+                       pull_near, suppression, n + 1 - PULL_WINDOW, n, pull_min_db));
+      end
+    end
+  endtask
+
+  task automatic pull_part(input int near_bins);
+    logic [31:0] install_word;
+    longint      edge_index;
+
+    pull_near     = near_bins;
+    pull_worst_db = 1000.0;
+    pull_judged   = 0;
+    install_word  = PULL_WORD + PULL_BIN;
+    apb_write(ADDR_INSTALL_FREQ, install_word);
+    apb_write(ADDR_INSTALL, 32'h0000_0000);
+    @(negedge clk);
+
+    edge_index = clk_edges + 2;
+    for (int n = 0; n < pull_samples; n++) begin
+      edge_index += 8 + longint'(random32() % 2);
+      strobe_edge_q.push_back(edge_index);
+      strobe_data_q.push_back(pull_sample(n));
+      strobe_index_q.push_back(n);
+    end
+    while (strobe_edge_q.size() != 0) begin
+      @(negedge clk);
+    end
+    wait_clk(2 * LATENCY_LIMIT);
+
+    if (pull_judged == 0) begin
+      fail($sformatf("neighbour at %0d bins: no window judged", near_bins));
+    end else begin
+      $display("pull, neighbour %0d bins: worst judged window %0.1f dB, limit %0.1f dB",
+               near_bins, pull_worst_db, pull_min_db);
+    end
+    apb_read_expect(ADDR_ACTIVE, 32'h0000_0001, 32'hFFFF_FFFF, "ACTIVE after the pull");
+    apb_read_expect(ADDR_SLOT_FREQ, install_word, 32'hFFFF_FFFF, "SLOT_FREQ after the pull");
+  endtask
+
+  task automatic test_pull();
+    void'($value$plusargs("pull_samples=%d", pull_samples));
+    void'($value$plusargs("pull_from=%d", pull_from));
+    void'($value$plusargs("pull_min_db=%f", pull_min_db));
+    if (pull_samples < PULL_WINDOW || pull_from < 0) begin
+      fail($sformatf("pull run of %0d samples judged from %0d", pull_samples, pull_from));
+    end
+    if (timeout_us == 0.0) begin
+      deadline_ns = 1.5 * 2.0 * 9.0 * period_ns * real'(pull_samples) + 20000.0;
+    end
+
+    power_up(50.0);
+    wait_apb(8);
+    if ($value$plusargs("pull_loop=%h", pull_loop)) begin
+      apb_write(ADDR_LOOP, pull_loop);
+    end
+    passthrough = 1'b0;
+    pull_on = 1'b1;
+    pull_part(PULL_NEAR_BINS);
+    pull_part(-PULL_NEAR_BINS);
+    pull_on = 1'b0;
+    finish_run($sformatf("spur pull run: %0d samples with the neighbour above, then below", pull_samples));
+  endtask
+
   // WATCHDOG
   task automatic watchdog();
     while ($realtime < deadline_ns) begin
@@ -1502,6 +1645,7 @@
     case (test_name)
       "apb":    test_apb();
       "resets": test_resets();
+      "pull":   test_pull();
       "workload", "spacing", "search", "two_entries", "rewrite", "tones", "release", "overrun": begin
         power_up(50.0);
         run_vectors(test_name);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,7 +5,7 @@
 specification (``doc/plan.rst`` and ``doc/interface.rst``). It is written from
 those documents alone and never looks inside ``dut``. Each run is chosen by
 ``+test=NAME``. Eight runs replay the reference model's vectors from
-``tests/cases/NAME/`` and two are directed runs with no vectors. The design
+``tests/cases/NAME/`` and three are directed runs with no vectors. The design
 stands once, with its default ``LANES``, and the SRAM and clock-gate models
 come from ``tb/macros/`` and ``tb/cells/``.
 
@@ -77,8 +77,8 @@
 Directed runs
 -------------
 
-Both drive random samples at 8 or 9 cycles, with an occasional gap of 10 to
-40, and no spur installed. With no slot active ``cln_data`` must equal
+The APB and reset runs drive random samples at 8 or 9 cycles, with an
+occasional gap of 10 to 40, and no spur installed. With no slot active ``cln_data`` must equal
 ``rx_data``, and the bench compares it wherever that holds.
 
 ``+test=apb``:
@@ -122,12 +122,26 @@
 * both resets together, the APB reset ending 15 ns after the main reset,
   and the main reset ending 50 ns after the APB reset
 
+``+test=pull`` shows the pull of an uncancelled neighbour on a tracking
+slot, at the ports alone. A spur S at -30 dBFS (word ``0x1234_5678``) is
+installed by software in slot 0, one bin above its frequency, at the reset
+register values, beside a spur of the same level 16 bins above S that no
+slot tracks. After ``+pull_samples`` samples at 8 or 9 cycles, S is
+installed again with the neighbour 16 bins below it for as many samples.
+In each part the bench projects ``rx_data`` and ``cln_data`` on S's
+frequency over windows of 2,048 samples, which span exactly one beat
+between the two spurs, so the neighbour drops out of each projection. Every
+window that starts at or after ``+pull_from`` must suppress S by
+``+pull_min_db``. ``ACTIVE`` and ``SLOT_FREQ`` are read after each part.
+Windows are judged once the gears have narrowed (from sample 7,200 on). Release
+1.0's slot is pulled by 7 bins and stays near 21 dB (``runs/tracking_release_1_0.rst``).
+
 Runs
 ----
 
 The runs are built by Verilator (``--binary --timing``) from the project's
 root, with the files of ``design.json``. Cycles and times below are from
-the RTL. All ten take about 15 s together.
+the RTL. All eleven take about 23 s together.
 
 .. list-table::
    :header-rows: 1
@@ -199,6 +213,12 @@
      - DR-4, DR-6, DR-7, DR-8, R2-4
      - 54,791
      - 0.2 s
+   * - ``+test=pull``
+     - a spur held against an equal neighbour 16 bins above and below
+     - plan, per-slot arithmetic
+     - 
+     - 627,475
+     - 3.1 s
 
 Options
 -------
@@ -236,6 +256,18 @@
    * - ``+verbose``
      - 
      - prints every APB transfer with the outcome allowed
+   * - ``+pull_samples=N``
+     - 36864
+     - samples in each part of the pull run
+   * - ``+pull_from=N``
+     - 22528
+     - first sample of the judged windows in each part
+   * - ``+pull_min_db=D``
+     - 27.0
+     - suppression of S that every judged window must reach
+   * - ``+pull_loop=HEX``
+     - 
+     - ``LOOP`` written before the pull run, for trying other loop settings
 
 A random start state is given by the simulator, not the bench:
 ``+verilator+rand+reset+2 +verilator+seed+N`` in Verilator, and the
--- a/design.json
+++ b/design.json
@@ -48,7 +48,8 @@
       "+test=release",
       "+test=overrun",
       "+test=apb",
-      "+test=resets"
+      "+test=resets",
+      "+test=pull"
     ]
   },
   "spec": "doc/plan.rst",
