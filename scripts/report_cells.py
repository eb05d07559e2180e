#!/usr/bin/env python3
"""Cell composition of a layout by category, with its tie cells and spare cells.

Every component of the DEF falls into the first category whose rule it meets:

  fill               name FILLER_*, or master sg13g2_fill_*; counted apart
  macros             master of LEF class BLOCK (the SRAMs); counted apart
  antenna diodes     master sg13g2_antennanp (the router's ANTENNA_<n>)
  spare cells        name spare_g<NN>_<cell>_<k>
  scan               scan_in_buffer_<n>, scan_out_buffer_<n>, scan_tie_<n>: the port
                     buffers of the chains and the ties that hold scan data until stitching
  tie cells          master sg13g2_tielo or sg13g2_tiehi: the flow's copies named after
                     their load (<load>_<n>), or tie_lo_<n>, tie_hi_<n>, tie_spare_g<NN>_<k>
  port buffers       input<n> and output<n> of the flow's port buffering, pinbuf_<port>
  clock tree         clkbuf_*, clock_trunk_<n>, <clock>_root<n>, eco_clock_leaf
  hold buffers       hold<n>
  repair cells       rebuffer<n>, fanout<n>, load_slew<n>, max_cap<n>, wire<n> (buffers
                     and inverters of the design and timing repair, wire<n> on a long
                     wire) and remap<n> (gates that the timing repair maps anew)
  ECO logic          every other eco_*: the gates that a functional ECO adds, named
                     eco_<synthesized name> or after their function
  synthesized logic  an instance of the synthesized netlists, by name

A component that meets no rule stops the report. The standard cell categories add
up to the total, and the total with fill and macros to the DEF's component count.
A synthesized flop that was swapped for its scan flop stays synthesized logic at the
scan flop's area; the area that the swap and any resizing added is given apart.
Area is the LEF SIZE. Pins are placed at the centre of their LEF shapes.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_floorplan import SPARE_NAME, TIE_CELLS, Def, Lef, centre_of, tokens_of, transform

CATEGORIES = ("synthesized logic", "ECO logic", "scan", "clock tree", "hold buffers", "repair cells",
              "port buffers", "tie cells", "antenna diodes", "spare cells")
APART = ("fill", "macros")
SCAN = re.compile(r"^(scan_in_buffer_\d+|scan_out_buffer_\d+|scan_tie_\d+)$")
NAMED = (
    ("port buffers", re.compile(r"^(input\d+|output\d+|pinbuf_\w+)$")),
    ("clock tree", re.compile(r"^(clkbuf_\w+|clock_trunk_\d+|\w+_clk_root\d*|eco_clock_leaf)$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair cells", re.compile(r"^(rebuffer|fanout|load_slew|max_cap|wire|remap)\d+$")),
    ("ECO logic", re.compile(r"^eco_")),
)


def netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise ValueError(f"no cell instance in {path}")
    return cells


def category(cell, synthesized, lef):
    name, master = cell["name"], cell["master"]
    if name.startswith("FILLER") or master.startswith("sg13g2_fill_"):
        return "fill"
    if lef.classes.get(master) == "BLOCK":
        return "macros"
    if master == "sg13g2_antennanp":
        return "antenna diodes"
    if SPARE_NAME.match(name):
        return "spare cells"
    if SCAN.match(name):
        return "scan"
    if master in TIE_CELLS:
        return "tie cells"
    for title, rule in NAMED:
        if rule.match(name):
            return title
    if name in synthesized:
        return "synthesized logic"
    return None


def pin_point(design, lef, instance, pin):
    if instance == "PIN":
        port = next((p for p in design.pins if p["name"] == pin), None)
        return port["centre"] if port else None
    cell = design.cells[instance]
    size = lef.sizes[cell["master"]]
    shapes = [transform(rect[1:], cell["box"], cell["orient"], size) for rect in lef.pins[cell["master"]].get(pin, [])]
    if not shapes or None in shapes or cell["box"] is None:
        return centre_of(cell["box"])
    return ((min(s[0] for s in shapes) + max(s[2] for s in shapes)) / 2,
            (min(s[1] for s in shapes) + max(s[3] for s in shapes)) / 2)


# routed length of the named nets, from their paths; None for a net without wiring
def routed_lengths(text, nets, dbu):
    lengths = {}
    for statement in re.split(r";\s*\n", Def.section(text, "NETS")):
        words = tokens_of(statement)
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in nets:
            continue
        total, last, wired = 0, None, False
        index = 2
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                wired, last = True, None
            elif word == "VIRTUAL":
                last = None
            elif word == "RECT":
                index = words.index(")", index) + 1
                continue
            elif word == "(" and wired:
                close = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None:
                    total += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
                index = close + 1
                continue
            index += 1
        lengths[words[1].replace("\\", "")] = total / dbu if wired else None
    return lengths


# g00 to g05, g07 for the groups 00 to 05 and 07
def ranges(groups):
    runs = []
    for group in groups:
        if runs and int(group) == int(runs[-1][1]) + 1:
            runs[-1][1] = group
        else:
            runs.append([group, group])
    return ", ".join(f"g{first}" if first == last else f"g{first} to g{last}" for first, last in runs)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", action="append", required=True,
                        help="synthesized netlist of the layout; an ECO's comes after the base's, whose names take precedence")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", help="report file; the report is also printed")
    args = parser.parse_args()

    try:
        lef = Lef(args.lef)
        text = Path(args.layout).read_text()
        declared = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
        design = Def(args.layout, lef, wires=False)
        netlists = [netlist_cells(path) for path in args.netlist]
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"report_cells: cannot report: {error}")
        return 2

    synthesized = {}
    for cells in reversed(netlists):
        synthesized.update(cells)
    groups = defaultdict(list)
    unmatched = []
    for cell in design.components:
        title = category(cell, synthesized, lef)
        if title is None:
            unmatched.append(f"{cell['name']} ({cell['master']})")
        else:
            groups[title].append(cell)
    if unmatched:
        print(f"report_cells: {len(unmatched)} cell{'' if len(unmatched) == 1 else 's'} outside every category rule: {', '.join(unmatched[:20])}")
        return 2
    if not declared or int(declared.group(1)) != len(design.components):
        print(f"report_cells: {len(design.components)} components read, the DEF declares "
              f"{declared.group(1) if declared else 'none'}")
        return 2

    def area(cells):
        return sum(lef.sizes[c["master"]][0] * lef.sizes[c["master"]][1] for c in cells)

    lines = [f"Cells of {args.layout}", f"Synthesized netlists: {', '.join(args.netlist)}", ""]
    total_cells = sum(len(groups[title]) for title in CATEGORIES)
    total_area = sum(area(groups[title]) for title in CATEGORIES)
    lines.append(f"{'category':<20} {'cells':>8} {'area um2':>12} {'area %':>7}")
    for title in CATEGORIES:
        share = 100 * area(groups[title]) / total_area if total_area else 0.0
        lines.append(f"{title:<20} {len(groups[title]):>8,} {area(groups[title]):>12,.1f} {share:>7.2f}")
    lines.append(f"{'total':<20} {total_cells:>8,} {total_area:>12,.1f} {100:>7.2f}")
    for title in APART:
        lines.append(f"{title + ' (apart)':<20} {len(groups[title]):>8,} {area(groups[title]):>12,.1f}")
    lines.append(f"{'components':<20} {len(design.components):>8,}   (the DEF declares {declared.group(1)})")

    # masters that the flow changed on synthesized cells
    swapped, resized = [], []
    for cell in groups["synthesized logic"]:
        before = synthesized[cell["name"]]
        if before != cell["master"]:
            (swapped if cell["master"].startswith("sg13g2_sdf") and not before.startswith("sg13g2_sdf") else resized).append(cell)
    for title, cells in (("swapped for scan flops", swapped), ("resized", resized)):
        added = sum(lef.sizes[c["master"]][0] * lef.sizes[c["master"]][1]
                    - lef.sizes[synthesized[c["name"]]][0] * lef.sizes[synthesized[c["name"]]][1] for c in cells)
        lines.append(f"Synthesized cells {title}: {len(cells):,}, area {added:+,.1f} um2 against their synthesized masters")
    placed = {c["name"] for c in design.components}
    lines.append(f"Instances of the first netlist that the layout does not hold: {len(set(netlists[0]) - placed):,} "
                 f"of {len(netlists[0]):,}")
    if len(netlists) > 1:
        later = sum(1 for c in groups["synthesized logic"] if c["name"] not in netlists[0])
        lines.append(f"Synthesized cells named only in the later netlists: {later:,}")

    # tie cells
    ties = groups["tie cells"]
    lines += ["", f"Tie cells: {len(ties):,} ({sum(1 for t in ties if TIE_CELLS[t['master']] == 'lo'):,} low, "
              f"{sum(1 for t in ties if TIE_CELLS[t['master']] == 'hi'):,} high), {area(ties):,.1f} um2"]
    if ties:
        fanouts = Counter()
        largest = (-1, "")
        spans = []
        tie_nets = {}
        for tie in ties:
            output = next(pin for pin, way in lef.directions[tie["master"]].items() if way == "OUTPUT")
            net = design.connections[tie["name"]].get(output)
            pins = design.nets.get(net, [])
            loads = len(pins) - 1 if net else 0
            fanouts[loads] += 1
            largest = max(largest, (loads, tie["name"]))
            if net:
                tie_nets[net] = tie["name"]
                points = [pin_point(design, lef, instance, pin) for instance, pin in pins]
                points = [p for p in points if p]
                if points:
                    span = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
                    spans.append((span, net, tie["name"]))
        lines.append(f"Largest fanout: {largest[0]} ({largest[1]})")
        lines.append("Ties by fanout: " + ", ".join(f"{count:,} of fanout {loads}" for loads, count in sorted(fanouts.items())))
        if spans:
            span, net, name = max(spans)
            lines.append(f"Longest tie net by half perimeter of its pins: {span:.1f} um (net {net} of {name})")
        lengths = routed_lengths(text, set(tie_nets), design.dbu)
        routed = [(length, net) for net, length in lengths.items() if length is not None]
        if routed:
            length, net = max(routed)
            lines.append(f"Longest tie net by routed length: {length:.1f} um (net {net} of {tie_nets[net]}); "
                         f"{len(routed):,} of {len(tie_nets):,} tie nets have wiring, {sum(l for l, _ in routed):,.1f} um in all")
        else:
            lines.append("Longest tie net by routed length: the DEF holds no wiring of the tie nets")

    # spare cells
    spares = groups["spare cells"]
    lines += ["", f"Spare cells: {len(spares):,}, {area(spares):,.1f} um2"]
    if spares:
        by_group = defaultdict(Counter)
        for cell in spares:
            match = SPARE_NAME.match(cell["name"])
            by_group[match.group(1)][match.group(2)] += 1
        kinds = Counter()
        for counts in by_group.values():
            kinds.update(counts)
        lines.append("By kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
        lines.append(f"By group ({len(by_group)} groups):")
        alike = defaultdict(list)
        for group in sorted(by_group, key=int):
            alike[tuple(sorted(by_group[group].items()))].append(group)
        for mix, members in alike.items():
            each = " each" if len(members) > 1 else ""
            lines.append(f"  {ranges(members)}: {sum(count for _, count in mix)} cells{each}, "
                         + ", ".join(f"{kind} {count}" for kind, count in mix))

    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
