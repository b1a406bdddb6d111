import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: more_slvt.py NETLIST")
path = sys.argv[1]
text = open(path).read()
count = 0


def swap(match):
    global count
    count += 1
    return match.group(1) + ("SL" if count % 3 == 0 else "L") + match.group(2)


text = re.sub(r"^(\s*(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)L(\s)", swap, text, flags=re.M)
if count < 3:
    sys.exit(f"more_slvt: no LVT cells found in {path}")
open(path, "w").write(text)
print(f"more_slvt: {count // 3} of {count} LVT cells swapped to SLVT in {path}")
