"""Functional difference of two netlists and the patch that brings a layout's
netlist to the new one.

Every register, clock gate, SRAM and port is a source or an endpoint, paired
by name across netlists (a register's name without the synthesis suffix).
Each net gets a signature by simulating the logic between them on the same
random patterns. An endpoint whose signature, clock or presence differs has
changed. The patch rebuilds the changed endpoints' fan-in cones from the new
netlist and reuses every net of the layout whose signature is already there.

Equal signatures are only candidates. Every endpoint that the patch keeps and
every net that it reuses is proved equal to the new netlist's by SAT sweeping
of one miter of both netlists. An endpoint that is not proved counts as
changed, a net that is not proved is not reused, and the patch is built again
until each of its claims is proved.
"""

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import threading
from collections import defaultdict

import numpy as np

WORDS = 128  # 8,192 patterns
DEPTH_ALLOWANCE = 0.0  # gate delays that a reused net may lie deeper
SKIP_PINS = {"SE", "SI"}
# The register files' rclk and wclk count as clock pins only where an ECO
# moves them to other clocks (ECO_CLOCK_PINS). ECO 1 read them as data pins,
# and still does, so that it rebuilds exactly as released.
CLOCK_PINS = set(os.environ.get("ECO_CLOCK_PINS", "CLK clk").split())
IGNORED_OUTPUTS = re.compile(r"^scan_out\[")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
PROVER = os.environ.get("ECO_PROVER", "yosys-abc")
PROOF_ROUNDS = 6
# A pair that SAT sweeping matches only after more conflicts than this has
# structures too far apart: kept, it made the sign-off equivalence of the
# ECO's netlist give up on 35 multiplier bits. It counts as not proved, so
# its cone comes from the new netlist. An ECO on a layout whose cones the
# sign-off equivalence has already proved against the same RTL may allow
# more (ECO_PROOF_CONFLICTS).
PROOF_CONFLICTS = int(os.environ.get("ECO_PROOF_CONFLICTS", "100"))


# LIBERTY
def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(text[start:end])
    return cells


def parse_cell(body):
    sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
    pins = {}
    groups = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body))
    for index, group in enumerate(groups):
        end = groups[index + 1].start() if index + 1 < len(groups) else len(body)
        text = body[group.end():end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", text)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', text)
        if direction is None:
            continue
        pins[group.group(2)] = (direction.group(1), function.group(1) if function else None)
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    combinational = not sequential and outputs and all(pins[pin][1] is not None for pin in outputs)
    return {"pins": pins, "combinational": bool(combinational)}


def compile_function(text, inputs):
    """A Liberty function as a Python expression over the dict v."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            value = f"(~{parse_unary()})"
        else:
            value = parse_atom()
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return value
        if token == "0":
            return "ZERO"
        if token == "1":
            return "ONE"
        if token not in inputs:
            raise ValueError(f"function {text!r} names {token}, not an input")
        return f"v[{token!r}]"

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return eval(f"lambda v: {expression}", {"ZERO": np.zeros(WORDS, np.uint64), "ONE": ~np.zeros(WORDS, np.uint64)})


# VERILOG
def db_name(token):
    """An escaped identifier as the layout database spells it, brackets escaped."""
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:])
    return token


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[{},]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}       # bit name -> direction
        self.port_bits = {}   # port name -> bit names
        self.cells = {}       # instance -> (master, {pin bit: net})
        self.widths = {}      # vector name -> (msb, lsb)
        self.read(path)

    def bits(self, name, select=None):
        if select is not None:
            numbers = [int(x) for x in re.findall(r"\d+", select)]
            if len(numbers) == 1:
                return [f"{name}[{numbers[0]}]"]
            msb, lsb = numbers
        elif name in self.widths:
            msb, lsb = self.widths[name]
        else:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self, text):
        tokens = [token.strip() for token in TOKEN.findall(text)]
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token in "{},":
                continue
            if "'" in token:
                size, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                result += [f"1'b{(number >> bit) & 1}" for bit in range(int(size) - 1, -1, -1)]
                continue
            name = db_name(token)
            select = None
            if index < len(tokens) and tokens[index].startswith("["):
                select = tokens[index]
                index += 1
            result += self.bits(name, select)
        return result

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            words = statement.split()
            if not words or words[0] in ("module", "endmodule"):
                if words and words[0] == "endmodule" and len(words) > 1:
                    statement = statement.split("endmodule", 1)[1]
                    words = statement.split()
                    if not words:
                        continue
                else:
                    continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                match = re.match(r"\s*\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                names = [name.strip() for name in match.group(4).split(",")]
                for name in names:
                    name = db_name(name)
                    if match.group(1):
                        self.widths[name] = (int(match.group(2)), int(match.group(3)))
                    if keyword in ("input", "output"):
                        bits = self.bits(name)
                        self.port_bits[name] = bits
                        for bit in bits:
                            self.ports[bit] = keyword
                continue
            if keyword == "assign":
                left, right = statement.split("assign", 1)[1].split("=", 1)
                for target, source in zip(self.expression(left), self.expression(right)):
                    self.cells[f"assign:{target}"] = ("assign", {"A": source, "Y": target})
                continue
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: cannot read {statement.strip()[:100]!r}")
            master, name, body = match.groups()
            name = db_name(name)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S)*)\)", body):
                bits = self.expression(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            self.cells[name] = (master, pins)

    def link(self, library):
        """Drivers and loads of every net, with the kind of each cell."""
        missing = {master for master, _ in self.cells.values() if master != "assign" and master not in library}
        if missing:
            raise ValueError(f"{self.path}: no Liberty for {sorted(missing)[:5]}")
        self.driver = {}
        self.loads = defaultdict(list)
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if self.direction(master, pin, library) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def direction(master, pin, library):
        if master == "assign":
            return "output" if pin == "Y" else "input"
        pins = library[master]["pins"]
        base = pin.split("[")[0]
        return (pins.get(pin) or pins.get(base) or ("input", None))[0]


def base_name(instance):
    return REGISTER_SUFFIX.sub("", instance)


def cell_kind(master, library):
    if master == "assign":
        return "assign"
    cell = library[master]
    if cell["combinational"]:
        return "logic"
    if re.match(r"^(S?DFF|SDF|DFF|DHL|DLL)", master):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    return "macro"


def source_key(netlist, library, instance, pin):
    master = netlist.cells[instance][0]
    kind = cell_kind(master, library)
    if kind == "register":
        return f"reg:{base_name(instance)}/{pin}"
    return f"{kind}:{instance}/{pin}"


# SIGNATURES
def level_cost(master, pin):
    """Rough delay that a cell's output adds, in gate delays, for comparing
    paths: buffers add none, a full adder's sum about two and a half."""
    if master == "assign" or re.match(r"^(BUF|HB)", master):
        return 0.0
    if master.startswith("INV"):
        return 0.5
    if master.startswith(("FA", "HA")):
        return 2.5 if pin == "SN" else 1.2
    if master.startswith(("XOR", "XNOR", "MAJ")) or re.match(r"^(AO|OA|AOI|OAI)\d{3}", master):
        return 1.5
    return 1.0


def pattern(key):
    seed = int.from_bytes(hashlib.blake2b(key.encode(), digest_size=8).digest(), "little")
    generator = np.random.default_rng(seed)
    words = generator.integers(0, 2**64, size=(3, WORDS), dtype=np.uint64)
    value = words[0].copy()
    eighth = WORDS // 8
    value[4 * eighth:5 * eighth] &= words[1][4 * eighth:5 * eighth]
    value[5 * eighth:6 * eighth] |= words[1][5 * eighth:6 * eighth]
    value[6 * eighth:7 * eighth] &= words[1][6 * eighth:7 * eighth] & words[2][6 * eighth:7 * eighth]
    value[7 * eighth:] |= words[1][7 * eighth:] | words[2][7 * eighth:]
    return value


class Simulation:
    def __init__(self, netlist, library, functions, alias=None):
        self.netlist = netlist
        self.library = library
        self.functions = functions
        self.alias = alias or {}
        self.values = {}
        self.levels = {}

    def source(self, net):
        """The key of a net's source, or None where logic drives it."""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        if instance == "port":
            return f"port:{pin}"
        master = self.netlist.cells[instance][0]
        if cell_kind(master, self.library) in ("logic", "assign"):
            return None
        return source_key(self.netlist, self.library, instance, pin)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            self.levels[current] = 0.0
            if current.startswith("1'b"):
                self.values[current] = np.zeros(WORDS, np.uint64) if current == "1'b0" else ~np.zeros(WORDS, np.uint64)
                stack.pop()
                continue
            key = self.source(current)
            if key == "undriven":
                self.values[current] = np.zeros(WORDS, np.uint64)
                stack.pop()
                continue
            if key is not None:
                other, inverted = self.alias.get(key, (key, False))
                self.values[current] = ~pattern(other) if inverted else pattern(other)
                stack.pop()
                continue
            instance, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[instance]
            inputs = {name: other for name, other in pins.items()
                      if self.netlist.direction(master, name, self.library) != "output"}
            pending = [other for other in inputs.values() if other not in self.values]
            if pending:
                if len(stack) > 200000:
                    raise ValueError(f"combinational loop near {current}")
                stack.extend(pending)
                continue
            values = {name: self.values[other] for name, other in inputs.items()}
            self.levels[current] = max((self.levels[other] for other in inputs.values()), default=0.0) \
                + level_cost(master, pin)
            if master == "assign":
                self.values[current] = values["A"]
            else:
                self.values[current] = self.functions[master][pin](values)
            stack.pop()
        return self.values[net]

    def level(self, net):
        self.value(net)
        return self.levels[net]

    def signature(self, net):
        return hashlib.blake2b(self.value(net).tobytes(), digest_size=16).digest()

    def constant(self, net):
        value = self.value(net)
        return not value.any() or not (~value).any()


def clock_root(netlist, library, net):
    """The port or clock gate behind a clock net, through buffers and inverters."""
    inverted = False
    for _ in range(100):
        driver = netlist.driver.get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        if instance == "port":
            return f"port:{pin}" + ("~" if inverted else "")
        master, pins = netlist.cells[instance]
        if master.startswith("ICG"):
            return f"gate:{instance}" + ("~" if inverted else "")
        if re.match(r"^(BUF|HB|CKBUF)", master) or master == "assign":
            net = pins["A"]
        elif re.match(r"^(INV|CKINV)", master):
            net = pins["A"]
            inverted = not inverted
        else:
            return f"cell:{instance}"
    return "deep"


def endpoints(netlist, library):
    """Endpoint key -> (instance or port, pin, net), and clock key -> root."""
    points = {}
    clocks = {}
    for bit, direction in netlist.ports.items():
        if direction == "output" and not IGNORED_OUTPUTS.match(bit):
            points[f"out:{bit}"] = ("port", bit, bit)
    for name, (master, pins) in netlist.cells.items():
        kind = cell_kind(master, library)
        if kind in ("logic", "assign"):
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin, library) == "output" or pin in SKIP_PINS:
                continue
            key = source_key(netlist, library, name, pin)
            if pin in CLOCK_PINS:
                clocks[key] = clock_root(netlist, library, net)
            else:
                points[key] = (name, pin, net)
    return points, clocks


def compare(old, old_sim, old_points, old_clocks, new, new_sim, new_points, new_clocks):
    changed, added, removed = [], [], []
    for key in sorted(set(old_points) | set(new_points)):
        if key not in old_points:
            added.append(key)
        elif key not in new_points:
            removed.append(key)
        elif old_sim.signature(old_points[key][2]) != new_sim.signature(new_points[key][2]):
            changed.append(key)
    for key in sorted(set(old_clocks) & set(new_clocks)):
        if old_clocks[key] != new_clocks[key]:
            changed.append(key)
    return changed, added, removed


def instance_of(key):
    return key.split(":", 1)[1].rsplit("/", 1)[0]


# PROOF
def truth_table(library, master, pin):
    """The inputs of a cell output's function and the rows where it is 1."""
    pins = library[master]["pins"]
    function = pins[pin][1]
    inputs = [name for name, (direction, _) in pins.items()
              if direction == "input" and re.search(rf"(?<![\w\[]){re.escape(name)}(?![\w\]])", function)]
    if len(inputs) > 12:
        raise ValueError(f"{master}/{pin} has {len(inputs)} inputs, too many for a table")
    rows = np.arange(WORDS * 64, dtype=np.uint64)
    values = {}
    for index, name in enumerate(inputs):
        bits = ((rows >> np.uint64(index)) & np.uint64(1)).reshape(WORDS, 64)
        values[name] = (bits << np.arange(64, dtype=np.uint64)).sum(axis=1, dtype=np.uint64)
    for name, (direction, _) in pins.items():
        if direction == "input" and name not in values:
            values[name] = np.zeros(WORDS, np.uint64)
    result = compile_function(function, list(values))(values)
    bits = ((result[:, None] >> np.arange(64, dtype=np.uint64)) & np.uint64(1)).reshape(-1)
    ones = [row for row in range(1 << len(inputs)) if bits[row]]
    return inputs, ones


class Miter:
    """Both netlists' logic between paired sources, as one BLIF model whose
    outputs are the XOR of each claimed pair of nets."""

    def __init__(self, library, sims):
        self.library = library
        self.sims = sims  # tag -> Simulation
        self.tables = {}
        self.nodes = {}
        self.inputs = {}
        self.lines = []
        self.count = 0

    def node(self):
        self.count += 1
        return f"n{self.count}"

    def source(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"i{len(self.inputs)}"
        return self.inputs[key]

    def table(self, master, pin):
        if (master, pin) not in self.tables:
            self.tables[master, pin] = truth_table(self.library, master, pin)
        return self.tables[master, pin]

    def gate(self, inputs, ones, width):
        name = self.node()
        self.lines.append(".names " + " ".join(inputs + [name]))
        for row in ones:
            self.lines.append("".join("1" if row >> bit & 1 else "0" for bit in range(width)) + " 1" if width else "1")
        return name

    def net(self, tag, net):
        simulation = self.sims[tag]
        netlist = simulation.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.nodes:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.nodes[tag, current] = self.gate([], [0] if current == "1'b1" else [], 0)
                stack.pop()
                continue
            key = simulation.source(current)
            if key == "undriven":
                # An undriven net may take any value, so it proves nothing
                self.nodes[tag, current] = self.source(f"undriven:{tag}:{current}")
                stack.pop()
                continue
            if key is not None:
                other, inverted = simulation.alias.get(key, (key, False))
                node = self.source(other)
                self.nodes[tag, current] = self.gate([node], [0], 1) if inverted else node
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            master, pins = netlist.cells[instance]
            if master == "assign":
                inputs, ones, nets = ["A"], [1], [pins["A"]]
            else:
                inputs, ones = self.table(master, pin)
                nets = [pins.get(name, "1'b0") for name in inputs]
            pending = [other for other in nets if (tag, other) not in self.nodes]
            if pending:
                stack.extend(pending)
                continue
            self.nodes[tag, current] = self.gate([self.nodes[tag, other] for other in nets], ones, len(nets))
            stack.pop()
        return self.nodes[tag, net]

    def prove(self, claims, folder):
        """The claims (layout net, new net) that SAT sweeping proves equal."""
        if not claims:
            return []
        outputs = []
        for layout_net, new_net in claims:
            outputs.append(self.gate([self.net("layout", layout_net), self.net("new", new_net)], [1, 2], 2))
        names = [f"o{index}" for index in range(len(outputs))]
        blif = os.path.join(folder, "miter.blif")
        aiger = os.path.join(folder, "swept.aig")
        with open(blif, "w") as handle:
            print(".model miter", file=handle)
            print(".inputs " + " ".join(self.inputs.values()), file=handle)
            print(".outputs " + " ".join(names), file=handle)
            for line in self.lines:
                print(line, file=handle)
            for name, node in zip(names, outputs):
                print(f".names {node} {name}\n1 1", file=handle)
            print(".end", file=handle)
        script = f"read_blif {blif}; strash; &get -n; &fraig -C {PROOF_CONFLICTS}; &put; strash; write_aiger {aiger}"
        result = subprocess.run([PROVER, "-c", script], capture_output=True, text=True)
        with open(os.path.join(folder, "prover.log"), "a") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0 or not os.path.exists(aiger):
            raise ValueError(f"the prover stopped ({PROVER}, exit {result.returncode})")
        with open(aiger, "rb") as handle:
            header = handle.readline().split()
            if header[0] != b"aig" or len(header) < 6:
                raise ValueError(f"cannot read the prover's output {aiger}")
            latches, count = int(header[3]), int(header[4])
            if latches or count != len(claims):
                raise ValueError(f"the prover's output has {count} outputs and {latches} latches, for {len(claims)} claims")
            literals = [int(handle.readline()) for _ in range(count)]
        return [claim for claim, literal in zip(claims, literals) if literal == 0]


# PATCH
class Patch:
    """Rebuilds nets of the new netlist in the layout's netlist."""

    def __init__(self, new, new_sim, layout, layout_sim, library, reused_registers, unusable, forbidden):
        self.new = new
        self.new_sim = new_sim
        self.layout = layout
        self.library = library
        self.lines = []
        self.resolved = {}
        self.names = set(layout.cells) | set(layout.driver) | set(layout.loads)
        self.registers = reused_registers  # base name -> layout instance
        self.new_instances = {base_name(name): name for name, (master, _) in new.cells.items()
                              if cell_kind(master, library) == "register"}
        self.added_registers = set()
        self.clocks = {}
        self.cells_added = 0
        self.nets_added = 0
        self.reused = 0
        self.forbidden = forbidden  # new nets whose match was not proved
        self.claims = []
        # Candidate layout nets by signature: a non-constant net driven by a
        # cell or a port, the shallowest first and the root of a buffer chain
        # before its branches.
        self.layout_sim = layout_sim
        self.index = {}
        ranked = []
        for net, (instance, pin) in layout.driver.items():
            if net in unusable or layout_sim.constant(net):
                continue
            if instance != "port" and cell_kind(layout.cells[instance][0], library) == "gate":
                continue
            rank = 2 if instance == "port" else 0
            if instance != "port" and re.match(r"^(BUF|HB)", layout.cells[instance][0]):
                rank = 1
            ranked.append((layout_sim.level(net), rank, net))
        for _, _, net in sorted(ranked):
            self.index.setdefault(layout_sim.signature(net), net)

    def unique(self, name):
        candidate = name
        count = 1
        while candidate in self.names:
            candidate = f"{name}_{count}"
            count += 1
        self.names.add(candidate)
        return candidate

    def fresh(self, name):
        head, _, leaf = name.rpartition(".")
        return self.unique(f"{head}.eco{leaf}" if head else f"eco{leaf}")

    def new_net(self, net):
        name = self.fresh(net)
        self.lines.append(f"net\t{name}")
        self.nets_added += 1
        self.resolved[net] = name
        return name

    def add_register(self, instance):
        """A register or clock gate of the new netlist, its outputs first, so
        that a cone through its own output ends there."""
        if instance in self.added_registers:
            return
        self.added_registers.add(instance)
        master, pins = self.new.cells[instance]
        if instance in self.names:
            raise ValueError(f"new register {instance} takes a name that the layout already has")
        self.names.add(instance)
        self.lines.append(f"cell\t{instance}\t{master}")
        self.cells_added += 1
        for pin, net in pins.items():
            if pin in CLOCK_PINS:
                key = source_key(self.new, self.library, instance, pin)
                self.lines.append(f"clock\t{instance}\t{pin}\t{self.clocks[key]}")
            elif Netlist.direction(master, pin, self.library) == "output":
                name = self.resolved.get(net) or self.new_net(net)
                self.lines.append(f"connect\t{instance}\t{pin}\t{name}")
        for pin, net in pins.items():
            if pin not in CLOCK_PINS and Netlist.direction(master, pin, self.library) != "output":
                self.lines.append(f"connect\t{instance}\t{pin}\t{self.resolve(net)}")

    def resolve(self, net):
        if net in self.resolved:
            return self.resolved[net]
        if net.startswith("1'b"):
            raise ValueError(f"a constant {net} on a pin of the new netlist has no tie cell")
        if not self.new_sim.constant(net) and net not in self.forbidden:
            # A net of the layout serves only where it comes no deeper than the
            # new netlist's own, or the new logic behind it would miss the clock.
            match = self.index.get(self.new_sim.signature(net))
            if match is not None and self.layout_sim.level(match) <= self.new_sim.level(net) + DEPTH_ALLOWANCE:
                self.resolved[net] = match
                self.reused += 1
                self.claims.append((match, net))
                return match
        driver = self.new.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} of the new netlist has no driver")
        instance, pin = driver
        if instance == "port":
            raise ValueError(f"input {pin} is not found in the layout")
        master, pins = self.new.cells[instance]
        kind = cell_kind(master, self.library)
        if kind == "register" and base_name(instance) not in self.registers:
            # A new register, or one that the layout dropped while nothing read it
            self.add_register(instance)
            return self.resolved[net]
        if kind not in ("logic", "assign"):
            raise ValueError(f"{net} comes from {instance} ({master}), which the layout lacks or drives otherwise")
        for other_pin, other in pins.items():
            if Netlist.direction(master, other_pin, self.library) == "output":
                self.new_net(other)
        if master == "assign":
            raise ValueError(f"assign to {net} in the new netlist")
        connections = {}
        for other_pin, other in pins.items():
            if Netlist.direction(master, other_pin, self.library) != "output":
                connections[other_pin] = self.resolve(other)
        name = self.fresh(instance)
        self.lines.append(f"cell\t{name}\t{master}")
        self.cells_added += 1
        for other_pin, other in pins.items():
            target = self.resolved[other] if Netlist.direction(master, other_pin, self.library) == "output" \
                else connections[other_pin]
            self.lines.append(f"connect\t{name}\t{other_pin}\t{target}")
        return self.resolved[net]


def build_patch(new, new_sim, new_points, new_clocks, layout, layout_sim, library, registers, unusable,
                forbidden, layout_added, layout_removed, layout_changed, removed_registers):
    patch = Patch(new, new_sim, layout, layout_sim, library, registers, unusable, forbidden)

    # NEW REGISTERS
    patch.clocks = new_clocks
    for base in sorted({instance_of(key) for key in layout_added if key.startswith("reg:")}):
        patch.add_register(patch.new_instances[base])
    # NEW CLOCK GATES
    # A gate is added as a register is. The sinks that it clocks move under
    # it by their clock lines below, and the edit places it on their branch.
    for instance in sorted({instance_of(key) for key in layout_added if key.startswith("gate:")}):
        patch.add_register(instance)
    if any(key.startswith("macro:") for key in layout_added):
        raise ValueError("the new netlist adds SRAMs, which the patch does not place")

    # CHANGED ENDPOINTS
    for key in layout_changed:
        if key not in new_points:
            instance = registers.get(instance_of(key)) if key.startswith("reg:") else instance_of(key)
            clock = new_clocks[key]
            patch.lines.append(f"clock\t{instance}\t{key.rsplit('/', 1)[1]}\t{clock}")
            continue
        instance, pin, net = new_points[key]
        target = patch.resolve(net)
        if key.startswith("out:"):
            patch.lines.append(f"port\t{pin}\t{target}")
        else:
            layout_instance = registers[base_name(instance)] if key.startswith("reg:") else instance
            patch.lines.append(f"connect\t{layout_instance}\t{pin}\t{target}")

    # REMOVED REGISTERS
    for base in removed_registers:
        patch.lines.append(f"remove\t{registers[base]}")
    if any(key.startswith(("gate:", "macro:")) for key in layout_removed):
        raise ValueError("the new netlist removes clock gates or SRAMs")
    return patch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="netlist that the layout was built from")
    parser.add_argument("new", help="new netlist")
    parser.add_argument("layout", help="netlist of the layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    netlists = [Netlist(path) for path in (arguments.old, arguments.new, arguments.layout)]
    masters = {master for netlist in netlists for master, _ in netlist.cells.values()}
    library = liberty_cells(arguments.liberty, masters)
    functions = {}
    for name, cell in library.items():
        if cell["combinational"]:
            inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
            functions[name] = {pin: compile_function(function, inputs)
                               for pin, (direction, function) in cell["pins"].items() if direction == "output"}
    for netlist in netlists:
        netlist.link(library)
    old, new, layout = netlists
    old_sim, layout_sim = Simulation(old, library, functions), Simulation(layout, library, functions)
    old_points, old_clocks = endpoints(old, library)
    new_points, new_clocks = endpoints(new, library)
    layout_points, layout_clocks = endpoints(layout, library)
    report = open(arguments.report, "w")

    # MERGED REGISTERS
    # The layout may have merged a register into an equal one. The new
    # netlist's copy then reads as the one that the layout kept.
    layout_registers = {base_name(name) for name, (master, _) in layout.cells.items()
                        if cell_kind(master, library) == "register"}
    alias = {}
    merged = set()
    for name, (master, pins) in sorted(old.cells.items()):
        if cell_kind(master, library) != "register" or base_name(name) in layout_registers:
            continue
        kept = set()
        front = [(pins.get("QN", ""), False)]
        while front:
            net, inverted = front.pop()
            for load, pin in old.loads.get(net, []):
                if load == "port":
                    continue
                load_master = old.cells[load][0]
                if load not in layout.cells or pin not in layout.cells[load][1]:
                    if re.match(r"^(BUF|HB|INV)", load_master):
                        front.append((old.cells[load][1]["Y"], inverted ^ load_master.startswith("INV")))
                    continue
                source = layout.cells[load][1][pin]
                for _ in range(50):
                    driver = layout.driver.get(source)
                    if driver is None or driver[0] == "port":
                        break
                    driver_master = layout.cells[driver[0]][0]
                    if re.match(r"^(BUF|HB|INV)", driver_master):
                        source = layout.cells[driver[0]][1]["A"]
                        inverted ^= driver_master.startswith("INV")
                        continue
                    if cell_kind(driver_master, library) == "register":
                        kept.add((f"reg:{base_name(driver[0])}/{driver[1]}", inverted))
                    break
        merged.add(base_name(name))
        if not kept:
            print(f"dropped\t{base_name(name)}", file=report)
            continue
        if len(kept) != 1:
            raise ValueError(f"register {name} is not in the layout, and no single register took its loads")
        kept = kept.pop()
        alias[f"reg:{base_name(name)}/QN"] = kept
        print(f"merged\t{base_name(name)}\t{kept[0]}{' inverted' if kept[1] else ''}", file=report)
    new_sim = Simulation(new, library, functions, alias)
    if alias:
        # A merged register reads as its keeper in both netlists, or its own
        # cone would seem to change.
        old_sim = Simulation(old, library, functions, alias)

    # LOGIC CHANGE
    changed, added, removed = compare(old, old_sim, old_points, old_clocks, new, new_sim, new_points, new_clocks)
    print(f"cones: {len(changed)} endpoints changed, {len(added)} added, {len(removed)} removed "
          f"between {arguments.old} and {arguments.new}", file=report)
    for label, keys in (("changed", changed), ("added", added), ("removed", removed)):
        for key in keys:
            print(f"{label}\t{key}", file=report)

    # AGAINST THE LAYOUT
    # The layout's own netlist is compared too, since the patch applies to it.
    layout_changed, layout_added, layout_removed = compare(
        layout, layout_sim, layout_points, layout_clocks, new, new_sim, new_points, new_clocks)
    merged_keys = {key for key in layout_added if key.startswith("reg:") and instance_of(key) in merged
                   and key not in changed}
    layout_added = [key for key in layout_added if key not in merged_keys]
    stray = sorted(set(layout_changed + layout_added + layout_removed) - set(changed + added + removed))
    for key in stray:
        print(f"layout differs\t{key}", file=report)

    registers = {base_name(name): name for name, (master, _) in layout.cells.items()
                 if cell_kind(master, library) == "register"}
    # LOGIC BEHIND REMOVED REGISTERS
    # Logic of the layout can read a removed register and still compute the
    # same function (a masked term). Such nets are never reused, and their
    # endpoints are rebuilt too, or a cone would keep a pin whose driver is gone.
    removed_registers = sorted(base for base in {instance_of(key) for key in layout_removed if key.startswith("reg:")}
                               if not any(key.startswith(f"reg:{base}/") for key in new_points))
    front = []
    for base in removed_registers:
        pins = layout.cells[registers[base]][1]
        front += [net for pin, net in pins.items() if Netlist.direction(layout.cells[registers[base]][0], pin, library) == "output"]
    seen = set()
    reached = set()
    while front:
        net = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in layout.loads.get(net, []):
            if load == "port":
                reached.add(f"out:{pin}")
                continue
            master, pins = layout.cells[load]
            if cell_kind(master, library) in ("logic", "assign"):
                front += [other for other_pin, other in pins.items()
                          if Netlist.direction(master, other_pin, library) == "output"]
            elif pin not in SKIP_PINS and pin not in CLOCK_PINS:
                reached.add(source_key(layout, library, load, pin))
    masked = sorted(key for key in reached if key in new_points and key not in layout_changed)
    for key in masked:
        print(f"reads a removed register\t{key}", file=report)
    layout_changed = layout_changed + masked

    # PROOF OF THE KEPT ENDPOINTS
    folder = os.path.dirname(os.path.abspath(arguments.patch))
    miter = Miter(library, {"layout": layout_sim, "new": new_sim})
    kept = [(layout_points[key][2], new_points[key][2], key)
            for key in sorted(set(layout_points) & set(new_points)) if key not in layout_changed]
    proved = set(miter.prove([(a, b) for a, b, _ in kept], folder))
    unproved = [key for a, b, key in kept if (a, b) not in proved]
    print(f"cones: {len(kept) - len(unproved)} of {len(kept)} kept endpoints proved equal to the new netlist",
          file=report)
    for key in unproved:
        print(f"not proved\t{key}", file=report)
    layout_changed = layout_changed + unproved

    # PATCH, UNTIL EVERY REUSED NET IS PROVED
    forbidden = set()
    for attempt in range(1, PROOF_ROUNDS + 1):
        patch = build_patch(new, new_sim, new_points, new_clocks, layout, layout_sim, library, registers, seen,
                            forbidden, layout_added, layout_removed, layout_changed, removed_registers)
        claims = sorted(set(patch.claims) - proved)
        proved |= set(miter.prove(claims, folder))
        failed = [claim for claim in claims if claim not in proved]
        print(f"cones: patch {attempt} reuses {patch.reused} nets, {len(claims)} newly claimed, "
              f"{len(failed)} not proved", file=report)
        if not failed:
            break
        forbidden |= {new_net for _, new_net in failed}
    else:
        raise ValueError(f"reused nets still unproved after {PROOF_ROUNDS} patches")

    print(f"cones: patch adds {patch.cells_added} cells and {patch.nets_added} nets, "
          f"and reuses {patch.reused} nets of the layout", file=report)
    report.close()
    with open(arguments.patch, "w") as handle:
        for line in patch.lines:
            print(line, file=handle)
    with open(arguments.report) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith("cones:") or line.startswith("layout differs"):
            print(line)
    if stray:
        print(f"cones: {len(stray)} endpoints of the layout differ from the new netlist beyond the change")


def run(errors):
    try:
        main()
    except Exception as error:  # a fault of any kind must fail the stage
        errors.append(error)
        raise


if __name__ == "__main__":
    # Cones are followed by recursion, deeper than the default stack allows.
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    errors = []
    thread = threading.Thread(target=run, args=(errors,))
    thread.start()
    thread.join()
    if errors:
        print(f"cones: FAILED, {errors[0]}")
        sys.exit(1)
