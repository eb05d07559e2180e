import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# pin groups, in the order in which their names are tried
PIN_GROUPS = [
    (r"lane(\d)_", "lane {0}"),
    (r"(slot_strobe|hop_sel)", "AFE"),
    (r"core_", "core"),
    (r"result_", "result"),
    (r"p(clk|resetn|sel|enable|write|ready|slverr|addr|wdata|rdata)\b", "APB"),
    (r"(test_mode|scan_)", "test"),
]

# macro labels by instance name
MACRO_LABELS = [
    (r"u_tmpl(\d)\.", "template {0}"),
    (r"u_corr(\d)\.", "accumulator {0}"),
]

# drawing styles: fill, frame, dither pattern (0 solid, 1 hollow)
STYLES = {
    "cells": (0x7f9cc4, 0x7f9cc4, 0),
    "macro": (0xf2d9a6, 0x8a6d3b, 0),
    "macro_pins": (0xc0392b, 0xc0392b, 0),
    "keepout": (0xe74c3c, 0xc0392b, 5),
    "die": (0xffffff, 0x404040, 1),
    "pins": (0x1e8449, 0x1e8449, 0),
    "pins_alt": (0x16a085, 0x16a085, 0),
    "text": (0x202020, 0x202020, 0),
    "text_macro": (0x5a4520, 0x5a4520, 0),
}

MICRON = 1000

DEF_ORIENTS = {"N": db.Trans.R0, "S": db.Trans.R180, "E": db.Trans.R270, "W": db.Trans.R90,
               "FN": db.Trans.M90, "FS": db.Trans.M0, "FE": db.Trans.M45, "FW": db.Trans.M135}


# die area, components, signal pins and blockages of a DEF, in database units
def read_def_sections(path):
    die = None
    units = None
    components = []
    pins = []
    blockages = []
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = db.Box(*numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                components.append(parse_component(statement))
            elif section == "PINS":
                pins.extend(parse_pin(statement))
            else:
                blockages.append(parse_blockage(statement))
            statement = []
    if die is None or units is None:
        sys.exit(f"picture_floorplan: {path} has no DIEAREA or UNITS")
    return units, die, components, pins, blockages


def parse_component(words):
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            return name, master, int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return name, master, None, None, None


def parse_pin(words):
    if "SPECIAL" in words:
        return []
    layers = [index for index, word in enumerate(words) if word == "LAYER"]
    places = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
    if not layers or not places:
        return []
    layer, place = layers[0], places[0]
    box = db.Box(*(int(words[index]) for index in (layer + 3, layer + 4, layer + 7, layer + 8)))
    box = box.transformed(db.Trans(DEF_ORIENTS[words[place + 5]], 0, 0))
    return [(words[1], box.moved(int(words[place + 2]), int(words[place + 3])))]


def parse_blockage(words):
    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
    return db.Box(*numbers[-4:])


# size, class and signal pin side (in the macro's own frame) of every LEF macro
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append(tuple(float(word) for word in words[1:5]))
            elif pin is not None and words[0] == "END" and words[1:2] in (["PORT"], []):
                continue
            elif pin is not None and words[0] == "END" and words[1] in macro["pins"]:
                pin = None
    for macro in macros.values():
        macro["pin_side"] = pin_side(macro)
    return macros


# the edge nearest to most signal pins
def pin_side(macro):
    width, height = macro["size"]
    votes = {"south": 0, "north": 0, "west": 0, "east": 0}
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        gaps = []
        for x0, y0, x1, y1 in pin["rects"]:
            gaps += [(y0, "south"), (height - y1, "north"), (x0, "west"), (width - x1, "east")]
        votes[min(gaps)[1]] += 1
    return max(votes, key=votes.get) if any(votes.values()) else None


# the side that a macro's own south side faces after each DEF orientation
ORIENT_SIDES = {
    "N": {"south": "south", "north": "north", "west": "west", "east": "east"},
    "FS": {"south": "north", "north": "south", "west": "west", "east": "east"},
    "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
    "FN": {"south": "south", "north": "north", "west": "east", "east": "west"},
}


def group_of(name):
    for pattern, label in PIN_GROUPS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return re.split(r"[_\[]", name)[0]


def group_position(item):
    (edge, label), boxes = item
    along = min(box.left if edge in ("south", "north") else box.bottom for box in boxes)
    return edge, along


def nearest_edge(box, die):
    centre = box.center()
    gaps = [(centre.y - die.bottom, "south"), (die.top - centre.y, "north"),
            (centre.x - die.left, "west"), (die.right - centre.x, "east")]
    return min(gaps)[1]


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / MICRON
        self.top = self.layout.create_cell("floorplan")
        self.layers = {name: self.layout.layer(index + 1, 0) for index, name in enumerate(STYLES)}
        self.font = db.TextGenerator.default_generator()

    def add(self, style, shape):
        self.top.shapes(self.layers[style]).insert(shape)

    # the font's letters are 0.7 um high at magnification 1
    def text(self, style, string, height, anchor, align="centre"):
        region = self.font.text(string, self.layout.dbu, height * self.layout.dbu / 0.7)
        box = region.bbox()
        dx = {"left": -box.left, "centre": -box.center().x, "right": -box.right}[align]
        dy = -box.center().y
        region.move(anchor.x + dx, anchor.y + dy)
        self.add(style, region)
        return region.bbox()

    # lines centred in a box, smaller where the box is too narrow
    def text_block(self, style, lines, height, box):
        widest = max(self.text_width(line, height) for line in lines)
        height = min(height, height * 0.9 * box.width() // widest)
        pitch = round(1.6 * height)
        centre = box.center()
        for number, line in enumerate(lines):
            y = centre.y + round((len(lines) - 1) / 2 * pitch) - number * pitch
            self.text(style, line, height, db.Point(centre.x, y))

    def text_width(self, string, height):
        return self.font.text(string, self.layout.dbu, height * self.layout.dbu / 0.7).bbox().width()

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for name, (fill, frame, dither) in STYLES.items():
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(self.layers[name]).layer}/0@{index + 1}"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = 2 if name in ("die", "macro") else 1
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * box.height() / box.width())
        target = db.DBox(box.left / MICRON, box.bottom / MICRON, box.right / MICRON, box.top / MICRON)
        view.save_image_with_options(path, width, height, 1, 3, 0, target, False)


# a tEXt chunk behind the PNG header, so that the file names its generator
def add_comment(path, comment):
    data = Path(path).read_bytes()
    body = b"Comment\0" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 8 + 13 + 4
    Path(path).write_bytes(data[:header_end] + chunk + data[header_end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    args = parser.parse_args()

    units, die, components, pins, blockages = read_def_sections(args.def_file)
    if units != MICRON:
        sys.exit(f"picture_floorplan: {args.def_file} has {units} units per micron, {MICRON} expected")
    macros = read_lefs(args.lef)
    picture = Picture()
    text_height = round(0.018 * die.width())

    # standard cells, fill and decap left out
    cells = db.Region()
    placed_macros = []
    for name, master, x, y, orient in components:
        if master not in macros:
            sys.exit(f"picture_floorplan: no LEF macro {master} for {name}")
        if x is None:
            sys.exit(f"picture_floorplan: {name} is not placed")
        macro = macros[master]
        width, height = (round(size * MICRON) for size in macro["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if macro["class"].startswith("BLOCK"):
            placed_macros.append((name, master, box, orient))
        elif "SPACER" not in macro["class"]:
            cells.insert(box)
    picture.add("cells", cells.merged())

    # macros, their orientation and the edge that carries their signal pins
    bar = round(0.006 * die.width())
    for name, master, box, orient in placed_macros:
        picture.add("macro", box)
        side = ORIENT_SIDES.get(orient, {}).get(macros[master]["pin_side"])
        if side is None:
            sys.exit(f"picture_floorplan: {name} at {orient} has no known pin side")
        bars = {"south": db.Box(box.left, box.bottom, box.right, box.bottom + bar),
                "north": db.Box(box.left, box.top - bar, box.right, box.top),
                "west": db.Box(box.left, box.bottom, box.left + bar, box.top),
                "east": db.Box(box.right - bar, box.bottom, box.right, box.top)}
        picture.add("macro_pins", bars[side])
        label = next((text.format(*match.groups()) for pattern, text in MACRO_LABELS
                      for match in [re.match(pattern, name)] if match), name)
        lines = [label, f"{orient}, pins {side}"]
        if any(picture.text_width(line, text_height) > 0.9 * box.width() for line in lines):
            lines = [label, orient, f"pins {side}"]
        picture.text_block("text_macro", lines, text_height, box)

    # keep-out, the union of the blockages, labelled outside the die where it
    # reaches the east edge
    keepout = db.Region()
    for box in blockages:
        keepout.insert(box)
    keepout.merge()
    picture.add("keepout", keepout)
    for box in keepout.each():
        bbox = box.bbox()
        if bbox.right >= die.right:
            anchor = db.Point(die.right + round(0.5 * text_height), bbox.center().y)
            picture.text("text", "PLL keep-out", text_height, anchor, align="left")
        else:
            picture.text_block("text", ["PLL", "keep-out"], text_height, bbox)

    picture.add("die", die)

    # signal pins in groups along each edge, each group marked outside the die;
    # neighbouring groups alternate in colour, and a label that would run into
    # the one before it on its edge moves along the edge
    groups = {}
    for name, box in pins:
        edge = nearest_edge(box, die)
        groups.setdefault((edge, group_of(name)), []).append(box)
    tick = round(0.012 * die.width())
    shortest = round(0.015 * die.width())
    gap = round(0.8 * text_height)
    ends = {}
    for number, ((edge, label), boxes) in enumerate(sorted(groups.items(), key=group_position)):
        extent = db.Box()
        for box in boxes:
            extent += box
        style = "pins" if number % 2 == 0 else "pins_alt"
        text = f"{label} ({len(boxes)})"
        if edge in ("south", "north"):
            left = min(extent.left, extent.center().x - shortest // 2)
            right = max(extent.right, extent.center().x + shortest // 2)
            y0 = die.bottom - tick if edge == "south" else die.top
            picture.add(style, db.Box(left, y0, right, y0 + tick))
            ty = y0 - round(1.0 * text_height) if edge == "south" else y0 + tick + round(1.0 * text_height)
            width = picture.text_width(text, text_height)
            x = max(extent.center().x - width // 2, ends.get(edge, die.left - width) + gap)
            ends[edge] = picture.text("text", text, text_height, db.Point(x, ty), align="left").right
        else:
            bottom = min(extent.bottom, extent.center().y - shortest // 2)
            top = max(extent.top, extent.center().y + shortest // 2)
            x0 = die.left - tick if edge == "west" else die.right
            picture.add(style, db.Box(x0, bottom, x0 + tick, top))
            tx = x0 - round(0.4 * text_height) if edge == "west" else x0 + tick + round(0.4 * text_height)
            picture.text("text", text, text_height, db.Point(tx, extent.center().y),
                         align="right" if edge == "west" else "left")

    # legend in two rows below the die, with the scale
    swatch = round(1.2 * text_height)
    rows = [[("cells", "standard cells"), ("macro", "SRAM macro"), ("macro_pins", "SRAM pin edge")],
            [("keepout", "keep-out"), ("pins", "signal pins (count)"), ("scale", "500 um")]]
    for number, row in enumerate(rows):
        y = die.bottom - round((4.5 + 2.0 * number) * text_height)
        x = die.left
        for style, text in row:
            if style == "scale":
                picture.add("text", db.Box(x, y - swatch // 4, x + 500 * MICRON, y + swatch // 4))
                x += 500 * MICRON
            else:
                picture.add(style, db.Box(x, y - swatch // 2, x + 2 * swatch, y + swatch // 2))
                x += 2 * swatch
            x = picture.text("text", text, text_height, db.Point(x + swatch // 2, y), align="left").right
            x += 3 * swatch

    frame = picture.top.bbox().enlarged(round(1.5 * text_height), round(1.5 * text_height))
    picture.save(args.out, frame, args.width)
    add_comment(args.out, f"generated by make picture-floorplan (flow/scripts/picture_floorplan.py) "
                          f"from {Path(args.def_file).name}")
    print(f"picture_floorplan: {args.out}, {len(placed_macros)} macros, {cells.count()} cell boxes, "
          f"{len(pins)} signal pins in {len(groups)} groups")


if __name__ == "__main__":
    main()
