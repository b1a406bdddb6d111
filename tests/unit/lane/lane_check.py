#!/usr/bin/env python3
import copy
import json
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
from gen_sine_table import quarter_table  # noqa: E402

MASK32 = (1 << 32) - 1
ROUNDS = 4400
SEED = 20261
RESET_ROUNDS = (1500, 3800)

# In the weak segment of period 5, slot 0 runs at phase 0 and its weight is
# steered by the errors to exactly (-2^18, 0). Its estimate is then a tie with
# an even quotient, and its level sits exactly at rel_level.
STEERED_PERIOD = 5
STEERED_TARGET = -(1 << 18)
STEERED_SETTINGS = {"mu": 4, "kp": 4, "ki": 20, "wmin": 19, "rel_level": 18, "rel_time": 1, "amplitude": None}


# ARITHMETIC
def rne(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1)) - 1 + ((x >> s) & 1)) >> s


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, x))


def build_table():
    quarter = quarter_table()
    table = []
    for k in range(1024):
        q, m = k >> 8, k & 255
        near, far = quarter[m], quarter[256 - m]
        sin, cos = [(near, far), (far, -near), (-near, -far), (-far, near)][q]
        table.append((cos, sin))
    return table


TABLE = build_table()


def phasor(phi):
    return TABLE[rne(phi, 22) & 1023]


def word(i, q, bits):
    mask = (1 << bits) - 1
    return ((i & mask) << bits) | (q & mask)


# LANE MODEL
class Lane:
    def __init__(self):
        self.active = [False] * 8
        self.phi = [0] * 8
        self.freq = [0] * 8
        self.wi = [0] * 8
        self.wq = [0] * 8
        self.integ = [0] * 8
        self.skip = [0] * 8
        self.weak = [0] * 8
        self.history = [[(0, 0)] * 8 for _ in range(2)]
        self.error = [(0, 0), (0, 0)]
        self.weak_due = {}
        self.cover = {}

    def hit(self, name):
        self.cover[name] = self.cover.get(name, 0) + 1

    def reset(self):
        self.active = [False] * 8
        self.weak_due = {}
        self.hit("reset")

    def run(self, n, parity, release, install, cfg, error):
        record = {"writes": [], "issues": {}}

        # round start
        due_now = dict(self.weak_due)
        was_active = list(self.active)
        for s in range(8):
            if release >> s & 1 and self.active[s]:
                self.active[s] = False
                self.hit("release")
        auto = 0
        for s in [s for s, due in self.weak_due.items() if due == n]:
            del self.weak_due[s]
            if self.active[s]:
                self.active[s] = False
                auto |= 1 << s
                self.hit("weak release")
        if any(due == n and release >> s & 1 and was_active[s] for s, due in due_now.items()):
            self.hit("weak and explicit release together")
        record["active"] = sum(1 << s for s in range(8) if self.active[s])
        record["auto"] = auto

        # slots
        sum_i = 0
        sum_q = 0
        e_i, e_q = self.error[parity]
        weak_limit = 1 << cfg["rel_level"]
        for s in range(8):
            if not self.active[s]:
                continue
            record["issues"][s] = (self.phi[s], self.freq[s])
            if self.phi[s] & 0x3FFFFF == 0x200000:
                self.hit("phase tie")
            p_i, p_q = phasor(self.phi[s])
            w_i, w_q = self.wi[s], self.wq[s]
            for x in (w_i * p_i - w_q * p_q, w_i * p_q + w_q * p_i):
                if x % (1 << 19) == 1 << 18 and (x >> 19) % 2 == 0:
                    self.hit("estimate tie to even")
            sum_i += rne(w_i * p_i - w_q * p_q, 19)
            sum_q += rne(w_i * p_q + w_q * p_i, 19)
            m = max(abs(w_i), abs(w_q))
            if cfg["rel_time"] and m == weak_limit:
                self.hit("weight at the weak level")
            if self.skip[s] == 0:
                h_i, h_q = self.history[parity][s]
                g_i = e_i * h_i + e_q * h_q
                g_q = e_q * h_i - e_i * h_q
                new_i = sat(w_i + rne(g_i, 11 + cfg["mu"]), 20)
                new_q = sat(w_q + rne(g_q, 11 + cfg["mu"]), 20)
                if new_i in (-(1 << 19), (1 << 19) - 1) or new_q in (-(1 << 19), (1 << 19) - 1):
                    self.hit("weight saturated")
                d = new_q * w_i - new_i * w_q
                if m < 1 << cfg["wmin"]:
                    dn = 0
                    self.hit("below wmin")
                else:
                    level = m.bit_length() - 1
                    exact = rne(d << 24, 2 * level)
                    dn = sat(exact, 24)
                    self.hit(f"level {level}")
                    if exact != dn:
                        self.hit("dn saturated high" if exact > 0 else "dn saturated low")
                exact = self.integ[s] + rne(dn, cfg["ki"])
                self.integ[s] = sat(exact, 24)
                if exact != self.integ[s]:
                    self.hit("integrator saturated")
                self.freq[s] = (self.freq[s] + rne(dn, cfg["kp"]) + self.integ[s]) & MASK32
                self.wi[s], self.wq[s] = new_i, new_q
                record["writes"].append((s, (word(new_i, new_q, 20) << 24) | (self.integ[s] & 0xFFFFFF)))
                self.hit("update")
            else:
                self.skip[s] -= 1
                self.hit("skip")
            self.history[parity][s] = (p_i, p_q)
            self.phi[s] = (self.phi[s] + record["issues"][s][1]) & MASK32
            if m < weak_limit:
                self.weak[s] = min(self.weak[s] + 1, 0xFFFF)
            else:
                self.weak[s] = 0
            if cfg["rel_time"] and self.weak[s] == 256 * cfg["rel_time"]:
                self.weak_due[s] = n + 2
                self.hit("weak trigger")
        record["sum"] = (sum_i, sum_q)

        # install replaces the write-back of its slot
        if install is not None:
            s, f = install
            if self.active[s]:
                self.hit("install over an active slot")
            if s in self.weak_due:
                self.hit("install cancels a weak release")
            self.weak_due.pop(s, None)
            record["writes"] = [w for w in record["writes"] if w[0] != s] + [(s, 0)]
            record["writes"].sort()
            self.active[s] = True
            self.phi[s] = 0
            self.freq[s] = f
            self.wi[s] = self.wq[s] = self.integ[s] = 0
            self.weak[s] = 0
            self.skip[s] = 2
            self.hit("install")
        self.error[parity] = error
        return record


# STIMULUS
# Loop settings of a segment: random, large steps that saturate the weight,
# medium ones, or small and tiny steps that keep it near the bottom levels.
NORMAL_SEGMENTS = ["medium", "large", "small", "medium", "tiny", "random", "medium", "large"]

# Weak-release segments: (rel_level, rel_time, error amplitude exponent). A
# level of None is taken from a live weight, which puts that slot at the edge of
# the weak test, and an amplitude of None means no error at all. A rel_time of 2
# falls to 1 late in the segment, after the counts have passed 256.
WEAK_SEGMENTS = [(31, 1, None), (None, 2, None), (None, 1, None), (31, 1, 1), (8, 1, 0), (31, 1, None),
                 (None, 1, None), (31, 2, None)]


def segment_config(rng, index, weak_segment, lane):
    cfg = {
        "mu": rng.randrange(16),
        "kp": rng.choice([rng.randrange(32), 4]),
        "ki": rng.choice([rng.randrange(32), 20, 0]),
        "wmin": rng.randrange(11),
        "rel_level": rng.randrange(9),
        "rel_time": 0,
        "amplitude": rng.randrange(16),
    }
    if not weak_segment:
        kind = NORMAL_SEGMENTS[index % len(NORMAL_SEGMENTS)]
        if kind == "large":
            cfg.update(mu=rng.randrange(3), amplitude=15, ki=rng.randrange(3))
        elif kind == "medium":
            # steps of about 2^(amplitude + 5 - mu), aimed at the middle levels
            mu = rng.randrange(8)
            cfg.update(mu=mu, amplitude=min(15, mu + rng.randrange(3, 10)), wmin=rng.randrange(4))
        elif kind == "tiny":
            cfg.update(mu=rng.randrange(4, 6), amplitude=0, wmin=0)
        elif kind == "small":
            cfg.update(mu=rng.randrange(2, 6), amplitude=rng.randrange(4), wmin=0)
        return cfg
    rel_level, rel_time, amplitude = WEAK_SEGMENTS[index % len(WEAK_SEGMENTS)]
    if rel_level is None:
        levels = [max(abs(lane.wi[s]), abs(lane.wq[s])).bit_length() - 1 for s in range(4, 8) if lane.active[s]]
        levels = [level for level in levels if level > 0]
        rel_level = rng.choice(levels) if levels else 5
    cfg.update(rel_level=rel_level, rel_time=rel_time, amplitude=amplitude, wmin=rng.randrange(4))
    return cfg


def steer(weight, pending):
    """The error I that brings slot 0 to STEERED_TARGET two rounds on.

    With p' = (32767, 0) and mu = 4, an error (e, 0) adds rne(32767 e, 15) to
    wI, and the errors of the last two rounds are still to be applied."""
    def step(e):
        return rne(32767 * e, 11 + STEERED_SETTINGS["mu"])

    need = STEERED_TARGET - weight - sum(step(e) for e in pending)
    for e in range(max(-32768, need - 2), min(32767, need + 2) + 1):
        if step(e) == need:
            return e
    return -32768 if need < 0 else 32767


def pack(fields):
    layout = [("round_start", 0, 1), ("round_parity", 1, 1), ("release", 2, 8),
              ("install_valid", 10, 1), ("install_slot", 11, 3), ("install_freq", 14, 32),
              ("err_valid", 46, 1), ("err_parity", 47, 1), ("err_data", 48, 32),
              ("mu", 80, 4), ("kp", 84, 5), ("ki", 89, 5), ("wmin", 94, 5),
              ("rel_level", 99, 5), ("rel_time", 104, 8), ("rst", 112, 1)]
    value = 0
    for name, low, width in layout:
        value |= (fields[name] & ((1 << width) - 1)) << low
    return value


def generate(out):
    rng = random.Random(SEED)
    lane = Lane()
    starts = []
    rounds = []
    cfg = segment_config(rng, 0, False, lane)
    cfg_at = {}
    pending_cfg = None
    last_install = -10
    forced = {}
    start = 6
    spacing_used = set()

    resets = []
    first = 0
    for n in range(ROUNDS):
        # A reset of 1 to 5 cycles in the middle of the last round, or just after
        # it. The first falls between an install and its write-back.
        if n in RESET_ROUNDS:
            begin = start + rng.randrange(17)
            if rounds[-1]["install"] is not None and n == RESET_ROUNDS[0]:
                begin = start + 3 + rng.randrange(rounds[-1]["install"][0] + 4)
            resets.append((begin, begin + rng.randrange(1, 6)))
            lane.reset()
            last_install = -10
            first = n
            forced[n] = {"spacing": resets[-1][1] + 2 + rng.randrange(3) - start}
        parity = (n - first) & 1

        # spacing: mostly the true 8 and 9, with 20 and longer gaps
        if n > 0:
            if pending_cfg is not None:
                spacing = rng.choice([20, 20, 27, 40])
            else:
                spacing = rng.choices([8, 9, 20, rng.randrange(10, 41)], [35, 40, 10, 15])[0]
            if n in forced and "spacing" in forced[n]:
                spacing = forced[n]["spacing"]
            start += spacing
            spacing_used.add(spacing)
            if pending_cfg is not None and spacing >= 20:
                cfg = pending_cfg
                pending_cfg = None
                cfg_at[n] = cfg
        starts.append(start)

        # segments alternate between 200 rounds of loop settings and 350 with the weak release on
        steered = n // 550 == STEERED_PERIOD and n % 550 >= 200
        if n > 0 and n % 550 in (0, 200):
            weak_segment = n % 550 == 200
            pending_cfg = segment_config(rng, n // 550, weak_segment, lane)
            if steered:
                pending_cfg = dict(STEERED_SETTINGS)
        if n % 550 == 490 and cfg["rel_time"] == 2:
            pending_cfg = dict(cfg, rel_time=1)
        quiet = cfg["rel_time"] != 0

        # installs: every slot early on, then random and targeted ones
        install = None
        wish = forced.get(n, {}).get("install")
        if n + 1 == RESET_ROUNDS[0]:
            wish = 7
        if n - last_install >= 2 and n + 2 != RESET_ROUNDS[0]:
            if n % 550 < 16 and n % 2 == 0:
                install = (n % 550 // 2, rng.getrandbits(32))
            elif 0 <= n % 550 - 210 < 8 and n % 2 == 0:
                install = ((n % 550 - 210) // 2, rng.getrandbits(32))
            elif wish is not None:
                install = (wish, rng.getrandbits(32))
            elif rng.random() < (0.01 if quiet else 0.08):
                install = (rng.randrange(8), rng.choice([rng.getrandbits(32), rng.getrandbits(12),
                                                         (2 * rng.randrange(1024) + 1) << 21]))
        if steered and install is not None and install[0] == 0:
            install = (0, 0) if n % 550 == 210 else None
        if install is not None:
            last_install = n
            if lane.weak_due.get(install[0]) == n + 1:
                forced.setdefault(n + 1, {})["spacing"] = 8

        # releases: random, right after an install, and on the install's own slot
        release = 0
        if rng.random() < (0.01 if quiet else 0.04):
            release |= 1 << rng.randrange(8)
        if "release" in forced.get(n, {}):
            release |= 1 << forced[n]["release"]
        if install is not None and rng.random() < 0.1:
            release |= 1 << install[0]
        if install is not None and install[0] >= 2 and rng.random() < 0.25:
            forced.setdefault(n + 1, {}).update({"release": install[0], "spacing": rng.choice([8, 9])})
        if steered:
            release &= ~1

        amplitude = 0 if cfg["amplitude"] is None else 1 << cfg["amplitude"]
        if amplitude == 0:
            error = (0, 0)
        elif rng.random() < 0.05:
            error = (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
        else:
            error = (sat(rng.randint(-amplitude, amplitude), 16), sat(rng.randint(-amplitude, amplitude), 16))
        if steered and n % 550 >= 215:
            error = (steer(lane.wi[0], [r["error"][0] for r in rounds[-2:]]), 0)

        # a trial round finds weak triggers, so that an install can meet one
        due_before = dict(lane.weak_due)
        trial = copy.deepcopy(lane)
        trial.run(n, parity, release, install, cfg, error)
        triggered = [s for s, due in trial.weak_due.items() if due_before.get(s) != due]
        if triggered and install is None and n - last_install >= 2 and rng.random() < 0.35:
            install = (triggered[0], rng.getrandbits(32))
            last_install = n
            lane.hit("install in the round of a weak trigger")
        record = lane.run(n, parity, release, install, cfg, error)
        for s in triggered:
            if install is None or install[0] != s:
                choice = rng.random()
                if choice < 0.25:
                    forced.setdefault(n + 2, {})["release"] = s
                elif choice < 0.65:
                    forced.setdefault(n + rng.choice([1, 1, 2]), {})["install"] = s
        if release and install is not None and release >> install[0] & 1:
            lane.hit("install and release in one round")
        previous = rounds[-1]["install"] if rounds else None
        if previous is not None and release >> previous[0] & 1 and install is None:
            lane.hit("release in the round after an install")
        rounds.append({"n": n, "parity": parity, "start": start, "release": release, "install": install,
                       "error": error, "cfg": dict(cfg), "record": record})

    # CYCLE VECTORS
    cycles = starts[-1] + 40
    frames = []
    current = {"mu": 6, "kp": 4, "ki": 20, "wmin": 4, "rel_level": 3, "rel_time": 0}
    cfg_cycle = {}
    for index, r in enumerate(rounds):
        if r["n"] in cfg_at or index == 0:
            change = r["start"] - 4 if index == 0 else rounds[index - 1]["start"] + 16
            cfg_cycle[change] = r["cfg"]
    by_cycle = {}
    for r in rounds:
        by_cycle.setdefault(r["start"], []).append(("start", r))
        if r["install"] is not None and not cut(r["start"], r["start"] + 2, resets):
            by_cycle.setdefault(r["start"] + 2, []).append(("install", r))
        if not cut(r["start"], r["start"] + 14, resets):
            by_cycle.setdefault(r["start"] + 14, []).append(("error", r))
    reset_cycles = {t for begin, end in resets for t in range(begin, end)}
    parity = 1
    for t in range(cycles):
        if t in cfg_cycle:
            current = {k: cfg_cycle[t][k] for k in current}
        fields = dict(current)
        fields.update(round_start=0, round_parity=parity, release=rng.getrandbits(8),
                      install_valid=0, install_slot=rng.getrandbits(3), install_freq=rng.getrandbits(32),
                      err_valid=0, err_parity=rng.getrandbits(1), err_data=rng.getrandbits(32))
        for kind, r in by_cycle.get(t, []):
            if kind == "start":
                parity = r["parity"]
                fields.update(round_start=1, round_parity=parity, release=r["release"])
            elif kind == "install":
                fields.update(install_valid=1, install_slot=r["install"][0], install_freq=r["install"][1])
            else:
                fields.update(err_valid=1, err_parity=r["parity"], err_data=word(*r["error"], 16))
        fields["rst"] = int(t in reset_cycles)
        frames.append(pack(fields))

    out.mkdir(parents=True, exist_ok=True)
    (out / "vectors.hex").write_text("".join(f"{v:029x}\n" for v in frames))
    (out / "cycles").write_text(f"{cycles}\n")
    expected = [{"start": r["start"], **r["record"]} for r in rounds]
    (out / "expected.json").write_text(json.dumps({"rounds": expected, "resets": resets, "cover": lane.cover,
                                                   "spacings": sorted(spacing_used)}))
    print(f"generated {len(rounds)} rounds in {cycles} cycles")


def cut(start, cycle, resets):
    """Whether a reset falls between a round's start and one of its later cycles."""
    return any(start <= begin < cycle for begin, _ in resets)


# CHECK
COVER_NEEDED = ["reset", "update", "skip", "install", "release", "weak trigger", "weak release",
                "install cancels a weak release", "install in the round of a weak trigger",
                "install over an active slot",
                "install and release in one round", "release in the round after an install",
                "weak and explicit release together", "phase tie", "estimate tie to even",
                "weight at the weak level", "below wmin", "dn saturated high",
                "dn saturated low", "integrator saturated", "weight saturated"]
COVER_NEEDED += [f"level {level}" for level in range(20)]


CONTROLS = ["sum_valid", "active", "auto", "wen", "issue_valid"]


def show(value, digits):
    return "x" * digits if value is None else f"{value:0{digits}x}"


def number(text):
    """A hexadecimal field, or None where a four-state simulator printed x or z."""
    try:
        return int(text, 16)
    except ValueError:
        return None


def check(out):
    expected = json.loads((out / "expected.json").read_text())
    lines = (out / "lane.log").read_text().split("\n")
    log = []
    for line in lines:
        if not line:
            continue
        f = line.split()
        if len(f) != 14:
            raise SystemExit(f"unparsed log line: {line!r}")
        v = [number(text) for text in f]
        log.append({"sum_valid": v[1], "sum_i": v[2], "sum_q": v[3], "active": v[4], "auto": v[5],
                    "wen": v[6], "waddr": v[7], "wdata": v[8], "issue_valid": v[9], "issue_slot": v[10],
                    "issue_active": v[11], "phase": v[12], "freq": v[13]})
    rounds = expected["rounds"]
    cycles = int((out / "cycles").read_text())
    if len(log) != cycles:
        raise SystemExit(f"log holds {len(log)} cycles, expected {cycles}")

    errors = []

    def fail(text):
        errors.append(text)

    sum_cycles = {}
    write_cycles = {}
    start_cycles = {}
    issue_cycles = {}
    resets = expected["resets"]
    for n, r in enumerate(rounds):
        t = r["start"]
        events = [(sum_cycles, t + 12, (n, r["sum"])), (start_cycles, t + 1, (n, r))]
        events += [(issue_cycles, t + s, (n, s, r["issues"].get(str(s)))) for s in range(8)]
        events += [(write_cycles, t + s + 7, (n, s, data)) for s, data in r["writes"]]
        for table, cycle, event in events:
            if not cut(t, cycle, resets):
                table[cycle] = event

    for t, c in enumerate(log):
        unknown = [name for name in CONTROLS if c[name] is None]
        if unknown:
            fail(f"cycle {t}: unknown {' '.join(unknown)}")
            continue
        if t in sum_cycles:
            n, (si, sq) = sum_cycles[t]
            got = (c["sum_i"], c["sum_q"])
            want = (si & 0x1FFFFF, sq & 0x1FFFFF)
            if not c["sum_valid"] or got != want:
                fail(f"cycle {t} round {n}: sum_valid {c['sum_valid']} sum {got} expected {want}")
        elif c["sum_valid"]:
            fail(f"cycle {t}: sum_valid outside cycle 13")
        if t in start_cycles:
            n, r = start_cycles[t]
            if c["active"] != r["active"] or c["auto"] != r["auto"]:
                fail(f"cycle {t} round {n}: active {show(c['active'], 2)} auto_release {show(c['auto'], 2)}, "
                     f"expected {r['active']:02x} {r['auto']:02x}")
        elif c["auto"]:
            fail(f"cycle {t}: auto_release outside cycle 2")
        if t in issue_cycles:
            n, s, issue = issue_cycles[t]
            if not c["issue_valid"] or c["issue_slot"] != s or c["issue_active"] != (issue is not None):
                fail(f"cycle {t} round {n}: issue {c['issue_valid']} slot {c['issue_slot']} "
                     f"active {c['issue_active']}, expected slot {s} active {issue is not None}")
            elif issue is not None and (c["phase"], c["freq"]) != tuple(issue):
                fail(f"cycle {t} round {n} slot {s}: phase {show(c['phase'], 8)} frequency {show(c['freq'], 8)}, "
                     f"expected {issue[0]:08x} {issue[1]:08x}")
        elif c["issue_valid"]:
            fail(f"cycle {t}: issue outside a round")
        if t in write_cycles:
            n, s, data = write_cycles[t]
            if not c["wen"] or c["waddr"] != s or c["wdata"] != data:
                fail(f"cycle {t} round {n} slot {s}: write {c['wen']} address {c['waddr']} "
                     f"data {show(c['wdata'], 16)}, expected {data:016x}")
        elif c["wen"]:
            fail(f"cycle {t}: state write at address {c['waddr']} with no write-back due")

    cover = expected["cover"]
    for name in COVER_NEEDED:
        if not cover.get(name):
            fail(f"case not reached: {name}")
    for spacing in (8, 9, 20):
        if spacing not in expected["spacings"]:
            fail(f"spacing {spacing} not used")

    for text in errors[:20]:
        print(text)
    checked = len(rounds)
    print(" ".join(f"{name}={cover.get(name, 0)}" for name in COVER_NEEDED))
    if errors:
        print(f"lane: {len(errors)} mismatches over {checked} rounds")
        return 1
    print(f"lane: {checked} rounds match")
    return 0


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("generate", "check"):
        raise SystemExit("usage: lane_check.py generate|check FOLDER")
    out = pathlib.Path(sys.argv[2])
    if sys.argv[1] == "generate":
        generate(out)
        return 0
    return check(out)


if __name__ == "__main__":
    sys.exit(main())
