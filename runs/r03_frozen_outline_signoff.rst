Sign-off at the frozen outline
==============================

Commit ``f48e0ff``, from a fresh clone with an empty ``build/``, by
``SIGNOFF_FLAGS=--record make signoff`` at 8 threads. The sign-off command
gave SIGNOFF PASS (30 checks passed, ``frozen``, ``antenna``, ``levels`` and
``record`` not applicable) and renewed ``runs/signoff.csv``. Of the
project's own checks, ``views-check`` failed and all others passed. The
failure was fixed in ``3dc37e0`` to ``ad6f3df`` and the check passed on the
same build afterwards (below).

Run time
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synth
     - 6
   * - floorplan
     - 10
   * - global-place
     - 55
   * - place
     - 9
   * - cts
     - 23
   * - route
     - 24
   * - eco
     - 5
   * - final
     - 20
   * - views
     - 56
   * - sign-off command
     - 1,734
   * - project checks
     - 35

Changes since r02
-----------------

* Clock skew. The lane SRAMs' two clock pins hung on a BUFx4, a copy of the
  leaf driver, and arrived 283.4 ps, 40 ps after the latest register, which
  set the 66.1 ps of skew. Every SRAM leaf buffer is now a BUFx12
  (``flow/cts_post.tcl``), and the SRAM pins arrive inside the registers'
  spread.
* SRAM hold margin. Hold repair gives the SRAM inputs 20 ps beyond the
  10 ps uncertainty (``flow/cts_sram_margin.tcl``), since their typical view
  is read at every corner and the kit's flops are 1.40 times slower at SS
  than at TT. The margin is a repair target and is taken off before the
  stage writes its constraints.
* Setup margin. Repair after the tree aims 20 ps beyond zero
  (``SETUP_SLACK_MARGIN``), because routing took up to 20 ps from the
  lanes' adder chains. At the eco stage the routed setup at SS read
  +13.6 ps without it and +30.2 ps with it.
* Post-route ECO stage (``flow/eco.tcl``, ``make eco``), below.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (``876b59e``)
     - r03 (``f48e0ff``)
   * - Setup slack at SS, func / shift
     - +41.0 / +113.2 ps
     - +47.8 / +123.3 ps
   * - Hold slack at FF, both modes
     - +4.3 ps
     - +4.2 ps
   * - ``clk`` insertion at SS, every sink
     - 283.4 ps
     - 253.5 ps
   * - ``clk`` skew at SS, registers and SRAMs
     - 66.1 ps
     - 31.6 ps
   * - ``clk`` insertion at TT and FF
     - not measured
     - 187.5 ps, 149.9 ps
   * - Clock-pin slew at TT
     - 26.9 ps
     - 22.1 ps
   * - SLVT share
     - 11.7%
     - 15.1%
   * - Placed cells, cell area
     - 63,082, 9,133 um2
     - 63,809, 9,196 um2
   * - Workload power at TT
     - 55.9 mW
     - 56.7 mW
   * - Static drop, VDD / VSS
     - 1.02% (worst rail)
     - 1.00% / 1.02%
   * - Liberty against the macro, SS / TT / FF
     - 0.6 / 0.5 / 0.4 ps
     - 0.6 / 0.6 / 0.4 ps
   * - DRC, router violations, GR overflow
     - 0, 0, 1 track
     - 0, 0, 0
   * - Faults planted and caught
     - none configured
     - 19 of 19

Worst paths
-----------

From ``make excerpts LAYOUT_BUILD=<the run's build>``:

.. code-block:: text

   SETUP AT SS, func: the 5 worst paths
      slack ps  group       startpoint -> endpoint
         +47.8  clk         g_lane[1].u_lane.stage3_old_i[8] -> g_lane[1].u_lane.stage4_rotation_middle[27]
         +50.4  clk         u_acquire.step_q[3] -> u_acquire.low_1_q[20]
         +51.3  clk         g_lane[0].u_lane.stage2_phasor[3] -> g_lane[0].u_lane.stage3_estimate_i_low[22]
         +54.5  clk         g_lane[1].u_lane.stage3_old_i[8] -> g_lane[1].u_lane.stage4_rotation_middle[26]
         +55.1  clk         u_acquire.step_q[3] -> u_acquire.low_1_q[19]
   worst: launch clock 228.5 ps, 24 stages (10 FAx1 in the rotation's carry chain),
          arrival 1055.8 ps, required 1103.6 ps

   SETUP AT SS, shift: the 5 worst paths
        +123.3  path delay  u_apb_bridge.address_q[5] -> u_control.release_q[0]
        +129.2  path delay  u_apb_bridge.address_q[5] -> u_control.release_q[3]
        +130.9  path delay  u_apb_bridge.address_q[5] -> u_control.capture_stale_q
        +135.4  path delay  u_apb_bridge.address_q[5] -> u_control.pending_stale_q
        +137.0  path delay  u_apb_bridge.address_q[5] -> u_control.release_q[10]
   worst: the 943 ps bound of the APB crossing, arrival 803.6 ps, required 926.8 ps

   HOLD AT FF, func and shift alike: the 5 worst paths
          +4.2  apb_clk     scan_in[15] -> u_apb_bridge.apb_pready (SI)
          +5.0  apb_clk     apb_pwdata[18] -> u_apb_bridge.write_data_q[18]
          +5.5  apb_clk     apb_pwdata[23] -> u_apb_bridge.write_data_q[23]
          +5.6  apb_clk     apb_pwdata[13] -> u_apb_bridge.write_data_q[13]
          +5.6  apb_clk     apb_pwdata[26] -> u_apb_bridge.write_data_q[26]
   worst: port at 34.6 ps, hold7900 (BUFx2) 10.4 ps, hold7901 (BUFx4) 13.4 ps,
          arrival 58.5 ps, required 54.2 ps

Hold at its cause
-----------------

The worst hold paths at FF end at APB bridge registers and start at
``apb_*`` and ``scan_in[15]`` ports, in both modes. They are ordinary port
paths: the input's hold budget is 0 at the mean ``apb_clk`` arrival, and the
flow repairs hold to 5 ps (``HOLD_SLACK_MARGIN``) on estimated wires, which
these paths keep to within 0.8 ps once routed and extracted. The margin is
therefore what the repair target leaves. The worst pair inside ``clk`` is
+6.7 ps (lane 1, ``stage5_weight_i[5]`` to ``stage3_old_q[6]``).

No hold path among the worst ends at an SRAM pin. In a timing session on
this layout at FF (func constraints, the views' SPEF), the SRAM inputs have
+26.7 ps (lane 1 state SRAM, ``ren_in``), so the 20 ps margin holds with
6.7 ps to spare, and paths from the SRAM outputs have +177.3 ps. The margin
cost no setup: the SRAM inputs have about 598 ps of setup slack at SS, and
the worst setup path touches no SRAM.

Clock skew at its cause
-----------------------

In r02 the SRAM pins arrived from 246.9 to 283.4 ps and the registers from
217.3 to 241.9 ps. The lane SRAM leaf buffer took 100 ps from its input to
its two 25 fF pins. With a BUFx12 on every SRAM leaf the SRAM pins arrive
from 245.0 to 253.5 ps, the registers from 221.9 to 245.6 ps, and skew over
registers and SRAMs is 31.6 ps at SS (24.4 ps at TT, 21.7 ps at FF). The
latest sinks are the FFT banks and the FFT logic in the north-east, the
earliest are in the lanes (``doc/clock_tree.png``).

.. code-block:: text

   CLOCK SINKS: clk at SS, func, late rising arrival
     kind                    ps     x um    y um  pin
     register  earliest   221.9    50.72   96.53  g_lane[1].u_lane.stage2_step_i[11]/CLK
     register  latest     245.6   100.97  164.29  u_fft.copy_word_q[0][3]/CLK
     sram      earliest   245.0    33.89  164.89  u_acquire.g_capture[1].u_capture.u_ram/clk
     sram      latest     253.5   123.41  164.65  u_fft.g_bank[2].u_bank.u_ram/clk
     gate      earliest    64.9    60.01  133.00  u_acquire.u_clock_gate.u_icg/CLK
     gate      latest     150.9    89.11   47.14  u_control.g_harm[13].u_gate.u_icg/CLK

Congestion
----------

The flow's global route ended with no overflow on any layer. The most
crowded regions are the SRAMs' pin edges, not the FFT channel (0.29 full
gcell edges per 100) or the 2.16 um gap between the FFT banks (none full,
83% at worst):

.. code-block:: text

   the 5 regions with most full gcell edges (usage at capacity) per 100:
     bank 2 pin edge       1.57  (66 of 4191 edges, worst 100% on M4, overflow 0)
     capture 1 pin edge    1.57  (66 of 4191 edges, worst 100% on M3, overflow 0)
     bank 3 pin edge       1.53  (64 of 4188 edges, worst 100% on M2, overflow 0)
     bank 1 pin edge       1.48  (62 of 4188 edges, worst 100% on M4, overflow 0)
     bank 0 pin edge       1.15  (48 of 4191 edges, worst 100% on M4, overflow 0)

A global route of the tree's database with no congestion rounds, which shows
where demand lies before the router spreads it, overflows by 39 tracks
(M4 20, M3 16, M2 3): 16 spread over the die, 9 and 7 in the lane columns,
5 in the FFT channel and one at each capture SRAM's pin edge.

Post-route ECO stage
--------------------

``flow/eco.tcl`` runs between routing and the final database. It extracts
the routed database with the platform's rules, times it at SS and FF with
the flow's constraints and the SRAM hold margin, and writes the database
unchanged when every path meets. Otherwise it repairs only what misses
(``repair_timing -hold_missed_only``, with the flow's cell restrictions),
legalizes, reroutes incrementally, lists each added, resized or removed
cell, times the result again and fails if a path still misses.

On this layout it changed nothing:

.. code-block:: text

   eco: routed, setup 30.2 ps at SS, hold 4.2 ps at FF and 19.7 ps at SS
   eco: no change, every path meets setup and hold with its margins

Its repair path was run on the r02 routed database with the SRAM margin,
where the SRAM inputs missed it. It added 43 hold buffers, resized nothing,
and the router ended with no violations, in 16 s:

.. code-block:: text

   eco: routed, setup 37.1 ps at SS, hold -5.2 ps at FF and 17.6 ps at SS
   eco: 43 cells added, 0 resized, 0 removed
   eco: repaired, setup 37.1 ps at SS, hold 0.2 ps at FF and 17.6 ps at SS

That database was not signed off. The stage's own timing reads setup about
17 ps worse than sign-off on this layout (+30.2 against +47.8 ps), since
the layout tool's extraction gives about 10% more wire capacitance.

The views check
---------------

``make views-check`` failed in this run:

.. code-block:: text

   views timing: output setup func SS: views 209.95 ps, sign-off 208.09 ps, 1.86 ps apart  over
   views timing: output setup shift SS: views 5727.58 ps, sign-off 5725.90 ps, 1.68 ps apart  over
   views timing: FAILED, worst 1.86 ps (output setup func SS), 2 of 8 over 1 ps

The views' SDC takes each port budget from the register nearest the mean
clock arrival, as sign-off does. The layout tool's timer chose another
register than sign-off's timer, 1.8 ps later at SS. The arrivals are now read
by OpenROAD's timer, once with the func constraints for both modes (in
shift, the held clock gates pass no edge in that timer, and its mean left
3,412 registers out). On the same build, after those commits:

.. code-block:: text

   views timing: output setup func SS: views 208.16 ps, sign-off 208.09 ps, 0.07 ps apart
   views timing: output setup shift SS: views 5725.79 ps, sign-off 5725.90 ps, 0.11 ps apart
   views timing: passed, worst 0.11 ps (output setup shift SS), 0 of 8 over 1 ps

Not checked
-----------

The antenna check is not applicable (the kit has no antenna rules), and no
``[frozen]`` table is configured. Paths that touch the SRAMs rest on their
typical views and are estimates.
