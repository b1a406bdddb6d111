diff --git a/design.json b/design.json
index 61984d1..206f5ef 100644
--- a/design.json
+++ b/design.json
@@ -49,7 +49,8 @@
       "+test=overrun",
       "+test=apb",
       "+test=resets",
-      "+test=pull"
+      "+test=pull",
+      "+test=candidates"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/README.rst b/tb/README.rst
index 5ea7f27..5bcfd1e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,7 +5,7 @@ Top-level testbench
 specification (``doc/plan.rst`` and ``doc/interface.rst``). It is written from
 those documents alone and never looks inside ``dut``. Each run is chosen by
 ``+test=NAME``. Eight runs replay the reference model's vectors from
-``tests/cases/NAME/`` and three are directed runs with no vectors. The design
+``tests/cases/NAME/`` and four are directed runs with no vectors. The design
 stands once, with its default ``LANES``, and the SRAM and clock-gate models
 come from ``tb/macros/`` and ``tb/cells/``.
 
@@ -122,6 +122,42 @@ occasional gap of 10 to 40, and no spur installed. With no slot active ``cln_dat
 * both resets together, the APB reset ending 15 ns after the main reset,
   and the main reset ending 50 ns after the APB reset
 
+``+test=candidates`` drives the sum of five tones on bin centres, each
+sample rounded and saturated to 16 bits, at 8 or 9 cycles with the same
+occasional gaps. It runs one record of entry 6 (word ``0x3456_0000``) with
+``SEARCH.window`` 40 and ``mu_shift`` 15:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Bin
+     - Level
+     - Slot before the record
+   * - -30
+     - -18 dBFS
+     - 2, entry 6
+   * - -12
+     - -21 dBFS
+     - 3, entry 6
+   * - 7
+     - -24 dBFS
+     - 4, entry 6
+   * - 25
+     - -27 dBFS
+     - none
+   * - 90
+     - -12 dBFS
+     - none
+
+At ``mu_shift`` 15 the three slots barely cancel their tones within the
+record, so the search ranks the four tones in the window by power, each
+found after a stronger one. The first three are excluded, and the hand-off
+must install the fourth candidate, bin 25, in slot 0. The bench checks
+``EVENT.handoff`` alone, ``ACTIVE``, ``SLOT_ENTRY[0]`` and ``SLOT_FREQ[0]``
+within a quarter bin of bin 25. Once ``STATUS`` shows the record complete,
+``SEARCH.window`` is set to 255 and ``THRESHOLD`` to 0, which the record
+must not take: with them the tone at bin 90 would be the first candidate.
+
 ``+test=pull`` shows the pull of an uncancelled neighbour on a tracking
 slot, at the ports alone. A spur S at -30 dBFS (word ``0x1234_5678``) is
 installed by software in slot 0, one bin above its frequency, at the reset
@@ -141,7 +177,7 @@ Runs
 
 The runs are built by Verilator (``--binary --timing``) from the project's
 root, with the files of ``design.json``. Cycles and times below are from
-the RTL. All eleven take about 16 s together.
+the RTL. All twelve take about 16 s together.
 
 .. list-table::
    :header-rows: 1
@@ -219,6 +255,13 @@ the RTL. All eleven take about 16 s together.
      - 
      - 174,909
      - 0.8 s
+   * - ``+test=candidates``
+     - ranking of four peaks, exclusion, window and threshold taken at the
+       record's end
+     - plan, peak search and hand-off
+     - 
+     - 316,109
+     - 1.6 s
 
 Options
 -------
@@ -304,6 +347,60 @@ target. In Verilator, ``+test=resets`` with
 ``+verilator+rand+reset+2 +verilator+seed+N`` for N = 1 to 3 also passes
 from ``8afaeeb``.
 
+Mutants
+-------
+
+The mutants check on release 1.0 left six survivors of its draw.
+``+test=candidates`` catches two of them. The other four change nothing
+that reaches a port, so no run can catch them.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Mutant
+     - Change
+     - Why it survives, or what catches it
+   * - 29
+     - ``sce_peak.sv`` line 219: a peak that beats only the fourth candidate
+       does not write its bin there
+     - ``+test=candidates``: the fourth candidate keeps a stale bin, and the
+       hand-off installs a word far from bin 25
+   * - 101
+     - ``sce_peak.sv`` line 55: the window is never taken at
+       ``record_done``
+     - ``+test=candidates``: the window keeps its power-up value, so the
+       tone at bin 90 is taken (window 255) or no tone is found (window 0)
+   * - 2
+     - ``sce_lane.sv`` line 588: in lane 0 a round of parity 0 no longer
+       clears slot 4's weak-release bit of that parity
+     - The bit has already released the slot when it would be cleared.
+       Left set, it only clears slot 4 again at later round starts, where
+       the slot is inactive. The slot becomes active only through an
+       install, and the install masks the bit while it is pending and
+       clears both of the slot's bits when it is applied, in its own round.
+   * - 11
+     - ``sce_clock_gate.sv`` line 9: the clock of harmonic entry 0's gate
+       inverted
+     - Entry 0 loads at the falling edge inside its write cycle instead of
+       the rising edge that ends it, from inputs that are steady until then,
+       so it holds the same value from that rising edge on. Only a reader at
+       that edge sees the difference: a record start or exclusion walk on
+       entry 0, whose record the same write makes stale, and an APB read,
+       whose sampling edge in ``clk`` the crossing sets and the ports do not
+       show.
+   * - 13
+     - ``sce_sram_bank.sv`` line 11: FFT bank 3's enable held at 1 at the
+       SRAM
+     - The bank also reads in every other cycle of the FFT's clock. Writes
+       still need the write enable, so the contents are unchanged, and an
+       operand takes a bank's registered read data one cycle after the
+       access, before the register holds a later read.
+   * - 106
+     - ``sce_fft.sv`` line 288: bank 2's enable register held at 1
+     - As for 13, on bank 2. The enable also keeps the FFT's clock gate open,
+       and the FFT's registers that load in every cycle are read only under
+       the flags of an access in flight, with which the gate is open anyway.
+
 Not checked
 -----------
 
diff --git a/tb/hawkhurst_sce_tb.sv b/tb/hawkhurst_sce_tb.sv
index a5d9678..ff55c6d 100644
--- a/tb/hawkhurst_sce_tb.sv
+++ b/tb/hawkhurst_sce_tb.sv
@@ -531,6 +531,7 @@ module hawkhurst_sce_tb;
   int          apb_transfer_count = 0;
   int          apb_error_count = 0;
   int          apb_cut_count = 0;
+  bit          read_unchecked = 1'b0;  // the run checks this read itself
 
   // Outcome that the specification gives for a transfer whose setup phase
   // is sampled at setup_time: 0 normal, 1 error, 2 either.
@@ -656,7 +657,7 @@ module hawkhurst_sce_tb;
         if (apb_last_read !== 32'h0) begin
           fail($sformatf("read of %03h with apb_pslverr returned %08h, expected 0", address, apb_last_read));
         end
-      end else if (!vector_mode && ((apb_last_read ^ expected) & check_mask) != 0 &&
+      end else if (!vector_mode && !read_unchecked && ((apb_last_read ^ expected) & check_mask) != 0 &&
                    !(either_value && ((apb_last_read ^ alternative) & check_mask) == 0)) begin
         fail($sformatf("read of %03h returned %08h, expected %08h (bits %08h)",
                        address, apb_last_read, expected, check_mask));
@@ -713,6 +714,37 @@ module hawkhurst_sce_tb;
     end
   endtask
 
+  // A register that the design filled on its own, as a hand-off fills its
+  // slot, is read without the model and then taken into it.
+  task automatic apb_read_unchecked(input logic [11:0] address);
+    read_unchecked = 1'b1;
+    apb_read(address);
+    read_unchecked = 1'b0;
+    if (!apb_last_cut && !apb_last_error) begin
+      shadow[address[11:2]] = apb_last_read;
+      shadow_either[address[11:2]] = 1'b0;
+    end
+  endtask
+
+  // Reads a register until the given bits are all set.
+  task automatic wait_register(input logic [11:0] address, input logic [31:0] bits, input real limit_us,
+                               input string what);
+    real limit_ns;
+
+    limit_ns = $realtime + 1000.0 * limit_us;
+    forever begin
+      apb_read(address);
+      if (!apb_last_error && (apb_last_read & bits) == bits) begin
+        return;
+      end
+      if ($realtime > limit_ns) begin
+        fail($sformatf("%s: %03h bits %08h not set after %0.1f us", what, address, bits, limit_us));
+        return;
+      end
+      wait_apb(20);
+    end
+  endtask
+
   task automatic check_all_registers();
     for (int address = 0; address < 12'h160; address += 4) begin
       if (is_mapped(12'(address))) begin
@@ -740,6 +772,42 @@ module hawkhurst_sce_tb;
     wait_clk(24);
   endtask
 
+  // TONES
+  // When any tone is set, directed traffic carries their sum instead of random samples.
+  real         tone_amplitude [$];
+  logic [31:0] tone_word      [$];
+  real         tone_phase     [$];
+
+  function automatic logic [15:0] round_sample(input real value);
+    real rounded;
+
+    rounded = $floor(value + 0.5);
+    if (rounded > 32767.0) begin
+      return 16'h7FFF;
+    end
+    if (rounded < -32768.0) begin
+      return 16'h8000;
+    end
+    return 16'($rtoi(rounded));
+  endfunction
+
+  function automatic logic [31:0] tone_sample(input int index);
+    real         value_i;
+    real         value_q;
+    real         angle;
+    logic [31:0] turn;
+
+    value_i = 0.0;
+    value_q = 0.0;
+    foreach (tone_word[k]) begin
+      turn    = tone_word[k] * 32'(index);
+      angle   = 6.283185307179586 * real'(turn) / 4294967296.0 + tone_phase[k];
+      value_i += tone_amplitude[k] * $cos(angle);
+      value_q += tone_amplitude[k] * $sin(angle);
+    end
+    return {round_sample(value_i), round_sample(value_q)};
+  endfunction
+
   // DIRECTED TRAFFIC
   bit traffic_on = 1'b0;
   bit traffic_short_gap = 1'b0;        // next strobe under 8 cycles after the last, so it is rejected
@@ -763,7 +831,7 @@ module hawkhurst_sce_tb;
         target = clk_edges + 2 + int'(random32() % 2);
       end
       strobe_edge_q.push_back(target);
-      strobe_data_q.push_back(random32());
+      strobe_data_q.push_back(tone_word.size() != 0 ? tone_sample(traffic_index) : random32());
       strobe_index_q.push_back(traffic_index);
       traffic_index++;
       last_strobe_edge = target;
@@ -1597,6 +1665,79 @@ module hawkhurst_sce_tb;
     finish_run($sformatf("spur pull run: %0d samples with the neighbour above, then below", pull_samples));
   endtask
 
+  // CANDIDATES RUN
+  // Four tones lie in the search window of the entry, each weaker than the
+  // one before in scan order, and a stronger fifth lies outside it. Slots
+  // installed for the first three exclude them, so the hand-off must take
+  // the fourth, which the ranking placed last.
+  task automatic test_candidates();
+    int          entry;
+    logic [31:0] entry_word;
+    int          offsets [5];
+    real         levels [5];
+    logic [31:0] expected;
+    int          error;
+
+    entry      = 6;
+    entry_word = 32'h3456_0000;
+    offsets    = '{-30, -12, 7, 25, 90};
+    levels     = '{-18.0, -21.0, -24.0, -27.0, -12.0};
+    foreach (offsets[k]) begin
+      tone_word.push_back(entry_word + 32'(offsets[k] * (1 << 17)));
+      tone_amplitude.push_back(32767.0 * 10.0 ** (levels[k] / 20.0));
+      tone_phase.push_back(0.7 * real'(k));
+    end
+    deadline_ns = 500000.0;
+
+    power_up(50.0);
+    traffic_on = 1'b1;
+    wait_apb(8);
+
+    // SETUP
+    // At mu_shift 15 the weights grow too slowly to cancel a tone within one record.
+    apb_write(ADDR_LOOP, 32'h0014_040F);
+    apb_write(ADDR_SEARCH, 32'h0008_0028);
+    apb_write(ADDR_HARM + 12'(4 * entry), entry_word);
+    apb_write(ADDR_HARM_ENABLE, 32'h1 << entry);
+    passthrough = 1'b0;
+    for (int k = 0; k < 3; k++) begin
+      apb_write(ADDR_INSTALL_FREQ, tone_word[k]);
+      apb_write(ADDR_INSTALL, 32'(entry << 8 | (k + 2)));
+      wait_rounds(3);
+    end
+    apb_read_expect(ADDR_ACTIVE, 32'h1C, 32'hFFFF_FFFF, "ACTIVE after three installs");
+    apb_write(ADDR_CTRL, 32'h1);
+
+    // RECORD
+    // A window and threshold written after the record completes must not
+    // change its search: with these the tone outside the window would win.
+    wait_register(ADDR_STATUS, 32'h4, 400.0, "record complete");
+    apb_write(ADDR_SEARCH, 32'h0008_00FF);
+    apb_write(ADDR_THRESHOLD, 32'h0);
+
+    // HAND-OFF
+    wait_register(ADDR_EVENT, 32'h1, 60.0, "hand-off");
+    wait_rounds(3);
+    apb_read_expect(ADDR_EVENT, 32'h1, 32'hFFFF_FFFF, "EVENT after the hand-off");
+    apb_read_expect(ADDR_ACTIVE, 32'h1D, 32'hFFFF_FFFF, "ACTIVE after the hand-off");
+    apb_read_unchecked(ADDR_SLOT_ENTRY);
+    if (apb_last_read !== 32'(entry)) begin
+      fail($sformatf("SLOT_ENTRY[0] after the hand-off %08h, expected %08h", apb_last_read, entry));
+    end
+    apb_read_unchecked(ADDR_SLOT_FREQ);
+    expected = tone_word[3];
+    error    = int'(signed'(apb_last_read - expected));
+    if (error > (1 << 15) || error < -(1 << 15)) begin
+      fail($sformatf("SLOT_FREQ[0] after the hand-off %08h, expected the fourth tone's %08h within a quarter bin",
+                     apb_last_read, expected));
+    end
+    apb_write(ADDR_EVENT, 32'h1);
+    apb_write(ADDR_CTRL, 32'h0);
+    wait_rounds(4);
+
+    finish_run("directed candidates run");
+  endtask
+
   // WATCHDOG
   task automatic watchdog();
     while ($realtime < deadline_ns) begin
@@ -1646,6 +1787,7 @@ module hawkhurst_sce_tb;
       "apb":    test_apb();
       "resets": test_resets();
       "pull":   test_pull();
+      "candidates": test_candidates();
       "workload", "spacing", "search", "two_entries", "rewrite", "tones", "release", "overrun": begin
         power_up(50.0);
         run_vectors(test_name);
