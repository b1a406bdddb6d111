"""Largest change of each timing arc between two Liberty models of the block.

    python3 runs/liberty_diff.py views/eco1/hawkhurst_sce_ss_0p63v_100c.lib \
        views/eco2/hawkhurst_sce_ss_0p63v_100c.lib

Prints one line for each arc (pin, related pin, timing type and table) whose
entries moved, the largest move first (where the two tables have different
sizes, the move of their largest entries), and the count of arcs and of
tables in each file. Times are in the files' own unit.
"""

import re
import sys


def tables(path):
    text = open(path).read()
    found = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        start = pin.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            begin = timing.end()
            depth = 1
            end = begin
            while depth and end < len(body):
                if body[end] == "{":
                    depth += 1
                elif body[end] == "}":
                    depth -= 1
                end += 1
            group = body[begin:end]
            related = re.search(r"related_pin\s*:\s*\"?([^\s\";]+)", group)
            kind = re.search(r"timing_type\s*:\s*\"?([^\s\";]+)", group)
            for table in re.finditer(r"\b(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|"
                                     r"fall_constraint)\s*\([^)]*\)\s*\{(.*?)\}", group, re.S):
                values = re.search(r"values\s*\((.*?)\)\s*;", table.group(2), re.S)
                if values is None:
                    sys.exit(f"liberty_diff: a table of {pin.group(1)} in {path} has no values")
                numbers = [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", values.group(1))]
                key = (pin.group(1), related.group(1) if related else "-", kind.group(1) if kind else "combinational",
                       table.group(1))
                # A pin may hold several groups of one kind (early and late arcs)
                count = 1
                while key + (str(count),) in found:
                    count += 1
                found[key + (str(count),)] = numbers
    if not found:
        sys.exit(f"liberty_diff: no timing tables in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: liberty_diff.py OLD.lib NEW.lib")
    old, new = (tables(path) for path in sys.argv[1:])
    if set(old) != set(new):
        print(f"arcs only in {sys.argv[1]}: {sorted(set(old) - set(new))}")
        print(f"arcs only in {sys.argv[2]}: {sorted(set(new) - set(old))}")
    moves = []
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            # The writer sized this table differently, so the largest entries stand for it
            largest = abs(max(new[key]) - max(old[key]))
        else:
            largest = max(abs(a - b) for a, b in zip(old[key], new[key]))
        if largest > 0:
            moves.append((largest, key, max(old[key]), max(new[key])))
    print(f"{len(old)} tables in {sys.argv[1]}, {len(new)} in {sys.argv[2]}, {len(moves)} changed")
    for largest, key, old_max, new_max in sorted(moves, reverse=True):
        print(f"{largest:9.3f}  {' '.join(key)}  (largest entry {old_max:.3f} -> {new_max:.3f})")


if __name__ == "__main__":
    main()
