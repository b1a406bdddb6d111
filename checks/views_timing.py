import json
import os
import re
import sys


def fail(message):
    print(f"views timing: FAILED, {message}")
    sys.exit(1)


if len(sys.argv) != 6:
    fail("usage: views_timing.py REPORT LIMIT_PS MODES CORNERS FOLDER")
report_path, limit, folder = sys.argv[1], float(sys.argv[2]), sys.argv[5]
modes, corners = sys.argv[3].split(), sys.argv[4].split()
if not modes or not corners:
    fail("no mode or no corner to compare")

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


# CORNERS
# Every corner that sign-off times in a mode must have its own views' file,
# and every corner of the views a sign-off figure.
for mode in modes:
    timed = set()
    for name in figures:
        match = re.fullmatch(rf"(?:setup|hold)_slack_{re.escape(mode)}_([A-Za-z0-9]+)_ns", name)
        if match:
            timed.add(match.group(1))
    if not timed:
        fail(f"{report_path} times no corner in {mode}")
    left_out = sorted(timed - set(corners))
    if left_out:
        fail(f"sign-off times {mode} at {', '.join(left_out)}, which the views leave out")
    unsigned = sorted(set(corners) - timed)
    if unsigned:
        fail(f"{report_path} has no {mode} figures at {', '.join(unsigned)}")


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
    for corner in corners:
        views = session(mode, corner)
        pairs = [
            (f"setup {mode} {corner}", views.get("setup"), signoff_figure(f"setup_slack_{mode}_{corner}_ns")),
            (f"output setup {mode} {corner}", views.get("output_setup"), signoff_item(f"output_setup/{mode}/{corner}")),
            (f"hold {mode} {corner}", views.get("hold"), signoff_figure(f"hold_slack_{mode}_{corner}_ns")),
            (f"output hold {mode} {corner}", views.get("output_hold"), signoff_item(f"output_hold/{mode}/{corner}")),
        ]
        for name, measured, signoff in pairs:
            if measured is None:
                fail(f"the session gave no figure for {name}")
            rows.append((name, measured, signoff, abs(measured - signoff)))

over = [row for row in rows if row[3] > limit]
for name, measured, signoff, difference in rows:
    mark = "  over" if difference > limit else ""
    print(f"views timing: {name}: views {measured:.2f} ps, sign-off {signoff:.2f} ps, {difference:.2f} ps apart{mark}")

worst = max(rows, key=lambda row: row[3])
verdict = "FAILED" if over else "passed"
print(f"views timing: {verdict}, worst {worst[3]:.2f} ps ({worst[0]}), {len(over)} of {len(rows)} over {limit:g} ps")
sys.exit(1 if over else 0)
