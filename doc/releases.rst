Hawkhurst-SCE: release history and configuration detail
=======================================================

This document keeps the detail that the README summarizes: how each release
was made, each configuration's results table as it was signed off, what each
closed and left open, and how the ECOs and the derivative are built and
signed off. Each section names the runs and commits that its figures come
from; the records are in ``runs/``. The README has the current results of
the three configurations that the build now holds.

Releases
--------

A release is named by its commit, and its release run is a ``make signoff``
with ``SIGNOFF_FLAGS=--release`` from a fresh clone. Where the run was made
on an earlier commit, the release's paragraph below says what the later
commits change.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
   * - 1.0
     - ``9a2ee0c``
     - r04, fresh clone of ``9a2ee0c``
   * - 1.1
     - ``14298fd``
     - r05, fresh clone of ``0b43df7``
   * - 1.2
     - ``797760f``
     - r07, fresh clone of ``b0f72af``
   * - 2.0
     - ``a1413b4``
     - r10, fresh clone of ``3e93135``

The speed grade ``hawkhurst_sce_fast`` is in no release yet. Its first full
pass (run f03) is described in the README and ``fast/README.rst``, and run
r11 showed the four released final DEFs unchanged after the changes that it
shares with them.

Since release 2.0
~~~~~~~~~~~~~~~~~

``hawkhurst_sce`` 1.3 is release 1.2's function with four defects mended
(``sce/README.rst``): ``STATUS[7:4]`` after a stop, a stop and a start
between two clean samples, the weak release once ``rel_time`` is lowered
below a slot's count, and the interrupt's order ahead of the acknowledge at
the APB crossing. It is laid out anew from the patched sources rather than
as a third edit of the routed database, in the same outline and abstract,
and the derivative and the speed grade are laid out anew from the same
sources (runs s01 and s02). 1.3 and the derivative pass the release bars
(run s03) but no release has been named from them, and the speed grade is
signed off without the bars.

The build no longer makes release 1.0's layout or the two ECO edits, and
CI no longer runs them. Their scripts, configurations and faults lists stay
in the tree, and every target of this document that builds or checks
releases 1.0 to 1.2 (``make eco-*``, ``eco2-*``, ``signoff-base``, the
four-configuration ``make signoff``) runs at commit ``4e5cce5``, the last
with that build. ECO 1's and ECO 2's patches are still applied to every
configuration's sources.

**Release 1.0** is commit ``9a2ee0c``. Its ``make signoff`` from a fresh
clone, with the sign-off command's release bars
(``SIGNOFF_FLAGS=--release``), gave SIGNOFF PASS with nothing pending, and
every one of the project's own checks passed (run r04,
``runs/r04_release_1_0.rst``).

**Release 1.1** (``14298fd``) is functional ECO 1 on the 1.0 layout, which
holds a tracking slot on its spur against noise and an uncancelled near
spur. Its RTL, model, testbench and specification changes are patches in
``eco/patches/``, and its layout is an edit of the 1.0 database
(``eco/README.rst``). Its ``make signoff`` from a fresh clone of ``0b43df7``
with ``SIGNOFF_FLAGS=--release`` built 1.0, signed it off, built the ECO on
it and signed that off: SIGNOFF PASS on ``hawkhurst_sce`` and on
``hawkhurst_sce-eco1``, with every own check passing on both layouts (run
r05, ``runs/r05_release_1_1.rst``). Its figures equal those of run e02 at
``bbc1249`` (``runs/e02_eco1_signoff.rst``), recorded in
``runs/signoff.csv``. Commit ``14298fd`` differs from ``0b43df7`` only in
documents, the ECO's picture and its ``make eco-picture`` target. CI
(``.ci/run``, with the ECO's bench, coverage and mutants) passed on
``14298fd`` in a fresh clone in 1,656 s.

**Release 1.2** (``797760f``) is power ECO 2 on the 1.1 layout: clock gates
in front of every SRAM clock pin and in front of the acquisition's CIC
registers, with the function at every port, the outline, pins, SRAMs and
abstract unchanged. Its patches are in ``eco2/patches/``, applied on top of
ECO 1's, and its layout is an edit of the 1.1 database
(``eco2/README.rst``). Workload power at TT falls from 60.5 to 53.9 mW,
against the goal of 54.4 mW. Its ``make signoff`` from a fresh clone of
``b0f72af`` with ``SIGNOFF_FLAGS=--release`` built and signed off 1.0, ECO 1
and ECO 2 in turn: SIGNOFF PASS on ``hawkhurst_sce``, ``hawkhurst_sce-eco1``
and ``hawkhurst_sce-eco2``, every own check passing on all three layouts,
and both ECOs' netlists and ECO 2's RTL proved equivalent (run r07,
``runs/r07_release_1_2.rst``). Its figures equal those of run e05 at
``b0f72af`` (``runs/e05_eco2_hold_margin.rst``), recorded in
``runs/signoff.csv`` in the next commits. Commit ``797760f`` differs from
``b0f72af`` in documents, records, the scripts in ``runs/`` that write them,
and ECO 2's picture.

**The three-lane derivative** ``hawkhurst_sce_lanes3`` is release 1.2 at
``LANES = 3``: 24 spurs, nine SRAMs, the same ports, clocks, modes and
budgets, on an outline of its own (152.928 x 191.160 um). It is built from
release 1.2's sources with the patches of ``lanes3/patches/`` by the same
scripts, with its own settings in ``flow/hawkhurst_sce_lanes3.mk``
(``lanes3/README.rst``). Its RTL is frozen and its outline fixed. Its first
full pass (run l03) left it one check short of sign-off (see
`below <lanes3-first-pass_>`__, as it stood then). The scripts that it
shares with the release were parameterized, not copied, and the three
released configurations still build as released: their final DEFs equal,
byte for byte, those of a build of ``0857c58`` at 8 threads, and a
fresh-clone ``make signoff`` of ``74d3893`` with ``--release`` gave SIGNOFF
PASS on all three with every own check passing (run r08,
``runs/r08_released_configurations.rst``). CI (``.ci/run``, fresh clone,
empty ``HOME``), now with the derivative's bench and layout steps, passed on
``9ab17cd`` in 781 s, with a sign-off run sharing the machine.

**Release 2.0** (``a1413b4``) signs off the derivative beside the three
released configurations: its record (run l04), its faults and its committed
views (``runs/l04_lanes3_closure.rst``), its hand-off views and integration
notes, and one fresh-clone ``make signoff`` with ``--release`` that signs
off all four (run r10, ``runs/r10_release_2_0.rst``). Run r10 was made on a
fresh clone of ``3e93135``. The commits from there to ``a1413b4`` change
only documents, records and ``runs/results_table.py``, which prints the
README's results table from the run.

Release 1.0: targets and results
--------------------------------

All figures are from the release run r04 at commit ``9a2ee0c``
(``make signoff`` from a fresh clone with ``--release``), and equal those of
run r03 at ``f48e0ff``, recorded in ``runs/signoff.csv``. Paths into the
SRAMs rest on their typical-only Liberty views, so those figures are
estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Main clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty
     - 943 ps
     - setup slack +47.8 ps (func), +123.3 ps (shift)
     - sign-off ``slack``
   * - Hold at SS and FF, 10 ps uncertainty
     - met
     - +4.2 ps worst (FF, an APB input)
     - sign-off ``slack``
   * - APB clock, asynchronous
     - 10 ns
     - met, crossings bounded at 943 ps
     - sign-off ``slack``, ``constrained``, ``crossings``
   * - Port budgets, drivers, loads
     - specification's
     - all met
     - sign-off ``sdc``, ``slack``
   * - ``clk`` insertion at SS, every sink (SRAM pins included)
     - 350 ps
     - 253.5 ps (187.5 at TT, 149.9 at FF)
     - ``make clock-tree``
   * - ``clk`` skew at SS, registers and SRAMs
     - 80 ps
     - 31.6 ps (plan's target 60)
     - ``make clock-tree``
   * - Clock-pin slew at TT
     - 60 ps
     - 22.1 ps
     - sign-off ``clocks``
   * - SLVT share of cells
     - 35%
     - 15.1%
     - ``make vt-share``
   * - Outline
     - rectangle, height 1.25 x width, at most 22,419 um2
     - 133.920 x 167.400 um, 22,418 um2
     - sign-off ``placement``, ``goals``
   * - Starting utilization
     - 56%
     - 55.7% at the floorplan, 59.5% placed
     - outline script, sign-off ``placement``
   * - Signal and power layers
     - signals M1-M7, M8/M9 power
     - met
     - sign-off ``routing``
   * - Static IR drop per rail
     - 3%
     - 1.00% VDD, 1.02% VSS
     - sign-off ``ir``
   * - Throughput
     - 8 cycles per sample
     - 8.0
     - testbench workload run
   * - Latency
     - 18 cycles
     - 15
     - testbench, every run
   * - Cells
     - 100,000 (estimate 50,000)
     - 56,281 synthesized, 63,809 placed
     - sign-off ``size``, ``placement``
   * - Liberty against the macro's own STA
     - 10 ps
     - 0.6 ps SS, 0.6 ps TT, 0.4 ps FF
     - ``make liberty-agreement``
   * - Views' SDC against sign-off's slack, setup and hold of each mode at SS, TT and FF
     - 1 ps
     - 0.17 ps worst on the build of ``3a22a9e`` (r04: 0.11 ps, setup at SS and hold at FF only)
     - ``make views-check``
   * - West and east broadcast pins
     - identical offsets and layers
     - identical, seam straps aligned
     - ``make broadcast-pins``
   * - Broadcast chain across two abutted instances
     - met at SS and FF
     - worst +91.4 ps hold at FF
     - ``make abutted-timing``
   * - DRC, LVS, router violations
     - none
     - 0, passed, 0
     - sign-off ``drc``, ``lvs``, ``routing``
   * - Scan shift, 16 chains
     - every chain flushes
     - passed (91 to 610 flops)
     - ``make scan-shift``
   * - No control output unknown after reset
     - met
     - passed on RTL and netlist, and from 10 random starts
     - ``make reset-x``, ``make reset-random``
   * - Faults of the design reviews and of the project's checks
     - each caught
     - 19 of 19
     - sign-off ``faults``
   * - Power on the workload
     -
     - 56.7 mW at TT
     - sign-off ``power``

What was closed and what stayed open, by configuration
------------------------------------------------------

.. _lanes3-first-pass:

Three-lane derivative ``hawkhurst_sce_lanes3`` (first full pass)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the derivative as it stood after its first full pass. Run l04 closed
``record``, ``faults`` and ``rebuilt`` (``runs/l04_lanes3_closure.rst``),
and release 2.0 signed it off (the README).

Sign-off ``signoff/hawkhurst_sce_lanes3.toml`` with the derivative's locked
limits. Figures are from run l03 at ``d5c8478``
(``runs/l03_lanes3_first_full_pass.rst``): the layout built from synthesis
to GDS, the sign-off command in both modes (SIGNOFF FAIL, 28 checks passed,
only ``record`` failed), and every own check on its layout with
``make lanes3-checks``. Its RTL is frozen at patches 01 to 04, 10 and 11 of
``lanes3/patches/``, and its outline is frozen at 152.928 x 191.160 um
(29,233.7 um2) in ``flow/hawkhurst_sce_lanes3.mk``. The layout is in
``doc/layout_lanes3.png`` (``make lanes3-picture``). Paths into the SRAMs,
the power and the drop rest on the SRAMs' typical-only views and assumed
macro power, so those figures are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Setup at SS, 943 ps, 5% OCV, 28 ps uncertainty
     - 0
     - +48.5 ps (func), +150.0 ps (shift)
     - sign-off ``slack``
   * - Hold at SS and FF, 10 ps uncertainty
     - 0
     - +4.8 ps worst (FF, a scan input), +12.2 ps at SS
     - sign-off ``slack``
   * - Port budgets, crossings, exceptions, clock edges
     - specification's
     - all met
     - sign-off ``sdc``, ``constrained``, ``crossings``, ``clocks``
   * - ``clk`` insertion at SS, every sink
     - 350 ps
     - 306.5 ps (226.5 TT, 181.7 FF)
     - ``make lanes3-clock-tree``
   * - ``clk`` skew at SS, registers and SRAM pins
     - 80 ps
     - 54.3 ps
     - ``make lanes3-clock-tree``
   * - Insertion of the ``cln_*`` and ``bc_out_*`` registers
     - within the output budgets
     - 254.1-259.7 ps, 254.9-263.7 ps
     - ``make lanes3-clock-tree``
   * - SLVT share
     - 35%
     - 17.4%
     - ``make lanes3-vt-share``
   * - Outline and starting utilization
     - 1.25 x width, 56%
     - 152.928 x 191.160 um, 55.86%
     - ``make lanes3-floorplan-check``, sign-off ``placement``
   * - Static IR drop per rail
     - 3%
     - 1.05% VDD, 0.95% VSS
     - sign-off ``ir``
   * - Broadcast pins and strap ends, own edges and against ``hawkhurst_sce``'s LEF
     - identical
     - identical, 108 strap ends at each edge
     - ``make lanes3-broadcast-pins``, ``lanes3-broadcast-pins-release``
   * - Seam hold at FF: two derivatives, release 1.2 west, release 1.2 east
     - 0
     - +66.6, +57.9, +99.4 ps
     - ``make lanes3-abutted-timing``, ``lanes3-abutted-release-west``, ``-east``
   * - Liberty against the macro's own STA
     - 10 ps
     - 0.9 ps SS, 0.4 TT, 0.5 FF
     - ``make lanes3-liberty-agreement``
   * - Views' SDC against sign-off
     - 1 ps
     - 0.22 ps
     - ``make lanes3-views-check``
   * - DRC, LVS, routing
     - none
     - passed
     - sign-off ``drc``, ``lvs``, ``routing``
   * - Scan shift, 16 chains
     - every chain flushes
     - passed (91 to 821 flops)
     - ``make lanes3-scan-shift``
   * - No control output unknown after reset
     - met
     - passed on RTL, netlist and 10 random starts
     - ``make lanes3-reset-x``, ``lanes3-reset-random``
   * - Throughput, latency
     - 8 cycles, 18 cycles
     - 8, 15 (24 spurs tracked, search running)
     - testbench workload run
   * - Cells
     - 150,000 (plan 80,000)
     - 80,590 synthesized
     - sign-off ``size``
   * - Coverage, mutants over every module
     - 90%; 85% and 70%
     - lines 100%, branches 99.3%; 29 of 30, 20 of 20
     - sign-off ``coverage``, ``mutants``
   * - Power on the workload at TT
     -
     - 72.6 mW (estimate)
     - sign-off ``power``

Open for the derivative:

- ``record``: ``runs/signoff.csv`` has no rows for it. It stands in
  ``signoff/pending`` until the closure run records the figures that it
  fixes.
- Hold at FF is +4.8 ps, on a scan input into an APB register, as thin as
  the release's.
- The derivative's faults: its configuration plants none, so ``faults`` is
  not applicable. Its abstract and models are not committed, so ``rebuilt``
  is not applicable.
- Synthesis still warns (SV-276) of the walk's reads past the last slot,
  which patch 11 guards, because it does not see the guard.
- Mutant survivor 2 (release 1.0's survivor 2) remains, with its reason in
  ``lanes3/README.rst``.
- Placed logic slack before repair is -48.5 ps, 1.5 ps beyond the 5% aim of
  -47 ps (run l03's build), and the flow's repair closes it.
- No single ``make signoff`` run has yet covered all four configurations:
  run r08 stopped at the derivative, whose sign-off is run l03.
- The clock-pin slew is reported at every corner in ``func`` only, since the
  ``shift`` mode holds the gates open and the tree is the same.

Release 1.2 (ECO 2), from runs e05 and r07 at ``b0f72af``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off ``signoff/hawkhurst_sce_eco2.toml`` (``hawkhurst_sce-eco2``), with
the same locked limits and ``[frozen]`` start at ECO 1's final layout.
Figures are from run e05 (``runs/e05_eco2_hold_margin.rst``), recorded in
``runs/signoff.csv``; run e04 (``runs/e04_eco2_signoff.rst``) has the
comparison with 1.1 and the saving of each change, and differs from e05 only
in the hold stage's 11 more buffers. Power figures rest on the SRAMs'
Liberty and the specification's assumed macro power, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Workload power at TT
     - goal 54.4 mW (1.1: 60.5)
     - 53.9 mW; SRAM gates -5.99 mW, CIC gates -0.45 mW, tree -0.25 mW, new gates +0.08 mW
     - sign-off ``power``, ``goals``; ``runs/power_split_eco2.rst``
   * - Setup at SS, func / shift
     - 0
     - +14.6 / +85.7 ps (1.1: +13.1 / +85.7)
     - sign-off ``slack``
   * - Hold at FF / SS
     - not below 1.1's +1.3 / +16.6 ps
     - +4.7 / +16.6 ps
     - sign-off ``slack``
   * - Hold target on every path that the ECO touches
     - 5 ps at FF
     - +5.3 ps worst of 4,129 endpoints that start or end at a changed cell or at one of the 1,575 cells clocked through a net that the edit built or changed
     - ``runs/eco_paths.py --clocks`` on the sign-off reports
   * - ``clk`` insertion and skew at SS, every sink
     - 350, 80 ps
     - 257.4, 35.1 ps (1.1: 254.0, 31.8)
     - ``make eco2-clock-tree``
   * - Clock-pin slew at TT
     - 60 ps
     - 42.0 ps
     - sign-off ``clocks``
   * - SLVT share of cells
     - 35%
     - 19.2%
     - ``make eco2-vt-share``
   * - Static IR drop
     - 3%
     - 1.00% VDD, 1.03% VSS
     - sign-off ``ir``
   * - Liberty against the macro's own STA / views' SDC
     - 10 ps / 1 ps
     - 0.6 ps / 0.19 ps at every mode and corner
     - ``make eco2-liberty-agreement``, ``eco2-views-check``
   * - Abstract
     - equal to 1.0's
     - equal
     - ``make eco2-abstract``, sign-off ``rebuilt``
   * - Broadcast pins and seam
     - identical, met at SS and FF
     - identical, worst +92.1 ps hold at FF
     - ``make eco2-broadcast-pins``, ``eco2-abutted-timing``
   * - Throughput, latency, every 1.1 bench run and tracking case
     - 8, 18 cycles
     - 8.0, 15; 12 of 12 runs at RTL and on both netlists; cases (a), (b), (c) as 1.1
     - sign-off ``bench``, ``gatesim``, ``make tracking-cases``
   * - Patched RTL against 1.1's patched RTL
     - every output and SRAM pin
     - equal (four jobs, exit 0)
     - ``make eco2-rtl-equivalence``
   * - Each ECO's resynthesized netlist against its patched RTL
     - equivalent
     - ECO 1 and ECO 2 equivalent
     - ``make eco-equivalence``, ``eco2-equivalence``
   * - Layout netlist against the resynthesized netlist
     - every register
     - 9,536 of 9,536 proved
     - sign-off ``equiv``
   * - Cells added, removed, resized, moved; nets rerouted
     - goals 237, 27, 3, 3; 560
     - 215, 24, 2, 2; 529
     - sign-off ``frozen``, ``goals``
   * - Coverage, mutants of the changed modules
     - 90%, 85% and 70%
     - 100% lines, 99.5% branches; 29 of 30 (one equivalent), 15 of 20
     - sign-off ``coverage``, ``mutants``
   * - Faults that take the saving out
     - caught
     - 3 of 3 (capture gate held open, by the SRAM clock check)
     - sign-off ``faults``
   * - Scan shift, reset
     - every chain flushes, no control output unknown
     - passed
     - ``make eco2-scan-shift``, ``eco2-reset-x``, ``eco2-reset-random``
   * - DRC, LVS, router violations
     - none
     - 0, passed, 0
     - sign-off ``drc``, ``lvs``, ``routing``

Closed for ECO 2: the power split of 1.1 and of ECO 2 by kind, group, unit
and clock network, with each gate's and SRAM's clocked and enabled share
(``runs/power_split_1_1.rst``, ``runs/power_split_eco2.rst``); the two
changes (SRAM gates, CIC gates); the edit stage's new-gate section and the
hold stage on the routed database; the RTL equivalence against 1.1; the
bench's SRAM clock checks; and the layout picture with the changed cells
marked (``doc/layout_eco2.png``, ``make eco2-picture``, from the build of
run e05). The four findings on release 1.1:

- Each ECO's resynthesized netlist is now proved against its patched RTL in
  ``make signoff`` (``eco-equivalence``, ``eco2-equivalence``).
- CI runs its layout lane and the three benches side by side, and every
  released configuration's bench still runs in ``make signoff``. ``.ci/run``
  passed in a fresh clone of ``f99fdf9`` with an empty ``HOME`` in 599 s,
  with the machine to itself: the layout lane's steps took 145, 70, 1, 16,
  132 and 3 s, and the benches 598 (release), 541 (ECO 1) and 576 s (ECO 2)
  beside them. On ``95e798b``, with a sign-off run sharing the machine, it
  took 754 s (1.1's CI: 1,656 s, on the machine that ran it).
- The views carry one SDC for each mode and corner, and ``make views-check``
  compares setup and hold of both modes at SS, TT and FF.
- The scan hop inside ECO 1's sum word that held +1.3 ps at FF
  (``g_lane[1].u_lane.stage5_rotation_sum[8]`` to ``[0]``) got a hold buffer
  from ECO 2's hold stage (``flow/eco/hold_target.tcl``) and holds +14.2 ps
  (e05).

Open and known for ECO 2:

- Hold at FF is +4.7 ps, on a lane scan hop (``stage4_integrator[4]`` to
  ``stage5_integrator[1]``) that no changed cell or clock reaches (+4.7 ps
  in 1.1 too).
- Each SRAM gate took the place of the BUFx12 that clocked its pin, and a
  gate's clock pin loads the net above with 6.8 fF where the buffer had 1.4
  fF. On ``clknet_5_16__f_clk``, with lane 1's two state memory gates, the
  load went from 19.6 to 31.4 fF at FF, so its twelve leaves, which clock
  the broadcast input registers and part of lane 1, fire later. In run e04
  this left one lane 1 scan hop at +4.85 ps; the hold stage now holds every
  path clocked through such a net to the target and 1 ps (e05: +15.1 ps on
  that hop). The models' broadcast input hold still grows by about 11 ps at
  SS and 7 ps at FF. Keeping the old buffers in front of the gates was tried
  (run b1) and dropped: every SRAM clock came a buffer later, and the repair
  of the SRAM inputs' hold moved 25 cells of the start.
- 91% of the saving (5.99 mW) rests on the SRAMs' Liberty, which charges
  each clock edge at the pin; the SRAM timing rests on typical views, as
  before. Activity comes from a zero-delay run, so glitch power is left out.
- The seam check keeps +92.1 ps of hold at FF on the broadcast chain with
  the later broadcast input clocks (1.1: +93.4 ps).
- The RTL equivalence holds ``scan_en`` at 0; scan mode, where every gate is
  open, is covered by ``make eco2-scan-shift`` only.
- The ``rtl`` check rests 991 of 29,311 compare points on its random runs,
  as in 1.1. Mutant survivors 1, 101, 103, 104, 105 and 108 have no better
  test; the bench notes give why no port shows them.
- The ECO 1 items listed below still stand.

Release 1.1 (ECO 1), from runs e02 at ``bbc1249`` and r05 at ``0b43df7``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - Measured by
   * - Slot stays on S from sample 20,000, (a) noise, (b) near spur, (c) both
     - 0.5 bin
     - 0.019, 0.101, 0.111 bin (1.0: 9.5, 62.5, 74.4)
     - ``make tracking-cases``, model and RTL
   * - Suppression of S over the last 100,000 samples, (a), (b), (c)
     - 20, 30, 20 dB
     - 66.6, 56.8, 56.1 dB (1.0: 55.9, 27.1, 20.0)
     - ``make tracking-cases``
   * - Noise-free suppression within 20,000 samples
     - 30 dB
     - 65.2 dB
     - ``make tracking-cases``, model tests
   * - Strong and weak spur pull-in (second review's first case)
     - 0.1 bin at 20,000 samples
     - met
     - model tests
   * - Throughput and latency
     - 8 cycles, 18 cycles
     - 8.0, 15
     - testbench
   * - Setup at SS, func / shift
     - 0
     - +13.1 / +85.7 ps (1.0: +47.8 / +123.3)
     - sign-off ``slack``
   * - Hold at FF / SS
     - 0
     - +1.3 / +16.6 ps (1.0: +4.2 at FF)
     - sign-off ``slack``
   * - Clock-pin slew at TT
     - 60 ps
     - 42.0 ps
     - sign-off ``clocks``
   * - ``clk`` insertion and skew at SS
     - 350, 80 ps
     - 254.0, 31.8 ps
     - ``make eco-clock-tree``
   * - SLVT share of cells
     - 35%
     - 19.2%
     - ``make eco-vt-share``
   * - Static IR drop
     - 3%
     - 1.01% VDD, 1.04% VSS
     - sign-off ``ir``
   * - Liberty against the macro's own STA / views' SDC
     - 10 ps / 1 ps
     - 0.6 ps / 0.15 ps (views' SDC at every corner: 0.19 ps on the build of ``a7c8e3d``)
     - ``make eco-liberty-agreement``, ``eco-views-check``
   * - Broadcast pins and seam
     - identical, met at SS and FF
     - identical, worst +93.4 ps hold at FF
     - ``make eco-broadcast-pins``, ``eco-abutted-timing``
   * - Scan shift, 16 chains
     - every chain flushes, ``clk`` chains within 2
     - passed, 628 to 629 flops on ``clk``, 91 on ``apb_clk``
     - ``make eco-scan-shift``, ``eco-floorplan-check``
   * - No control output unknown after reset
     - met
     - passed on RTL and netlist, and from 10 random starts
     - ``make eco-reset-x``, ``eco-reset-random``
   * - Layout netlist against the resynthesized netlist
     - every register
     - 9,526 of 9,526 proved
     - sign-off ``equiv``
   * - DRC, LVS, router violations
     - none
     - 0, passed, 0
     - sign-off ``drc``, ``lvs``, ``routing``
   * - Power on the workload at TT
     -
     - 60.5 mW (1.0: 56.7)
     - sign-off ``power``
   * - Cells added, removed, resized, moved; nets rerouted
     - goals of the ECO's configuration
     - 10,123, 4,341, 128, 187; 20,587
     - sign-off ``frozen``, ``goals``
   * - Abstract
     - equal to 1.0's
     - equal
     - ``make eco-abstract``, sign-off ``rebuilt``

Closed for ECO 1: the cause and the change (specification ``doc/plan.rst``
with the patches, "Loop gears"), the design review (E1-1 to E1-4 in
``doc/design_review.rst``), the tracking cases on model and RTL, the bench
(12 runs, with the pull run that release 1.0 fails), coverage (100% of
lines, 99.8% of branches), mutants (29 of 30 and 16 of 20), the ECO's three
faults, and the layout: in e02 all 31 checks of the sign-off command passed
and every own check passed on the ECO's layout. The layout stage proves each
endpoint that it keeps and each net that it reuses by SAT sweeping, which
found the install-path changes that random signatures had missed in e01.

Open and known for ECO 1:

- Two slots installed by software closer than 3 bins are suppressed by only
  about 25 dB, and a neighbour 4 dB or more stronger can capture a slot at
  its install (E1-1, E1-4). The lock gear dips to about 17 dB for some
  12,000 samples when a near spur has left the wide gear 0.25 to 0.4 bin
  off.
- Hold at FF is +1.3 ps, on a scan hop inside the new sum word, thinner than
  the release's +4.2 ps (ECO 2 gives the hop a hold buffer). SRAM paths rest
  on typical views, as in 1.0.
- The ECO keeps the 1.0 floorplan, so the floorplan check sizes it against
  the 1.0 netlist (55.7%). The ECO's netlist would fill 58.6% of the same
  core, over the 56% that sized the outline.
- The ``rtl`` check rests 991 of 29,301 compare points on its 64 random runs
  (the lanes' ``history_q`` and multiplier products first); ``equiv`` proves
  every register of the layout's netlist equal to the resynthesized one, and
  the equivalence run of CI proves the release netlist against its RTL.
  Release 1.1's ``make signoff`` proved no ECO netlist against the patched
  RTL; since release 1.2 it runs ``make eco-equivalence``, which does.
- The ECO's mutant survivors 1, 96 and 98 (a weak-release bit left set at a
  round start), 101 (the install word reloaded in every cycle) and 106 (the
  exclusion walk ending after the strongest candidate) have no better test.
  The bench notes of the patched copy give why no port shows them.
- Four mutants have new tests since e01: 2 (``test_mode`` at the main reset
  synchronizer, caught by ``+test=resets``), 18 and 99 (weak releases of
  slots 3 and 7) and 24 (the weight's saturation limit), caught by the
  ``release`` case.

Release 1.0
~~~~~~~~~~~

Closed: release 1.0 (``9a2ee0c``) gives SIGNOFF PASS on ``hawkhurst_sce``
with the release bars from a clean checkout, with the committed views equal
to the built ones and all 19 faults caught, and every one of the project's
own checks passes. The RTL and the outline are frozen; the RTL's only change
since the freeze holds the assertions off until the first reset, and leaves
the netlist unchanged. In run r03 the views check had missed its 1 ps by
1.86 ps, which the release fixed.

Open and known weaknesses:

- Hold slack at FF is +4.2 ps, on APB input paths, which is what the flow's
  5 ps hold target leaves. The SRAM timing rests on typical views, and the
  SRAM inputs were repaired with 20 ps of extra hold margin for it; a flat
  chip-level run with the SRAMs' real views should confirm hold.
- The frequency-locked loop is wide at the reset settings: an equal-level
  uncancelled spur within about 60 bins, or white noise at -30 dBFS, pulls a
  tracking slot off its spur. Narrower loops stall at about 29 dB with
  20-bit weights. ECO 1 (release 1.1) fixes this.
- Of the eleven faults of the design reviews that the sign-off ``faults``
  check plants (``signoff/faults_design.toml``), the bench catches eight. A
  missing halving at the FFT copy (DR-5) passes the tones run, and an
  asynchronous internal reset (R2-4) shows at no port in a zero-delay
  simulation, so unit tests catch those two, and the crossings check catches
  DR-7. The four-state reset check does not see DR-4.
- The faults of the project's own checks exercise part of two checks only.
  The broken scan stitch is caught by the chain trace ahead of the shift
  simulation, and the reset fault is a patch to the RTL, so only the RTL run
  of ``make reset-x`` sees it.
- The stage hashes include the absolute path of the flow's results, so a
  checkout in another folder runs every stage from global placement again.
  The project's own checks can run there with ``AS_BUILT=1``.
- The eco stage times with the layout tool's own extraction, which reads
  setup about 17 ps worse than sign-off on this layout, so it repairs
  conservatively.
- The abstract and timing models are committed in ``views/`` and held to
  what ``make views`` builds by sign-off's ``rebuilt`` check. The models
  leave out the exceptions inside the block. The views' SDC files of 1.0 and
  1.1 time setup at SS and hold at FF only. The views now carry one SDC for
  each mode and corner (``doc/integration.rst``). The three SRAM cells are
  empty in the GDS.
- The sign-off ``rtl`` check of release 1.0 (run r04) proves 8,402 of the
  final netlist's 9,237 register next states against the RTL and rests the
  other 835 on its 64 random runs of 20,000 cycles. Its note names the
  lanes' ``history_q`` first, but only 29 of the 835 are ``history_q`` bits:
  544 are the lanes' multiplier product registers, 201 those of the
  acquisition, FFT and peak search, and 61 other datapath registers. All of
  them are proved by two runs together. The sign-off ``equiv`` check of r04
  proves every next state of the final netlist equal to the synthesized
  netlist, and the equivalence run (``make equivalence``, EQUIVALENT at
  ``3a9eb39``; CI's ``make equivalence-placed`` on the placed netlist also
  EQUIVALENT) proves that netlist equal to the RTL at all 117 outputs and
  610 SRAM pins for every input sequence with ``scan_en`` at 0. It checks
  these registers through what they drive, not one by one.
- Release 1.0's mutants check passed with six survivors. Mutant 101 (the
  peak window's load at ``record_done``) is caught by the ECO's new
  ``+test=candidates`` run. The other five change nothing that a port shows,
  and the ECO's bench notes give each one's reason: 2 (the weak release of
  odd-parity rounds), 11 (an inverted clock at a harmonic entry's gate), 13
  and 106 (an FFT bank's enable held at 1) and 29 (the beaten-neighbour
  rule, which after the ECO only changes candidate 3, which no port shows).
- Equivalence at ``LANES`` = 3 ended with no answer
  (``runs/lane_count_synthesis.rst``); only ``LANES`` = 2 is built and
  signed off.

Views
-----

``make views`` builds the hand-off views of the final layout into
``build/views/``; ``doc/integration.rst`` says what each one is, which
corner and mode it serves, and what the models leave out. The abstract and
the three timing models are also committed in ``views/``, and sign-off's
``rebuilt`` check holds them equal to the built ones.

The same recipe writes the views of the ECO's layout into
``build/views_eco1/``. Their abstract and timing models are committed in
``views/eco1/``, held by the ``rebuilt`` check of the ECO's configuration,
and the abstract must equal the release's in ``views/``
(``make eco-abstract``), because the ECO keeps the outline, the pins and the
blockages. ECO 2's views are written the same way into
``build/views_eco2/``, with its timing models committed in ``views/eco2/``
(held by the ``rebuilt`` check of ``hawkhurst_sce-eco2``) and its abstract
equal to the release's (``make eco2-abstract``). ``doc/integration.rst``
says how ECO 2's models differ from ECO 1's and which power figure the chip
should budget.

The derivative's views are written the same way by
``make lanes3-layout-views`` into ``build/lanes3/views/``, every file named
``hawkhurst_sce_lanes3`` in place of ``hawkhurst_sce``. Since release 2.0
its abstract and three timing models are committed in ``views/lanes3/``,
held by the ``rebuilt`` check of ``hawkhurst_sce_lanes3``.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``hawkhurst_sce.gds``
     - layout
   * - ``hawkhurst_sce.lef``
     - abstract (committed)
   * - ``hawkhurst_sce_ss_0p63v_100c.lib``, ``_tt_0p70v_25c.lib``, ``_ff_0p77v_0c.lib``
     - timing models at SS, TT and FF (committed)
   * - ``hawkhurst_sce.v``
     - final netlist
   * - ``hawkhurst_sce.spef``
     - parasitics, one file for every corner
   * - ``hawkhurst_sce_func_ss_0p63v_100c.sdc`` and the same for ``shift`` and for ``_tt_0p70v_25c``, ``_ff_0p77v_0c``
     - constraints of each mode at each corner, standing alone
   * - ``hawkhurst_sce_pins.cfg``
     - pin order

ECO sign-off
------------

The functional ECO is signed off as ``hawkhurst_sce-eco1`` by
``signoff/hawkhurst_sce_eco1.toml``, which includes the same locked limits.
Its sources are the copy of the project with the patches of ``eco/patches/``
applied, in ``build/eco/src/``, and its layout is an edit of the release's
final database, in ``build/eco/final/`` (``eco/build.mk``).

- The sign-off command reads every path from the project's root. So
  ``make eco-design`` writes ``build/eco/design.json`` from the copy's own,
  with each path into the copy and each bench run given ``+cases=`` for the
  copy's test cases. The runs keep the names that the release's runs have.
- A fault of the ECO's sources is a patch against the copy, in
  ``eco/faults/``, which the fault's build applies in ``build/eco/src/``
  (``signoff/faults_eco1.toml``).
- Mutants are drawn from the modules that the patches change. The others
  stand under ``[[mutants.keep]]``, and their list follows the patches.
- The ``[frozen]`` table takes the release's final DEF as its start. Ports,
  pin shapes, pin order and outline are kept. Placement, clock tree and
  logic are kept but for what ``except`` names: the registers that the
  change adds or changes, and the numbered gates of the cones that it
  replaces. The goals bound the cells added, removed and moved and the nets
  rerouted, about 10% over the figures of the ECO 1 layout.
- ``make eco-checks`` runs the release's own checks in a second make that
  names the ECO's files, and adds the floorplan check on the ECO's routed
  database, the abstract comparison and the tracking cases
  (``make tracking-cases``). The floorplan check sizes the floorplan against
  the release netlist that it was made for, since the ECO keeps it.

Building and testing in detail
------------------------------

The project needs the ``signoff`` command, OpenROAD-flow-scripts with the
ASAP7 platform in ``$FLOW_HOME``, OpenROAD (whose extractor and timer give
the views' SPEF and clock arrivals, as sign-off reads them), Verilator,
Python 3 with pytest and KLayout's Python module, and the synthesis, layout,
simulation and equivalence tools named in ``tools/README.rst``, which also
says which tool runs each step. ``build/`` holds every generated file and is
never committed.

The test command, which CI runs through ``.ci/run``:

.. code-block:: sh

   make ci

It runs a layout lane and the benches side by side. The layout lane holds
the unit tests, the flow through global placement, the placed and floorplan
checks, the equivalence run and sign-off's early run, at ``THREADS`` (8), so
that its synthesis and placement are those of the release's build. The
sign-off bench, coverage and mutants of each configuration in ``CI_BENCHES``
(``bench-full`` for the release, ``eco-bench`` for ECO 1, ``eco2-bench`` for
ECO 2, ``lanes3-bench`` for the derivative) run beside it, all at once, with
``CI_BENCH_THREADS`` (3) each. The layout lane then takes the derivative
through global placement, with its placed and floorplan checks, the proof of
its placed netlist against its RTL and its early sign-off. The derivative's
sources are copied once before the lanes start. Each step prints its time
when it passes.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make bench``
     - sign-off's lock, design and testbench checks on the RTL
   * - ``make synth``
     - synthesis at 943 ps, cell counts by unit in ``build/synth/units.txt``; ``SYNTH_PARAMETERS=LANES=3`` overrides a top parameter
   * - ``make netlist-def``
     - the synthesized netlist as an unplaced DEF, for the faults of the crossings check
   * - ``make unit``
     - the reference model's tests and every unit test in ``tests/unit/``
   * - ``make global-place``
     - floorplan, pins, power grid, scan, global placement
   * - ``make final``
     - clock tree, routing, the post-route ECO (``make eco``, ``flow/eco.tcl``), fill and the final database
   * - ``make views``
     - the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, an SDC for each mode and corner, pin order, of the release's layout and of the ECO's
   * - ``make views-check``
     - the views' SDC, netlist and SPEF against the last sign-off run's setup and hold at every corner, within 1 ps (with ``AS_BUILT=1``, ``VIEWS_REPORT`` can name another run's ``report.json``, since a variable given to make counts in every stage's hash)
   * - ``make picture``
     - ``doc/layout.png`` from the final DEF of ``LAYOUT_BUILD`` (default ``build/``)
   * - ``make clock-picture``
     - the table of ``clk`` sinks with arrival and place (``build/reports/clock_sinks.tsv``) and ``doc/clock_tree.png``
   * - ``make congestion``
     - global-route usage by layer and region, worst gcells and overflow, in ``build/reports/``
   * - ``make excerpts``
     - the worst paths, clock sinks and congestion of a sign-off run, for its record in ``runs/``
   * - ``make signoff``
     - every layout and its views (the release's chain beside the derivative), then the four configurations signed off two at a time, each with its own checks and proofs, into ``build/signoff/logs/signoff-{base,eco1,eco2,lanes3}.log``: ``make signoff-base`` (``signoff run signoff/hawkhurst_sce.toml`` and ``make checks``), ``signoff-eco1`` (``eco-equivalence``, ``eco-signoff``), ``signoff-eco2`` (``eco2-equivalence``, ``eco2-rtl-equivalence``, ``eco2-signoff``), ``signoff-lanes3`` (``lanes3-signoff``)
   * - ``make lanes3-source``, ``lanes3-design``
     - the derivative's patched copy in ``build/lanes3/src`` with its cases for 24 slots, and its design description (``lanes3/README.rst``)
   * - ``make lanes3-synth`` to ``lanes3-final``, ``lanes3-layout-views``
     - the derivative's stages and views in ``build/lanes3``, by the copy's own Makefile
   * - ``make lanes3-bench``, ``lanes3-early``
     - the derivative's bench with coverage and mutants, and the early sign-off of its placed layout, as CI runs them
   * - ``make lanes3-checks``, ``lanes3-signoff``, ``lanes3-picture``
     - the project's own checks on the derivative, with the broadcast pins and seam paired with release 1.2's layout; its sign-off and checks; ``doc/layout_lanes3.png``
   * - ``make eco-equivalence``, ``eco2-equivalence``
     - each ECO's resynthesized netlist against its patched RTL
   * - ``make eco2-rtl-equivalence``
     - ECO 2's patched RTL against ECO 1's, at every output and SRAM pin (``eco2/README.rst``)
   * - ``make eco2-bench``, ``eco2-checks``, ``eco2-signoff``
     - as for ECO 1, on ECO 2's patched sources and layout (``signoff/hawkhurst_sce_eco2.toml``)
   * - ``make eco2-picture``
     - ``doc/layout_eco2.png``, with the cells that ECO 2 added or changed marked
   * - ``make eco-bench``
     - sign-off's lock, design, testbench, coverage and mutants on the ECO's patched sources, as CI runs them
   * - ``make eco-checks``
     - the project's own checks on the ECO's layout (``make eco-clock-tree`` and so on for one of them)
   * - ``make eco-signoff``
     - the ECO's build and views, ``signoff run signoff/hawkhurst_sce_eco1.toml``, and ``make eco-checks``
   * - ``make reset-random``
     - the reset run and the four-state reset check from random register values, seeds 1 to 10
   * - ``python3 model/gen_cases.py``
     - regenerates the testbench's vectors in ``tests/cases/`` from the reference model

Each of the project's own checks (``make clock-tree``, ``vt-share``,
``broadcast-pins``, ``abutted-timing``, ``liberty-agreement``,
``scan-shift``, ``reset-x`` and ``floorplan-check``) first brings its stage
up to date. With ``AS_BUILT=1`` it runs on the built files as they stand.
The sign-off command's ``faults`` check plants one fault for each of them in
a copy of the project, as listed in ``signoff/faults_checks.toml`` with the
damaging scripts in ``tests/faults/``, and each check must fail there with
the text that the entry gives. The faults of the design reviews are listed
in ``signoff/faults_design.toml``, each a patch in ``tests/faults/`` that
puts an original fault back into the RTL. In run r03 the sign-off command
caught all 19 in 318 s.
