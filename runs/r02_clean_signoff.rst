Clean sign-off run
==================

Commit ``876b59e``. The flow ran from synthesis to the final database in
about 2.5 minutes on 8 threads, and ``make signoff`` (the sign-off command
and the project's own checks) in 27 minutes. The run with ``--record`` that
wrote ``runs/signoff.csv`` followed on the same build.

Changes since the first pass
----------------------------

* The reset synchronizer keeps its borders in synthesis, and its test
  bypass is an OR gate, so case analysis on ``test_mode`` closes the raw
  reset's path. ``crossings`` passed.
* Each ``scan_out`` has a buffer after its ``test_mode`` gate. ``electrical``
  passed.
* Each SRAM's clock pins have a leaf buffer of their own, fed from the net
  above the nearest register leaf. Hung directly on that leaf, two 25 fF
  pins gave it 124 ps of slew at TT. ``clocks`` passed, with the worst
  register clock pin under 60 ps at TT.
* The testbench compares register reads with the case's expected values.
  ``bench``, ``gatesim``, ``coverage`` and ``mutants`` passed.
* The Liberty check applies the 5% derate to the model's delay arcs as the
  chip does. The models carry it only in their setup and hold tables.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``163e41f``)
     - This run (``876b59e``)
   * - Setup slack, SS
     - +16.7 ps
     - +41.0 ps
   * - Hold slack, FF
     - +3.8 ps
     - +4.3 ps
   * - Clock slew at TT, worst register pin
     - 76.7 ps (75 pins over 60)
     - 26.9 ps
   * - ``clk`` insertion and skew at SS, every sink
     - 286.9 ps, 44.0 ps
     - 283.4 ps, 66.1 ps
   * - Liberty against the macro, worst of SS, TT, FF
     - 24.6 ps
     - 0.6 ps
   * - Synthesized cells
     - 56,735
     - 56,281
   * - Die
     - 134.352 x 167.940 um
     - 133.920 x 167.400 um
   * - Static drop
     - 1.08%
     - 1.02%
   * - Checks failed
     - 9
     - 0 (SIGNOFF PASS with the record written)

Skew rose from 44 to 66 ps with the smaller clusters and the SRAM leaves,
still inside the limit of 80 ps but above the target of 60 ps. Nothing was
left unchecked by the command. The antenna check is not applicable on
ASAP7, which has no antenna rules, and no ``[[fault]]``, ``[[rebuilt]]`` or
``[frozen]`` entry is configured yet.
