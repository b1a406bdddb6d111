# Hawkhurst-SCE

Hawkhurst-SCE is the spur acquisition and cancellation engine of one receive
chain of a handset modem. It tracks up to 16 clock-harmonic spurs in the
baseband sample stream (two canceller lanes of 8 slots), subtracts an
adaptive estimate of each from every sample, and searches for new spurs with
a 1,024-point FFT around each predicted harmonic. It is hardened as one
arrayable ASAP7 macro, `hawkhurst_sce`, at 1.06 GHz (943 ps) at SS, and four
copies abut west to east in the modem.

![Layout of hawkhurst_sce: capture SRAMs at the north-west, FFT banks at the north-east, the two lanes' state memories in the centre, control and APB bridge at the south-east](doc/layout.png)

The picture is generated from the final DEF by `flow/picture.py`
(`make picture`): standard cells coloured by unit, SRAMs outlined with their
pin side dark, pins by interface on their edges, and the M9 supply straps
faint (133.920 x 167.400 um). It shows the layout of commit `6b7f2f2`;
[doc/layout.rst](doc/layout.rst) has its clock arrivals and routing
congestion.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the design review is in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

All figures are from the sign-off run of commit `876b59e` (`make signoff`,
recorded in [runs/signoff.csv](runs/signoff.csv) and
[runs/r02_clean_signoff.rst](runs/r02_clean_signoff.rst)), whose design is
unchanged since; the outline was then frozen in `flow/config.mk` and the
rebuilt DEF and netlist are identical. Paths into the SRAMs rest on their
typical-only Liberty views, so those figures are estimates.

| Target | Limit | Result | Measured by |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, 5% OCV, 28 ps setup uncertainty | 943 ps | setup slack +41.0 ps (func), +113 ps (shift) | sign-off `slack` |
| Hold at SS and FF, 10 ps uncertainty | met | +4.3 ps worst (FF) | sign-off `slack` |
| APB clock, asynchronous | 10 ns | met, crossings bounded at 943 ps | sign-off `slack`, `constrained`, `crossings` |
| Port budgets, drivers, loads | specification's | all met | sign-off `sdc`, `slack` |
| `clk` insertion at SS, every sink (SRAM pins included) | 350 ps | 283.4 ps | `make clock-tree` |
| `clk` skew at SS, every sink | 80 ps | 66.1 ps (target 60) | `make clock-tree` |
| Clock-pin slew at TT | 60 ps | 26.9 ps | sign-off `clocks` |
| SLVT share of cells | 35% | 11.7% | `make vt-share` |
| Outline | rectangle, height 1.25 x width | 133.920 x 167.400 um | sign-off `placement` |
| Starting utilization | 56% | 55.7% at the floorplan, 59.2% placed | outline script, sign-off `placement` |
| Signal and power layers | signals M1-M7, M8/M9 power | met | sign-off `routing` |
| Static IR drop per rail | 3% | 1.02% (7.2 mV) | sign-off `ir` |
| Throughput | 8 cycles per sample | 8.0 | testbench workload run |
| Latency | 18 cycles | 15 | testbench, every run |
| Cells | 100,000 (estimate 50,000) | 56,281 synthesized, 63,082 placed | sign-off `size`, `placement` |
| Liberty against the macro's own STA | 10 ps | 0.6 ps SS, 0.5 ps TT, 0.4 ps FF | `make liberty-agreement` |
| West and east broadcast pins | identical offsets and layers | identical, seam straps aligned | `make broadcast-pins` |
| Broadcast chain across two abutted instances | met at SS and FF | worst +71.5 ps hold at FF | `make abutted-timing` |
| DRC, LVS, router violations | none | 0, passed, 0 | sign-off `drc`, `lvs`, `routing` |
| Scan shift, 16 chains | every chain flushes | passed (91 to 610 flops) | `make scan-shift` |
| No control output unknown after reset | met | passed on RTL and netlist | `make reset-x` |
| Power on the workload | | 55.9 mW at TT | sign-off `power` |

## What is closed and what is open

Closed: the sign-off command gives SIGNOFF PASS on `hawkhurst_sce`, and
every one of the project's own checks passes (`make signoff` exits 0). The
RTL is frozen at that commit, and so is the outline.

Open and known weaknesses:

- Clock skew is 66 ps, within the 80 ps limit but above the plan's 60 ps
  target.
- Hold slack at FF is only +4.3 ps, and the SRAM timing rests on typical
  views; a chip-level flat run should confirm it.
- The frequency-locked loop is wide at the reset settings: an equal-level
  uncancelled spur within about 60 bins, or white noise at -30 dBFS, pulls a
  tracking slot off its spur. Narrower loops stall at about 29 dB with
  20-bit weights.
- Of the eleven faults of the design review that the sign-off `faults`
  check plants (`signoff/faults_design.toml`), the bench catches eight. A
  missing halving at the FFT copy (DR-5) passes the tones run, and an
  asynchronous internal reset (R2-4) shows at no port in a zero-delay
  simulation, so unit tests catch those two, and the crossings check
  catches DR-7.
- The faults of the project's own checks exercise part of two checks only.
  The broken scan stitch is caught by the chain trace ahead of the shift
  simulation, and the reset fault is a patch to the RTL, so only the RTL
  run of `make reset-x` sees it.
- The stage hashes include the absolute path of the flow's results, so a
  checkout in another folder runs every stage from global placement again.
  The project's own checks can run there with `AS_BUILT=1`.
- The abstract and timing models are committed in `views/` and held to
  what `make views` builds by sign-off's `rebuilt` check. The models leave
  out the exceptions inside the block, and the views' SDC files time setup
  at SS and hold at FF only.

## Building and testing

The project needs the `signoff` command, OpenROAD-flow-scripts with the
ASAP7 platform in `$FLOW_HOME`, Verilator, Python 3 with pytest and
KLayout's Python module, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step. `build/` holds every generated file and is
never committed.

The test command, which CI runs through `.ci/run`:

    make ci

| Target | What it does |
|---|---|
| `make bench` | sign-off's lock, design and testbench checks on the RTL |
| `make synth` | synthesis at 943 ps, cell counts by unit in `build/synth/units.txt`; `SYNTH_PARAMETERS=LANES=3` overrides a top parameter |
| `make netlist-def` | the synthesized netlist as an unplaced DEF, for the faults of the crossings check |
| `make unit` | the reference model's tests and every unit test in `tests/unit/` |
| `make global-place` | floorplan, pins, power grid, scan, global placement |
| `make final` | clock tree, routing, fill and the final database |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, an SDC for each mode, pin order |
| `make views-check` | the views' SDC, netlist and SPEF against the last sign-off run's slack, within 1 ps |
| `make picture` | `doc/layout.png` from the final DEF of `LAYOUT_BUILD` (default `build/`) |
| `make clock-picture` | the table of `clk` sinks with arrival and place (`build/reports/clock_sinks.tsv`) and `doc/clock_tree.png` |
| `make congestion` | global-route usage by layer and region, worst gcells and overflow, in `build/reports/` |
| `make excerpts` | the worst paths, clock sinks and congestion of a sign-off run, for its record in `runs/` |
| `make signoff` | the whole flow, `signoff run signoff/hawkhurst_sce.toml`, and the project's own checks |
| `make reset-random` | the reset run and the four-state reset check from random register values, seeds 1 to 10 |
| `python3 model/gen_cases.py` | regenerates the testbench's vectors in `tests/cases/` from the reference model |

Each of the project's own checks (`make clock-tree`, `vt-share`,
`broadcast-pins`, `abutted-timing`, `liberty-agreement`, `scan-shift`,
`reset-x` and `floorplan-check`) first brings its stage up to date. With
`AS_BUILT=1` it runs on the built files as they stand. The sign-off
command's `faults` check plants one fault for each of them in a copy of
the project, as listed in `signoff/faults_checks.toml` with the damaging
scripts in `tests/faults/`, and each check must fail there with the text
that the entry gives. At commit `ddfff7e`, `signoff run
signoff/hawkhurst_sce.toml --only faults -j 4` caught all eight in 48 s.
