# Hawkhurst-SCE

Hawkhurst-SCE is the spur acquisition and cancellation engine of one receive
chain of a handset modem. It subtracts an adaptive estimate of each
clock-harmonic spur from every baseband sample, and searches for new spurs
with a 1,024-point FFT around each predicted harmonic. It is delivered as
two arrayable ASAP7 hard macros, each closed at 943 ps (1.06 GHz) at SS,
and a faster grade of the two-lane macro is in development:

- `hawkhurst_sce` 1.3: two canceller lanes, 16 spurs, eight SRAMs,
  133.920 x 167.400 um. It is release 1.2's function with four defects
  mended, laid out anew in release 1.0's outline and abstract
  ([sce/README.rst](sce/README.rst)).
- `hawkhurst_sce_lanes3`: 1.3 at three lanes, 24 spurs, nine SRAMs,
  152.928 x 191.160 um, with the same ports, clocks, modes, budgets and
  broadcast band, so that the two macros abut in one row in either order
  ([lanes3/README.rst](lanes3/README.rst)).
- `hawkhurst_sce_fast`, in development: 1.3's function at 1,228.8 MHz
  (813.8 ps at SS) in `hawkhurst_sce`'s outline and abstract
  ([fast/README.rst](fast/README.rst)).

Each configuration is built from a copy of the project: release 1.0's RTL,
bench and tests at the root, with ECO 1's, ECO 2's and `sce/patches`
applied, then the configuration's own patches. The documents in `doc/` are
the current ones.

![A mixed row: hawkhurst_sce 1.3 west of hawkhurst_sce_lanes3, south edges aligned; cells coloured by unit, SRAMs outlined with their pin side dark, pins by interface](doc/layout_row.png)

The picture (`make row-picture`, from the final DEFs of run s01, which run
s02 signed off unchanged) shows `hawkhurst_sce` west of the derivative, as
a chip may place them. Each layout's own picture is in `doc/`
(`layout.png`, `layout_lanes3.png`, `layout_fast.png`).

Documents: the specification [doc/plan.rst](doc/plan.rst), the ports and
registers [doc/interface.rst](doc/interface.rst), the integration notes for
both macros and the speed grade [doc/integration.rst](doc/integration.rst),
the design reviews [doc/design_review.rst](doc/design_review.rst), the
releases with their commits and each configuration's detail
[doc/releases.rst](doc/releases.rst), and the run records
[runs/](runs/README.rst).

## Results

One `make signoff` (run s02, [runs/s02_signoff_1_3.rst](runs/s02_signoff_1_3.rst))
signed off all three configurations at commit `d34adac`, on the layouts of
run s01 ([runs/s01_hawkhurst_sce_1_3_layouts.rst](runs/s01_hawkhurst_sce_1_3_layouts.rst)),
which it found unchanged. It ran with `--record`, which wrote the figures
to [runs/signoff.csv](runs/signoff.csv), so `record` itself was not judged
there. Run s03 ([runs/s03_release_bars_1_3.rst](runs/s03_release_bars_1_3.rst))
then signed off `hawkhurst_sce` and the derivative again at `b1d12ef` with
the sign-off command's release bars: SIGNOFF PASS for both, `record`
included, with nothing open. The commits after `d34adac` change only
documents, records, pictures and faults that both runs read. Every figure
below is from run s02 (`python3 runs/results_table.py build` prints the
table). Paths into the SRAMs, power and drop rest on the SRAMs'
typical-only views and the specification's assumed macro power, so those
figures are estimates.

| Target | Limit | `hawkhurst_sce` 1.3 | `hawkhurst_sce_lanes3` | `hawkhurst_sce_fast` | Measured by |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | `signoff run` |
| Setup at SS, 943 ps (813.8 ps for the grade), 5% OCV, 28 ps uncertainty: func / shift | 0 | +44.5 ps / +100.5 ps | +35.6 ps / +97.7 ps | +28.8 ps / +80.6 ps | sign-off `slack` |
| Hold, 10 ps uncertainty: FF / SS | 0 | +3.9 ps / +19.5 ps | +5.1 ps / +20.5 ps | +5.0 ps / +20.1 ps | sign-off `slack` |
| `clk` insertion / skew at SS, every sink | 350 / 80 ps | 296.5 / 50.4 ps | 281.2 / 59.9 ps | 276.2 / 42.5 ps | `make clock-tree` |
| Clock-pin slew at TT | 60 ps | 27.0 ps | 27.0 ps | 26.4 ps | sign-off `clocks` |
| SLVT share of cells | 35% | 16.8% | 17.9% | 22.9% | `make vt-share` |
| Die area (height 1.25 x width) | 22,419 um2 two-lane, 29,234 um2 three-lane | 22,418.2 um2 | 29,233.7 um2 | 22,418.2 um2 | sign-off `placement`, `goals` |
| Static IR drop, VDD / VSS | 3% | 0.98% / 1.00% | 1.04% / 0.95% | 1.13% / 1.16% | sign-off `ir` |
| Workload power at TT (estimate) |  | 52.1 mW | 71.9 mW | 60.0 mW | sign-off `power` |
| Throughput / latency | 8 / 18 cycles | 8 / 15 | 8 / 15 | 8 / 15 | sign-off `bench` |
| Synthesized standard cells | 100,000 two-lane, 150,000 three-lane | 61,340 | 80,752 | 63,743 | sign-off `size` |
| Liberty against the macro's own timing, worst corner | 10 ps | 5.1 ps | 4.0 ps | 4.0 ps | `make liberty-agreement` |
| Views' SDC against sign-off, both modes, every corner | 1 ps | 0.11 ps | 0.15 ps | 0.12 ps | `make views-check` |
| Seam hold at FF, two copies abutted | 0 | +74.9 ps | +80.7 ps | +85.3 ps | `make abutted-timing` |
| Broadcast pins and strap ends | identical at both edges | identical | identical | identical | `make broadcast-pins` |
| Scan shift, 16 chains | every chain flushes | 91 to 630 flops | 91 to 823 flops | 91 to 630 flops | `make scan-shift` |
| `irq_level` path at SS against half a period, and its lead over the acknowledge | bound, lead above 0 | 80.9 ps of 471.5 ps, lead 811.4 ps | 89.5 ps of 471.5 ps, lead 803.2 ps | 87.7 ps of 406.9 ps, lead 688.2 ps | `make irq-order` |
| DRC, LVS | clean | passed, passed | passed, passed | passed, passed | sign-off `drc`, `lvs` |
| Coverage: lines / branches | 90% / 90% | 100.0% / 99.5% | 100.0% / 99.3% | 100.0% / 99.5% | sign-off `coverage` |
| Mutants caught: all modules / control logic | 85% / 70% of 30 / 20 | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | 29 of 30 / 20 of 20 | sign-off `mutants` |
| Faults planted in the run | each caught | 28 of 28 | 13 of 13 | none listed | sign-off `faults` |

The table's own checks are the project's, run by `make signoff` on each
layout. The derivative's also pair it with `hawkhurst_sce`: its pins and
strap ends against `hawkhurst_sce`'s abstract, and the seam with
`hawkhurst_sce` to the west (hold at FF +86.4 ps) and to the east
(+70.8 ps). The speed grade's abstract equals `hawkhurst_sce`'s but for
its name. All three abstracts are the committed ones, byte for byte.

### Closed in 1.3

- Four defects found at the ports of release 1.2 and the derivative are
  mended in all three configurations (design review rows F-1 to F-4):
  - `STATUS[7:4]` keeps the last record's entry once the search stops;
  - a stop and a start of the search between two clean samples abandon the
    record in capture, which never falls due;
  - the weak release falls due at a count at or above `256 * rel_time`,
    once until the count clears, so lowering `rel_time` releases a weak
    slot;
  - the interrupt level's path to its synchronizer is held to half a `clk`
    period, so a write that clears the last enabled event completes with
    `irq` low, and `make irq-order` reports the order at SS, TT and FF.
- The bench's `two_entries` and `release` runs check the first three, and
  fail on the RTL without the fix (14 of 16 bench items, at `STATUS` 0x00
  where 0x30 is due and at `ACTIVE` 0x1000 where 0 is due). Each defect is
  also planted as a fault, and the interrupt order as a slowed wire.
- The specification and the interface close the gaps that a reader had to
  guess at: the restart after a hand-off, stops, stale records, requests
  that meet, the wide gear's update count, register writes while rounds
  run, unlisted bits, the strobes ignored after a reset and the APB port at
  each reset's edges.
- `hawkhurst_sce` is a new layout of the current sources, not a third edit
  of release 1.0's routed database, and its faults list carries release
  1.0's design-review and check faults and the ECOs' onto it (28 faults).
- All three abstracts are byte-identical to the committed ones; the
  timing models are rebuilt and committed.

### Open and known

- `hawkhurst_sce` 1.3 and the derivative pass the release bars (run s03)
  but no release has been named from them. The speed grade was not run
  with the release bars: it plants no fault and its views are not
  committed.
- Starting utilization is 58.63% for `hawkhurst_sce` and 59.91% for the
  grade against the specification's 56%, because both keep release 1.0's
  outline, which chips place, and the sources have grown since 1.0 (the
  derivative's is 55.96%). The floorplan check holds a fixed outline only
  below the placer's density.
- Hold at FF is thin: +3.9 ps on `hawkhurst_sce` (a scan input), +5.1 ps on
  the derivative, +5.0 ps on the grade. The SRAM paths rest on typical
  views, and a chip-level run with the SRAMs' own views must confirm hold.
- The Liberty models' worst difference from the macro's own timing rose
  from 0.6 ps (release 1.2) to 5.1 ps, on the late arcs of `scan_out` ports
  driven by `BUFx2` port buffers, within the 10 ps limit. We did not look
  for the cause.
- Clock-to-output times are later than release 1.2's, by up to about
  130 ps at `bc_out_valid`, whose register also drives 15 internal loads
  through two inverters before its port buffer. Every output budget is met
  (`bc_out_valid` by +241.8 ps at SS), and the seam of two copies keeps
  +431.1 ps of setup at SS, against +494.4 ps in 1.0. We did not
  restructure the path.
- `make irq-order` judges the order with a fixed 100 ps aperture for the
  first flops' setup and hold, taken from the kit's SS tables (95 ps
  together at most), not from each instance. Its fault names the
  `irq_level` net by synthesis's name (`_0083_`), which must be read again
  after the netlist changes.
- The bench is at the sign-off command's limit of twelve runs, so the new
  checks extend the `two_entries` and `release` runs.
- Mutant 2 survives in all three configurations, as in release 1.0, with
  its reason in [lanes3/README.rst](lanes3/README.rst).
- No run holds a steady 10-cycle sample spacing, the modem's at
  1,228.8 MHz; the bench's gap cases cover spacings above 8 (row G-11).
- A reset synchronizer one stage short was not caught by `reset-random` or
  `reset-x`.
- Synthesis still warns (SV-276) of the derivative's slot-table reads that
  its patch 11 guards.
- The mixed-row seam is timed flat with both macros on one ideal clock
  net; the notes give the margin for a chip clock offset by subtraction
  only. The derivative's tree is now the earlier of the two.
- The project's clock-tree check reports the clock-pin slew in `func`
  only; sign-off's `clocks` check covers both modes.
- ECO 1's functional limits (two slots closer than 3 bins, the lock gear's
  dip) stand, as listed in [doc/releases.rst](doc/releases.rst).

## Releases

Release 2.0 is commit `a1413b4` (run r10): `hawkhurst_sce` 1.0, 1.1 (ECO 1)
and 1.2 (ECO 2) and the derivative, each signed off with the sign-off
command's release bars. `hawkhurst_sce` 1.3 and the derivative built from
it pass the release bars (run s03), and the speed grade is signed off
without them; none of the three is in a named release yet. The build no longer
makes release 1.0's layout or the two ECO edits of its routed database:
their scripts, configurations and faults lists stay in the tree
([eco/README.rst](eco/README.rst), [eco2/README.rst](eco2/README.rst)) and
run at commit `4e5cce5`, and their patches are still applied to every
configuration's sources. [doc/releases.rst](doc/releases.rst) keeps each
release's table, commits and history.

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

It runs the reference model's tests and the unit tests on `hawkhurst_sce`'s
copy, the flow through global placement with the placed, floorplan and
equivalence checks and sign-off's early run for each of the three
configurations, and beside them the bench, coverage and mutants of each.
It passed in a fresh clone of `f8aafd8` with an empty `HOME` in 957 s,
with the machine to itself; its longest step is the derivative's bench with
coverage and mutants (675 s). The commits after `f8aafd8` change only
documents, run records, pictures and the pictures' generated-file note.

The sign-off run of all three configurations (run s02):

    make signoff

| Target | What it does |
|---|---|
| `make sce-source`, `lanes3-source`, `fast-source` | each configuration's patched copy of the sources, in `build/sce/src`, `build/lanes3/src`, `build/fast/src` |
| `make sce-final`, `sce-layout-views` and the same for `lanes3-` and `fast-` | the copy's layout stages and hand-off views, in `build/sce`, `build/lanes3`, `build/fast` |
| `make sce-checks`, `lanes3-checks`, `fast-checks` | the project's own checks on each layout: clock tree, Vt share, broadcast pins, abutted seam, Liberty agreement, views' SDC, scan shift, resets, interrupt order, floorplan; the derivative's and the grade's also against `hawkhurst_sce`'s layout and abstract |
| `make sce-irq-order` (and `lanes3-`, `fast-`) | the interrupt level's path to its synchronizer against half a `clk` period, and its lead over the acknowledge, at SS, TT and FF |
| `make sce-bench`, `lanes3-bench`, `fast-bench` | sign-off's bench, coverage and mutants |
| `make sce-unit`, `sce-tracking-cases` | the reference model's tests, the unit tests and the tracking cases on `hawkhurst_sce`'s copy |
| `make signoff`, `signoff-sce`, `signoff-lanes3`, `signoff-fast` | all three configurations, or one: its sign-off run and own checks |
| `make sce-picture`, `lanes3-picture`, `fast-picture`, `row-picture` | the layout pictures in `doc/` |
| `make excerpts` | the report lines that a record in `runs/` quotes (`hawkhurst_sce`'s build unless `LAYOUT_BUILD` names another) |
