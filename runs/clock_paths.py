"""Prints the clock tree paths that two macros' timing models give for clk.

For each corner, the min_clock_tree_path and max_clock_tree_path arcs of
pin clk (rise, at the smallest input slew of the table) in each model, and
the second macro's figure less the first's: the difference in clock latency
that a chip's tree must absorb when both macros hang on it.

usage: clock_paths.py FIRST_PREFIX SECOND_PREFIX
  where PREFIX_ss_0p63v_100c.lib, PREFIX_tt_0p70v_25c.lib and
  PREFIX_ff_0p77v_0c.lib are the models, for example
  views/eco2/hawkhurst_sce views/lanes3/hawkhurst_sce_lanes3
"""
import re
import sys

CORNERS = (("SS", "ss_0p63v_100c"), ("TT", "tt_0p70v_25c"), ("FF", "ff_0p77v_0c"))


def clock_paths(path):
    """min and max clock tree path of clk, rise, first slew, in ps."""
    text = open(path).read()
    start = re.search(r'^\s*pin\s*\(\s*"?clk"?\s*\)\s*\{', text, re.M)
    if not start:
        sys.exit(f"clock_paths: no pin clk in {path}")
    found = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arc = re.compile(r"timing_type\s*:\s*" + kind + r"\s*;\s*cell_rise\s*\(\s*\w+\s*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"",
                         re.S)
        match = arc.search(text, start.end())
        if not match:
            sys.exit(f"clock_paths: no {kind} rise table for clk in {path}")
        found[kind] = float(match.group(1).split(",")[0])
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = sys.argv[1], sys.argv[2]
    print(f"clk clock tree path in ps (rise, smallest input slew): {first} | {second} | difference")
    for corner, suffix in CORNERS:
        low_a, high_a = clock_paths(f"{first}_{suffix}.lib")
        low_b, high_b = clock_paths(f"{second}_{suffix}.lib")
        print(f"{corner}: min {low_a:.1f} | {low_b:.1f} | {low_b - low_a:+.1f}; "
              f"max {high_a:.1f} | {high_b:.1f} | {high_b - high_a:+.1f}")


if __name__ == "__main__":
    main()
