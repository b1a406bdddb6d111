Derivative first synthesis
==========================

The three-lane derivative ``hawkhurst_sce_lanes3`` was synthesized at the
943 ps clock from release 1.2's sources (the frozen RTL with ECO 1's and
ECO 2's patches) and the derivative's patch ``01-macro-name.patch``, with the
release's synthesis script and settings, scan flops and clock gates
included. The copy's own synth stage ran at 8 threads into a build folder of
its own::

    make --no-print-directory -C BUILD/lanes3/src synth BUILD=BUILD/lanes3 THREADS=8

It took 8 s. The same run was made again with ``10-output-carry-save.patch``
on top (``l02_lanes3_floorplan.rst``), which is the netlist that the first
full pass uses.

Results
-------

Cells count every instance, the SRAMs included. Area is the synthesized cell
area before scan swap, buffering and the clock tree. The slack is
synthesis's own estimate, with ideal clocks and fan-out wires, before any
repair. Release 1.2's column is ECO 2's synthesis of the same sources at
two lanes, from a build of ``0857c58``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (2 lanes)
     - Derivative, patch 01
     - Derivative, patches 01 and 10
   * - Cells
     - 60,902
     - 80,432
     - 80,454
   * - SRAMs among them
     - 8
     - 9
     - 9
   * - Cells a lane
     - 18,852
     - 18,779
     - 18,721
   * - Output stage cells
     - 684
     - 747
     - 909
   * - Registers
     - 9,527
     - 12,406
     - 12,406
   * - Area, cells and SRAMs (um2)
     - 11,593.5
     - 14,527.9
     - 14,536.6
   * - SLVT share
     - 11.7%
     - 12.2%
     - 13.0%
   * - Worst slack, synthesis estimate (ps)
     - -344
     - -330
     - -269

Against the plan
----------------

The plan expects about 80,000 cells (61,240 at two lanes with ECO 1, plus a
lane of about 18,000). The first synthesis gave 80,432, 0.5% over. A lane
is 18,779 cells, 4% over the plan's 18,000, and the other units grew by
about 200 cells in all (the control unit's registers for 24 slots and the
output stage's third input). The limits' ``cells = 150000`` lies 87% above
this count, and the size check's 1.5 times that (225,000) 180% above it.
The lane is 73 cells smaller than at two lanes, and the control unit grew
by 866 cells, so the count of one more lane is not exactly additive.

The outline script counted 12,000.8 um2 of cells, every flop at its scan
cell's area, and 3,511.2 um2 of SRAM (2 x 702, 4 x 351, 3 x 234). At 56%
and a height of 1.25 times the width this gives a core of 27,700 um2 and a
die of 152.928 x 191.160 um, within 0.1 um of the plan's 153 x 191 um.

Not run
-------

No layout was made from this netlist alone beyond the placement trial of
``l02_lanes3_floorplan.rst``. The synthesis estimate's worst slack is
before scan swap and repair, and it is not comparable with placed timing.
