Release 1.0
===========

Commit ``9a2ee0c``, from a fresh clone with an empty ``build/``, by
``make signoff`` with ``SIGNOFF_FLAGS=--release`` at 8 threads. The sign-off
command gave SIGNOFF PASS with the release bars (31 checks passed,
``frozen``, ``antenna`` and ``levels`` not applicable, nothing pending), and
every one of the project's own checks passed, so ``make signoff`` exited 0.

The clone's first ``make signoff`` was given ``--release --record``, which
the command refuses ("CI and releases compare figures with the record; write
it in a run of your own"). That invocation had built every stage from the
empty folder, and the second, with ``--release`` alone, found them
unchanged and ran the sign-off command and the checks on them.

CI (``.ci/run``) passed on the same commit in another fresh clone.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synth, floorplan, global-place, place
     - 6, 8, 54, 9
   * - cts, route, eco, final
     - 22, 20, 4, 17
   * - views
     - 152
   * - sign-off command, with the 19 faults
     - 1,860
   * - project checks
     - 36

The views took 152 s here against 56 s in r03, because they now read the
clock arrivals in two OpenROAD sessions besides the layout tool's.

What the release adds to r03
----------------------------

* The views' SDC takes its port budgets from arrivals read by OpenROAD's
  timer, once with the ``func`` constraints for both modes. ``views-check``
  passed: worst 0.11 ps (output setup in shift at SS) against 1.86 ps in
  r03.
* The integration notes, the layout notes and the README describe the r03
  layout, which this run rebuilt unchanged (the final DEF, the eco stage's
  figures and every sign-off figure are equal).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r03 (``f48e0ff``)
     - Release 1.0 (``9a2ee0c``)
   * - Setup slack at SS, func / shift
     - +47.8 / +123.3 ps
     - +47.8 / +123.3 ps
   * - Hold slack at FF
     - +4.2 ps
     - +4.2 ps
   * - ``clk`` insertion at SS / TT / FF
     - 253.5 / 187.5 / 149.9 ps
     - 253.5 / 187.5 / 149.9 ps
   * - ``clk`` skew at SS
     - 31.6 ps
     - 31.6 ps
   * - Clock-pin slew at TT
     - 22.1 ps
     - 22.1 ps
   * - SLVT share
     - 15.1%
     - 15.1%
   * - Workload power at TT
     - 56.7 mW
     - 56.7 mW
   * - Static drop, worst rail
     - 1.02%
     - 1.02%
   * - Liberty against the macro, SS / TT / FF
     - 0.6 / 0.6 / 0.4 ps
     - 0.6 / 0.6 / 0.4 ps
   * - Views' SDC against sign-off, worst
     - 1.86 ps (failed)
     - 0.11 ps
   * - Committed views against the built ones
     - equal
     - equal
   * - Faults caught
     - 19 of 19
     - 19 of 19
   * - Record (figures against ``runs/signoff.csv``)
     - written
     - 17 of 17 within their bounds

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        42 of 42 items passed, 545 s
   PASS  faults       19 of 19 items passed, 292 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hawkhurst_sce: 31 passed; not applicable: frozen, antenna, levels
   views timing: passed, worst 0.11 ps (output setup shift SS), 0 of 8 over 1 ps

Not checked
-----------

As in r03: no antenna rules in the kit, no ``[frozen]`` table, and paths
that touch the SRAMs rest on their typical views. The views' SDC files are
compared with sign-off for setup at SS and hold at FF only.
