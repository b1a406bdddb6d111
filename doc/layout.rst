Layout as built
===============

These notes show the routed layout of commit ``6b7f2f2`` (final DEF sha256
``bed462f0a6b8``), the layout that the sign-off run of that commit passed.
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
* About 7,000 cells belong to no unit: 3,905 hold buffers, 2,576 repair
  buffers and the port buffers. They are grey in the picture; the 764 clock
  tree cells are black.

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
     - 216.6 ps, ``u_main_reset`` at the south edge (87.4, 3.6 um)
     - 242.4 ps, ``u_fft`` at the north edge (83.3, 160.8 um)
   * - 10 SRAM clock pins
     - 230.3 ps, capture 1
     - 248.1 ps, FFT bank 0
   * - 35 clock gate pins
     - 61.1 ps, acquisition gate
     - 146.9 ps, a control slot gate

Insertion is 248.1 ps and skew 31.5 ps, which is what the clock-tree check
gives for this layout. The picture shows where the spread comes from: the
lanes, input and output arrive early (mean 222 to 223 ps), the control unit
and acquisition later (231 and 227 ps), and the FFT logic and its banks in
the north-east last (mean 234.5 ps, banks 241 to 248 ps).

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
     - 1.10 to 1.81
     - 1.17 to 1.55
     - 4 tracks (bank 2, M3)
   * - capture 1 pin edge
     - 1.41
     - 1.36
     - 0
   * - capture 0 pin edge
     - 0.00
     - 0.02
     - 0
   * - state 0, state 1 pin edges
     - 1.01, 0.35
     - 0.84, 0.25
     - 2 (state 0, M6)
   * - lane 0, lane 1
     - 0.44, 0.31
     - 0.37, 0.23
     - 14, 9
   * - FFT channel
     - 0.19
     - 0.17
     - 1
   * - FFT bank gaps
     - 0.00 (75% at worst)
     - 0.00
     - 0
   * - elsewhere
     - 0.25
     - 0.26
     - 16

The flow's route ends with no overflow on any layer. Before the congestion
rounds, 47 tracks overflow (M3 27, M4 12, M2 4, M6 3, M5 1), spread over
the lanes and the rest of the die rather than gathered in one place. The
fullest edges are the pin edges of the FFT banks and of capture 1, four to
five times as dense as the lane columns. The 2.16 um gap between
the banks of each column carries little, 75% at worst, and the FFT channel
itself is no fuller than the die as a whole.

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
