"""Worst sign-off paths through the cells that an ECO added or changed.

    python3 runs/eco_paths.py build/signoff/eco2/full build/eco2/final/changes.txt [PATTERN...] \
        [--clocks build/eco2/final/hawkhurst_sce.v build/eco2/db/1_edit.nets]

Reads the setup and hold reports of every mode and corner of a sign-off run
and the ECO's changes.txt, and prints for each report the worst path that
passes through, starts at or ends at a cell that the ECO added, resized or
moved, or whose clock pin it moved (given as patterns after the file). The
reports hold only the worst paths of each group, so it also prints the worst
endpoint slack in the run's sta.tsv, which lists every endpoint with its
startpoint, where either of them is such a cell. With --clocks, a register
whose clock comes through a net that the edit built or changed (the edit's
list of nets), up through buffers, inverters and gates of the netlist,
counts as changed too.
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


CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")


def clocked_through(netlist, nets_file):
    edited = {line.strip() for line in open(nets_file) if line.strip()}
    if not edited:
        sys.exit(f"eco_paths: {nets_file} names no net")
    text = open(netlist).read()
    drivers = {}
    cells = {}
    for match in re.finditer(r"\n\s*([A-Za-z0-9_]+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\?[^\s()]+(?:\s*\[\d+\])?)\s*\)", body))
        name = name.lstrip("\\")
        cells[name] = (master, {pin: net.lstrip("\\") for pin, net in pins.items()})
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin].lstrip("\\")] = name
    if not cells:
        sys.exit(f"eco_paths: no cell in {netlist}")
    verdicts = {}

    def through(net):
        seen = []
        while net is not None and net not in verdicts and len(seen) < 64:
            seen.append(net)
            if net in edited:
                break
            driver = drivers.get(net)
            if driver is None:
                net = None
                break
            master, pins = cells[driver]
            if re.match(r"(BUF|HB|CKBUF|INV|CKINV)", master):
                net = pins.get("A")
            elif master.startswith("ICG"):
                net = pins.get("CLK")
            else:
                net = None
        verdict = verdicts.get(net, net in edited) if net is not None else False
        for name in seen:
            verdicts[name] = verdict
        return verdict

    return {name for name, (master, pins) in cells.items()
            if any(pin in pins and through(pins[pin]) for pin in CLOCK_PINS)}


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
    arguments = sys.argv[1:]
    clocks = None
    if "--clocks" in arguments:
        index = arguments.index("--clocks")
        clocks = arguments[index + 1:index + 3]
        if len(clocks) != 2:
            sys.exit("eco_paths: --clocks takes the netlist and the edit's list of nets")
        del arguments[index:index + 3]
    if len(arguments) < 2:
        sys.exit("usage: eco_paths.py SIGNOFF_FOLDER CHANGES.txt [PATTERN...] [--clocks NETLIST NETS]")
    folder, changes, patterns = arguments[0], arguments[1], arguments[2:]
    names = changed_cells(changes, [])
    if clocks:
        clocked = clocked_through(*clocks)
        print(f"{len(clocked)} cells are clocked through a net that the edit built or changed")
        names |= clocked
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
