"""What an ECO changed against its start, read from the two DEF files: cells
added, removed, resized and moved, and nets rerouted. Filler cells are
counted apart, since fill is laid anew."""

import hashlib
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"^(COMPONENTS|NETS)\s+\d+", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                words = text.split()
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", text)
                cells[words[1]] = (words[2], place.groups()[1:] if place else None)
            else:
                name = text.split()[1]
                routing = text.find("+ ROUTED")
                wiring = text[routing:] if routing >= 0 else ""
                pins = text[:routing] if routing >= 0 else text
                # A net of one pin needs no wire, so it counts as routed.
                nets[name] = (hashlib.blake2b(pins.encode(), digest_size=16).digest(),
                              hashlib.blake2b(wiring.encode(), digest_size=16).digest(),
                              bool(wiring) or pins.count("(") < 2)
    return cells, nets


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: changes.py START_DEF ECO_DEF OUTPUT")
    start_cells, start_nets = read_def(sys.argv[1])
    eco_cells, eco_nets = read_def(sys.argv[2])

    def logic(cells):
        return {name for name, (master, _) in cells.items() if not FILL.match(master)}

    start_logic, eco_logic = logic(start_cells), logic(eco_cells)
    added = sorted(eco_logic - start_logic)
    removed = sorted(start_logic - eco_logic)
    kept = sorted(start_logic & eco_logic)
    resized = [name for name in kept if start_cells[name][0] != eco_cells[name][0]]
    moved = [name for name in kept if start_cells[name][1] != eco_cells[name][1]]
    fill_before = len(start_cells) - len(start_logic)
    fill_after = len(eco_cells) - len(eco_logic)

    rerouted = sorted(name for name in set(start_nets) & set(eco_nets) if start_nets[name][1] != eco_nets[name][1])
    new_nets = sorted(set(eco_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(eco_nets))
    unrouted = sorted(name for name, (_, _, wired) in eco_nets.items() if not wired)
    newly_unrouted = sorted(name for name in unrouted if name not in start_nets or start_nets[name][2])

    lines = [
        f"cells added      {len(added)}",
        f"cells removed    {len(removed)}",
        f"cells resized    {len(resized)}",
        f"cells moved      {len(moved)}",
        f"nets rerouted    {len(rerouted)} (of {len(start_nets)}), {len(new_nets)} new and {len(gone_nets)} removed",
        f"fill and taps    {fill_before} before, {fill_after} after",
        f"unrouted nets    {len(unrouted)} of two pins or more, {len(newly_unrouted)} of them routed at the start or new",
        "",
    ]
    for label, names in (("added", added), ("removed", removed)):
        cells = eco_cells if label == "added" else start_cells
        lines += [f"{label}\t{name}\t{cells[name][0]}" for name in names]
    lines += [f"resized\t{name}\t{start_cells[name][0]}\t{eco_cells[name][0]}" for name in resized]
    lines += [f"moved\t{name}\t{' '.join(start_cells[name][1] or ())}\t{' '.join(eco_cells[name][1] or ())}"
              for name in moved]
    lines += [f"rerouted\t{name}" for name in rerouted]
    lines += [f"new net\t{name}" for name in new_nets]
    lines += [f"removed net\t{name}" for name in gone_nets]
    lines += [f"unrouted\t{name}" for name in newly_unrouted]
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines[:7]:
        print(f"eco changes: {line}")


if __name__ == "__main__":
    main()
