hawkhurst_sce 1.3: first layouts and sign-off runs
==================================================

The three configurations laid out anew from the patched sources
(``sce/README.rst``), at 8 threads: ``hawkhurst_sce`` 1.3 in ``build/sce``,
the derivative and the speed grade, each with ``make *-layout-views`` and
then ``make *-signoff`` (the sign-off run and the project's own checks).
The final round ran on the tree of commit ``e162e75``, whose patches 02 to
04 were in place when the runs started; the views were committed after it
(``f575693``).

First round
-----------

The first layouts, before ``d1cf05a`` and ``cbc53ec``, showed two faults of
the flow and the checks, not of the design:

* In the speed grade, repair after the clock tree removed ``rst_n``'s port
  buffer (``rebuffer3305``, present in ``3_5_place_dp.odb`` and gone in
  ``4_cts.odb``), and sign-off failed ``electrical``:

  .. code-block:: text

     fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

  Port nets are now held do-not-touch once their buffers are on the pins
  (``flow/place_port_buffers.tcl``), which keeps every port buffer.
* The Liberty agreement check failed on every configuration with a name
  that matched nothing: its model session read the new interrupt-order
  bound, whose registers the timing model does not have. The model side
  now leaves out exceptions between cells inside the block.

Both changes re-ran every layout from global placement.

Layouts
-------

Each layout took about 2 min 30 s from synthesis to GDS, and the views
about 3 min. The post-route step repaired nothing:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Post-route step
   * - ``hawkhurst_sce``
     - ``eco: routed, setup 37.5 ps at SS, hold 2.0 ps at FF and 13.6 ps at SS``
   * - ``hawkhurst_sce_lanes3``
     - ``eco: routed, setup 18.4 ps at SS, hold 5.2 ps at FF and 18.9 ps at SS``
   * - ``hawkhurst_sce_fast``
     - ``eco: routed, setup 21.8 ps at SS, hold 2.2 ps at FF and 11.5 ps at SS``

The three abstracts are byte-identical to the committed ones, so outline,
pins and strap ends are unchanged. Global-route congestion of
``hawkhurst_sce`` (``make excerpts LAYOUT_BUILD=build/sce
SIGNOFF_RUN=build/sce/signoff/full``):

.. code-block:: text

   congestion: overflow 0 tracks over the adjusted capacity (M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)
   congestion: full gcell edges per 100, densest regions: capture 1 pin edge 1.60, bank 2 pin edge 1.48, bank 3 pin edge 1.41
   congestion: new route of 4_cts.odb with 0 congestion rounds
   congestion: overflow 31 tracks over the adjusted capacity (M2 7, M3 9, M4 8, M5 0, M6 7, M7 0)

Sign-off of hawkhurst_sce
-------------------------

.. code-block:: text

   PASS  slack        42 of 42 items passed, 595 s
   PASS  bench        16 of 16 items passed, 1082 s
   PASS  mutants      2 of 2 items passed, 2192 s
   PASS  drc          3 of 3 items passed, 1809 s
   PASS  ir           2 of 2 items passed, 2028 s
   FAIL  rebuilt      1 of 4 items passed, 0 s
   FAIL  record       9 of 17 items passed, 0 s
   figures: bench_cycles_per_sample=8 bench_latency_cycles=15 synth_cells=61340 die_area_um2=22418 core_area_um2=21135 cell_area_um2=9822.8 wire_length_um=3.3982e+05 power_mw=52.136 period_ns=0.943 setup_slack_ns=0.04453 hold_slack_ns=0.003886 timed_endpoints=39400 exceptions=11 excepted_endpoints=6804 max_delays_ns=1.4145
   SIGNOFF FAIL hawkhurst_sce (not signed off): 28 passed; failed: rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` failed because the committed timing models were still release
1.0's (the LEF matched), and ``record`` because ``runs/signoff.csv`` held
release 1.0's figures. No fault was listed yet. The worst setup path is in
lane 0's rotation at +44.5 ps, and the worst hold path at FF is a scan input
at +3.9 ps:

.. code-block:: text

   SETUP AT SS, func: +44.5  clk  g_lane[0].u_lane.stage3_old_q[15]$_DFF_P_ -> g_lane[0].u_lane.stage4_rotation_high[24]$_DFF_P_
   HOLD AT FF, shift:  +3.9  clk  scan_in[0] -> g_lane[0].u_lane.stage5_rotation_carry[44]$_DFF_P_

Every project check passed:

.. code-block:: text

   clock tree: passed, clk insertion 296.5 ps (limit 350), skew 50.4 ps (limit 80) over 47 gate, 9450 register, 10 sram pins; apb_clk insertion 65.8 ps, skew 1.1 ps (reported only)
   vt share: passed, SLVT 11630 of 69272 cells = 16.8% (limit 35%), LVT 57642, RVT 0, 8 SRAMs and 0 physical cells not counted
   broadcast pins: passed, 0 faults in 49 pin pairs (layout and abstract) and at the seam (62 M6 and 46 M8 straps at the west edge)
   abutted timing: passed, worst seam slack slow setup 431.1 ps, slow hold 150.6 ps, fast setup 660.9 ps, fast hold 74.9 ps over 49 bits, 256 top nets joined
   liberty agreement: passed, worst difference SS 5.1 ps (output_late_fall scan_out[8] clk), 0 of 1132 over, 0 unmatched
   views timing: passed, worst 0.11 ps (output setup func TT), 0 of 24 over 1 ps
   scan shift: passed, 16 chains flushed, 91 to 630 flops, at least 64 bits compared on each
   irq order: passed at SS, the level leads the acknowledge by 811.4 ps beyond the aperture
   irq order: passed at FF, the level leads the acknowledge by 826.6 ps beyond the aperture
   floorplan-check: passed

The Liberty agreement's worst difference, 5.1 ps, is on the late arcs of
``scan_out``, against 0.6 ps in release 1.2. Those ports are driven by
``BUFx2`` port buffers here. We did not look further, since the figure is
within the 10 ps limit.

Speed grade and derivative
--------------------------

The speed grade's run passed every check but ``record`` (setup +28.8 ps,
hold +5.0 ps, liberty agreement 4.0 ps, ``irq order`` lead 688.2 ps at
SS). The derivative's run passed every check that it reached (``rebuilt``
with the new models, ``slack``, ``bench``, ``power``, ``ir`` among them),
and we stopped it during its faults and mutants to start run s02 on the
same layouts, so its figures are s02's.

Not run
-------

No faults were planted in this round: ``hawkhurst_sce``'s list was being
written, and the speed grade has none.
