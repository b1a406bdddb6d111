import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: move_pin.py DEF PIN")
path, pin = sys.argv[1], sys.argv[2]
text = open(path).read()

# PIN
statement = re.compile(r"(^\s*- " + re.escape(pin) + r" \+ NET [^;]*?\+ LAYER (\w+) [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \))", re.M)
match = statement.search(text)
if not match:
    sys.exit(f"move_pin: no placed pin {pin} in {path}")
layer, x, y = match.group(2), int(match.group(3)), int(match.group(4))

# TRACK STEP
# A pin on the west or east edge moves across the horizontal tracks.
tracks = re.search(r"^TRACKS Y -?\d+ DO \d+ STEP (\d+) LAYER " + layer + r" ;", text, re.M)
if not tracks:
    sys.exit(f"move_pin: no horizontal tracks on {layer} in {path}")
step = int(tracks.group(1))

moved = match.group(1)[: -len(f"{x} {y} )")] + f"{x} {y + step} )"
text = text[: match.start()] + moved + text[match.end():]
open(path, "w").write(text)
print(f"move_pin: {pin} on {layer} moved from y = {y} to {y + step} (one track of {step} units) in {path}")
