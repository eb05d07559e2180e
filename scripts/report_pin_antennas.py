#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

EXPLANATION = """\
Values are those of the abstract: gate and diffusion area at each pin in um2, the lowest layer
at which a gate or diffusion joins the pin's net ("joins"), and the largest cumulative area
ratio that the block's own wiring of the net reaches (ANTENNAMAXAREACAR, with its layer). The cells on each pin's net, the loads of an input or the driver of an output,
are read from the final DEF: their count, their masters, and the distance from the pin's centre
to the farthest one's centre (x plus y). Antenna cells (sg13g2_antennanp) are counted apart."""

DIODE = "sg13g2_antennanp"


# output pins by the lowest layer at which their driver joins the net
def joined(outputs, layer_order):
    counts = {}
    for _, pin, _, _, _ in outputs:
        layer = min(pin["joins"], key=layer_order.index) if pin["joins"] else "none"
        counts[layer] = counts.get(layer, 0) + 1
    return sorted(counts.items(), key=lambda item: layer_order.index(item[0]) if item[0] in layer_order else 99)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


# pins of the abstract's one macro, with direction and antenna values
def read_abstract(path):
    pins = {}
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "gate": 0.0, "diff": 0.0, "joins": [], "car": (0.0, "-")}
            pins[words[1]] = pin
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            pin["gate" if words[0] == "ANTENNAGATEAREA" else "diff"] += float(words[1])
            pin["joins"].append(words[3])
        elif words[0] == "ANTENNAMAXAREACAR" and float(words[1]) > pin["car"][0]:
            pin["car"] = (float(words[1]), words[3])
        elif words[0] == "END" and len(words) == 2 and words[1] in pins:
            pin = None
    return {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}


def read_layers(paths):
    layers = []
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2 and words[1] not in layers:
                layers.append(words[1])
    return layers


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# DEF statements of one section, as word lists
def sections(path, wanted):
    found = {name: [] for name in wanted}
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in wanted:
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                found[section].append(statement)
                statement = []
    return found


def read_layout(path, sizes):
    found = sections(path, ("COMPONENTS", "PINS", "NETS"))
    cells = {}
    for words in found["COMPONENTS"]:
        place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if place is None:
            raise ValueError(f"{path}: component {words[1]} is not placed")
        width, height = sizes.get(words[2], (0.0, 0.0))
        if words[place + 5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(words[place + 2]) / 1000, int(words[place + 3]) / 1000
        cells[words[1]] = (words[2], x + width / 2, y + height / 2)
    pins = {}
    for words in found["PINS"]:
        if "SPECIAL" in words:
            continue
        place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
        if place is None:
            raise ValueError(f"{path}: pin {words[1]} is not placed")
        pins[words[1]] = (int(words[place + 2]) / 1000, int(words[place + 3]) / 1000)
    loads = {}
    for words in found["NETS"]:
        connections = words[:words.index("+")] if "+" in words else words
        members = re.findall(r"\( (\S+) (\S+) \)", " ".join(connections))
        ports = [pin for instance, pin in members if instance == "PIN"]
        for port in ports:
            loads[port] = [(instance, pin) for instance, pin in members if instance != "PIN"]
    return cells, pins, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--lef", action="append", default=[], help="cell LEFs, for the cells' sizes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        abstract = read_abstract(args.abstract)
        sizes = read_sizes(args.lef)
        layer_order = read_layers(args.lef)
        cells, pins, loads = read_layout(args.def_file, sizes)
        unknown = sorted({cells[name][0] for name in cells} - set(sizes))
        if unknown:
            raise ValueError(f"no LEF size for {', '.join(unknown[:5])}")
        missing = sorted(set(pins) ^ set(abstract))
        if missing:
            raise ValueError(f"pins in only one of the abstract and the DEF: {', '.join(missing[:8])}")
        if not abstract:
            raise ValueError(f"{args.abstract} has no signal pin")
        joins = {layer for pin in abstract.values() for layer in pin["joins"]}
        if joins - set(layer_order):
            raise ValueError(f"layers {', '.join(sorted(joins - set(layer_order)))} are not in the LEFs given")
    except (OSError, ValueError, IndexError) as error:
        print(f"report_pin_antennas: cannot report: {error}")
        return 2

    lines = ["Pin antennas of the block, written by make report-pin-antennas (scripts/report_pin_antennas.py)",
             f"abstract {args.abstract} (sha256 {digest(args.abstract)})",
             f"cells from {args.def_file} (sha256 {digest(args.def_file)})", EXPLANATION, "",
             f"{'pin':<16} {'dir':<6} {'gate':>7} {'diff':>7} {'joins':<9} {'max CAR':>8} {'layer':<9} {'cells':>5} "
             f"{'farthest um':>11}  masters"]
    summary = {"input": [], "output": []}
    for name, pin in sorted(abstract.items(), key=lambda item: natural(item[0])):
        x, y = pins[name]
        members = loads.get(name, [])
        gates = [cells[instance] for instance, _ in members if cells[instance][0] != DIODE]
        diodes = [instance for instance, _ in members if cells[instance][0] == DIODE]
        farthest = max((abs(cx - x) + abs(cy - y) for _, cx, cy in gates), default=0.0)
        kinds = sorted({master for master, _, _ in gates}) + ([f"{len(diodes)} diode"] if diodes else [])
        car, layer = pin["car"]
        joins = min(pin["joins"], key=layer_order.index) if pin["joins"] else "-"
        lines.append(f"{name:<16} {pin['direction']:<6} {pin['gate']:>7.4f} {pin['diff']:>7.4f} {joins:<9} {car:>8.1f} "
                     f"{layer:<9} {len(gates):>5} {farthest:>11.1f}  {' '.join(kinds) or '-'}")
        summary.setdefault(pin["direction"], []).append((name, pin, len(gates), farthest, bool(diodes)))

    inputs, outputs = summary["input"], summary["output"]
    unread = [name for name, pin, count, _, _ in inputs if count == 0]
    no_gate = [name for name, pin, count, _, _ in inputs if count and pin["gate"] == 0.0]
    diodes = [name for name, _, _, _, diode in inputs if diode]
    plain = [(pin["car"][0], name) for name, pin, _, _, diode in inputs if not diode]
    far = max((farthest, name) for name, _, _, farthest, _ in inputs)
    single = sum(1 for _, _, count, _, _ in inputs if count == 1)
    lines += ["",
              f"inputs: {len(inputs)}, {len(inputs) - len(unread)} read; gate area at every read input: "
              f"{'yes' if not no_gate else 'no, missing at ' + ', '.join(no_gate)}",
              f"unread inputs, no gate area: {', '.join(unread) or 'none'}",
              f"read inputs with one load: {single}; farthest load {far[0]:.1f} um from its pin ({far[1]})",
              f"inputs with a diode: {', '.join(diodes) or 'none'}",
              f"largest ratio on an input without a diode: {max(plain)[0]:.1f} ({max(plain)[1]})",
              f"outputs: {len(outputs)}, with diffusion area: {sum(1 for _, pin, _, _, _ in outputs if pin['diff'] > 0)}; "
              f"driver joins at " + ", ".join(f"{layer} {count}" for layer, count in joined(outputs, layer_order))]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-6:]))
    print(f"report_pin_antennas: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
