Derivative first full pass
==========================

The derivative ``hawkhurst_sce_lanes3`` at commit ``d5c8478`` (patches 01
to 04, 10 and 11, the floorplan of trial D and the frozen outline) was built
from synthesis to GDS and its views with ``make lanes3-layout-views
lanes3-design`` on 8 threads, signed off with ``signoff run
signoff/hawkhurst_sce_lanes3.toml --out build/lanes3/signoff/full -j 4``
in both modes, and put through every one of the project's own checks with
``make lanes3-checks``. The layout stages took about 5 minutes and the
views 5 minutes. The sign-off command took 3,963 s, sharing the machine
with a fresh-clone run of the release configurations (run r08).

Result
------

.. code-block:: text

   SIGNOFF FAIL hawkhurst_sce_lanes3 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for hawkhurst_sce_lanes3: run once with --record, and commit it

Only ``record`` failed, because ``runs/signoff.csv`` holds no figures for the
derivative yet. It stands in ``signoff/pending`` until the closure run
records the figures that it fixes. Every own check passed on the layout
(``make lanes3-checks``, exit 0). The figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
     - Measured by
   * - Setup at SS, ``func`` and ``shift``
     - +48.5 ps (``func``, ``u_peak.power_q`` to ``u_peak.denominator_q``), +150.0 ps (``shift``)
     - 0
     - sign-off ``slack``
   * - Hold at SS and FF
     - +12.2 ps at SS (``bc_in_data[41]``), +4.8 ps at FF (``scan_in[15]`` to an APB register's scan input), both modes
     - 0
     - sign-off ``slack``
   * - ``clk`` insertion at SS, every sink
     - 306.5 ps (226.5 at TT, 181.7 at FF)
     - 350 ps
     - ``make lanes3-clock-tree``
   * - ``clk`` skew at SS, registers and SRAM pins
     - 54.3 ps (40.0 at TT, 33.8 at FF)
     - 80 ps
     - ``make lanes3-clock-tree``
   * - Insertion of the ``cln_*`` and ``bc_out_*`` registers at SS
     - 254.1 to 259.7 ps, 254.9 to 263.7 ps
     - within the 445 ps that the budgets leave
     - ``make lanes3-clock-tree``
   * - Worst rising slew at a clock pin, SS, TT, FF
     - 49.6, 39.7, 36.1 ps (reported only)
     -
     - ``make lanes3-clock-tree``
   * - SLVT share
     - 17.4% (15,901 of 91,242 cells)
     - 35%
     - ``make lanes3-vt-share``
   * - Starting utilization
     - 55.86% of the frozen core
     - 56%
     - ``make lanes3-floorplan-check``
   * - Broadcast pins and strap ends, own edges and against ``hawkhurst_sce``
     - identical, 108 strap ends at each edge
     - identical
     - ``make lanes3-broadcast-pins``, ``lanes3-broadcast-pins-release``
   * - Seam hold at FF: two derivatives, release west, release east
     - +66.6, +57.9, +99.4 ps
     - 0
     - ``make lanes3-abutted-timing``, ``lanes3-abutted-release-west``, ``-east``
   * - Liberty models against the macro's own timing, SS, TT, FF
     - 0.9, 0.4, 0.5 ps
     - 10 ps
     - ``make lanes3-liberty-agreement``
   * - Views' SDC against sign-off
     - 0.22 ps worst (setup in ``shift`` at TT), 24 of 24 within
     - 1 ps
     - ``make lanes3-views-check``
   * - Scan shift, 16 chains
     - passed, 91 to 821 flops
     - every chain flushes
     - ``make lanes3-scan-shift``
   * - Four-state reset, RTL and netlist, and from 10 random starts
     - passed
     - no control output unknown
     - ``make lanes3-reset-x``, ``lanes3-reset-random``
   * - Static IR drop
     - 1.05% VDD, 0.95% VSS, at lane 0's state SRAM
     - 3%
     - sign-off ``ir``
   * - Workload power at TT
     - 72.6 mW (plan: about 70 mW)
     - (estimate)
     - sign-off ``power``
   * - Cycles a sample, latency
     - 8, 15
     - 8, 18
     - sign-off ``goals`` from the bench
   * - Coverage, mutants
     - lines 100% (1,170), branches 99.3% (551 of 555); mutants 29 of 30 and 20 of 20
     - 90%, 85% and 70%
     - sign-off ``coverage``, ``mutants``

Earlier attempts
----------------

This run is the third of the first full pass. The first, on trial B's
layout, was stopped once the clock check had failed it (skew 108.6 ps,
``l02_lanes3_floorplan.rst``). The second, on trial D's layout before
patch 11, passed every check that it finished, but its ``coverage`` check
failed one run: ``run test=rewrite ... BENCH FAIL at 626.623 ns: strobe 4:
cln_data expected ff3a0748, got ff540744``. The same build of the bench,
made again with the same command, passed that run. The source copy had been
written anew under the running check, because a ``lanes3-*`` target was
started after a commit had changed a copied file, and the case files were
read while they were being written. That run was stopped when patch 11 came.
Since then no ``lanes3-*`` target is started while a sign-off run reads the
copy.

Patch 11
--------

The CI step ``lanes3-equivalence-placed`` ended without an answer:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Synthesis had warned of the cause:

.. code-block:: text

   Warning: [SV-276] rtl/sce_control.sv:616: this read of slot_freq_q can pass the end of [0:23]

The walk over the slot tables counts 0 to 23, but its 5-bit counter can
hold 24 to 31 from any other state, and a read there has no defined value.
``11-walk-read-in-range.patch`` gives zero for such a read. The proof then
passed in 33 s (26 s on the placed netlist), and the bench is unchanged,
since the walk never leaves the tables. The outline did not move: the
frozen RTL fills 55.86% of the frozen core.

The branch that coverage misses besides release 1.2's three is the zero of
patch 11 (``sce_control.sv`` line 619), which the walk never reaches. The
mutant that survives is release 1.0's survivor 2, with its reason in
``lanes3/README.rst``.

Not run
-------

The sign-off command's ``faults`` check has nothing to plant for the
derivative, whose configuration lists no fault. ``record`` has no rows for
it in ``runs/signoff.csv``. No ``[[rebuilt]]`` view is committed for it, so
``rebuilt`` is not applicable.
