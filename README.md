# Hawkhurst-SCE

Hawkhurst-SCE is the spur acquisition and cancellation engine of one receive
chain of a handset modem. It subtracts an adaptive estimate of each
clock-harmonic spur from every baseband sample, and searches for new spurs
with a 1,024-point FFT around each predicted harmonic. It is delivered as
two arrayable ASAP7 hard macros, each closed at 943 ps (1.06 GHz) at SS,
and a faster grade of the two-lane macro is in development:

- `hawkhurst_sce`: two canceller lanes, 16 spurs, eight SRAMs,
  133.920 x 167.400 um. Its current version is release 1.2, which is power
  ECO 2 on functional ECO 1 on release 1.0; the three are signed off as
  `hawkhurst_sce`, `hawkhurst_sce-eco1` and `hawkhurst_sce-eco2`.
- `hawkhurst_sce_lanes3`: three lanes, 24 spurs, nine SRAMs,
  152.928 x 191.160 um, with the same ports, clocks, modes, budgets and
  broadcast band, so that the two macros abut in one row in either order
  ([lanes3/README.rst](lanes3/README.rst)).
- `hawkhurst_sce_fast`, in development: release 1.2's function at
  1,228.8 MHz (813.8 ps at SS) in `hawkhurst_sce`'s outline and abstract.
  Its first full pass is on record and its RTL is frozen; its closure and
  release are the next step ([fast/README.rst](fast/README.rst)).

![A mixed row: hawkhurst_sce (release 1.2) west of hawkhurst_sce_lanes3, south edges aligned; cells coloured by unit, SRAMs outlined with their pin side dark, pins by interface](doc/layout_row.png)

The picture (`make row-picture`, from the final DEFs of run r10) shows
release 1.2 west of the derivative, as a chip may place them. Each
layout's own picture is in `doc/` (`layout.png`, `layout_eco1.png`,
`layout_eco2.png`, `layout_lanes3.png`, and the speed grade's `layout_fast.png`).

Documents: the specification [doc/plan.rst](doc/plan.rst), the ports and
registers [doc/interface.rst](doc/interface.rst), the integration notes for
both macros and the speed grade [doc/integration.rst](doc/integration.rst), the design reviews
[doc/design_review.rst](doc/design_review.rst), the releases with their
commits and each configuration's detail [doc/releases.rst](doc/releases.rst),
and the run records [runs/](runs/README.rst).

## Release 2.0

Release 2.0 is commit `a1413b4`. One `make signoff
SIGNOFF_FLAGS=--release` from a fresh clone of `3e93135` rebuilt all four
configurations and signed them off with the sign-off command's release
bars (run r10, [runs/r10_release_2_0.rst](runs/r10_release_2_0.rst)). The
commits from `3e93135` to `a1413b4` change only documents, records and
`runs/results_table.py`, which prints the released columns of the table
below from the run.
Every figure of the released columns is from run r10, and the speed
grade's column is from its first full pass, run f03 (not released). Paths
into the SRAMs, power and drop rest on the SRAMs' typical-only views and
the specification's assumed macro power, so those figures are estimates.

| Target | Limit | `hawkhurst_sce` 1.0 | ECO 1 (1.1) | ECO 2 (1.2) | `hawkhurst_sce_lanes3` | `hawkhurst_sce_fast`, run f03 | Measured by |
|---|---|---|---|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS without `--release` (recording run; the first attempt failed `record` alone) | `signoff run` |
| Setup at SS, 943 ps (813.8 ps for the grade), 5% OCV, 28 ps uncertainty: func / shift | 0 | +47.8 ps / +123.3 ps | +13.1 ps / +85.7 ps | +14.6 ps / +85.7 ps | +48.5 ps / +150.0 ps | +30.8 ps / +84.1 ps at 813.8 ps | sign-off `slack` |
| Hold, 10 ps uncertainty: FF / SS | 0 | +4.2 ps / +19.7 ps | +1.3 ps / +16.6 ps | +4.7 ps / +16.6 ps | +4.8 ps / +12.2 ps | +5.8 ps / +22.8 ps | sign-off `slack` |
| `clk` insertion / skew at SS, every sink | 350 / 80 ps | 253.5 / 31.6 ps | 254.0 / 31.8 ps | 257.4 / 35.1 ps | 306.5 / 54.3 ps | 279.4 / 53.0 ps | `make clock-tree` |
| Clock-pin slew at TT | 60 ps | 22.1 ps | 42.0 ps | 42.0 ps | 22.2 ps | 26.8 ps | sign-off `clocks` |
| SLVT share of cells | 35% | 15.1% | 19.2% | 19.2% | 17.4% | 24.0% | `make vt-share` |
| Die area (height 1.25 x width) | 22,419 um2 two-lane, 29,234 um2 three-lane | 22,418.2 um2 | 22,418.2 um2 | 22,418.2 um2 | 29,233.7 um2 | 22,418.2 um2 | sign-off `placement`, `goals` |
| Static IR drop, VDD / VSS | 3% | 1.00% / 1.02% | 1.01% / 1.04% | 1.00% / 1.03% | 1.05% / 0.95% | 1.12% / 1.15% | sign-off `ir` |
| Workload power at TT (estimate) |  | 56.7 mW | 60.5 mW | 53.9 mW | 72.6 mW | 59.9 mW | sign-off `power` |
| Throughput / latency | 8 / 18 cycles | 8 / 15 | 8 / 15 | 8 / 15 | 8 / 15 | 8 / 15 | sign-off `bench` |
| Synthesized standard cells | 100,000 two-lane, 150,000 three-lane | 56,281 | 61,240 | 60,894 | 80,590 | 63,318 | sign-off `size` |
| Liberty against the macro's own timing, worst corner | 10 ps | 0.6 ps | 0.6 ps | 0.6 ps | 0.9 ps | 0.5 ps | `make liberty-agreement` |
| Views' SDC against sign-off, both modes, every corner | 1 ps | 0.17 ps | 0.19 ps | 0.19 ps | 0.22 ps | 0.13 ps | `make views-check` |
| Seam hold at FF, two copies abutted | 0 | +91.4 ps | +93.4 ps | +92.1 ps | +66.6 ps | +81.3 ps | `make abutted-timing` |
| Broadcast pins and strap ends | identical at both edges | identical | identical | identical | identical | identical, and the whole abstract but for its name | `make broadcast-pins` |
| Scan shift, 16 chains | every chain flushes | 91 to 610 flops | 91 to 629 flops | 91 to 629 flops | 91 to 821 flops | 91 to 629 flops | `make scan-shift` |
| DRC, LVS | clean | passed, passed | passed, passed | passed, passed | passed, passed | passed, passed | sign-off `drc`, `lvs` |
| Coverage: lines / branches | 90% / 90% | 100.0% / 99.6% | 100.0% / 99.8% | 100.0% / 99.5% | 100.0% / 99.3% | 100.0% / 99.5% | sign-off `coverage` |
| Mutants caught: all modules / control logic | 85% / 70% of 30 / 20 | 26 of 30 / 18 of 20 | 29 of 30 / 16 of 20 | 29 of 30 / 15 of 20 | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | sign-off `mutants` |
| Faults planted in the run | each caught | 19 of 19 | 3 of 3 | 3 of 3 | 11 of 11 | none listed yet | sign-off `faults` |

The table's own checks are the project's (`make clock-tree` and the rest,
run by `make signoff` on each configuration's layout); the derivative's
also pair it with release 1.2: its pins and strap ends against
`hawkhurst_sce`'s abstract, and the seam with release 1.2 to the west
(hold at FF +57.9 ps) and to the east (+99.4 ps). Each configuration's
detail and history is in [doc/releases.rst](doc/releases.rst).

### Closed in release 2.0

- The derivative is signed off: `record` (its figures in
  [runs/signoff.csv](runs/signoff.csv), run l04), `faults` (11 planted and
  caught, among them review rows D3-1 and R3-1) and `rebuilt` (its LEF and
  three Liberty models in `views/lanes3/`)
  ([runs/l04_lanes3_closure.rst](runs/l04_lanes3_closure.rst)).
  `signoff/pending` is empty.
- Its hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
  an SDC for each mode and corner, pin order) are built from the
  signed-off layout, with the models within 0.9 ps of its own timing and
  the views' SDC within 0.22 ps of sign-off. The integration notes cover
  both macros: outline and pins, mixed rows, clock insertion at SS, TT and
  FF with the difference that a shared tree must absorb, output launch
  times, supply and drop, power, and which view serves which corner and
  mode.
- One run signs off all four configurations. `make signoff` builds the
  layouts first, the release's chain beside the derivative, then signs the
  configurations off two at a time. Its first run (r09) failed ECO 2,
  because a setting on the sign-off makes' command line made two of them
  rebuild release 1.0's layout at once; the setting now goes in their
  environment (both runs are in the r10 record).
- The three released final DEFs are byte-identical to release 1.2's.

## Since release 2.0

### Speed grade: first full pass

- `hawkhurst_sce_fast` is built from release 1.2's sources and three
  patches (name and `ID` 0x5CE1_0002, the 813.8 ps clock and its budgets,
  synthesis given the constraints' 5% derate), in `hawkhurst_sce`'s
  outline with the release's floorplan scripts unchanged. Its
  specification is the section on the speed grade in
  [doc/plan.rst](doc/plan.rst), reviewed in rows S-1 to S-5 and G-1 to
  G-15 of [doc/design_review.rst](doc/design_review.rst).
- The first synthesis gave 63,326 cells against the plan's 65,000, which
  fill 59.73% of the fixed core (run f01). After global placement the
  worst endpoint was -53.90 ps, then -29.83 ps with the derate given to
  synthesis, within the 5% aim of -40.7 ps, with no RTL change (run f02).
- The first full pass (run f03, at `c0277c3`): every sign-off check of the
  design, timing and layout passed in both modes, with setup +30.8 ps and
  hold +5.8 ps, and every project check passed on its layout, its abstract
  equal to `hawkhurst_sce`'s but for the name. It failed `record` only,
  because `runs/signoff.csv` held no row for the grade; the recording run
  on the same build wrote the rows and gave SIGNOFF PASS (without the
  release bars). `signoff/pending` holds no row for the grade.
- The grade's RTL is frozen: the pass called for no RTL change.
- The four released layouts were rebuilt from a fresh clone after the
  shared changes, and their final DEFs are byte-identical to release
  2.0's (run r11).

### Closed from the release 2.0 review

- Releases are named by commit in [doc/releases.rst](doc/releases.rst)
  (the delivered repository holds no tag), which replaces
  `doc/releases.md`, and run r10's record quotes paths relative to the
  clone.
- `views-check` and `reset-random` each fail on a planted fault in release
  1.0's faults list (an output budget of a views SDC 2 ps late against run
  r10's slacks, and PLAN left out of the main reset), both caught in a
  scratch copy whose build held the views (21 of 21 faults caught).
- Review row R3-3 now has a counted fault: lane 2's state-memory gates
  held open, which only the SRAM pin checks see. The row's own case
  cannot elaborate under any name, and the row says why.

## Open and known

- The speed grade is not signed off for release: no fault is planted in
  its configuration, its hand-off views are built but not committed, and
  `--release` was not run. It meets the statement's 56% starting
  utilization only by the chip's outline decision (59.73%, review rows S-3
  and G-4). No run holds a steady 10-cycle sample spacing, the modem's at
  1,228.8 MHz; the bench's gap cases cover spacings above 8 (row G-11).
  Mutant 2 survives in the grade as in release 1.0.
- Release 1.0's faults list now holds 21 entries; the full list ran in a
  scratch copy, not in a sign-off run of this checkout, and the views
  entry needs `build/views` (as `make signoff` builds it). The ECO and
  derivative configurations hold no fault for `views-check` or
  `reset-random`. A reset synchronizer one stage short was not caught by
  `reset-random` or `reset-x`.
- Hold at FF is thin on all four released configurations: +4.2 ps (1.0),
  +1.3 ps (ECO 1), +4.7 ps (ECO 2) and +4.8 ps (the derivative), each on a
  scan path or an APB input, and +5.8 ps on the grade. The SRAM paths rest
  on typical views, and a chip-level run with the SRAMs' own views must
  confirm hold.
- Mutant survivors remain, each with its reason in the bench notes or
  [doc/releases.rst](doc/releases.rst): 1.0's 2, 11, 13, 29, 101 and 106,
  ECO 1's 1, 96, 98, 101 and 106, ECO 2's 1, 101, 103, 104, 105 and 108,
  and the derivative's 2. The `rtl` check rests 835 to 1,345 compare
  points of each configuration on its random runs; `equiv` and the
  equivalence runs prove the netlists.
- Synthesis still warns (SV-276) of the derivative's slot-table reads that
  patch 11 guards. Its placed logic slack before repair, -48.5 ps, is
  1.5 ps beyond the 5% aim; the flow's repair closes it.
- The mixed-row seam is timed flat with both macros on one ideal clock
  net; with the derivative clocked earlier by the chip, the notes give the
  margin by subtraction only.
- The project's clock-tree check reports the clock-pin slew in `func`
  only; sign-off's `clocks` check covers both modes.
- ECO 1's functional limits (two slots closer than 3 bins, the lock gear's
  dip) and the rest of the earlier releases' items stand, as listed in
  [doc/releases.rst](doc/releases.rst).

## Building and testing

The project needs the `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, Python 3 with pytest
and KLayout's Python module, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which
gives their versions and which tool runs each step. `build/` holds every
generated file and is never committed; a stage runs again when the content
of its inputs changes.

The test command, which CI runs through `.ci/run` in a fresh clone with an
empty `HOME`:

    make ci

It runs the unit tests, the flow through global placement with the placed,
floorplan and equivalence checks and sign-off's early run, for the release,
the derivative and the speed grade, and beside them the bench, coverage and
mutants of all five configurations. It passed in a fresh clone of
`6293f00` with an empty `HOME` in 970 s, with the machine to itself; its
longest step is the derivative's bench with coverage and mutants (659 s),
and the speed grade's bench took 585 s beside it. The commits after
`6293f00` change only the README.

The release run, 1 h 50 min on this machine (run r10):

    make signoff SIGNOFF_FLAGS=--release

| Target | What it does |
|---|---|
| `make synth`, `global-place`, `final`, `views` | the release 1.0 layout's stages and its hand-off views in `build/` |
| `make eco-final`, `eco2-final` and `eco-views`, `eco2-views` | ECO 1 and ECO 2 as edits of the routed database before them ([eco/README.rst](eco/README.rst), [eco2/README.rst](eco2/README.rst)) |
| `make lanes3-final`, `lanes3-layout-views` | the derivative from its patched copy of the sources, in `build/lanes3` |
| `make fast-final`, `fast-layout-views`, `fast-placed-paths` | the speed grade from its patched copy of the sources, in `build/fast`, and its endpoints near failing after global placement |
| `make checks`, `eco-checks`, `eco2-checks`, `lanes3-checks`, `fast-checks` | the project's own checks on each layout: clock tree, Vt share, broadcast pins, abutted seam, Liberty agreement, views' SDC, scan shift, resets; the floorplan check on the ECOs' and the derivative's (CI runs release 1.0's on its placement) |
| `make bench`, `bench-full`, `eco-bench`, `eco2-bench`, `lanes3-bench`, `fast-bench` | sign-off's bench, with coverage and mutants for all but the first |
| `make signoff`, `signoff-base`, `signoff-eco1`, `signoff-eco2`, `signoff-lanes3` | all four released configurations, or one: its sign-off run, own checks and proofs |
| `make fast-signoff` | the speed grade's sign-off run and own checks, with its abstract against `hawkhurst_sce`'s |
| `make unit` | the reference model's tests and the unit tests in `tests/unit/` |
| `make picture`, `eco-picture`, `eco2-picture`, `lanes3-picture`, `fast-picture`, `row-picture` | the layout pictures in `doc/` |
| `make excerpts` | the report lines that a record in `runs/` quotes |

[doc/releases.rst](doc/releases.rst) gives every target of the ECOs and the
derivative, and how each configuration is signed off.
