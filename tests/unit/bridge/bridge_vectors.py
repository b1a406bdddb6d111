#!/usr/bin/env python3

import pathlib
import random
import sys

LANES = 2
SLOTS = 8 * LANES
MASK32 = 0xFFFF_FFFF
ACTIVE_PATTERN = 0xA5C3                  # driven by the testbench in place of the lanes

WRITE = 1
READ = 2
ROUND = 3
BROADCAST = 4
INSTALL_CHECK = 5

ID, CTRL, LOOP, WEAK, SEARCH, THRESHOLD = 0x000, 0x004, 0x008, 0x00C, 0x010, 0x014
STATUS, EVENT, IRQ_ENABLE, ACTIVE, RELEASE = 0x018, 0x01C, 0x020, 0x024, 0x028
HARM_ENABLE, PLAN, INSTALL_FREQ, INSTALL = 0x02C, 0x030, 0x034, 0x038
HARM, SLOT_FREQ, SLOT_ENTRY = 0x040, 0x080, 0x100

RESET = {CTRL: 0, LOOP: 0x0014_0406, WEAK: 0x0000_0304, SEARCH: 0x0008_0020,
         THRESHOLD: 0x0000_1000, IRQ_ENABLE: 0, HARM_ENABLE: 0, INSTALL_FREQ: 0}
FIELDS = {CTRL: 0x1, LOOP: 0x001F_1F0F, WEAK: 0x00FF_1F1F, SEARCH: 0x00FF_00FF,
          THRESHOLD: MASK32, IRQ_ENABLE: 0x1F, HARM_ENABLE: 0xFFFF, INSTALL_FREQ: MASK32}


def strobe_mask(strobe):
    return sum(0xFF << 8 * b for b in range(4) if strobe >> b & 1)


class Registers:
    def __init__(self):
        self.rw = dict(RESET)
        self.harm = [0] * 16
        self.plan = 0
        self.slot_freq = [0] * SLOTS
        self.slot_entry = [0] * SLOTS
        self.release_next = 0
        self.install = None
        self.last_install_round = None
        self.round = 0

    @staticmethod
    def mapped(address):
        return (address <= INSTALL or HARM <= address < HARM + 0x40
                or SLOT_FREQ <= address < SLOT_FREQ + 0x60
                or SLOT_ENTRY <= address < SLOT_ENTRY + 0x60)

    def entry_written(self, entry):
        for g in range(SLOTS):
            if ACTIVE_PATTERN >> g & 1 and self.slot_entry[g] == entry:
                self.release_next |= 1 << g

    def write(self, address, data, strobe):
        address &= 0xFFC
        mask = strobe_mask(strobe)
        if not self.mapped(address):
            return 1
        if address in FIELDS:
            old = self.rw[address]
            new = (old & ~mask | data & mask) & FIELDS[address]
            self.rw[address] = new
            if address == HARM_ENABLE:
                for e in range(16):
                    if (old ^ new) >> e & 1:
                        self.entry_written(e)
        elif address == RELEASE:
            self.release_next |= data & mask & ((1 << SLOTS) - 1)
        elif address == INSTALL:
            slot = data & 0x1F
            if strobe & 1 and slot < SLOTS:
                entry = data >> 8 & 0xF if strobe & 2 else 0
                self.install = (slot, entry, self.rw[INSTALL_FREQ])
        elif HARM <= address < HARM + 0x40:
            e = (address - HARM) >> 2
            self.harm[e] = (self.harm[e] & ~mask | data & mask) & MASK32
            self.entry_written(e)
        return 0

    def broadcast(self, data):
        entry = data >> 32 & 0xF
        self.harm[entry] = data & MASK32
        enable = self.rw[HARM_ENABLE] & ~(1 << entry) | (data >> 36 & 1) << entry
        self.rw[HARM_ENABLE] = enable
        self.plan = data >> 40 & 0xFF
        self.entry_written(entry)

    def read(self, address):
        address &= 0xFFC
        if not self.mapped(address):
            return 0, 1
        if address == ID:
            return 0x5CE0_0000 + LANES, 0
        if address in FIELDS:
            return self.rw[address], 0
        if address == STATUS:
            return int(self.rw[CTRL] == 1 and self.rw[HARM_ENABLE] != 0), 0
        if address == ACTIVE:
            return ACTIVE_PATTERN, 0
        if address == PLAN:
            return self.plan, 0
        if HARM <= address < HARM + 0x40:
            return self.harm[(address - HARM) >> 2], 0
        if SLOT_FREQ <= address < SLOT_FREQ + 0x60:
            g = (address - SLOT_FREQ) >> 2
            return (self.slot_freq[g] if g < SLOTS else 0), 0
        if SLOT_ENTRY <= address < SLOT_ENTRY + 0x60:
            g = (address - SLOT_ENTRY) >> 2
            return (self.slot_entry[g] if g < SLOTS else 0), 0
        return 0, 0                       # EVENT, RELEASE, INSTALL

    def round_start(self):
        """One round start; returns the install it starts, or None."""
        self.release_next = 0
        started = None
        spaced = self.last_install_round is None or self.round >= self.last_install_round + 2
        if self.install is not None and spaced:
            slot, entry, word = self.install
            self.slot_freq[slot] = word
            self.slot_entry[slot] = entry
            self.install = None
            self.last_install_round = self.round
            started = (slot, word)
        self.round += 1
        return started


def sequence(rng):
    regs = Registers()
    ops = []

    def write(address, data, strobe=0xF):
        error = regs.write(address, data, strobe)
        ops.append((WRITE, address | rng.randrange(4), data, strobe, 0, error))

    def read(address):
        data, error = regs.read(address)
        ops.append((READ, address | rng.randrange(4), 0, 0, data, error))

    def round_start():
        ops.append((ROUND, 0, 0, 0, regs.release_next, 0))
        started = regs.round_start()
        check = 0 if started is None else 1 << 40 | started[0] << 32 | started[1]
        ops.append((INSTALL_CHECK, 0, 0, 0, check, 0))

    def broadcast(data):
        regs.broadcast(data)
        ops.append((BROADCAST, 0, data, 0, 0, 0))

    everything = ([a for a in range(0, INSTALL + 4, 4)] + [HARM + 4 * e for e in range(16)]
                  + [SLOT_FREQ + 4 * g for g in range(24)] + [SLOT_ENTRY + 4 * g for g in range(24)])

    # reset values and every mapped word
    for address in everything:
        read(address)

    # unmapped words around the map and far from it
    for address in [0x03C, 0x0E0, 0x0FC, 0x160, 0x17C, 0x180, 0x200, 0x800, 0xFFC]:
        write(address, rng.getrandbits(32))
        read(address)

    # slot words for the entry releases, then a spacing check of two installs
    for slot, entry in [(0, 3), (1, 3), (5, 7), (7, 3), (14, 7), (15, 3)]:
        write(INSTALL_FREQ, rng.getrandbits(32))
        write(INSTALL, entry << 8 | slot)
        round_start()
        round_start()
    write(INSTALL_FREQ, 0x1234_5678)
    write(INSTALL, 3 << 8 | 2)
    round_start()
    write(INSTALL, 9 << 8 | 4)
    round_start()
    round_start()
    write(INSTALL, 0x1F)
    write(INSTALL, 0x0B10, 0x2)
    round_start()
    round_start()
    for g in range(24):
        read(SLOT_FREQ + 4 * g)
        read(SLOT_ENTRY + 4 * g)

    # random traffic with byte strobes
    writable = [CTRL, LOOP, WEAK, SEARCH, THRESHOLD, STATUS, EVENT, IRQ_ENABLE, ACTIVE, RELEASE,
                HARM_ENABLE, PLAN, INSTALL_FREQ, ID] + [HARM + 4 * e for e in range(16)] \
        + [SLOT_FREQ + 4 * g for g in range(0, 24, 5)]
    for _ in range(400):
        choice = rng.random()
        if choice < 0.45:
            strobe = 0xF if rng.random() < 0.4 else rng.randrange(16)
            write(rng.choice(writable), rng.getrandbits(32), strobe)
        elif choice < 0.85:
            read(rng.choice(everything))
        elif choice < 0.93:
            broadcast(rng.getrandbits(48))
        else:
            round_start()

    # an APB write and a broadcast to one entry in one cycle are left to the testbench
    for address in everything:
        read(address)
    return ops


def main():
    folder = pathlib.Path(sys.argv[1])
    seed = int(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    ops = sequence(random.Random(seed))
    with open(folder / "ops.hex", "w") as out:
        for kind, address, data, strobe, expect, error in ops:
            out.write(f"{kind:01x}{error:01x}{strobe:01x}{address:03x}{data:012x}{expect:012x}\n")
    with open(folder / "meta.hex", "w") as out:
        out.write(f"{len(ops):08x}\n{ACTIVE_PATTERN:08x}\n")
    print(f"bridge vectors: {len(ops)} operations, seed {seed}")


if __name__ == "__main__":
    main()
