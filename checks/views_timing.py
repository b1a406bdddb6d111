import json
import os
import re
import sys


def fail(message):
    print(f"views timing: FAILED, {message}")
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: views_timing.py REPORT LIMIT_PS MODES FOLDER")
report_path, limit, modes, folder = sys.argv[1], float(sys.argv[2]), sys.argv[3].split(), sys.argv[4]

try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    fail(f"cannot read {report_path} ({error})")
figures = report.get("figures", {})
items = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("slack", {}).get("items", [])}


# SIGN-OFF FIGURES
# Worst setup and hold are figures of the run; the output ports' worst is the
# first number of the slack check's item, in ns.
def signoff_figure(name):
    if name not in figures:
        fail(f"{report_path} has no figure {name}")
    return 1000.0 * float(figures[name])


def signoff_item(name):
    match = re.match(r"\s*(-?[0-9.]+(?:e-?[0-9]+)?) ns", items.get(name, ""))
    if not match:
        fail(f"{report_path} has no slack item {name}")
    return 1000.0 * float(match.group(1))


# FRESH SESSIONS
# One file for each mode and corner: kind and slack in ps, one a line.
def session(mode, corner):
    path = os.path.join(folder, f"{mode}_{corner}.tsv")
    values = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        try:
            kind, value = line.split("\t")
            values[kind] = float(value)
        except ValueError:
            fail(f"{path}:{number} cannot be read: {line!r}")
    return values


rows = []
for mode in modes:
    slow = session(mode, "SS")
    fast = session(mode, "FF")
    pairs = [
        (f"setup {mode} SS", slow.get("setup"), signoff_figure(f"setup_slack_{mode}_SS_ns")),
        (f"output setup {mode} SS", slow.get("output_setup"), signoff_item(f"output_setup/{mode}/SS")),
        (f"hold {mode} FF", fast.get("hold"), signoff_figure(f"hold_slack_{mode}_FF_ns")),
        (f"output hold {mode} FF", fast.get("output_hold"), signoff_item(f"output_hold/{mode}/FF")),
    ]
    for name, views, signoff in pairs:
        if views is None:
            fail(f"the session gave no figure for {name}")
        rows.append((name, views, signoff, abs(views - signoff)))

over = [row for row in rows if row[3] > limit]
for name, views, signoff, difference in rows:
    mark = "  over" if difference > limit else ""
    print(f"views timing: {name}: views {views:.2f} ps, sign-off {signoff:.2f} ps, {difference:.2f} ps apart{mark}")

# The other corner of each side is shown, not compared: the -min budgets
# hold the arrival at FF and the -max budgets that at SS.
for mode in modes:
    for name, corner, kind, figure in ((f"hold {mode} SS", "SS", "hold", f"hold_slack_{mode}_SS_ns"),
                                       (f"setup {mode} FF", "FF", "setup", f"setup_slack_{mode}_FF_ns")):
        views = session(mode, corner).get(kind)
        signoff = f"{1000.0 * float(figures[figure]):.2f} ps" if figure in figures else "no figure"
        shown = f"{views:.2f} ps" if views is not None else "no figure"
        print(f"views timing: {name}: views {shown}, sign-off {signoff}, not compared")

worst = max(rows, key=lambda row: row[3])
verdict = "FAILED" if over else "passed"
print(f"views timing: {verdict}, worst {worst[3]:.2f} ps ({worst[0]}), {len(over)} of {len(rows)} over {limit:g} ps")
sys.exit(1 if over else 0)
