Layout as built
===============

These notes show the routed layout of run r03 at commit ``f48e0ff`` (final
DEF sha256 ``ccf61260c204``), the layout that the sign-off run of that
commit passed.
The pictures are generated, never drawn or edited by hand: ``flow/picture.py``
writes them from the final DEF, and the tables come from the make targets
named in each section. Every target reads the build named by
``LAYOUT_BUILD`` (``build/`` by default) and writes only into
``build/reports/`` and ``doc/``, so a later layout is shown again with, for
example, ``make picture clock-picture LAYOUT_BUILD=/path/to/build``.

Floorplan
---------

.. image:: layout.png
   :width: 480
   :alt: Floorplan of hawkhurst_sce with the standard cells coloured by unit

``make picture`` draws the die and core outlines, each SRAM with its label
and its pin side dark, every standard cell coloured by the unit in its
instance path, the pins on their edges by interface, and the M9 supply
straps faint. Fill, decap, tap and end cells are left out.

The macros stand as the plan places them. What the placer made of the rest:

* The capture SRAMs face each other across the 15 um channel. The
  acquisition logic sits east of capture 1, between it and the west FFT
  column, with 8% of its cells in the channel.
* The FFT logic fills the 25 um channel between the bank columns. The peak
  search sits south of the banks, and the control unit and APB bridge hold the
  south-east corner over the ``apb_*`` pins.
* The lanes are stacked rather than side by side. Lane 0 takes the
  south-west and south up to about 90 um, and lane 1 the band above it, from
  about 40 um up to the capture SRAMs, with a quarter of its cells west of
  its column. The plan's lane columns hold only around the state SRAMs.
* The output stage sits between the two state SRAMs, and the input stage
  just south of it, some 50 um north of the ``rx_*`` pins. The broadcast
  register lies in the middle of the die at the height of its pins.
* About 7,300 cells belong to no unit: 3,978 hold buffers, 2,925 repair
  buffers (``rebuffer`` and ``remap``) and 251 port buffers. They are grey in
  the picture; the 880 clock tree cells are black.

Clock arrivals
--------------

.. image:: clock_tree.png
   :width: 480
   :alt: Register and SRAM clock pins coloured by clk arrival at SS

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
   * - 9,142 register pins
     - 221.9 ps, lane 1 (50.7, 96.5 um)
     - 245.6 ps, ``u_fft`` at the north edge (101.0, 164.3 um)
   * - 10 SRAM clock pins
     - 245.0 ps, capture 1
     - 253.5 ps, FFT bank 2
   * - 35 clock gate pins
     - 64.9 ps, acquisition gate
     - 150.9 ps, a harmonic-list gate of the control unit

Insertion is 253.5 ps and skew 31.6 ps, which is what the clock-tree check
gives for this layout. The lanes arrive earliest, and the FFT logic and its
banks in the north-east last.

Routing congestion
------------------

``make congestion`` runs ``checks/congestion.tcl`` twice. The first session
reads the flow's own global route, saved with ``5_1_grt.odb``. The second
routes the clock-tree database ``4_cts.odb`` again with the flow's layer
settings but no congestion rounds, which shows where demand first exceeds
the tracks; that route is not timing driven. Each session reads the usage
and capacity of every gcell edge from the route's gcell grid, counts the wire
tracks of each edge from the route's own segments, and writes its tables to
``build/reports/congestion_routed.rpt`` and ``congestion_first.rpt``.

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
     - 1.15 to 1.57
     - 0.93 to 1.55
     - 0
   * - capture 1 pin edge
     - 1.57
     - 1.55
     - 1
   * - capture 0 pin edge
     - 0.07
     - 0.10
     - 1
   * - state 0, state 1 pin edges
     - 0.77, 0.32
     - 0.77, 0.07
     - 0
   * - lane 0, lane 1
     - 0.36, 0.29
     - 0.24, 0.18
     - 9, 7
   * - FFT channel
     - 0.29
     - 0.25
     - 5
   * - FFT bank gaps
     - 0.00 (83% at worst)
     - 0.00
     - 0
   * - elsewhere
     - 0.28
     - 0.22
     - 16

The flow's route ends with no overflow on any layer. Before the congestion
rounds, 39 tracks overflow (M4 20, M3 16, M2 3), spread over the die, the
lane columns and the FFT channel rather than gathered in one place. The
fullest edges are the pin edges of the FFT banks and of capture 1, four to
five times as dense as the lane columns. The 2.16 um gap between the banks
of each column carries little, 83% at worst, and the FFT channel itself is
about as full as the die as a whole.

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
``runs/README.rst``). It was run on the layout above and its sign-off run,
and was seen to fail on damaged copies of its inputs: a path stage without
its cell, a missing hold report, a congestion report without its region
table, a sink with a word for its arrival, a report cut before a slack line,
and a worst slack that differs from the run's own figure.
