import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path


class Unreadable(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Unreadable(message)


def read_text(path):
    need(path.is_file(), f"{path} is missing")
    text = path.read_text()
    need(text.strip(), f"{path} is empty")
    return text


# TIMING REPORTS
# Times in the sign-off reports are in ns and are shown here in ps.
PIN = re.compile(r"^\s*(?:\d+\s+-?[\d.]+\s+)?-?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\(([^)]+)\)$")
EVENT = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency"
                   r"|clock network delay \(\w+\)|input external delay|output external delay|clock uncertainty"
                   r"|clock reconvergence pessimism|library (?:setup|hold) time|max_delay|min_delay)$")
TOTAL = re.compile(r"^\s+(-?[\d.]+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")


def ps(value):
    return 1000.0 * float(value)


def read_paths(path, path_type):
    paths = []
    current = None
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "stages": [], "events": [], "where": where}
            paths.append(current)
            continue
        if not line.strip() or re.match(r"^-+$", line) or HEADER.match(line):
            continue
        if current is None:
            need(re.match(r"^\[(WARNING|INFO) ", line), f"{where} does not parse: {line.strip()}")
            continue
        if re.match(r"^\s+\(.*(clocked by|flip-flop|latch).*\)$", line):
            continue
        match = re.match(r"^(Endpoint|Path Group|Path Type): (.+)$", line)
        if match:
            key = match.group(1).split()[-1].lower()
            current[key] = match.group(2).split()[0] if key == "endpoint" else match.group(2).strip()
            continue
        match = PIN.match(line)
        if match:
            delay, time, edge, pin, cell = match.groups()
            section = "required" if "arrival" in current else "arrival"
            current["stages"].append((section, ps(delay), ps(time), edge, pin, cell))
            continue
        match = EVENT.match(line)
        if match:
            current["events"].append((match.group(3), ps(match.group(1)), ps(match.group(2))))
            continue
        match = TOTAL.match(line)
        if match:
            key = match.group(2).split()[1]
            if key not in current:
                current[key] = ps(match.group(1))
            continue
        match = SLACK.match(line)
        if match:
            current["slack"] = ps(match.group(1))
            current = None
            continue
        raise Unreadable(f"{where} does not parse: {line.strip()}")
    need(paths, f"{path} holds no path")
    for found in paths:
        for key in ("endpoint", "group", "type", "arrival", "required", "slack"):
            need(key in found, f"the path at {found['where']} has no {key}")
        need(found["type"] == path_type, f"the path at {found['where']} is of type {found['type']}, not {path_type}")
        need(any(stage[0] == "arrival" for stage in found["stages"]), f"the path at {found['where']} has no stages")
    return sorted(paths, key=lambda found: found["slack"])


def path_table(paths, count):
    lines = [f"  {'slack ps':>9}  {'group':<10}  startpoint -> endpoint"]
    for found in paths[:count]:
        lines.append(f"  {found['slack']:+9.1f}  {found['group']:<10}  {found['start']} -> {found['endpoint']}")
    return lines


def stage_table(found):
    # The data path starts at the startpoint's own pin; the lines above it
    # are the launching clock's tree, summed up in the first line.
    arrival = [stage for stage in found["stages"] if stage[0] == "arrival"]
    first = next((index for index, stage in enumerate(arrival)
                  if stage[4] == found["start"] or stage[4].startswith(found["start"] + "/")), None)
    need(first is not None, f"the path at {found['where']} never reaches its startpoint {found['start']}")
    lines = [f"  {'delay ps':>9}  {'time ps':>8}  pin (cell)"]
    if first > 0:
        lines.append(f"  {'':>9}  {arrival[first - 1][2]:8.1f}  launch clock tree, {first} stages")
    for section, delay, time, edge, pin, cell in arrival[first:]:
        lines.append(f"  {delay:9.1f}  {time:8.1f}  {edge} {pin} ({cell})")
    lines.append(f"  arrival {found['arrival']:.1f} ps, required {found['required']:.1f} ps, "
                 f"slack {found['slack']:+.1f} ps")
    return lines


def timing_excerpts(run, modes, figures, count):
    lines = []
    for check, corner, path_type in (("setup", "SS", "max"), ("hold", "FF", "min")):
        for mode in modes:
            paths = read_paths(run / "timing" / mode / corner / f"{check}.rpt", path_type)
            key = f"{check}_slack_{mode}_{corner}_ns"
            need(key in figures, f"the run's report.json has no figure {key}")
            need(abs(ps(figures[key]) - paths[0]["slack"]) < 0.1,
                 f"{check}.rpt of {mode} at {corner} gives {paths[0]['slack']:.1f} ps, "
                 f"report.json {ps(figures[key]):.1f} ps")
            lines.append(f"{check.upper()} AT {corner}, {mode}: the {min(count, len(paths))} worst paths")
            lines += path_table(paths, count)
            lines.append(f"Stages of the worst {check} path at {corner}, {mode}")
            lines += stage_table(paths[0])
            lines.append("")
    return lines


# CLOCK SINKS
def sink_excerpts(path):
    rows = read_text(path).splitlines()
    need(rows[0].split("\t") == ["kind", "pin", "arrival_ps", "x_um", "y_um"], f"{path} has no sink table header")
    sinks = []
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        need(len(fields) == 5 and fields[0] in ("register", "sram", "gate", "other"),
             f"{path}:{number} does not parse: {row}")
        try:
            sinks.append((fields[0], fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
        except ValueError:
            raise Unreadable(f"{path}:{number} does not parse: {row}")
    timed = [sink for sink in sinks if sink[0] in ("register", "sram")]
    need(timed, f"{path} holds no register or SRAM sink")
    lines = ["CLOCK SINKS: clk at SS, func, late rising arrival",
             f"  {'kind':<9} {'':<9} {'ps':>6}  {'x um':>7} {'y um':>7}  pin"]
    for kind in ("register", "sram", "gate"):
        of_kind = [sink for sink in sinks if sink[0] == kind]
        if not of_kind:
            continue
        for label, sink in (("earliest", min(of_kind, key=lambda item: item[2])),
                            ("latest", max(of_kind, key=lambda item: item[2]))):
            lines.append(f"  {kind:<9} {label:<9} {sink[2]:6.1f}  {sink[3]:7.2f} {sink[4]:7.2f}  {sink[1]}")
    insertion = max(sink[2] for sink in sinks if sink[0] != "other")
    skew = max(sink[2] for sink in timed) - min(sink[2] for sink in timed)
    counts = ", ".join(f"{sum(1 for sink in sinks if sink[0] == kind)} {kind}"
                       for kind in ("register", "sram", "gate", "other"))
    lines.append(f"  insertion {insertion:.1f} ps, skew {skew:.1f} ps over registers and SRAMs ({counts})")
    lines.append("")
    return lines


# CONGESTION
SECTIONS = {
    "REGIONS": ["region", "x0", "y0", "x1", "y1"],
    "LAYERS": ["layer", "capacity", "usage", "wire_tracks", "full_edges", "overflow"],
    "WORST GCELLS": ["layer", "rank", "x0", "y0", "x1", "y1", "region", "usage", "capacity", "wire_tracks",
                     "overflow"],
    "BY REGION": ["region", "edges", "full_edges", "full_per_100", "overflow", "worst_usage_pct", "worst_layer"],
    "TOTAL": None,
}
TEXT_FIELDS = {"region", "layer", "worst_layer"}


def read_congestion(path):
    report = {"notes": [], "sections": {}}
    section = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        where = f"{path}:{number}"
        if line.startswith("congestion: "):
            need(section is None, f"{where} is a note inside a table")
            report["notes"].append(line[len("congestion: "):])
        elif line in SECTIONS:
            section = line
            need(section not in report["sections"], f"{where} repeats the section {section}")
            report["sections"][section] = []
            header = SECTIONS[section]
            if header is not None:
                report["sections"][section + " header"] = None
        elif section is None:
            raise Unreadable(f"{where} does not parse: {line}")
        elif section + " header" in report["sections"] and report["sections"][section + " header"] is None:
            need(line.split("\t") == SECTIONS[section], f"{where} is not the header of {section}")
            report["sections"][section + " header"] = True
        else:
            fields = line.split("\t")
            header = SECTIONS[section] or ["name", "value"]
            need(len(fields) == len(header), f"{where} does not parse: {line}")
            row = {}
            for key, value in zip(header, fields):
                if key in TEXT_FIELDS or (section == "TOTAL" and key == "name"):
                    row[key] = value
                else:
                    try:
                        row[key] = float(value)
                    except ValueError:
                        raise Unreadable(f"{where} does not parse: {line}")
            report["sections"][section].append(row)
    for section in SECTIONS:
        need(report["sections"].get(section), f"{path} has no {section} table")
    need(report["notes"], f"{path} has no note of its route")
    total = {row["name"]: row["value"] for row in report["sections"]["TOTAL"]}
    need("overflow" in total, f"{path} gives no total overflow")
    by_layer = sum(row["overflow"] for row in report["sections"]["LAYERS"])
    need(abs(by_layer - total["overflow"]) < 0.5, f"{path}: the layers' overflow does not add up to the total")
    report["overflow"] = total["overflow"]
    return report


def congestion_excerpts(path, regions):
    report = read_congestion(path)
    lines = [f"CONGESTION: {report['notes'][0]}"] + [f"  {note}" for note in report["notes"][1:]]
    lines.append(f"  total overflow {report['overflow']:g} tracks; by layer "
                 + ", ".join(f"{row['layer']} {row['overflow']:g}" for row in report["sections"]["LAYERS"]))
    lines.append("  fullest gcell of each layer (usage/capacity, wire tracks):")
    for row in report["sections"]["WORST GCELLS"]:
        if row["rank"] == 1:
            lines.append(f"    {row['layer']}  {row['usage']:g}/{row['capacity']:g}, {row['wire_tracks']:g} wires"
                         f"  at ({row['x0']:.2f} {row['y0']:.2f}) to ({row['x1']:.2f} {row['y1']:.2f})"
                         f"  {row['region']}")
    lines.append(f"  the {regions} regions with most full gcell edges (usage at capacity) per 100:")
    ranked = sorted(report["sections"]["BY REGION"], key=lambda row: -row["full_per_100"])
    for row in ranked[:regions]:
        lines.append(f"    {row['region']:<20} {row['full_per_100']:5.2f}  ({row['full_edges']:g} of "
                     f"{row['edges']:g} edges, worst {row['worst_usage_pct']:.0f}% on {row['worst_layer']}, "
                     f"overflow {row['overflow']:g})")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("config", type=Path, help="sign-off configuration, for its modes")
    parser.add_argument("sinks", type=Path, help="clock sink table")
    parser.add_argument("congestion", type=Path, nargs="+", help="congestion reports")
    parser.add_argument("--layout", type=Path, help="the DEF that the sinks were timed on")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--regions", type=int, default=5)
    arguments = parser.parse_args()
    try:
        config = tomllib.loads(read_text(arguments.config))
        modes = [mode["name"] for mode in config.get("mode", [])]
        need(modes, f"{arguments.config} names no mode")
        report = json.loads(read_text(arguments.run / "report.json"))
        need("verdict" in report and "figures" in report and "inputs" in report,
             f"{arguments.run / 'report.json'} has no verdict, figures or inputs")
        lines = [f"SIGN-OFF RUN {arguments.run}: verdict {report['verdict']}"]
        signed = [digest for name, digest in report["inputs"].items() if name.endswith(".def")]
        need(len(signed) == 1, f"{arguments.run / 'report.json'} names {len(signed)} DEF inputs, not 1")
        lines.append(f"  layout signed: DEF sha256 {signed[0][:12]}")
        if arguments.layout:
            need(arguments.layout.is_file(), f"{arguments.layout} is missing")
            read = hashlib.sha256(arguments.layout.read_bytes()).hexdigest()
            same = "the same layout" if read == signed[0] else "NOT the layout that this run signed"
            lines.append(f"  layout read for the sinks: DEF sha256 {read[:12]}, {same}")
        lines.append("")
        lines += timing_excerpts(arguments.run, modes, report["figures"], arguments.paths)
        lines += sink_excerpts(arguments.sinks)
        for path in arguments.congestion:
            lines += congestion_excerpts(path, arguments.regions)
    except (Unreadable, json.JSONDecodeError, tomllib.TOMLDecodeError) as problem:
        sys.exit(f"excerpts: FAILED, {problem}")
    print("\n".join(lines).rstrip())


if __name__ == "__main__":
    main()
