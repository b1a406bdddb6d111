Integration notes
=================

Hawkhurst-SCE is delivered as one hard macro, ``hawkhurst_sce``, which the
modem places four times, one per receive chain. These notes are for the team
that places, powers, clocks, tests and times the four copies. Figures are
from sign-off run RUN_ID at commit ``RUN_COMMIT`` unless a line says
otherwise (``runs/``).

Placement and abutment
----------------------

* The die is 133.920 x 167.400 um (north up). The four instances stand west
  to east in R0 with no channel between them, so the chain is 535.680 um
  long.
* ``bc_out_*`` of one instance lands on ``bc_in_*`` of its east neighbour.
  Both buses are on M4 in one band 32 to 60 um above the south edge, at
  exactly the same offsets on the two edges, so the pins meet at the seam
  and no wire is needed. The westmost instance takes the clock controller's
  broadcast on its west edge. The eastmost instance's ``bc_out_*`` may be
  left open. The broadcast is registered once in each instance, so the
  fourth copy sees the plan three ``clk`` cycles after the first.
* The M6 and M8 supply straps run out to the west and east edges at the
  same offsets (62 M6 and 46 M8 strap ends on each edge), so abutted
  instances join through them as well as through M9.
* Samples, APB, resets, clocks and scan enter on the south edge on M5. The
  cleaned samples and ``irq`` leave on the north edge on M5. The pin order
  file (``hawkhurst_sce_pins.cfg``) gives each port's edge, layer and span.
* Signals use M1 to M7. M8 and M9 carry the block's power mesh, and the chip
  may route over the macro only above M9.

The project's ``broadcast-pins`` check compares the west and east pins in the
layout and in the abstract, and the strap ends at both edges. The
``abutted-timing`` check places two copies side by side and times the seam
flat at SS and FF.

Power
-----

* ``VDD`` and ``VSS`` pins are the M9 straps, 1.6 um wide on a 7.2 um
  pitch, 18 of each.
* Workload power at TT is POWER_MW mW, of which MACRO_MW mW is the SRAMs
  (from the specification's per-macro figures) and CLOCK_MW mW the clock
  tree. It comes from the testbench's sustained workload at one sample every
  8 cycles.
* The specification allows 3% static drop per rail. Because the drops of
  the chip's grid and the block's grid add, the block takes half of it
  (1.5%) and leaves 1.5% for the chip's delivery to the M9 straps. With
  every M9 strap held at its ideal supply, the block's own drop is VDD_PCT%
  on ``VDD`` and VSS_PCT% on ``VSS`` (worst at the lane 1 state SRAM). The
  chip should feed every M9 strap of every instance.

Clocks
------

``clk`` enters at the middle of the south edge and ``apb_clk`` at 66% of
it. The table gives the latest arrival at any register, SRAM or clock-gate
pin (the insertion delay), and the spread between the earliest and latest
register and SRAM pin, with the 5% derate on the late side and the port's
``BUFx4`` driver included. The chip balances the four instances on one tree
against the insertion delay.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion SS (ps)
     - Insertion TT (ps)
     - Insertion FF (ps)
     - Skew SS (ps)
   * - ``clk``
     - 943 ps
     - CLK_SS
     - CLK_TT
     - CLK_FF
     - SKEW_SS
   * - ``apb_clk``
     - 10 ns
     - APB_SS
     - APB_TT
     - APB_FF
     - APB_SKEW

The two clocks are asynchronous. The port budgets count from the mean
arrival at the registers, which is MEAN_SS ps for ``clk`` at SS
(MEAN_TT ps at TT, MEAN_FF ps at FF). The timing models contain the
insertion delay of their corner.

Resets
------

* ``rst_n`` (main) and ``apb_rst_n`` (APB) are asynchronous and active low.
  Each is synchronized inside the block and must be held low for at least
  40 ns, which is 4 ``apb_clk`` periods and at least 40 ``clk`` cycles.
* They may be asserted in any order, together or alone. A main reset alone
  stops the canceller and the search and returns every register to its reset
  value; the APB bridge answers with ``apb_pslverr`` meanwhile. An APB reset
  alone returns the bridge to idle while the canceller goes on.
  ``doc/interface.rst`` gives what each port does around a reset.
* Both clocks must run during a reset, since the synchronizers release on
  them.

Port budgets
------------

The budgets are the specification's, counted from the mean clock arrival at
the block's registers. Every input is timed with a ``BUFx4_ASAP7_75t_L``
driver and every output with a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``rx_*``
     - ``clk``
     - 425 ps
     -
   * - ``cln_*``
     - ``clk``
     -
     - 470 ps
   * - ``bc_in_*``, ``bc_out_*``
     - ``clk``
     - 330 ps
     - 330 ps
   * - ``apb_p*``, ``irq``
     - ``apb_clk``
     - 4.0 ns
     - 4.0 ns
   * - ``rst_n``, ``apb_rst_n``
     - none
     - 943 ps to the synchronizers, no hold check
     -

Test
----

* Full scan with 16 chains. Chains 0 to 14 are on ``clk`` and chain 15 is on
  ``apb_clk``, so no chain mixes clocks. The chains hold 9,231 scan flops,
  91 to 610 each (chain 15 is the short one).
* Every scan flop has only an inverted output, so each chain inverts at each
  flop. The order and polarity of every chain are in the flow's
  ``scan_chains.rpt``.
* ``scan_en`` high shifts, and shift runs at 10 ns on both clocks.
  ``scan_in[n]`` is sampled and ``scan_out[n]`` launched on the rising edge
  of the chain's clock.
* ``test_mode`` 1 bypasses both reset synchronizers, so the reset ports
  reach the registers directly, and enables ``scan_out``, which is 0 while
  ``test_mode`` is 0. The clock gates take ``scan_en`` as their test enable.
* In functional use ``scan_en`` and ``test_mode`` must be tied 0.

VIEWS_SECTION

What the chip must still time
-----------------------------

* Hold at FF with the SRAMs' own views. The block is timed with a typical
  view of each SRAM, read at every corner with twice the derate, and its
  hold repair gave the SRAM inputs 20 ps beyond the 10 ps uncertainty.
  With the SRAMs' real FF and SS views the chip must time the block flat,
  or with models written from those views, before sign-off.
* The four instances' clock arrivals on the chip's tree. The models hold
  each corner's insertion delay, and the chip's tree must balance them
  within the specification's 80 ps.
* The APB interface and the resets against the chip's own budgets, since
  the block only assumes the specification's.
* The broadcast seam is timed flat by the ``abutted-timing`` check, two
  copies side by side at SS and FF. Its worst slacks (SEAM_FIGURES) are the
  figures to use for the seam, not the models' port arcs.
