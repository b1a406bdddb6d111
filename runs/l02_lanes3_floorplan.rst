Derivative floorplan trials
===========================

Four floorplans of the derivative were taken through global placement and
then to global routing, at 8 threads, each in a build folder of its own.
All four use the release's macro script, which already places one to three
state memories: three lane columns west of the FFT banks, each state memory
at the east side of its column facing west, halfway up below the capture
memories. The outline script gave a die of 152.928 x 191.160 um for both
netlists (``l01_lanes3_first_synthesis.rst``).

Placed timing was read after global placement with the flow's SDC (scan
flops, clock gates, 5% OCV and 28 ps of setup uncertainty in, ideal clocks)
and placement parasitics, before the placement stage's repair. Global-route
figures are the flow's own after its post-tree repair.

Trial A: the release's floorplan scripts as they stand
------------------------------------------------------

Netlist of patch 01 alone, at commit ``2e65b4c``. The placer put lane 0
around the second state memory and lane 1 around the first, and lane 2
north of its memory in the corner of the FFT banks. The output stage sat
west of centre, about 60 um below the ``cln_*`` pins.

.. code-block:: text

   worst slack max -56.26     (scan_out[0], functional budget of a test port)
   tns max -2657.35
   violating endpoints: 169
   u_fft.twiddle_sum_q[31]$_DFF_P_/D                  -52.31
   u_output.difference_q_q[21]$_DFF_P_/D              -48.62
   g_lane[0].u_lane.stage4_rotation_low[18]$_DFF_P_/D -43.83
   g_lane[2].u_lane.stage4_rotation_middle[26]$_DFF_P_/D -38.65

The output stage's path is the cause that three lanes add. From a lane's sum
register it runs through three ripple-carry adders in series (two lane
additions and the subtraction), 20 full adders deep. Release 1.2's placement
held the same endpoint at +7.7 ps. The FFT and lane paths have the same RTL
as at two lanes and are nearly all cell delay (a fan-out of 13 and
7.8 fF at most on the worst).

Fix in the RTL
--------------

``10-output-carry-save.patch`` forms the sample less every lane sum as two
carry-save words, one 3:2 row a lane, and splits the final 24-bit add in
halves, with the upper half formed for either carry. The unit bench
(``tests/unit/output``) passed with it at one, two and three lanes (2,400
rounds, 1,255 saturated), and a script checked the arithmetic on 200,000
random operands against the plain subtraction. The latency and the
delayed-LMS schedule are unchanged.

Trial B: lane columns held, output stage under its pins
-------------------------------------------------------

Netlist of patches 01 and 10, with ``LANE_COLUMNS = 1`` in the derivative's
settings: each lane's cells are held by an inclusive region to its column,
from the core's south edge to the capture memories, and the output stage to
a 20 um band under the ``cln_*`` pins. Other cells may enter both.

.. code-block:: text

   worst slack max -78.54
   tns max -3523.94
   violating endpoints: 182
   g_lane[1].u_lane.stage4_rotation_low[27]$_DFF_P_/D    -78.54
   g_lane[2].u_lane.stage4_rotation_middle[26]$_DFF_P_/D -67.37
   g_lane[0].u_lane.stage4_rotation_low[27]$_DFF_P_/D    -64.85
   scan_out[0] (output)                                 -43.28

The output stage left the list. Each lane now stands beside its own state
memory, but a column is 30.6 um wide and 145 um tall, and the worst lane paths came out 20 to 35 ps worse than in trial A. We
read this as the rotation multiplier spread up and down its column.

Trial C: the regions end with global placement
-----------------------------------------------

Trial B's layout was taken to GDS. Its placement passed the sign-off
command's ``slack`` (42 of 42), ``electrical``, ``lvs`` and ``equiv`` in a
partial run, but the project's clock check failed it: registers from 255.0
to 363.7 ps, skew 108.6 ps against 80 and insertion 363.7 ps against 350.
The tree stage itself reported it:

.. code-block:: text

   [INFO CTS-0901]  Latency 244.0 - 363.1 ps, skew 119.1 ps, largest slew at a register 143.3 ps, wire 36516 um

The late registers lay in lane 0 around its state memory, below leaf
buffers that drove 16 sinks at 85 to 99 ps of slew. The tree's buffers join
no group, so the regions kept them out of the lane columns, and each lane's
leaves were wired in from outside. The regions are now removed right after
global placement (``flow/place_regions.tcl``), before legalization,
repair and the tree. Global placement, and so the lane columns, is
unchanged. The same netlist and placement then gave:

.. code-block:: text

   [INFO CTS-0901]  Latency 237.1 - 251.6 ps, skew 14.5 ps, largest slew at a register 31.4 ps, wire 19679 um
   clock tree: passed, clk insertion 287.7 ps (limit 350), skew 50.9 ps (limit 80) over 57 gate, 12309 register, 12 sram pins

The SRAM pins arrive 20 to 30 ps after the latest register, because each
gated SRAM has its BUFx12 leaf and then its ICGx8DC.

Trial D: the input stage over its pins
--------------------------------------

Trial C's picture showed the input stage east of lane 2, about 60 um from
the ``rx_*`` pins, because the lanes filled their columns down to the south
edge. Trial D holds the input stage to a 10 um band along the south edge
under its pins, and starts the lane columns above that band. The tree and
the routed timing came out slightly better:

.. code-block:: text

   [INFO CTS-0901]  Latency 243.9 - 254.1 ps, skew 10.3 ps, largest slew at a register 32.1 ps, wire 19649 um
   clock tree: passed, clk insertion 292.8 ps (limit 350), skew 47.7 ps (limit 80) over 57 gate, 12309 register, 12 sram pins
   eco: routed, setup 26.1 ps at SS, hold 4.8 ps at FF and 14.4 ps at SS

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial A
     - Trial B
     - Trial C
     - Trial D
   * - Worst placed slack (ps), logic only
     - -52.3
     - -78.5
     - -78.5
     - -48.5 (with patch 11)
   * - Worst slack at global route (ps)
     - +31.0
     - +16.8
     - +24.7
     - +25.8
   * - TNS at global route (ps)
     - 0
     - 0
     - 0
     - 0
   * - Global-route overflow
     - 0
     - 2 (one track each on M2 and M4)
     - 0
     - 0
   * - Tightest area
     - 94% at (49, 67) um
     - 97% at (87, 97) um
     - 99% at (6, 99) um
     - 107% at (81, 91) um, 0.2% of the die over 100%
   * - Routed wire length (um)
     - 625,610
     - 683,205
     - 638,937
     - 635,191
   * - Clock tree at SS, skew and insertion (ps)
     - not read
     - 108.6, 363.7
     - 50.9, 287.7
     - 47.7, 292.8

Decision
--------

We took trial D: trial B's regions with the input stage held over its pins,
ended after global placement. It is the floorplan that the data flow asks for: samples
enter under lanes 0 and 1, each lane works beside its own state memory, and
the three lane sums meet in the output stage under the ``cln_*`` pins, which
keeps the output registers close to their pins (D3-3). Trial A met timing
by more at global route, but its lanes sat around each other's state
memories, so every SRAM read and write of two lanes crossed the other
lane. Trial D costs 2% more wire than trial A. Its placed slack, read on
the build of run l03 with patch 11, is -48.5 ps on logic
(``g_lane[2].u_lane.issue_count_q[2]``, 88 endpoints, TNS -1,371 ps), 1.5 ps
beyond the 5% of the period that we aimed at, where trial B's lies 31 ps
beyond. The flow's repair after
the clock tree took all four to positive slack at global route with no
timing-driven setting changed.

Not run
-------

Trials A to C were not signed off beyond what is
said above. Trial D's layout is the first full pass
(``l03_lanes3_first_full_pass.rst``). A floorplan with shorter,
wider lane regions was not tried, because the lanes need about 13,000 um2 at
the placement density of 0.65, which is what the columns west of the FFT
banks give (13,300 um2).
