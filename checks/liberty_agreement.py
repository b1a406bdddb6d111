import os
import sys


def fail(message):
    print(f"liberty agreement: FAILED, {message}")
    sys.exit(1)


# One figure a line: kind, port, clock (or start port), value in ps.
def read_figures(path, asynchronous):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            kind, port, other, value = fields
            value = float(value)
        except ValueError:
            fail(f"{path}:{number} cannot be read: {line!r}")
        if port in asynchronous or other in asynchronous:
            continue
        figures[(kind, port, other)] = value
    if not figures:
        fail(f"{path} holds no figures")
    return figures


if len(sys.argv) < 4:
    fail("usage: liberty_agreement.py LIMIT_PS ASYNCHRONOUS_PORTS CORNER_FOLDER...")
limit = float(sys.argv[1])
asynchronous = set(sys.argv[2].split())
folders = sys.argv[3:]

# COMPARE BY CORNER
# Each folder holds macro.tsv, from the routed macro, and model.tsv, from its
# timing model and abstract.
summaries = []
passed = True
for folder in folders:
    corner = os.path.basename(os.path.normpath(folder))
    macro = read_figures(os.path.join(folder, "macro.tsv"), asynchronous)
    model = read_figures(os.path.join(folder, "model.tsv"), asynchronous)
    only_macro = sorted(set(macro) - set(model))
    only_model = sorted(set(model) - set(macro))
    for key in only_macro[:5]:
        print(f"liberty agreement: {corner} {' '.join(key)} is timed in the macro but not in the model")
    for key in only_model[:5]:
        print(f"liberty agreement: {corner} {' '.join(key)} is in the model but not timed in the macro")

    differences = sorted(((abs(model[key] - macro[key]), key) for key in set(macro) & set(model)), reverse=True)
    over = [entry for entry in differences if entry[0] > limit]
    for difference, key in over[:10]:
        print(f"liberty agreement: {corner} {' '.join(key)} differs by {difference:.1f} ps "
              f"(macro {macro[key]:.1f}, model {model[key]:.1f})")
    worst, worst_key = differences[0] if differences else (0.0, ("none",))
    summaries.append(f"{corner} {worst:.1f} ps ({' '.join(worst_key)}), {len(over)} of {len(differences)} over, "
                     f"{len(only_macro) + len(only_model)} unmatched")
    if over or only_macro or only_model:
        passed = False

verdict = "passed" if passed else "FAILED"
print(f"liberty agreement: {verdict}, worst difference {'; '.join(summaries)} (limit {limit:g} ps); "
      f"{', '.join(sorted(asynchronous))} not compared")
sys.exit(0 if passed else 1)
