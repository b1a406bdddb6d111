#!/usr/bin/env python3

import pathlib
import sys

LANES = 2
SLOTS = 8 * LANES
RECORD_SAMPLES = 32864
DUE_DELAY = 2048
MASK32 = 0xFFFF_FFFF
BIN = 1 << 17

CTRL = 0x004
SEARCH = 0x010
STATUS = 0x018
EVENT = 0x01C
ACTIVE = 0x024
RELEASE = 0x028
HARM_ENABLE = 0x02C
PLAN = 0x030
INSTALL_FREQ = 0x034
INSTALL = 0x038
HARM = 0x040
SLOT_FREQ = 0x080
SLOT_ENTRY = 0x100

WRITE = 1
READ = 2
BROADCAST = 3

HANDOFF = 1 << 0
FULL = 1 << 3
DROPPED = 1 << 4


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


class Control:
    """Round-level model of the register file, sequencer and hand-off."""

    def __init__(self):
        self.harm = [0] * 16
        self.harm_enable = 0
        self.search_en = 0
        self.settle = 8
        self.event = 0
        self.plan = 0
        self.install_freq = 0
        self.slot_freq = [0] * SLOTS
        self.slot_entry = [0] * SLOTS
        self.active = set()
        self.installed_last_round = set()
        self.release_next = set()
        self.sw_install = None
        self.last_install = None
        self.record = None
        self.pending = None
        self.settle_until = None
        self.next_kind, self.next_entry = "first", 0
        self.abandon_after = False
        self.results = []
        self.installs = []
        self.starts = []

    # register access
    def entry_written(self, entry):
        for g in self.active:
            if self.slot_entry[g] == entry:
                self.release_next.add(g)
        if self.record is not None and self.record["entry"] == entry:
            self.record["stale"] = True
        if self.pending is not None and self.pending["entry"] == entry:
            self.pending["stale"] = True

    def write(self, address, data, strobe):
        mask = sum(0xFF << 8 * b for b in range(4) if strobe >> b & 1)

        def merge(old):
            return (old & ~mask | data & mask) & MASK32

        if address == CTRL:
            self.search_en = merge(self.search_en) & 1
        elif address == SEARCH:
            value = merge(self.settle << 16)
            self.settle = value >> 16 & 0xFF
        elif address == EVENT:
            self.event &= ~(data & mask)
        elif address == RELEASE:
            self.release_next |= {g for g in range(SLOTS) if (data & mask) >> g & 1}
        elif address == HARM_ENABLE:
            value = merge(self.harm_enable) & 0xFFFF
            changed = value ^ self.harm_enable
            self.harm_enable = value
            for e in range(16):
                if changed >> e & 1:
                    self.entry_written(e)
        elif address == INSTALL_FREQ:
            self.install_freq = merge(self.install_freq)
        elif address == INSTALL:
            slot = data & 0x1F
            entry = data >> 8 & 0xF if strobe & 2 else 0
            if strobe & 1 and slot < SLOTS:
                self.sw_install = (slot, self.install_freq, entry)
        elif HARM <= address < HARM + 64:
            e = (address - HARM) >> 2
            self.harm[e] = merge(self.harm[e])
            self.entry_written(e)
        else:
            raise ValueError(f"no write model for {address:03x}")

    def broadcast(self, data):
        entry = data >> 32 & 0xF
        self.harm[entry] = data & MASK32
        if data >> 36 & 1:
            self.harm_enable |= 1 << entry
        else:
            self.harm_enable &= ~(1 << entry)
        self.plan = data >> 40 & 0xFF
        self.entry_written(entry)

    def running(self):
        return bool(self.search_en) and self.harm_enable != 0

    def read(self, address):
        if address == STATUS:
            value = int(self.running())
            if self.record is not None:
                value |= 2
                entry = self.record["entry"]
            else:
                entry = self.next_entry
            if self.pending is not None:
                value |= 4
            return value | entry << 4
        if address == EVENT:
            return self.event
        if address == ACTIVE:
            return sum(1 << g for g in self.active)
        if address == HARM_ENABLE:
            return self.harm_enable
        if address == PLAN:
            return self.plan
        if SLOT_FREQ <= address < SLOT_FREQ + 4 * SLOTS:
            return self.slot_freq[(address - SLOT_FREQ) >> 2]
        if SLOT_ENTRY <= address < SLOT_ENTRY + 4 * SLOTS:
            return self.slot_entry[(address - SLOT_ENTRY) >> 2]
        raise ValueError(f"no read model for {address:03x}")

    # one round
    def round(self, n, candidates):
        self.active = (self.active | self.installed_last_round) - self.release_next
        self.release_next = set()
        self.installed_last_round = set()

        install = None
        if self.pending is not None and self.pending["due"] == n:
            install = self.fall_due(self.pending)
            self.pending = None
            self.last_install = n
        elif self.sw_install is not None:
            due_next = self.pending is not None and self.pending["due"] == n + 1
            spaced = self.last_install is None or n >= self.last_install + 2
            if spaced and not due_next:
                install = self.sw_install
                self.sw_install = None
                self.last_install = n
        if install is not None:
            g, word, entry = install
            self.slot_freq[g] = word & MASK32
            self.slot_entry[g] = entry
            self.installed_last_round.add(g)
            self.installs.append((n, g, word & MASK32))

        self.acquire(n, candidates)

    def fall_due(self, record):
        if record["stale"]:
            self.event |= DROPPED
            return None
        chosen = None
        for valid, offset in record["candidates"]:
            if not valid:
                continue
            word = (record["word"] + offset) & MASK32
            excluded = any(self.slot_entry[g] == record["entry"]
                           and abs(signed32(word - self.slot_freq[g])) <= 1 << 18
                           for g in self.active)
            if not excluded:
                chosen = word
                break
        if chosen is None:
            return None
        free = [g for g in range(SLOTS) if g not in self.active]
        if not free:
            self.event |= FULL
            return None
        self.event |= HANDOFF
        self.abandon_after = True
        return free[0], chosen, record["entry"]

    def choose_entry(self):
        first = self.next_entry + 1 if self.next_kind == "after" else self.next_entry
        for step in range(16):
            e = (first + step) % 16
            if self.harm_enable >> e & 1:
                return e
        raise AssertionError("no enabled entry")

    def acquire(self, n, candidates):
        if not self.running():
            self.record = None
            self.settle_until = None
            self.next_kind, self.next_entry = "first", 0
            self.abandon_after = False
            return
        if self.record is None and (self.settle_until is None or n >= self.settle_until):
            entry = self.choose_entry()
            self.settle_until = None
            self.record = {"entry": entry, "word": self.harm[entry], "count": 0, "stale": False}
            self.next_kind, self.next_entry = "after", entry
            self.starts.append((n, self.harm[entry]))
        if self.record is not None:
            self.record["count"] += 1
            if self.record["count"] == RECORD_SAMPLES:
                record = self.record
                self.record = None
                record["due"] = n + DUE_DELAY
                record["candidates"] = candidates.pop(0)
                self.results.append(record["candidates"])
                self.pending = record
        if self.abandon_after:
            self.abandon_after = False
            if self.record is not None:
                self.next_kind = "same"
                self.record = None
            self.settle_until = n + 1 + 32 * max(self.settle, 1)


def scenario():
    """Operations by round: (round, kind, address, data, strobe)."""
    ops = []

    def write(n, address, data, strobe=0xF):
        ops.append((n, WRITE, address, data, strobe))

    def read(n, address):
        ops.append((n, READ, address, 0, 0))

    def install(n, slot, entry, word):
        write(n, INSTALL_FREQ, word)
        write(n, INSTALL, entry << 8 | slot)

    harm2, harm5, harm9 = 0x1000_0000, 0xFFFC_0000, 0x3000_0000
    write(0, HARM + 4 * 2, harm2)
    write(0, HARM + 4 * 5, harm5)
    write(0, HARM + 4 * 9, harm9)
    write(0, HARM_ENABLE, 1 << 2 | 1 << 5 | 1 << 9)
    write(0, SEARCH, 0x0002_0020)
    write(0, CTRL, 1)

    # Slots of entry 2 around the first record's candidates; slot 3 is released again
    install(10, 0, 2, harm2 + 5 * BIN)
    install(13, 1, 5, 0x0000_2000)
    install(16, 3, 2, harm2 + 40 * BIN)
    write(20, RELEASE, 1 << 3)
    read(22, ACTIVE)
    read(22, SLOT_FREQ + 4 * 3)
    read(22, SLOT_ENTRY + 4 * 1)

    # Record 0 of entry 2: the exact 2-bin neighbour of slot 0 is excluded, slot 3 is inactive
    m0 = RECORD_SAMPLES - 1 + DUE_DELAY
    install(m0 - 1, 4, 7, 0x0777_0000)             # waits for the hand-off in round m0
    read(m0 + 3, EVENT)
    read(m0 + 3, STATUS)
    read(m0 + 70, STATUS)

    # Record 1 of entry 5 restarts after the settle; every free slot is filled before its due
    fill = [3] + list(range(5, SLOTS))
    for i, g in enumerate(fill):
        entry = 9 if g == SLOTS - 1 else 0
        install(40000 + 3 * i, g, entry, 0x4000_0000 + g * 0x0100_0000)
    read(40100, ACTIVE)
    t1 = m0 + 1 + 64 + RECORD_SAMPLES - 1
    read(t1 + DUE_DELAY + 2, EVENT)
    write(t1 + DUE_DELAY + 3, EVENT, 0x1F, 0x0)
    read(t1 + DUE_DELAY + 4, EVENT)
    write(t1 + DUE_DELAY + 5, EVENT, 0x1F, 0x1)
    read(t1 + DUE_DELAY + 6, EVENT)
    read(t1 + DUE_DELAY + 6, STATUS)

    # Record 2 of entry 9 is made stale by a broadcast, which also releases the slot of entry 9
    ops.append((80000, BROADCAST, 0, 1 << 36 | 9 << 32 | harm9 | 0x5A << 40, 0))
    read(80003, ACTIVE)
    read(80003, PLAN)
    t2 = t1 + RECORD_SAMPLES
    read(t2 + DUE_DELAY + 2, EVENT)
    write(t2 + DUE_DELAY + 2, EVENT, 0x1F)

    # Record 3 of entry 2 has every candidate excluded, so nothing happens
    t3 = t2 + RECORD_SAMPLES
    read(t3 + DUE_DELAY + 2, EVENT)
    read(t3 + DUE_DELAY + 2, ACTIVE)
    read(t3 + DUE_DELAY + 2, SLOT_FREQ + 4 * 2)
    read(t3 + DUE_DELAY + 2, SLOT_ENTRY + 4 * 2)
    read(t3 + DUE_DELAY + 2, SLOT_FREQ + 4 * 4)

    # Clearing search_en drops the record; setting it again starts from the lowest entry
    stop = t3 + DUE_DELAY + 100
    write(stop, CTRL, 0)
    read(stop + 1, STATUS)
    write(stop + 10, CTRL, 1)
    read(stop + 12, STATUS)
    return sorted(ops, key=lambda op: op[0]), stop + 40, (harm2, harm5, harm9)


def candidate_sets(words):
    harm2, harm5, _ = words
    near = 1 << 18
    return [
        # record 0, entry 2
        [(1, 5 * BIN + near), (1, 40 * BIN - near), (1, 41 * BIN), (0, 0)],
        # record 1, entry 5: the first is within 2 bins of slot 1 across the wrap
        [(1, (0xFFFF_F000 - harm5) & MASK32), (1, (0x0004_2001 - harm5) & MASK32), (0, 0), (0, 0)],
        # record 2, entry 9 (stale)
        [(1, 3 * BIN), (0, 0), (0, 0), (0, 0)],
        # record 3, entry 2: within 2 bins of slots 0 and 2
        [(1, 5 * BIN - near), (1, 40 * BIN - near + 1 - 3), (0, 0), (1, 5 * BIN)],
        # spare for a record that is abandoned
        [(0, 0), (0, 0), (0, 0), (0, 0)],
    ]


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    ops, rounds, words = scenario()
    candidates = candidate_sets(words)
    results = [list(c) for c in candidates]

    model = Control()
    reads = []
    index = 0
    for n in range(rounds):
        while index < len(ops) and ops[index][0] == n:
            _, kind, address, data, strobe = ops[index]
            if kind == WRITE:
                model.write(address, data, strobe)
                reads.append(0)
            elif kind == READ:
                reads.append(model.read(address))
            else:
                model.broadcast(data)
                reads.append(0)
            index += 1
        model.round(n, results)

    with open(folder / "ops.hex", "w") as out:
        for (n, kind, address, data, strobe), expect in zip(ops, reads):
            out.write(f"{n:08x}{kind:01x}{strobe:01x}{address:03x}0{data:012x}{expect:08x}\n")
    with open(folder / "search.hex", "w") as out:
        for candidate in candidates:
            valid = sum(v << i for i, (v, _) in enumerate(candidate))
            offsets = "".join(f"{offset & MASK32:08x}" for _, offset in reversed(candidate))
            out.write(f"{valid:01x}{offsets}\n")
    with open(folder / "installs.hex", "w") as out:
        for n, g, word in model.installs:
            out.write(f"{n:08x}{g:02x}{word:08x}\n")
    with open(folder / "starts.hex", "w") as out:
        for n, word in model.starts:
            out.write(f"{n:08x}{word:08x}\n")
    with open(folder / "meta.hex", "w") as out:
        out.write(f"{rounds:08x}\n{len(ops):08x}\n{len(candidates):08x}\n"
                  f"{len(model.installs):08x}\n{len(model.starts):08x}\n")
    print(f"control vectors: {rounds} rounds, {len(ops)} operations, "
          f"{len(model.installs)} installs, {len(model.starts)} record starts")


if __name__ == "__main__":
    main()
