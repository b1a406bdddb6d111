hawkhurst_sce 1.3: sign-off of the three configurations
=======================================================

One ``make signoff`` with ``SIGNOFF_FLAGS=--record`` in the environment, at
commit ``d34adac``, on the layouts of run s01. The three faults committed in
``ad737cf`` were in the tree when the sign-off command read
``hawkhurst_sce``'s configuration, and it planted them. The run took
1 h 30 min. Every layout stage found its inputs unchanged; the
views were written again, because the Makefile had changed, and equal the
committed ones. ``hawkhurst_sce`` and the derivative were signed off side by
side with six checks each, then the speed grade.

.. code-block:: text

   signoff: layouts and views done in 221 s
   signoff: signoff-sce passed
   signoff: signoff-lanes3 passed
   signoff: signoff-fast passed
   signoff: three configurations done in 5125 s

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS hawkhurst_sce: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS hawkhurst_sce_lanes3: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS hawkhurst_sce_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a recording run: it wrote each
configuration's rows to ``runs/signoff.csv``, where ``hawkhurst_sce``'s
replace release 1.0's. ``hawkhurst_sce`` planted and caught 28 faults in
467 s, the derivative 13 in 214 s (its list gained the interrupt-order
fault). The speed grade lists none.

Figures
-------

.. code-block:: text

   hawkhurst_sce:        synth_cells=61340 cell_area_um2=9822.8 power_mw=52.136 setup_slack_ns=0.04453 hold_slack_ns=0.003886 exceptions=11
   hawkhurst_sce_lanes3: synth_cells=80752 cell_area_um2=12994 power_mw=71.912 setup_slack_ns=0.035591 hold_slack_ns=0.005105 exceptions=11
   hawkhurst_sce_fast:   synth_cells=63743 cell_area_um2=10104 power_mw=59.964 setup_slack_ns=0.028753 hold_slack_ns=0.004983 exceptions=11

The interrupt-order bound is the eleventh exception. Mutants: 29 of 30
caught in all modules and 20 of 20 in the control logic, in each of the
three; the survivor is mutant 2 (the
weak-release bit's clear at the round start held off), release 1.0's
survivor 2, with its reason in ``lanes3/README.rst``.

Project checks
--------------

Every project check passed on all three. The derivative's, with its
pairings with ``hawkhurst_sce``:

.. code-block:: text

   clock tree: passed, clk insertion 281.2 ps (limit 350), skew 59.9 ps (limit 80) over 57 gate, 12336 register, 12 sram pins
   vt share: passed, SLVT 16343 of 91325 cells = 17.9% (limit 35%)
   abutted timing: passed, worst seam slack slow setup 441.6 ps, slow hold 159.3 ps, fast setup 663.9 ps, fast hold 80.7 ps over 49 bits
   abutted timing: passed, worst seam slack slow setup 407.9 ps, slow hold 171.9 ps, fast setup 654.2 ps, fast hold 86.4 ps (hawkhurst_sce west)
   abutted timing: passed, worst seam slack slow setup 437.7 ps, slow hold 141.8 ps, fast setup 661.4 ps, fast hold 70.8 ps (hawkhurst_sce east)
   liberty agreement: passed, worst difference SS 4.0 ps (output_late_fall scan_out[8] clk)
   views timing: passed, worst 0.15 ps (output setup func SS), 0 of 24 over 1 ps
   scan shift: passed, 16 chains flushed, 91 to 823 flops, at least 64 bits compared on each
   irq order: passed at SS, the level leads the acknowledge by 803.2 ps beyond the aperture

The floorplan check gives the starting utilization in the fixed outlines:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Starting utilization
   * - ``hawkhurst_sce``
     - 58.63%
   * - ``hawkhurst_sce_lanes3``
     - 55.96%
   * - ``hawkhurst_sce_fast``
     - 59.91%

``hawkhurst_sce``'s figures of run s01 (``s01_hawkhurst_sce_1_3_layouts.rst``)
stand unchanged.
