Tracking cases on release 1.0
=============================

This is the record of the tracking fault that the first ECO is to remove.
Release 1.0 holds a software-installed spur at -30 dBFS when it is alone,
but white noise of the same power, or an uncancelled spur of the same level
16 bins away, pulls the slot's frequency word far from the spur.

We ran the ECO's tracking cases on the reference model and the RTL of
release 1.0 at commit ``49bda28``, whose ``rtl/``, ``model/``, ``tb/`` and
``design.json`` equal those of ``9a2ee0c``. The cases, the model script and
the long RTL bench come with ``eco/patches/20-tracking-cases.patch``, which
only adds files, so the copy that was run is release 1.0 with those files
added::

    make tracking-cases-1.0

The patched ``tb/README.rst`` gives the stimulus and the limits. In short, a
spur S at -30 dBFS is installed in slot 0 one bin above its frequency, at
the reset register values, and each case runs 200,000 samples. Case ``n``
has S alone, ``a`` adds complex white Gaussian noise of S's power, ``b``
adds a spur of S's level 16 bins above S that no slot tracks, and ``c``
adds both. The slot's frequency word must stay within 0.5 bin of S from
sample 20,000 on, and S must be suppressed by 30 dB in ``n`` and ``b`` and by
20 dB in ``a`` and ``c``, over the last 100,000 samples.

Results
-------

Every cleaned sample of the RTL equalled the model's in all four cases, and
the RTL bench, reading ``g_lane[0].u_lane.frequency_q[0]`` once per sample,
gave the model's figures to the last digit printed.

.. list-table::
   :header-rows: 1

   * - Case
     - Worst frequency error from sample 20,000 (bins)
     - Suppression over the last 100,000 samples (dB)
     - Suppression before sample 20,000 (dB)
     - Limits
     - Result
   * - ``n``
     - 0.009
     - 91.44
     - 89.50
     - 0.5 bin, 30 dB, 30 dB before 20,000
     - passed
   * - ``a``
     - 9.495 (sample 186,234)
     - 55.86
     - 49.14
     - 0.5 bin, 20 dB
     - failed on the frequency
   * - ``b``
     - 62.455 (sample 193,109)
     - 27.06
     - 21.22
     - 0.5 bin, 30 dB
     - failed on both
   * - ``c``
     - 74.362 (sample 111,173)
     - 20.01
     - 20.21
     - 0.5 bin, 20 dB
     - failed on the frequency

From the RTL log of case ``b``::

    tracking build/tracking/1.0/tracking_b: 200000 samples, 0 cln_data differ from the model
    tracking build/tracking/1.0/tracking_b: worst frequency error 62.455 bins at sample 193109 (limit 0.500 from sample 20000)
    tracking build/tracking/1.0/tracking_b: suppression 27.06 dB over the last 100000 samples (limit 30.0), 21.22 dB before sample 20000
    TRACKING FAIL at 1509032.921 ns: the tracking figures miss their limits

In ``a`` the projection over 100,000 samples meets its limit although the
frequency word wanders by up to 9.5 bins, because the weight follows the
spur's phase and the wander averages out of a long projection. The
frequency limit is what fails there. In ``b`` the word sits a few bins
toward the neighbour for most of the run and swings as far as 62 bins
from S. ``c`` meets its suppression limit by 0.01 dB only.

The model took 17.6 s for the four cases (3.8 to 4.6 s each). The simulator
took 0.7 to 1.2 s for each RTL case of 1.6 million ``clk`` cycles, build
included, in four states.

The bench's pull run
--------------------

``eco/patches/30-bench-pull.patch`` adds ``+test=pull`` to the bench, which
shows the same pull within 10,240 samples at the ports alone. We ran the
bench with both patches through the sign-off command's ``bench`` check on
the same commit (``signoff run signoff/hawkhurst_sce.toml --only
lock,design,bench``). The ten runs of 1.0 passed, and the pull run failed
with its default limit of 30 dB in every window that starts at sample 4,096
or later. The windows span 2,048 samples.

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Window suppression from sample 0 (dB)
     - Worst judged window (dB)
     - Miss against 30 dB
   * - 16 bins above
     - 23.3, 21.0, 20.8, 21.4, 21.4
     - 20.8
     - 9.2 dB
   * - 16 bins below
     - 18.6, 19.6, 19.9, 20.1, 19.6
     - 19.6
     - 10.4 dB

The same binary with ``+pull_loop=00180808`` (a narrower loop, ``kp_shift``
8 and ``ki_shift`` 24) passed, with 33.0 and 33.2 dB in its worst judged
windows, so the run tells a loop that holds from one that is pulled. The
eleven runs took 17.5 s together, the pull run 0.72 s of it (174,909
``clk`` cycles).

Checks seen to fail
-------------------

* The model script exits with 1 on release 1.0's model (above).
* The RTL bench fails cases ``a``, ``b`` and ``c`` on release 1.0's RTL
  (above).
* With the frequency word of slot 1, which nothing installs, the RTL bench
  fails case ``n`` on the unknown word from the first sample.
* With one line of ``exp.hex`` of case ``n`` changed in its last digit, the
  RTL bench fails on ``strobe 150000: cln_data 00020000, the model gives
  00020001``.
* The pull run fails on release 1.0's RTL (above).

Not run
-------

The tracking cases and the pull run have not been run on the ECO, whose
loop change is not yet in ``eco/patches/``. The pull run's limit stays at
30 dB until that change is measured. The gate-level runs, coverage and
mutants of the patched bench were not run.
