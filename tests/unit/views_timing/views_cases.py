import json
import os
import subprocess
import sys

check, out = sys.argv[1], sys.argv[2]
modes = ["func", "shift"]
corners = ["SS", "TT", "FF"]


# SIGN-OFF REPORT AND SESSIONS
# Every figure in ps; the report holds them in ns, as the sign-off command
# writes them.
def slacks(mode, corner):
    base = {"SS": 40.0, "TT": 150.0, "FF": 250.0}[corner] + (80.0 if mode == "shift" else 0.0)
    return {"setup": base, "output_setup": base + 60.0, "hold": base / 20.0, "output_hold": base / 10.0}


def write_case(name, report_corners=corners, session_corners=corners, change=None):
    folder = os.path.join(out, name)
    os.makedirs(folder)
    figures = {}
    items = []
    for mode in modes:
        for corner in report_corners:
            values = slacks(mode, corner)
            figures[f"setup_slack_{mode}_{corner}_ns"] = values["setup"] / 1000.0
            figures[f"hold_slack_{mode}_{corner}_ns"] = values["hold"] / 1000.0
            items.append({"name": f"output_setup/{mode}/{corner}", "text": f"{values['output_setup'] / 1000.0:.5f} ns"})
            items.append({"name": f"output_hold/{mode}/{corner}", "text": f"{values['output_hold'] / 1000.0:.5f} ns"})
    report = os.path.join(folder, "report.json")
    json.dump({"figures": figures, "checks": {"slack": {"items": items}}}, open(report, "w"))
    for mode in modes:
        for corner in session_corners:
            values = slacks(mode, corner)
            if change and change[:2] == (mode, corner):
                values[change[2]] += change[3]
            with open(os.path.join(folder, f"{mode}_{corner}.tsv"), "w") as tsv:
                for kind, value in values.items():
                    tsv.write(f"{kind}\t{value + 0.3}\n")
    return report, folder


def run(name, expected, says, views_corners=corners, **case):
    report, folder = write_case(name, **case)
    result = subprocess.run([sys.executable, "-B", check, report, "1", " ".join(modes), " ".join(views_corners), folder],
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    passed = result.returncode == 0
    if passed != expected or says not in text:
        print(text)
        sys.exit(f"views cases: {name} gave exit {result.returncode}, expected {'a pass' if expected else 'a failure'}"
                 f" saying {says!r}")
    print(f"views cases: {name}: {text.strip().splitlines()[-1]}")


# CASES
# Every views figure is 0.3 ps off, which passes. A budget 5 ps off at one
# corner, a setup 2 ps off, a missing session, a corner that the report lacks
# and one that the views leave out (the SS and FF files of release 1.1) must
# each fail.
run("agree", True, "views timing: passed, worst 0.30 ps")
run("hold_budget_off", False, "output hold func TT: views", change=("func", "TT", "output_hold", 5.0))
run("setup_off", False, "setup shift FF: views", change=("shift", "FF", "setup", -2.0))
run("session_missing", False, "func_TT.tsv", session_corners=["SS", "FF"])
run("report_corner_missing", False, "has no func figures at TT", report_corners=["SS", "FF"])
run("views_corner_missing", False, "sign-off times func at TT, which the views leave out",
    views_corners=["SS", "FF"], session_corners=["SS", "FF"])
