#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path


def read_make_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?:\?=|:=|=)\s*(.*?)\s*$")
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0]
        match = pattern.match(line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes = {}
    signal_pins = defaultdict(list)
    for path in paths:
        name = pin = None
        signal = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and name:
                pin, signal = words[1], True
            elif words[0] == "USE" and pin:
                signal = words[1] in ("SIGNAL", "CLOCK")
            elif words[0] == "RECT" and pin and signal:
                x0, y0, x1, y1 = map(float, words[1:5])
                signal_pins[name].append(((x0 + x1) / 2, (y0 + y1) / 2))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes, signal_pins


def pin_edge(master, sizes, signal_pins):
    width, height = sizes[master]
    edges = defaultdict(int)
    for x, y in signal_pins[master]:
        distance = {"south": y, "north": height - y, "west": x, "east": width - x}
        edges[min(distance, key=distance.get)] += 1
    if not edges:
        sys.exit(f"floorplan: {master} has no signal pins in its LEF")
    return max(edges, key=edges.get)


def orientation(master, facing, sizes, signal_pins):
    edge = pin_edge(master, sizes, signal_pins)
    if edge not in ("south", "north"):
        sys.exit(f"floorplan: the pins of {master} are on its {edge} edge; only N, FN, S and FS are allowed")
    return "N" if edge == facing else "FS"


def read_instances(netlist, masters):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    instances = []
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in masters:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        sys.exit(f"floorplan: no known cell found in {netlist}")
    return instances


def count_tie_loads(netlist, masters):
    text = Path(netlist).read_text()
    nets = re.findall(r"^\s*(?:%s)\s+\S+\s*\(\s*\.\w+\(\s*([\w$]+)\s*\)" % "|".join(masters), text, re.M)
    loads = 0
    for net in set(nets):
        uses = len(re.findall(r"(?<![\w$])%s(?![\w$])" % re.escape(net), text))
        loads += max(uses - 2, 0)
    return loads


def read_ports(netlist):
    pattern = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
    ports = {}
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match:
            width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
            ports[match.group(4)] = width
    return ports


def unit_of(instance):
    head = instance.split(".", 1)
    return head[0] if len(head) > 1 else None


def units_by_connection(netlist, instances, fanout_limit=32):
    # flattening keeps the unit in register names only, so every other cell
    # takes the unit that most of its neighbours on small nets belong to
    text = Path(netlist).read_text()
    block = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\n\s*\);", re.S | re.M)
    net = re.compile(r"\\\S+|(?<![\w$'\\])[A-Za-z_][\w$]*(?:\[\d+\])?")
    wanted = {name for _, name in instances}
    nets = {}
    members = defaultdict(list)
    for match in block.finditer(text):
        name = match.group(2).lstrip("\\")
        if name not in wanted:
            continue
        body = re.sub(r"\.\w+\s*\(", "(", match.group(3))
        nets[name] = {token.rstrip() for token in net.findall(body)}
        for token in nets[name]:
            members[token].append(name)
    labels = {name: unit_of(name) for _, name in instances}
    open_cells = [name for name in labels if labels[name] is None]
    for _ in range(50):
        labelled = []
        for name in open_cells:
            votes = Counter(labels[other] for token in sorted(nets.get(name, ()))
                            if len(members[token]) <= fanout_limit
                            for other in members[token] if other != name and labels[other])
            if votes:
                labelled.append((name, votes.most_common(1)[0][0]))
        if not labelled:
            break
        for name, unit in labelled:
            labels[name] = unit
        open_cells = [name for name in open_cells if labels[name] is None]
    return {name: unit or "top" for name, unit in labels.items()}


def snap(value, step, up=False, down=False):
    if up:
        count = math.ceil(value / step - 1e-9)
    elif down:
        count = math.floor(value / step + 1e-9)
    else:
        count = round(value / step)
    return round(count * step, 4)


def glob_match(name, pattern):
    return re.fullmatch(pattern.replace("*", ".*"), name) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = read_make_settings(args.config)
    utilization = float(config["FLOORPLAN_UTILIZATION"]) / 100
    aspect = float(config["FLOORPLAN_ASPECT"])
    keepout = float(config["PLL_KEEPOUT"])
    margin = float(config["CORE_MARGIN_UM"])
    halo = float(config["MACRO_HALO"])
    spacing = float(config["MACRO_SPACING"])
    band_min = float(config["BAND_MIN"])
    east_channel = float(config["EAST_CHANNEL"])
    pin_pitch = float(config["PIN_PITCH"])
    scan_from = config["SCAN_FLOP_PATTERN"].split()
    scan_cell = config["SCAN_FLOP_CELL"]
    tie_cell = config["SCAN_TIE_CELL"]
    tie_fanout = int(config["SCAN_TIE_FANOUT"])
    template_master = config["TEMPLATE_SRAM"]
    accumulator_master = config["ACCUMULATOR_SRAM"]

    sizes, signal_pins = read_lef(args.lef)
    site_width, row_height = sizes.get("CoreSite", (0.48, 3.78))
    instances = read_instances(args.netlist, sizes)

    # cell areas, scan flops as they stand after the swap
    units = units_by_connection(args.netlist, instances)
    unit_area = defaultdict(float)
    macro_area = 0.0
    synth_area = 0.0
    flops = 0
    cells = 0
    macros = defaultdict(list)
    for master, name in instances:
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13_"):
            macro_area += width * height
            macros[master].append(name)
            continue
        cells += 1
        synth_area += width * height
        if any(glob_match(master, pattern) for pattern in scan_from):
            flops += 1
            width, height = sizes[scan_cell]
        unit_area[units[name]] += width * height
    # the flow gives every load of a constant its own tie cell, and the swap adds the scan data ties
    tie_width, tie_height = sizes[tie_cell]
    constant_ties = count_tie_loads(args.netlist, [name for name in sizes if name.startswith("sg13g2_tie")])
    ties = math.ceil(flops / tie_fanout)
    unit_area["top"] += (constant_ties + ties) * tie_width * tie_height
    std_area = sum(unit_area.values())

    template_width, template_height = sizes[template_master]
    accumulator_width, accumulator_height = sizes[accumulator_master]
    if len(macros[template_master]) != 4 or len(macros[accumulator_master]) != 4:
        sys.exit("floorplan: expected four template and four accumulator SRAMs, found "
                 f"{len(macros[template_master])} and {len(macros[accumulator_master])}")

    # core margins on the site and row grid
    margin_x = snap(margin, site_width, up=True)
    margin_y = snap(margin, row_height, up=True)
    keepout_x = keepout - margin_x
    keepout_y = keepout - margin_y

    # core from the area at the starting utilization, the keep-out left out
    needed = (std_area + macro_area) / utilization + keepout_x * keepout_y
    height = math.sqrt(needed / aspect)
    width = aspect * height

    # smallest core that holds the macro rows and the pin groups
    north_pins = sum(bits for port, bits in read_ports(args.netlist).items()
                     if port.startswith(("result_", "p")))
    gap_min = max(spacing, north_pins * pin_pitch + 2 * halo)
    width_min = max(2 * accumulator_width + gap_min + east_channel,
                    keepout_x + 4 * (template_width + spacing))
    height_min = (band_min + template_height + band_min + 2 * accumulator_height
                  + band_min + 4 * halo)
    limited = width < width_min or height < height_min
    width = snap(max(width, width_min), site_width, up=True)
    height = snap(max(height, height_min), row_height, up=True)

    # an outline fixed once (at RTL freeze) stands for the one from the area
    fixed = config.get("FLOORPLAN_CORE_UM", "").split()
    if fixed:
        width, height = (float(value) for value in fixed)
        if width < width_min or height < height_min:
            sys.exit(f"floorplan: the fixed core {width} x {height} um is smaller than "
                     f"the macro rows and pin groups need ({width_min:.2f} x {height_min:.2f} um)")
        if snap(width, site_width) != width or snap(height, row_height) != height:
            sys.exit(f"floorplan: the fixed core {width} x {height} um is off the site and row grid")
    core_area = width * height - keepout_x * keepout_y
    die_width = round(width + 2 * margin_x, 4)
    die_height = round(height + 2 * margin_y, 4)

    # density that every band shares
    blocked = (4 * (template_width + 2 * halo) * (template_height + 2 * halo)
               + 4 * (accumulator_width + halo) * (accumulator_height + 2 * halo))
    density = std_area / (core_area - blocked)

    def area_of(*prefixes):
        return sum(area for unit, area in unit_area.items()
                   if any(unit.startswith(prefix) for prefix in prefixes))

    south_area = area_of("u_lane", "u_ebr", "u_deskew", "u_tmpl", "u_slot", "u_hop")
    correlator_area = area_of("u_corr")
    north_area = area_of("u_result", "u_apb")
    middle_area = std_area - south_area - correlator_area - north_area + correlator_area / 2
    channel_area = correlator_area / 2

    # what the result unit and the registers cannot fit beside the accumulator rows spills south
    gap_width = width - 2 * (accumulator_width + halo) - east_channel
    spill = max(0.0, north_area - density * gap_width * 2 * (accumulator_height + 2 * halo))
    channel_area += spill / 2
    middle_area += spill / 2

    # lane band: the lane logic fills the band and the room beside the template SRAMs
    beside_templates = (width - 4 * (template_width + 2 * halo)) * (template_height + 2 * halo)
    need = south_area / density - beside_templates
    band = need / (width - keepout_x)
    if band > keepout_y:
        band = (need + keepout_x * keepout_y) / width
    band = snap(max(band, band_min), row_height, up=True)

    # middle band and channel share what is left, by their logic
    rest = height - band - template_height - 2 * accumulator_height - 4 * halo
    if rest < 2 * band_min:
        sys.exit(f"floorplan: {rest:.1f} um left for the middle band and the channel")
    middle = rest * middle_area / max(middle_area + channel_area, 1.0)
    middle = min(max(middle, band_min), rest - band_min)
    middle = snap(middle, row_height)
    channel = rest - middle

    template_y = band + halo
    lower_y = template_y + template_height + halo + middle + halo
    upper_y = height - accumulator_height
    lane_span = (width - keepout_x - float(config["AFE_ZONE"])) / 4

    # templates and the upper row face the logic to the south, the lower row faces north
    template_orient = orientation(template_master, "south", sizes, signal_pins)
    upper_orient = orientation(accumulator_master, "south", sizes, signal_pins)
    lower_orient = orientation(accumulator_master, "north", sizes, signal_pins)

    slots = {}
    for lane in range(4):
        centre = (lane + 0.5) * lane_span
        slots[f"template{lane}"] = (snap(centre - template_width / 2, site_width), snap(template_y, row_height), template_orient)
    slots["accumulator0"] = (0.0, lower_y, lower_orient)
    east_x = snap(width - accumulator_width - east_channel, site_width, down=True)
    slots["accumulator3"] = (east_x, lower_y, lower_orient)
    slots["accumulator1"] = (0.0, upper_y, upper_orient)
    slots["accumulator2"] = (east_x, upper_y, upper_orient)

    # pin groups, in die coordinates, west to east or south to north
    groups = []
    for lane in range(4):
        centre = margin_x + (lane + 0.5) * lane_span
        span = 18 * pin_pitch
        groups.append(("south", centre - span / 2, centre + span / 2,
                       [f"lane{lane}_rst_n", f"lane{lane}_clk", f"lane{lane}_data*"]))
    afe_east = die_width - keepout - 2 * pin_pitch
    groups.append(("south", afe_east - 4 * pin_pitch, afe_east, ["slot_strobe", "hop_sel*"]))
    groups.append(("east", keepout + 2 * pin_pitch, keepout + 4 * pin_pitch, ["core_clk", "core_rst_n"]))
    gap_west = margin_x + accumulator_width + halo
    gap_east = margin_x + east_x - halo
    gap_middle = (gap_west + gap_east) / 2
    groups.append(("north", gap_west + pin_pitch, gap_middle - pin_pitch / 2,
                   ["pclk", "presetn", "psel", "penable", "pwrite", "pready", "pslverr",
                    "paddr*", "pwdata*", "prdata*"]))
    groups.append(("north", gap_middle + pin_pitch / 2, gap_east - pin_pitch,
                   ["result_valid", "result_last", "result_ready", "result_data*"]))
    west_centre = margin_y + (template_y + template_height + lower_y) / 2
    groups.append(("west", west_centre - 9 * pin_pitch, west_centre + 9 * pin_pitch,
                   ["test_mode", "scan_en", "scan_in*", "scan_out*"]))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    core = (margin_x, margin_y, round(margin_x + width, 4), round(margin_y + height, 4))
    keepout_box = (round(die_width - keepout, 4), 0.0, die_width, keepout)

    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {core[0]} {core[1]} {core[2]} {core[3]}\n")

    lines = [
        f"set ::floorplan(core) {{{' '.join(str(v) for v in core)}}}",
        f"set ::floorplan(keepout) {{{' '.join(str(v) for v in keepout_box)}}}",
        f"set ::floorplan(halo) {halo}",
        f"set ::floorplan(template_master) {template_master}",
        f"set ::floorplan(accumulator_master) {accumulator_master}",
    ]
    for name, (x, y, orient) in sorted(slots.items()):
        lines.append(f"set ::floorplan({name}) {{{round(core[0] + x, 4)} {round(core[1] + y, 4)} {orient}}}")
    lines.append("set ::floorplan(pin_groups) {")
    for edge, start, end, ports in groups:
        lines.append(f"  {{{edge} {round(start, 3)} {round(end, 3)} {{{' '.join(ports)}}}}}")
    lines.append("}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    summary = {
        "netlist": str(args.netlist),
        "cells": cells,
        "flops": flops,
        "scd_ties": ties,
        "constant_ties": constant_ties,
        "synth_cell_area_um2": round(synth_area, 1),
        "cell_area_um2": round(std_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "unit_area_um2": {unit: round(area, 1) for unit, area in sorted(unit_area.items())},
        "die_um": [die_width, die_height],
        "core": list(core),
        "core_area_less_keepout_um2": round(core_area, 1),
        "utilization_pct": round(100 * (std_area + macro_area) / core_area, 2),
        "utilization_target_pct": 100 * utilization,
        "limited_by_macros": limited,
        "band_density": round(density, 3),
        "lane_band_um": band,
        "middle_band_um": middle,
        "channel_um": round(channel, 3),
        "keepout": list(keepout_box),
        "slots": {name: list(slot) for name, slot in slots.items()},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")

    print(f"floorplan: {cells} cells ({flops} flops), cells {std_area:.0f} um2 with scan, "
          f"macros {macro_area:.0f} um2")
    print(f"floorplan: core {width:.2f} x {height:.2f} um, die {die_width} x {die_height} um, "
          f"utilization {summary['utilization_pct']}% (target {100 * utilization:.0f}%)")
    print(f"floorplan: lane band {band} um, middle band {middle} um, channel {channel:.2f} um")
    if limited:
        print("floorplan: core held at the least size that fits the macro rows")


if __name__ == "__main__":
    main()
