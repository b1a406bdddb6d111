#!/usr/bin/env python3
import cmath
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "unit" / "peak"))
from gen_sine_table import quarter_table  # noqa: E402
from peak_vectors import search  # noqa: E402

QUARTER = quarter_table()


def rne(x, s):
    return (x + (1 << (s - 1)) - 1 + ((x >> s) & 1)) >> s


def sat16(x):
    return max(-32768, min(32767, x))


def table(k):
    q, m = k >> 8, k & 255
    near, far = QUARTER[m], QUARTER[256 - m]
    return [(far, near), (-near, far), (-far, -near), (near, -far)][q]


def bitrev10(i):
    return int(f"{i:010b}"[::-1], 2)


def transform(samples):
    points = [None] * 1024
    for i, (xi, xq) in enumerate(samples):
        points[bitrev10(i)] = (rne(xi, 1), rne(xq, 1))
    for t in range(10):
        span = 1 << t
        for i1 in range(1024):
            if i1 & span:
                continue
            i2 = i1 + span
            cos_k, sin_k = table((i1 % span) << (9 - t))
            wi, wq = cos_k, -sin_k
            ai, aq = points[i1]
            bi, bq = points[i2]
            ti = rne(wi * bi - wq * bq, 15)
            tq = rne(wi * bq + wq * bi, 15)
            points[i1] = (sat16(rne(ai + ti, 1)), sat16(rne(aq + tq, 1)))
            points[i2] = (sat16(rne(ai - ti, 1)), sat16(rne(aq - tq, 1)))
    return points


def word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def records(rng):
    full = [32767, -32768]
    yield "random", [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(1024)]
    yield "random_small", [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(1024)]
    yield "corners", [(rng.choice(full), rng.choice(full)) for _ in range(1024)]
    # Four corners in a row at every point, the pattern that overflows without the copy's halving
    yield "corner_pattern", [[(32767, 32767), (32767, -32768), (-32768, -32768), (-32768, 32767)][i % 4]
                             for i in range(1024)]
    tones = []
    for i in range(1024):
        value = 0.6 * 32767 * (cmath.exp(2j * cmath.pi * 37.3 * i / 1024) + cmath.exp(-2j * cmath.pi * 101.6 * i / 1024))
        tones.append((sat16(round(value.real)), sat16(round(value.imag))))
    yield "two_tones", tones


# The search over each transform runs on the full window, with a threshold
# that leaves several local maxima in every record but the corner pattern.
WINDOW = 255
THRESHOLD = 1 << 16


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20261)
    names = []
    for name, samples in records(rng):
        bins = transform(samples)
        with open(out / f"{name}.record.hex", "w") as f:
            for w in range(512):
                even, odd = samples[2 * w], samples[2 * w + 1]
                f.write(f"{word(*odd):08x}{word(*even):08x}\n")
        with open(out / f"{name}.bins.hex", "w") as f:
            for k in range(1024):
                f.write(f"{word(*bins[k]):08x}\n")
        offsets = search(bins, WINDOW, THRESHOLD)
        with open(out / f"{name}.search.hex", "w") as f:
            f.write(f"{WINDOW:02x}\n{THRESHOLD:08x}\n{len(offsets):x}\n")
            for offset in offsets + [0] * (4 - len(offsets)):
                f.write(f"{offset:08x}\n")
        print(name, len(offsets), [hex(o) for o in offsets])
        names.append(name)
    (out / "records.txt").write_text("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
