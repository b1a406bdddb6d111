Release 1.2
===========

Commit ``b0f72af``, from a fresh clone with an empty ``build/``, by
``env THREADS=8 SIGNOFF_FLAGS=--release make signoff``. The one ``make``
built release 1.0 and signed it off with the project's own checks, proved
ECO 1's resynthesized netlist against its patched RTL, built ECO 1 on the
1.0 database and signed it off with its own checks, proved ECO 2's
resynthesized netlist against its patched RTL and ECO 2's patched RTL
against ECO 1's, then built ECO 2 on the ECO 1 database and signed it off
with its own checks. Runs r06 and e05 shared the machine during the first
hour.

* ``hawkhurst_sce``: SIGNOFF PASS with the release bars (30 checks passed;
  ``lock``, ``frozen``, ``antenna`` and ``levels`` not applicable), 19 of 19
  faults caught, ``record`` 17 of 17 within 2%.
* ``hawkhurst_sce-eco1``: SIGNOFF PASS (31 passed; ``lock``, ``antenna``
  and ``levels`` not applicable), ``frozen`` 8 of 8, 3 of 3 faults,
  ``record`` 17 of 17.
* ``hawkhurst_sce-eco2``: SIGNOFF PASS (31 passed; ``lock``, ``antenna``
  and ``levels`` not applicable), ``frozen`` 8 of 8, goals 9 of 9, 3 of 3
  faults, ``record`` 17 of 17.
* Every own check passed on all three layouts, the tracking cases
  included; ``eco-equivalence``, ``eco2-equivalence`` and
  ``eco2-rtl-equivalence`` passed (EQUIVALENT, exit 0). ``make`` exited 0
  after 7,289 s.

``lock`` is not applicable in a clone that stands where the locked limits
cannot be compared; run e05 compared them in the working checkout and
passed.

Figures
-------

Release 1.0's and ECO 1's figures equal every figure that
``runs/signoff.csv`` records for them (runs r03/r04 and e02, as in r05
and r06). ECO 2's equal run e05's to the last written digit; the copy of
``runs/signoff.csv`` in ``b0f72af`` still held run e04's rows, which
differ in cell area (9,955.95 against 9,956.75 um2), power (53.9126
against 53.9134 mW) and wire length (366,892 against 366,898 um), all well
inside the 2% of the ``record`` check. The rows of e05 were committed
after ``b0f72af``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1 (1.1)
     - ECO 2 (1.2)
   * - Workload power at TT
     - 56.7 mW
     - 60.5 mW
     - 53.9 mW
   * - Setup slack at SS, func / shift
     - +47.8 / +123.3 ps
     - +13.1 / +85.7 ps
     - +14.6 / +85.7 ps
   * - Hold slack at FF / SS
     - +4.2 / +19.7 ps
     - +1.3 / +16.6 ps
     - +4.7 / +16.6 ps
   * - Cells added / removed / resized / moved, nets rerouted
     - 
     - 10,123 / 4,341 / 128 / 187, 20,587
     - 215 / 24 / 2 / 2, 529

Run time (s)
------------

.. list-table::
   :header-rows: 1

   * - Part
     - Time (s)
   * - 1.0: layout stages, views, sign-off command, own checks
     - 129, 210, 2,506, 37
   * - ECO 1: sources, synthesis, equivalence, layout stages
     - 18, 8, 18, 110
   * - ECO 1: views, sign-off command, own checks
     - 217, 1,730, 57
   * - ECO 2: sources, synthesis, equivalence, RTL equivalence, layout stages
     - 19, 6, 18, 52, 93
   * - ECO 2: views, sign-off command, own checks
     - 216, 1,775, 53

.. code-block:: text

   SIGNOFF PASS hawkhurst_sce: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS hawkhurst_sce-eco1: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS hawkhurst_sce-eco2: 31 passed; not applicable: lock, antenna, levels
   eco2-signoff: project checks on ECO 2 done in 53 s
   make signoff exit 0 after 7289 s

Not checked
-----------

As in r05: no antenna rules in the kit, and paths that touch the SRAMs rest
on their typical views. Power rests on the SRAMs' Liberty and the assumed
macro power of the limits.
