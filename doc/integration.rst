Integration notes
=================

Hawkhurst-SCE is delivered as one hard macro, ``hawkhurst_sce``, which the
modem places four times, one per receive chain. These notes are for the team
that places, powers, clocks, tests and times the four copies. Figures are
from the release run r04 at commit ``9a2ee0c``, which equal those of run r03
at ``f48e0ff``, unless a line says otherwise (``runs/``).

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
* Workload power at TT is 56.7 mW, of which 26.8 mW is the SRAMs
  (from the specification's per-macro figures) and 4.4 mW the clock
  tree. It comes from the testbench's sustained workload at one sample every
  8 cycles.
* The specification allows 3% static drop per rail. Because the drops of
  the chip's grid and the block's grid add, the block takes half of it
  (1.5%) and leaves 1.5% for the chip's delivery to the M9 straps. With
  every M9 strap held at its ideal supply, the block's own drop is 1.00%
  on ``VDD`` and 1.02% on ``VSS`` (worst at the lane 1 state SRAM). The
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
     - 253.5
     - 187.5
     - 149.9
     - 31.6
   * - ``apb_clk``
     - 10 ns
     - 65.3
     - 48.3
     - 38.9
     - 2.7

The two clocks are asynchronous. The port budgets count from the mean
arrival at the registers, which is 215.1 ps for ``clk`` at SS
(157.8 ps at TT, 125.5 ps at FF). The timing models contain the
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
  flop. The order and polarity of every chain are in the flow's report
  ``build/flow/reports/asap7/hawkhurst_sce/base/scan_chains.rpt``, which
  ``make final`` writes.
* ``scan_en`` high shifts, and shift runs at 10 ns on both clocks.
  ``scan_in[n]`` is sampled and ``scan_out[n]`` launched on the rising edge
  of the chain's clock.
* ``test_mode`` 1 bypasses both reset synchronizers, so the reset ports
  reach the registers directly, and enables ``scan_out``, which is 0 while
  ``test_mode`` is 0. The clock gates take ``scan_en`` as their test enable.
* In functional use ``scan_en`` and ``test_mode`` must be tied 0.

Views
-----

The macro is handed over as the files below. ``make views`` writes them
into ``build/views/`` from the final database (``6_final``), and runs the
flow's stages first only where their inputs have changed.

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - File
     - Contents
     - Corner
     - Mode
   * - ``hawkhurst_sce.gds``
     - layout, merged with the standard cells' GDS
     - 
     - 
   * - ``hawkhurst_sce.lef``
     - abstract: outline, 291 signal pins, ``VDD`` and ``VSS`` on the M9
       straps and the M6 and M8 strap ends at the west and east edges,
       obstructions by layer
     - 
     - 
   * - ``hawkhurst_sce_ss_0p63v_100c.lib``
     - timing model
     - SS, 0.63 V, 100 C
     - see below
   * - ``hawkhurst_sce_tt_0p70v_25c.lib``
     - timing model
     - TT, 0.70 V, 25 C
     - see below
   * - ``hawkhurst_sce_ff_0p77v_0c.lib``
     - timing model
     - FF, 0.77 V, 0 C
     - see below
   * - ``hawkhurst_sce.v``
     - final netlist, flat, without physical-only cells
     - 
     - 
   * - ``hawkhurst_sce.spef``
     - parasitics of every routed signal net
     - nominal RC, for SS, TT and FF
     - 
   * - ``hawkhurst_sce_func_ss_0p63v_100c.sdc``,
       ``hawkhurst_sce_func_tt_0p70v_25c.sdc``,
       ``hawkhurst_sce_func_ff_0p77v_0c.sdc``
     - constraints, standing alone
     - SS, TT and FF, setup and hold, one file each
     - ``func``
   * - ``hawkhurst_sce_shift_ss_0p63v_100c.sdc``,
       ``hawkhurst_sce_shift_tt_0p70v_25c.sdc``,
       ``hawkhurst_sce_shift_ff_0p77v_0c.sdc``
     - constraints, standing alone
     - SS, TT and FF, setup and hold, one file each
     - ``shift``
   * - ``hawkhurst_sce_pins.cfg``
     - pin order: edge, layer, span and order of every port, as the
       floorplan placed them (a copy of ``flow/pins.cfg``)
     - 
     - 

The abstract and the three timing models are also committed in ``views/``.
Sign-off's ``rebuilt`` check holds them equal to the ones that
``make views`` builds, so a flow change that moves them fails sign-off
until they are renewed.

Parasitics
~~~~~~~~~~

Sign-off extracts SS, TT and FF with the same rules, since the kit has one
set of extraction rules (``rcx_patterns.rules``), and its three SPEF files
are identical to the byte. One SPEF therefore serves every corner: it is the
kit's nominal RC, and the PVT corner comes from the Liberty that it is read
with. ``make views`` extracts it from the final DEF with the same extractor,
rules and via resistances as sign-off, and the file differs from sign-off's
only in its date line.

Constraints
~~~~~~~~~~~

Each SDC needs no other file. It holds the clocks (propagated), the derates,
the port drivers and loads, the mode's case analysis, the port budgets and
the exceptions as sign-off timed them, with their reasons, in ps and fF.
There is one file for each mode and corner, and it carries the name of the
timing model of its corner (``hawkhurst_sce_func_tt_0p70v_25c.sdc`` goes
with ``hawkhurst_sce_tt_0p70v_25c.lib``). ``flow/views/write_sdc.tcl``
writes them from ``constraints/``.

The port budgets count from the mean clock arrival at the registers of the
routed tree, and the SDC gives them as numbers for its own corner. A
``-max`` delay takes the late arrival and a ``-min`` delay the early
arrival, both at the register nearest that corner's mean. The arrivals are
read by OpenROAD's timer in one session per corner with the ``func``
constraints, and serve both modes, since the mode does not change the
tree. Each file's header lists the arrivals that it was written from.

The chip uses the files as follows:

* Every analysis view of the chip (mode and corner) reads the block's SDC
  of the same mode and corner, with the timing model of that corner. Setup
  and hold at SS both come from the SS file, and so on.
* A file must not be read at another corner. Its budgets hold that
  corner's clock arrival, and the mean arrival of ``clk`` moves by about
  90 ps between SS and FF. The files of releases 1.0 and 1.1, one per mode,
  took the late arrival at SS and the early arrival at FF, so they were
  right only for setup at SS and hold at FF. Read at SS for hold, the
  ``func`` file of 1.1 gave -39.6 ps where sign-off had +16.6 ps.

We give numbers per corner rather than budgets that follow the clock
arrival. A budget that follows the arrival needs a ``-reference_pin`` on a
register's clock pin inside the block. That pin exists only in the flat
netlist, so a chip that times the block through its Liberty models cannot
read it. The register nearest the mean also differs from corner to corner
(for ``clk``, three different lane registers at SS, TT and FF on both
the release and the ECO layout), so one reference pin would not give sign-off's budgets at all three
corners. Numbers are read by every timer, and the cost is six files
instead of two.

``make views-check`` reads each SDC with the netlist, the SPEF and the
Liberty of its corner in a fresh session, and compares its worst setup and
hold, over all paths and at the output ports, with the sign-off figures of
the same mode and corner. It fails beyond 1 ps, on a missing file, and on a
corner that sign-off times and the views leave out or the reverse. The
table gives the worst slacks over all paths on the release layout as built
at commit ``3a22a9e``, against sign-off's ``slack`` check run alone on
the same layout (``signoff run --only slack``). Of the 24 comparisons, the
largest difference was 0.17 ps (``shift`` setup at FF), and at the output
ports 0.11 ps.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, views (ps)
     - Setup, sign-off (ps)
     - Hold, views (ps)
     - Hold, sign-off (ps)
   * - ``func``
     - SS
     - 47.73
     - 47.76
     - 19.70
     - 19.70
   * - ``func``
     - TT
     - 265.75
     - 265.80
     - 8.54
     - 8.55
   * - ``func``
     - FF
     - 314.46
     - 314.50
     - 4.24
     - 4.23
   * - ``shift``
     - SS
     - 123.36
     - 123.26
     - 19.70
     - 19.70
   * - ``shift``
     - TT
     - 350.98
     - 351.05
     - 8.54
     - 8.55
   * - ``shift``
     - FF
     - 474.03
     - 474.20
     - 4.24
     - 4.23

On the ECO 1 layout, as built at ``a7c8e3d`` and against the ECO's
``slack`` check run alone, the largest difference was 0.19 ps (``shift``
setup at FF). Hold at SS in ``func`` read +16.65 ps there, against
sign-off's +16.61 ps.

The check was seen to fail on the same builds:

* The ``func`` file at TT with the ``scan_in[15]`` hold budget 10 ps low
  (``tests/faults/shift_budget.py``) gave -1.46 ps for hold at TT, against
  sign-off's 8.55 ps.
* The ECO's FF files read at SS, which is what the 1.1 files did for hold,
  gave -39.62 ps for hold at SS, against sign-off's +16.61 ps.
* A removed file fails before the first session.

``tests/unit/views_timing`` runs the comparison on written figures in
``make unit``, and checks that a budget off by more than 1 ps, a missing
session and a missing corner each fail.

What the timing models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each model is written in a session of its own, from the flow's constraints
without ``set_driving_cell``, so that the chip's own driver is not counted
twice. Each holds the clock insertion delay of its corner, setup and hold
with the 5% derate, and clock-to-output delays without it. They leave out
the following:

* The SRAMs have a typical view only. The SS and FF models read it with
  twice the derate, so every figure of a path that touches an SRAM is an
  estimate.
* ``rst_n`` and ``apb_rst_n`` are asynchronous. Inside the block they are
  bounded by a maximum delay of 943 ps to the reset synchronizers, with no
  hold check, which a model cannot hold. The setup arcs that the models
  carry for them come from the ``test_mode`` bypass and do not time the
  reset in functional use, so the chip treats both as asynchronous inputs.
  The Liberty agreement check leaves them out, and compares every other
  port's arcs with the macro's own timing (worst 0.6 ps at SS and TT,
  0.4 ps at FF in run r03, against the specification's 10 ps).
* The flow's constraints leave ``scan_en`` and ``test_mode`` free, so the
  models carry the scan paths (``scan_in`` setup and hold, ``scan_out`` from
  the clocks and from ``test_mode``) beside the functional ones, without
  case analysis. The SDCs hold both ports by case analysis (0 in ``func``,
  1 in ``shift``), and the chip should hold them the same way at the
  instance. The Liberty agreement check starts no input-to-output path at
  them, since every mode holds them constant.
* The bounds between ``clk`` and ``apb_clk`` (943 ps, hold removed) lie
  inside the block and reach no port, so the models do not carry them.
* The clock uncertainty is left to the chip, which applies it once for the
  whole path.

The three SRAM cells are empty in the GDS, because the kit's SRAMs have an
abstract and a timing view only. The chip's stream-out must supply their
layout.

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
  copies side by side at SS and FF. Its worst slacks (setup +494.4 ps and hold +182.1 ps at SS, setup +695.6 ps and hold +91.4 ps at FF) are the
  figures to use for the seam, not the models' port arcs.

Functional ECO 1
----------------

Functional ECO 1 changes the tracking loop and the hand-off. It is built as
an edit of the release 1.0 layout (``eco/README.rst``), with the same
outline, pins, pin order, SRAMs and SRAM word format, so the abstract is the
release's. Its timing models are committed in ``views/eco1/``, and the
README says which run signed it off and what stands open.

Software sees these changes:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.0
     - ECO 1
   * - ``LOOP`` reset
     - 0x0014_0406
     - 0x001F_060A (``mu_shift`` 10, ``kp_shift`` 6, ``ki_shift`` 31)
   * - ``WEAK`` reset
     - 0x0000_0304
     - 0x0000_0704 (``rel_level`` 7)
   * - ``SEARCH`` reset
     - 0x0008_0020
     - 0x00A0_0020 (``settle`` 160)
   * - ``LOCK`` at 0x03C
     - unmapped (``apb_pslverr``)
     - RW, reset 0x0002_0208 (``lock_time``, ``lock_mu``, ``lock_kp``)

* A record hands off only its strongest candidate, and nothing when that
  candidate lies within 3 bins of a slot of the same entry (1.0: the first
  of four candidates outside 2 bins).
* Slots installed by software should be at least 3 bins apart. Two slots
  2 bins apart are suppressed by only about 25 dB.
* With the dither, an empty slot's weight wanders by up to about 60 LSB,
  so ``rel_level`` must be 7 or more for the weak release. A tracked spur
  that vanishes is released about 20,000 rounds later in the lock gear
  (about 550 in 1.0) at ``rel_time`` 1.
* A slot needs about 3,500 samples after its install to reach 30 dB, and the
  lock gear dips to about 17 dB for some 12,000 samples when an uncancelled
  near spur has left the wide gear 0.25 to 0.4 bin off.

The ECO's views differ from the release's as follows:

* The abstract (``hawkhurst_sce.lef``) is the same file.
* The three timing models have the same pins, arcs and tables (1,218 at
  each corner). Values change where the ECO's logic and its scan stitching
  do. The table below gives the largest entry of each changed arc at SS,
  the corner where they differ most. At TT and FF they move by about 75%
  and 60% of these.

.. list-table::
   :header-rows: 1

   * - Arc at SS
     - Release 1.0
     - ECO 1
   * - ``clk`` minimum period
     - 895.3 ps
     - 930.8 ps
   * - ``clk`` minimum pulse width
     - 101.7 ps
     - 117.2 ps
   * - ``scan_out`` from ``clk`` (new last flops of the chains)
     - 509.5 ps
     - 548.6 ps
   * - ``scan_out`` from ``test_mode``
     - 231.7 ps
     - 267.1 ps
   * - ``scan_en`` setup to ``apb_clk``
     - 175.0 ps
     - 213.4 ps
   * - ``scan_en`` hold to ``apb_clk``
     - 34.7 ps
     - -2.4 ps
   * - ``clk`` clock tree path (max, min)
     - 253.9, 230.6 ps
     - 254.3, 231.1 ps

Entry by entry at SS, the functional ports' arcs move by up to 18.4 ps
(``bc_out_data`` from ``clk``), 12.6 ps (``rx_data`` setup), 9.3 ps
(``cln_data`` from ``clk``) and 1.2 ps (``apb_``). A chip that has timed the
release's models must time the ECO's again, for scan shift above all, where
the arcs of ``scan_out`` and ``scan_en`` grow by up to 43 ps.


Power ECO 2
-----------

ECO 2 lowers the workload power without changing the function at any port,
the outline, pins, pin order, SRAMs or abstract (``eco2/README.rst``). Its
timing models are committed in ``views/eco2/``, and its abstract is the
release's file.

* Workload power at TT is 53.9 mW (runs e04 and e05; ECO 1: 60.5 mW, release 1.0: 56.7 mW),
  the figure to use for the chip's power and IR budget of each copy. The
  SRAMs' own share falls from 18.6 to 12.6 mW, and 8.2 mW of macro power
  assumed from the specification's per-macro figures stays as it was. Both
  rest on the SRAM models, so the figure is an estimate.
* The SRAM clock pins now toggle only on cycles where the SRAM is accessed,
  so an SRAM's clock load appears on the block's ``clk`` only then. The
  capture memories are clocked on 0.2% of workload cycles, the FFT banks on
  1.9% and the state memories on 98.9%.
* Scan shift (``scan_en`` high) opens every gate, so shift power is as in
  ECO 1.
* Static drop is recomputed by sign-off at the new power; see the README
  for the figure of the signed-off run.

The ECO's timing models differ from ECO 1's as follows (``python3
runs/liberty_diff.py`` on the committed files). Each has the same 1,814
tables, and 1,212 (SS), 1,164 (TT) and 1,150 (FF) of them move. The largest
moves at SS:

.. list-table::
   :header-rows: 1

   * - Arc at SS
     - ECO 1
     - ECO 2
   * - ``clk`` minimum pulse width (fall)
     - 117.2 ps
     - 150.1 ps
   * - ``scan_en`` setup to ``clk`` (fall)
     - 248.6 ps
     - 296.6 ps
   * - ``scan_en`` setup to ``apb_clk`` (fall)
     - 213.4 ps
     - 261.4 ps
   * - ``bc_out_data[31]`` from ``clk`` (fall)
     - 560.7 ps
     - 567.6 ps
   * - ``bc_in_data`` hold to ``clk``
     - up to 158.5 ps
     - up to 169.6 ps

The minimum pulse width grows with the gates in front of the SRAM clock
pins and stays far below the half period of 471.5 ps. ``scan_en`` now also
reaches the test enables of the 12 new gates, each a new end of its paths.
The broadcast inputs' hold grows by about 11 ps at SS and 7 ps at FF:
their registers hang on leaves of the tree net ``clknet_5_16__f_clk``,
where lane 1's two state memory gates took the place of one buffer and
load the net with 13.6 fF where the buffer had 1.4 fF, so their clock
comes later. The flat seam check (``make eco2-abutted-timing``) gives the
margin that remains, +92.1 ps at FF. At FF the
pulse width moves by 16.2 ps and the broadcast inputs' hold by up to
7.4 ps. A chip that has timed ECO 1's models must time ECO 2's again.

Three-lane derivative
---------------------

``hawkhurst_sce_lanes3`` is a second macro for receive chains that track 24
spurs: release 1.2 with three canceller lanes (``lanes3/README.rst``).
Everything above holds for it unless this section says otherwise. Its
figures are from run r10, the fresh-clone release run of release 2.0
(``runs/r10_release_2_0.rst``), unless a line names another run; those of
``hawkhurst_sce`` that it is compared with are release 1.2's (ECO 2's
layout) in the same run.

Outline and pins
~~~~~~~~~~~~~~~~

* The die is 152.928 x 191.160 um (29,233.7 um2), 19.008 um wider and
  23.760 um taller than ``hawkhurst_sce``'s. The macro, its LEF, its GDS top
  cell and its Liberty cell are all named ``hawkhurst_sce_lanes3``, so one
  library holds both macros.
* It has the same 291 signal pins with the same names, layers and order
  (``hawkhurst_sce_lanes3_pins.cfg``): ``rx_*``, resets, clocks, scan and
  APB on the south edge on M5, from 6% to 94% of the edge; ``cln_*`` and
  ``irq`` on the north edge on M5, from 41% to 63%; ``bc_in_*`` on the west
  and ``bc_out_*`` on the east edge on M4, in the band 32 to 60 um above the
  south edge, at exactly ``hawkhurst_sce``'s offsets.
* The M6 and M8 supply straps run out to both edges: 70 M6 and 52 M8 strap
  ends on each edge. Those up to 167.4 um are at ``hawkhurst_sce``'s
  offsets, measured from the south edge.
* Signals use M1 to M7; M8 and M9 carry the power mesh. The chip may route
  over the macro only above M9.
* The ID register reads ``0x5CE0_0003``, and ``ACTIVE`` and the slot fields
  cover 24 slots.

Mixed rows
~~~~~~~~~~

* A two-lane and a three-lane macro abut in one row in either order, in R0,
  with their south edges aligned and no channel. The broadcast pins meet at
  the seam, and so do all of ``hawkhurst_sce``'s M6 and M8 strap ends.
* The derivative's strap ends above 167.4 um (the two-lane die's height)
  meet nothing at a two-lane neighbour. That needs no action: each macro is
  fed through its own M9 straps, and its grid is whole without its
  neighbour's.
* ``make lanes3-broadcast-pins-release`` checks the pins and strap ends
  against ``views/hawkhurst_sce.lef``, and ``make lanes3-abutted-release-west``
  and ``-east`` time the seam flat with release 1.2's routed netlist and
  parasitics on either side. Worst seam slacks, in ps:

.. list-table::
   :header-rows: 1

   * - Pair, west to east
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - derivative, derivative
     - +421.0
     - +134.7
     - +653.6
     - +66.6
   * - ``hawkhurst_sce``, derivative
     - +526.0
     - +113.4
     - +710.8
     - +57.9
   * - derivative, ``hawkhurst_sce``
     - +368.5
     - +201.6
     - +624.5
     - +99.4

Clocks
~~~~~~

``clk`` enters at the middle of the south edge and ``apb_clk`` at 66% of it,
as in ``hawkhurst_sce``. The table gives, from ``make lanes3-clock-tree`` and
``make eco2-clock-tree``, the latest arrival at any register, SRAM or
clock-gate pin (insertion) and the spread over registers and SRAM pins
(skew), with the 5% derate on the late side and the port's ``BUFx4``
driver; and, from the sign-off ``clocks`` check, the mean arrival at the
registers that the port budgets count from.

.. list-table::
   :header-rows: 1

   * - ``clk``
     - SS
     - TT
     - FF
   * - Insertion, derivative
     - 306.5 ps
     - 226.5 ps
     - 181.7 ps
   * - Insertion, ``hawkhurst_sce``
     - 257.4 ps
     - 190.4 ps
     - 153.9 ps
   * - Difference
     - +49.1 ps
     - +36.1 ps
     - +27.8 ps
   * - Skew, derivative (limit 80 ps)
     - 54.3 ps
     - 40.0 ps
     - 33.8 ps
   * - Mean arrival at the port registers, derivative
     - 240.3 ps
     - 178.7 ps
     - 144.0 ps
   * - Mean arrival at the port registers, ``hawkhurst_sce``
     - 218.7 ps
     - 160.4 ps
     - 127.6 ps
   * - Difference
     - +21.6 ps
     - +18.3 ps
     - +16.4 ps

The timing models carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``, without the derate. At the smallest
input slew, rising (``python3 runs/clock_paths.py views/eco2/hawkhurst_sce
views/lanes3/hawkhurst_sce_lanes3``):

.. list-table::
   :header-rows: 1

   * - ``clk`` tree path in the models
     - SS
     - TT
     - FF
   * - Derivative, min and max
     - 218.4, 282.9 ps
     - 163.1, 210.1 ps
     - 130.4, 169.2 ps
   * - ``hawkhurst_sce`` (release 1.2), min and max
     - 178.8, 221.7 ps
     - 133.8, 166.5 ps
     - 107.9, 136.7 ps
   * - Difference, min and max
     - +39.6, +61.2 ps
     - +29.4, +43.6 ps
     - +22.5, +32.5 ps

When both macros hang on one chip tree, the chip clocks the derivative's
``clk`` pin earlier by the difference of the corner it balances at, about
40 to 60 ps at SS, or takes the difference into its skew budget. The mixed
rows above are timed with both macros' ``clk`` pins on one ideal net. A
derivative clocked earlier by the models' max difference at FF (32.5 ps)
would, by subtraction from the table, keep about +67 ps of hold at FF with
the derivative west, and lose as much setup with it east, where the margin
is over 500 ps; no flat run with such an offset was made. ``apb_clk``
differs by 1.3 ps (insertion 64.0 ps at SS, against 65.3 ps).

The registers that launch the outputs, from ``make lanes3-clock-tree``:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - TT
     - FF
   * - ``cln_*`` (33 registers)
     - 254.1 to 259.7 ps
     - 189.8 to 193.8 ps
     - 153.3 to 156.4 ps
   * - ``bc_out_*`` (49 registers)
     - 254.9 to 263.7 ps
     - 187.4 to 195.6 ps
     - 148.1 to 157.5 ps

The port budgets are ``hawkhurst_sce``'s and are met at every corner in
both modes (sign-off ``sdc`` and ``slack``); the ``cln_*`` outputs keep
943 - 470 - 28 = 445 ps for insertion, clock-to-output and the pin's wire.

Power
~~~~~

* ``VDD`` and ``VSS`` are the M9 straps, 1.6 um wide on a 7.2 um pitch:
  20 of ``VDD`` and 21 of ``VSS``. The chip should feed every one.
* Static drop with every M9 strap held at its ideal supply: 1.05% on
  ``VDD`` and 0.95% on ``VSS``, worst at lane 0's state SRAM. The block
  keeps within the 1.5% half of the specification's 3% that
  ``hawkhurst_sce`` takes, and leaves 1.5% to the chip's delivery.
* Workload power at TT is 72.6 mW, an estimate: 27.1 mW of it is the nine
  SRAMs, from their Liberty and the specification's assumed macro power
  (1.5 mW for each ``fakeram_256x64``, 1.0 mW for each ``fakeram7_256x32``
  and 0.6 mW for each ``fakeregfile_64x64``), and 6.1 mW the clock tree.
  It comes from the bench's sustained workload at one sample every 8 cycles
  with 24 spurs tracked and the search running, without glitch power.
  Budget 72.6 mW for each derivative and 53.9 mW for each ``hawkhurst_sce``.

Views
~~~~~

``make lanes3-layout-views`` writes the derivative's views from its final
layout into ``build/lanes3/views/``, each corner's timing model in a session
of its own. The set and its use are those of ``hawkhurst_sce`` (the Views
table above), each file named ``hawkhurst_sce_lanes3`` in place of
``hawkhurst_sce``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - File
     - Contents
     - Corner
     - Mode
   * - ``hawkhurst_sce_lanes3.gds``
     - layout, merged with the standard cells' GDS
     -
     -
   * - ``hawkhurst_sce_lanes3.lef`` (committed in ``views/lanes3/``)
     - abstract
     -
     -
   * - ``hawkhurst_sce_lanes3_ss_0p63v_100c.lib``, ``_tt_0p70v_25c.lib``,
       ``_ff_0p77v_0c.lib`` (committed in ``views/lanes3/``)
     - timing models
     - SS, TT, FF
     - both, scan ports free
   * - ``hawkhurst_sce_lanes3.v``
     - final netlist, flat
     -
     -
   * - ``hawkhurst_sce_lanes3.spef``
     - parasitics, nominal RC
     - every corner
     -
   * - ``hawkhurst_sce_lanes3_func_*.sdc``, ``hawkhurst_sce_lanes3_shift_*.sdc``
     - constraints, standing alone
     - SS, TT, FF, one file each
     - ``func``, ``shift``
   * - ``hawkhurst_sce_lanes3_pins.cfg``
     - pin order
     -
     -

Sign-off's ``rebuilt`` check holds the committed abstract and models equal
to the built ones. On the layout of run r10 the models agree with the
macro's own timing within 0.9 ps at SS, 0.4 ps at TT and 0.5 ps at FF
(``make lanes3-liberty-agreement``, limit 10 ps), and the views' SDC,
netlist and SPEF give setup and hold of both modes at every corner within
0.22 ps of sign-off's (``make lanes3-views-check``, limit 1 ps).

The models leave out what ``hawkhurst_sce``'s leave out (above): the SRAMs
have typical views only, so every path that touches one of the nine is an
estimate; the resets are asynchronous and carry no functional arc; the
scan ports are free; the bounds between the clocks stay inside; the clock
uncertainty is the chip's. The nine SRAM cells are empty in the GDS.

What the chip must still time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Hold at FF with the SRAMs' own views, as for ``hawkhurst_sce``. The
  derivative's thinnest hold is +4.8 ps at FF, on a scan input into an APB
  register (sign-off ``slack``).
* Both macros' clock arrivals on the chip's tree, with the differences
  above.
* The broadcast seam of each mixed pair in the chip's own placement, if it
  is not the abutted R0 row that the checks time.

Speed grade
-----------

``hawkhurst_sce_fast`` runs release 1.2's function at 813.8 ps (1,228.8
MHz) and takes ``hawkhurst_sce``'s place: the same outline, pins and strap
ends, so the chip's floorplan, power grid and routing to the four copies
stay as they are. It is in development. Its first full pass (run f03, at
``c0277c3``) is the source of every figure here, and its hand-off views are
built in ``build/fast/views`` but not yet committed or released.

Outline and pins
~~~~~~~~~~~~~~~~

The grade's LEF equals ``views/hawkhurst_sce.lef`` line for line but for
the macro's name (``abstract-match``: 2,639 lines, 293 pins), and its
broadcast pins and 108 strap ends at each edge match that abstract
(``broadcast-pins``). Two copies of the grade abutted meet the seam at
813.8 ps with 353.8 ps of setup at SS and 81.3 ps of hold at FF. A row that
mixes the grade with a 1.06 GHz macro was not timed, since both would run
on the one ``clk``, and the 1.06 GHz macros are not closed at 813.8 ps.

Clocks and ports
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``clk``, run f03
     - SS
     - TT
     - FF
   * - mean arrival at the registers (sign-off ``clocks``)
     - 220.4 ps
     - 161.9 ps
     - 128.4 ps
   * - insertion, latest sink / skew, every sink (``clock-tree``)
     - 279.4 / 53.0 ps
     - 204.4 / 40.4 ps
     - 161.7 / 33.0 ps

The grade's latest sink (an FFT bank's SRAM clock pin, behind its gate)
is 22.0 ps later at SS than release 1.2's (257.4 ps, run r10), and its
registers lie at 226.4 to 249.7 ps. The chip balances the grade's own
arrival from its timing models, not the release's. The port budgets count from the mean arrival: 367 ps outside
``rx_*``, 406 ps outside ``cln_*`` and 285 ps outside the broadcast pins.
The ``cln_*`` registers launch at 229.7 to 234.7 ps and the ``bc_out_*``
registers at 232.3 to 243.4 ps at SS, within 5.3 ps of the mean at SS
(sign-off's bound is 5% of the period, 40.7 ps).

Power, test and identity
~~~~~~~~~~~~~~~~~~~~~~~~

* Workload power at TT is 59.94 mW, with the SRAMs' power assumed as in
  the release (an estimate), and the static drop 1.12% on VDD and 1.15% on
  VSS, both worst at the second state memory.
* The 16 scan chains hold 9,520 flops (91 to 629 a chain) in the release's
  order of chains and ports, but the netlist is the grade's own, so test
  patterns must be generated from it.
* ``ID`` reads ``0x5CE1_0002``. Software that identifies the block compares
  bits 31 to 20 (``0x5CE``), and bits 19 to 16 give the grade.
* SLVT is 24.0% of the cells against 15.1% in release 1.0, so leakage is
  higher (1.25 mW at TT on the workload, in sign-off's ``power``).
