#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from gen_sine_table import quarter_table  # noqa: E402

MASK32 = 0xFFFFFFFF
RECORD_POINTS = 1024
RECORD_SAMPLES = 32 * (RECORD_POINTS + 3)
DUE_DELAY = 2048
ENTRIES = 16
MAX_SLOTS = 24

# REGISTER MAP
ID = 0x000
CTRL = 0x004
LOOP = 0x008
WEAK = 0x00C
SEARCH = 0x010
THRESHOLD = 0x014
STATUS = 0x018
EVENT = 0x01C
IRQ_ENABLE = 0x020
ACTIVE = 0x024
RELEASE = 0x028
HARM_ENABLE = 0x02C
PLAN = 0x030
INSTALL_FREQ = 0x034
INSTALL = 0x038
HARM_BASE = 0x040
SLOT_FREQ_BASE = 0x080
SLOT_ENTRY_BASE = 0x100

LOOP_RESET = 0x00140406
WEAK_RESET = 0x00000304
SEARCH_RESET = 0x00080020
THRESHOLD_RESET = 0x00001000

LOOP_MASK = 0x001F1F0F
WEAK_MASK = 0x00FF1F1F
SEARCH_MASK = 0x00FF00FF

EVENT_HANDOFF = 1 << 0
EVENT_RELEASE = 1 << 1
EVENT_OVERRUN = 1 << 2
EVENT_FULL = 1 << 3
EVENT_DROPPED = 1 << 4


# ARITHMETIC
def rne(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1)) - 1 + ((x >> s) & 1)) >> s


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if x > high else low if x < low else x


def signed32(x):
    x &= MASK32
    return x - (1 << 32) if x & 0x80000000 else x


def split(word):
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i), (q - 0x10000 if q & 0x8000 else q)


def join(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def div_rne(num, den):
    quotient, remainder = divmod(num, den)
    if 2 * remainder > den or (2 * remainder == den and quotient & 1):
        quotient += 1
    return quotient


def bitrev10(i):
    result = 0
    for _ in range(10):
        result = (result << 1) | (i & 1)
        i >>= 1
    return result


# SINE TABLE
def build_table():
    quarter = quarter_table()
    cos_table = []
    sin_table = []
    for k in range(1024):
        q, m = k >> 8, k & 255
        near, far = quarter[m], quarter[256 - m]
        if q == 0:
            s, c = near, far
        elif q == 1:
            s, c = far, -near
        elif q == 2:
            s, c = -near, -far
        else:
            s, c = -far, near
        cos_table.append(c)
        sin_table.append(s)
    return cos_table, sin_table


COS, SIN = build_table()


def phase_index(phi):
    return rne(phi & MASK32, 22) & 1023


# FFT AND PEAK SEARCH
def fft(points, halve=True, saturation=None):
    data = [None] * RECORD_POINTS
    for i, (xi, xq) in enumerate(points):
        if halve:
            data[bitrev10(i)] = (rne(xi, 1), rne(xq, 1))
        else:
            data[bitrev10(i)] = (xi, xq)
    for t in range(10):
        span = 1 << t
        for i1 in range(RECORD_POINTS):
            if i1 & span:
                continue
            i2 = i1 + span
            k = (i1 % span) << (9 - t)
            wi, wq = COS[k], -SIN[k]
            ai, aq = data[i1]
            bi, bq = data[i2]
            ti = rne(wi * bi - wq * bq, 15)
            tq = rne(wi * bq + wq * bi, 15)
            sums = (rne(ai + ti, 1), rne(aq + tq, 1), rne(ai - ti, 1), rne(aq - tq, 1))
            if saturation is not None:
                for value in sums:
                    if value != sat(value, 16):
                        saturation.append(t)
            data[i1] = (sat(sums[0], 16), sat(sums[1], 16))
            data[i2] = (sat(sums[2], 16), sat(sums[3], 16))
    return data


def peak_search(bins, window, threshold):
    def power(j):
        xi, xq = bins[j % RECORD_POINTS]
        return xi * xi + xq * xq

    found = []
    for j in range(-window, window + 1):
        p0 = power(j)
        pm = power(j - 1)
        pp = power(j + 1)
        if p0 > threshold and p0 > pm and p0 >= pp:
            found.append((p0, j, pm, pp))
    found.sort(key=lambda item: (-item[0], item[1]))

    candidates = []
    for p0, j, pm, pp in found[:4]:
        num = pp - pm
        den = 2 * (2 * p0 - pm - pp)
        delta = div_rne(1024 * num, den)
        offset = j * (1 << 17) + delta * (1 << 7)
        candidates.append({"bin": j, "power": p0, "delta": delta, "offset": offset})
    return candidates


# REFERENCE MODEL
class Model:
    def __init__(self, lanes=2, trace=None, trace_first=0, trace_last=None):
        assert 1 <= lanes <= 3
        self.lanes = lanes
        self.slots = 8 * lanes
        self.trace = trace
        self.trace_first = trace_first
        self.trace_last = trace_last
        self.reset()

    # reset state
    def reset(self):
        self.round = 0
        self.since = None
        self.ctrl = 0
        self.loop = LOOP_RESET
        self.weak = WEAK_RESET
        self.search = SEARCH_RESET
        self.threshold = THRESHOLD_RESET
        self.event = 0
        self.irq_enable = 0
        self.harm_enable = 0
        self.plan = 0
        self.install_freq = 0
        self.harm = [0] * ENTRIES
        self.slot_freq = [0] * MAX_SLOTS
        self.slot_entry = [0] * MAX_SLOTS

        count = self.slots
        self.active = [False] * count
        self.phi = [0] * count
        self.freq = [0] * count
        self.wi = [0] * count
        self.wq = [0] * count
        self.integ = [0] * count
        self.skip = [0] * count
        self.weak_count = [0] * count
        self.history = [[(0, 0)] * count, [(0, 0)] * count]
        self.error = [(0, 0), (0, 0)]
        self.release_next = set()
        self.weak_release = {}
        self.install_pending = None
        self.last_install = None

        self.record = None
        self.pending = []
        self.settle_until = None
        self.next_entry = ("first", None)
        self.abandon_after = False
        self.events = []
        self.completed = []

    # tracing
    def tracing(self):
        if self.trace is None or self.round < self.trace_first:
            return False
        return self.trace_last is None or self.round <= self.trace_last

    def note(self, text):
        self.events.append((self.round, text))
        if self.tracing():
            self.trace.write(f"event {self.round} {text}\n")

    # register access
    def apb_write(self, address, data):
        address &= 0xFFC
        data &= MASK32
        self.since = None
        if address == CTRL:
            self.ctrl = data & 1
        elif address == LOOP:
            self.loop = data & LOOP_MASK
        elif address == WEAK:
            self.weak = data & WEAK_MASK
        elif address == SEARCH:
            self.search = data & SEARCH_MASK
        elif address == THRESHOLD:
            self.threshold = data
        elif address == EVENT:
            self.event &= ~data & 0x1F
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0x1F
        elif address == RELEASE:
            for g in range(self.slots):
                if data >> g & 1:
                    self.release_next.add(g)
        elif address == HARM_ENABLE:
            changed = (self.harm_enable ^ data) & 0xFFFF
            self.harm_enable = data & 0xFFFF
            for e in range(ENTRIES):
                if changed >> e & 1:
                    self.entry_written(e)
        elif address == INSTALL_FREQ:
            self.install_freq = data
        elif address == INSTALL:
            slot = data & 0x1F
            entry = (data >> 8) & 0xF
            if slot < self.slots:
                # one pending software install: a later write replaces it
                self.install_pending = (slot, self.install_freq, entry, "software")
        elif HARM_BASE <= address < HARM_BASE + 4 * ENTRIES:
            e = (address - HARM_BASE) >> 2
            self.harm[e] = data
            self.entry_written(e)
        elif self.mapped(address):
            pass
        else:
            return False
        return True

    def mapped(self, address):
        address &= 0xFFC
        if address <= INSTALL:
            return True
        if HARM_BASE <= address < HARM_BASE + 4 * ENTRIES:
            return True
        if SLOT_FREQ_BASE <= address < SLOT_FREQ_BASE + 4 * MAX_SLOTS:
            return True
        return SLOT_ENTRY_BASE <= address < SLOT_ENTRY_BASE + 4 * MAX_SLOTS

    def apb_read(self, address):
        address &= 0xFFC
        if address == ID:
            return 0x5CE00000 + self.lanes
        if address == CTRL:
            return self.ctrl
        if address == LOOP:
            return self.loop
        if address == WEAK:
            return self.weak
        if address == SEARCH:
            return self.search
        if address == THRESHOLD:
            return self.threshold
        if address == STATUS:
            return self.status()
        if address == EVENT:
            return self.event
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == ACTIVE:
            return sum(1 << g for g in range(self.slots) if self.active[g])
        if address == HARM_ENABLE:
            return self.harm_enable
        if address == PLAN:
            return self.plan
        if address == INSTALL_FREQ:
            return self.install_freq
        if HARM_BASE <= address < HARM_BASE + 4 * ENTRIES:
            return self.harm[(address - HARM_BASE) >> 2]
        if SLOT_FREQ_BASE <= address < SLOT_FREQ_BASE + 4 * MAX_SLOTS:
            return self.slot_freq[(address - SLOT_FREQ_BASE) >> 2]
        if SLOT_ENTRY_BASE <= address < SLOT_ENTRY_BASE + 4 * MAX_SLOTS:
            return self.slot_entry[(address - SLOT_ENTRY_BASE) >> 2]
        return 0

    def irq(self):
        return bool(self.event & self.irq_enable)

    def status(self):
        value = 1 if self.acq_run() else 0
        if self.record is not None:
            value |= 2
            entry = self.record["entry"]
        else:
            entry = self.last_entry()
        if self.pending:
            value |= 4
        return value | (entry << 4)

    def last_entry(self):
        kind, entry = self.next_entry
        return 0 if entry is None else entry

    def broadcast(self, data):
        self.since = None
        entry = (data >> 32) & 0xF
        self.harm[entry] = data & MASK32
        if data >> 36 & 1:
            self.harm_enable |= 1 << entry
        else:
            self.harm_enable &= ~(1 << entry)
        self.plan = (data >> 40) & 0xFF
        self.entry_written(entry)

    def entry_written(self, entry):
        for g in range(self.slots):
            if self.active[g] and self.slot_entry[g] == entry:
                self.release_next.add(g)
        if self.record is not None and self.record["entry"] == entry:
            self.record["stale"] = True
        for record in self.pending:
            if record["entry"] == entry:
                record["stale"] = True

    # loop settings
    def fields(self):
        mu = self.loop & 0xF
        kp = (self.loop >> 8) & 0x1F
        ki = (self.loop >> 16) & 0x1F
        wmin = self.weak & 0x1F
        rel_level = (self.weak >> 8) & 0x1F
        rel_time = (self.weak >> 16) & 0xFF
        return mu, kp, ki, wmin, rel_level, rel_time

    # one rx_valid strobe
    def strobe(self, gap, data):
        if self.since is not None:
            self.since += gap
            if self.since < 8:
                self.event |= EVENT_OVERRUN
                if self.tracing():
                    self.trace.write(f"overrun before round {self.round} gap {gap}\n")
                return False, 0
        self.since = 0
        return True, self.run_round(data)

    def run_round(self, data):
        n = self.round
        parity = n & 1
        mu, kp, ki, wmin, rel_level, rel_time = self.fields()
        trace = self.tracing()

        # releases at round start
        for g in sorted(self.release_next):
            if self.active[g]:
                self.active[g] = False
                self.note(f"release slot {g}")
        self.release_next.clear()
        for g in [g for g, due in self.weak_release.items() if due == n]:
            del self.weak_release[g]
            if self.active[g]:
                self.active[g] = False
                self.event |= EVENT_RELEASE
                self.note(f"weak_release slot {g}")

        # install of this round
        install = None
        due = [record for record in self.pending if record["due"] == n]
        due_next = any(record["due"] == n + 1 for record in self.pending)
        if due:
            record = due[0]
            self.pending.remove(record)
            install = self.fall_due(record)
            self.last_install = n
        elif self.install_pending is not None and not due_next:
            if self.last_install is None or n >= self.last_install + 2:
                install = self.install_pending
                self.install_pending = None
                self.last_install = n

        # estimates
        x_i, x_q = split(data)
        sum_i = 0
        sum_q = 0
        cos_table = COS
        sin_table = SIN
        estimates = {}
        for g in range(self.slots):
            if not self.active[g]:
                continue
            k = phase_index(self.phi[g])
            p_i = cos_table[k]
            p_q = sin_table[k]
            w_i = self.wi[g]
            w_q = self.wq[g]
            est_i = rne(w_i * p_i - w_q * p_q, 19)
            est_q = rne(w_i * p_q + w_q * p_i, 19)
            sum_i += est_i
            sum_q += est_q
            estimates[g] = (k, p_i, p_q, est_i, est_q)

        y_i = sat(x_i - sum_i, 16)
        y_q = sat(x_q - sum_q, 16)
        if trace:
            self.trace.write(
                f"round {n} x {x_i} {x_q} sum {sum_i} {sum_q} y {y_i} {y_q} "
                f"e2 {self.error[parity][0]} {self.error[parity][1]}\n")

        # updates and write-back
        e_i, e_q = self.error[parity]
        history = self.history[parity]
        weak_limit = 1 << rel_level
        dn_limit = 1 << wmin
        weak_target = 256 * rel_time
        for g, (k, p_i, p_q, est_i, est_q) in estimates.items():
            w_i = self.wi[g]
            w_q = self.wq[g]
            f_old = self.freq[g]
            m = max(abs(w_i), abs(w_q))
            dn = None
            if self.skip[g] == 0:
                h_i, h_q = history[g]
                g_i = e_i * h_i + e_q * h_q
                g_q = e_q * h_i - e_i * h_q
                new_i = sat(w_i + rne(g_i, 11 + mu), 20)
                new_q = sat(w_q + rne(g_q, 11 + mu), 20)
                d = new_q * w_i - new_i * w_q
                if m < dn_limit:
                    dn = 0
                else:
                    dn = sat(rne(d << 24, 2 * (m.bit_length() - 1)), 24)
                self.integ[g] = sat(self.integ[g] + rne(dn, ki), 24)
                self.freq[g] = (f_old + rne(dn, kp) + self.integ[g]) & MASK32
                self.wi[g] = new_i
                self.wq[g] = new_q
            else:
                self.skip[g] -= 1
            history[g] = (p_i, p_q)
            self.phi[g] = (self.phi[g] + f_old) & MASK32

            if m < weak_limit:
                self.weak_count[g] = min(self.weak_count[g] + 1, 0xFFFF)
            else:
                self.weak_count[g] = 0
            if rel_time and self.weak_count[g] == weak_target:
                self.weak_release[g] = n + 2
                self.note(f"weak slot {g} count {self.weak_count[g]}")

            if trace:
                self.trace.write(
                    f"  slot {g} k {k} est {est_i} {est_q} w {w_i} {w_q} -> {self.wi[g]} {self.wq[g]} "
                    f"dn {dn} integ {self.integ[g]} f {f_old:08x} -> {self.freq[g]:08x} "
                    f"phi {self.phi[g]:08x} skip {self.skip[g]} weak {self.weak_count[g]}\n")

        self.error[parity] = (y_i, y_q)

        # install replaces the write-back
        if install is not None:
            g, freq, entry, source = install
            self.phi[g] = 0
            self.freq[g] = freq & MASK32
            self.wi[g] = 0
            self.wq[g] = 0
            self.integ[g] = 0
            self.weak_count[g] = 0
            self.skip[g] = 2
            self.active[g] = True
            self.slot_freq[g] = freq & MASK32
            self.slot_entry[g] = entry
            self.weak_release.pop(g, None)
            self.note(f"install {source} slot {g} freq {freq & MASK32:08x} entry {entry}")

        # acquisition
        self.acquire(n, y_i, y_q)
        self.round = n + 1
        return join(y_i, y_q)

    # hand-off at the due round
    def fall_due(self, record):
        if record["stale"]:
            self.event |= EVENT_DROPPED
            self.note(f"dropped record entry {record['entry']} done {record['done']}")
            return None
        chosen = None
        excluded = []
        for candidate in record["candidates"]:
            word = (record["word"] + candidate["offset"]) & MASK32
            blocking = [g for g in range(self.slots)
                        if self.active[g] and self.slot_entry[g] == record["entry"]
                        and abs(signed32(word - self.slot_freq[g])) <= 1 << 18]
            if not blocking:
                chosen = word
                break
            excluded.append(f"{word:08x}/{blocking[0]}")
        if excluded:
            self.note(f"excluded entry {record['entry']} " + " ".join(excluded))
        if chosen is None:
            self.note(f"due record entry {record['entry']} no candidate")
            return None
        free = [g for g in range(self.slots) if not self.active[g]]
        if not free:
            self.event |= EVENT_FULL
            self.note(f"full record entry {record['entry']} word {chosen:08x}")
            return None
        self.event |= EVENT_HANDOFF
        self.abandon_after = True
        return free[0], chosen, record["entry"], "handoff"

    # search sequence and capture
    def acq_run(self):
        return bool(self.ctrl & 1) and self.harm_enable != 0

    def next_enabled(self, after):
        for step in range(1, ENTRIES + 1):
            e = (after + step) % ENTRIES
            if self.harm_enable >> e & 1:
                return e
        return None

    def choose_entry(self):
        kind, entry = self.next_entry
        if kind == "first" or entry is None:
            return self.next_enabled(ENTRIES - 1)
        if kind == "same" and self.harm_enable >> entry & 1:
            return entry
        return self.next_enabled(entry)

    def acquire(self, n, y_i, y_q):
        if not self.acq_run():
            if self.record is not None:
                self.note(f"abandon record entry {self.record['entry']} (search stopped)")
            self.record = None
            self.settle_until = None
            self.next_entry = ("first", None)
            self.abandon_after = False
            return

        if self.record is None and (self.settle_until is None or n >= self.settle_until):
            entry = self.choose_entry()
            self.settle_until = None
            self.record = {
                "entry": entry, "word": self.harm[entry], "start": n, "count": 0,
                "theta": 0, "integ_i": [0, 0, 0], "integ_q": [0, 0, 0],
                "comb_i": [0, 0, 0], "comb_q": [0, 0, 0], "points": [], "stale": False,
            }
            self.next_entry = ("after", entry)
            self.note(f"record_start entry {entry} word {self.harm[entry]:08x}")

        record = self.record
        if record is not None:
            self.capture(record, y_i, y_q)
            if record["count"] == RECORD_SAMPLES:
                self.record = None
                self.finish(record, n)

        if self.abandon_after:
            self.abandon_after = False
            if self.record is not None:
                self.note(f"abandon record entry {self.record['entry']} (hand-off)")
                self.next_entry = ("same", self.record["entry"])
                self.record = None
            # the abandon itself takes one clean sample, so settle 0 restarts at m + 2
            self.settle_until = n + 1 + max(32 * ((self.search >> 16) & 0xFF), 1)

    def capture(self, record, y_i, y_q):
        k = phase_index(record["theta"])
        p_i = COS[k]
        p_q = SIN[k]
        z_i = sat(rne(y_i * p_i + y_q * p_q, 15), 16)
        z_q = sat(rne(y_q * p_i - y_i * p_q, 15), 16)
        record["theta"] = (record["theta"] + record["word"]) & MASK32

        out = []
        for z, integ, comb in ((z_i, record["integ_i"], record["comb_i"]),
                               (z_q, record["integ_q"], record["comb_q"])):
            integ[0] = (integ[0] + z) & MASK32
            integ[1] = (integ[1] + integ[0]) & MASK32
            integ[2] = (integ[2] + integ[1]) & MASK32
            out.append((integ, comb))
        record["count"] += 1
        if record["count"] % 32:
            return

        values = []
        for integ, comb in out:
            c1 = (integ[2] - comb[0]) & MASK32
            c2 = (c1 - comb[1]) & MASK32
            c3 = (c2 - comb[2]) & MASK32
            comb[0] = integ[2]
            comb[1] = c1
            comb[2] = c2
            values.append(sat(rne(signed32(c3), 15), 16))
        if record["count"] // 32 > 3:
            record["points"].append((values[0], values[1]))

    def finish(self, record, n):
        bins = fft(record["points"])
        window = self.search & 0xFF
        candidates = peak_search(bins, window, self.threshold)
        entry = {
            "entry": record["entry"], "word": record["word"], "stale": record["stale"],
            "done": n, "due": n + DUE_DELAY, "candidates": candidates,
            "points": record["points"], "bins": bins,
        }
        self.pending.append(entry)
        self.completed.append(entry)
        text = " ".join(f"{c['bin']}:{c['delta']}:{c['power']}" for c in candidates)
        self.note(f"record_done entry {record['entry']} start {record['start']} "
                  f"due {n + DUE_DELAY} stale {int(record['stale'])} candidates {text}")


# CASE FILES
def read_case(folder):
    folder = pathlib.Path(folder)
    stim = [int(line, 16) for line in (folder / "stim.hex").read_text().split()]
    expected = [int(line, 16) for line in (folder / "exp.hex").read_text().split()]
    ops = [int(line, 16) for line in (folder / "ops.hex").read_text().split()]
    meta = int((folder / "meta.hex").read_text().split()[0], 16)
    return meta, stim, expected, ops


def decode_op(op):
    index = op >> 64
    kind = (op >> 60) & 0xF
    address = (op >> 48) & 0xFFF
    data = op & ((1 << 48) - 1)
    return index, kind, address, data


def apply_op(model, kind, address, data):
    if kind == 1:
        model.apb_write(address, data & MASK32)
        return None
    if kind == 2:
        return model.apb_read(address)
    if kind == 3:
        model.broadcast(data)
        return None
    raise ValueError(f"unknown operation kind {kind}")


def replay(folder, lanes=2, trace=None, first=0, last=None):
    meta, stim, expected, ops = read_case(folder)
    strobes = meta & MASK32
    operations = meta >> 32
    if strobes != len(stim) or strobes != len(expected) or operations != len(ops):
        raise ValueError(f"{folder}: meta.hex does not match the file lengths")
    model = Model(lanes, trace, first, last)
    errors = []
    position = 0
    decoded = [decode_op(op) for op in ops]
    for s, word in enumerate(stim):
        while position < len(decoded) and decoded[position][0] == s:
            index, kind, address, data = decoded[position]
            value = apply_op(model, kind, address, data)
            if kind == 2 and value != (data & MASK32):
                errors.append(f"op {position} at strobe {s}: read 0x{address:03x} gives "
                              f"{value:08x}, file has {data & MASK32:08x}")
            position += 1
        accepted, y = model.strobe(word >> 32, word & MASK32)
        got = (int(accepted) << 32) | y
        if got != expected[s]:
            errors.append(f"strobe {s}: model {got:09x}, file {expected[s]:09x}")
    while position < len(decoded):
        index, kind, address, data = decoded[position]
        value = apply_op(model, kind, address, data)
        if kind == 2 and value != (data & MASK32):
            errors.append(f"op {position} after the last strobe: read 0x{address:03x} gives "
                          f"{value:08x}, file has {data & MASK32:08x}")
        position += 1
    return model, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", help="folder with meta.hex, stim.hex, exp.hex and ops.hex")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--trace", help="file for the per-round state")
    parser.add_argument("--first", type=int, default=0, help="first traced round")
    parser.add_argument("--last", type=int, help="last traced round")
    args = parser.parse_args()

    trace = open(args.trace, "w") if args.trace else None
    model, errors = replay(args.case, args.lanes, trace, args.first, args.last)
    if trace:
        trace.close()
    for line in errors[:20]:
        print(line)
    print(f"{args.case}: {model.round} rounds, {len(errors)} mismatches")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
