import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: scale_arc.py LIBERTY PIN RELATED_PIN FACTOR")
path, pin, related_pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = open(path).read().split("\n")
start = next((number for number, line in enumerate(lines)
              if re.match(r'\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', line)), None)
if start is None:
    sys.exit(f"scale_arc: no pin {pin} in {path}")


def scale(match):
    return '"' + ",".join(f"{float(value) * factor:.6g}" for value in match.group(1).split(",")) + '"'


# DELAY TABLES
# Every cell_rise and cell_fall table of the pin's timing groups that name
# the related pin, until the pin's group closes.
depth = 0
related = None
group = None
in_values = False
tables = 0
for number in range(start, len(lines)):
    line = lines[number]
    opened = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
    if opened:
        group = opened.group(1)
        if group == "timing":
            related = None
    named = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
    if named:
        related = named.group(1).strip()
    if re.match(r"\s*values\s*\(", line):
        in_values = group in ("cell_rise", "cell_fall") and related == related_pin
        tables += in_values
    if in_values:
        lines[number] = re.sub(r'"([^"]*)"', scale, line)
        in_values = not line.rstrip().endswith(");")
    depth += line.count("{") - line.count("}")
    if depth == 0:
        break

if tables == 0:
    sys.exit(f"scale_arc: no delay table of {pin} from {related_pin} in {path}")
open(path, "w").write("\n".join(lines))
print(f"scale_arc: {tables} delay tables of {related_pin} to {pin} scaled by {factor:g} in {path}")
