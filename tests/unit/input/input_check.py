#!/usr/bin/env python3
import json
import pathlib
import random
import sys

CYCLES = 20000
SEED = 808


def generate(out):
    rng = random.Random(SEED)
    rst = [0] * CYCLES
    valid = [0] * CYCLES
    data = [rng.getrandbits(32) for _ in range(CYCLES)]

    # resets of 1 to 40 cycles, some of them in mid-traffic
    for begin in rng.sample(range(100, CYCLES - 100), 12):
        for t in range(begin, begin + rng.randrange(1, 41)):
            rst[t] = 1

    # strobes: mostly the true 8 and 9, then too close, back to back and far apart
    t = 2
    while t < CYCLES - 30:
        valid[t] = 1
        t += rng.choices([8, 9, 7, 1, 2, rng.randrange(3, 8), rng.randrange(10, 40)],
                         [30, 30, 10, 5, 5, 10, 10])[0]

    # Vector t drives cycle t, so its strobe is sampled at edge t + 1 and its
    # round_start or overrun is high in cycle t + 2. The strobe counts when rst
    # is low in cycles t and t + 1, and a reset forgets the last accepted strobe
    # and restarts the parity.
    expected = {}
    last = None
    parity = 0
    for t in range(CYCLES - 2):
        if rst[t] or rst[t + 1]:
            if rst[t + 1]:
                last = None
                parity = 0
            continue
        if valid[t]:
            if last is None or t - last >= 8:
                expected[t + 2] = ("start", parity, data[t])
                parity ^= 1
                last = t
            else:
                expected[t + 2] = ("overrun",)

    out.mkdir(parents=True, exist_ok=True)
    (out / "vectors.hex").write_text("".join(f"{rst[t] | valid[t] << 1 | data[t] << 2:09x}\n"
                                             for t in range(CYCLES)))
    (out / "cycles").write_text(f"{CYCLES}\n")
    (out / "expected.json").write_text(json.dumps(expected))
    starts = sum(1 for e in expected.values() if e[0] == "start")
    print(f"generated {CYCLES} cycles, {starts} rounds, {len(expected) - starts} overruns")


def check(out):
    expected = {int(t): e for t, e in json.loads((out / "expected.json").read_text()).items()}
    cycles = int((out / "cycles").read_text())
    log = [line.split() for line in (out / "input.log").read_text().split("\n") if line]
    if len(log) != cycles:
        raise SystemExit(f"log holds {len(log)} cycles, expected {cycles}")
    errors = []
    for f in log:
        if len(f) != 5 or any(c in f[1] + f[4] for c in "xXzZ"):
            errors.append(f"unparsed or unknown log line {' '.join(f)}")
            continue
        t, start, overrun = int(f[0]), int(f[1]), int(f[4])
        want = expected.get(t, ("none",))
        if want[0] == "start":
            if not start or overrun or int(f[2]) != want[1] or int(f[3], 16) != want[2]:
                errors.append(f"cycle {t}: round_start {start} parity {f[2]} sample {f[3]} overrun {overrun}, "
                              f"expected a round of parity {want[1]} with sample {want[2]:08x}")
        elif (start, overrun) != (0, int(want[0] == "overrun")):
            errors.append(f"cycle {t}: round_start {start} overrun {overrun}, expected {want[0]}")
    for text in errors[:20]:
        print(text)
    if errors:
        print(f"input: {len(errors)} mismatches over {cycles} cycles")
        return 1
    print(f"input: {cycles} cycles match")
    return 0


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("generate", "check"):
        raise SystemExit("usage: input_check.py generate|check FOLDER")
    out = pathlib.Path(sys.argv[2])
    if sys.argv[1] == "generate":
        generate(out)
        return 0
    return check(out)


if __name__ == "__main__":
    sys.exit(main())
