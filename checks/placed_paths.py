"""Endpoints near failing after global placement, grouped by unit.

    python3 checks/placed_paths.py build/placed/paths.tsv MARGIN_PS [--registers N]

Reads the table that checks/placed_paths.tcl writes (one line per endpoint
with setup slack under the margin) and prints, for each unit, how many
endpoints lie under the margin and under zero, the worst slack with its
endpoint and startpoint, and the logic depth of that worst path. With
--registers it also prints the N worst register groups (a register's name
without its bit index), which is where an RTL fix is aimed.
"""

import re
import sys


def unit_of(name):
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.", name)
    if lane:
        return f"lane {lane.group(1)}"
    if "." in name:
        return name.split(".", 1)[0]
    return "ports"


def register_of(name):
    name = re.sub(r"\$_[A-Z_]+_$", "", name.split("/")[0])
    name = re.sub(r"^g_lane\[\d+\]\.", "g_lane[*].", name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    arguments = sys.argv[1:]
    registers = 0
    if "--registers" in arguments:
        at = arguments.index("--registers")
        registers = int(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) != 2:
        sys.exit(__doc__)
    path, margin = arguments[0], float(arguments[1])
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "slack_ps", "depth", "startpoint"]:
            sys.exit(f"placed_paths: {path} has no header line")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"placed_paths: {path}:{number} cannot be read")
            endpoint, slack, depth, startpoint = fields
            rows.append((float(slack), endpoint, int(depth), startpoint))
    if not rows:
        sys.exit(f"placed_paths: {path} lists no endpoint")
    rows.sort()

    units = {}
    for row in rows:
        units.setdefault(unit_of(row[1]), []).append(row)
    print(f"{'unit':<14}{'< ' + str(int(margin)) + ' ps':>9}{'< 0':>7}{'worst':>9}{'depth':>7}  worst endpoint <- startpoint")
    for unit, members in sorted(units.items(), key=lambda item: item[1][0][0]):
        slack, endpoint, depth, startpoint = members[0]
        failing = sum(1 for member in members if member[0] < 0)
        print(f"{unit:<14}{len(members):>9}{failing:>7}{slack:>9.2f}{depth:>7}  {endpoint} <- {startpoint}")
    failing = sum(1 for row in rows if row[0] < 0)
    print(f"{'total':<14}{len(rows):>9}{failing:>7}{rows[0][0]:>9.2f}")

    if registers:
        groups = {}
        for row in rows:
            groups.setdefault(register_of(row[1]), []).append(row)
        print(f"\n{'register group':<52}{'bits':>6}{'< 0':>6}{'worst':>9}{'depth':>7}  startpoint of the worst")
        ranked = sorted(groups.items(), key=lambda item: item[1][0][0])[:registers]
        for name, members in ranked:
            slack, endpoint, depth, startpoint = members[0]
            failing = sum(1 for member in members if member[0] < 0)
            print(f"{name:<52}{len(members):>6}{failing:>6}{slack:>9.2f}{depth:>7}  {register_of(startpoint)}")


if __name__ == "__main__":
    main()
