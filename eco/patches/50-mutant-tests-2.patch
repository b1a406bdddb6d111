diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-24 14:55:28.466906641 +0000
+++ b/model/gen_cases.py	2026-12-24 15:05:14.165054034 +0000
@@ -390,6 +390,7 @@
 def case_release():
     words = (0x0200_0000, 0x2200_0000, 0x5500_0000, 0x8800_0000)
     empty = 0xC000_0000
+    empties = (0xB800_0000, 0xD000_0000)
     signal = Signal()
     for k, word in enumerate(words):
         signal.add(dbfs(-30 + 2 * k), word, k, 1500 if k == 3 else 0)
@@ -446,7 +447,43 @@
     case.read(hm.ACTIVE, slot_bits(0, 7))
     case.read(hm.EVENT, 0)
     case.read(hm.INSTALL, 0)
-    assert len(case.events("weak_release")) == 1
+
+    # weak-weight releases of slots 3 and 7, the second counted out in an even round
+    first = model.round
+    case.install(3, empties[0], 2)
+    case.run(3 if first % 2 else 2, spacing)
+    second = model.round
+    case.install(7, empties[1], 2)
+    case.run_to_round(first + 256 + 3, spacing)
+    case.read(hm.ACTIVE, slot_bits(0, 7))
+    case.read(hm.EVENT, hm.EVENT_RELEASE)
+    case.write(hm.EVENT, hm.EVENT_RELEASE)
+    case.run_to_round(second + 256 + 3, spacing)
+    case.read(hm.ACTIVE, slot_bits(0))
+    case.read(hm.EVENT, hm.EVENT_RELEASE)
+    case.write(hm.EVENT, hm.EVENT_RELEASE)
+    assert case.events("weak slot 3") == [(first + 256, "weak slot 3 count 256")]
+    assert case.events("weak slot 7") == [(second + 256, "weak slot 7 count 256")]
+    assert second % 2 == 0
+
+    # full-scale spur at DC, whose weight settles just under its 20-bit limit
+    # at mu_shift 3 and is held at the limit after an overshoot at mu_shift 1
+    limit = (1 << 19) - 1
+    case.write(hm.RELEASE, slot_bits(0))
+    case.signal = Signal()
+    case.signal.add(FULL_SCALE, 0)
+    case.write(hm.LOOP, hm.LOOP_RESET & ~0xF | 3)
+    case.install(2, 0, 0)
+    case.run(60, spacing)
+    assert limit - 4 <= model.wi[2] < limit, f"release: DC weight {model.wi[2]} at mu_shift 3"
+    case.write(hm.LOOP, hm.LOOP_RESET & ~0xF | 1)
+    case.install(2, 0, 0)
+    case.run(12, spacing)
+    assert model.wi[2] == limit and model.wq[2] == 0, f"release: DC weight {model.wi[2]} at mu_shift 1"
+    case.read(hm.ACTIVE, slot_bits(2))
+    case.write(hm.LOOP, hm.LOOP_RESET)
+    case.run(2, spacing)
+    assert len(case.events("weak_release")) == 3
     return case
 
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-24 14:55:28.497516566 +0000
+++ b/tb/README.rst	2026-12-24 15:25:41.599888137 +0000
@@ -115,6 +115,10 @@
   passthrough restored
 * an APB reset alone that cuts a write, with two slots active, then an
   access in the first cycle after it, registers and slots unchanged
+* a main reset whose ``rst_n`` falls one cycle before the launch edge of a
+  cleaned sample, and another two cycles before it. The internal reset is
+  asserted two ``clk`` edges after ``rst_n`` falls, so both samples must
+  still leave, each with its own data.
 * a main reset in each of 10 ``apb_clk`` cycles of a read, each followed by
   an access in the first cycle after it ends and two more reads
 * an APB reset in each of 10 cycles of a write, each followed by an access
@@ -230,10 +234,12 @@
      - 301,753
      - 1.5 s
    * - ``+test=release``
-     - weak-weight and software release
-     - plan, slot life
+     - weak-weight release of slots 3, 5 and 7 (slot 7 counted out in an
+       even round), software release, and a full-scale spur at DC whose
+       weight reaches its 20-bit limit
+     - plan, slot life and per-slot arithmetic
      - R2-3
-     - 29,759
+     - 33,936
      - 0.1 s
    * - ``+test=overrun``
      - strobes under 8 cycles apart, ``EVENT.overrun``
@@ -248,10 +254,11 @@
      - 101,706
      - 0.4 s
    * - ``+test=resets``
-     - each reset alone and together, in each cycle of a transfer
+     - each reset alone and together, in each cycle of a transfer, and a
+       main reset just before an output
      - plan, clocks and resets; interface, APB
      - DR-4, DR-6, DR-7, DR-8, R2-4
-     - 54,791
+     - 55,339
      - 0.2 s
    * - ``+test=pull``
      - a spur held against an equal neighbour 16 bins above and below
@@ -354,10 +361,64 @@
 Mutants
 -------
 
-The mutants check on release 1.0 left six survivors of its draw. The lines
-below are release 1.0's (line 588 of ``sce_lane.sv`` is line 695 with
+ECO 1's mutants check draws from the modules that the patches change. It
+left nine survivors, numbered as the check numbers them, with lines of the
+patched sources. The ``release`` case and ``+test=resets`` now catch four.
+The other five change nothing that reaches a port, so no run can catch them.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Mutant
+     - Change
+     - Why it survives, or what catches it
+   * - 2
+     - ``hawkhurst_sce.sv`` line 55: ``test_mode`` inverted at the main
+       reset synchronizer
+     - ``+test=resets``: the port asserts the internal reset at once, so the
+       cleaned samples due one and two edges after ``rst_n`` falls are lost
+   * - 18
+     - ``sce_lane.sv`` line 149: in lane 0 a weak release of slot 3 no longer
+       clears the slot
+     - ``release``: the weak release of slot 3 sets ``EVENT.release``, but the
+       slot stays in ``ACTIVE`` and its estimate still counts
+   * - 99
+     - ``sce_lane.sv`` line 711: in lane 0 slot 7's weak-release bit of
+       parity 0 is set by a count that ends in an odd round
+     - ``release``: slot 7 is counted out in an even round, and is never
+       released
+   * - 24
+     - ``sce_lane.sv`` line 802: the upper limit of lane 0's I weight is
+       523,775 instead of 524,287
+     - ``release``: the weight of the full-scale spur at DC settles at
+       524,285 at ``mu_shift`` 3. The mutant clamps it to 524,287 as soon as
+       it passes 523,775, and ``cln_data`` differs by up to 30 LSB.
+   * - 1, 98, 96
+     - ``sce_lane.sv`` lines 712 and 713: a weak-release bit never cleared
+       at a round start (lane 0 slot 4 and slot 1 of parity 0, lane 1 slot 7
+       of parity 1)
+     - Release 1.0's mutant 2 below is the same change as 1, and its
+       reason holds for 98 and 96 on their own slots.
+   * - 101
+     - ``sce_lane.sv`` line 189: lane 0 takes the install word in every
+       cycle, not only with ``install_valid``
+     - The control unit changes the word only when it starts an install,
+       and it starts at most one every two rounds. The lane applies each
+       install at the slot's write-back in the round in which it arrives,
+       before the next can start, so it takes the same word either way.
+   * - 106
+     - ``sce_control.sv`` line 592: the exclusion walk stops after the
+       strongest candidate
+     - Since ECO 1 the hand-off reads only the strongest candidate's word
+       and exclusion bits, and the walk finishes those first. The others
+       reach no port. The flag that the walk has ended is read only by an
+       assertion in ``sce_control.sv``, which fails on it, but the mutants
+       check simulates without assertions.
+
+Release 1.0's check drew from every module and left six survivors. The
+lines below are release 1.0's (line 588 of ``sce_lane.sv`` is line 712 with
 ECO 1). ``+test=candidates`` catches 101. The other five change nothing
-that reaches a port, so no run can catch them.
+that reaches a port.
 
 .. list-table::
    :header-rows: 1
diff -ruN a/tb/hawkhurst_sce_tb.sv b/tb/hawkhurst_sce_tb.sv
--- a/tb/hawkhurst_sce_tb.sv	2026-12-24 14:55:28.497931568 +0000
+++ b/tb/hawkhurst_sce_tb.sv	2026-12-24 15:03:44.185294318 +0000
@@ -31,6 +31,7 @@
   localparam int  LATENCY_LIMIT  = 18;
   localparam int  MIN_SPACING    = 8;
   localparam real RESET_NS       = 40.0;   // minimum length of either reset
+  localparam int  RESET_EDGES    = 2;      // clk edges before a falling rst_n asserts the internal reset
   localparam int  APB_WAIT_LIMIT = 64;     // apb_clk cycles before a transfer counts as hung
 
   // CASE STORAGE
@@ -171,6 +172,8 @@
   real    apb_rise_time    = -1.0e9;
   int     apb_fall_count   = 0;
   bit     apb_released     = 1'b0;
+  bit     keep_due_outputs = 1'b0;     // the next main reset keeps outputs due before it acts
+  longint kept_until_edge  = -1;       // last launch edge of an output kept across a main reset
   real    release_time     = -1.0;     // time step of the last reset release by the bench
   event   main_release_event;
   event   apb_release_event;
@@ -217,10 +220,13 @@
       main_fall_edge  = clk_edges;
       main_fall_count = main_fall_count + 1;
       have_accepted   = 1'b0;
-      expect_edge.delete();
-      expect_index.delete();
-      expect_data.delete();
-      expect_check.delete();
+      kept_until_edge = keep_due_outputs ? clk_edges + RESET_EDGES : -1;
+      while (expect_edge.size() != 0 && expect_edge[$] + LATENCY > kept_until_edge) begin
+        void'(expect_edge.pop_back());
+        void'(expect_index.pop_back());
+        void'(expect_data.pop_back());
+        void'(expect_check.pop_back());
+      end
       reset_shadow();
     end else begin
       main_rise_time = $realtime;
@@ -361,7 +367,7 @@
   task automatic take_output(input longint launch_edge);
     int latency;
 
-    if (!rst_n || launch_edge <= main_fall_edge + 4) begin
+    if ((!rst_n || launch_edge <= main_fall_edge + 4) && launch_edge > kept_until_edge) begin
       if (launch_edge > main_fall_edge + 4) begin
         fail($sformatf("cln_valid launched at edge %0d during the main reset", launch_edge));
       end
@@ -1412,6 +1418,26 @@
     join
   endtask
 
+  // Drops rst_n a given number of cycles before the launch edge of a cleaned
+  // sample. The internal reset acts only after RESET_EDGES edges, so up to
+  // that lead the sample must still leave.
+  task automatic main_reset_before_output(input int lead);
+    longint launch;
+
+    while (expect_edge.size() == 0) begin
+      @(negedge clk);
+    end
+    launch = expect_edge[$] + LATENCY;
+    while (clk_edges < launch - lead) begin
+      @(negedge clk);
+    end
+    keep_due_outputs = 1'b1;
+    set_main_reset(1'b0);
+    keep_due_outputs = 1'b0;
+    #(RESET_NS);
+    set_main_reset(1'b1);
+  endtask
+
   task automatic test_resets();
     real         delay;
     logic [31:0] value;
@@ -1461,6 +1487,12 @@
     wait_rounds(3);
     passthrough = 1'b1;
 
+    // MAIN RESET JUST BEFORE AN OUTPUT
+    for (int lead = 1; lead <= RESET_EDGES; lead++) begin
+      main_reset_before_output(lead);
+      wait_rounds(2);
+    end
+
     // MAIN RESET IN EACH CYCLE OF A READ
     for (int k = 0; k < 10; k++) begin
       value = random32();
