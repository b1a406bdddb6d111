import re
import sys
from collections import defaultdict, deque

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}


def fail(message):
    print(f"scan chains: FAILED, {message}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


if len(sys.argv) != 4:
    fail("usage: scan_chains.py NETLIST CHAINS OUTPUT")
netlist, chain_count, output = sys.argv[1], int(sys.argv[2]), sys.argv[3]
try:
    text = open(netlist).read()
except OSError as error:
    fail(f"cannot read {netlist} ({error.strerror})")
text = re.sub(r"//[^\n]*", "", text)

# NETLIST
cells = {}
loads = defaultdict(list)
drivers = {}
alias = {}
for statement in text.split(";"):
    words = statement.split()
    if not words or words[0] in KEYWORDS or words[0].startswith("`"):
        continue
    match = ASSIGN.match(statement)
    if match:
        alias[net_name(match.group(1))] = net_name(match.group(2))
        continue
    match = STATEMENT.match(statement)
    if not match:
        fail(f"cannot read the statement {statement.strip()[:80]!r}")
    master, instance = match.group(1), net_name(match.group(2))
    pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3)) if net}
    cells[instance] = (master, pins)


def resolve(net):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
for instance, (master, pins) in cells.items():
    for pin, net in pins.items():
        net = resolve(net)
        if pin in OUTPUT_PINS or (master.startswith("fake") and pin.endswith("_out")):
            drivers[net] = (instance, pin)
        else:
            loads[net].append((instance, pin))
port_of = defaultdict(list)
for port, net in alias.items():
    port_of[resolve(net)].append(port)
for instance, (master, pins) in cells.items():
    for pin, net in pins.items():
        port_of[net].append(net)


def is_repeater(master):
    return re.match(r"^(BUF|HB)", master) is not None


# Repair may pick the clock inverter CKINVDC for a data net of high fan-out.
def is_inverter(master):
    return master.startswith(("INV", "CKINV"))


def source_port(net):
    # Follows a net back through buffers and inverters to the port that
    # drives it, and counts the inversions on the way.
    inversions = 0
    for _ in range(64):
        if net not in drivers:
            return net, inversions % 2
        instance, pin = drivers[net]
        master, pins = cells[instance]
        if not (is_repeater(master) or is_inverter(master)):
            return None, 0
        inversions += is_inverter(master)
        net = resolve(pins["A"])
    return None, 0


# Two-input gates that pass the chain when test_mode is 1: the polarity that
# the other input must have, and whether the gate inverts.
TEST_GATES = {"AND2": (0, 0), "NAND2": (0, 1), "OR2": (1, 0), "NOR2": (1, 1)}


# TRACE
# Each chain runs from scan_in to scan_out, and its length and polarity go to
# the shift simulation. From a net, the chain goes on through buffers and inverters, and through a
# gate that test_mode opens, to a scan input or a port.
def next_stops(net, inversions):
    stops = []
    queue = deque([(resolve(net), inversions)])
    seen = set()
    while queue:
        net, inversions = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for port in port_of.get(net, []):
            if port.startswith("scan_out["):
                stops.append(("port", port, inversions))
        for instance, pin in loads.get(net, []):
            master, pins = cells[instance]
            if master.startswith("SDF") and pin == "SI":
                stops.append(("flop", instance, inversions))
            elif (is_repeater(master) or is_inverter(master)) and pin == "A":
                queue.append((resolve(pins["Y"]), inversions + is_inverter(master)))
            elif master.split("x")[0] in TEST_GATES and pin in ("A", "B"):
                polarity, inverting = TEST_GATES[master.split("x")[0]]
                if source_port(resolve(pins["B" if pin == "A" else "A"])) == ("test_mode", polarity):
                    queue.append((resolve(pins["Y"]), inversions + inverting))
    return stops


scan_flops = {instance for instance, (master, pins) in cells.items() if master.startswith("SDF")}
if not scan_flops:
    fail(f"{netlist} has no scan flops")
on_chain = set()
lines = []
lengths = []
for chain in range(chain_count):
    port = f"scan_in[{chain}]"
    net = resolve(port)
    members = []
    inversions = 0
    while True:
        stops = next_stops(net, inversions)
        if len(stops) != 1:
            where = members[-1] if members else port
            fail(f"chain {chain} has {len(stops)} ways on after {where}: {[stop[1] for stop in stops][:4]}")
        kind, name, inversions = stops[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                fail(f"chain {chain} ends at {name}")
            break
        if name in on_chain:
            fail(f"chain {chain} reaches {name} a second time")
        on_chain.add(name)
        members.append(name)
        inversions += 1
        net = cells[name][1].get("QN")
        if net is None:
            fail(f"{name} has no QN connection")
    if not members:
        fail(f"chain {chain} holds no flops")
    lengths.append(len(members))
    lines.append(f"{(inversions % 2) << 31 | len(members):08x}")

left_off = scan_flops - on_chain
if left_off:
    fail(f"{len(left_off)} scan flops lie on no chain, first {sorted(left_off)[0]}")
with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"scan chains: {chain_count} chains hold all {len(on_chain)} scan flops, "
      f"{min(lengths)} to {max(lengths)} long")
