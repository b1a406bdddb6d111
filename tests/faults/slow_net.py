import sys

if len(sys.argv) != 4:
    sys.exit("usage: slow_net.py SPEF NET FACTOR")
path, net, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
lines = open(path).read().split("\n")

# NAME MAP
names = {net}
for line in lines:
    if line.startswith("*D_NET"):
        break
    fields = line.split()
    if len(fields) == 2 and fields[0][1:].isdigit() and fields[1].replace("\\", "") == net:
        names.add(fields[0])

# PARASITICS
scaled = 0
section = None
for number, line in enumerate(lines):
    fields = line.split()
    if line.startswith("*D_NET"):
        section = "net" if fields[1] in names else None
        if section:
            lines[number] = f"*D_NET {fields[1]} {float(fields[2]) * factor:g}"
    elif section and line.startswith("*END"):
        break
    elif section and line.startswith(("*CAP", "*RES")):
        section = line.strip()
    elif section in ("*CAP", "*RES") and len(fields) >= 3:
        lines[number] = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:g}"])
        scaled += 1

if scaled == 0:
    sys.exit(f"slow_net: no parasitics of {net} found in {path}")
open(path, "w").write("\n".join(lines))
print(f"slow_net: {scaled} resistances and capacitances of {net} scaled by {factor:g} in {path}")
