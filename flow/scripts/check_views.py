import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_table import EDGES, PinError, def_pins, edge_of, ordered, read_table  # noqa: E402

POSITION_UM = 0.005


class ViewError(Exception):
    pass


# netlist

def netlist_ports(path, top):
    text = path.read_text()
    body = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise ViewError(f"{path}: no module {top}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ViewError(f"{path}: module {top} has no ports")
    return ports


# abstract: outline and signal pins with their one shape

def lef_macro(path, top):
    size = origin = None
    pins = []
    pin = macro = None
    in_port = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != top:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "PORT":
            in_port = True
            layer = None
        elif pin and in_port and words[0] == "LAYER":
            layer = words[1]
        elif pin and in_port and words[0] == "RECT":
            if layer is None:
                raise ViewError(f"{path}:{number}: RECT outside a LAYER")
            pin["shapes"].append((layer, *(float(value) for value in words[1:5])))
        elif pin and in_port and words[0] == "END":
            in_port = False
        elif pin and words[:2] == ["END", pin["name"]]:
            if pin["use"] not in ("POWER", "GROUND"):
                pins.append(pin)
            pin = None
        elif words[:2] == ["END", top]:
            break
    if size is None:
        raise ViewError(f"{path}: no MACRO {top} with a SIZE")
    origin = origin or (0.0, 0.0)
    placed = []
    for pin in pins:
        if len(pin["shapes"]) != 1 or not pin["direction"]:
            raise ViewError(f"{path}: pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
        layer, left, bottom, right, top_edge = pin["shapes"][0]
        x = round((left + right) / 2 + origin[0], 3)
        y = round((bottom + top_edge) / 2 + origin[1], 3)
        placed.append({"name": pin["name"], "direction": pin["direction"], "layer": layer, "x": x, "y": y,
                       "rect": (left, bottom, right, top_edge), "edge": edge_of(x, y, (0, 0) + size)})
    return size, ordered(placed)


def compare_pins(name, expected, found, faults):
    by_name = {pin["name"]: pin for pin in found}
    reference = {pin["name"]: pin for pin in expected}
    for pin in sorted(reference.keys() - by_name.keys()):
        faults.append(f"pins {name}: {pin} missing")
    for pin in sorted(by_name.keys() - reference.keys()):
        faults.append(f"pins {name}: {pin} not in the reference")
    for pin in sorted(reference.keys() & by_name.keys()):
        want, have = reference[pin], by_name[pin]
        for key in ("direction", "edge", "layer"):
            if want[key] != have[key]:
                faults.append(f"pins {name}: {pin} {key} {have[key]}, reference {want[key]}")
        if abs(want["x"] - have["x"]) > POSITION_UM or abs(want["y"] - have["y"]) > POSITION_UM:
            faults.append(f"pins {name}: {pin} at ({have['x']:.3f}, {have['y']:.3f}), "
                          f"reference ({want['x']:.3f}, {want['y']:.3f})")
    for edge in EDGES:
        want = [pin["name"] for pin in expected if pin["edge"] == edge and pin["name"] in by_name]
        have = [pin["name"] for pin in ordered(found) if pin["edge"] == edge and pin["name"] in reference]
        if want != have:
            first = next(index for index, (a, b) in enumerate(zip(want + [None], have + [None])) if a != b)
            faults.append(f"pins {name}: order along the {edge} edge differs from position {first + 1} "
                          f"({have[first] if first < len(have) else 'end'} "
                          f"where the reference has {want[first] if first < len(want) else 'end'})")


def compare_ports(name, expected, found, faults):
    for port in sorted(expected.keys() - found.keys()):
        faults.append(f"ports {name}: {port} missing")
    for port in sorted(found.keys() - expected.keys()):
        faults.append(f"ports {name}: {port} not in the netlist")
    for port in sorted(expected.keys() & found.keys()):
        if expected[port] != found[port]:
            faults.append(f"ports {name}: {port} is {found[port]}, the netlist has {expected[port]}")


# Liberty: a strict reader of groups, simple and complex attributes

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!\'$]+)|([(){}:;,]))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    position = 0
    end = len(text.rstrip())
    while position < end:
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            raise ViewError(f"Liberty: cannot read at '{text[position:position + 40].strip()}'")
        position = found.end()
        quoted, word, mark = found.groups()
        yield ("text", quoted[1:-1]) if quoted else ("text", word) if word else ("mark", mark)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes, self.groups = {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    stream = list(tokens(path.read_text()))
    position = 0

    def take(kind=None, value=None):
        nonlocal position
        if position >= len(stream):
            raise ViewError(f"{path}: ends early")
        token = stream[position]
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise ViewError(f"{path}: expected {value or kind} at token {position}, found {token[1]}")
        position += 1
        return token[1]

    def body(group):
        while stream[position] != ("mark", "}"):
            name = take("text")
            if stream[position] == ("mark", ":"):
                take("mark", ":")
                value = take("text")
                take("mark", ";")
                group.attributes[name] = value
                continue
            take("mark", "(")
            args = []
            while stream[position] != ("mark", ")"):
                args.append(take("text"))
                if stream[position] == ("mark", ","):
                    take("mark", ",")
            take("mark", ")")
            if stream[position] == ("mark", "{"):
                take("mark", "{")
                child = Group(name, args)
                body(child)
                take("mark", "}")
                group.groups.append(child)
            else:
                if stream[position] == ("mark", ";"):
                    take("mark", ";")
                group.attributes[name] = args

    take("text", "library")
    take("mark", "(")
    library = Group("library", [take("text")])
    take("mark", ")")
    take("mark", "{")
    body(library)
    take("mark", "}")
    if position != len(stream):
        raise ViewError(f"{path}: text after the library group")
    return library


def numbers(values):
    return [float(number) for value in values for number in value.split(",") if number.strip()]


class Table:
    def __init__(self, group, templates, where):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] == "scalar":
            self.variables, self.indices = [], []
        elif template is None:
            raise ViewError(f"{where}: table template {group.args} not defined")
        else:
            self.variables = [template.attributes[f"variable_{index}"] for index in (1, 2)
                              if f"variable_{index}" in template.attributes]
            self.indices = [numbers(group.attributes.get(f"index_{index}", template.attributes.get(f"index_{index}")))
                            for index in range(1, len(self.variables) + 1)]
        self.values = numbers(group.attributes["values"])
        size = 1
        for index in self.indices:
            size *= len(index)
        if size != len(self.values):
            raise ViewError(f"{where}: table of {len(self.values)} values for indices of {size}")

    # linear inside the table and beyond its ends, as a timer reads it
    def lookup(self, point):
        if not self.variables:
            return self.values[0]
        weights = []
        for variable, index in zip(self.variables, self.indices):
            value = point[variable]
            if len(index) == 1:
                weights.append([(0, 1.0)])
                continue
            upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
            share = (value - index[upper - 1]) / (index[upper] - index[upper - 1])
            weights.append([(upper - 1, 1 - share), (upper, share)])
        total = 0.0
        stride = len(self.indices[1]) if len(self.indices) == 2 else 1
        for row, row_weight in weights[0]:
            for column, column_weight in (weights[1] if len(weights) == 2 else [(0, 1.0)]):
                total += row_weight * column_weight * self.values[row * stride + column]
        return total


KINDS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
         "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
         "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
         "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
         "rising_edge": ("late", "rise"), "falling_edge": ("late", "fall"),
         "combinational": ("through_late", None),
         "min_clock_tree_path": ("min_clock_tree_path", None), "max_clock_tree_path": ("max_clock_tree_path", None)}
UNCOMPARED = {"min_pulse_width", "minimum_period"}
# delay arcs, which a timer derates; constraint arcs it does not
DERATED = {"late": "late", "through_late": "late", "max_clock_tree_path": "late",
           "early": "early", "through_early": "early", "min_clock_tree_path": "early"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


# port directions and every arc of the cell, as (kind, port, clock pin, edge, transition) -> table;
# delays holds the mean of each delay table and the minimum periods, for the order of the corners
def liberty_cell(path, top):
    library = parse_liberty(path)
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += group.find("pin")
    ports, capacitance, arcs, delays = {}, {}, {}, {}
    for pin in pins:
        name = pin.args[0]
        ports[name] = pin.attributes.get("direction")
        capacitance[name] = float(pin.attributes.get("capacitance", 0))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            where = f"{path}: {name} {kind}"
            if kind == "minimum_period":
                table = timing.find("rise_constraint")
                if len(table) != 1:
                    raise ViewError(f"{where}: no rise_constraint")
                delays[(kind, name, timing.attributes.get("related_pin"), None, "rise")] = \
                    Table(table[0], templates, where).values[0]
            if kind in UNCOMPARED:
                continue
            if kind not in KINDS:
                raise ViewError(f"{where}: arc type not handled by this check")
            side, edge = KINDS[kind]
            if side in ("late", "through_late") and "sdf_cond" in timing.attributes:
                side = side.replace("late", "early")
            related = timing.attributes.get("related_pin", "-")
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                key = (side, name, related, edge, TABLES[table.kind])
                if key in arcs:
                    raise ViewError(f"{where}: two arcs for {' '.join(map(str, key))}")
                arcs[key] = Table(table, templates, where)
                if table.kind.startswith("cell_"):
                    delays[key] = sum(arcs[key].values) / len(arcs[key].values)
    return ports, capacitance, arcs, delays


# flat timing figures of one corner, as flat_ports.tcl writes them
def flat_figures(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# corner") or lines[-1] != "# end":
        raise ViewError(f"{path}: not a complete flat timing file")
    head = lines[0].split()
    conditions = {"slew": float(head[head.index("slew_ns") + 1]), "load": float(head[head.index("load_pf") + 1])}
    figures = {}
    for line in lines[1:-1]:
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 7:
            raise ViewError(f"{path}: line not understood: {line}")
        kind, port, clock, edge, transition, value, other = words
        edge = None if kind.startswith("through") or edge == "-" else edge
        figures[(kind, port, clock, edge, transition)] = (float(value), other)
    return conditions, figures


# on-chip variation of the constraints, which a timer applies to the view's delay arcs
def cell_derates(path):
    derates = {"early": 1.0, "late": 1.0}
    for line in path.read_text().splitlines():
        if not line.strip().startswith("set_timing_derate"):
            continue
        found = re.fullmatch(r"\s*set_timing_derate -(early|late) ([0-9.]+) -(cell_delay|net_delay)\s*", line)
        if not found:
            raise ViewError(f"{path}: derate not understood: {line.strip()}")
        if found.group(3) == "cell_delay":
            derates[found.group(1)] = float(found.group(2))
    return derates


# the one point at which a model's tables are read: input slew, and the output's total load
def reference_point(slew, load):
    return {"related_pin_transition": slew, "constrained_pin_transition": slew,
            "input_net_transition": slew, "total_output_net_capacitance": load}


def compare_timing(corner, arcs, capacitance, conditions, figures, derates, tolerance_ps, faults):
    compared = []
    for key in sorted(arcs.keys() | figures.keys(), key=str):
        side, port, clock, edge, transition = key
        label = f"timing {corner} {side} {port} {clock} {edge or '-'} {transition}"
        if key not in figures:
            faults.append(f"{label}: the view has the arc, flat timing has no such path")
            continue
        flat, other = figures[key]
        if key not in arcs:
            faults.append(f"{label}: flat timing gives {flat:.3f} ns (to or from {other}), the view has no arc")
            continue
        point = reference_point(conditions["slew"], conditions["load"] + capacitance[port])
        view = arcs[key].lookup(point) * (derates[DERATED[side]] if side in DERATED else 1.0)
        compared.append((abs(view - flat), label))
        if abs(view - flat) > tolerance_ps / 1000:
            faults.append(f"{label}: view {view:.3f} ns, flat {flat:.3f} ns (to or from {other}), "
                          f"{1000 * (view - flat):+.0f} ps")
    return compared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--pin-table", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "LIBERTY", "FLAT"), required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("views", type=Path, nargs="*")
    args = parser.parse_args()

    faults = []
    for view in args.views + [args.def_file, args.lef, args.pin_table, args.netlist, args.sdc] + \
            [Path(path) for corner in args.corner for path in corner[1:]]:
        if not view.is_file() or view.stat().st_size == 0:
            faults.append(f"files {view}: missing or empty")
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        return 1

    try:
        ports = netlist_ports(args.netlist, args.top)
        def_size, def_list = def_pins(args.def_file)
        lef_size, lef_list = lef_macro(args.lef, args.top)
        table = read_table(args.pin_table)
        derates = cell_derates(args.sdc)
        corners = [(name, liberty_cell(Path(liberty), args.top), flat_figures(Path(flat)))
                   for name, liberty, flat in args.corner]
    except (ViewError, PinError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL read: {error}")
        return 1

    if any(abs(a - b) > POSITION_UM for a, b in zip(lef_size, def_size)):
        faults.append(f"outline {args.lef}: {lef_size[0]} x {lef_size[1]} um, the DEF {def_size[0]} x {def_size[1]} um")
    compare_pins(f"{args.lef} against the DEF", def_list, lef_list, faults)
    compare_pins(f"{args.lef} against {args.pin_table}", table, lef_list, faults)
    compare_ports(args.lef, ports, {pin["name"]: pin["direction"] for pin in lef_list}, faults)

    summary = []
    delays = {}
    for name, (liberty_ports, capacitance, arcs, corner_delays), (conditions, figures) in corners:
        compare_ports(f"{name} Liberty", ports, liberty_ports, faults)
        compared = compare_timing(name, arcs, capacitance, conditions, figures, derates,
                                  args.tolerance_ps, faults)
        if not compared:
            faults.append(f"timing {name}: no arc compared")
            continue
        worst = max(compared)
        silent = sorted(port for port in liberty_ports
                        if not any(key[1] == port for key in arcs) and not any(key[1] == port for key in figures))
        summary.append(f"{name}: {len(compared)} arcs compared with flat timing, largest difference "
                       f"{1000 * worst[0]:.1f} ps ({worst[1].split(' ', 2)[2]}); "
                       f"no arc and no flat path: {' '.join(silent) or 'none'}")
        delays[name] = corner_delays

    if "slow" in delays and "fast" in delays:
        for key in sorted(delays["slow"].keys() & delays["fast"].keys(), key=str):
            if delays["fast"][key] >= delays["slow"][key]:
                faults.append(f"corners: {' '.join(str(part or '-') for part in key)} fast {delays['fast'][key]:.3f} ns "
                              f"not below slow {delays['slow'][key]:.3f} ns")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(ports)} ports; pins of the abstract against the DEF and {args.pin_table}: "
          f"{len(lef_list)} signal pins, outline {lef_size[0]} x {lef_size[1]} um")
    for line in summary:
        print(line)
    print(f"tolerance: {args.tolerance_ps:g} ps")
    print(f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
