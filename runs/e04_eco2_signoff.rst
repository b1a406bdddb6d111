ECO 2 sign-off
==============

Working build at ``95e798b``, with an empty ``build/``, by
``env THREADS=8 SIGNOFF_FLAGS=--record make eco2-signoff``: release 1.0's
layout, ECO 1's layout on it and ECO 2's on ECO 1's, ECO 2's views,
``signoff run signoff/hawkhurst_sce_eco2.toml --record`` and the project's
own checks on ECO 2's layout. The machine ran CI (``.ci/run`` in a fresh
clone) beside it for the first 13 minutes of the sign-off command.

* ``hawkhurst_sce-eco2``: SIGNOFF PASS, 31 checks passed; ``antenna`` and
  ``levels`` not applicable, and ``record`` not compared, since the run
  wrote the 15 figures to ``runs/signoff.csv``. The locked limits were
  compared (``lock`` passed).
* Every own check passed on ECO 2's layout: clock tree, SLVT share,
  broadcast pins, the abutted seam, Liberty agreement, views' SDC at every
  corner, scan shift, reset in four states and from 10 random starts, the
  floorplan, the abstract (equal to release 1.0's) and the tracking cases.
* The layout is that of run e03 with one gate for the three CIC
  integrator stages (``72d45c2``); e03's three failures are gone: ``rtl``
  maps every register, the held-open capture gate fault is caught by the
  workload run that it names, and ``scan-shift`` builds the netlist with the
  ``ICGx8DC`` model.

Run time: the layout stages of 1.0, ECO 1 and ECO 2 took 7 minutes in all,
ECO 2's views 241 s, the sign-off command 2,124 s and the own checks 68 s.

Figures against release 1.1
---------------------------

Release 1.1's figures are those of run r05 (``r05_release_1_1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r05)
     - ECO 2 (e04)
   * - Workload power at TT
     - 60.49 mW
     - 53.91 mW (goal 54.4)
   * - Setup slack at SS, func / shift
     - +13.1 / +85.7 ps
     - +14.6 / +85.7 ps
   * - Setup slack at FF, func
     - +313.2 ps
     - +312.2 ps
   * - Hold slack at FF / TT / SS
     - +1.3 / not recorded / +16.6 ps
     - +4.7 / +10.4 / +16.6 ps
   * - ``clk`` insertion and skew at SS (own check)
     - 254.0, 31.8 ps
     - 257.4, 35.1 ps (TT 190.4, 28.1; FF 153.9, 26.2)
   * - Clock-pin slew at TT
     - 42.0 ps
     - 42.0 ps
   * - SLVT share
     - 19.2%
     - 19.2%
   * - Static IR drop, VDD / VSS
     - 1.01% / 1.04%
     - 1.00% / 1.03%
   * - Liberty against the block's own timing, worst
     - 0.6 ps
     - 0.6 ps SS, 0.6 ps TT, 0.5 ps FF
   * - Views' SDC against sign-off, worst
     - 0.19 ps
     - 0.19 ps
   * - Seam hold at FF (abutted timing)
     - +93.4 ps
     - +92.1 ps
   * - Scan chains
     - 91 to 629 flops
     - 91 to 629 flops
   * - Tracking cases (a), (b), (c)
     - 0.019, 0.101, 0.111 bin
     - 0.019, 0.101, 0.111 bin
   * - Cell area
     - 9,935 um2
     - 9,956 um2

The worst hold path at FF, +4.7 ps, is the scan hop
``g_lane[0].u_lane.stage4_integrator[4]`` to ``stage5_integrator[1]``,
on two leaves of one branch of the tree. No cell on it and neither of its
registers is one that ECO 2 changed, and its slack was the same in 1.1.

Hold at FF against ECO 1, endpoint by endpoint, from sign-off's
``sta.tsv`` of this run and of a ``--only slack`` run of the sign-off on
ECO 1's layout of the same build (``build/so/eco1_slack``):

.. list-table::
   :header-rows: 1

   * - Scan hop at FF
     - ECO 1
     - ECO 2
   * - lane 1 ``stage5_rotation_sum[8]`` to ``[0]``
     - +1.3 ps
     - +14.2 ps (hold buffer of the ``eco2-hold`` stage)
   * - lane 0 ``stage5_rotation_sum[3]`` to ``[4]``
     - +3.6 ps
     - +16.6 ps
   * - lane 0 ``stage4_integrator[4]`` to ``stage5_integrator[1]``
     - +4.7 ps
     - +4.7 ps
   * - lane 1 ``stage5_rotation_sum[9]`` to ``[3]``
     - +12.2 ps
     - +4.85 ps

The last hop got worse through the clock tree. Its capture register hangs
on a leaf of ``clknet_5_16__f_clk``, where lane 1's two state memory gates
took the place of the BUFx12 ``sram_clock_buffer_1``: two ``ICGx8DC``
clock pins of 6.8 fF each where the buffer's input had 1.4 fF. The net's
load at FF went from 19.6 to 31.4 fF and its slew from 17.2 to 23.9 ps
(the sign-off's path reports), so its twelve leaves, which also clock the
broadcast input registers, fire later. The layout stages' own timer read
every hold path at 5.3 ps or more after the hold stage, so they left it.
The edit does not balance a new gate's input load against the buffer that
it replaces, and this hop is left under the flow's 5 ps target.

``[frozen]``
------------

Every item of the ``frozen`` check passed with 0 changes outside
``except``: ports, pins, pin order, outline, placement, clock tree and
logic. The ECO's own figures, against the goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - e04
     - Goal
   * - Cells added
     - 204
     - at most 225
   * - Cells removed
     - 24
     - at most 27
   * - Cells resized
     - 2
     - at most 3
   * - Cells moved
     - 2
     - at most 3
   * - Nets rerouted
     - 507
     - at most 670 in e04, 560 since ``d36bb51``

The layout stage's own count of nets rerouted is 279
(``build/eco2/final/changes.txt``); sign-off counts 507, since it also
counts nets whose wires the router moved beside the changed ones.

What each change saved
----------------------

From the power splits of release 1.1 (``power_split_1_1.rst``) and of this
run, both generated by ``runs/power_split.py`` from the sign-off outputs.
``power_split_eco2.rst`` now holds the split of run e05, whose rows differ
from this run's by under 0.01 mW. The two changes are in one layout, so their
shares are read from the groups and units that each one changes.

.. list-table::
   :header-rows: 1

   * - Part
     - 1.1 (mW)
     - ECO 2 (mW)
     - Change (mW)
   * - SRAM Liberty power, capture memories (SRAM gates)
     - 5.906
     - 0.269
     - -5.637
   * - SRAM Liberty power, FFT banks (SRAM gates)
     - 0.964
     - 0.735
     - -0.229
   * - SRAM Liberty power, lane state memories (SRAM gates)
     - 11.708
     - 11.585
     - -0.123
   * - Acquisition registers (CIC gates)
     - 1.225
     - 0.779
     - -0.446
   * - Clock tree buffers
     - 4.615
     - 4.366
     - -0.249
   * - Clock gates
     - 0.019
     - 0.103
     - +0.084
   * - Repair and hold buffers
     - 3.585
     - 3.614
     - +0.029
   * - Logic and other registers
     - 24.265
     - 24.262
     - -0.003
   * - Assumed macro power (limits)
     - 8.200
     - 8.200
     - 0
   * - Total
     - 60.486
     - 53.913
     - -6.573

The rows are rounded from the generated files, so they add up to within
0.002 mW.

The SRAM gates save 5.99 mW, 91% of the saving, and that part rests wholly
on the SRAMs' Liberty, which charges each macro's clock pin on every edge:
the capture memories are now clocked on 0.19% of workload cycles (1.1: 99%)
and the FFT banks on 1.9%, the cycles in which they are enabled (1.1:
3.9%, whenever the FFT's own gate passed). The state memories are read and written in 98.9% of cycles, so
their gates save little. The CIC gates save 0.45 mW of register clock power,
the tree buffers under gated branches 0.25 mW, and the new gates draw
0.08 mW. These parts rest on the standard cells' Liberty. All figures are
estimates of the sign-off's power analysis, from a zero-delay activity run.

Three changes were tried: the SRAM gates (54.5 mW from sign-off's
``power`` check alone on a working layout with patches 01 to 03, a run
that was not kept), the CIC gates, and
``repair_timing -recover_power`` on the routed database, which changed no
cell and was dropped.

Worst paths through the cells that ECO 2 changed
------------------------------------------------

Printed by ``python3 runs/eco_paths.py build/signoff/eco2/full
build/eco2/final/changes.txt 'u_acquire\.(integrator_q|previous_q|comb_q)\[.*'
'.*u_ram'``: the cells that the ECO added, resized or moved, the CIC
registers that moved under the new gates, and the SRAMs. The first line of
each pair reads the reported paths (five a path group), the second every
endpoint in ``sta.tsv``. The func rows:

.. code-block:: text

   func SS setup: none of the 15 reported paths meets a changed cell
   func SS setup endpoints: +116.2 ps worst of 1735 that start or end at a changed cell, u_acquire.step_q[6]$_SDFF_PP0_ -> u_acquire.integrator_q[1][1][30]$_DFFE_PP_
   func SS hold: +18.4 ps, u_acquire.mixed_q_q[7]$_DFFE_PP_ -> u_acquire.previous_q[1][1][7]$_DFFE_PP_, through 3 changed cells (clkbuf_gate_12, u_acquire.previous_q[1][1][7]$_DFFE_PP_, u_acquire.u_comb_gate.u_icg)
   func TT hold: +10.4 ps, u_acquire.mixed_q_q[7]$_DFFE_PP_ -> u_acquire.previous_q[1][1][7]$_DFFE_PP_, through 3 changed cells (clkbuf_gate_12, u_acquire.previous_q[1][1][7]$_DFFE_PP_, u_acquire.u_comb_gate.u_icg)
   func FF setup endpoints: +457.6 ps worst of 1771 that start or end at a changed cell, u_acquire.step_q[6]$_SDFF_PP0_ -> u_acquire.integrator_q[1][0][30]$_DFFE_PP_
   func FF hold: +5.1 ps, u_acquire.previous_q[0][2][0]$_DFFE_PP_ -> u_acquire.integrator_q[1][1][3]$_DFFE_PP_, through 6 changed cells (clkbuf_gate_26, clkbuf_gate_9, u_acquire.integrator_q[1][1][3]$_DFFE_PP_)
   func FF hold endpoints: +5.1 ps worst of 1729 that start or end at a changed cell, u_acquire.previous_q[0][2][0]$_DFFE_PP_ -> u_acquire.integrator_q[1][1][3]$_DFFE_PP_

The shift rows give the same hold paths. So every path that starts or ends
at a changed cell holds the flow's 5 ps hold target at FF (+5.1 ps), and
the new gates' enables and the SRAM pins keep at least 116 ps of setup at
SS. In e03 the worst of them was +4.4 ps at FF. The script does not follow
clock paths, so it does not see the hop above whose capture clock the new
gates delayed (+4.85 ps).

Bench, coverage and mutants
---------------------------

``bench`` 16 of 16 items, all 12 runs passing; ``gatesim`` 24 of 24 (the
12 runs on the synthesized and the final netlist, four starts each);
coverage 100% of lines (1,158) and 99.5% of branches (550 of 553: the
``else`` of the two CIC assertions' guards, which the gated clocks never
reach in reset or scan in a bench run, and ``sce_control.sv`` line 465 as
before); mutants 29 of 30 caught with one proved equivalent (8), and 15 of
20 in the control draw. The survivors are 1, 101, 103, 104, 105 and 108;
the bench notes in ``eco2/README.rst`` give each one's reason. ``faults``
caught all three of ECO 2's faults.

CI beside it
------------

``.ci/run`` in a fresh clone of ``95e798b`` with an empty ``HOME`` passed
in 754 s while this run's sign-off command shared the machine: the layout
lane's steps took 151, 80, 2, 24, 227 and 3 s, and the three benches 740
(release), 690 (ECO 1) and 750 s (ECO 2) side by side.
