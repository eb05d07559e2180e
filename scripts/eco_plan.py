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

# the DR-16 change of the deskew (specification, section Deskew): an overflow
# in the locked state pops the lanes' marker words at the heads. Signals are
# found in the frozen netlist by query: a register pin's net, or a net whose
# function over the frozen registers is given (a Python expression of bitwise
# operators on r("name"), a register's output, and n("name"), its next state).
def lane_head(lane):
    words = []
    for word in range(8):
        select = " & ".join(f'{"" if word >> bit & 1 else "~"}r("u_ebr{lane}.rd_bin[{bit}]$_DFFE_PP0P_")'
                            for bit in range(3))
        words.append(f'({select} & r("u_lane{lane}.g_word[{word}].word[14]$_DFF_P_"))')
    return " | ".join(words)


SIGNALS = {
    "not_locked": ("function", '~(r("u_deskew.state[1]$_DFF_PP0_") & ~r("u_deskew.state[0]$_DFF_PP0_"))'),
    "overflow": ("function", " | ".join(
        f'(r("u_overflow_sync{n}.toggle_last$_DFF_PP0_") ^ r("u_overflow_sync{n}.u_sync.stage2$_DFF_PP0_"))'
        for n in range(4))),
    "lanes_ready": ("function", " & ".join(f'r("u_lane_level_sync.stage2[{n}]$_DFF_PP0_")' for n in range(4))),
}
for lane in range(4):
    # the read pointer's lowest bit toggles on a pop
    SIGNALS[f"pop{lane}"] = ("function", f'n("u_ebr{lane}.rd_bin[0]$_DFFE_PP0P_") ^ r("u_ebr{lane}.rd_bin[0]$_DFFE_PP0P_")')
    SIGNALS[f"present{lane}"] = ("function", " | ".join(
        f'(r("u_ebr{lane}.rd_gray[{bit}]$_DFFE_PP0P_") ^ r("u_ebr{lane}.u_wsync.stage2[{bit}]$_DFF_PP0_"))'
        for bit in range(4)))
    SIGNALS[f"head_line{lane}"] = ("function", lane_head(lane))

# new logic on spare cells: (name, kind, inputs, output). An input not given
# stays on its tie net (the mux's A0 is tied low, so it passes A1 while S is high).
GATES = [
    # locked, an overflow event and no lane in reset
    ("eco_overflow_ready", "nand2_1", {"A": "overflow", "B": "lanes_ready"}, "eco_overflow_ready_n"),
    ("eco_locked_overflow", "nor2_1", {"A": "eco_overflow_ready_n", "B": "not_locked"}, "eco_locked_overflow"),
]
for lane in range(4):
    # a lane with a word pops it on such an overflow if it carries the line marker
    GATES.append((f"eco_marker_present{lane}", "mux2_1", {"A1": f"present{lane}", "S": "eco_locked_overflow"},
                  f"eco_marker_present{lane}"))

# each lane's pop takes the new term where the frozen logic makes it: the
# pop's own net gets an OR and its loads move to it, or, where synthesis made
# the pop inverted, that net gets an AND with the inverted term
MOVED = [f"pop{lane}" for lane in range(4)]


def pop_gates(lane, roots):
    pop = f"pop{lane}"
    new = f"eco_pop{lane}"
    if roots.get(pop) and not roots.get("~" + pop):
        return [(new, "a21o_1", {"A1": f"head_line{lane}", "A2": f"eco_marker_present{lane}", "B1": pop}, new)], \
               [("loads", pop, new)]
    if roots.get("~" + pop) and not roots.get(pop):
        # the a21o's B1 and the mux's A1 stay tied low: an AND, and an AND with the term inverted
        return [(new + "_marker", "a21o_1", {"A1": f"head_line{lane}", "A2": f"eco_marker_present{lane}"}, new + "_marker"),
                (new + "_n", "mux2_1", {"A0": "~" + pop, "S": new + "_marker"}, new + "_n")], \
               [("loads", "~" + pop, new + "_n")]
    raise ValueError(f"{pop} is made in both senses ({' '.join(roots.get(pop, []) + roots.get('~' + pop, []))})")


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
    roots = {}
    register_value = {}

    def r(name):
        if name not in frozen.cells or not frozen.register(name):
            raise ValueError(f"no register {name} in the frozen netlist")
        register_value[name] = source(name)
        return register_value[name]

    def n(name):
        if name not in frozen.cells or not frozen.register(name):
            raise ValueError(f"no register {name} in the frozen netlist")
        return frozen.next_state(name, source)

    for signal, query in SIGNALS.items():
        if query[0] == "pin":
            _, cell, pin = query
            if cell not in frozen.cells:
                raise ValueError(f"{signal}: no cell {cell}")
            found[signal] = frozen.cells[cell][1][pin]
            continue
        target = eval(query[1], {"r": r, "n": n}) & MASK
        candidates = [net for net in frozen.driver if frozen.value(net, source) == target]
        if not candidates:
            raise ValueError(f"{signal}: no net of the frozen netlist has the function {query[1]}")
        # the net with the fewest cells between it and the registers is read;
        # loads move from every net of the function that no other one drives
        # through buffers, since synthesis and repair duplicate logic
        found[signal] = min(candidates, key=lambda net: (depth(frozen, net), net))
        if signal not in MOVED:
            continue
        inverted = [net for net in frozen.driver if frozen.value(net, source) == MASK & ~target]
        either = set(candidates + inverted)
        sources = [net for net in either if not (fanin(frozen, net) & (either - {net}))]
        roots[signal] = sorted(net for net in sources if net in candidates)
        roots["~" + signal] = sorted(net for net in sources if net in inverted)
    return found, roots


def fanin(netlist, net, limit=4):
    nets = set()
    front = {net}
    for _ in range(limit):
        drivers = [netlist.driver.get(n) for n in front]
        front = {n for d in drivers if d and not netlist.register(d[0]) for p, n in netlist.cells[d[0]][1].items()
                 if p not in OUTPUT_PINS}
        nets |= front
    return nets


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
        nets, roots = find_signals(frozen, source)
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

    gates = list(GATES)
    moves = []
    try:
        for lane in range(4):
            more_gates, more_moves = pop_gates(lane, roots)
            gates += more_gates
            moves += more_moves
    except ValueError as error:
        say(f"FAIL {error}")
        return 1
    for signal in MOVED:
        for sense in ("", "~"):
            if roots.get(sense + signal):
                nets[sense + signal] = roots[sense + signal][0]
                say(f"  {sense + signal:<14} made in {' '.join(roots[sense + signal])}, whose loads move")
    gates = [g for g in gates if g[0] not in args.drop]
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
        for move in moves:
            if move[-1] == output:
                if move[0] == "loads":
                    points += [place_of.get(c) for root in roots.get(move[1], []) for c, _ in frozen.loads.get(root, [])]
                elif move[0] == "pins":
                    points += [place_of.get(c) for c, _ in move[1]]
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
    for move in moves:
        if move[0] == "loads":
            for root in roots.get(move[1], []):
                for cell, pin in frozen.loads.get(root, []):
                    plan.append((cell, pin, move[2]))
        elif move[0] == "pins":
            for cell, pin in move[1]:
                plan.append((cell, pin, move[2]))
        else:
            plan.append((move[1], move[2], move[3]))

    # the plan applied to a copy of the frozen netlist, against the patched synthesis
    vacated = set()
    for cell, pin, net in plan:
        master, pins = frozen.cells[cell]
        old = pins.get(pin)
        if old:
            vacated.add(old)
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

    touched = sorted({net for _, _, net in plan} | vacated)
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
