ECO 2 trial: SRAM gates below their buffers
===========================================

Working build of ``07fc700`` with one change to ``flow/eco/edit.tcl``, in
a checkout of its own with an empty ``build/``, by ``env THREADS=8 make
eco2-layout`` and ``signoff run signoff/hawkhurst_sce_eco2.toml --only
slack,frozen``. Not adopted; the change is not in the project.

Why
---

In run e04 each SRAM gate takes the place of the BUFx12 that clocked its
pin. The gate's clock pin loads the net above about five times as much as
the buffer's input (``ICGx8DC`` 6.8 fF, BUFx12 1.4 fF at FF). On
``clknet_5_16__f_clk`` lane 1's two state memory gates raised the load from
19.6 to 31.4 fF, its twelve leaves fire later, and the scan hop
``g_lane[1].u_lane.stage5_rotation_sum[9]`` to ``[3]`` fell from +12.2 to
+4.85 ps of hold at FF (``e04_eco2_signoff.rst``).

The change
----------

Where a gate's sinks are an SRAM's clock pins alone, the gate went in below
the old buffer, placed at the buffer's centre for the legalizer, and the
buffer stayed, so that every net above keeps its load:

.. code-block:: text

   -    # SRAM pins: the gate replaces their buffer
   +    # SRAM pins: the gate goes below their buffer
        set buffer [[driver_of $only] getInst]
   -    set tap [buffer_input $only]
   +    set tap $only
        ...
   -    $gate setLocation [[$buffer getBBox] xMin] [[$buffer getBBox] yMin]
   -    $gate setPlacementStatus PLACED
   -    dict set left_nets $only 1
   +    lassign [centre $buffer] buffer_x buffer_y
   +    place_at $gate $buffer_x $buffer_y

What it gave
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - e04
     - b1
   * - Cells added, removed, resized, moved (layout stage's count)
     - 204, 24, 2, 2
     - 405, 16, 0, 27
   * - Hold buffers among the added cells
     - 105
     - 304
   * - Nets rerouted (layout stage's count)
     - 279
     - 567
   * - Setup at SS / hold at FF, worst
     - +14.6 / +4.7 ps
     - +14.5 / +4.7 ps
   * - Lane 1 ``stage5_rotation_sum[9]`` to ``[3]``, hold at FF
     - +4.85 ps
     - +12.26 ps
   * - Worst hold at FF on a path that the ECO touches
     - +4.85 ps (the hop above)
     - +4.85 ps (``u_acquire.previous_q[1][0][10]`` to ``mixed_q_q[10]``, a
       scan hop launched under the comb gate)
   * - Worst hold at an SRAM pin, FF
     - +30.3 ps
     - +23.9 ps
   * - ``frozen``
     - passed
     - failed: 25 placement changes outside ``except`` (two of them clock
       buffers), and ``sram_clock_buffer_*`` matched no change

With the old buffer in front, every SRAM clock comes one buffer later, so
the edit left hold misses of up to 17.1 ps at FF on the SRAM inputs. The
repair added some 200 more hold buffers, and legalizing them moved 25
cells of the start. The lane hop got its ECO 1 slack back, but another
path that the ECO touches fell to +4.85 ps. The layout stages' own timer
reads hold about 0.5 ps above sign-off here, and they stop at the flow's
5 ps target, so paths that end near the target at sign-off move about with
each change. The trial was dropped; e04's layout stands, with the hop
listed as open. A hold margin of its own for the paths that the ECO
touches, in the hold stage, is the next thing to try.
