#!/usr/bin/env python3
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
from gen_sine_table import quarter_table  # noqa: E402

QUARTER = quarter_table()
MASK32 = 0xFFFFFFFF
RECORD_SAMPLES = 32864


def rne(x, s):
    return (x + (1 << (s - 1)) - 1 + ((x >> s) & 1)) >> s


def sat16(x):
    return max(-32768, min(32767, x))


def signed32(x):
    x &= MASK32
    return x - (1 << 32) if x >> 31 else x


def table(k):
    q, m = k >> 8, k & 255
    near, far = QUARTER[m], QUARTER[256 - m]
    return [(far, near), (-near, far), (-far, -near), (near, -far)][q]


def word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


class Acquisition:
    def __init__(self):
        self.recording = False
        self.writes = []
        self.starts = []
        self.dones = []

    def start(self, n, freq):
        self.recording = True
        self.freq = freq
        self.theta = 0
        self.count = 0
        self.integrators = [[0, 0, 0], [0, 0, 0]]
        self.previous = [[0, 0, 0], [0, 0, 0]]
        self.samples = []
        self.starts.append(n)

    def sample(self, n, run, freq, y_i, y_q):
        if not run:
            self.recording = False
            return
        if not self.recording:
            self.start(n, freq)
        p_i, p_q = table(rne(self.theta, 22) & 1023)
        z = (sat16(rne(y_i * p_i + y_q * p_q, 15)), sat16(rne(y_q * p_i - y_i * p_q, 15)))
        self.theta = (self.theta + self.freq) & MASK32
        for ch in range(2):
            integ = self.integrators[ch]
            integ[0] = (integ[0] + z[ch]) & MASK32
            integ[1] = (integ[1] + integ[0]) & MASK32
            integ[2] = (integ[2] + integ[1]) & MASK32
        self.count += 1
        if self.count % 32 == 0:
            out = []
            for ch in range(2):
                integ, old = self.integrators[ch], self.previous[ch]
                c1 = (integ[2] - old[0]) & MASK32
                c2 = (c1 - old[1]) & MASK32
                c3 = (c2 - old[2]) & MASK32
                self.previous[ch] = [integ[2], c1, c2]
                out.append(sat16(rne(signed32(c3), 15)))
            if self.count // 32 > 3:
                index = len(self.samples)
                self.samples.append(word(*out))
                if index & 1:
                    self.writes.append((index >> 1, (self.samples[-1] << 32) | self.samples[-2]))
        if self.count == RECORD_SAMPLES:
            self.recording = False
            self.dones.append(n)


def stimulus(rng):
    # The first word puts the mixer phase exactly between two table entries in every second sample.
    plan = [(5000, True), (2, False), (RECORD_SAMPLES, True), (RECORD_SAMPLES, True), (700, True)]
    freqs = [0x0060_0000, 0, 0xF3C0_0000 + 0x1_2345, 0x4000_0000, 0x7FFF_FFFF]
    n = 0
    for (length, run), freq in zip(plan, freqs):
        for m in range(length):
            if rng.random() < 0.05:
                gap = rng.randint(10, 40)
            else:
                gap = rng.choice([8, 9, 9])
            if n % 4000 < 300:
                y = (rng.choice([32767, -32768]), rng.choice([32767, -32768]))
            else:
                y = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
            yield n, gap, run, freq, y
            n += 1


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7331)
    model = Acquisition()
    with open(out / "stim.hex", "w") as f:
        for n, gap, run, freq, (y_i, y_q) in stimulus(rng):
            f.write(f"{gap:04x}{int(run):x}{freq:08x}{word(y_i, y_q):08x}\n")
            model.sample(n, run, freq, y_i, y_q)
            count = n + 1
    with open(out / "writes.hex", "w") as f:
        for address, data in model.writes:
            f.write(f"{address:03x}{data:016x}\n")
    with open(out / "events.hex", "w") as f:
        for n, kind in sorted([(n, 1) for n in model.starts] + [(n, 2) for n in model.dones]):
            f.write(f"{kind:x}{n:08x}\n")
    (out / "meta.hex").write_text(f"{count:08x}\n{len(model.writes):08x}\n{len(model.starts) + len(model.dones):08x}\n")


if __name__ == "__main__":
    main()
