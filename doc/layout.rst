Layout as built
===============

These notes show the routed layout of ``hawkhurst_sce`` 1.3, built in run
s01 from the patched sources in ``build/sce`` (final DEF sha256
``85d03356c1ec``) and signed off unchanged in run s02 at commit
``d34adac``.
The pictures are generated, never drawn or edited by hand: ``flow/picture.py``
writes them from the final DEF, and the tables come from the make targets
named in each section. ``make sce-picture`` reads ``build/sce``. The clock
and congestion targets read the build named by ``LAYOUT_BUILD``
(``build/sce`` by default), and every target writes only into
``build/reports/`` and ``doc/``, so another layout can be shown with, for
example, ``make clock-picture congestion LAYOUT_BUILD=/path/to/build``.

Floorplan
---------

.. figure:: layout.png
   :width: 480
   :alt: Floorplan of hawkhurst_sce with the standard cells coloured by unit

   ``hawkhurst_sce`` 1.3, the layout of run s01 (``make sce-picture``).

``make sce-picture`` draws the die and core outlines, each SRAM with its
label and its pin side dark, every standard cell coloured by the unit in its
instance path, the pins on their edges by interface, and the M9 supply
straps faint. Fill, decap, tap and end cells are left out.

The macros stand as the plan places them. What the placer made of the rest
is listed below, with shares of cells counted from the placements in the
final DEF:

* The capture SRAMs face each other across the 15 um channel. The
  acquisition logic sits east of capture 1, between it and the west FFT
  column, with 84% of its cells there and 7% in the channel. Lane 1 holds
  more of the channel than acquisition does. About 5% of the acquisition
  cells lie apart in the south-east, between the peak search and the control
  unit.
* The FFT logic fills the 25 um channel between the bank columns from the
  north edge down to about 108 um, with 96% of its cells inside it. The peak
  search takes the channel below that and reaches south of the banks to
  about 60 um. The control unit holds the south-east corner, and the APB
  bridge lies along the south edge over the ``apb_*`` pins.
* The lanes are stacked rather than side by side. Lane 0 takes the south of
  the die from the west edge to the control unit at about 90 um, with three
  quarters of its cells below the state SRAMs. Lane 1 takes the band above
  it, from about 48 um up to the capture SRAMs and into the capture channel,
  with 32% of its cells west of its column and 28% east of it. The plan's
  lane columns hold only around the state SRAMs, where most of the cells
  beside state 0 are lane 0's and most of those beside state 1 are lane 1's.
* The output stage sits between the two state SRAMs near their north end,
  about 90 um south of the ``cln_*`` pins. The input stage lies just south
  of it, some 60 um north of the ``rx_*`` pins. The broadcast register lies
  in the middle of the die, centred just south of state 1, at the height of
  its pins (32 to 60 um).
* About 8,000 cells belong to no unit: 4,347 hold buffers, 3,319 repair
  buffers (``rebuffer`` and ``remap``), 251 port buffers, and 64 others
  (the scan-out gates and buffers, the SRAM clock buffers, slew buffers and
  the reset synchronizers). They are grey in the picture. The 805 clock tree
  cells are black.

Clock arrivals
--------------

.. figure:: clock_tree.png
   :width: 480
   :alt: Register and SRAM clock pins coloured by clk arrival at SS

   ``clk`` arrivals at SS in the layout of run s01 (``make clock-picture``).

``make clock-picture`` first runs ``checks/clock_sinks.tcl``, which times
``clk`` on the final DEF and SPEF at SS in the functional mode, with the
same sinks and derates as the clock-tree check, and writes every sink with
its late arrival and the place of its pin to ``build/reports/clock_sinks.tsv``.
The picture colours each register and SRAM clock pin by its arrival in nine
equal steps, and marks the clock gates and the ``clk`` pin.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Earliest
     - Latest
   * - 9,450 register pins
     - 246.0 ps, acquisition east of capture 1 (56.4, 138.9 um)
     - 274.2 ps, acquisition in the capture channel (28.2, 160.2 um)
   * - 10 SRAM clock pins
     - 281.8 ps, FFT bank 3
     - 296.5 ps, capture 0
   * - 47 clock gate pins
     - 96.7 ps, acquisition gate
     - 261.4 ps, the gate of capture 0

Insertion is 296.5 ps and skew 50.4 ps, which is what the clock-tree check
of run s01 gives for this layout. The registers of the lanes arrive between
248 and 261 ps. The SRAMs are the last sinks, every one of them after the
latest register, and the two capture SRAMs at 296 ps set the insertion.
The spread among the registers lies within the acquisition unit. Its
earliest registers are east of capture 1, and its latest are the sample
registers in the capture channel, beside the capture SRAMs' clock gates.

Routing congestion
------------------

``make congestion`` runs ``checks/congestion.tcl`` twice. The first session
reads the flow's own global route, saved with ``5_1_grt.odb``. The second
routes the clock-tree database ``4_cts.odb`` again with the flow's layer
settings but no congestion rounds, which shows where demand first exceeds
the tracks. That route is not timing driven. Each session reads the usage
and capacity of every gcell edge from the route's gcell grid, counts the
wire tracks of each edge from the route's own segments, and writes its
tables to ``build/reports/congestion_routed.rpt`` and
``congestion_first.rpt``.

Usage counts the tracks taken by blockages and by the flow's 25% layer
adjustment as well as by wires, so overflow is measured against the adjusted
capacity. A full edge is one that carries a wire and has no track left. The
regions are found from the SRAMs' placement: a 5 um strip beside each pin
edge, reaching one gcell into the SRAM; the gap between the two banks of each
FFT column; the FFT and capture channels; the area over the SRAMs; and one
column per lane, ending at the east side of its state SRAM and reaching up to
the capture SRAMs.

.. list-table::
   :header-rows: 1

   * - Region
     - Full edges per 100, flow's route
     - Full edges per 100, first route
     - Overflow, first route
   * - FFT bank 0 to 3 pin edges
     - 1.34 to 1.48
     - 1.03 to 1.46
     - 0
   * - capture 1 pin edge
     - 1.60
     - 1.48
     - 0
   * - capture 0 pin edge
     - 0.07
     - 0.00
     - 0
   * - state 0, state 1 pin edges
     - 0.71, 0.35
     - 0.71, 0.43
     - 0
   * - lane 0, lane 1
     - 0.26, 0.37
     - 0.21, 0.32
     - 4, 11
   * - FFT channel
     - 0.24
     - 0.24
     - 2
   * - capture channel
     - 0.35
     - 0.25
     - 1
   * - FFT bank gaps
     - 0.00 (89% at worst)
     - 0.00 (93% at worst)
     - 0
   * - over the SRAMs
     - 0.13
     - 0.11
     - 0
   * - elsewhere
     - 0.20
     - 0.22
     - 13

The flow's route ends with no overflow on any layer. Before the congestion
rounds, 31 tracks overflow (M3 9, M4 8, M2 7, M6 7). They are spread over
the die rather than gathered in one place. By the router's markers for that
route (``build/reports/congestion_first.markers.rpt``), 17 lie among the
lanes' nets, 7 among the acquisition logic's west of FFT bank 0, 5 in the
control unit (three of them on its gated clock nets) and 2 in the FFT
logic.

In the flow's route the fullest edges are the pin edges of capture 1 and of
the FFT banks, with 1.34 to 1.60 full edges per 100 against 0.26 and 0.37 in
the lane columns.
The 2.16 um gap between the banks of each column carries little, 89% at
worst, and the FFT channel itself is about as full as the rest of the die.

The lane regions are the plan's columns. The lanes' cells are stacked
instead (see the floorplan above), so these two rows compare the west and
centre of the die, not lane 0 with lane 1.

Note that how many edges at a pin edge are full depends on where the 0.57 um
gcell grid meets the SRAM's outline: capture 1's outline lies 0.25 um into
its boundary gcell, so that gcell is mostly blocked, while capture 0's lies
0.07 um in. The counts compare regions, not single macros.

Run-record excerpts
-------------------

``make excerpts`` prints what a record in ``runs/`` quotes (see
``runs/README.rst``). It was run on the layout above and on its sign-off run
in ``build/sce/signoff/full`` (run s02), and reports that the run signed the
DEF that was read (``layout signed: DEF sha256 85d03356c1ec``). The script
was seen to fail on damaged copies of its inputs when it was checked on
release 1.0's layout: a path stage without its cell, a missing hold report,
a congestion report without its region table, a sink with a word for its
arrival, a report cut before a slack line, and a worst slack that differs
from the run's own figure. It has not changed since, and those cases were
not repeated on this layout.
