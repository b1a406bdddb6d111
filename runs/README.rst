Runs
====

One row per run that decided something, newest last. Each row names its
record in this folder. Figures are at SS with 5% OCV unless the record says
otherwise; figures that rest on the typical-only SRAM models are estimates.

The lines from the reports that a record quotes are printed by
``make excerpts`` (``runs/excerpts.py``): the five worst setup paths at SS
and hold paths at FF in each mode with the stages of the worst, the earliest
and latest ``clk`` sinks with their places, and the congestion summary of
``make congestion``. It reads the sign-off run in ``SIGNOFF_RUN`` (default
``build/signoff/full``) and the layout of ``LAYOUT_BUILD``, says whether that
run signed that layout, and fails when a report, a table or a line that it
needs is missing or does not parse.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - ``163e41f``
     - sign-off, all stages
     - +16.7
     - 0
     - +3.8
     - 7 tracks at the incremental route
     - 0
     - 9,250
     - ``r01_first_full_pass.rst``
   * - r02
     - ``876b59e``
     - sign-off, SIGNOFF PASS
     - +41.0
     - 0
     - +4.3
     - 1 track
     - 0
     - 9,133
     - ``r02_clean_signoff.rst``
   * - lanes
     - ``f9762f0``
     - synthesis only, ``LANES`` = 1, 2, 3
     - -2, -3, -9 (synthesis estimate)
     - not estimated
     - not estimated
     - no layout
     - no layout
     - 5,375, 7,819, 10,257 (synthesized)
     - ``lane_count_synthesis.rst``
   * - r03
     - ``f48e0ff``
     - sign-off, SIGNOFF PASS; views-check failed, then fixed
     - +47.8
     - 0
     - +4.2
     - 0
     - 0
     - 9,196
     - ``r03_frozen_outline_signoff.rst``
   * - r04
     - ``9a2ee0c``
     - sign-off with ``--release``, SIGNOFF PASS, every own check passed
     - +47.8
     - 0
     - +4.2
     - 0
     - 0
     - 9,196
     - ``r04_release_1_0.rst``
   * - tracking 1.0
     - ``49bda28``
     - tracking cases on the model and RTL of 1.0 (a, b and c failed), and the bench's pull run (failed)
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - no layout
     - ``tracking_release_1_0.rst``
   * - e01
     - ``259eb3a``
     - ECO 1's layout and sign-off of ``hawkhurst_sce-eco1``, SIGNOFF FAIL (equiv, rtl, gatesim, structure, clocks, constrained; scan-shift and floorplan checks failed)
     - +8.8
     - 0
     - +5.0
     - not read
     - 0
     - 9,881
     - ``e01_eco1_first_signoff.rst``
   * - e02
     - ``bbc1249``
     - ECO 1's proved patch and sign-off of ``hawkhurst_sce-eco1`` with ``--record``, SIGNOFF PASS, every own check passed
     - +13.1
     - 0
     - +1.3
     - not read
     - 0
     - 9,935
     - ``e02_eco1_signoff.rst``
   * - r05
     - ``0b43df7``
     - release 1.1: 1.0 and ECO 1 from a fresh clone with ``--release``, SIGNOFF PASS on both, every own check passed
     - +13.1 (ECO), +47.8 (1.0)
     - 0
     - +1.3 (ECO), +4.2 (1.0)
     - not read
     - 0
     - 9,935 (ECO)
     - ``r05_release_1_1.rst``
   * - e03
     - ``9ba1d79``
     - ECO 2 with four CIC gates, sign-off with ``--record``: SIGNOFF FAIL (``rtl`` could not map the integrators, ``faults`` named the wrong run), ``scan-shift`` had no model of the x8 gate; 53.8 mW
     - +14.2
     - 0
     - +4.4
     - not read
     - 0
     - 9,960
     - ``e03_eco2_first_signoff.rst``
   * - e04
     - ``95e798b``
     - ECO 2 with one integrator gate, sign-off with ``--record``: SIGNOFF PASS, every own check passed; 53.9 mW
     - +14.6
     - 0
     - +4.7
     - not read
     - 0
     - 9,956
     - ``e04_eco2_signoff.rst``
   * - b1
     - ``07fc700`` and a change to the edit
     - trial: ECO 2's SRAM gates below their old buffers; ``--only slack,frozen``, frozen failed (25 cells moved); not adopted
     - +14.5
     - 0
     - +4.7
     - not read
     - not run
     - not read
     - ``b1_eco2_gates_below_buffers.rst``
   * - e05
     - ``b0f72af``
     - ECO 2 with the hold stage's margin on paths clocked through changed nets, sign-off with ``--record``: SIGNOFF PASS, every own check passed; 53.9 mW
     - +14.6
     - 0
     - +4.7
     - not read
     - 0
     - 9,957
     - ``e05_eco2_hold_margin.rst``
   * - r06
     - ``d36bb51``
     - release candidate from a fresh clone with ``--release``: SIGNOFF PASS on 1.0, ECO 1 and ECO 2 (e04's layout), every own check passed; superseded by r07
     - +14.6 (ECO 2), +13.1 (ECO 1), +47.8 (1.0)
     - 0
     - +4.7 (ECO 2), +1.3 (ECO 1), +4.2 (1.0)
     - not read
     - 0
     - 9,956 (ECO 2)
     - ``r06_release_candidate_d36bb51.rst``
   * - r07
     - ``b0f72af``
     - release 1.2: 1.0, ECO 1 and ECO 2 from a fresh clone with ``--release``, SIGNOFF PASS on all three, every own check and equivalence passed
     - +14.6 (ECO 2), +13.1 (ECO 1), +47.8 (1.0)
     - 0
     - +4.7 (ECO 2), +1.3 (ECO 1), +4.2 (1.0)
     - not read
     - 0
     - 9,957 (ECO 2)
     - ``r07_release_1_2.rst``
   * - l01
     - ``2e65b4c``
     - derivative ``hawkhurst_sce_lanes3``, first synthesis at 943 ps
     - -330 (synthesis estimate)
     - not estimated
     - not estimated
     - no layout
     - no layout
     - 14,528 (synthesized, SRAMs included)
     - ``l01_lanes3_first_synthesis.rst``
   * - l02
     - ``2e65b4c``, ``13abda5``, ``7f26939``, ``25bb5d3``
     - derivative floorplan trials A to D, to global route (C and D to GDS)
     - +31.0, +16.8, +24.7, +25.8 (global route)
     - 0
     - not read at global route; +3.4 (C), +4.8 (D) at FF after routing
     - 0, 2, 0, 0
     - not read
     - not read
     - ``l02_lanes3_floorplan.rst``
   * - l03
     - ``d5c8478``
     - derivative first full pass, sign-off in both modes: 28 passed, ``record`` failed (no rows yet, pending); every own check passed
     - +48.5
     - 0
     - +4.8
     - not read
     - 0
     - 13,004
     - ``l03_lanes3_first_full_pass.rst``
   * - r08
     - ``74d3893``
     - release 1.0, ECO 1 and ECO 2 from a fresh clone with ``--release`` after the derivative's shared changes: SIGNOFF PASS on all three, every own check passed, final DEFs byte-identical to ``0857c58``'s; stopped at the derivative
     - +14.6 (ECO 2), +13.1 (ECO 1), +47.8 (1.0)
     - 0
     - +4.7 (ECO 2), +1.3 (ECO 1), +4.2 (1.0)
     - not read
     - 0
     - 9,957 (ECO 2)
     - ``r08_released_configurations.rst``
   * - l04
     - ``04bef1a``, ``b0ddb77``
     - derivative recorded with ``--record`` (28 passed, only the pending row failed, then removed); faults trial: 11 of 12 caught, R3-3's bench stop not counted; committed views equal
     - +48.5
     - 0
     - +4.8
     - not read
     - 0
     - 13,004
     - ``l04_lanes3_closure.rst``
   * - r09
     - ``6f09924``
     - all four configurations from a fresh clone with ``--release``: 1.0 and the derivative SIGNOFF PASS; ECO 2's make failed in a second build of 1.0's placement, which a setting on the sign-off makes' command line had set off
     - +47.8 (1.0), +48.5 (derivative)
     - 0
     - +4.2 (1.0), +4.8 (derivative)
     - not read
     - 0
     - not read
     - ``r10_release_2_0.rst``
   * - r10
     - ``3e93135``
     - release 2.0: all four configurations from a fresh clone with ``--release``, SIGNOFF PASS on each, every own check and proof passed, released final DEFs byte-identical to release 1.2's
     - +47.8 (1.0), +13.1 (ECO 1), +14.6 (ECO 2), +48.5 (derivative)
     - 0
     - +4.2, +1.3, +4.7, +4.8
     - not read
     - 0
     - 13,004 (derivative)
     - ``r10_release_2_0.rst``
   * - f01
     - ``8ff6d8b``
     - speed grade's first synthesis at 813.8 ps: 62,990 cells without the derate, 63,326 with it, against 65,000; 59.73% of the fixed core
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - 11,863 (synthesis)
     - ``f01_fast_first_synthesis.rst``
   * - f02
     - ``8ff6d8b``
     - speed grade after global placement, every endpoint within 150 ps by unit and mode: T1 without the derate in synthesis, T2 with it, within the 5% aim
     - -53.90 (T1), -29.83 (T2)
     - -5,374.67 (T1), -1,489.78 (T2)
     - not timed
     - not read
     - not run
     - not read
     - ``f02_fast_placed_timing.rst``
   * - f03
     - ``c0277c3``
     - speed grade's first full pass: every sign-off check of design, timing and layout and every project check passed; ``record`` failed for want of the grade's rows, and the recording run on the same build gave SIGNOFF PASS
     - +30.8
     - 0
     - +5.8
     - 1 track (M6), saved route
     - 0
     - 10,076
     - ``f03_fast_first_full_pass.rst``
   * - r11
     - ``539d485``
     - the four released layouts rebuilt from a fresh clone after the speed grade's shared changes: every final DEF byte-identical to release 2.0's
     - not timed
     - not timed
     - not timed
     - not read
     - not run
     - not read
     - ``r11_released_layouts.rst``
   * - s01
     - ``e162e75``
     - ``hawkhurst_sce`` 1.3, the derivative and the speed grade laid out anew from the patched sources, after two fixes of the flow and checks found in a first round (a port buffer removed, an exception that the model check could not place); every check of the design, timing and layout and every project check passed; ``rebuilt`` and ``record`` failed for want of the new models and rows
     - +44.5
     - 0
     - +3.9
     - 0 tracks, saved route
     - 0
     - 9,822.8
     - ``s01_hawkhurst_sce_1_3_layouts.rst``
   * - s02
     - ``d34adac``
     - ``make signoff`` with ``--record`` on the layouts of s01: SIGNOFF PASS for the three configurations, with 28 faults caught for ``hawkhurst_sce`` and 13 for the derivative
     - +44.5
     - 0
     - +3.9
     - 0 tracks, saved route
     - 0
     - 9,822.8
     - ``s02_signoff_1_3.rst``
   * - s03
     - ``b1d12ef``
     - ``hawkhurst_sce`` and the derivative with the release bars on the layouts of s01: SIGNOFF PASS for both, ``record`` passed against s02's rows
     - +44.5
     - 0
     - +3.9
     - 0 tracks, saved route
     - 0
     - 9,822.8
     - ``s03_release_bars_1_3.rst``
