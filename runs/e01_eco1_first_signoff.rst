ECO 1, first sign-off of its layout
===================================

Commit ``259eb3a``, in the working build (not a fresh clone), by
``SIGNOFF_FLAGS=--record make eco-signoff`` at 8 threads: the ECO's views,
``signoff run signoff/hawkhurst_sce_eco1.toml --record`` and the project's
own checks on the ECO's layout. The sign-off command gave SIGNOFF FAIL (25
checks passed, 6 failed, antenna, levels and record not applicable). The
figures that ``--record`` wrote to ``runs/signoff.csv`` were not kept,
since they belong to a layout that failed. Release 1.0 was not signed off
again in this run.

The change
----------

ECO 1 changes the canceller's tracking loop and the hand-off
(``eco/patches/``, ``doc/design_review.rst``, E1-1 to E1-4):

* a wide gear at new reset values (``mu_shift`` 10, ``kp_shift`` 6,
  ``ki_shift`` 31) and a lock gear that narrows both loops by one step every
  1,024 rounds after ``lock_time`` (new register ``LOCK`` at 0x03C),
* the weight step rounded with a dither word from a 32-bit LFSR per lane,
  in place of round-to-nearest,
* the discriminator normalized by an estimate of ``|w|^2`` to 3 bits, in
  place of a power of two,
* only the strongest candidate of a record handed off, and a slot excluding
  candidates within 3 bins.

Tracking cases
--------------

The 200,000-sample cases of ``make tracking-cases`` (``eco-checks``),
on the reference model and, cleaned sample by cleaned sample equal to it,
on the RTL. Release 1.0's figures are from ``runs/tracking_release_1_0.rst``.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.0: worst error from sample 20,000 / suppression
     - ECO 1: worst error from sample 20,000 / suppression
     - Limits
   * - ``n`` (spur alone)
     - 0.009 bin / 91.4 dB
     - 0.001 bin / 77.8 dB
     - 0.5 bin, 30 dB, and 30 dB before sample 20,000 (65.2 dB)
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

The bench's ``+test=pull`` run shows the same at the ports in 3 s: the
ECO's RTL holds 34.1 and 35.1 dB in every judged window against 30 dB,
release 1.0 21.9 and 18.2 dB, and the ECO with its lock gear taken out
27.6 dB (the ECO fault ``lock_gear_removed``, caught).

What passed
-----------

* ``frozen`` (ports, pins, pin order, outline, and placement, clock tree and
  logic but for ``except``) and ``goals``: 8,174 cells added, 2,758
  removed, 492 resized, 249 moved, 15,442 nets rerouted.
* ``slack`` at every corner: setup +8.75 ps at SS in ``func`` (release 1.0:
  +47.8) and +67.0 ps in ``shift`` (1.0: +123.3), hold +5.0 ps at FF (1.0:
  +4.2).
* ``bench`` (12 runs), ``coverage`` (100% of lines, 99.8% of branches),
  ``mutants`` (26 of 30 and 15 of 20, drawn in the changed modules),
  ``faults`` (3 of 3), ``drc``, ``lvs``, ``routing`` (no router violation),
  ``ir`` (1.04% on the worst rail), ``power`` (60.1 mW at TT on the
  workload; 1.0: 56.7 mW), ``rebuilt``, ``crossings``, ``sdc``.
* Own checks: clock tree (``clk`` insertion 291.1 ps, skew 69.9 ps),
  Vt share (SLVT 18.5%), broadcast pins, abutted timing, Liberty agreement
  (0.6 ps), views' SDC (0.09 ps), four-state reset on RTL and netlist,
  reset runs from ten random starts, and the tracking cases.

What failed, and why
--------------------

* ``equiv`` and ``rtl``: 642 registers of the install path differ from the
  synthesized netlist (``u_control.g_slot[*].freq_q`` and ``entry_q``,
  ``install_freq``, ``install_slot``, ``exclude_q``, ``u_apb_bridge``'s read
  data). The layout stage's comparison (``flow/eco/cones.py``) gives each
  net a signature from 8,192 random patterns, and reuses a layout net whose
  signature matches. The new exclusion range differs from the old only for
  a word difference between 2^18 and 3 * 2^17, which random words of 32 bits
  almost never give, and the strongest-only rule acts only in a hand-off
  round, when a 12-bit round count equals the due round. So these endpoints
  kept their signatures: they were not rebuilt, and nets were reused that
  differ only in those cases. The comparison needs a proof (a SAT or
  equivalence check of each endpoint that it keeps or reuses), not
  signatures alone. ``gatesim`` fails for the
  same reason (no hand-off or install in ``search``, ``two_entries``,
  ``tones``), and ``overrun`` fails because the netlist still answers
  0x03C with ``apb_pslverr``.
* ``structure`` (``remap7928.A`` undriven), ``constrained``
  (``scan_out[0]``) and the own scan-shift check: the flop at the end of
  scan chain 0, ``stage5_rotation[23]`` of lane 0, is removed by the change,
  and the chain's output gate had been renamed by repair, so the stage did
  not find it as the chain's end and left its input open. A gate whose
  output reaches a ``scan_out`` port should end a chain as the flow's own
  ``scan_out_gate`` does. That fix was tried on a scratch build, where it
  moved the repair's result to -84 ps of setup, and it is not committed.
  The ``[frozen]`` table excepts ``scan_out[0]`` for the new end of chain 0;
  that entry hid this fault from ``frozen`` and must be checked again with
  the fix.
* ``clocks``: 148 clock pins over the 60 ps slew limit at TT (101.4 ps),
  at new flops (the gain's sum and carry words) hung on the nearest leaf
  buffer, which the stage neither resizes nor splits.
  A limit of 18 sinks per leaf for the new flops was tried after e01: the
  stage then stopped at -2.2 ps of setup by the layout tool's extraction
  (which reads about 17 ps below sign-off), and a second repair pass aimed
  10 ps higher gave -6.8 ps. It is not committed either.
* Own floorplan check: starting utilization 58.59% against 56%, which the
  ECO cannot meet by construction since the floorplan is the release's, and
  the 15 chains on ``clk`` out of balance (584 to 696 flops).

Timing closure of the layout stage
----------------------------------

The first RTL of the change formed the three parts of the discriminator,
added them and multiplied the sum by the gain in one cycle. On the ECO
layout that path missed by 74.5 ps at SS (the layout tool's extraction),
and repair could not help ("1% of the period is worth 18.5% of area").
Multiplying each part by the gain first, so that one adder tree takes both,
brought it to -22.8 ps. Reducing the three products to a sum and a carry
word at the end of cycle c+4 and adding them in c+5, whose paths had
+145 ps in hand, closed it (+0.3 ps by the layout tool, +8.75 ps at
sign-off). Both changes are exact, and the bench's runs equal the model.

Run time
--------

The ECO's stages took 95 s after its synthesis (1.0's stages unchanged), the
sign-off command 1,852 s with its three faults, and the own checks 61 s. CI (``.ci/run``) passed on ``c117457``
in a fresh clone in 1,057 s, including the ECO's bench, coverage and
mutants.
