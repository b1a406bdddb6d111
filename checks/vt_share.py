import re
import sys

# The final netlist holds standard cells and the SRAM macros. Physical-only
# cells carry no logic and are left out of the count.
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^(fakeram\w*|fakeregfile\w*)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def fail(message):
    print(f"vt share: FAILED, {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: vt_share.py NETLIST LIMIT_PERCENT")
netlist, limit = sys.argv[1], float(sys.argv[2])

try:
    lines = open(netlist).read().splitlines()
except OSError as error:
    fail(f"cannot read {netlist} ({error.strerror})")

# COUNT BY THRESHOLD VOLTAGE
counts = {"R": 0, "L": 0, "SL": 0}
macros = 0
physical = 0
modules = 0
for number, line in enumerate(lines, 1):
    if re.match(r"^\s*module\b", line):
        modules += 1
        continue
    match = INSTANCE.match(line)
    if not match or match.group(1) in KEYWORDS:
        continue
    master = match.group(1)
    if PHYSICAL.match(master):
        physical += 1
    elif MACRO.match(master):
        macros += 1
    elif STANDARD_CELL.match(master):
        counts[STANDARD_CELL.match(master).group(1)] += 1
    else:
        fail(f"{netlist}:{number} instantiates {master}, which is neither a standard cell nor an SRAM")

# A hierarchical netlist would hide cells inside its submodules.
if modules != 1:
    fail(f"{netlist} holds {modules} modules, not one flat module")
cells = sum(counts.values())
if cells == 0:
    fail(f"no standard cells found in {netlist}")

share = 100.0 * counts["SL"] / cells
verdict = "passed" if share <= limit else "FAILED"
print(f"vt share: {verdict}, SLVT {counts['SL']} of {cells} cells = {share:.1f}% (limit {limit:g}%), "
      f"LVT {counts['L']}, RVT {counts['R']}, {macros} SRAMs and {physical} physical cells not counted")
sys.exit(0 if share <= limit else 1)
