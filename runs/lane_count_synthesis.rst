Lane count at synthesis
=======================

The top parameter ``LANES`` sets the number of canceller lanes, each of 8
spurs. The plan takes 2 lanes (16 spurs) and the specification accepts 1 to
3. The lane count was chosen at the first synthesis, but that run left no
record here, so DR-14 had nothing to point to. We ran the comparison again
for this record.

These runs were made now, on the frozen RTL, and not at the first
synthesis. The RTL is the one frozen at commit ``cd8f283`` (unchanged since
``a06b6ce``), built at commit ``f9762f0``, whose only change to synthesis is
the make variable ``SYNTH_PARAMETERS`` that overrides a top parameter. Each
lane count went into a build folder of its own at the 943 ps clock, two runs
side by side on 4 threads each::

    make synth BUILD=build/lanes_1 THREADS=4 SYNTH_PARAMETERS=LANES=1
    make synth BUILD=build/lanes_2 THREADS=4 SYNTH_PARAMETERS=LANES=2
    make synth BUILD=build/lanes_3 THREADS=4 SYNTH_PARAMETERS=LANES=3

Each run took 7 to 10 seconds. None was placed or routed.

The default build is unchanged. ``make synth`` without the variable and the
run at ``LANES=2`` both wrote a netlist identical, byte for byte, to the one
behind the current layout (SHA-256 ``e7e24356...``), with the same
``units.txt``, register record and timing estimate. Only the run time and
peak memory in the summary differ.

Results
-------

Cells count every instance of the netlist, the SRAMs included, as
``units.txt`` does. The standard cells leave the SRAMs out, as the sign-off
command's size check does (56,281 at ``LANES = 2`` in r02, the same
netlist). Area is the synthesized cell area, before scan flops, buffering
and the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LANES = 1``
     - ``LANES = 2``
     - ``LANES = 3``
   * - Spurs
     - 8
     - 16
     - 24
   * - Cells
     - 38,910
     - 56,289
     - 73,728
   * - SRAMs among them
     - 7
     - 8
     - 9
   * - Standard cells
     - 38,903
     - 56,281
     - 73,719
   * - Against the 50,000 estimate
     - -22.2%
     - +12.6%
     - +47.4%
   * - Registers
     - 6,499
     - 9,238
     - 11,977
   * - Area, cells and SRAMs (um2)
     - 8,355.7
     - 11,029.1
     - 13,696.8
   * - Area, standard cells (um2)
     - 5,374.5
     - 7,818.6
     - 10,256.9
   * - Slack at 943 ps, synthesis estimate of the layout
     - -2 ps
     - -3 ps
     - -9 ps
   * - Latest path in that estimate
     - ``u_acquire`` mixer
     - ``u_acquire`` mixer
     - a lane's discriminator
   * - Worst slack, ideal clocks, before buffering
     - -191.5 ps
     - -253.1 ps
     - -329.7 ps
   * - SLVT share
     - 10.1%
     - 10.9%
     - 9.7%

The layout estimate is the slack figure to read. At ``LANES = 2`` its miss
of 3 ps became +41.0 ps at SS after routing (r02), so a miss of this size
was closed by the layout's repair. The slack with ideal clocks is taken with
wire loads by fan-out and before any repair, with the high-fanout nets still
unbuffered, and it does not forecast the routed slack. At three lanes the latest path runs
inside a lane, from ``stage3_old_i`` to ``stage4_rotation_low`` (the first
product of the discriminator), rather than in the acquisition mixer.

Cells by unit, from ``units.txt`` (SRAMs counted in their unit):

.. list-table::
   :header-rows: 1

   * - Unit
     - ``LANES = 1``
     - ``LANES = 2``
     - ``LANES = 3``
   * - ``g_lane[0].u_lane``
     - 16,669
     - 16,482
     - 16,497
   * - ``g_lane[1].u_lane``
     -
     - 16,482
     - 16,497
   * - ``g_lane[2].u_lane``
     -
     -
     - 16,497
   * - ``u_acquire``
     - 6,231
     - 6,249
     - 6,258
   * - ``u_control``
     - 5,716
     - 6,733
     - 7,594
   * - ``u_fft``
     - 5,445
     - 5,425
     - 5,414
   * - ``u_peak``
     - 3,492
     - 3,483
     - 3,482
   * - ``u_output``
     - 616
     - 694
     - 748
   * - ``u_apb_bridge``
     - 391
     - 391
     - 391
   * - ``u_input``
     - 218
     - 218
     - 218
   * - ``u_broadcast``
     - 98
     - 98
     - 98
   * - ``u_main_reset``, ``u_apb_reset``
     - 9, 9
     - 9, 9
     - 9, 9
   * - top level
     - 16
     - 16
     - 16
   * - Total
     - 38,910
     - 56,289
     - 73,728

Each lane adds about 17,400 cells, 2,739 registers and 2,670 um2: the lane
itself, 860 to 1,020 cells of slot bookkeeping in the control unit and one
more lane sum in the output stage. The shared units move by up to 31 cells
between counts, and the single lane is 187 cells larger than each of two.
Logic is optimised across the kept unit borders, which can move cells from
one unit to another, but we did not trace these differences.

The plan quotes the first synthesis at 56,680 cells and 9,235 registers for
two lanes, and about 40,000 cells for one. The frozen RTL gives 56,289 and
9,238, and 38,910 for one lane.

Lane choice
-----------

``LANES = 2`` stays, as planned:

* It is the planned size of 16 spurs.
* Its 56,281 standard cells come nearest the estimate of 50,000: 6,281
  above it, where one lane falls 11,097 below.
* Three lanes stay under the ceiling of 100,000 cells but are 47% above the
  estimate, and have the largest estimated miss of the three.

The outline was frozen at two lanes, so this record confirms that choice
and changes nothing in the design.

Equivalence and warnings
------------------------

We ran ``make equivalence`` in each folder with the same ``SYNTH_PARAMETERS``,
which gives the parameter to the reference RTL too. At 1 and 2 lanes the
netlist was proven equal to the RTL in about 20 seconds each. At 3 lanes the
check ended without an answer (exit 2) in each of two runs, after 516 and
570 seconds. It found no relation between the registers of the two sides,
and its report leaves 48,881 compare points undecided. This is a failed
check, and its cause was not traced.

At 3 lanes synthesis also warned that the control unit's reads of
``slot_freq_q`` and ``slot_entry_q`` by the 5-bit ``walk_slot_q`` can pass
the end of their 24 entries. The index wraps at the last slot once a walk
starts, and the values it picks are used only while ``pick_valid_q`` is
high, so the read past the end is not reached in use. At 1 and 2 lanes the
arrays have 8 and 16 entries and the warning does not arise. Whether this
read is behind the unanswered equivalence check was not looked into.

Not run
-------

Layout, sign-off and the testbench were not run at 1 or 3 lanes. The
figures at those counts are synthesis figures only, and they rest on the
same typical-only SRAM views as every other run.
