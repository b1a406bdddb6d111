import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: open_scan_input.py NETLIST")
path = sys.argv[1]
text = open(path).read()

flop = re.search(r"^\s*SDF\w+\s+(\\\S+\s|\w+)\s*\([^;]*?\.SI\((\\\S+\s|[^()\s]+)\s*\)", text, re.M)
if not flop:
    sys.exit(f"open_scan_input: no scan flop with a scan input in {path}")
start, end = flop.span(2)
text = text[:start] + "1'b0" + text[end:]
open(path, "w").write(text)
print(f"open_scan_input: SI of {flop.group(1).strip()} tied low (was {flop.group(2).strip()}) in {path}")
