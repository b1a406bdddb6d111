Release 1.1
===========

Commit ``0b43df7``, from a fresh clone with an empty ``build/``, by
``make signoff`` with ``SIGNOFF_FLAGS=--release`` at 8 threads. The one
``make`` built release 1.0 and signed it off, ran the project's own checks,
then built ECO 1 on the 1.0 database and signed off ``hawkhurst_sce-eco1``
with the ECO's own checks.

* ``hawkhurst_sce``: SIGNOFF PASS with the release bars (30 checks passed;
  ``lock``, ``frozen``, ``antenna`` and ``levels`` not applicable, since the
  clone stands where the locked limits cannot be compared), and every own
  check passed. Every figure equals run r04's.
* ``hawkhurst_sce-eco1``: SIGNOFF PASS with the release bars (31 checks passed; ``lock``,
  ``antenna`` and ``levels`` not applicable), and every own check on the
  ECO's layout passed, the tracking cases included. Every figure equals run
  e02's, and ``make signoff`` exited 0.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synth, floorplan, global-place, place
     - 12, 17, 104, 16
   * - cts, route, eco, final
     - 34, 30, 6, 29
   * - views
     - 291
   * - sign-off command of 1.0, with its 19 faults
     - 2,547
   * - project checks of 1.0
     - 85
   * - ECO sources, synthesis, comparison and proof
     - 47, 15, 95
   * - ECO edit, place, repair, route, post-route, final
     - 4, 2, 17, 11, 16, 45
   * - ECO views
     - 264
   * - sign-off command of the ECO, with its 3 faults
     - 2,795
   * - project checks of the ECO
     - 113

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Setup slack at SS, func / shift
     - +47.8 / +123.3 ps
     - +13.1 / +85.7 ps
   * - Setup slack at FF, func
     - +314.5 ps
     - +313.2 ps
   * - Hold slack at FF / SS
     - +4.2 / +19.7 ps
     - +1.3 / +16.6 ps
   * - ``clk`` insertion and skew at SS
     - 253.5, 31.6 ps
     - 254.0, 31.8 ps
   * - SLVT share
     - 15.1%
     - 19.2%
   * - Workload power at TT
     - 56.7 mW
     - 60.5 mW
   * - Views' SDC against sign-off, worst
     - 0.11 ps
     - 0.15 ps
   * - Scan chains
     - 91 to 610 flops
     - 91 to 629 flops
   * - Cells added / removed / resized / moved, nets rerouted
     - 
     - 10,123 / 4,341 / 128 / 187, 20,587
   * - Faults caught
     - 19 of 19
     - 3 of 3
   * - Record (figures against ``runs/signoff.csv``)
     - 17 of 17 within their bounds
     - 17 of 17 within their bounds

.. code-block:: text

   SIGNOFF PASS hawkhurst_sce: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS  frozen       8 of 8 items passed, 236 s
   PASS  equiv        6 of 6 items passed, 380 s
   PASS  slack        42 of 42 items passed, 382 s
   PASS  faults       3 of 3 items passed, 346 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hawkhurst_sce-eco1: 31 passed; not applicable: lock, antenna, levels
   scan shift: passed, 16 chains flushed, 91 to 629 flops, at least 64 bits compared on each
   tracking cases: passed

Not checked
-----------

As in r04: no antenna rules in the kit, paths that touch the SRAMs rest on
their typical views, and the views' SDC files are compared with sign-off for
setup at SS and hold at FF only. The locked limits were not compared in the
clone (``lock`` not applicable); run e02 compared them in the working
checkout and passed. CI (``.ci/run``) passed on ``14298fd``, which adds only documents, in
another fresh clone in 1,656 s.
