Speed grade: first full pass
============================

Netlist B (``f01_fast_first_synthesis.rst``) taken through the rest of the
flow with the release's scripts and settings unchanged, at 8 threads, at
commit ``c0277c3``: scan stitching, clock tree, routing, the post-route
step, GDS and the hand-off views (``make fast-layout-views``), then the
full sign-off run in both modes at every check and every project check on
the grade's layout (``make fast-signoff``).

Layout
------

The flow took 2 min 30 s from global placement to GDS and the views 151 s.
Its post-route step found nothing to repair:

.. code-block:: text

   eco: routed, setup 17.7 ps at SS, hold 5.9 ps at FF and 13.3 ps at SS
   eco: no change, every path meets setup and hold with its margins

Global-route congestion (``make congestion`` on the grade's databases),
densest first at the SRAM pin edges, as planned (review row S-3):

.. code-block:: text

   congestion: overflow 1 tracks over the adjusted capacity (M2 0, M3 0, M4 0, M5 0, M6 1, M7 0)
   congestion: full gcell edges per 100, densest regions: capture 1 pin edge 2.46, capture channel 1.86, bank 2 pin edge 1.50
   congestion: new route of 4_cts.odb with 0 congestion rounds
   congestion: overflow 73 tracks over the adjusted capacity (M2 2, M3 14, M4 31, M5 0, M6 26, M7 0)

The FFT channel was not among the three densest regions.

Sign-off
--------

The first attempt ran the bench, and the activity that power is computed
from, at 943 ps, because the design description still gave ``clk`` the
release's period: ``power`` failed on the period of the workload and ``ir``
could not run. Patch 02 now sets the period there too, which changes
neither the netlist nor the layout (synthesis gave the same netlist, and
every layout stage found its inputs unchanged). The second attempt, on the
same layout, is the first full pass:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 299 s
   PASS  bench        16 of 16 items passed, 422 s
   PASS  mutants      2 of 2 items passed, 1334 s
   PASS  power        4 of 4 items passed, 956 s
   PASS  ir           2 of 2 items passed, 1142 s
   PASS  drc          3 of 3 items passed, 1042 s
   PASS  lvs          7 of 7 items passed, 184 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   figures: bench_cycles_per_sample=8 bench_latency_cycles=15 synth_cells=63318 die_area_um2=22418 core_area_um2=21135 cell_area_um2=10076 wire_length_um=3.5137e+05 power_mw=59.935 period_ns=0.8138 setup_slack_ns=0.03077 hold_slack_ns=0.00578 timed_endpoints=39324 exceptions=10 excepted_endpoints=6796 max_delays_ns=0.8138
   SIGNOFF FAIL hawkhurst_sce_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design, timing and layout passed. The one failure is
``record``: ``runs/signoff.csv has no row for hawkhurst_sce_fast: run once
with --record, and commit it``.

The recording run, ``signoff run signoff/hawkhurst_sce_fast.toml --record``
on the same build at commit ``1a3d8d0`` (whose grade inputs are those of
``c0277c3``), wrote the grade's 15 rows to ``runs/signoff.csv`` with the same
figures, in 1,283 s:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hawkhurst_sce_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No item failed, so ``signoff/pending`` holds no row for the grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - First full pass
   * - Setup at SS, ``func`` / ``shift``
     - 0
     - +30.8 ps / +84.1 ps
   * - Hold at FF / SS
     - 0
     - +5.8 ps / +22.8 ps
   * - Worst lane path reported at SS
     - 0
     - +33.4 ps, ``stage2_phasor[1]`` to ``stage3_estimate_i_low[23]``
   * - Worst hold at FF
     - 0
     - +5.8 ps, ``apb_paddr[5]`` to ``u_apb_bridge.address_q[5]``
   * - ``clk`` mean arrival at SS / TT / FF (sign-off ``clocks``)
     -
     - 220.4 / 161.9 / 128.4 ps
   * - Throughput / latency
     - 8 / 18 cycles
     - 8 / 15
   * - Power on the workload at TT (SRAM power assumed)
     -
     - 59.94 mW
   * - Static drop, VDD / VSS
     - 3%
     - 1.12% / 1.15%
   * - Synthesized standard cells (sign-off ``size``)
     - 100,000
     - 63,318
   * - Coverage, lines / branches
     - 90% / 90%
     - 100.0% / 99.5%
   * - Mutants caught, all / control
     - 85% / 70%
     - 29 of 30 / 20 of 20
   * - DRC, LVS
     - clean
     - passed, passed

The surviving mutant is number 2, in ``sce_lane.sv`` (the round start's
clear of a weak-release bit stuck at 0), as in release 1.0 and the
derivative, whose bench notes give the reason. The gates at the SRAMs'
clocks kept a second mutant aside, as sign-off does for a clock gate's test
pin held by ``[[inserted]]``.

Project checks
--------------

Every project check passed on the grade's layout:

.. code-block:: text

   clock tree: passed, clk insertion 279.4 ps (limit 350), skew 53.0 ps (limit 80) over 47 gate, 9431 register, 10 sram pins
   TT: clock tree: passed, clk insertion 204.4 ps (limit 350), skew 40.4 ps (limit 80)
   FF: clock tree: passed, clk insertion 161.7 ps (limit 350), skew 33.0 ps (limit 80)
   vt share: passed, SLVT 17135 of 71342 cells = 24.0% (limit 35%), LVT 54207, RVT 0
   abutted timing: passed, worst seam slack slow setup 353.8 ps, slow hold 160.0 ps, fast setup 561.3 ps, fast hold 81.3 ps over 49 bits, 256 top nets joined
   liberty agreement: passed, worst difference SS 0.5 ps, TT 0.4 ps, FF 0.3 ps (limit 10 ps)
   views timing: passed, worst 0.13 ps (output hold shift SS), 0 of 24 over 1 ps
   scan shift: passed, 16 chains flushed, 91 to 629 flops, at least 64 bits compared on each
   rtl: reset check: passed, control outputs known in all 612 samples after a 40 ns reset
   netlist: reset check: passed, control outputs known in all 612 samples after a 40 ns reset
   floorplan-check: passed
   broadcast pins: passed, 0 faults in 49 pin pairs (layout and abstract) and at the seam (62 M6 and 46 M8 straps at the west edge), and against hawkhurst_sce's abstract (108 strap ends at each edge)
   abstract match: PASS, hawkhurst_sce_fast's abstract is hawkhurst_sce's but for the name (2639 lines, 293 pins)

The ``cln_*`` registers launch at 229.7 to 234.7 ps and the ``bc_out_*``
registers at 232.3 to 243.4 ps at SS, within the clocks check's band around
the 220.4 ps mean. ``reset-random`` passed its 20 seeds.

RTL freeze
----------

The first full pass calls for no RTL change: every timing check passed at
813.8 ps with the RTL of release 1.2 but for the name and ``ID``. The
grade's RTL is frozen at ``c0277c3`` (patches 01 to 03).

Not done in this pass: no fault is planted in the grade's configuration
(``faults`` is not applicable), its hand-off views are built but not
committed (``rebuilt`` is not applicable), and the closure and release
bars (``--release``) were not run.
