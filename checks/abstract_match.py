"""A macro's abstract against another macro's, line for line.

    python3 checks/abstract_match.py ABSTRACT TOP OTHER_ABSTRACT OTHER_TOP

The two LEF files must be equal once the first's macro name is read as the
second's and comment lines are dropped, so that one macro can take the
other's place. Prints one summary line that starts with "abstract match:".
"""

import re
import sys


def lines_of(path, name, other):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"abstract match: FAILED, {error}")
    if name != other:
        text = re.sub(rf"\b{re.escape(name)}\b", other, text)
    return [line.rstrip() for line in text.splitlines() if not line.lstrip().startswith("#")]


def main():
    if len(sys.argv) != 5 or "" in sys.argv[1:]:
        sys.exit("abstract match: FAILED, " + __doc__.strip().splitlines()[2].strip())
    path, top, other_path, other_top = sys.argv[1:]
    ours = lines_of(path, top, other_top)
    theirs = lines_of(other_path, other_top, other_top)
    if not any(line.startswith(f"MACRO {other_top}") for line in ours):
        sys.exit(f"abstract match: FAILED, {path} holds no macro {top}")
    pins = sum(1 for line in theirs if re.match(r"\s*PIN\s", line))
    differing = [index for index in range(max(len(ours), len(theirs)))
                 if index >= len(ours) or index >= len(theirs) or ours[index] != theirs[index]]
    if differing:
        print(f"abstract match: FAIL, {len(differing)} of {len(theirs)} lines of {other_top}'s abstract differ")
        for index in differing[:5]:
            mine = ours[index] if index < len(ours) else "(none)"
            other = theirs[index] if index < len(theirs) else "(none)"
            print(f"  line {index + 1}: {mine.strip()!r} against {other.strip()!r}")
        sys.exit(1)
    print(f"abstract match: PASS, {top}'s abstract is {other_top}'s but for the name ({len(theirs)} lines, {pins} pins)")


if __name__ == "__main__":
    main()
