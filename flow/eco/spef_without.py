"""Copies a SPEF without the nets named in the given lists, so that the timer
keeps its own estimate for those."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: spef_without.py SPEF OUTPUT NET_LIST...")
    source, output = sys.argv[1], sys.argv[2]
    dropped = set()
    for path in sys.argv[3:]:
        with open(path) as handle:
            dropped.update(line.strip().replace("\\", "") for line in handle if line.strip())

    names = {}
    kept = 0
    removed = 0
    skipping = False
    with open(source) as spef, open(output, "w") as out:
        section = None
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                name = re.sub(r"\\(.)", r"\1", names.get(key, key))
                skipping = name in dropped
                if skipping:
                    removed += 1
                else:
                    kept += 1
            elif section == "map" and line.startswith("*") and not line.startswith("*PORTS"):
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
            elif section == "map" and line.startswith("*PORTS"):
                section = "ports"
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    print(f"spef: {kept} nets kept, {removed} left to the estimate")


if __name__ == "__main__":
    main()
