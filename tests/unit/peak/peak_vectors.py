#!/usr/bin/env python3
import math
import pathlib
import random
import sys
from fractions import Fraction

MASK32 = 0xFFFFFFFF


def two_squares(power):
    for a in range(min(math.isqrt(power), 32767), -1, -1):
        rest = power - a * a
        b = math.isqrt(rest)
        if b * b == rest and b <= 32767:
            return a, b
        if rest > 2 * 32767 * 32767:
            return None
    return None


def round_even(value):
    floor = math.floor(value)
    rest = value - floor
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and floor % 2):
        floor += 1
    return floor


def search(bins, window, threshold):
    def power(j):
        i, q = bins[j % 1024]
        return i * i + q * q

    found = []
    for j in range(-window, window + 1):
        if power(j) > threshold and power(j) > power(j - 1) and power(j) >= power(j + 1):
            found.append((-power(j), j))
    offsets = []
    for _, j in sorted(found)[:4]:
        pm, p0, pp = power(j - 1), power(j), power(j + 1)
        delta = round_even(Fraction(1024 * (pp - pm), 2 * (2 * p0 - pm - pp)))
        assert abs(delta) <= 512
        offsets.append((j * (1 << 17) + delta * (1 << 7)) & MASK32)
    return offsets


class Spectrum:
    def __init__(self, rng, noise):
        self.rng = rng
        self.bins = [(rng.randint(-noise, noise), rng.randint(-noise, noise)) for _ in range(1024)]

    def place(self, j, power):
        # Powers that no pair of components gives exactly fall to the next one that can.
        while two_squares(power) is None:
            power -= 1
        a, b = two_squares(power)
        signs = (self.rng.choice([1, -1]), self.rng.choice([1, -1]))
        if self.rng.random() < 0.5:
            a, b = b, a
        self.bins[j % 1024] = (signs[0] * a if a else 0, signs[1] * b if b else 0)

    def peak(self, j, pm, p0, pp):
        self.place(j - 1, pm)
        self.place(j, p0)
        self.place(j + 1, pp)


def representable(*powers):
    return all(two_squares(p) is not None for p in powers)


def free_base(rng, low, high, steps):
    while True:
        base = rng.randint(low, high)
        if representable(*(base + step for step in steps)):
            return base


def cases(rng):
    # Equal powers rank the lower bin first, also across the fourth place.
    s = Spectrum(rng, 40)
    tie = free_base(rng, 10_000_000, 20_000_000, [0])
    for j in (-30, 12, 40, -7, 55):
        s.peak(j, tie // 3, tie, tie // 4)
    s.peak(70, tie // 2, tie + 1000, tie // 2)
    yield "ties", s.bins, 100, 5000

    # Near-equal neighbours: a flat top counts once at its lower bin, a rise by
    # one moves the maximum, and a fall by one keeps it.
    s = Spectrum(rng, 40)
    base = free_base(rng, 5_000_000, 9_000_000, [0, 1, -1])
    s.peak(-60, base // 5, base, base)
    s.place(-58, base // 6)
    s.peak(-20, base // 5, base, base + 1)
    s.place(-18, base // 7)
    s.peak(25, base // 5, base, base - 1)
    s.peak(81, base - 1, base, base // 3)
    s.peak(-90, base, base, base // 3)
    s.place(-92, base // 9)
    yield "neighbours", s.bins, 120, 2000

    # Rounding of the offset, ties to even.
    s = Spectrum(rng, 20)
    for j, num in ((-40, 2), (-10, 6), (20, -2), (50, 10), (80, -6)):
        base = free_base(rng, 2_000_000, 4_000_000, [0, num, num // 2 + 1024])
        s.peak(j, base, base + num // 2 + 1024, base + num)
    yield "rounding", s.bins, 100, 1_000_000

    # Window edges with neighbours outside the window, and bins around 1024.
    s = Spectrum(rng, 30)
    s.peak(10, 100_000, 300_000, 200_000)
    s.peak(-10, 150_000, 400_000, 50_000)
    s.place(-11, 500_000)
    s.peak(-2, 60_000, 90_000, 70_000)
    yield "edges", s.bins, 10, 10_000

    # Full scale: the largest power with small neighbours widens the divider.
    s = Spectrum(rng, 10)
    s.bins[0] = (-32768, -32768)
    s.bins[1] = (5, 3)
    s.bins[1023] = (2, 7)
    s.bins[200] = (-32768, 32767)
    s.bins[201] = (32767, -32768)
    s.bins[1024 - 255] = (30000, 1000)
    s.bins[1024 - 256] = (31000, 1000)
    yield "full_scale", s.bins, 255, 1000

    s = Spectrum(rng, 3000)
    yield "random", s.bins, 255, 8_000_000

    s = Spectrum(rng, 3000)
    yield "empty", s.bins, 200, 0xFFFF_FFFF

    s = Spectrum(rng, 10)
    s.peak(0, 1000, 5000, 3000)
    yield "window_zero", s.bins, 0, 100


def word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(424242)
    names = []
    for name, bins, window, threshold in cases(rng):
        offsets = search(bins, window, threshold)
        with open(out / f"{name}.bins.hex", "w") as f:
            for i, q in bins:
                f.write(f"{word(i, q):08x}\n")
        with open(out / f"{name}.expected.hex", "w") as f:
            f.write(f"{window:02x}\n{threshold:08x}\n{len(offsets):x}\n")
            for offset in offsets + [0] * (4 - len(offsets)):
                f.write(f"{offset:08x}\n")
        names.append(f"{name} {len(offsets)}")
    (out / "cases.txt").write_text("\n".join(name.split()[0] for name in names) + "\n")
    print("peak cases:", ", ".join(names))


if __name__ == "__main__":
    main()
