"""Prints the README's table of targets and results for the three
configurations from one make signoff run.

It reads each configuration's report.json and the log that make signoff
writes for it in build/signoff/logs (the project's own checks print their
summary lines there). A figure that it cannot find stops it with an error,
so the table never shows a gap as a pass.

usage: results_table.py BUILD
"""
import json
import re
import sys

CONFIGURATIONS = [
    # name in the table, report.json, make signoff's log of it
    ("`hawkhurst_sce` 1.3", "sce/signoff/full/report.json", "signoff/logs/signoff-sce.log"),
    ("`hawkhurst_sce_lanes3`", "lanes3/signoff/full/report.json", "signoff/logs/signoff-lanes3.log"),
    ("`hawkhurst_sce_fast`", "fast/signoff/full/report.json", "signoff/logs/signoff-fast.log"),
]


def fail(message):
    sys.exit(f"results_table: {message}")


class Run:
    def __init__(self, build, report, log):
        try:
            self.report = json.load(open(f"{build}/{report}"))
            self.log = open(f"{build}/{log}").read()
        except (OSError, ValueError) as error:
            fail(str(error))
        self.name = self.report.get("name", report)

    def figure(self, key):
        if key not in self.report["figures"]:
            fail(f"{self.name}: no figure {key}")
        return self.report["figures"][key]

    def item(self, check, name):
        for item in self.report["checks"].get(check, {}).get("items", []):
            if item["name"] == name:
                return item["text"]
        fail(f"{self.name}: no item {check}:{name}")

    def line(self, pattern, group=1, first=True):
        found = re.findall(pattern, self.log, re.M)
        if not found:
            fail(f"{self.name}: no line matches {pattern!r} in its log")
        return found[0] if first else found

    def verdict(self):
        return self.line(r"^(SIGNOFF \w+) ")

    def status(self, check):
        return self.report["checks"].get(check, {}).get("status", "missing")


def ps(value_ns):
    return f"{1000 * value_ns:+.1f} ps"


def rows(runs):
    table = []

    def add(target, limit, values, measured_by):
        table.append((target, limit, values, measured_by))

    add("Sign-off verdict", "SIGNOFF PASS", [run.verdict() for run in runs], "`signoff run`")
    add("Setup at SS, 943 ps (813.8 ps for the grade), 5% OCV, 28 ps uncertainty: func / shift", "0",
        [f"{ps(run.figure('setup_slack_func_SS_ns'))} / {ps(run.figure('setup_slack_shift_SS_ns'))}" for run in runs],
        "sign-off `slack`")
    add("Hold, 10 ps uncertainty: FF / SS", "0",
        [f"{ps(run.figure('hold_slack_func_FF_ns'))} / {ps(run.figure('hold_slack_func_SS_ns'))}" for run in runs],
        "sign-off `slack`")
    insertion = []
    for run in runs:
        ss, skew = run.line(r"^clock tree: passed, clk insertion ([\d.]+) ps \(limit 350\), skew ([\d.]+) ps")
        insertion.append(f"{ss} / {skew} ps")
    add("`clk` insertion / skew at SS, every sink", "350 / 80 ps", insertion, "`make clock-tree`")
    add("Clock-pin slew at TT", "60 ps",
        ["{:.1f} ps".format(float(re.match(r"([\d.]+) ps", run.item("clocks", "slew/func/TT")).group(1))) for run in runs],
        "sign-off `clocks`")
    add("SLVT share of cells", "35%", [run.line(r"^vt share: passed, SLVT \d+ of \d+ cells = ([\d.]+%)") for run in runs],
        "`make vt-share`")
    add("Die area (height 1.25 x width)", "22,419 um2 two-lane, 29,234 um2 three-lane",
        [f"{run.figure('die_area_um2'):,.1f} um2" for run in runs], "sign-off `placement`, `goals`")
    add("Static IR drop, VDD / VSS", "3%",
        [" / ".join("{:.2f}%".format(float(re.match(r"([\d.]+) %", run.item("ir", f"drop/{net}")).group(1)))
                    for net in ("VDD", "VSS")) for run in runs], "sign-off `ir`")
    add("Workload power at TT (estimate)", "", [f"{run.figure('power_mw'):.1f} mW" for run in runs], "sign-off `power`")
    add("Throughput / latency", "8 / 18 cycles",
        [f"{run.figure('bench_max_cycles_per_sample'):g} / {run.figure('bench_max_latency_cycles'):g}" for run in runs],
        "sign-off `bench`")
    add("Synthesized standard cells", "100,000 two-lane, 150,000 three-lane", [f"{int(run.figure('synth_cells')):,}" for run in runs],
        "sign-off `size`")
    liberty = r"^liberty agreement: passed, worst difference SS ([\d.]+) ps.*?TT ([\d.]+) ps.*?FF ([\d.]+) ps"
    add("Liberty against the macro's own timing, worst corner", "10 ps",
        ["{:.1f} ps".format(max(float(x) for x in run.line(liberty))) for run in runs], "`make liberty-agreement`")
    add("Views' SDC against sign-off, both modes, every corner", "1 ps",
        [run.line(r"^views timing: passed, worst ([\d.]+ ps)") for run in runs], "`make views-check`")
    add("Seam hold at FF, two copies abutted", "0",
        ["+" + run.line(r"^abutted timing: passed, worst seam slack .*?fast hold ([\d.]+ ps)") for run in runs],
        "`make abutted-timing`")
    add("Broadcast pins and strap ends", "identical at both edges",
        ["identical" if run.line(r"^broadcast pins: (passed)") else "" for run in runs], "`make broadcast-pins`")
    add("Scan shift, 16 chains", "every chain flushes",
        [run.line(r"^scan shift: passed, 16 chains flushed, (\d+ to \d+) flops") + " flops" for run in runs],
        "`make scan-shift`")
    lead = r"^irq order: passed at SS, the level leads the acknowledge by ([\d.]+ ps)"
    path = r"^irq order: SS, irq_level to its first flop ([\d.]+ ps) of ([\d.]+ ps)"
    add("`irq_level` path at SS against half a period, and its lead over the acknowledge", "bound, lead above 0",
        ["{} of {}, lead {}".format(*run.line(path), run.line(lead)) for run in runs], "`make irq-order`")
    add("DRC, LVS", "clean", [f"{run.status('drc')}ed, {run.status('lvs')}ed" for run in runs], "sign-off `drc`, `lvs`")
    add("Coverage: lines / branches", "90% / 90%",
        [" / ".join("{:.1f}%".format(float(re.match(r"([\d.]+) %", run.item("coverage", kind)).group(1)))
                    for kind in ("lines", "branches")) for run in runs], "sign-off `coverage`")
    add("Mutants caught: all modules / control logic", "85% / 70% of 30 / 20",
        [" / ".join(re.search(r"(\d+ of \d+) caught", run.item("mutants", kind)).group(1) for kind in ("all", "control"))
         for run in runs], "sign-off `mutants`")
    add("Faults planted in the run", "each caught",
        ["none listed" if run.status("faults") == "n/a"
         else re.sub(r" items? passed.*", "", run.line(r"^PASS\s+faults\s+(\d+ of \d+ items? passed)")) for run in runs],
        "sign-off `faults`")
    return table


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    runs = [Run(sys.argv[1], report, log) for name, report, log in CONFIGURATIONS]
    print("| Target | Limit | " + " | ".join(name for name, report, log in CONFIGURATIONS) + " | Measured by |")
    print("|---|---|" + "---|" * len(runs) + "---|")
    for target, limit, values, measured_by in rows(runs):
        print(f"| {target} | {limit} | " + " | ".join(values) + f" | {measured_by} |")


if __name__ == "__main__":
    main()
