import json
import re
import sys


def inside(copy, value):
    if value is None:
        return None
    if isinstance(value, list):
        return [f"{copy}/{path}" for path in value]
    return f"{copy}/{value}"


def run_name(words):
    return ",".join(re.sub(r"(?<==).*/", "", word[1:]) for word in words)


# Each run keeps the name that the sign-off command gives it from its
# plusargs, so that faults and pending rows name it as for the release.
def bench_runs(copy, plusargs):
    runs = {}
    for entry in plusargs:
        words = entry.split()
        name = run_name(words)
        if name in runs:
            sys.exit(f"design_json: two runs are named {name}")
        cases = [word for word in words if word.startswith("+cases=")]
        words = [word for word in words if not word.startswith("+cases=")]
        root = cases[0].split("=", 1)[1] if cases else "tests/cases"
        runs[name] = " ".join(words + [f"+cases={copy}/{root}"])
    return runs


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: design_json.py COPY_DESIGN_JSON COPY_FOLDER OUTPUT")
    source, copy, output = sys.argv[1:]
    with open(source) as file:
        design = json.load(file)

    # The sign-off command reads every path from the project's root, so each
    # one is given the copy's folder in front.
    design["files"] = inside(copy, design["files"])
    design["inc"] = inside(copy, design.get("inc") or [])
    for key in ("spec", "model"):
        design[key] = inside(copy, design.get(key))
    flow = design.get("flow") or {}
    for key in ("config", "sdc"):
        if key in flow:
            flow[key] = inside(copy, flow[key])

    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = inside(copy, bench.get(key) or [])
    plusargs = bench.get("plusargs") or []
    if isinstance(plusargs, dict):
        sys.exit("design_json: the copy's bench names its runs, which this script does not expect")
    bench["plusargs"] = bench_runs(copy, plusargs)

    with open(output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
