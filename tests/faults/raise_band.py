"""Deliberate test bug: raises a macro's broadcast band and its M6 and M8
strap ends by the same height, in the final DEF and in the LEF abstract.

The macro then still agrees with itself (each bc_in_* pin faces its
bc_out_* pin, each strap meets both edges, and the abstract matches the
layout), but no longer with another macro whose band and straps sit at the
old height, as in review row D3-1.

usage: raise_band.py DEF LEF MICRONS
"""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: raise_band.py DEF LEF MICRONS")
def_path, lef_path, microns = sys.argv[1], sys.argv[2], float(sys.argv[3])

# DEF
text = open(def_path).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
west, east = int(die.group(1)), int(die.group(3))
step = round(microns * units)

pins = re.compile(r"(^\s*- bc_(?:in|out)_\S+ \+ NET [^;]*?\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \))", re.M)
text, moved_pins = pins.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + step}{m.group(3)}", text)

start = text.index("\nSPECIALNETS ")
end = text.index("\nEND SPECIALNETS", start)
straps = re.compile(r"\b(M6|M8) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+|\*) \)")


def raise_strap(match):
    layer, width, x0, y0, x1, y1 = match.groups()
    if int(x0) != west or int(x1) != east or y1 not in ("*", y0):
        return match.group(0)
    raise_strap.count += 1
    y = int(y0) + step
    return f"{layer} {width} + SHAPE STRIPE ( {x0} {y} ) ( {x1} {y if y1 != '*' else '*'} )"


raise_strap.count = 0
text = text[:start] + straps.sub(raise_strap, text[start:end]) + text[end:]
open(def_path, "w").write(text)

# LEF
# Pin shapes of the broadcast ports, and the strap stubs of the supply pins
# on M6 and M8 that touch either edge.
lines = open(lef_path).read().split("\n")
width = float(re.search(r"^\s*SIZE (\S+) BY (\S+) ;", "\n".join(lines), re.M).group(1))
pin = layer = None
moved_shapes = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"]:
        pin, layer = words[1], None
    elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
        pin = None
    elif words[:1] == ["LAYER"] and pin:
        layer = words[1]
    elif words[:1] == ["RECT"] and pin:
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        broadcast = pin.startswith(("bc_in_", "bc_out_"))
        strap_end = pin in ("VDD", "VSS") and layer in ("M6", "M8") and (x0 == 0 or x1 == width)
        if broadcast or strap_end:
            indent = line[: len(line) - len(line.lstrip())]
            lines[index] = f"{indent}RECT  {x0:g} {y0 + microns:g} {x1:g} {y1 + microns:g} ;"
            moved_shapes += 1
open(lef_path, "w").write("\n".join(lines))

if moved_pins != 98 or raise_strap.count == 0 or moved_shapes == 0:
    sys.exit(f"raise_band: moved {moved_pins} pins and {raise_strap.count} straps in {def_path}, "
             f"{moved_shapes} shapes in {lef_path}; expected 98 pins and some straps and shapes")
print(f"raise_band: {moved_pins} broadcast pins and {raise_strap.count} M6 and M8 straps raised {microns:g} um "
      f"in {def_path}, and {moved_shapes} shapes in {lef_path}")
