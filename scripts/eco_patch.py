#!/usr/bin/env python3
"""Plan a functional ECO: the patched synthesis's logic mapped onto the frozen netlist.

Both netlists are simulated with the same random values on every register
output, macro output and input port. A register, macro input or clock gate
enable whose next value differs between them is a target, as is every register
of the patched synthesis that the frozen netlist lacks. The logic in front of
each target is then taken from the patched synthesis gate by gate, and a gate
is copied only where no frozen net carries its function with room for one more
load. Frozen gates that drive nothing afterwards are removed. The plan is
applied to a copy of the frozen netlist and simulated again with other random
values, and every target must then match the patched synthesis.
"""
import argparse
import copy
import hashlib
import random
import re
import sys
from collections import defaultdict

from check_floorplan import SPARE_NAME, TIE_CELLS, Def, Lef, centre_of, distance
from eco_plan import CELL, MASK, OUTPUT_PINS, PATTERNS, Netlist, make_source, plain, read_functions

# fanout limit of the cell library (default_max_fanout), for frozen nets that
# gain loads; the ECO's repair may buffer new nets but leaves frozen ones alone
MAX_FANOUT = 8

# a signature with fewer ones or zeros than this is not trusted as a match
RARE = 64

# the edited netlist is simulated against the patched synthesis on this many
# further sets of random patterns; a frozen net that then differs from the
# patched net it stood for is struck from the matches, and the plan is made
# again, at most ATTEMPTS times
CHECK_SEEDS = 8
ATTEMPTS = 6

# and on this many sets in which each source is the AND or OR of up to three
# random vectors, so that conditions rare under even odds (a locked deskew
# with every lane present and no event) come up often
BIASED_SEEDS = 32

# tie cells serve pins within this distance (specification, Floorplan)
TIE_REACH_UM = 70.0

BUFFER = re.compile(r"^sg13g2_buf_\d+$")
SCAN_PATH = re.compile(r"^sg13g2_(buf|dlygate4sd\d|inv)_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")


def biased_source(seed):
    cache = {}

    def source(key):
        if key not in cache:
            draw = random.Random(hashlib.sha256(f"biased {seed}:{key}".encode()).digest())
            value = draw.getrandbits(PATTERNS)
            for _ in range(draw.choice([0, 0, 1, 2])):
                other = draw.getrandbits(PATTERNS)
                value = value & other if draw.random() < 0.5 else value | other
            cache[key] = value
        return cache[key]
    return source


def is_macro(master):
    return master.startswith("RM_")


class BusNetlist(Netlist):
    """A netlist whose macro pins may take concatenations, bit by bit."""

    def __init__(self, path, functions):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in CELL.findall(text):
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", body):
                if expression.startswith("{"):
                    bits = [plain(b) for b in expression[1:-1].split(",")]
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
                else:
                    pins[pin] = plain(expression)
            name = plain(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise ValueError(f"{path}: no cells")
        self.functions = functions
        self.values = {}


def read_ports(path):
    """Bit-blasted input and output ports of the netlist's module."""
    text = open(path).read()
    ports = {"input": set(), "output": set()}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if width:
                high, low = (int(v) for v in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[kind].add(f"{name}[{bit}]")
            else:
                ports[kind].add(name)
    if not ports["input"] or not ports["output"]:
        raise ValueError(f"{path}: no ports")
    return ports


class Patch:
    def __init__(self, frozen, patched, layout, source):
        self.frozen = frozen
        self.patched = patched
        self.layout = layout
        self.source = source
        self.cells = []
        self.registers = []
        self.reconnect = []
        self.memo = {}
        self.added_loads = defaultdict(int)
        self.serial = 0
        self.new_ties = []
        self.tainted = set()
        self.over_limit = set()
        self.blacklist = set()
        self.matched = {}
        self.port_buffer = {}
        self.signatures = defaultdict(list)
        self.place = {}
        for component in layout.components:
            self.place[component["name"].replace("\\", "")] = centre_of(component["box"])
        for net, (cell, pin) in frozen.driver.items():
            master = frozen.cells[cell][0]
            if SPARE_NAME.match(cell) or CLOCK_GATE.match(master) or net.startswith("clknet"):
                continue
            self.signatures[frozen.value(net, source)].append(net)

    def loads(self, net):
        return len(self.frozen.loads.get(net, [])) + self.added_loads[net]

    def where(self, net):
        driver = self.frozen.driver.get(net)
        if driver and driver[0] in self.place:
            return self.place[driver[0]]
        loads = [self.place[c] for c, _ in self.frozen.loads.get(net, []) if c in self.place]
        if loads:
            return loads[0]
        return self.layout_pin(net)

    def layout_pin(self, net):
        for pin in self.layout.pins:
            if pin.get("net") == net or pin.get("name") == net:
                box = pin.get("box")
                if box:
                    return centre_of(box)
        return None

    def new_net(self):
        self.serial += 1
        return f"eco_net_{self.serial}"

    def new_name(self):
        self.serial += 1
        return f"eco_cell_{self.serial}"

    def frozen_match(self, value, anchor, full=False, patched_net=None):
        """A frozen net with this function and room for a load, nearest the anchor.

        With full set, the least loaded such net, room or not: a register's
        output whose nets are all full takes a load above the limit, and the
        ECO's repair buffers that net."""
        ones = bin(value).count("1")
        if ones < RARE or ones > PATTERNS - RARE:
            return None
        best = None
        for net in self.signatures.get(value, []):
            if (patched_net, net) in self.blacklist:
                continue
            loads = self.loads(net)
            if loads >= MAX_FANOUT and not full:
                continue
            point = self.where(net)
            reach = distance(point, anchor) if point and anchor else 0.0
            key = (loads, reach) if full else (reach,)
            if best is None or key < best[0]:
                best = (key, net)
        if best and full:
            self.over_limit.add(best[1])
        if best:
            self.matched[patched_net] = best[1]
        return best[1] if best else None

    def tie(self, level, anchor):
        master = "sg13g2_tiehi" if level else "sg13g2_tielo"
        best = None
        for net, (cell, _) in self.frozen.driver.items():
            if self.frozen.cells[cell][0] != master or self.loads(net) >= MAX_FANOUT or cell not in self.place:
                continue
            reach = distance(self.place[cell], anchor) if anchor else 0.0
            if reach <= TIE_REACH_UM and (best is None or reach < best[0]):
                best = (reach, net)
        for name, net, point, count in self.new_ties:
            if name.startswith(f"tie_{'hi' if level else 'lo'}_") and count < MAX_FANOUT and (anchor is None or distance(point, anchor) <= TIE_REACH_UM / 2):
                self.new_ties[self.new_ties.index((name, net, point, count))] = (name, net, point, count + 1)
                return net
        if best:
            return best[1]
        self.serial += 1
        name = f"tie_{'hi' if level else 'lo'}_eco_{10000 + self.serial}"
        net = f"{name}_net"
        self.cells.append((name, master, {"L_HI" if level else "L_LO": net}))
        self.new_ties.append((name, net, anchor, 1))
        return net

    def resolve(self, net, anchor):
        """The frozen or new net that carries the patched net's function."""
        if net in ("1'b0", "1'h0"):
            return self.tie(0, anchor)
        if net in ("1'b1", "1'h1"):
            return self.tie(1, anchor)
        if net in self.memo and (self.memo[net].startswith("eco_") or self.loads(self.memo[net]) < MAX_FANOUT):
            return self.memo[net]
        driver = self.patched.driver.get(net)
        if driver and self.patched.cells[driver[0]][0] in TIE_CELLS:
            return self.tie(TIE_CELLS[self.patched.cells[driver[0]][0]] == "hi", anchor)
        if driver and self.patched.register(driver[0]) and driver[0] not in self.frozen.cells:
            return self.register_output(driver[0])
        value = self.patched.value(net, self.source)
        found = None if net in self.tainted else self.frozen_match(value, anchor, patched_net=net)
        if found is None and driver is None and net in self.frozen.ports["input"]:
            found = self.port_net(net)
        if found is None:
            if driver is None:
                raise ValueError(f"no frozen net carries {net}, which nothing drives")
            cell, pin = driver
            master, pins = self.patched.cells[cell]
            if self.patched.register(cell) or is_macro(master) or CLOCK_GATE.match(master):
                found = self.frozen_match(value, anchor, full=True, patched_net=net)
                if found is None:
                    raise ValueError(f"no frozen net carries {net}, the output of {cell}")
                self.memo[net] = found
                return found
            if BUFFER.match(master):
                found = self.resolve(pins["A"], anchor)
                self.memo[net] = found
                return found
            name = self.new_name()
            output = self.new_net()
            connections = {}
            for input_pin, input_net in pins.items():
                if input_pin in OUTPUT_PINS:
                    continue
                connections[input_pin] = self.resolve(input_net, anchor)
                self.added_loads[connections[input_pin]] += 1
            connections[pin] = output
            self.cells.append((name, master, connections))
            found = output
        self.memo[net] = found
        return found

    def port_net(self, net):
        """An input port is read behind its pin buffer, which a port that no frozen logic read gets."""
        if net in self.port_buffer:
            return self.port_buffer[net]
        for cell, pin in self.frozen.loads.get(net, []):
            master, pins = self.frozen.cells[cell]
            if pin == "A" and BUFFER.match(master) and cell.startswith("pinbuf_"):
                if self.loads(pins["X"]) >= MAX_FANOUT:
                    self.over_limit.add(pins["X"])
                self.port_buffer[net] = pins["X"]
                return pins["X"]
        buffered = self.new_net()
        self.port_buffer[net] = buffered
        name = "pinbuf_" + re.sub(r"\[(\d+)\]", r"_\1", net)
        self.cells.append((name, "sg13g2_buf_1", {"A": net, "X": buffered}))
        return buffered

    def register_output(self, cell):
        for register in self.registers:
            if register["name"] == cell:
                return register["Q"]
        master, pins = self.patched.cells[cell]
        entry = {"name": cell, "master": master, "Q": pins["Q"], "pins": pins}
        self.registers.append(entry)
        return pins["Q"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--frozen", required=True, help="final netlist of the frozen layout")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the frozen layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="plan for the ECO stage (Tcl)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--drop-register", action="append", default=[],
                        help="leave a changed register out of the plan (a bad plan, for the check)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    report = []

    def say(line=""):
        print(line)
        report.append(line)

    try:
        functions = read_functions(args.liberty)
        frozen = BusNetlist(args.frozen, functions)
        patched = BusNetlist(args.patched, functions)
        frozen.ports = read_ports(args.frozen)
        patched.ports = read_ports(args.patched)
        layout = Def(args.layout, Lef(args.lef), wires=False)
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_patch: cannot read the inputs: {error}")
        return 2
    # a register that synthesis typed differently keeps its name up to the "$"
    # and is the same register; a frozen register that the patched synthesis
    # lacks altogether is removed, and its scan chain closed over it
    for old, new in rename_registers(frozen, patched):
        say(f"register {old} of the patched synthesis is {new} of the frozen netlist")
    removed_registers = sorted(c for c in frozen.cells
                               if frozen.register(c) and c not in patched.cells and not SPARE_NAME.match(c))
    say(f"registers removed: {len(removed_registers)}")
    for cell in removed_registers:
        say(f"  {cell}")
    if args.drop_register and set(args.drop_register) & set(removed_registers):
        say("FAIL a register left out of the plan is one that the change removes")
        return 1

    source = make_source(args.seed)
    frozen.values = {}
    patched.values = {}
    pristine = copy.deepcopy(frozen)

    # targets: the data pins of registers, macros and clock gates
    def sinks(netlist):
        result = {}
        for cell, (master, pins) in netlist.cells.items():
            if netlist.register(cell):
                result[(cell, "D")] = pins["D"]
                result[(cell, "RESET_B")] = pins["RESET_B"]
            elif is_macro(master) or CLOCK_GATE.match(master):
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS and not pin.startswith(("A_DOUT", "B_DOUT")) and "CLK" not in pin:
                        result[(cell, pin)] = net
        return result

    frozen_sinks = sinks(frozen)
    patched_sinks = sinks(patched)
    new_registers = sorted(c for c in patched.cells if patched.register(c) and c not in frozen.cells)

    # nets that read a new register are new logic, however rarely their value
    # differs on random patterns, and are never matched to a frozen net
    tainted = set()
    front = [patched.cells[c][1]["Q"] for c in new_registers]
    while front:
        net = front.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for cell, _ in patched.loads.get(net, []):
            if patched.register(cell):
                continue
            front += [n for p, n in patched.cells[cell][1].items() if p in OUTPUT_PINS]
    targets = []
    compared = 0
    for key, net in sorted(patched_sinks.items()):
        cell, pin = key
        if cell not in frozen.cells:
            continue
        if key not in frozen_sinks:
            if not (pin == "SCE" and CLOCK_GATE.match(frozen.cells[cell][0])):
                say(f"FAIL {cell}/{pin} of the patched synthesis has no counterpart in the frozen netlist")
                return 1
            continue
        compared += 1
        if net in tainted or patched.value(net, source) != frozen.value(frozen_sinks[key], source):
            targets.append(key)
    say(f"pins compared: {compared} (register data and reset pins, macro and clock gate inputs), "
        f"random patterns: {PATTERNS}")
    say(f"changed pins: {len(targets)}")
    for cell, pin in targets:
        say(f"  {cell}/{pin}")
    say(f"new registers: {len(new_registers)}")
    if not targets and not new_registers and not removed_registers:
        say("FAIL the patched synthesis changes nothing")
        return 1

    blacklist = set()
    for attempt in range(1, ATTEMPTS + 1):
        frozen = copy.deepcopy(pristine)
        patched.values = {}
        patch = Patch(frozen, patched, layout, source)
        patch.tainted = tainted
        patch.blacklist = blacklist

        # the logic in front of each target
        try:
            for cell, pin in targets:
                if cell in args.drop_register:
                    continue
                anchor = patch.place.get(cell)
                net = patch.resolve(patched_sinks[(cell, pin)], anchor)
                patch.added_loads[net] += 1
                patch.reconnect.append((cell, pin, net))
            for cell in new_registers:
                patch.register_output(cell)
            done = 0
            while done < len(patch.registers):
                register = patch.registers[done]
                done += 1
                pins = register["pins"]
                reference = reference_register(patched, frozen, register["name"])
                register["reference"] = reference
                anchor = patch.place.get(reference)
                for pin in ("D", "RESET_B"):
                    register[pin] = patch.resolve(pins[pin], anchor)
                    patch.added_loads[register[pin]] += 1
                register["CLK"] = clock_leaf(patch, frozen.cells[reference][1]["CLK"], anchor)
                patch.added_loads[register["CLK"]] += 1
        except ValueError as error:
            say(f"FAIL {error}")
            return 1

        # edits on a copy of the frozen netlist, then dead frozen gates swept.
        # Gates that drove nothing before the edits (the scan outputs' unused
        # pin buffers) are left as they are.
        unloaded = set(sweep(copy.deepcopy(frozen)))
        for name, master, pins in patch.cells:
            frozen.cells[name] = (master, dict(pins))
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    frozen.driver[net] = (name, pin)
                else:
                    frozen.loads.setdefault(net, []).append((name, pin))
        for cell, pin, net in patch.reconnect:
            master, pins = frozen.cells[cell]
            old = pins[pin]
            frozen.loads[old].remove((cell, pin))
            pins[pin] = net
            frozen.loads.setdefault(net, []).append((cell, pin))
        for register in patch.registers:
            pins = {p: register[p] for p in ("D", "RESET_B", "CLK")}
            pins["Q"] = register["Q"]
            pins["SCE"] = "scan_en"
            pins["SCD"] = register["Q"]
            frozen.cells[register["name"]] = ("sg13g2_sdfrbpq_1", pins)
            frozen.driver[register["Q"]] = (register["name"], "Q")
            for pin, net in pins.items():
                if pin != "Q":
                    frozen.loads.setdefault(net, []).append((register["name"], pin))
        scan_edits = []
        for cell in removed_registers:
            scan_edits += remove_register(frozen, cell)
        patch.reconnect += [edit for edit in scan_edits if edit[0] not in removed_registers]
        removed = sweep(frozen, unloaded)
        for cell in removed_registers:
            removed[cell] = pristine.cells[cell][0]
            left = frozen.loads.get(pristine.cells[cell][1]["Q"], [])
            if left:
                say(f"FAIL {cell} is removed, but {' '.join(c + '/' + p for c, p in left)} still read its output")
                return 1

        # the edited netlist against the patched synthesis, with other random values
        differ = []
        struck = set()
        checks = [make_source(seed) for seed in range(args.seed + 1, args.seed + 1 + CHECK_SEEDS)]
        checks += [biased_source(seed) for seed in range(args.seed, args.seed + BIASED_SEEDS)]
        for check in checks:
            frozen.values = {}
            patched.values = {}
            failing = []
            for key, net in sorted(patched_sinks.items()):
                cell, pin = key
                if cell not in frozen.cells or key not in frozen_sinks and cell not in new_registers:
                    continue
                ours = frozen.cells[cell][1].get(pin)
                if ours is None or patched.value(net, check) != frozen.value(ours, check):
                    failing.append(f"{cell}/{pin}")
            if failing:
                differ += failing
                struck |= {(p, f) for p, f in patch.matched.items()
                           if patched.value(p, check) != frozen.value(f, check)}
        if not differ:
            break
        say(f"plan {attempt}: {len(differ)} pins differ from the patched synthesis ({' '.join(sorted(set(differ))[:6])}), "
            f"{len(struck)} frozen nets struck from the matches: {' '.join(sorted(p + '=' + f for p, f in struck)[:6])}")
        # a pin that the first patterns left equal, because its change needs a
        # rare condition, becomes a target when a check pattern finds it
        missed = sorted(key for key in {tuple(p.rsplit("/", 1)) for p in differ} - set(targets)
                        if key[0] not in new_registers)
        if missed:
            say(f"plan {attempt}: {len(missed)} pins join the targets: {' '.join(c + '/' + p for c, p in missed)}")
            targets += missed
        if not struck and not missed:
            say("FAIL no matched frozen net explains the difference")
            return 1
        blacklist |= struck
    else:
        say(f"FAIL after {ATTEMPTS} plans pins still differ from the patched synthesis")
        return 1
    say(f"after the edits every register, macro and clock gate input matches the patched synthesis "
        f"on {CHECK_SEEDS} further sets of {PATTERNS} random patterns and {BIASED_SEEDS} biased sets")

    # report and plan
    kinds = defaultdict(int)
    for _, master, _ in patch.cells:
        kinds[master] += 1
    for register in patch.registers:
        kinds["sg13g2_sdfrbpq_1 (register)"] += 1
    say(f"cells added: {len(patch.cells) + len(patch.registers)}")
    for register in patch.registers:
        say(f"  {register['name']} register, clock {register['CLK']}, scan after {register['reference']}")
    for name, master, _ in patch.cells:
        say(f"  {name} {master}")
    say("cells added by kind:")
    for master, count in sorted(kinds.items()):
        say(f"  {master:<32} {count}")
    say(f"cells removed: {len(removed)}")
    for cell in removed:
        say(f"  {cell} {patch_master(removed, cell)}")
    say(f"frozen nets that take loads above the fanout limit of {MAX_FANOUT}: {len(patch.over_limit)}")
    for net in sorted(patch.over_limit):
        say(f"  {net} {patch.loads(net)}")
    say(f"pins moved to new logic: {len(patch.reconnect)}")
    for cell, pin, net in patch.reconnect:
        say(f"  {cell}/{pin} -> {net}")

    def tcl(text):
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write("# written by scripts/eco_patch.py\n")
        out.write("set eco_cells {\n")
        for name, master, pins in patch.cells:
            pairs = " ".join(f"{pin} {tcl(net)}" for pin, net in pins.items())
            out.write(f"    {{{tcl(name)} {master} {{{pairs}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for register in patch.registers:
            pairs = " ".join(f"{pin} {tcl(register[pin])}" for pin in ("D", "RESET_B", "CLK", "Q"))
            out.write(f"    {{{tcl(register['name'])} {tcl(register['reference'])} {{{pairs}}}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for cell, pin, net in patch.reconnect:
            out.write(f"    {{{tcl(cell)} {pin} {tcl(net)}}}\n")
        out.write("}\n")
        out.write("set eco_removed {\n")
        for cell in removed:
            out.write(f"    {tcl(cell)}\n")
        out.write("}\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    return 0


def rename_registers(frozen, patched):
    """Patched registers renamed to the frozen register of the same name up to the "$"."""
    def base(name):
        return name.split("$", 1)[0]

    unmatched = defaultdict(list)
    for cell in frozen.cells:
        if frozen.register(cell) and cell not in patched.cells:
            unmatched[base(cell)].append(cell)
    renamed = []
    for cell in sorted(c for c in patched.cells if patched.register(c) and c not in frozen.cells):
        matches = unmatched.get(base(cell), [])
        if len(matches) != 1 or matches[0] in patched.cells:
            continue
        target = matches[0]
        master, pins = patched.cells.pop(cell)
        patched.cells[target] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                patched.driver[net] = (target, pin)
            else:
                patched.loads[net] = [(target if c == cell else c, p) for c, p in patched.loads[net]]
        renamed.append((cell, target))
    return renamed


def remove_register(netlist, cell):
    """Take a register out of the netlist; the scan path behind it is fed from its own scan input."""
    master, pins = netlist.cells.pop(cell)
    edits = []
    scan_in = pins["SCD"]
    for load, pin in list(netlist.loads.get(pins["Q"], [])):
        if pin == "SCD" or SCAN_PATH.match(netlist.cells[load][0]):
            netlist.loads[pins["Q"]].remove((load, pin))
            netlist.cells[load][1][pin] = scan_in
            netlist.loads.setdefault(scan_in, []).append((load, pin))
            edits.append((load, pin, scan_in))
    netlist.driver.pop(pins["Q"], None)
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS and (cell, pin) in netlist.loads.get(net, []):
            netlist.loads[net].remove((cell, pin))
    return edits


def patch_master(removed, cell):
    return removed[cell]


def reference_register(patched, frozen, name):
    """The frozen register on the same clock and reset nets, with the longest common name."""
    pins = patched.cells[name][1]
    best = None
    for cell, (master, other) in patched.cells.items():
        if cell == name or cell not in frozen.cells or not patched.register(cell) or "sync" in cell:
            continue
        if other["CLK"] != pins["CLK"] or other["RESET_B"] != pins["RESET_B"]:
            continue
        common = 0
        while common < min(len(cell), len(name)) and cell[common] == name[common]:
            common += 1
        key = (common, cell)
        if best is None or key > best[0]:
            best = (key, cell)
    if best is None:
        raise ValueError(f"no frozen register shares the clock and reset of {name}")
    return best[1]


def clock_leaf(patch, reference_net, anchor):
    """A leaf net of the reference's clock tree with room for one more sink, nearest the anchor."""
    frozen = patch.frozen
    value = frozen.value(reference_net, patch.source)
    best = None
    for net, (cell, _) in frozen.driver.items():
        if not (net.startswith("clknet") or CLOCK_GATE.match(frozen.cells[cell][0])):
            continue
        if frozen.value(net, patch.source) != value:
            continue
        loads = frozen.loads.get(net, [])
        if not loads or not all(frozen.register(c) for c, _ in loads):
            continue
        if patch.loads(net) >= MAX_FANOUT:
            continue
        point = patch.where(net)
        reach = distance(point, anchor) if point and anchor else 0.0
        if best is None or reach < best[0]:
            best = (reach, net)
    if best is None:
        raise ValueError(f"no leaf of the clock of {reference_net} has room")
    return best[1]


def sweep(netlist, keep=()):
    """Remove gates whose outputs drive nothing, until none is left; those in keep stay."""
    removed = {}
    while True:
        dead = []
        for cell, (master, pins) in netlist.cells.items():
            if netlist.register(cell) or is_macro(master) or CLOCK_GATE.match(master) or SPARE_NAME.match(cell):
                continue
            if cell in keep:
                continue
            if master in TIE_CELLS or master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
                continue
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
            if outputs and all(not netlist.loads.get(net) for net in outputs):
                if not any(is_port(netlist, net) for net in outputs):
                    dead.append(cell)
        if not dead:
            return removed
        for cell in dead:
            master, pins = netlist.cells.pop(cell)
            removed[cell] = master
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    netlist.driver.pop(net, None)
                elif (cell, pin) in netlist.loads.get(net, []):
                    netlist.loads[net].remove((cell, pin))


def is_port(netlist, net):
    return net in netlist.ports["output"]


if __name__ == "__main__":
    sys.exit(main())
