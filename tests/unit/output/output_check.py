#!/usr/bin/env python3
import json
import pathlib
import random
import sys

ROUNDS = 800
SEED = 5150
LANES = (1, 2, 3)
EDGES = [-32769, -32768, -32767, 32766, 32767, 32768]


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, x))


def word16(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def lane_sum(rng):
    # mostly sums that leave y unsaturated, then the full range of a lane sum and its ends
    return rng.choices([rng.randint(-6000, 6000), rng.randint(-(1 << 20), (1 << 20) - 1),
                        -(1 << 20), (1 << 20) - 1, 0], [75, 8, 3, 3, 11])[0]


def generate(out):
    rng = random.Random(SEED)
    start = 4
    rounds = []
    for n in range(ROUNDS):
        if n:
            start += rng.choices([8, 9, 20, rng.randrange(10, 30)], [40, 40, 10, 10])[0]
        x = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        sums = [(lane_sum(rng), lane_sum(rng)) for _ in range(3)]
        if rng.random() < 0.1:
            # differences at the edges of the 16-bit range, at every lane count
            target = [rng.choice(EDGES) for _ in range(2)]
            sums = [(x[0] - target[0], x[1] - target[1]), (0, 0), (0, 0)]
        y = {}
        for lanes in LANES:
            total_i = sum(s[0] for s in sums[:lanes])
            total_q = sum(s[1] for s in sums[:lanes])
            y[lanes] = (sat(x[0] - total_i, 16), sat(x[1] - total_q, 16))
        rounds.append({"n": n, "start": start, "x": x, "sums": sums, "y": y})

    cycles = start + 24
    events = {}
    for r in rounds:
        events.setdefault(r["start"], []).append(("start", r))
        events.setdefault(r["start"] + 12, []).append(("sum", r))
    frames = []
    parity = 1
    for t in range(cycles):
        fields = {"round_start": 0, "round_parity": parity, "sample": rng.getrandbits(32), "sum_valid": 0,
                  "sum_i": rng.getrandbits(63), "sum_q": rng.getrandbits(63)}
        for kind, r in events.get(t, []):
            if kind == "start":
                parity = r["n"] & 1
                fields.update(round_start=1, round_parity=parity, sample=word16(*r["x"]))
            else:
                packed_i = sum((s[0] & 0x1FFFFF) << (21 * lane) for lane, s in enumerate(r["sums"]))
                packed_q = sum((s[1] & 0x1FFFFF) << (21 * lane) for lane, s in enumerate(r["sums"]))
                fields.update(sum_valid=1, sum_i=packed_i, sum_q=packed_q)
        frames.append(fields["round_start"] | fields["round_parity"] << 1 | fields["sample"] << 2
                      | fields["sum_valid"] << 34 | fields["sum_i"] << 35 | fields["sum_q"] << 98)

    out.mkdir(parents=True, exist_ok=True)
    (out / "vectors.hex").write_text("".join(f"{v:041x}\n" for v in frames))
    (out / "cycles").write_text(f"{cycles}\n")
    (out / "expected.json").write_text(json.dumps([{"n": r["n"], "start": r["start"], "y": r["y"]}
                                                   for r in rounds]))
    print(f"generated {len(rounds)} rounds in {cycles} cycles")


def check(out):
    rounds = json.loads((out / "expected.json").read_text())
    cycles = int((out / "cycles").read_text())
    log = [line.split() for line in (out / "output.log").read_text().split("\n") if line]
    if len(log) != 3 * cycles:
        raise SystemExit(f"log holds {len(log)} lines, expected {3 * cycles}")
    due = {r["start"] + 14: r for r in rounds}
    errors = []
    saturated = 0
    for f in log:
        if len(f) != 9 or any(c in "".join(f) for c in "xXzZ"):
            errors.append(f"unparsed or unknown log line {' '.join(f)}")
            continue
        t, lanes, valid, data, err_valid, err_parity, err_data, clean_valid, clean_data = (
            int(f[0]), int(f[1]), int(f[2]), int(f[3], 16), int(f[4]), int(f[5]), int(f[6], 16),
            int(f[7]), int(f[8], 16))
        if (err_valid, err_data, clean_valid, clean_data) != (valid, data, valid, data):
            errors.append(f"cycle {t} lanes {lanes}: err_* and clean_* differ from cln_*")
        if t in due:
            r = due[t]
            y = r["y"][str(lanes)]
            want = word16(*y)
            saturated += any(v in (32767, -32768) for v in y)
            if not valid or data != want or err_parity != r["n"] & 1:
                errors.append(f"cycle {t} round {r['n']} lanes {lanes}: cln_valid {valid} cln_data {data:08x} "
                              f"err_parity {err_parity}, expected {want:08x} parity {r['n'] & 1}")
        elif valid:
            errors.append(f"cycle {t} lanes {lanes}: cln_valid outside cycle 15")
    for text in errors[:20]:
        print(text)
    checked = 3 * len(rounds)
    if saturated == 0 or saturated == checked:
        errors.append("the outputs checked were all saturated or all unsaturated")
    if errors:
        print(f"output: {len(errors)} mismatches over {checked} rounds")
        return 1
    print(f"output: {checked} rounds match at 1, 2 and 3 lanes, {saturated} of them saturated")
    return 0


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("generate", "check"):
        raise SystemExit("usage: output_check.py generate|check FOLDER")
    out = pathlib.Path(sys.argv[2])
    if sys.argv[1] == "generate":
        generate(out)
        return 0
    return check(out)


if __name__ == "__main__":
    sys.exit(main())
