ECO 1, sign-off of the proved patch
===================================

Commit ``bbc1249``, in the working build, by
``SIGNOFF_FLAGS=--record make eco-signoff`` at 8 threads: the ECO's layout
and views, ``signoff run signoff/hawkhurst_sce_eco1.toml --record`` and the
project's own checks on the ECO's layout. The sign-off command gave SIGNOFF
PASS (31 checks passed, ``antenna`` and ``levels`` not applicable, and
``record`` not compared, since this run wrote the record). Every own check
passed. The figures went to ``runs/signoff.csv`` in ``0b43df7``. Release
1.0 was built from an empty ``build/`` in the same folder first, and its
views equal the committed ones.

Changes since e01
-----------------

* The layout stage's comparison (``flow/eco/cones.py``) proves what it
  keeps. Equal random signatures are only candidates, and ABC's SAT
  sweeping of one miter of both netlists must match each kept endpoint and
  each reused net within 100 conflicts, or the endpoint is rebuilt and the
  net refused. The proof found the 29 endpoints that random patterns had
  missed (16 ``exclude_q`` bits, 12 bits of the APB read data for ``LOCK``
  and the error flag for 0x03C) and refused 177 reused nets over five
  patches. A first version with a million conflicts kept 35 multiplier bits
  whose structure the sign-off ``equiv`` check could not match with the
  resynthesized netlist (undecided). With 100 conflicts, 167 kept registers'
  cones come from the new netlist.
* The edit stage's chain walk passes inverters, as the stitch does. It had
  stopped at them, so removed flops were bridged at the wrong pin and
  chain 0 was left open at its renamed scan-out gate. New flops now join the
  chains of their clock up to the floor of the mean length.
* A new flop joins the nearest clock leaf with room (13 sinks on an x4 leaf
  buffer, 18 on a larger one).
* The floorplan check sizes the ECO's floorplan against the release netlist
  that it was made for (see below).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r04, and r05 for setup at FF and hold at SS)
     - ECO 1, e01
     - ECO 1, e02
   * - Setup at SS, ``func`` / ``shift``
     - +47.8 / +123.3 ps
     - +8.8 / +67.0 ps
     - +13.1 / +85.7 ps
   * - Hold at FF (both modes)
     - +4.2 ps
     - +5.0 ps
     - +1.3 ps
   * - Setup at FF, ``func``
     - +314.5 ps
     - 
     - +313.2 ps
   * - Hold at SS
     - +19.7 ps
     - 
     - +16.6 ps
   * - Power on the workload at TT
     - 56.7 mW
     - 60.1 mW
     - 60.5 mW
   * - Clock-pin slew at TT
     - 22.1 ps
     - 101.4 ps (failed)
     - 42.0 ps
   * - ``clk`` insertion / skew at SS (``make clock-tree``)
     - 253.5 / 31.6 ps
     - 291.1 / 69.9 ps
     - 254.0 / 31.8 ps
   * - SLVT share
     - 15.1%
     - 18.5%
     - 19.2%
   * - Scan chains on ``clk``
     - 609 to 610 flops
     - 584 to 696 (failed)
     - 628 to 629
   * - Cells added / removed / resized / moved
     - 
     - 8,174 / 2,758 / 492 / 249
     - 10,123 / 4,341 / 128 / 187
   * - Nets rerouted
     - 
     - 15,442
     - 20,587
   * - ``equiv`` registers proved
     - 
     - failed (642)
     - 9,526 of 9,526
   * - ``rtl`` compare points on random runs
     - 835 of 28,434
     - failed
     - 991 of 29,301
   * - Mutants caught, all / control
     - 
     - 26 of 30 / 15 of 20
     - 29 of 30 / 16 of 20

The worst setup paths at SS run through the changed logic, as the ``slack``
check's report of ``func`` gives them:

.. code-block:: text

   +13.1 ps  g_lane[0].u_lane.stage2_memory[24]       -> g_lane[0].u_lane.stage3_magnitude[19]
   +13.9 ps  g_lane[1].u_lane.stage2_memory[43]       -> g_lane[1].u_lane.stage3_magnitude[19]
   +14.7 ps  g_lane[0].u_lane.stage5_rotation_carry[0] -> g_lane[0].u_lane.stage6_normalized[17]
   +16.3 ps  g_lane[0].u_lane.stage5_rotation_carry[0] -> g_lane[0].u_lane.stage6_normalized[1]

The magnitude estimate of the weight (c+3) and the normalizing product of
the sum and carry words (c+5) are the ECO's new stages. The worst hold path
at FF is inside the new sum word, +1.3 ps from
``g_lane[1].u_lane.stage5_rotation_sum[8]`` to ``stage5_rotation_sum[0]``
through the scan input, which is the chain's hop between two flops of the
same word. The release's worst hold was +4.2 ps on an APB input. The layout
stage's own timing read setup as +0.2 ps after the post-route repair, about
13 ps below sign-off.

Tracking cases
--------------

The 200,000-sample cases of ``make tracking-cases`` in this run's own checks,
with release 1.0's from ``runs/tracking_release_1_0.rst``. The RTL's cleaned
samples equal the model's in every case.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.0: worst error from sample 20,000 / suppression
     - ECO 1: worst error from sample 20,000 / suppression
     - Limits
   * - ``n`` (spur alone)
     - 0.009 bin / 91.4 dB
     - 0.001 bin / 77.8 dB (65.2 dB before sample 20,000)
     - 0.5 bin, 30 dB
   * - ``a`` (noise at -30 dBFS)
     - 9.495 bin / 55.9 dB (failed)
     - 0.019 bin / 66.6 dB
     - 0.5 bin, 20 dB
   * - ``b`` (equal spur 16 bins away)
     - 62.455 bin / 27.1 dB (failed)
     - 0.101 bin / 56.8 dB
     - 0.5 bin, 30 dB
   * - ``c`` (both)
     - 74.362 bin / 20.0 dB (failed)
     - 0.111 bin / 56.1 dB
     - 0.5 bin, 20 dB

Not met or not checked
----------------------

* The floorplan check's starting utilization is that of the release
  netlist (55.7%). The ECO's netlist of 61,240 cells would fill 58.6% of the
  same core (run e01's figure), above the 56% that sized the outline, which
  an ECO on a frozen outline cannot change. The rest of that check (outline,
  macros, pins, scan chains) ran on the ECO's layout.
* Hold at FF is +1.3 ps, within the 10 ps of hold uncertainty but thinner
  than the release's +4.2 ps, on a scan hop of the new sum word. SRAM paths
  rest on typical views, as in 1.0.
* ``rtl`` rests 991 of 29,301 compare points on its 64 random runs (the
  lanes' ``history_q`` and multiplier products first). ``equiv`` proves
  every register of the layout's netlist equal to the resynthesized
  netlist.
* The mutants check leaves five survivors (1, 96, 98, 101 and 106 of the
  ECO's draw), which the bench notes give with the reason that no port
  shows them.

Run time
--------

The ECO's stages took 178 s after its synthesis (81 s of it the
comparison), the views 257 s, the sign-off command 3,102 s with its three
faults, and the own checks 172 s.
