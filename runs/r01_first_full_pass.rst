First full pass to GDS and sign-off
===================================

Commit ``163e41f`` with the sign-off configuration's main-reset crossing
and ``apb_penable`` allowance added (committed with this record). The flow
ran from synthesis to the final database in 2 minutes 23 seconds on
8 threads, and ``make signoff`` took 20 minutes 25 seconds.

Layout
------

* Die 134.352 x 167.940 um, 59.4% utilization after placement, repairs and
  taps (55.85% at the floorplan). 63,436 placed cells, 9,250 um2 of cells.
* Router violations 0, DRC 0 (47,447 stock markers), LVS passed.
* Setup slack +16.7 ps at SS, hold slack +3.8 ps at FF, in both modes.
* Static drop 1.08% (7.6 mV), power 56.4 mW on the workload run.

The sign-off report's failing lines::

    FAIL  structure    fail unread_input: ... apb_paddr[0], apb_paddr[1]
    FAIL  crossings    fail reset/rst_n: rst_n reaches u_acquire.u_clock_gate.u_icg.ENA,
                       which is no flip-flop ... and 1546 more
    FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer or pad
                       between: scan_out[0] ...
    FAIL  clocks       fail slew/func/TT: 76.66 ps (at most 60),
                       g_lane[1].u_lane.stage4_estimate_i[12]$_DFF_P_/CLK; 75 of 9235 pins over
    FAIL  bench        fail run/test=search: read of 080 returned 23451300, expected 00000000
    ERROR coverage, mutants, and FAIL gatesim: the same three testbench runs
    ERROR record       runs/signoff.csv has no row for hawkhurst_sce

The project's own checks passed for the clock tree (insertion 286.9 ps,
skew 44.0 ps over 9,187 sinks), SLVT share (10.3%), broadcast pins and seam,
abutted timing (worst seam slack +92.6 ps hold at FF), scan shift (16
chains) and the four-state reset. The Liberty agreement failed: the models
differ from the macro's own timing by up to 24.6 ps at SS, 17.9 ps at TT and
13.6 ps at FF, all on ``bc_out_*`` outputs.

Diagnosis and fixes
-------------------

* The testbench's ``search``, ``two_entries`` and ``tones`` runs compare
  register reads against the bench's own copy of the slot registers, which
  a hand-off does not update. The RTL returns the model's values. The bench
  is being corrected; coverage, mutants and gate-level runs follow it.
* Synthesis merged the reset synchronizer's test bypass into the logic
  behind it (an ``OA222`` with ``rst_n`` on two inputs), so case analysis
  on ``test_mode`` no longer closes the path. The synchronizer is now kept
  as its own module with its borders.
* The gate that joins each chain's end to ``scan_out`` drove the port
  directly. The stitch script now puts a buffer between them.
* 75 register clock pins had 61 to 77 ps of slew at TT. The tree builder's
  clusters are cut to 16 sinks within 30 um.
* ``apb_paddr[1:0]`` are unread by design and are listed.
* The Liberty models leave out the wire from each output buffer to its
  port. This is still open.
