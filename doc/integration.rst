Integration notes
=================

Hawkhurst-SCE is delivered as one hard macro, ``hawkhurst_sce`` 1.3, which
the modem places four times, one per receive chain. These notes are for the
team that places, powers, clocks, tests and times the four copies. The
three-lane derivative and the speed grade have sections of their own at the
end.

Every figure is from the layouts of run s01, which run s02 signed off
unchanged with ``SIGNOFF PASS`` for each configuration, unless a line names
another run or command. Both runs built the sources of commit ``e162e75``
(``sce/README.rst``), and the timing models were committed in
``f575693``.

The project's checks run on a final layout through ``make sce-checks``
(``lanes3-checks`` and ``fast-checks`` for the other two), and one of them
alone through ``make sce-NAME`` (``make sce-irq-order``, for example).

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
layout and in the abstract, and the strap ends at both edges. It found no
fault in the 49 pin pairs. The ``abutted-timing`` check places two copies
side by side and times the seam flat at SS and FF. Its worst slacks over the
49 bits are in the table.

.. list-table::
   :header-rows: 1

   * - Seam, two copies of ``hawkhurst_sce``
     - SS
     - FF
   * - Setup
     - +431.1 ps
     - +660.9 ps
   * - Hold
     - +150.6 ps
     - +74.9 ps

These are the figures to use for the seam, not the models' port arcs.

Power
-----

* ``VDD`` and ``VSS`` pins are the M9 straps, 1.6 um wide on a 7.2 um
  pitch, 18 of each.
* Workload power at TT is 52.1 mW, the figure to use for each copy's power
  and IR budget. It comes from the testbench's sustained workload at one
  sample every 8 cycles, without glitch power. The SRAMs take 20.8 mW of
  it (12.6 mW from their Liberty and 8.2 mW assumed from the specification's
  per-macro figures), so the figure is an estimate. The clock tree takes
  4.0 mW and leakage 1.2 mW.
* The SRAM clock pins are gated and toggle only in cycles where the SRAM is
  accessed, so an SRAM's clock load appears on ``clk`` only then. Over the
  workload the capture memories are clocked in 0.2% of cycles, the FFT
  banks in 1.9% and the state memories in 98.9%
  (``runs/power_split.py`` on the sign-off output). Scan shift
  (``scan_en`` high) opens every gate.
* The specification allows 3% static drop per rail. Because the drops of
  the chip's grid and the block's grid add, the block takes half of it
  (1.5%) and leaves 1.5% for the chip's delivery to the M9 straps. With
  every M9 strap held at its ideal supply, the block's own drop is 0.98%
  on ``VDD`` and 1.00% on ``VSS``, both worst at lane 1's state SRAM. The
  chip should feed every M9 strap of every instance.

Clocks
------

``clk`` enters at the middle of the south edge and ``apb_clk`` at 66% of
it. The table gives the latest arrival at any register, SRAM or clock-gate
pin (the insertion delay), and the spread between the earliest and latest
register and SRAM pin (the skew), with the 5% derate on the late side and
the port's ``BUFx4`` driver included (``clock-tree`` check). The chip
balances the four instances on one tree against the insertion delay.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Insertion SS
     - Insertion TT
     - Insertion FF
     - Skew SS, TT, FF
   * - ``clk``
     - 943 ps
     - 296.5 ps
     - 215.3 ps
     - 169.6 ps
     - 50.4, 36.6, 29.1 ps
   * - ``apb_clk``
     - 10 ns
     - 65.8 ps
     - 49.0 ps
     - 39.5 ps
     - 1.1, 1.1, 1.2 ps

The latest ``clk`` sink is the clock pin of capture memory 0, behind its
clock gate. The registers lie at 246.0 to 274.2 ps at SS, 178.7 to
199.7 ps at TT and 140.5 to 157.3 ps at FF. The limits of the
specification are 350 ps of insertion and 80 ps of skew at SS.

The two clocks are asynchronous. The port budgets count from the mean
arrival at the registers (sign-off ``clocks``), which
for ``clk`` is 237.8 ps at SS, 174.4 ps at TT and 138.4 ps at FF. Every
register that meets a port lies within 3.9 ps of that mean at SS, against
sign-off's bound of 47.2 ps (5% of the period). The timing models contain
the insertion delay of their corner.

The registers that launch the outputs:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - TT
     - FF
   * - ``cln_*`` (33 registers)
     - 253.1 to 256.0 ps
     - 184.7 to 187.4 ps
     - 145.5 to 148.1 ps
   * - ``bc_out_*`` (49 registers)
     - 251.4 to 258.0 ps
     - 183.0 to 189.8 ps
     - 143.7 to 151.0 ps

The ``cln_*`` outputs keep 943 - 470 - 28 = 445 ps after the mean arrival
for clock-to-output and the pin's wire, and the worst of them meets its
budget with 169.2 ps to spare at SS (sign-off ``slack``).

Resets
------

* ``rst_n`` (main) and ``apb_rst_n`` (APB) are asynchronous and active low.
  Each is synchronized inside the block and must be held low for at least
  40 ns, which is 4 ``apb_clk`` periods and at least 40 ``clk`` cycles.
* They may be asserted in any order, together or alone. A main reset alone
  stops the canceller and the search and returns every register to its reset
  value. The APB bridge answers with ``apb_pslverr`` meanwhile. An APB reset
  alone returns the bridge to idle while the canceller goes on.
  ``doc/interface.rst`` gives what each port does around a reset.
* Both clocks must run during a reset, since the synchronizers release on
  them.

Interrupt
---------

A write that clears the last enabled event completes with ``irq`` already
low. The interrupt level changes one ``clk`` cycle before the write's
acknowledge, and each crosses to ``apb_clk`` through a synchronizer of its
own. The constraints hold the level's path to its first synchronizer flop
to half a ``clk`` period (471.5 ps, against 80.9 ps in the layout at SS),
so that the level arrives ahead of the acknowledge. The ``irq-order``
check times both crossings with the layout's clock arrivals. The level
leads by 811.4 ps at SS, 822.0 ps at TT and 826.6 ps at FF beyond a 100 ps
aperture for setup and hold of the first flops.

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
  ``apb_clk``, so no chain mixes clocks. The chains hold 9,539 scan flops,
  629 or 630 in each ``clk`` chain and 91 in chain 15.
* Every scan flop has only an inverted output, so each chain inverts at each
  flop. The order and polarity of every chain are in the flow's report
  ``build/sce/flow/reports/asap7/hawkhurst_sce/base/scan_chains.rpt``,
  which ``make sce-final`` writes. The chains are stitched in 1.3's own
  layout, so test patterns must be generated from 1.3's netlist, not from
  release 1.2's.
* ``scan_en`` high shifts, and shift runs at 10 ns on both clocks.
  ``scan_in[n]`` is sampled and ``scan_out[n]`` launched on the rising edge
  of the chain's clock.
* ``test_mode`` 1 bypasses both reset synchronizers, so the reset ports
  reach the registers directly, and enables ``scan_out``, which is 0 while
  ``test_mode`` is 0. The clock gates take ``scan_en`` as their test enable.
* In functional use ``scan_en`` and ``test_mode`` must be tied 0.

The ``scan-shift`` check flushed all 16 chains on the final netlist.

Views
-----

The macro is handed over as the files below. ``make sce-layout-views``
writes them into ``build/sce/views/`` from the final database
(``6_final``), and runs the layout's stages first only where their inputs
have changed.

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
``make sce-layout-views`` builds, so a flow change that moves them fails
sign-off until they are renewed.

Parasitics
~~~~~~~~~~

Sign-off extracts SS, TT and FF with the same rules, since the kit has one
set of extraction rules (``rcx_patterns.rules``), and in run s01 its three
SPEF files are identical to the byte. One SPEF therefore serves every
corner. It is the kit's nominal RC, and the PVT corner comes from the
Liberty that it is read with. ``make sce-layout-views`` extracts it from the
final DEF with the same extractor, rules and via resistances as sign-off,
and the file differs from sign-off's only in its date line.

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
  corner's clock arrival, and the mean arrival of ``clk`` moves by 99.4 ps
  between SS and FF.

We give numbers per corner rather than budgets that follow the clock
arrival. A budget that follows the arrival needs a ``-reference_pin`` on a
register's clock pin inside the block. That pin exists only in the flat
netlist, so a chip that times the block through its Liberty models cannot
read it. The register nearest the mean also differs from corner to corner
(for ``clk`` in run s01, a lane 1 register at SS, a peak search register at
TT and a lane 0 register at FF), so one reference pin would not give
sign-off's budgets at all three corners. Numbers are read by every timer,
and the cost is six files instead of two.

``make sce-views-check`` reads each SDC with the netlist, the SPEF and the
Liberty of its corner in a fresh session, and compares its worst setup and
hold, over all paths and at the output ports, with the sign-off figures of
the same mode and corner. It fails beyond 1 ps, on a missing file, and on a
corner that sign-off times and the views leave out or the reverse. The
table gives the worst slacks over all paths. Of the 24 comparisons, the
largest difference was 0.11 ps (setup in ``func`` at TT, over all paths and
at the output ports).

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
     - 44.47
     - 44.53
     - 19.58
     - 19.53
   * - ``func``
     - TT
     - 257.27
     - 257.16
     - 6.62
     - 6.58
   * - ``func``
     - FF
     - 304.09
     - 304.05
     - 3.93
     - 3.89
   * - ``shift``
     - SS
     - 100.56
     - 100.51
     - 19.58
     - 19.53
   * - ``shift``
     - TT
     - 344.88
     - 344.88
     - 6.62
     - 6.58
   * - ``shift``
     - FF
     - 418.02
     - 418.02
     - 3.93
     - 3.89

The check has been seen to fail with a hold budget 10 ps low
(``tests/faults/shift_budget.py``), with another corner's files read, and
with a file removed. ``tests/unit/views_timing`` runs the comparison on
written figures in ``make unit``, and checks that a budget off by more than
1 ps, a missing session and a missing corner each fail.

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
  port's arcs (1,132 at each corner) with the macro's own timing. The worst
  difference is 5.1 ps at SS, 4.1 ps at TT and 3.8 ps at FF, each on the
  late fall of ``scan_out[8]`` from ``clk``, against the specification's
  10 ps.
* The flow's constraints leave ``scan_en`` and ``test_mode`` free, so the
  models carry the scan paths (``scan_in`` setup and hold, ``scan_out`` from
  the clocks and from ``test_mode``) beside the functional ones, without
  case analysis. The SDCs hold both ports by case analysis (0 in ``func``,
  1 in ``shift``), and the chip should hold them the same way at the
  instance. The Liberty agreement check starts no input-to-output path at
  them, since every mode holds them constant.
* The bounds between ``clk`` and ``apb_clk`` (943 ps, hold removed) and the
  interrupt level's bound lie inside the block and reach no port, so the
  models do not carry them.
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
  or with models written from those views, before sign-off. The block's
  thinnest hold is +3.9 ps at FF, on ``scan_in[0]`` into a lane register
  (sign-off ``slack``).
* The four instances' clock arrivals on the chip's tree. The models hold
  each corner's insertion delay, and the chip's tree must balance them
  within the specification's 80 ps.
* The APB interface and the resets against the chip's own budgets, since
  the block only assumes the specification's.
* The broadcast seam, if the chip places the copies other than in the
  abutted R0 row that ``abutted-timing`` times.

Releases 1.0 to 1.2
-------------------

Release 1.3 supersedes releases 1.0, 1.1 (ECO 1) and 1.2 (ECO 2). It is a
new layout in the same abstract. The LEF is the same file, byte for byte,
so the outline, pins, pin order and strap ends are unchanged, and the
chip's floorplan, power grid and routing to the four copies stay as they
are.

The function is release 1.2's with four defects mended
(``sce/README.rst``). Software sees three of them. ``STATUS[7:4]`` keeps
the last record's entry after the search stops, a stop and a start between
two clean samples abandon the record in capture, and a weak release falls
due when the count is at or above ``256 * rel_time``. The fourth is the
interrupt bound described above. ``ID`` still reads ``0x5CE0_0002``, so
software cannot tell 1.2 and 1.3 apart by it. Software written for release
1.0 must also take ECO 1's changes, which 1.3 keeps: the reset values of
``LOOP``, ``WEAK`` and ``SEARCH``, the ``LOCK`` register at 0x03C, a
``rel_level`` of 7 or more, and installed slots at least 3 bins apart
(``doc/interface.rst`` and the plan).

Everything behind the abstract is new, including the netlist, the scan
chains, the SPEF, the GDS and the timing models. A chip that has timed
release 1.2's models must time 1.3's models again. ``runs/liberty_diff.py``
finds every one of the 1,814 tables of each model moved, against release
1.2's models as committed at ``4e5cce5``. The table gives the largest
changes at the ports at SS, read from both models at zero input and clock
slew and a 5 fF load, for the worst bit of each bus.

.. list-table::
   :header-rows: 1

   * - Arc at SS
     - 1.2
     - 1.3
   * - ``clk`` tree path, min and max (``runs/clock_paths.py``)
     - 178.8, 221.7 ps
     - 197.7, 258.7 ps
   * - ``cln_data`` from ``clk``
     - 420.9 ps
     - 480.7 ps
   * - ``cln_valid`` from ``clk``
     - 417.3 ps
     - 455.8 ps
   * - ``bc_out_data`` from ``clk``
     - 437.7 ps
     - 497.0 ps
   * - ``bc_out_valid`` from ``clk``
     - 385.5 ps
     - 515.4 ps
   * - ``rx_data`` hold to ``clk``
     - 122.6 ps
     - 157.0 ps
   * - ``rx_valid`` hold to ``clk``
     - 102.0 ps
     - 139.6 ps
   * - ``bc_in_data`` hold to ``clk``
     - 132.6 ps
     - 149.9 ps
   * - ``bc_in_valid`` hold to ``clk``
     - 108.5 ps
     - 141.3 ps
   * - ``apb_pslverr`` from ``apb_clk``
     - 207.4 ps
     - 223.7 ps
   * - ``irq`` from ``apb_clk``
     - 277.7 ps
     - 279.8 ps
   * - ``clk`` minimum period
     - 931.8 ps
     - 898.9 ps

Bit by bit the outputs move further, by up to 108 ps on ``cln_data`` and
128 ps on ``bc_out_data``, because the slowest bit is not the same one in
the two layouts. The scan arcs move by up to 80 ps, with the setup of
``scan_en`` lower and its hold to ``apb_clk`` higher. At TT the port arcs
move by about 70% of these figures and at FF by 50 to 60%. The tree paths
grow by 13.6 and 24.4 ps at TT and by 10.1 and 15.7 ps at FF, so the
chip's tree must be balanced again. Every port still meets the
specification's budget in sign-off, and the seam keeps the margins given
above.

Workload power at TT is 52.1 mW, against release 1.2's 53.9 mW (run e04),
so a chip budgeted for 1.2 needs no more for 1.3.

Three-lane derivative
---------------------

``hawkhurst_sce_lanes3`` is a second macro for receive chains that track 24
spurs: ``hawkhurst_sce`` 1.3 with three canceller lanes
(``lanes3/README.rst``). Everything above holds for it unless this section
says otherwise. Its figures are from run s02, which signed the layout of
run s01 with ``SIGNOFF PASS`` and ran the project's checks on it.

Outline and pins
~~~~~~~~~~~~~~~~

* The die is 152.928 x 191.160 um (29,233.7 um2), 19.008 um wider and
  23.760 um taller than ``hawkhurst_sce``'s. The macro, its LEF, its GDS top
  cell and its Liberty cell are all named ``hawkhurst_sce_lanes3``, so one
  library holds both macros.
* It has the same 291 signal pins with the same names, layers and order
  (``hawkhurst_sce_lanes3_pins.cfg``). ``rx_*``, resets, clocks, scan and
  APB are on the south edge on M5, from 6% to 94% of the edge. ``cln_*`` and
  ``irq`` are on the north edge on M5, from 41% to 63%. ``bc_in_*`` are on
  the west and ``bc_out_*`` on the east edge on M4, in the band 32 to 60 um
  above the south edge, at exactly ``hawkhurst_sce``'s offsets.
* The M6 and M8 supply straps run out to both edges, with 70 M6 and 52 M8
  strap ends on each edge. Those up to 167.4 um are at ``hawkhurst_sce``'s
  offsets, measured from the south edge.
* Signals use M1 to M7, and M8 and M9 carry the power mesh. The chip may
  route over the macro only above M9.
* The ID register reads ``0x5CE0_0003``, and ``ACTIVE`` and the slot fields
  cover 24 slots.
* The 16 scan chains hold 12,425 flops (91 to 823 a chain), with chain 15
  on ``apb_clk`` as in ``hawkhurst_sce``.

Mixed rows
~~~~~~~~~~

* A two-lane and a three-lane macro abut in one row in either order, in R0,
  with their south edges aligned and no channel. The broadcast pins meet at
  the seam, and so do all of ``hawkhurst_sce``'s M6 and M8 strap ends.
* The derivative's strap ends above 167.4 um (the two-lane die's height)
  meet nothing at a two-lane neighbour. That needs no action, because each
  macro is fed through its own M9 straps and its grid is whole without its
  neighbour's.
* ``make lanes3-broadcast-pins-release`` checks the pins and the 108 strap
  ends at each edge against ``views/hawkhurst_sce.lef``, and found no
  fault. ``make lanes3-abutted-release-west`` and ``-east`` time the seam
  flat with ``hawkhurst_sce`` 1.3's routed netlist and parasitics on either
  side (``build/lanes3/checks/release_west`` and ``release_east``). Worst
  seam slacks, in ps:

.. list-table::
   :header-rows: 1

   * - Pair, west to east
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - derivative, derivative
     - +441.6
     - +159.3
     - +663.9
     - +80.7
   * - ``hawkhurst_sce``, derivative
     - +407.9
     - +171.9
     - +654.2
     - +86.4
   * - derivative, ``hawkhurst_sce``
     - +437.7
     - +141.8
     - +661.4
     - +70.8

Clocks
~~~~~~

``clk`` enters at the middle of the south edge and ``apb_clk`` at 66% of it,
as in ``hawkhurst_sce``. The table gives, from the ``clock-tree`` check of
each macro, the latest arrival at any register, SRAM or clock-gate pin
(insertion) and the spread over registers and SRAM pins (skew), with the 5%
derate on the late side and the port's ``BUFx4`` driver, and, from the
sign-off ``clocks`` check, the mean arrival at the registers that the port
budgets count from.

.. list-table::
   :header-rows: 1

   * - ``clk``
     - SS
     - TT
     - FF
   * - Insertion, derivative
     - 281.2 ps
     - 206.4 ps
     - 164.2 ps
   * - Insertion, ``hawkhurst_sce``
     - 296.5 ps
     - 215.3 ps
     - 169.6 ps
   * - Difference
     - -15.3 ps
     - -8.9 ps
     - -5.4 ps
   * - Skew, derivative (limit 80 ps)
     - 59.9 ps
     - 45.0 ps
     - 37.1 ps
   * - Mean arrival at the registers, derivative
     - 223.0 ps
     - 163.9 ps
     - 130.4 ps
   * - Mean arrival at the registers, ``hawkhurst_sce``
     - 237.8 ps
     - 174.4 ps
     - 138.4 ps
   * - Difference
     - -14.8 ps
     - -10.5 ps
     - -8.0 ps

The derivative's latest sink is the clock pin of FFT bank 2, and its
registers lie at 221.4 to 254.2 ps at SS. Its tree is the earlier of the
two, although the die is larger.

The timing models carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``, without the derate. At the smallest
input slew, rising (``python3 runs/clock_paths.py views/hawkhurst_sce
views/lanes3/hawkhurst_sce_lanes3``):

.. list-table::
   :header-rows: 1

   * - ``clk`` tree path in the models
     - SS
     - TT
     - FF
   * - Derivative, min and max
     - 179.4, 244.2 ps
     - 133.3, 182.8 ps
     - 106.9, 148.0 ps
   * - ``hawkhurst_sce``, min and max
     - 197.7, 258.7 ps
     - 147.4, 190.8 ps
     - 118.0, 152.3 ps
   * - Difference, min and max
     - -18.2, -14.5 ps
     - -14.1, -8.1 ps
     - -11.1, -4.3 ps

When both macros hang on one chip tree, the chip clocks the derivative's
``clk`` pin later by the difference of the corner it balances at, about 15
to 18 ps at SS, or takes the difference into its skew budget. The mixed
rows above are timed with both macros' ``clk`` pins on one ideal net. A
derivative clocked later by the models' largest difference at FF (11.1 ps)
would, by subtraction from the table, keep about +75 ps of hold at FF with
the derivative east, and lose as much setup with it west, where the margin
is over 400 ps. No flat run with such an offset was made. ``apb_clk``
differs by 2.1 ps (insertion 63.7 ps at SS, against 65.8 ps).

The registers that launch the outputs, from the ``clock-tree`` check:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - TT
     - FF
   * - ``cln_*`` (33 registers)
     - 237.3 to 239.0 ps
     - 175.2 to 176.7 ps
     - 139.8 to 141.2 ps
   * - ``bc_out_*`` (49 registers)
     - 234.3 to 240.7 ps
     - 171.7 to 176.4 ps
     - 135.4 to 140.2 ps

The port budgets are ``hawkhurst_sce``'s and are met at every corner in
both modes (sign-off ``sdc`` and ``slack``). The ``irq-order`` check finds
the interrupt level ahead of the acknowledge by 803.2 ps at SS, 816.1 ps at
TT and 822.5 ps at FF beyond the 100 ps aperture.

Power
~~~~~

* ``VDD`` and ``VSS`` are the M9 straps, 1.6 um wide on a 7.2 um pitch,
  20 of ``VDD`` and 21 of ``VSS``. The chip should feed every one.
* Static drop with every M9 strap held at its ideal supply is 1.04% on
  ``VDD`` and 0.95% on ``VSS``, both worst at lane 0's state SRAM. The
  block keeps within the 1.5% half of the specification's 3% that
  ``hawkhurst_sce`` takes, and leaves 1.5% to the chip's delivery.
* Workload power at TT is 71.9 mW, an estimate. The nine SRAMs take
  27.1 mW of it, 18.3 mW from their Liberty and 8.8 mW of the
  specification's assumed macro power (1.5 mW for each ``fakeram_256x64``,
  1.0 mW for each ``fakeram7_256x32`` and 0.6 mW for each
  ``fakeregfile_64x64``). The clock tree takes 5.4 mW. The figure comes
  from the bench's sustained workload at one sample every 8 cycles, with
  24 spurs tracked and the search running, without glitch power.
  Budget 71.9 mW for each derivative and 52.1 mW for each ``hawkhurst_sce``.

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
to the built ones. The models agree with the macro's own timing within
4.0 ps at SS, 3.3 ps at TT and 3.0 ps at FF (``liberty-agreement``, limit
10 ps). The views' SDC, netlist and SPEF give setup and hold of both modes
at every corner within 0.15 ps of sign-off's (``views-check``, limit
1 ps).

The models leave out what ``hawkhurst_sce``'s leave out (above). The SRAMs
have typical views only, so every path that touches one of the nine is an
estimate. The resets are asynchronous and carry no functional arc, the
scan ports are free, the bounds between the clocks stay inside, and the
clock uncertainty is the chip's. The nine SRAM cells are empty in the GDS.

What the chip must still time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Hold at FF with the SRAMs' own views, as for ``hawkhurst_sce``. The
  derivative's thinnest hold is +5.1 ps at FF, on ``apb_pwdata[3]`` into an
  APB register (sign-off ``slack``).
* Both macros' clock arrivals on the chip's tree, with the differences
  above.
* The broadcast seam of each mixed pair in the chip's own placement, if it
  is not the abutted R0 row that the checks time.

Speed grade
-----------

``hawkhurst_sce_fast`` is ``hawkhurst_sce`` 1.3 at 813.8 ps (1,228.8 MHz)
and takes ``hawkhurst_sce``'s place, in the same outline, pins and strap
ends, so the chip's floorplan, power grid and routing to the four copies
stay as they are (``fast/README.rst``). It is in no release yet. Its
hand-off views are built in ``build/fast/views`` and are not committed.

Outline and pins
~~~~~~~~~~~~~~~~

The grade's LEF equals ``views/hawkhurst_sce.lef`` line for line but for
the macro's name (``abstract-match``: 2,639 lines, 293 pins), and its
broadcast pins and 108 strap ends at each edge match that abstract
(``broadcast-pins``). Two copies of the grade abutted meet the seam at
813.8 ps with the slacks below (``abutted-timing``). A row that mixes the
grade with a 1.06 GHz macro was not timed, since both would run on the one
``clk``, and the 1.06 GHz macros are not closed at 813.8 ps.

.. list-table::
   :header-rows: 1

   * - Seam, two copies of the grade
     - SS
     - FF
   * - Setup
     - +315.5 ps
     - +535.8 ps
   * - Hold
     - +171.0 ps
     - +85.3 ps

Clocks and ports
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``clk``
     - SS
     - TT
     - FF
   * - Mean arrival at the registers (sign-off ``clocks``)
     - 223.7 ps
     - 164.4 ps
     - 130.5 ps
   * - Insertion, latest sink (``clock-tree``)
     - 276.2 ps
     - 203.6 ps
     - 162.1 ps
   * - Skew over registers and SRAM pins (``clock-tree``)
     - 42.5 ps
     - 33.4 ps
     - 29.1 ps
   * - Tree path in the models, min and max
     - 184.2, 238.0 ps
     - 138.2, 179.0 ps
     - 111.6, 145.2 ps
   * - Tree path, less ``hawkhurst_sce`` 1.3's, min and max
     - -13.5, -20.8 ps
     - -9.2, -11.8 ps
     - -6.4, -7.2 ps

The grade's latest sink is the clock pin of FFT bank 0, behind its gate,
20.3 ps earlier at SS than ``hawkhurst_sce`` 1.3's. Its registers lie at
233.7 to 254.6 ps at SS. The chip balances the grade's own arrival from its
timing models (``python3 runs/clock_paths.py views/hawkhurst_sce
build/fast/views/hawkhurst_sce_fast``), not that of 1.3. ``apb_clk``
differs from 1.3's by less than 0.5 ps.

The port budgets count from the mean arrival: 367 ps outside ``rx_*``,
406 ps outside ``cln_*`` and 285 ps outside the broadcast pins. The
``cln_*`` registers launch at 236.4 to 240.9 ps and the ``bc_out_*``
registers at 235.9 to 239.4 ps at SS. Every register that meets a port lies
within 6.9 ps of the mean at SS, against sign-off's bound of 5% of the
period (40.7 ps).

The interrupt level's bound is half the grade's period (406.9 ps), against
87.7 ps in the layout at SS. The ``irq-order`` check finds the level ahead
of the acknowledge by 688.2 ps at SS, 696.4 ps at TT and 699.8 ps at FF
beyond the 100 ps aperture.

Power, test and identity
~~~~~~~~~~~~~~~~~~~~~~~~

* Workload power at TT is 60.0 mW, with the SRAMs' power assumed as for
  ``hawkhurst_sce`` (an estimate). The static drop is 1.13% on ``VDD`` and
  1.16% on ``VSS``, both worst at lane 1's state SRAM.
* The 16 scan chains hold 9,539 flops (91 to 630 a chain) in 1.3's order of
  chains and ports, but the netlist is the grade's own, so test patterns
  must be generated from it.
* ``ID`` reads ``0x5CE1_0002``. Software that identifies the block compares
  bits 31 to 20 (``0x5CE``), and bits 19 to 16 give the grade.
* SLVT is 22.9% of the cells against 16.8% in ``hawkhurst_sce`` 1.3, so
  leakage is higher (1.25 mW at TT on the workload, against 1.20 mW, in
  sign-off's ``power``).
* The models agree with the grade's own timing within 4.0 ps at SS, 3.2 ps
  at TT and 2.9 ps at FF (``liberty-agreement``), and the views' SDC,
  netlist and SPEF give setup and hold within 0.12 ps of sign-off's
  (``views-check``). Its thinnest hold is +5.0 ps at FF, on
  ``apb_pwdata[0]``.
