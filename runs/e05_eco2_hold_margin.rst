ECO 2 sign-off with the hold stage's margin
===========================================

Working build at ``b0f72af``, by ``env THREADS=8 SIGNOFF_FLAGS=--record
make eco2-signoff``, on the build of run e04: the stages from ``eco2-hold``
on ran again with the hold stage's new rule (``e660e7e``), then ECO 2's
views, ``signoff run signoff/hawkhurst_sce_eco2.toml --record`` and the
project's own checks. Runs r06 and r07 shared the machine.

* ``hawkhurst_sce-eco2``: SIGNOFF PASS, 31 checks passed; ``antenna`` and
  ``levels`` not applicable, ``record`` not compared (the run wrote its 15
  figures to ``runs/signoff.csv``). ``lock`` passed.
* Every own check passed on the layout: clock tree (insertion 257.4 ps,
  skew 35.1 ps at SS), SLVT share 19.2%, broadcast pins, the abutted seam
  (hold +92.1 ps at FF), Liberty agreement (0.6 ps), views' SDC at every
  mode and corner (0.19 ps), scan shift, reset in four states and from 10
  random starts, the floorplan, the abstract and the tracking cases.

What changed from e04
---------------------

Run e04 left the lane 1 scan hop ``stage5_rotation_sum[9]`` to ``[3]`` at
+4.85 ps of hold at FF, under the flow's 5 ps target. Its capture register
is clocked from a leaf of ``clknet_5_16__f_clk``, whose load the two gates
of lane 1's state memory raised. The hold stage's rule reached only scan
hops under the target and registers on nets that the edit built, read with
the layout's own extraction, which put this hop at 6.0 ps. The stage now
also buffers every path under the target and 1 ps whose launch or capture
register is clocked through a net that the edit built or changed. It
buffered 12 ends (e04: 1), all scan hops; no cell of the start moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - e04
     - e05
   * - Workload power at TT
     - 53.913 mW
     - 53.913 mW
   * - Setup at SS, func / shift
     - +14.6 / +85.7 ps
     - +14.6 / +85.7 ps
   * - Hold at FF / TT / SS
     - +4.7 / +10.4 / +16.6 ps
     - +4.7 / +10.4 / +16.6 ps
   * - Lane 1 ``stage5_rotation_sum[9]`` to ``[3]``, hold at FF
     - +4.85 ps
     - +15.1 ps
   * - Worst hold at FF on a path that starts or ends at a changed cell or
       at a register clocked through a net that the edit built or changed
     - +4.85 ps
     - +5.3 ps, of 4,129 endpoints
   * - Cells added, removed, resized, moved
     - 204, 24, 2, 2
     - 215, 24, 2, 2
   * - Nets rerouted
     - 507
     - 529
   * - Cell area
     - 9,956 um2
     - 9,957 um2

The worst hold at FF, +4.7 ps, is still the lane 0 hop
``stage4_integrator[4]`` to ``stage5_integrator[1]``, which no changed
clock reaches (+4.7 ps in ECO 1 as well).

Worst paths through the changed cells
-------------------------------------

Printed by ``python3 runs/eco_paths.py build/signoff/eco2/full
build/eco2/final/changes.txt 'u_acquire\.(integrator_q|previous_q|comb_q)\[.*'
'.*u_ram' --clocks build/eco2/final/hawkhurst_sce.v
build/eco2/db/1_edit.nets``, which counts the 1,575 registers and cells
clocked through a net that the edit built or changed as changed too. The
func rows of SS setup and FF hold:

.. code-block:: text

   1575 cells are clocked through a net that the edit built or changed
   func SS setup endpoints: +15.2 ps worst of 5199 that start or end at a changed cell, g_lane[1].u_lane.stage5_rotation_sum[5]$_DFF_P_ -> g_lane[1].u_lane.stage6_normalized[21]$_DFF_P_
   func SS hold endpoints: +18.4 ps worst of 4140 that start or end at a changed cell, u_acquire.mixed_q_q[7]$_DFFE_PP_ -> u_acquire.previous_q[1][1][7]$_DFFE_PP_
   func FF hold: +5.3 ps, u_acquire.integrator_q[0][2][22]$_DFFE_PP_ -> u_acquire.previous_q[0][0][22]$_DFFE_PP_, through 6 changed cells (clkbuf_gate_23, clkbuf_gate_5, u_acquire.integrator_q[0][2][22]$_DFFE_PP_)
   func FF hold endpoints: +5.3 ps worst of 4129 that start or end at a changed cell, u_acquire.integrator_q[0][2][22]$_DFFE_PP_ -> u_acquire.previous_q[0][0][22]$_DFFE_PP_

The shift rows give the same hold figures. Without ``--clocks`` the script
finds the same +5.3 ps at FF over 1,729 endpoints. The clock walk counts
the lane 1 hop's capture register (``stage5_rotation_sum[3]``) as changed,
which the first form of the script, reading the changed cells alone, had
missed in e04.

Power split and models
----------------------

``power_split_eco2.rst`` is generated from this run; it differs from e04's
by under 0.01 mW in any row. The timing models in ``views/eco2/`` are this
layout's (``b0f72af``); against ECO 1's, 1,212 (SS), 1,164 (TT) and 1,150
(FF) of their 1,814 tables move.
