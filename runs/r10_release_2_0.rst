Release 2.0: the four configurations from a fresh clone
========================================================

Release 2.0 signs off the three-lane derivative beside the three released
configurations of ``hawkhurst_sce``. Its release run is one ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone, which rebuilds every layout
and signs off ``hawkhurst_sce`` (1.0), ``hawkhurst_sce-eco1``,
``hawkhurst_sce-eco2`` and ``hawkhurst_sce_lanes3`` with the sign-off
command's release bars, every own check on each layout and every
equivalence run. The first attempt, run r09, failed on ECO 2 for a fault in
the new ``make signoff``; run r10 is the release run.

Run r09: the failure
--------------------

A fresh clone of ``6f09924`` ran ``make signoff SIGNOFF_FLAGS=--release``
at 8 threads. The layouts and views took 1,097 s, and the three released
final DEFs were byte-identical to release 1.2's (SHA-256 ``ccf61260...``,
``970d5d59...``, ``63804f3e...``). Then 1.0 and the derivative were signed
off side by side, each giving SIGNOFF PASS with 30 checks passed and every
own check passing. In the second pair, ECO 2's make stopped (paths in the
clone are shown relative to its root):

.. code-block:: text

   global-place: running
   ...
   mv: cannot stat 'build/flow/logs/asap7/hawkhurst_sce/base/3_3_place_gp.tmp.log': No such file or directory
   make[3]: *** [/opt/orfs/flow/Makefile:459: do-3_3_place_gp] Error 1
   global-place: FAILED (logs in build)
   make[1]: *** [Makefile:378: signoff-eco2] Error 1

Diagnosis. ``make signoff`` gave each sign-off make ``SIGNOFF_JOBS=6`` on
its command line. A variable given on make's command line is part of
``MAKEOVERRIDES``, which every layout stage counts in its hash, so each
sign-off make found every stage of its chain changed and ran it again:
1.0's make and the derivative's rebuilt their layouts (``synth: running``
to ``views: done in 191 s`` at the head of ``signoff-base.log``), and then
ECO 1's make and ECO 2's make both rebuilt release 1.0's layout in the same
folder at once. ECO 2's global placement lost its log to ECO 1's, and
failed. The layouts that were built again were equal to the first ones
(ECO 1's later stages found their inputs unchanged), so the two sign-offs
that passed stand as they were, but the run is not one release run.

Fix (``3e93135``). ``SIGNOFF_JOBS`` goes to each side-by-side make in its
environment, which no stage's hash reads. The run was stopped by hand and
started again from a fresh clone as run r10.

Run r10
-------

A fresh clone of ``3e93135`` ran ``make signoff SIGNOFF_FLAGS=--release``
at 8 threads, with ``SIDE_JOBS`` 6, in 6,566 s, alone on the machine:

.. code-block:: text

   signoff: signoff-layouts-release passed
   signoff: signoff-layouts-lanes3 passed
   signoff: layouts and views done in 1063 s
   signoff: signoff-base passed
   signoff: signoff-lanes3 passed
   signoff: signoff-eco1 passed
   signoff: signoff-eco2 passed
   signoff: four configurations done in 5503 s
   SIGNOFF PASS hawkhurst_sce: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS hawkhurst_sce_lanes3: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS hawkhurst_sce-eco1: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS hawkhurst_sce-eco2: 31 passed; not applicable: lock, antenna, levels
   rc=0 in 6566 s

Each sign-off make found every layout stage's inputs unchanged, so nothing
was built twice. The sign-off command took 2,313 s (1.0), 3,118 s (the
derivative), 2,133 s (ECO 1) and 2,190 s (ECO 2), and the project's own
checks 38, 57, 54 and 54 s after it. Memory in use peaked at 30.2 GB (sampled every 30 s).

``lock`` is not applicable in the clone, which has no locked copy to
compare with; run l04 compared the project's limits files with it (3 of 3).

Released layouts
~~~~~~~~~~~~~~~~

The three released final DEFs are byte-identical to release 1.2's
(``0857c58``, at 8 threads):

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of the final DEF
   * - ``hawkhurst_sce`` (1.0)
     - ``ccf61260c204d6b02ae0996a5bf61b2efe7386563607a54071e4e7ea1b24b700``
   * - ``hawkhurst_sce-eco1``
     - ``970d5d59638b4f86708efd5f05bc8c2621b32e0f15ed3760390eb8c4846b290e``
   * - ``hawkhurst_sce-eco2``
     - ``63804f3e157c059df3b85d8ed013e08a49a15a6a13d90695f0bac6d68ccd04df``

The derivative's final DEF equals that of runs l03 and l04
(``6aba2acd9a1c5a08...``), and its built abstract equals the committed
``views/lanes3/hawkhurst_sce_lanes3.lef``.

Proofs and own checks
~~~~~~~~~~~~~~~~~~~~~

* ``make eco-equivalence`` and ``eco2-equivalence``: each ECO's
  resynthesized netlist EQUIVALENT to its patched RTL.
* ``make eco2-rtl-equivalence``: ECO 2's RTL against ECO 1's, EQUIVALENT
  at the top and for each of the three SRAM wrappers.
* Every own check passed on all four layouts: the clock tree at SS, TT and
  FF, the Vt share, the broadcast pins, the abutted seam, the Liberty
  agreement, the views' SDC at every mode and corner, scan shift, the reset
  checks on RTL and netlist and from 10 random starts; the floorplan check
  on ECO 1's, ECO 2's and the derivative's; the abstract and the tracking
  cases (n, a, b, c on the RTL) for both ECOs; and for the derivative the
  pins against ``hawkhurst_sce``'s abstract (108 strap ends at each edge)
  and the seam with release 1.2 to the west (hold at FF +57.9 ps) and to
  the east (+99.4 ps).
* ``make signoff`` runs no floorplan check on release 1.0's layout, which CI
  checks on its placement. After the run, ``make floorplan-check
  AS_BUILT=1`` in the run's clone passed on 1.0's placed database.

Results
~~~~~~~

Printed by ``python3 runs/results_table.py build`` in the run's clone:

.. code-block:: text

   | Target | Limit | `hawkhurst_sce` 1.0 | ECO 1 (1.1) | ECO 2 (1.2) | `hawkhurst_sce_lanes3` | Measured by |
   |---|---|---|---|---|---|---|
   | Sign-off verdict, `--release` | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `signoff run` |
   | Setup at SS, 943 ps, 5% OCV, 28 ps uncertainty: func / shift | 0 | +47.8 ps / +123.3 ps | +13.1 ps / +85.7 ps | +14.6 ps / +85.7 ps | +48.5 ps / +150.0 ps | sign-off `slack` |
   | Hold, 10 ps uncertainty: FF / SS | 0 | +4.2 ps / +19.7 ps | +1.3 ps / +16.6 ps | +4.7 ps / +16.6 ps | +4.8 ps / +12.2 ps | sign-off `slack` |
   | `clk` insertion / skew at SS, every sink | 350 / 80 ps | 253.5 / 31.6 ps | 254.0 / 31.8 ps | 257.4 / 35.1 ps | 306.5 / 54.3 ps | `make clock-tree` |
   | Clock-pin slew at TT | 60 ps | 22.1 ps | 42.0 ps | 42.0 ps | 22.2 ps | sign-off `clocks` |
   | SLVT share of cells | 35% | 15.1% | 19.2% | 19.2% | 17.4% | `make vt-share` |
   | Die area (height 1.25 x width) | 22,419 um2 two-lane, 29,234 um2 three-lane | 22,418.2 um2 | 22,418.2 um2 | 22,418.2 um2 | 29,233.7 um2 | sign-off `placement`, `goals` |
   | Static IR drop, VDD / VSS | 3% | 1.00% / 1.02% | 1.01% / 1.04% | 1.00% / 1.03% | 1.05% / 0.95% | sign-off `ir` |
   | Workload power at TT (estimate) |  | 56.7 mW | 60.5 mW | 53.9 mW | 72.6 mW | sign-off `power` |
   | Throughput / latency | 8 / 18 cycles | 8 / 15 | 8 / 15 | 8 / 15 | 8 / 15 | sign-off `bench` |
   | Synthesized standard cells | 100,000 two-lane, 150,000 three-lane | 56,281 | 61,240 | 60,894 | 80,590 | sign-off `size` |
   | Liberty against the macro's own timing, worst corner | 10 ps | 0.6 ps | 0.6 ps | 0.6 ps | 0.9 ps | `make liberty-agreement` |
   | Views' SDC against sign-off, both modes, every corner | 1 ps | 0.17 ps | 0.19 ps | 0.19 ps | 0.22 ps | `make views-check` |
   | Seam hold at FF, two copies abutted | 0 | +91.4 ps | +93.4 ps | +92.1 ps | +66.6 ps | `make abutted-timing` |
   | Broadcast pins and strap ends | identical at both edges | identical | identical | identical | identical | `make broadcast-pins` |
   | Scan shift, 16 chains | every chain flushes | 91 to 610 flops | 91 to 629 flops | 91 to 629 flops | 91 to 821 flops | `make scan-shift` |
   | DRC, LVS | clean | passed, passed | passed, passed | passed, passed | passed, passed | sign-off `drc`, `lvs` |
   | Coverage: lines / branches | 90% / 90% | 100.0% / 99.6% | 100.0% / 99.8% | 100.0% / 99.5% | 100.0% / 99.3% | sign-off `coverage` |
   | Mutants caught: all modules / control logic | 85% / 70% of 30 / 20 | 26 of 30 / 18 of 20 | 29 of 30 / 16 of 20 | 29 of 30 / 15 of 20 | 29 of 30 / 20 of 20 | sign-off `mutants` |
   | Faults planted in the run | each caught | 19 of 19 | 3 of 3 | 3 of 3 | 11 of 11 | sign-off `faults` |

The faults of each configuration were caught: 19 of 19 for 1.0 (the design
reviews' and the project's checks'), 3 of 3 for each ECO, and 11 of 11 for
the derivative. Mutant survivors: 1.0's 2, 11, 13, 29, 101 and 106; ECO 1's
1, 96, 98, 101 and 106; ECO 2's 1, 101, 103, 104, 105 and 108; the
derivative's 2. The ``rtl`` check rests 835 of 28,434 compare points (1.0),
991 of 29,301 (ECO 1), 991 of 29,311 (ECO 2) and 1,345 of 38,091 (the
derivative) on its random runs, with no difference in any.

CI
--

``.ci/run`` passed in a fresh clone of ``6f09924`` with an empty ``HOME`` in
851 s, sharing the machine with run r09's layouts; its longest step was the
derivative's bench with coverage and mutants (769 s).

After run r10 it passed again in a fresh clone of ``faf7ebf``, whose
scripts and sources are those of the release, with an empty ``HOME`` in
691 s with the machine to itself: the layout lane's steps took 124, 62, 2,
16, 142, 2, 115, 2, 21, 169 and 3 s, and the benches 535 (1.0), 500
(ECO 1), 538 (ECO 2) and 623 s (the derivative) beside it.
