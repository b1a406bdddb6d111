ECO 2, first sign-off
=====================

Working build, after ``9ba1d79``, by ``SIGNOFF_FLAGS=--record make
eco2-signoff`` at 8 threads: ECO 2's layout with the SRAM gates, three CIC
integrator gates and the comb gate, its views, ``signoff run
signoff/hawkhurst_sce_eco2.toml --record`` and the project's own checks on
ECO 2's layout. The sign-off command gave SIGNOFF FAIL: 29 checks passed,
``rtl`` and ``faults`` failed, and ``antenna``, ``levels`` and ``record``
were not applicable. The figures that it wrote to ``runs/signoff.csv`` were
replaced by those of run e04.

What failed
-----------

* ``rtl`` could not read the RTL. Its reading leaves an array as a memory,
  and ``u_acquire.integrator_q``, written under the three integrator gates'
  clocks, could not be mapped to registers::

     read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

  One gate now serves the three integrator stages (``72d45c2``).
* ``faults``: the held-open capture gate failed all 12 bench runs of the
  fault's copy, but the check counted the workload run as the one that went
  from pass to fail, not the search run that the fault named.
* The project's ``scan-shift`` check could not build the netlist, which
  holds ``ICGx8DC_ASAP7_75t_L`` and had no model for it.

Every other own check passed on the layout: clock tree (insertion 258.2 ps,
skew 36.0 ps at SS), SLVT share 19.2%, broadcast pins, the abutted seam
(hold +92.3 ps at FF), Liberty agreement (0.6 ps), views' SDC at every
corner (0.19 ps), reset in four states and from 10 random starts.

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 (r05)
     - e03
   * - Workload power at TT
     - 60.5 mW
     - 53.8 mW
   * - Setup at SS, func / shift
     - +13.1 / +85.7 ps
     - +14.2 / +85.7 ps
   * - Hold at FF / SS
     - +1.3 / +16.6 ps
     - +4.4 / +16.6 ps
   * - Cells added, removed, resized, moved
     - (ECO 1's own)
     - 248, 24, 9, 3
