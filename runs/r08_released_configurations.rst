Released configurations after the derivative's shared changes
=============================================================

The derivative shares the release's Makefile, flow hooks and checks, which
were parameterized for it: the design's settings file (``FLOW_CONFIG``), the
outline script, the SRAM margin and clock-tree hooks, the lane regions
(derivative only), and the abutted pair, broadcast pin, clock tree and
chain checks. Release 1.0, ECO 1 and ECO 2 must still build exactly as
released. Two builds show it.

Final DEFs
----------

A clone of ``0857c58`` (release 1.2) and this project were each built to
ECO 2's final database with ``make eco2-final`` on 8 threads. The three
final DEFs are byte-identical:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 of the final DEF, ``0857c58`` and this project
   * - ``hawkhurst_sce`` (1.0)
     - ``ccf61260c204d6b0...``
   * - ``hawkhurst_sce-eco1``
     - ``970d5d59638b4f86...``
   * - ``hawkhurst_sce-eco2``
     - ``63804f3e157c059d...``

The builds of this project were run r08 below (a fresh clone of
``74d3893``) and the main build at ``d5c8478``, the commit of the
derivative's frozen RTL, where the floorplan, placement and clock-tree
stages ran again on the changed hooks and gave the same databases, so the
later stages were not run again. The commits after ``d5c8478`` change no
file that the release's stages read.

Run r08
-------

A fresh clone of ``74d3893`` ran ``env THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--release make signoff``, with the sign-off command's release
bars:

.. code-block:: text

   SIGNOFF PASS hawkhurst_sce: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS hawkhurst_sce-eco1: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS hawkhurst_sce-eco2: 31 passed; not applicable: lock, antenna, levels

Every own check passed on all three layouts, with the figures of release
1.2 (clock insertion 253.5, 254.0 and 257.4 ps; seam hold at FF +91.4,
+93.4 and +92.1 ps; Liberty within 0.6 ps; views within 0.17, 0.19 and
0.19 ps), and both
ECOs' netlists and ECO 2's RTL were proved equivalent. The sign-off command
took 3,181 s (1.0), 3,354 s (ECO 1) and 3,085 s (ECO 2), with the
derivative's sign-off sharing the machine.

The run was then stopped in the derivative's layout, whose sources in that
clone predate its patch 11. The derivative's sign-off is run l03, at
``d5c8478``.
