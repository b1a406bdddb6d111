Integration notes
=================

Hawkhurst-SCE is delivered as one hard macro, ``hawkhurst_sce``, which the
modem places four times, one per receive chain. This note is for the team
that places, powers, clocks and times those four copies.

Placement
---------

* The die is 133.920 x 167.400 um (north up). The four instances abut west
  to east in R0 with no channel between them.
* ``bc_out_*`` of one instance lands on ``bc_in_*`` of its east neighbour.
  Both buses are on M4 in one band 32 to 60 um above the south edge, at
  exactly the same offsets on the two edges, so the pins meet at the seam.
  The westmost instance takes the clock controller's broadcast on its west
  edge, and the eastmost instance's ``bc_out_*`` may be left open.
* Samples and APB enter on the south edge, the cleaned samples and ``irq``
  leave on the north edge. ``clk`` is at the centre of the south edge.
* Signals use M1 to M7 only. M8 and M9 carry the block's power mesh, and the
  chip may route over the macro only on layers above M9.

Power
-----

* ``VDD`` and ``VSS`` pins are the M9 straps, 1.6 um wide every 7.2 um. The
  M6 and M8 straps reach the west and east edges at the same offsets, so
  abutted instances also join through them.
* The block's static drop budget is the specification's 3% per rail. It is
  shared with the chip's grid above M9, because the drops add: the chip
  should feed every M9 strap, and the sign-off figure of this block assumes
  that every M9 strap is a source.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion at SS
     - Notes
   * - ``clk``
     - 943 ps
     - see the README's table
     - the chip balances the four instances on one tree; the macro's
       Liberty models include the insertion delay
   * - ``apb_clk``
     - 10 ns
     - see the README's table
     - asynchronous to ``clk``

* ``rst_n`` and ``apb_rst_n`` are asynchronous, active low, and must each be
  held for at least 40 ns. Either may be asserted alone.
* ``scan_en`` and ``test_mode`` must be 0 in functional use.

Port timing
-----------

The budgets are the specification's, counted from the mean clock arrival at
the block's registers.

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

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver and every output
with a 5 fF load.

Views
-----

``make views`` writes the hand-off views into ``build/views/``: the GDS, the
LEF abstract, Liberty models at SS, TT and FF (each written in a session of
its own from constraints without ``set_driving_cell``), the final netlist,
the SPEF and the SDC files. The Liberty models rest on the SRAMs' typical
view, so their figures are estimates. The models hold their setup and hold
with the 5% derate, and their clock-to-output delays without it, so the
chip's own cell and net derate applies to the macro as to any cell. They
leave out the exceptions inside the block (the bounds between ``clk`` and
``apb_clk``), which can only make paths look tighter.

Test
----

Scan has 16 chains. Chains 0 to 14 are on ``clk`` (607 or 608 flops each)
and chain 15 is on ``apb_clk`` (91 flops). Every scan flop has only an
inverted output, so the chains invert; the order and polarity of every chain
are written to the flow's ``scan_chains.rpt``. In test, ``test_mode`` 1
bypasses both reset synchronizers, and ``scan_out`` is driven only while
``test_mode`` is 1. Shift runs at 10 ns on both clocks.
