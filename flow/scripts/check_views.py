import argparse
import re
import sys
from pathlib import Path


def netlist_ports(path, top):
    text = path.read_text()
    body = re.search(rf"^module\s+{re.escape(top)}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        sys.exit(f"FAIL {path}: no module {top}")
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
    return ports


def lef_pins(path, top):
    pins = {}
    macro = None
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro == top and words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[:2] == ["END", pin["name"]]:
            if pin["use"] not in ("POWER", "GROUND"):
                pins[pin["name"]] = pin["direction"]
            pin = None
    return pins


def liberty_pins(path):
    text = path.read_text()
    return dict(re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text))


# mean of each delay table, by pin, related pin, timing type, early or late and table;
# the early tables are the groups with an sdf_cond
def liberty_delays(path):
    delays = {}
    pin = related = kind = side = table = None
    values = []
    for line in path.read_text().splitlines():
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
        elif re.match(r"\s*timing\s*\(\s*\)", line):
            related = kind = None
            side = "late"
        elif re.match(r"\s*related_pin\s*:", line):
            related = line.split(":")[1].strip(' ";')
        elif re.match(r"\s*timing_type\s*:", line):
            kind = line.split(":")[1].strip(' ";')
        elif re.match(r"\s*sdf_cond\s*:", line):
            side = "early"
        elif re.match(r"\s*(cell_rise|cell_fall)\s*\(", line):
            table = line.split("(")[0].strip()
            values = []
        elif table and "}" in line:
            delays[(pin, related, kind, side, table)] = sum(values) / len(values)
            table = None
        elif table and "values" in line or table and line.strip().startswith('"'):
            values += [float(number) for number in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", line)]
    return delays


def compare(name, expected, found, faults):
    for port in sorted(expected.keys() - found.keys()):
        faults.append(f"{name}: port {port} missing")
    for port in sorted(found.keys() - expected.keys()):
        faults.append(f"{name}: port {port} not in the netlist")
    for port in sorted(expected.keys() & found.keys()):
        if expected[port] != found[port]:
            faults.append(f"{name}: port {port} is {found[port]}, the netlist has {expected[port]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--slow", type=Path, required=True)
    parser.add_argument("--fast", type=Path, required=True)
    parser.add_argument("views", type=Path, nargs="+")
    args = parser.parse_args()

    faults = []
    for view in args.views:
        if not view.is_file() or view.stat().st_size == 0:
            faults.append(f"{view}: missing or empty")
    if faults:
        print("\n".join(f"FAIL {fault}" for fault in faults))
        return 1

    ports = netlist_ports(args.netlist, args.top)
    compare(args.lef, ports, lef_pins(args.lef, args.top), faults)
    for library in (args.slow, args.fast):
        compare(library, ports, liberty_pins(library), faults)

    slow = liberty_delays(args.slow)
    fast = liberty_delays(args.fast)
    if not slow:
        faults.append(f"{args.slow}: no delay arcs")
    for arc in sorted(slow.keys() ^ fast.keys(), key=str):
        faults.append(f"delay arc {' '.join(map(str, arc))} in one corner only")
    shorter = 0
    for arc in sorted(slow.keys() & fast.keys(), key=str):
        if fast[arc] < slow[arc]:
            shorter += 1
        else:
            faults.append(f"delay arc {' '.join(map(str, arc))}: fast {fast[arc]:.4f} ns, slow {slow[arc]:.4f} ns")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(args.views)} views, {len(ports)} ports, {shorter} of {len(slow)} delay arcs shorter at the fast corner")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
