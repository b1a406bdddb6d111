import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: shift_budget.py SDC PORT -min|-max PS")
path, port, side, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
if side not in ("-min", "-max"):
    sys.exit(f"shift_budget: side {side} is neither -min nor -max")

# PORT DELAYS
# The value after the side flag of every port delay whose query names the
# port.
pattern = re.compile(r"^(set_(?:input|output)_delay .*?" + side + r" )(-?[0-9.]+)( .*)$")
lines = open(path).read().split("\n")
changed = 0
for number, line in enumerate(lines):
    match = pattern.match(line)
    if match and port in match.group(3).split(";")[0]:
        value = float(match.group(2)) + shift
        lines[number] = f"{match.group(1)}{value:.3f}{match.group(3)}"
        changed += 1

if changed == 0:
    sys.exit(f"shift_budget: no {side} delay of {port} in {path}")
open(path, "w").write("\n".join(lines))
print(f"shift_budget: {changed} {side} delays of {port} moved by {shift:g} ps in {path}")
