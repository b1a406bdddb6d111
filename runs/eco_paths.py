"""Worst sign-off paths through the cells that an ECO added or changed.

    python3 runs/eco_paths.py build/signoff/eco2/full build/eco2/final/changes.txt

Reads the setup and hold reports of every mode and corner of a sign-off run
and the ECO's changes.txt, and prints for each report the worst path that
passes through, starts at or ends at a cell that the ECO added, resized or
moved, or whose clock pin it moved (given as patterns after the file). The
reports hold only the worst paths of each group, so it also prints the worst
endpoint slack in the run's sta.tsv, which lists every endpoint with its
startpoint, where either of them is such a cell.
"""

import re
import sys


def changed_cells(path, extra):
    names = set(extra)
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("added", "resized", "moved"):
                names.add(fields[1].replace("\\", ""))
    if not names:
        sys.exit(f"eco_paths: {path} names no changed cell")
    return names


def paths(report):
    text = open(report).read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        cells = set(re.findall(r"[\^v] (\S+)/\S+ \(", block))
        yield float(slack.group(1)), start, end, cells


def endpoint_slacks(table, kind):
    check = {"setup": "max", "hold": "min"}[kind]
    count = 0
    with open(table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != check:
                continue
            if len(fields) != 7:
                sys.exit(f"eco_paths: cannot read {table}: {line.strip()}")
            count += 1
            end, start = (pin.rsplit("/", 1)[0] for pin in fields[5:7])
            yield float(fields[4]), start, end
    if count == 0:
        sys.exit(f"eco_paths: no {kind} slack in {table}")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: eco_paths.py SIGNOFF_FOLDER CHANGES.txt [PATTERN...]")
    folder, changes, patterns = sys.argv[1], sys.argv[2], sys.argv[3:]
    names = changed_cells(changes, [])
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for kind in ("setup", "hold"):
                report = f"{folder}/timing/{mode}/{corner}/{kind}.rpt"
                best = None
                count = 0
                for slack, start, end, cells in paths(report):
                    count += 1
                    points = cells | {start, end}
                    hit = sorted(point for point in points if point in names
                                 or any(re.fullmatch(pattern, point) for pattern in patterns))
                    if hit and (best is None or slack < best[0]):
                        best = (slack, start, end, hit)
                if count == 0:
                    sys.exit(f"eco_paths: no path in {report}")
                if best is None:
                    print(f"{mode} {corner} {kind}: none of the {count} reported paths meets a changed cell")
                else:
                    slack, start, end, hit = best
                    print(f"{mode} {corner} {kind}: {1000 * slack:+.1f} ps, {start} -> {end}, "
                          f"through {len(hit)} changed cells ({', '.join(hit[:3])})")
                table = f"{folder}/timing/{mode}/{corner}/sta.tsv"
                best = None
                matched = 0
                for slack, start, end in endpoint_slacks(table, kind):
                    if any(point in names or any(re.fullmatch(pattern, point) for pattern in patterns)
                           for point in (start, end)):
                        matched += 1
                        if best is None or slack < best[0]:
                            best = (slack, start, end)
                if best is None:
                    print(f"{mode} {corner} {kind} endpoints: no endpoint starts or ends at a changed cell")
                else:
                    slack, start, end = best
                    print(f"{mode} {corner} {kind} endpoints: {1000 * slack:+.1f} ps worst of {matched} "
                          f"that start or end at a changed cell, {start} -> {end}")


if __name__ == "__main__":
    main()
