Speed grade: placed timing
==========================

Each netlist of ``f01_fast_first_synthesis.rst`` was placed with the
release's floorplan scripts unchanged, at 8 threads, and read by ``make
fast-placed-paths``: every endpoint within 150 ps of failing setup after
global placement, with placement parasitics, scan flops stitched, clock
gates, the 5% derate and 28 ps of uncertainty in, ideal clocks, timed in
each mode as sign-off times it (``func.sdc`` or ``shift.sdc`` ahead of the
constraints). The logic depth counts the cells of the endpoint's worst path
after its startpoint. The aim is 5% of the period, -40.7 ps.

Trial T1: netlist A
-------------------

.. code-block:: text

   placed paths: 3317 endpoints with setup slack under 150 ps
   worst slack max -53.90
   unit           < 150 ps    < 0    worst  depth  worst endpoint <- startpoint
   lane 0             1204    152   -53.90     22  g_lane[0].u_lane.stage3_estimate_i_high[27] <- stage2_phasor[9]
   lane 1             1109    140   -39.11     23  g_lane[1].u_lane.stage3_estimate_i_high[27] <- stage2_phasor[26]
   u_acquire           416     12   -25.87     18  u_acquire.low_1_q[21] <- u_acquire.sin_q[4]
   u_fft               171     16   -15.72     21  u_fft.low_0_q[18] <- u_fft.operand_b_q[18]
   u_output             20      2   -14.42     25  u_output.difference_i_q[21] <- g_lane[0].u_lane.stage5_sum_i[1]
   u_peak              283      3    -9.82     20  u_peak.remainder_q[32] <- u_peak.remainder_q[0]
   u_control           110      0    23.69     22  u_control.release_q[8] <- u_apb_bridge.address_q[2]
   u_apb_bridge          4      0   113.22     13  u_apb_bridge.read_data_q[1] <- u_apb_bridge.address_q[5]
   total              3317    325   -53.90

   register group                              bits   < 0    worst  depth  startpoint of the worst
   g_lane[*].u_lane.stage3_estimate_i_high       40    22   -53.90     22  stage2_phasor
   g_lane[*].u_lane.stage6_normalized            48    46   -42.39     24  stage5_rotation_sum
   g_lane[*].u_lane.stage3_estimate_q_low        43    18   -41.41     20  stage2_phasor
   g_lane[*].u_lane.stage1_gradient_i_low        36    17   -40.89     17  stage0_error
   g_lane[*].u_lane.stage5_rotation_sum          76    39   -37.82     22  stage4_rotation_low

Every failing group but the acquisition's low-pass sum lies in the lanes,
inside the weight loop (S-1), and the worst are the multipliers of the
estimate (``w * p``), the gradient (``e * conj(p')``) and the rotation
(``d``), and the normalization after it. The worst path of lane 0 spends
150 ps in the partial-product selects of the phasor operand, ending in an
``INVx5`` with a fan-out of 37 and 33 fF. The placement stage's repair
moved the worst endpoint only to -53.55 ps. Lane 1, the same RTL, was
15 ps better, so part of the miss was placement, but the groups failed by
17 to 46 bits in both lanes.

Synthesis had built these multipliers against the full period: its
estimate takes no derate unless it is given one, and the constraints' 5%
derate (about 40 ps of a full-length path) does not reach it.

Trial T2: netlist B
-------------------

``03-synthesis-derate.patch`` gives synthesis the 5% derate. It changes no
RTL.

.. code-block:: text

   placed paths: 3631 endpoints with setup slack under 150 ps
   worst slack max -29.83
   tns max -1489.78
   unit           < 150 ps    < 0    worst  depth  worst endpoint <- startpoint
   lane 1             1291     86   -29.83     19  g_lane[1].u_lane.stage3_estimate_q_low[26] <- stage2_phasor[6]
   lane 0             1214     81   -24.41     20  g_lane[0].u_lane.stage4_rotation_middle[27] <- stage3_weight_i[15]
   u_fft               184      0     5.07     26  u_fft.twiddle_sum_q[32] <- u_fft.high_1_q[0]
   u_output             22      0     5.18     18  u_output.difference_q_q[21] <- g_lane[1].u_lane.stage5_sum_q[1]
   u_acquire           400      0     6.23     20  u_acquire.low_0_q[24] <- u_acquire.cos_q[6]
   u_peak              294      0    12.12     23  u_peak.square_low_q[21] <- u_peak.return_q[0]
   u_control           206      0    32.34     17  u_control.release_q[0] <- u_apb_bridge.address_q[4]
   u_apb_bridge         20      0   106.56     12  u_apb_bridge.read_data_q[31] <- u_apb_bridge.address_q[5]
   total              3631    167   -29.83

   register group                              bits   < 0    worst  depth  startpoint of the worst
   g_lane[*].u_lane.stage3_estimate_q_low        44    14   -29.83     19  stage2_phasor
   g_lane[*].u_lane.stage4_rotation_middle       42    16   -24.41     20  stage3_weight_i
   g_lane[*].u_lane.stage6_normalized            48    44   -21.02     21  stage5_rotation_carry
   g_lane[*].u_lane.stage5_rotation_sum          76    35   -20.08     17  stage4_rotation_low
   g_lane[*].u_lane.stage4_rotation_high         38     2   -15.91     22  stage3_old_q

In ``shift`` the paths near failing are the crossings under the 813.8 ps
bound (review row S-5), all met:

.. code-block:: text

   placed paths: 122 endpoints with setup slack under 150 ps
   worst slack max 32.34
   u_control           102      0    32.34     17  u_control.release_q[0] <- u_apb_bridge.address_q[4]
   u_apb_bridge         20      0   106.56     12  u_apb_bridge.read_data_q[31] <- u_apb_bridge.address_q[5]

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
   * - worst setup slack, ``func``
     - -53.90 ps
     - -29.83 ps
   * - failing endpoints
     - 325
     - 167
   * - total negative slack
     - -5,374.67 ps
     - -1,489.78 ps
   * - units with a failing endpoint
     - 6
     - 2 (the lanes)
   * - worst crossing, ``shift``
     - +23.69 ps
     - +32.34 ps

T2 is within the aim, so no RTL patch was made. The failing paths of T2
are inside the weight loop, where the schedule has no spare cycle, and the
closing work goes to placement, sizing and repair. Routed, the same
netlist met setup with 17.7 ps and hold with 5.9 ps at FF in the flow's own
timing after the post-route step (``eco: routed, setup 17.7 ps at SS, hold
5.9 ps at FF and 13.3 ps at SS``), with nothing to repair. The sign-off
figures are in ``f03_fast_first_full_pass.rst``.

Not done: no RTL restructuring was tried, so the T1 paths' RTL fixes named
in the specification (pre-selected phasor digits, the old weight's
magnitude a round ahead) were not measured.

Endpoint lists
--------------

Every endpoint of both trials, with its slack, logic depth and startpoint,
is in ``runs/f02/`` (``t1_func.tsv``, ``t1_shift.tsv``, ``t2_func.tsv``,
``t2_shift.tsv``), as written by ``make fast-placed-paths``
(``checks/placed_paths.tcl``); they are generated files, kept unedited.
T1's lists and its ``shift`` figures were written again afterwards from a
scratch copy of the grade's sources with patch 03 reversed, which gave the
same netlist and the same ``func`` figures as the first reading
(22 endpoints in ``shift``, worst +23.69 ps).
