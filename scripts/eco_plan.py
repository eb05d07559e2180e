#!/usr/bin/env python3
"""Plan a metal-only ECO: changed registers, edits on spare cells, and a check.

The frozen netlist and the patched synthesis are simulated side by side with the
same random values on every register output, macro output and input port. A
register whose next state differs between them is a changed register. The
edits below are then applied to a copy of the frozen netlist, on the free spare
cells nearest to the logic that they join, and every register's next state must
match the patched synthesis. The plan is written as Tcl for the ECO stage.
"""
import argparse
import hashlib
import random
import re
import sys

from check_floorplan import SPARE_NAME, TIE_CELLS, Def, Lef, centre_of, distance

PATTERNS = 1 << 14
MASK = (1 << PATTERNS) - 1

# functional mode: scan and test inputs held low
HELD_LOW = ("scan_en", "test_mode")

# the DR-16 change of the deskew (specification, section Deskew). Signals are
# found in the frozen netlist by query: a register pin's net, or a net whose
# function over named registers is given (a Python expression of bitwise
# operators on the registers' outputs, r("name")).
SIGNALS = {
    "seen": ("pin", "u_deskew.marker_seen$_DFFE_PP0P_", "Q"),
    "event_now": ("pin", "u_deskew.marker_event$_DFF_PP0_", "D"),
    "seen_next": ("pin", "u_deskew.marker_seen$_DFFE_PP0P_", "D"),
    "not_locked": ("function", '~(r("u_deskew.state[1]$_DFF_PP0_") & ~r("u_deskew.state[0]$_DFF_PP0_"))'),
    "overflow": ("function", " | ".join(
        f'(r("u_overflow_sync{n}.toggle_last$_DFF_PP0_") ^ r("u_overflow_sync{n}.u_sync.stage2$_DFF_PP0_"))'
        for n in range(4))),
    "lanes_ready": ("function", " & ".join(f'r("u_lane_level_sync.stage2[{n}]$_DFF_PP0_")' for n in range(4))),
}

# new logic on spare cells: (name, kind, inputs, output). An input not given
# stays on its tie net (the mux's A1 is tied low).
GATES = [
    # the event only while no event of the marker row stands
    ("eco_marker_now", "mux2_1", {"A0": "event_now", "S": "seen"}, "eco_marker_now"),
    # an overflow while locked keeps a standing event
    ("eco_kept_overflow", "nand2_1", {"A": "seen", "B": "overflow"}, "eco_kept_overflow_n"),
    ("eco_kept_locked", "nor2_1", {"A": "eco_kept_overflow_n", "B": "not_locked"}, "eco_kept_locked"),
    ("eco_seen_next", "a21o_1", {"A1": "eco_kept_locked", "A2": "lanes_ready", "B1": "seen_next"}, "eco_seen_next"),
]

# loads moved: every load of a signal's net but the new gates' own inputs, or
# one register pin
MOVES = [
    ("loads", "event_now", "eco_marker_now"),
    ("pin", "u_deskew.marker_seen$_DFFE_PP0P_", "D", "eco_seen_next"),
]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
CELL = re.compile(r"^\s*((?:sg13g2|RM)_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for master, name, body in CELL.findall(text):
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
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

    def register(self, name):
        master = self.cells[name][0]
        return "dfrbpq" in master or "sdfrbpq" in master

    def value(self, net, source):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            if net in ("1'b0", "1'h0"):
                self.values[net] = 0
            elif net in ("1'b1", "1'h1"):
                self.values[net] = MASK
            elif net not in self.driver:
                self.values[net] = 0 if net in HELD_LOW else source("port " + net)
            else:
                cell, pin = self.driver[net]
                master, pins = self.cells[cell]
                function = self.functions.get((master, pin))
                if function is None or "IQ" in function[2] or "int_GATE" in function[2]:
                    self.values[net] = source(cell if self.register(cell) else f"{cell}/{pin}")
                else:
                    inputs = [pins[p] for p in function[1] if p in pins]
                    if len(inputs) != len(function[1]):
                        raise ValueError(f"{cell} ({master}) leaves a pin of {pin} open")
                    missing = [n for n in inputs if n not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    scope = {p: self.values[pins[p]] for p in function[1]}
                    scope["MASK"] = MASK
                    self.values[net] = eval(function[0], {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def next_state(self, cell, source):
        pins = self.cells[cell][1]
        data = self.value(pins["D"], source)
        if "SCE" in pins:
            enable = self.value(pins["SCE"], source)
            data = (data & ~enable | self.value(pins["SCD"], source) & enable) & MASK
        return data


def read_functions(paths):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                expression = match.group(1)
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
                python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                if python.strip() in ("0", "1"):
                    python = "0" if python.strip() == "0" else "MASK"
                functions[(cell, pin)] = (compile(python, f"{cell}/{pin}", "eval"), names, expression)
    if not functions:
        raise ValueError("no cell function in the Liberty files")
    return functions


def make_source(seed):
    cache = {}

    def source(key):
        if key not in cache:
            digest = hashlib.sha256(f"{seed}:{key}".encode()).digest()
            cache[key] = random.Random(digest).getrandbits(PATTERNS)
        return cache[key]
    return source


def changed_registers(frozen, patched, source):
    common = [c for c in patched.cells if patched.register(c) and c in frozen.cells and frozen.register(c)]
    if not common:
        raise ValueError("no register is common to the two netlists")
    only_patched = [c for c in patched.cells if patched.register(c) and c not in frozen.cells]
    changed = [c for c in common if frozen.next_state(c, source) != patched.next_state(c, source)]
    return sorted(changed), len(common), only_patched


def find_signals(frozen, source):
    found = {}
    register_value = {}

    def r(name):
        if name not in frozen.cells or not frozen.register(name):
            raise ValueError(f"no register {name} in the frozen netlist")
        register_value[name] = source(name)
        return register_value[name]

    for signal, query in SIGNALS.items():
        if query[0] == "pin":
            _, cell, pin = query
            if cell not in frozen.cells:
                raise ValueError(f"{signal}: no cell {cell}")
            found[signal] = frozen.cells[cell][1][pin]
            continue
        target = eval(query[1], {"r": r}) & MASK
        candidates = [net for net in frozen.driver if frozen.value(net, source) == target]
        if not candidates:
            raise ValueError(f"{signal}: no net of the frozen netlist has the function {query[1]}")
        # the net with the fewest cells between it and the registers
        found[signal] = min(candidates, key=lambda net: (depth(frozen, net), net))
    return found


def depth(netlist, net, limit=12):
    level = 0
    nets = {net}
    while level < limit:
        drivers = [netlist.driver.get(n) for n in nets]
        if all(d is None or netlist.register(d[0]) for d in drivers):
            return level
        nets = {n for d in drivers if d and not netlist.register(d[0]) for p, n in netlist.cells[d[0]][1].items()
                if p not in OUTPUT_PINS}
        level += 1
    return limit


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--frozen", required=True, help="final netlist of the frozen layout")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the frozen layout")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="plan for the ECO stage (Tcl)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spares-out", help="list of the spare cells in use, for the floorplan check")
    parser.add_argument("--drop", action="append", default=[], help="leave out a gate (a bad plan, for the check)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    report = []

    def say(line=""):
        print(line)
        report.append(line)

    try:
        functions = read_functions(args.liberty)
        frozen = Netlist(args.frozen, functions)
        patched = Netlist(args.patched, functions)
        lef = Lef(args.lef)
        design = Def(args.layout, lef, wires=False)
    except (OSError, ValueError, KeyError) as error:
        print(f"eco_plan: cannot read the inputs: {error}")
        return 2
    source = make_source(args.seed)

    # changed registers
    changed, common, only_patched = changed_registers(frozen, patched, source)
    say(f"registers compared: {common}, random patterns: {PATTERNS}")
    if only_patched:
        say(f"FAIL registers of the patched synthesis missing from the frozen netlist: {' '.join(only_patched)}")
        return 1
    say(f"changed registers: {len(changed)}")
    for cell in changed:
        say(f"  {cell}")
    if not changed:
        say("FAIL the patched synthesis changes no register")
        return 1

    # signals
    try:
        nets = find_signals(frozen, source)
    except ValueError as error:
        say(f"FAIL {error}")
        return 1
    say("signals found in the frozen netlist:")
    for signal, net in nets.items():
        say(f"  {signal:<14} {net}")

    # spares: free cells of each kind, nearest to the mean of the frozen cells
    # that the gate joins
    def tied(net):
        return any(instance != "PIN" and design.cells[instance]["master"] in TIE_CELLS
                   for instance, _ in design.nets.get(net, []))

    gates = [g for g in GATES if g[0] not in args.drop]
    used = set()
    placed = {}
    place_of = {}
    for component in design.components:
        place_of[component["name"].replace("\\", "")] = centre_of(component["box"])
    plan = []
    say("spare cells:")
    say(f"  {'gate':<20} {'spare':<24} {'x um':>8} {'y um':>8} {'from logic um':>14}")
    for name, kind, inputs, output in gates:
        points = []
        for pin, signal in inputs.items():
            if signal in nets and signal in frozen.driver and frozen.driver[nets[signal]][0] in place_of:
                points.append(place_of[frozen.driver[nets[signal]][0]])
            elif signal in nets and nets[signal] in frozen.driver:
                points.append(place_of.get(frozen.driver[nets[signal]][0]))
        for move in MOVES:
            if move[-1] == output:
                if move[0] == "loads":
                    points += [place_of.get(c) for c, _ in frozen.loads.get(nets[move[1]], [])]
                else:
                    points.append(place_of.get(move[1]))
        points = [p for p in points if p]
        if not points:
            say(f"FAIL {name}: no frozen cell to place it by")
            return 1
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        best = None
        for component in design.components:
            match = SPARE_NAME.match(component["name"])
            if not match or match.group(2) != kind or component["name"] in used:
                continue
            pins = design.connections[component["name"]]
            ways = lef.directions[component["master"]]
            if not all(tied(pins.get(p)) for p, way in ways.items() if way == "INPUT"):
                continue
            if any(len(design.nets.get(pins[p], [])) > 1 for p, way in ways.items() if way == "OUTPUT" and p in pins):
                continue
            reach = distance(place_of[component["name"]], centre)
            if best is None or reach < best[0]:
                best = (reach, component["name"])
        if best is None:
            say(f"FAIL {name}: no free spare {kind}")
            return 1
        used.add(best[1])
        placed[name] = best[1]
        x, y = place_of[best[1]]
        say(f"  {name:<20} {best[1]:<24} {x:>8.2f} {y:>8.2f} {best[0]:>14.1f}")
        for pin, signal in inputs.items():
            plan.append((best[1], pin, nets.get(signal, signal)))
        plan.append((best[1], [p for p, w in lef.directions[frozen.cells[best[1]][0]].items() if w == "OUTPUT"][0], output))
    for move in MOVES:
        if move[0] == "loads":
            for cell, pin in frozen.loads.get(nets[move[1]], []):
                plan.append((cell, pin, move[2]))
        else:
            plan.append((move[1], move[2], move[3]))

    # the plan applied to a copy of the frozen netlist, against the patched synthesis
    for cell, pin, net in plan:
        master, pins = frozen.cells[cell]
        old = pins.get(pin)
        if old is not None and (cell, pin) in frozen.loads.get(old, []):
            frozen.loads[old].remove((cell, pin))
        pins[pin] = net
        if pin in OUTPUT_PINS:
            frozen.driver[net] = (cell, pin)
        else:
            frozen.loads.setdefault(net, []).append((cell, pin))
    frozen.values = {}
    left, _, _ = changed_registers(frozen, patched, source)
    if left:
        say(f"FAIL after the edits {len(left)} registers still differ from the patched synthesis: {' '.join(left)}")
        return 1
    say(f"after the edits every register's next state matches the patched synthesis on {PATTERNS} random patterns")

    touched = sorted({net for _, _, net in plan} | {design.connections[s].get(p) for s in used
                                                    for p, w in lef.directions[design.cells[s]["master"]].items()
                                                    if w == "INPUT" and design.connections[s].get(p)})
    touched = [n for n in touched if n]
    say(f"nets to route again: {len(touched)}")
    for net in touched:
        say(f"  {net}")

    with open(args.out, "w") as out:
        out.write("# written by flow/scripts/eco_plan.py\n")
        out.write("set eco_edits {\n")
        for cell, pin, net in plan:
            out.write(f"    {{{{{cell}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
        out.write(f"set eco_spares {{{' '.join(sorted(used))}}}\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    if args.spares_out:
        with open(args.spares_out, "w") as out:
            out.write("".join(f"{name}\n" for name in sorted(used)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
