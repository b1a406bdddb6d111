Design review
=============

The plan was reviewed twice by reading it against the statement of work,
before any RTL was written. Each finding below is a case that fails on the
plan as it stood, with the fix now in the specification and the test or run
that covers it. Runs named ``+test=NAME`` are runs of the top-level
testbench (``tb/README.rst``), and ``make NAME`` targets are the project's
own checks.

Each serious finding that the RTL carries is also kept as a fault. A patch
in ``tests/faults/`` puts the plan's original form back into the RTL, and the
sign-off ``faults`` check plants it in a copy of the project and requires
the check named in ``signoff/faults_design.toml`` to go from pass to fail.
DR-14 and DR-15 concern the limits and the clock-tree figures, not the RTL,
and have no fault.

At commit ``37046a9``, ``signoff run signoff/hawkhurst_sce.toml --only
faults -j 4`` caught all eleven in 7 minutes. A bench fault takes about
two minutes (the bench built and run in the copy), the crossings fault
about the same (synthesis, the netlist DEF and the check), and the two unit
tests under ten seconds each, so none is kept for the release alone.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - No.
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-1
     - serious
     - At 122.88 Msps rounds are 8 or 9 cycles apart. With one error
       register per lane, rounds at 0, 9 and 18 give a slot another slot's
       product, and after a gap every slot uses the wrong error.
     - Two error registers per lane by round parity; each slot forms its own
       product from the phasor of two rounds back.
     - ``+test=spacing`` (true 8/9 spacing and random gaps, bit-exact);
       fault ``dr1_one_error_register``, caught by ``+test=spacing``
   * - DR-2
     - serious
     - The mixer is retuned when a record completes and the hand-off comes
       12,000 cycles later, so a spur would be installed at the next
       harmonic's word. An entry rewritten during its capture does the same.
     - The entry index and word are latched at capture start and travel
       with the record. A write to the entry makes the record stale, and a
       stale record hands nothing off.
     - ``+test=two_entries``, ``+test=rewrite``; fault ``dr2_live_word``,
       caught by ``+test=two_entries``
   * - DR-3
     - serious
     - Record k + 1 starts before record k's hand-off, so a strong spur
       appears uncancelled in it and takes a second slot.
     - After a hand-off the record in capture is abandoned and capture
       restarts after a settling time. A candidate within 2 bins of an
       active slot of the same entry is skipped.
     - ``+test=search`` (one slot over three records); fault
       ``dr3_no_abandon``, caught by ``+test=search``
   * - DR-4
     - serious
     - A register bank whose gate opens only on a write never sees a clock
       edge during reset.
     - Every clock gate's enable includes the internal reset. The minimum
       reset length counts the gate's latch.
     - ``+test=resets`` (minimum-length main reset while idle, then reset
       values read back); the reset unit test (``tests/unit/reset``, every
       gate open at every edge of a main reset); fault
       ``dr4_gate_without_reset`` (the harmonic list's gates), caught by
       ``+test=resets``. The four-state reset simulation passes with it,
       because it reads only control outputs.
   * - DR-5
     - serious
     - Scaling by 1/2 per stage lets four full-scale corner values reach
       1.207 of full scale at stage 3 and wrap into false peaks.
     - The copy halves every point once, which bounds every stage to
       ``sqrt(2)/2`` of full scale.
     - model test of the corner pattern; FFT unit test; fault
       ``dr5_no_halving``, caught by the FFT unit test (candidate offsets of
       its full-scale random record). ``+test=tones`` passes with the fault,
       because its 0.6 full-scale tones do not overflow.
   * - DR-6
     - serious
     - A main reset while a read's acknowledge is crossing clears the
       read-data register, and the read completes with wrong data.
     - The crossing's data registers have no reset and load only for a new
       request. A read whose acknowledge crossed returns the value held
       before the reset.
     - ``+test=resets`` (main reset in each ``apb_clk`` cycle of a read);
       fault ``dr6_read_data_reset``, caught by ``+test=resets``
   * - DR-7
     - serious
     - A write reaches the ``clk`` side about 3 ns after its request, so an
       APB reset cannot abandon it on both sides.
     - The specification states that a write cut by an APB reset may or may
       not take effect. No register has a read side effect.
     - ``+test=resets`` (APB reset in each cycle of a write, either value
       accepted, bridge recovery checked); fault ``dr7_abandon_both_sides``
       (the APB reset also clears the ``clk`` side of the bridge), caught
       by the sign-off crossings check as an unlisted crossing. The bench
       passes with it, since either outcome of the cut write is allowed.
   * - DR-8
     - minor
     - Accesses just after a main reset still get ``apb_pslverr`` because
       the flag lags.
     - The window is specified: error in the first 2 ``apb_clk`` cycles,
       normal from the 4th.
     - ``+test=resets`` (access in the first cycle after each reset)
   * - DR-9
     - minor
     - The clearing write completes before ``irq`` falls, so a handler sees
       a second interrupt.
     - A write's ``apb_pready`` is held until ``irq`` reflects it.
     - ``+test=apb`` (``irq`` checked at the end of each clearing write)
   * - DR-10
     - minor
     - Peaks handed off in bin order give the last free slots to weak
       spurs.
     - Superseded by R2-2: the four strongest maxima are kept in order of
       power and only the first eligible one is handed off.
     - ``+test=tones`` (the stronger of two tones is taken)
   * - DR-11
     - minor
     - With ``scan_en`` held at 1 in the flow's constraints, gated registers
       go untimed and shift paths get no hold repair.
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free.
       Case analysis is only in the sign-off modes.
     - shift-mode hold at FF in the sign-off run (met, +4.3 ps)
   * - DR-12
     - minor
     - Vertical straps never cross the west or east edge, so only M6 and M8
       can join abutted instances.
     - The plan names M6 and M8, and no M6 strap ends in the broadcast pin
       band.
     - ``make broadcast-pins`` (pins and M6/M8 strap ends at the seam) and
       ``make abutted-timing`` (two instances side by side at SS and FF)
   * - DR-13
     - minor
     - The kit's register-file model has a single port, and every kit SRAM
       model ORs its writes, so a weight could never fall in a netlist
       simulation.
     - Own behavioural models with the LEF's pins and plain writes
       (``tb/macros/``).
     - every testbench run, on RTL and netlists
   * - DR-14
     - serious
     - ``cells = 100000`` lets synthesis hold 150,000 cells where the 50,000
       estimate gives 75,000.
     - Not changed. 50,000 is an estimate and the limit is a ceiling of
       twice it. ``LANES`` is set at the first synthesis to come nearest
       50,000, and the count is reported against that figure.
     - ``runs/lane_count_synthesis.rst`` (synthesis at ``LANES`` = 1, 2 and 3,
       run on the frozen RTL because the first synthesis left no record)
   * - DR-15
     - serious
     - No goal binds clock insertion (350 ps) or skew (80 ps).
     - Not changed in the limits, because the command's figures leave out
       the SRAM clock pins. The project's own script measures both at every
       sink at SS and fails ``make signoff`` above either limit.
     - ``make clock-tree`` (every sink, SRAM clock pins included)
   * - DR-16
     - minor
     - ``apb_*`` matched ``apb_clk`` and ``apb_rst_n``, and some port
       figures were not derived.
     - The limits name ``apb_p*``, and the plan derives the ``irq``, shift,
       driver and load figures.
     - the sign-off run's sdc check
   * - DR-17
     - minor
     - 15 chains of 750 flops exceed the area estimate's 11,000 flops.
     - Chain lengths come from the first synthesis's flop count.
     - the floorplan and scan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - No.
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R2-1
     - serious
     - The discriminator ``Im(w_new * conj(w_old))`` is ``|w|^2`` times the
       rotation, so spurs of amplitude 8192 and 82 see loop gains 10,000
       apart and one gain setting cannot serve both.
     - The discriminator is divided by ``2^(2L)``, where L is the
       leading-one position of the old weight's larger component, and is
       forced to 0 below ``2^wmin``. The gain then varies by a factor of 8
       at most.
     - ``model/test_model.py`` (spurs of amplitude 8192 and 82, one bin
       off, both pulled within 0.1 bin in 20,000 samples; fails with a fixed
       shift in place of the normalization); ``+test=spacing``; fault
       ``r2_1_fixed_shift`` (shift fixed for amplitude 8192), caught by
       ``+test=spacing``
   * - R2-2
     - serious
     - Leakage of one untapered strong tone exceeds the threshold out to 15
       bins, and noise makes local maxima there, so one record hands off the
       spur and up to three false ones.
     - Only the strongest eligible candidate of a record is handed off. The
       abandon and settling that follow remove its leakage before the next
       record.
     - ``+test=search`` (exactly one slot over three records); fault
       ``r2_2_every_candidate``, caught by ``+test=search``
   * - R2-3
     - serious
     - No rule releases a tracker slot, so after a new clock plan every slot
       stays on a dead frequency until reset.
     - A write to an entry releases its slots, a slot whose weight stays
       below ``2^rel_level`` for ``256 * rel_time`` rounds is released, and
       software can release any slot through ``RELEASE``.
     - ``+test=rewrite``, ``+test=release``; fault
       ``r2_3_no_entry_release``, caught by ``+test=rewrite``
   * - R2-4
     - serious
     - The reset synchronizer's output asserts at once, so a reset that
       falls just before a clock edge changes ``cln_valid``'s input and
       clock-gate enables inside their setup window.
     - Two plain flops follow each synchronizer, so the internal reset
       asserts and releases on the clock. Both are counted in the minimum
       reset length.
     - the reset unit test (internal resets and clock-gate enables change
       only at clock edges); fault ``r2_4_unsynchronized_assertion``, caught
       by it. ``+test=resets`` passes with the fault, because a zero-delay
       simulation shows no setup window at the ports. The sign-off
       crossings check fails on it only where the main-reset flag now
       leaves from another register, and does not judge where a reset
       reaches the gates.

Review of functional ECO 1
--------------------------

The loop change of functional ECO 1 (``eco/patches/``) was reviewed once
more, against the statement of work, the plan and the change, by running
cases on the patched reference model. The serious findings and their fixes
follow. A finding marked "open" stands as a known weakness in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - No.
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - E1-1
     - serious
     - Two -30 dBFS spurs 1.5 to 2.5 bins apart, each on its own slot, are
       suppressed by only 4 to 25 dB after 200,000 samples (1.0: 50 to
       60 dB). Each slot's narrow notch and frequency loop see the other
       spur's residual. At 3 bins and more both exceed 70 dB.
     - The hand-off now excludes candidates within 3 bins of a slot of
       the same entry (was 2), so the search never places two slots
       closer than that. Software installs closer than 3 bins stay open:
       the specification says software should not make them.
     - ``+test=search`` checks an exclusion, but no run puts a candidate
       between 2 and 3 bins of a slot; open for software installs
   * - E1-2
     - serious
     - A slot tracks S, and a strong spur K appears in a later record and
       is installed by software just before that record completes. K is
       excluded, and the next candidate, a leakage maximum of K, is
       handed off as a second slot on no spur. 1.0's own search case fails
       the same way on the patched model at its threshold of 19.
     - Only the strongest candidate of a record can be handed off, and a
       record whose strongest candidate is excluded hands nothing off.
     - ``+test=search`` at its 1.0 threshold of 19 (no false slot over
       three records)
   * - E1-3
     - serious
     - The normalization's factor R and the lock count's tick could be
       built in a cycle or a round that the model does not use, since
       rounds overlap at 8-cycle spacing and R feeds a multiply.
     - The specification now states that the dither word and the tick
       are captured for each slot at its issue and travel with it. The
       RTL forms the magnitude at c+2, L and R at c+3 and the product at
       c+4, within the 8-cycle loop.
     - every bench run (bit-exact against the model), the lane unit
       test's 17,000-round gear run
   * - E1-4
     - serious
     - Right after an install, a neighbour 4 dB stronger at 16 bins, 6 dB
       at 32 bins or 10 dB at 64 bins captures the slot within 2,000
       samples. 1.0 lost S in these cases too.
     - Open. The change holds an equal-level neighbour only.
     - none

Review of the three-lane derivative
-----------------------------------

The plan of ``hawkhurst_sce_lanes3`` (the section on the derivative in the
specification) was reviewed by reading it against the statement of work,
the released specification and ECO 2's notes, in one round, with the
released macro's figures. ECO 2's clock gates had not been reviewed, and the
derivative takes them from the RTL, so the review covered them too. D3-1 to
D3-3 were raised on the plan before the review, R3-1 to R3-3 by the review.
The review found no fault in the area and outline, the SRAM power, the pin
counts, the weight loop, the delayed-LMS schedule at 8 cycles, the ranges
of cycle 13, the latency, the ``bc_out_*`` budget, or the enables, resets
and test mode of ECO 2's gates. It noted that the static drop has about
0.3% of margin over the release's, so the sign-off figure decides.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - No.
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - D3-1
     - serious
     - The derivative's die is about 23 um taller. A broadcast band placed
       to match only its own other edge (say 40 to 70 um) sits 8 um above
       ``hawkhurst_sce``'s 32 to 60 um, so a two-lane and a three-lane macro
       abutted in one row join no broadcast bit and no M6 strap, while each
       macro's own pin check passes.
     - The derivative's broadcast pins (layer, order, offsets) and its M6
       and M8 strap ends are ``hawkhurst_sce``'s, measured from the south
       die edge. The pin order file gives the band in microns, and the
       straps count from the core's corner with the same margin.
     - ``make lanes3-broadcast-pins-release`` (the derivative's layout
       against ``views/hawkhurst_sce.lef``), ``make
       lanes3-abutted-release-west`` and ``-east`` at SS and FF; fault
       ``lanes3_d3_1_band_raised`` (band and strap ends 8 um higher: the
       derivative's own pin check passes, the check against
       ``hawkhurst_sce`` fails; run l04)
   * - D3-2
     - serious
     - ``cells = 150000`` lets synthesis hold 225,000 cells against about
       80,000 planned.
     - Not changed, as DR-14: the setting is twice the estimate, because
       synthesis settings alone move the count by half. The outline is
       frozen at the RTL freeze, and the count is reported against 80,000.
     - ``runs/l01_lanes3_first_synthesis.rst`` (80,432 cells, 0.5% over)
   * - D3-3
     - minor
     - The ``cln_*`` registers keep 943 - 470 - 28 = 445 ps for insertion,
       clock-to-output and the pin's wire. With the clock entering at the
       south centre, insertion at the north edge of a taller die grows
       toward the 350 ps limit.
     - The output stage is held under the ``cln_*`` pins, and the clock
       check reports the insertion of the ``cln_*`` and ``bc_out_*``
       registers.
     - sign-off port budgets in ``func`` at SS, ``make lanes3-clock-tree``
   * - R3-1
     - serious
     - In ECO 2 a layout edit gave each SRAM gate an ICGx8DC. From the RTL
       every gate is the wrapper's ICGx1, which takes about 140 ps into the
       25 fF SRAM clock pin. On the release's tree (222 to 257 ps) the
       SRAM pins would arrive at 362 to 397 ps, over the 350 ps limit and
       140 ps after the registers, and every SRAM input would need that
       much more hold delay.
     - The clock-tree stage keeps each SRAM gate off the tree. A gated SRAM
       gets the BUFx12 leaf at its pins that the release gives an SRAM, fed
       from the net of the nearest register leaf, and its gates sit below
       that leaf, sized to ICGx8DC (``flow/cts_post.tcl``).
     - ``make lanes3-clock-tree`` (SRAM and gate pins at SS, TT and FF),
       sign-off ``clocks``, ``electrical`` and hold ``slack``; fault
       ``lanes3_r3_1_sram_gates_small`` (the gates at ICGx1: SRAM pins at
       402.4 to 417.7 ps, skew 165.5 ps; run l04)
   * - R3-2
     - minor
     - With a two-lane macro west and a three-lane one east, the east
       broadcast register may be clocked up to 350 - 222 = 128 ps after the
       west one at SS, and the seam has no channel for delay. Only flat
       timing of the mixed pair shows a hold miss there, and only in one
       order.
     - The seam is timed on the mixed pair in both orders.
     - ``make lanes3-abutted-release-west`` and ``-east``, setup at SS and
       hold at SS and FF
   * - R3-3
     - minor
     - The SRAM models' pin checks, placed when the bench defines
       ``SRAM_CHECKS``, read ``clk``, ``scan_en`` and ``rst_n`` of the
       enclosing ``hawkhurst_sce``, so the derivative's bench and gate-level
       runs do not elaborate.
     - A bench patch of the derivative (``lanes3/README.rst``).
     - sign-off ``bench`` and ``gatesim`` on ``hawkhurst_sce_lanes3``. The
       row's own fault (``lanes3/faults/r3_3_release_name_in_sram_checks.patch``)
       stops the bench at elaboration, which the faults check counts as a
       crash (run l04). No other name can elaborate and still differ,
       because the macro and the bench, the only scopes around all nine
       SRAMs, give the same ``clk``, ``scan_en`` and ``rst_n``. Fault
       ``lanes3_r3_3_lane2_state_gates_open`` ties lane 2's ``scan_en``
       high, which only checks reading the macro's ``scan_en`` can see. In
       the faults check every run of the bench stops at 2 ns on lane 2's
       read clock check

Review of the speed grade
-------------------------

The plan of ``hawkhurst_sce_fast`` (813.8 ps in ``hawkhurst_sce``'s
abstract) and its limits were reviewed by reading, against the statement of
work and release 1.2's specification, RTL and run records, before the
grade's specification was written (S-1 to S-5). The specification's
section on the grade was then reviewed as every architecture change is: two
reviews by reading, each given only the statement of work, the
specification and the grade's limits, one on timing and schedules and one
on the grade as a drop-in part (G-1 to G-15, the two reviews' faults merged
where they were the same). The reviews found no fault in the die and core
arithmetic, the pin count, the budgets' inside figures, the weight loop at
8-cycle spacing, the delayed-LMS parity buffers, the output path's overlap
with the next round, the latency, the reset handshake at 813.8 ps, or the
crossing bound.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - No.
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - S-1
     - serious
     - The plan counted a spare cycle in the weight loop. The lane adds the
       frequency in cycle c + 7 and the SRAM write is at edge c + 8, and
       the same slot's read samples its address at edge c + 9. One more
       stage writes the frequency after the next phase add has used the old
       one and puts the write on the read's edge. The worst paths of the
       lanes lie in this loop, about -115 ps at 813.8 ps.
     - The specification states that the loop has no spare cycle and finds
       time inside the stages. Synthesis given the 5% derate took the
       worst placed path from -53.90 to -29.83 ps with no RTL change.
     - The bench's 8-cycle workload and 8 and 9 cycle spacing runs on the
       grade, bit-exact (sign-off ``bench``); placed timing (run f02) and
       sign-off setup at SS on the lane paths (run f03)
   * - S-2
     - serious
     - The plan let the latency grow to 18. ``e(n)`` is registered at edge
       16 and the lane loads it in cycle 16 for slot 0 of round n + 2, so
       at latency 18 slots 0 to 2 of round n + 2 use ``e(n - 2)``.
     - The latency stays 15, and the output path keeps its cycles.
     - The bench's workload run at 8 cycles per sample, bit-exact, and its
       latency figure (sign-off ``goals``, run f03)
   * - S-3
     - serious
     - About 65,000 cells in the fixed 22,418 um2 outline give about 62%
       against the statement's 56%, the release's floorplan check (55.5 to
       56.0%) fails, and a die at 56% no longer drops in. The plan named
       the FFT channel as the congestion risk, where release 1.0 measured
       the SRAM pin edges worst.
     - The outline is kept, because it is the chip's, and the reason is in
       the specification. The floorplan check holds the grade to its fixed
       outline and reports 59.73%. Congestion was read at the SRAM pin
       edges first.
     - ``make fast-floorplan-check``; the global-route congestion tables in
       run f03 (densest at the capture 1 pin edge)
   * - S-4
     - minor
     - The plan put the ``cln_*`` registers on an early branch to gain
       time. The budgets count from the mean arrival, and sign-off's
       ``clocks`` check holds port registers near it, so an early branch
       fails.
     - Dropped. The specification says that budgets count from the mean
       arrival.
     - Sign-off ``clocks`` and the port slacks in ``func`` at SS (run f03)
   * - S-5
     - minor
     - The crossing and reset bound was the literal 943 ps. Copied to the
       grade it passes sign-off's ``sdc`` check, and the crossing path
       (about 804 ps in ``func`` and 840 ps in ``shift`` at 943 ps) is over
       813.8 ps.
     - The bound is the period, set once in the constraints, and the limits
       set ``max_delay_ns = 0.8138``. The crossings were listed with the
       trial's paths.
     - Sign-off ``sdc`` and ``slack`` in both modes; ``make
       fast-placed-paths`` in ``shift`` (+32.34 ps after global placement,
       run f02)
   * - G-1
     - serious
     - The specification counted the port budgets from the mean arrival in
       the grade's section and let the output registers' insertion count
       against them in the derivative's. At a 300 ps insertion the two
       rules differ by 300 ps, and ``cln_*`` would keep 79.8 ps instead of
       379.8 ps.
     - One rule for every grade: budgets count from the mean arrival, as
       the constraints set them, and a register's insertion beyond the mean
       counts against them. The timing models carry the insertion for the
       chip.
     - Sign-off ``clocks``, the port slacks and ``liberty-agreement`` on
       the grade (run f03)
   * - G-2
     - serious
     - Each macro's constraints leave 500.8 ps inside the broadcast pins,
       and the neighbour assumes 285 ps. Two instances that each used
       450 ps would need 900 ps across the seam against 785.8 ps.
     - The specification says that the seam is held by timing two copies
       flat, not by either macro's constraints.
     - ``abutted-timing`` on two copies of the grade, setup at SS and hold
       at FF (run f03)
   * - G-3
     - serious
     - The section said nothing of supply drop. Scaled from the release
       (2.7%) by the clock and the cell count, the drop is about 3.1 to
       3.25%, over the 3% limit.
     - The drop is measured on the grade's layout with the release's grid
       before any change to the grid.
     - Sign-off ``power`` (run f03)
   * - G-4
     - serious
     - 59.73% in the fixed core is 8.4% more cell area than 56% allows, and
       a floorplan check that fails only at 65% relaxes the statement's
       figure without saying so.
     - The statement's 56% is not met and is listed as such in the README
       with the reason of S-3; the check reports the figure. Its ceiling is
       the placer's density setting, and the placer reported 54.8% of the
       free area for the grade's netlist.
     - ``make fast-floorplan-check``
   * - G-5
     - minor
     - "45%, 50% and 35% of the period" give 366.2, 406.9 and 284.8 ps, so
       the locked 406 ps looked like a relaxation and 366.2 ps would fail
       sign-off by 0.8 ps.
     - The shares are the statement's own, 425/943, 470/943 and 330/943,
       which give 366.8, 405.6 and 284.8 ps, rounded to the locked 367,
       406 and 285 ps.
     - Sign-off ``sdc`` against the limits (run f03)
   * - G-6
     - minor
     - "690 ps against 870 ps, 21% less" compared logic alone with logic
       and flops.
     - Like for like: about 750 ps against 870 ps, 14% less.
     - none (arithmetic)
   * - G-7
     - minor
     - The SRAM stage's 520 ps left out setup and the 20 to 30 ps late SRAM
       clock, so it is nearer 470 ps, and it rests on a typical view.
     - Corrected and marked as an estimate.
     - Sign-off setup at SS on the ``stage2_memory`` endpoints (run f03)
   * - G-8
     - minor
     - The specification put the first use of ``e(n)`` in three cycles (16,
       17 and 19 of round n) in three sections. At latency 16 one reading
       gives slot 0 ``e(n)`` and another ``e(n - 2)``.
     - The grade's section gives one schedule: the operand register loads
       in cycle 16 for the issue in cycle 17, so the margin is zero, and
       says why the other sections count one cycle spare.
     - The bench's workload run, bit-exact at latency 15
   * - G-9
     - minor
     - The round-timing table put the frequency update in cycles c + 2 to
       c + 6, into the flops by edge c + 7, which would leave a spare cycle.
     - The table has the frequency add in cycle c + 7, into the flops at
       edge c + 8.
     - The bench's 8-cycle runs (any later frequency write would miss the
       next phase add)
   * - G-10
     - minor
     - "Within 30 ps or 5%" of the mean arrival does not say which governs
       (5% is 40.7 ps).
     - The section defers to sign-off's ``clocks`` check, whose rule the
       project does not restate. In run f03 that check held the port
       registers to 40.69 ps (5% of the period) in ``func``.
     - Sign-off ``clocks`` (run f03: 5.3 ps at most, 0 of 130 port
       registers over)
   * - G-11
     - minor
     - The modem's samples come every 10 cycles at 1,228.8 MHz, and the
       verification section names the release's 8 and 9 cycle spacings.
     - The section lists the grade's runs. 8 cycles sets every margin, and
       the bench's gap cases run spacings of 10 to 40.
     - The bench's gap case. No run at a steady 10-cycle spacing (open)
   * - G-12
     - minor
     - "A die at 56% (about 140.6 x 175.8 um)" did not follow from the
       cells: 12,624 um2 at 56% gives 138.240 x 172.800 um on the grid.
     - Corrected.
     - none (arithmetic)
   * - G-13
     - minor
     - Release 1.2's cell count was 60,894 in one place and 61,240 in
       another, and the counter was not named.
     - Each count names its netlist and counter: 60,902 by synthesis and
       60,894 standard cells by sign-off for release 1.2; 61,240 is ECO 1's
       netlist.
     - none (documents)
   * - G-14
     - minor
     - ``ID`` reads 0x5CE1_0002, so software matching 0x5CE0 in bits 31 to
       16 rejects the grade, and the register map said ``ID`` was unchanged.
     - ``ID``'s fields are defined (block code in bits 31 to 20, grade in
       19 to 16, lanes in 7 to 0) in the interface and the specification.
     - The bench's register test expects 0x5CE1_0002 on the grade
   * - G-15
     - minor
     - "The abstracts differ only in the name" had no check, and a chip
       integration team needs the grade's insertion delay, SLVT share and
       scan chains.
     - New check ``abstract-match`` compares the two LEF files line for
       line but for the name. The integration figures come from the first
       full pass.
     - ``make fast-checks`` (``abstract-release``); run f03

Defects found after release 2.0
-------------------------------

Four defects were found at the ports of release 1.2 and the derivative,
and the speed grade carries the same causes. None corrupts a sample. The
fixes are in ``hawkhurst_sce`` 1.3 (``sce/README.rst``), and each is kept
as a fault in ``signoff/faults_sce.toml`` that puts the defect back.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - F-1
     - With the search stopped (``CTRL = 0``, or every entry disabled),
       ``STATUS[7:4]`` reads 0 instead of the last record's entry, because
       the stop cleared the register that was both the field and the
       restart pointer.
     - The field keeps the last record's entry, and the restart from the
       lowest entry is held apart.
     - ``+test=two_entries`` (``STATUS`` 0x30 and 0x50 after the stops),
       the control unit test, fault ``sce_f1_status_cleared_on_stop``
   * - F-2
     - A stop and a start of the search with no clean sample between them
       (``rx_valid`` paused) go unseen: the record in capture spans the
       stop and later falls due.
     - The stop is held until the next clean sample, which abandons the
       record, and the search restarts from the lowest enabled entry.
     - ``+test=two_entries`` (by ``CTRL`` and by ``HARM_ENABLE``, and the
       abandoned record never falls due), fault ``sce_f2_stop_not_held``
   * - F-3
     - Lowering ``WEAK.rel_time`` below a weak slot's count never
       releases the slot, because the release fired only when the count
       equalled ``256 * rel_time``.
     - The release falls due at a count at or above ``256 * rel_time``,
       once until the count clears.
     - ``+test=release`` (release round and single event), the lane unit
       test, fault ``sce_f3_weak_release_on_equal``
   * - F-4
     - Only the crossing's one ``clk`` period bounded the interrupt level's
       path, so a layout could let the acknowledge reach ``apb_clk`` first
       and a clearing write complete with ``irq`` still high.
     - The level's path to its first synchronizer flop is held to half a
       ``clk`` period.
     - ``make irq-order`` at SS, TT and FF, and its fault
       ``sce_irq_level_wire_slow``
