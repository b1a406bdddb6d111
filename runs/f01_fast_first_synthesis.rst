Speed grade: first synthesis
============================

The speed grade's first netlists at 813.8 ps, synthesized at 8 threads from
release 1.2's sources with ``fast/patches`` applied (``make fast-synth``).
Netlist A is patches 01 and 02 of commit ``8ff6d8b`` (patch 03 left out),
netlist B is commit ``8ff6d8b`` itself, with synthesis given the
constraints' 5% late derate. B is the grade's netlist from then on.

.. list-table::
   :header-rows: 1

   * - Unit
     - A
     - B
     - release 1.2 at 943 ps
   * - each lane (``g_lane[0]``, ``g_lane[1]``)
     - 19,687
     - 19,770
     -
   * - ``u_acquire``
     - 6,642
     - 6,685
     -
   * - ``u_control``
     - 6,404
     - 6,413
     -
   * - ``u_fft``
     - 5,522
     - 5,549
     -
   * - ``u_peak``
     - 3,587
     - 3,678
     -
   * - ``u_output``
     - 720
     - 719
     -
   * - others (input, bridge, broadcast, resets, top)
     - 741
     - 742
     -
   * - total, eight SRAMs included
     - 62,990
     - 63,326
     - 60,902
   * - SLVT share
     - 18.9%
     - 24.6%
     -

Against the plan's 65,000, netlist B is 1,674 cells (2.6%) under. The
lanes grew by 0.4% with the derate, which went into larger and faster
cells rather than more of them, and synthesis moved 5.7 points of the cells
to SLVT, within the 35% limit. Nothing was added to reach a size and no
function was cut.

Utilization in the outline
--------------------------

The outline is ``hawkhurst_sce``'s, 133.920 x 167.400 um with a core of
129.600 x 163.080 um (21,135 um2). The floorplan check on netlist B's
global placement reads:

.. code-block:: text

   PASS outline: rectangle of height 1.25 x width (133.92 x 167.4 um)
   PASS starting utilization 59.73% (61.26% placed, taps and repairs included), fixed outline
   PASS macro count and orientation
   PASS broadcast pins mirrored on M4 (band 31.98 to 60.01 um)
   PASS 16 scan chains, 15 on clk balanced and 1 on apb_clk (lengths 629 628 629 628 629 629 628 629 628 629 629 628 629 628 629 91)

The flops count at their scan cells' area, as the outline script counts
them. 59.73% is under the plan's 62% estimate, because the estimate took
65,000 cells.

The check's fixed-outline rule was seen to fail once, on the same
placement with a scratch copy of the settings that gave another die and a
placement density of 58%:

.. code-block:: text

   FAIL starting utilization 59.73% (61.26% placed, taps and repairs included), fixed outline
        die is 0 0 133.920 167.400, not the fixed outline 0 0 134.352 167.940
        the netlist's 63326 cells and macros fill 59.73% of the fixed core, not below the placement density of 58%
