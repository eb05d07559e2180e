#!/usr/bin/env python3
import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

LANE_PORTS = re.compile(r"^lane([0-3])_(clk|rst_n|data\[\d+\])$")
AFE_PORTS = re.compile(r"^(slot_strobe|hop_sel\[\d+\])$")
CORE_PORTS = re.compile(r"^(core_clk|core_rst_n)$")
NORTH_PORTS = re.compile(r"^(result_\w+(\[\d+\])?|pclk|presetn|paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\]|prdata\[\d+\]|pready|pslverr)$")
TEST_PORTS = re.compile(r"^(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")
SUPPLY_PINS = ("VDD!", "VDDARRAY!", "VSS!")
SUPPLY_NETS = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}
CORE_NORTH_SLACK_UM = 60.0
OUTLINE_TOLERANCE_PCT = 0.5
LISTED = 20
RULES = ("floorplan", "macros", "pins", "scan", "layers", "pin_buffers", "ties", "spares")

# pin buffers, shared tie cells and spare cells, all fixed before global placement
CLOCK_PORTS = ("core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "pclk")
PIN_BUFFER = "sg13g2_buf_1"
PIN_BUFFER_REACH_UM = 50.0
TIE_CELLS = {"sg13g2_tielo": "lo", "sg13g2_tiehi": "hi"}
# tie_lo_N and tie_hi_N from the gathering, tie_lo_eco_N and tie_hi_eco_N from the ECO stage
TIE_NAME = re.compile(r"^tie_(lo|hi)_(?:eco_)?\d+$")
SPARE_TIE_NAME = re.compile(r"^tie_spare_g(\d+)_\d+$")
# the specification's figures (Floorplan): the cell library's default_max_fanout,
# and the reach that holds eight pins of the sparsest tied SRAM pin group
TIE_FANOUT = 8
TIE_REACH_UM = 70.0
SPARE_NAME = re.compile(r"^spare_g(\d+)_(\w+)_(\d+)$")
SPARE_KINDS = ("dfrbpq_1", "nand2_1", "nor2_1", "a21o_1", "inv_1", "mux2_1", "xor2_1", "buf_1")
SPARE_REACH_UM = 200.0
SPARE_UNIT_CELLS = 2
SCAN_PINS = ("SCD", "SCE")
SCAN_PORTS = re.compile(r"^(scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")


def read_make_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z][A-Z0-9_]*)\s*(?:\?=|:=|=)\s*(.*?)\s*$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.split("#", 1)[0])
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.pins = defaultdict(lambda: defaultdict(list))
        self.directions = defaultdict(dict)
        self.vias = {}
        self.layers = []
        self.widths = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = via = layer = rule = site = None
        properties = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = key != "END"
            elif properties:
                continue
            elif key == "MACRO":
                macro = words[1]
            elif key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif key == "SIZE" and site:
                self.sizes[site] = (float(words[1]), float(words[3]))
            elif key.upper() == "VIARULE":
                rule = words[1]
            elif key == "LAYER" and macro is None and via is None and rule is None and len(words) == 2:
                layer = words[1]
                if layer not in self.layers:
                    self.layers.append(layer)
            elif key == "WIDTH" and layer and macro is None and len(words) == 2 and layer not in self.widths:
                self.widths[layer] = float(words[1])
            elif key == "VIA" and macro is None:
                via = words[1]
                self.vias[via] = []
            elif key == "SIZE" and macro:
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and macro and pin is None:
                self.classes[macro] = words[1]
            elif key == "PIN" and macro:
                pin = words[1]
            elif key == "DIRECTION" and macro and pin:
                self.directions[macro][pin] = words[1]
            elif key == "LAYER" and (pin or via):
                layer_of_shape = words[1]
            elif key == "RECT" and via:
                self.vias[via].append((layer_of_shape, *map(float, words[1:5])))
            elif key == "RECT" and pin and macro:
                self.pins[macro][pin].append((layer_of_shape, *map(float, words[1:5])))
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == via:
                    via = None
                elif words[1] == rule:
                    rule = None
                elif words[1] == layer:
                    layer = None
                elif words[1] == site:
                    site = None


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


class Def:
    def __init__(self, path, lef, wires=True):
        self.path = path
        self.lef = lef
        self.wires = wires
        self.dbu = 1000.0
        self.die = None
        self.rows = []
        self.sites = set()
        self.components = []
        self.cells = {}
        self.pins = []
        self.nets = defaultdict(list)
        self.connections = defaultdict(dict)
        self.shapes = []
        self.blockages = []
        self.via_boxes = {}
        self.via_layers = {}
        self.read(Path(path).read_text())

    def read(self, text):
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if units:
            self.dbu = float(units.group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError(f"{self.path}: no DIEAREA")
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            name, site, x, y, _, count_x, count_y, _, _ = match.groups()
            if site not in self.lef.sizes:
                raise ValueError(f"{self.path}: site {site} of row {name} is in no LEF")
            width, height = self.lef.sizes[site]
            self.sites.add(site)
            x, y = int(x) / self.dbu, int(y) / self.dbu
            self.rows.append((name, x, y, x + int(count_x) * width, y + int(count_y) * height))
        self.read_vias(self.section(text, "VIAS"))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_routes(self.section(text, "SPECIALNETS"), special=True)
        self.read_routes(self.section(text, "NETS"), special=False)
        for statement in self.section(text, "BLOCKAGES").split(";"):
            layer = re.search(r"LAYER\s+(\S+)", statement)
            rect = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if "PLACEMENT" in statement and rect:
                self.blockages.append(("placement", *self.box(rect)))
            elif layer and rect:
                self.blockages.append((layer.group(1), *self.box(rect)))

    def box(self, points):
        (x0, y0), (x1, y1) = points[:2]
        return (min(int(x0), int(x1)) / self.dbu, min(int(y0), int(y1)) / self.dbu,
                max(int(x0), int(x1)) / self.dbu, max(int(y0), int(y1)) / self.dbu)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def read_vias(self, text):
        for statement in text.split(";"):
            words = tokens_of(statement)
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            fields = " ".join(words)
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", fields)
            if layers:
                cut = [float(v) for v in re.search(r"\+ CUTSIZE (\S+) (\S+)", fields).groups()]
                spacing = [float(v) for v in re.search(r"\+ CUTSPACING (\S+) (\S+)", fields).groups()]
                enclosure = [float(v) for v in re.search(r"\+ ENCLOSURE (\S+) (\S+) (\S+) (\S+)", fields).groups()]
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", fields)
                rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
                width = cols * cut[0] + (cols - 1) * spacing[0]
                height = rows * cut[1] + (rows - 1) * spacing[1]
                half_x = (width / 2 + max(enclosure[0], enclosure[2])) / self.dbu
                half_y = (height / 2 + max(enclosure[1], enclosure[3])) / self.dbu
                self.via_boxes[name] = (-half_x, -half_y, half_x, half_y)
                self.via_layers[name] = (layers.group(1), layers.group(3))
            else:
                rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fields)
                if rects:
                    xs = [int(r[i]) / self.dbu for r in rects for i in (1, 3)]
                    ys = [int(r[i]) / self.dbu for r in rects for i in (2, 4)]
                    self.via_boxes[name] = (min(xs), min(ys), max(xs), max(ys))
                    self.via_layers[name] = tuple(sorted({r[0] for r in rects}))

    def via_extent(self, name):
        if name in self.via_boxes:
            return self.via_boxes[name], self.via_layers[name]
        shapes = self.lef.vias.get(name)
        if not shapes:
            raise ValueError(f"{self.path}: via {name} is defined nowhere")
        box = (min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes), max(s[4] for s in shapes))
        return box, tuple(sorted({s[0] for s in shapes}))

    def read_components(self, text):
        for statement in text.split(";"):
            words = tokens_of(statement)
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2].replace("\\", "")
            name = name.replace("\\", "")
            status = location = orient = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index + 1] == "(":
                    status = word
                    location = (int(words[index + 2]) / self.dbu, int(words[index + 3]) / self.dbu)
                    orient = words[index + 5]
            if master not in self.lef.sizes:
                raise ValueError(f"{self.path}: master {master} of {name} is in no LEF")
            width, height = self.lef.sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = None
            if location:
                box = (location[0], location[1], location[0] + width, location[1] + height)
            component = {"name": name, "master": master, "status": status, "orient": orient, "box": box}
            self.components.append(component)
            self.cells[name] = component

    def read_pins(self, text):
        for statement in re.split(r";\s*\n", text):
            words = tokens_of(statement)
            if len(words) < 2 or words[0] != "-":
                continue
            fields = " ".join(words)
            name = words[1].replace("\\", "")
            use = re.search(r"\+ USE (\S+)", fields)
            special = "+ SPECIAL" in fields or (use and use.group(1) in ("POWER", "GROUND"))
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", fields)
            layers = re.findall(r"\+ LAYER (\S+)", fields)
            location = (int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu) if placed else None
            net = re.search(r"\+ NET (\S+)", fields)
            direction = re.search(r"\+ DIRECTION (\S+)", fields)
            shape = re.search(r"\+ LAYER \S+ (?:\+ \S+ \S+ )*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fields)
            centre = None
            if placed and shape:
                x0, y0, x1, y1 = (int(value) for value in shape.groups())
                centre = pin_centre(placed.group(1), placed.group(2), (x0 + x1) / 2, (y0 + y1) / 2, placed.group(3), self.dbu)
            self.pins.append({"name": name, "special": bool(special), "location": location, "layers": layers,
                              "net": net.group(1).replace("\\", "") if net else None,
                              "direction": direction.group(1) if direction else None, "centre": centre})

    def read_routes(self, text, special):
        for statement in re.split(r";\s*\n", text):
            words = tokens_of(statement)
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            index = 2
            if not special:
                index = self.read_connections(net.replace("\\", ""), words)
            if not self.wires:
                continue
            while index < len(words):
                if words[index] in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < len(words):
                    if words[index] == "SHIELD":
                        index += 1
                    index = self.read_path(net, words, index + 1, special)
                elif words[index] == "RECT" and words[index - 1] == "+":
                    layer = words[index + 1]
                    box = self.box([(words[index + 3], words[index + 4]), (words[index + 7], words[index + 8])])
                    self.shapes.append((net, layer, box, special, "rect"))
                    index += 10
                else:
                    index += 1

    def read_connections(self, net, words):
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            close = words.index(")", index)
            instance, pin = words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")
            self.nets[net].append((instance, pin))
            if instance != "PIN":
                self.connections[instance][pin] = net
            index = close + 1
        if net not in self.nets:
            self.nets[net] = []
        return index

    def read_path(self, net, words, index, special):
        layer = words[index]
        index += 1
        width = self.lef.widths.get(layer, 0.2)
        if index < len(words) and re.fullmatch(r"\d+", words[index]):
            width = int(words[index]) / self.dbu
            index += 1
        last = None
        while index < len(words):
            word = words[index]
            if word in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD") or (word == "+" and words[index + 1] not in ("SHAPE", "STYLE", "MASK")):
                break
            if word == "+":
                index += 3
                continue
            if word == "(":
                x = words[index + 1]
                y = words[index + 2]
                point = (last[0] if x == "*" else int(x) / self.dbu, last[1] if y == "*" else int(y) / self.dbu)
                if last is not None and point != last and width > 0:
                    half = width / 2
                    box = (min(last[0], point[0]) - half, min(last[1], point[1]) - half,
                           max(last[0], point[0]) + half, max(last[1], point[1]) + half)
                    if last[0] != point[0] and last[1] != point[1]:
                        raise ValueError(f"{self.path}: diagonal wire on net {net}")
                    if special:
                        if last[1] == point[1]:
                            box = (box[0] + half, box[1], box[2] - half, box[3])
                        else:
                            box = (box[0], box[1] + half, box[2], box[3] - half)
                    self.shapes.append((net, layer, box, special, "wire"))
                last = point
                close = words.index(")", index)
                index = close + 1
                continue
            if word == "RECT":
                close = words.index(")", index + 2)
                index = close + 1
                continue
            if last is not None and re.fullmatch(r"[A-Za-z_][\w$\[\]]*", word) and word not in ("VIRTUAL", "MASK"):
                extent, layers = self.via_extent(word)
                box = (last[0] + extent[0], last[1] + extent[1], last[0] + extent[2], last[1] + extent[3])
                for via_layer in layers:
                    self.shapes.append((net, via_layer, box, special, "via:" + word))
            index += 1
        return index


# a pin shape's offset turns with the pin's orientation
def pin_centre(x, y, dx, dy, orient, dbu):
    turned = {"N": (dx, dy), "S": (-dx, -dy), "W": (-dy, dx), "E": (dy, -dx),
              "FN": (-dx, dy), "FS": (dx, -dy), "FW": (dy, dx), "FE": (-dy, -dx)}[orient]
    return ((int(x) + turned[0]) / dbu, (int(y) + turned[1]) / dbu)


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre_of(box):
    return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# most cells for the units, each cell counted once and each unit at most
# "wanted" times, and of those the least total distance: successive shortest
# paths on the residual graph, which is small (units, and cells within reach)
def match_cells(choices, wanted):
    units = sorted(choices)
    cells = sorted({name for options in choices.values() for _, name in options})
    source, sink = 0, 1 + len(units) + len(cells)
    index = {name: 1 + len(units) + number for number, name in enumerate(cells)}
    edges = []
    graph = defaultdict(list)

    def add(start, end, capacity, cost):
        graph[start].append(len(edges))
        edges.append([end, capacity, cost])
        graph[end].append(len(edges))
        edges.append([start, 0, -cost])

    for number, unit in enumerate(units, 1):
        add(source, number, wanted, 0.0)
        for reach, name in choices[unit]:
            add(number, index[name], 1, reach)
    for name in cells:
        add(index[name], sink, 1, 0.0)

    while True:
        cost = {source: 0.0}
        via = {}
        queue = [source]
        while queue:
            node = queue.pop(0)
            for edge in graph[node]:
                end, capacity, step = edges[edge]
                if capacity > 0 and cost[node] + step < cost.get(end, math.inf) - 1e-9:
                    cost[end] = cost[node] + step
                    via[end] = edge
                    queue.append(end)
        if sink not in cost:
            break
        node = sink
        while node != source:
            edge = via[node]
            edges[edge][1] -= 1
            edges[edge ^ 1][1] += 1
            node = edges[edge ^ 1][0]

    taken = defaultdict(list)
    for number, unit in enumerate(units, 1):
        for edge in graph[number]:
            end, capacity, step = edges[edge]
            if end != source and edge % 2 == 0 and capacity == 0:
                taken[unit].append((step, cells[end - 1 - len(units)]))
    return taken


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def physical_only(component):
    return component["name"].startswith("FILLER") or component["master"].startswith(("sg13g2_fill", "sg13g2_decap"))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def transform(rect, box, orient, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        return (box[0] + x0, box[1] + y0, box[0] + x1, box[1] + y1)
    if orient == "S":
        return (box[0] + width - x1, box[1] + height - y1, box[0] + width - x0, box[1] + height - y0)
    if orient == "FN":
        return (box[0] + width - x1, box[1] + y0, box[0] + width - x0, box[1] + y1)
    if orient == "FS":
        return (box[0] + x0, box[1] + height - y1, box[0] + x1, box[1] + height - y0)
    return None


class Checker:
    def __init__(self, config, lef, floorplan, placed, scan_report, chain_report):
        self.config = config
        self.chain_report = chain_report
        self.lef = lef
        self.floorplan = floorplan
        self.placed = placed
        self.scan_report = scan_report
        self.faults = []
        self.notes = []
        die = placed.die
        size = float(config["PLL_KEEPOUT"])
        self.keepout = (die[2] - size, die[1], die[2], die[1] + size)
        self.keepout_layers = config["KEEPOUT_LAYERS"].split()
        self.ports = {pin["name"]: pin for pin in placed.pins}

    def fault(self, kind, text):
        self.faults.append((kind, text))

    def faults_listed(self, kind, texts):
        for text in texts[:LISTED]:
            self.fault(kind, text)
        if len(texts) > LISTED:
            self.fault(kind, f"{len(texts) - LISTED} more of this kind")

    def drives(self, instance, pin):
        if instance == "PIN":
            return pin in self.ports and self.ports[pin]["direction"] == "INPUT"
        cell = self.placed.cells.get(instance)
        if cell is None:
            raise ValueError(f"{self.placed.path}: a net names {instance}/{pin}, which is no component")
        return self.lef.directions[cell["master"]].get(pin) == "OUTPUT"

    # a macro's pin is measured at the centre of its shapes, a standard cell at its own centre
    def point_of(self, instance, pin):
        if instance == "PIN":
            return self.ports[pin]["centre"] if pin in self.ports else None
        cell = self.placed.cells[instance]
        if self.lef.classes.get(cell["master"]) != "BLOCK" or cell["box"] is None:
            return centre_of(cell["box"])
        size = self.lef.sizes[cell["master"]]
        shapes = [transform(rect[1:], cell["box"], cell["orient"], size) for rect in self.lef.pins[cell["master"]].get(pin, [])]
        if not shapes or None in shapes:
            return None
        return ((min(s[0] for s in shapes) + max(s[2] for s in shapes)) / 2,
                (min(s[1] for s in shapes) + max(s[3] for s in shapes)) / 2)

    @staticmethod
    def pin_list(pins):
        text = ", ".join(f"{instance}/{pin}" for instance, pin in pins[:4])
        return text + (f" and {len(pins) - 4} more" if len(pins) > 4 else "")

    def core_of(self, design):
        if not design.rows:
            self.fault("rows", f"{design.path}: no rows")
            return design.die
        rows = design.rows
        return (min(r[1] for r in rows), min(r[2] for r in rows), max(r[3] for r in rows), max(r[4] for r in rows))

    def utilization(self):
        design = self.floorplan
        core = self.core_of(design)
        keepout = self.keepout
        overlap_x = max(0.0, min(keepout[2], core[2]) - max(keepout[0], core[0]))
        overlap_y = max(0.0, min(keepout[3], core[3]) - max(keepout[1], core[1]))
        free = (core[2] - core[0]) * (core[3] - core[1]) - overlap_x * overlap_y
        used = self.cell_area(design)
        percent = 100 * used / free
        target = float(self.config["FLOORPLAN_UTILIZATION"])
        tolerance = float(self.config["FLOORPLAN_UTILIZATION_TOLERANCE"])
        if abs(percent - target) > tolerance:
            self.fault("utilization", f"utilization at the floorplan is {percent:.2f}%, target {target:.0f} +- {tolerance:.0f}%")
        self.notes.append(f"utilization at the floorplan {percent:.2f}% of {free:.0f} um2 (core less keep-out)")
        width, height = core[2] - core[0], core[3] - core[1]
        aspect = width / height
        if abs(aspect - float(self.config["FLOORPLAN_ASPECT"])) > 0.1:
            self.fault("aspect", f"core is {width:.1f} x {height:.1f} um, aspect {aspect:.2f}")

    def cell_area(self, design):
        return sum(self.lef.sizes[c["master"]][0] * self.lef.sizes[c["master"]][1]
                   for c in design.components if not physical_only(c))

    # the core against the outline that the floorplan's own cells and macros
    # give at the starting utilization and aspect, the keep-out left out
    def outline(self):
        design = self.floorplan
        if not design.rows:
            return
        if len(design.sites) != 1:
            self.fault("outline", f"{design.path}: rows of the sites {' '.join(sorted(design.sites))}, one site expected")
            return
        site_width, row_height = self.lef.sizes[next(iter(design.sites))]
        margin = float(self.config["CORE_MARGIN_UM"])
        size = float(self.config["PLL_KEEPOUT"])
        keepout_x = size - snap_up(margin, site_width)
        keepout_y = size - snap_up(margin, row_height)
        area = self.cell_area(design)
        utilization = float(self.config["FLOORPLAN_UTILIZATION"]) / 100
        aspect = float(self.config["FLOORPLAN_ASPECT"])
        height = math.sqrt((area / utilization + keepout_x * keepout_y) / aspect)
        width = aspect * height
        core = self.core_of(design)
        core_width, core_height = core[2] - core[0], core[3] - core[1]
        off_width = 100 * (core_width / width - 1)
        off_height = 100 * (core_height / height - 1)
        text = (f"the core is {core_width:.2f} x {core_height:.2f} um, the outline from the area "
                f"{width:.2f} x {height:.2f} um (width {off_width:+.2f}%, height {off_height:+.2f}%)")
        if max(abs(off_width), abs(off_height)) > OUTLINE_TOLERANCE_PCT:
            self.fault("outline", f"{text}, over {OUTLINE_TOLERANCE_PCT}%")
        self.notes.append(f"outline: {text}, from {area:.0f} um2 of cells and macros at {100 * utilization:.0f}% "
                          f"and aspect {aspect}, {keepout_x:.2f} x {keepout_y:.2f} um of keep-out left out")

        # fixed at the RTL freeze
        fixed = self.config.get("FLOORPLAN_CORE_UM", "").split()
        if fixed:
            wanted = [float(value) for value in fixed]
            if abs(core_width - wanted[0]) > 1e-3 or abs(core_height - wanted[1]) > 1e-3:
                self.fault("outline_fixed", f"the core is {core_width:.2f} x {core_height:.2f} um, "
                                            f"FLOORPLAN_CORE_UM fixes {wanted[0]} x {wanted[1]} um")

    def keepout_empty(self):
        keepout = self.keepout
        for design in {id(d): d for d in (self.floorplan, self.placed)}.values():
            for row in design.rows:
                if overlaps(row[1:], keepout):
                    self.fault("keepout_row", f"{design.path}: row {row[0]} enters the keep-out")
            for component in design.components:
                if component["box"] and overlaps(component["box"], keepout):
                    self.fault("keepout_cell", f"{design.path}: {component['name']} lies in the keep-out")
            for net, layer, box, _, kind in design.shapes:
                if layer in self.keepout_layers and overlaps(box, keepout):
                    self.fault("keepout_shape", f"{design.path}: {kind} of net {net} on {layer} in the keep-out")
            for pin in design.pins:
                if pin["location"] and any(layer in self.keepout_layers for layer in pin["layers"]):
                    x, y = pin["location"]
                    if keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]:
                        self.fault("keepout_pin", f"{design.path}: pin {pin['name']} in the keep-out")
            blocked = {layer for layer, *box in design.blockages if covers(box, keepout)}
            missing = [layer for layer in self.keepout_layers if layer not in blocked]
            if missing:
                self.fault("keepout_obstruction", f"{design.path}: no obstruction over the keep-out on {' '.join(missing)}")
            core = self.core_of(self.floorplan)
            inside = (max(keepout[0], core[0]), max(keepout[1], core[1]), min(keepout[2], core[2]), min(keepout[3], core[3]))
            if not any(kind == "placement" and covers(box, inside) for kind, *box in design.blockages):
                self.fault("keepout_blockage", f"{design.path}: no placement blockage over the keep-out")

    def macros(self):
        design = self.placed
        core = self.core_of(self.floorplan)
        spacing = float(self.config["MACRO_SPACING"])
        macros = {}
        for component in design.components:
            if component["master"].startswith("RM_IHPSG13_"):
                macros[component["name"]] = component
        if len(macros) != 8:
            self.fault("macro_count", f"{len(macros)} macros, 8 expected")
        lanes = {}
        for name, macro in macros.items():
            box, orient = macro["box"], macro["orient"]
            if box is None or macro["status"] not in ("FIXED", "FIRM", "COVER"):
                self.fault("macro_fixed", f"macro {name} is not placed and fixed")
                continue
            if orient not in ("N", "FN", "S", "FS"):
                self.fault("macro_orientation", f"macro {name} has orientation {orient}")
            if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
                self.fault("macro_core", f"macro {name} lies outside the core")
            if overlaps(box, self.keepout):
                self.fault("macro_keepout", f"macro {name} lies in the keep-out")
            if box[1] < core[1] + float(self.config["BAND_MIN"]):
                self.fault("macro_lane_band", f"macro {name} stands in the south lane band")
            match = re.match(r"^u_(tmpl|corr)([0-3])\.", name)
            if not match:
                self.fault("macro_name", f"macro {name} belongs to no lane")
                continue
            lanes[(match.group(1), int(match.group(2)))] = macro
        names = sorted(macros)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                a, b = macros[first]["box"], macros[second]["box"]
                if a is None or b is None:
                    continue
                gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
                if gap < 0:
                    self.fault("macro_overlap", f"macros {first} and {second} overlap")
                elif gap < spacing - 1e-3:
                    self.fault("macro_spacing", f"macros {first} and {second} are {gap:.1f} um apart")

        # pins face the logic: templates south, upper accumulators south, lower ones north
        for lane in range(4):
            if ("tmpl", lane) in lanes and self.facing(lanes[("tmpl", lane)]) != "south":
                self.fault("macro_orientation", f"template SRAM of lane {lane} does not face south")
        templates = [lanes[("tmpl", lane)]["box"] for lane in range(4) if ("tmpl", lane) in lanes]
        if len(templates) == 4 and any(templates[i][0] >= templates[i + 1][0] for i in range(3)):
            self.fault("macro_order", "template SRAMs are not lane 0 to lane 3 from west to east")
        rows = {"upper": {1: "west", 2: "east"}, "lower": {0: "west", 3: "east"}}
        boxes = {lane: lanes[("corr", lane)]["box"] for lane in range(4) if ("corr", lane) in lanes}
        if len(boxes) == 4:
            if abs(max(boxes[1][3], boxes[2][3]) - core[3]) > 1e-3 or abs(boxes[1][3] - boxes[2][3]) > 1e-3:
                self.fault("macro_rows", "upper accumulator row is not flush with the north core edge")
            if not max(boxes[0][3], boxes[3][3]) < min(boxes[1][1], boxes[2][1]):
                self.fault("macro_rows", "accumulators of lanes 0 and 3 are not below those of lanes 1 and 2")
            for row, sides in rows.items():
                west = [lane for lane, side in sides.items() if side == "west"][0]
                east = [lane for lane, side in sides.items() if side == "east"][0]
                if not boxes[west][2] < boxes[east][0]:
                    self.fault("macro_order", f"{row} accumulator row is not lane {west} west, lane {east} east")
            for lane, wanted in ((1, "south"), (2, "south"), (0, "north"), (3, "north")):
                if self.facing(lanes[("corr", lane)]) != wanted:
                    self.fault("macro_orientation", f"accumulator SRAM of lane {lane} does not face {wanted}")
        self.supply_pins(macros)
        return boxes

    def facing(self, macro):
        size = self.lef.sizes[macro["master"]]
        centres = []
        for pin, rects in self.lef.pins[macro["master"]].items():
            if pin in SUPPLY_PINS:
                continue
            for rect in rects:
                placed = transform(rect[1:], macro["box"], macro["orient"], size)
                if placed is None:
                    return None
                centres.append(((placed[0] + placed[2]) / 2, (placed[1] + placed[3]) / 2))
        if not centres:
            return None
        box = macro["box"]
        x = sum(c[0] for c in centres) / len(centres) - (box[0] + box[2]) / 2
        y = sum(c[1] for c in centres) / len(centres) - (box[1] + box[3]) / 2
        if abs(y) >= abs(x):
            return "south" if y < 0 else "north"
        return "west" if x < 0 else "east"

    def supply_pins(self, macros):
        vias = defaultdict(list)
        for net, layer, box, special, kind in self.floorplan.shapes:
            if special and kind.startswith("via:") and layer == "Metal4":
                vias[net].append(box)
        for name, macro in macros.items():
            if macro["box"] is None:
                continue
            size = self.lef.sizes[macro["master"]]
            for pin in SUPPLY_PINS:
                rects = [transform(r[1:], macro["box"], macro["orient"], size)
                         for r in self.lef.pins[macro["master"]][pin] if r[0] == "Metal4"]
                if not rects or None in rects:
                    self.fault("supply_pin", f"{name}/{pin} has no Metal4 shape to check")
                    continue
                net = SUPPLY_NETS[pin]
                joined = sum(1 for rect in rects if any(overlaps(rect, via) for via in vias[net]))
                if joined == 0:
                    self.fault("supply_pin", f"{name}/{pin} has no via to the grid")
                elif joined < len(rects):
                    self.fault("supply_pin", f"{name}/{pin}: {len(rects) - joined} of {len(rects)} stripes without a via")

    def pin_sides(self, accumulators):
        design = self.placed
        die = design.die
        sides = {}
        for pin in design.pins:
            if pin["special"]:
                continue
            if pin["location"] is None:
                self.fault("pin_unplaced", f"pin {pin['name']} is not placed")
                continue
            x, y = pin["location"]
            distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            sides[pin["name"]] = (min(distance, key=distance.get), x, y)
            routing = [layer for layer in pin["layers"]
                       if not self.layer_between(layer, self.config["MIN_ROUTING_LAYER"], self.config["MAX_ROUTING_LAYER"])]
            if routing:
                self.fault("pin_layer", f"pin {pin['name']} on {' '.join(routing)}")
        expected = [(LANE_PORTS, "south"), (AFE_PORTS, "south"), (CORE_PORTS, "east"), (NORTH_PORTS, "north"), (TEST_PORTS, "west")]
        lane_x = defaultdict(list)
        afe_x = []
        for name, (side, x, y) in sides.items():
            wanted = next((edge for pattern, edge in expected if pattern.match(name)), None)
            if wanted is None:
                self.fault("pin_unknown", f"pin {name} belongs to no interface")
            elif side != wanted:
                self.fault("pin_side", f"pin {name} is on the {side} edge, not the {wanted}")
            lane = LANE_PORTS.match(name)
            if lane:
                lane_x[int(lane.group(1))].append(x)
            if AFE_PORTS.match(name):
                afe_x.append(x)
            if CORE_PORTS.match(name) and not self.keepout[3] <= y <= self.keepout[3] + CORE_NORTH_SLACK_UM:
                self.fault("pin_core", f"pin {name} is not just north of the keep-out (y {y:.1f} um)")
            if NORTH_PORTS.match(name) and len(accumulators) == 4:
                gap = (accumulators[1][2], accumulators[2][0])
                if not gap[0] < x < gap[1]:
                    self.fault("pin_gap", f"pin {name} is not in the gap between the accumulator SRAMs")
        for lane in range(3):
            if lane_x[lane] and lane_x[lane + 1] and max(lane_x[lane]) >= min(lane_x[lane + 1]):
                self.fault("pin_lane_order", f"lane {lane} pins are not all west of lane {lane + 1} pins")
        if afe_x and any(lane_x.values()):
            if min(afe_x) <= max(max(v) for v in lane_x.values() if v):
                self.fault("pin_afe", "slot and hop pins are not east of lane 3")
            if max(afe_x) >= self.keepout[0]:
                self.fault("pin_afe", "slot and hop pins are not west of the keep-out")
        self.notes.append(f"{len(sides)} signal pins on their edges")

    def layer_between(self, layer, low, high):
        order = [name for name in self.lef.layers if name.startswith(("Metal", "TopMetal"))]
        if layer not in order or low not in order or high not in order:
            self.fault("layers", f"layer {layer}, {low} or {high} is not a routing layer of the technology")
            return False
        return order.index(low) <= order.index(layer) <= order.index(high)

    def scan(self):
        design = self.placed
        plain = [c for c in design.components
                 if re.match(r"^sg13g2_(df|dlh|dll)", c["master"]) and not c["name"].startswith("spare_")]
        scan = [c for c in design.components if c["master"].startswith("sg13g2_sdf")]
        for component in plain[:20]:
            self.fault("scan_flop", f"{component['name']} is a {component['master']}, not a scan flop")
        if len(plain) > 20:
            self.fault("scan_flop", f"{len(plain) - 20} more registers that are not scan flops")
        if self.scan_report:
            counts = dict(line.split() for line in Path(self.scan_report).read_text().splitlines() if line.strip())
            if int(counts["scan_flops"]) != len(scan):
                self.fault("scan_count", f"{counts['scan_flops']} flops were swapped, {len(scan)} scan flops are placed")
        ties = sum(1 for c in design.components if c["name"].startswith("scan_tie_"))
        self.notes.append(f"{len(scan)} scan flops")
        if ties and not self.chain_report:
            self.notes.append(f"chains not judged: not stitched yet, scan data held low by {ties} tie cells")
        elif ties:
            self.fault("scan_ties", f"{ties} scan data tie cells are left after stitching")
        if self.chain_report:
            self.chains(len(scan))

    def chains(self, flops):
        wanted = self.config["SCAN_CHAIN_CLOCKS"].split()
        rows = [line.split() for line in Path(self.chain_report).read_text().splitlines()[1:] if line.strip()]
        clocks = [row[1] for row in rows]
        if clocks != wanted:
            self.fault("scan_chains", f"chains run on {' '.join(clocks)}, not {' '.join(wanted)}")
        lengths = defaultdict(list)
        for row in rows:
            lengths[row[1]].append(int(row[2]))
            if re.search(r"\.stage\d", row[5]):
                self.fault("scan_tail", f"chain {row[0]} ends on the synchronizer stage {row[5]}")
        for clock, counts in lengths.items():
            if max(counts) - min(counts) > 1:
                self.fault("scan_balance", f"the {clock} chains hold {' '.join(map(str, counts))} flops")
        total = sum(int(row[2]) for row in rows)
        if total != flops:
            self.fault("scan_count", f"chains hold {total} flops, {flops} scan flops are placed")
        self.notes.append(f"{len(rows)} chains of {' '.join(row[2] for row in rows)} flops")

    def routing_layers(self):
        low, high = self.config["MIN_ROUTING_LAYER"], self.config["MAX_ROUTING_LAYER"]
        if (low, high) != ("Metal2", "Metal5"):
            self.fault("routing_layers", f"the flow routes signals on {low} to {high}, not Metal2 to Metal5")
        for net, layer, _, special, kind in self.placed.shapes:
            if not special and kind == "wire" and not self.layer_between(layer, low, high):
                self.fault("routing_layers", f"net {net} has a wire on {layer}")
                break

    def pin_buffers(self):
        design = self.placed
        buffers = {c["name"]: c for c in design.components if c["name"].startswith("pinbuf_")}
        if not buffers:
            self.fault("pinbuf_absent", f"{design.path}: no pinbuf_ instance, so no port has its pin buffer")
        served = set()
        worst = (-1.0, None)
        counts = {"INPUT": 0, "OUTPUT": 0}
        unread = []
        idle = []
        found = defaultdict(list)
        for port in design.pins:
            name = port["name"]
            if port["special"] or name in CLOCK_PORTS:
                continue
            wanted = "pinbuf_" + re.sub(r"\[(\d+)\]$", r"_\1", name)
            others = [pin for pin in design.nets.get(port["net"], []) if pin != ("PIN", name)]
            marks = sum(map(len, found.values()))
            if port["direction"] == "INPUT":
                if not others:
                    unread.append(name)
                    continue
                if len(others) > 1:
                    found["pinbuf_loads"].append(f"input {name} reaches {len(others)} pins ({self.pin_list(others)}), not {wanted}/A alone")
                elif others[0] != (wanted, "A"):
                    found["pinbuf_missing"].append(f"input {name} reaches {self.pin_list(others)}, not {wanted}/A")
                elif len(design.nets.get(design.connections[wanted].get("X"), [])) < 2:
                    idle.append(wanted)
            elif port["direction"] == "OUTPUT":
                drivers = [pin for pin in others if self.drives(*pin)]
                loads = [pin for pin in others if pin not in drivers]
                if not drivers:
                    found["pinbuf_missing"].append(f"output {name} has no driver")
                elif drivers != [(wanted, "X")]:
                    found["pinbuf_driver"].append(f"output {name} is driven by {self.pin_list(drivers)}, not by {wanted}/X")
                if loads:
                    found["pinbuf_loads"].append(f"output {name} shares its net with {self.pin_list(loads)}")
            else:
                found["pinbuf_direction"].append(f"signal port {name} has direction {port['direction']}")
                continue
            counts[port["direction"]] += 1
            served.add(wanted)
            buffer = buffers.get(wanted)
            if buffer is None:
                if sum(map(len, found.values())) == marks:
                    found["pinbuf_missing"].append(f"port {name} has no {wanted}")
                continue
            if buffer["master"] != PIN_BUFFER:
                found["pinbuf_master"].append(f"{wanted} is a {buffer['master']}, not a {PIN_BUFFER}")
            if buffer["status"] != "FIXED":
                found["pinbuf_fixed"].append(f"{wanted} is not fixed")
            centre = centre_of(buffer["box"])
            if centre is None or port["centre"] is None:
                found["pinbuf_distance"].append(f"{wanted} or pin {name} is not placed, so their distance cannot be measured")
                continue
            reach = distance(centre, port["centre"])
            worst = max(worst, (reach, wanted))
            if reach > PIN_BUFFER_REACH_UM:
                found["pinbuf_distance"].append(f"{wanted} is {reach:.1f} um from pin {name}, over {PIN_BUFFER_REACH_UM:.0f} um")
        for name in sorted(set(buffers) - served):
            found["pinbuf_name"].append(f"{name} buffers no signal port")
        for kind, texts in found.items():
            self.faults_listed(kind, texts)
        text = f"pin buffers checked on {plural(counts['INPUT'], 'read input')} and {plural(counts['OUTPUT'], 'output')}"
        if worst[1]:
            text += f", worst distance to the pin {worst[0]:.1f} um ({worst[1]})"
        if idle:
            text += f"; {plural(len(idle), 'input buffer')} without a load ({', '.join(idle[:8])}{' ...' if len(idle) > 8 else ''})"
        if unread:
            text += f"; {plural(len(unread), 'input')} read by no cell ({', '.join(unread[:8])}{' ...' if len(unread) > 8 else ''})"
        self.notes.append(text)
        self.clock_pins()

    def clock_pins(self):
        design = self.placed
        for clock in CLOCK_PORTS:
            port = self.ports.get(clock)
            if port is None:
                self.fault("clock_pin", f"clock port {clock} is missing")
                continue
            reached = []
            for instance, _ in design.nets.get(port["net"], []):
                centre = None if instance == "PIN" else centre_of(design.cells[instance]["box"])
                if centre and port["centre"]:
                    reached.append((distance(centre, port["centre"]), instance))
            if not reached:
                self.fault("clock_pin", f"clock pin {clock} drives no placed cell, so its distance cannot be reported")
                continue
            reached.sort()
            text = f"clock pin {clock} drives {plural(len(reached), 'cell')}, the nearest {reached[0][1]} at {reached[0][0]:.1f} um"
            if len(reached) > 1:
                text += f", the farthest {reached[-1][1]} at {reached[-1][0]:.1f} um"
            self.notes.append(text)

    def ties(self):
        design = self.placed
        ties = [c for c in design.components if c["master"] in TIE_CELLS]
        if not ties:
            self.fault("tie_absent", f"{design.path}: no tie cell")
            return
        found = defaultdict(list)
        largest = (-1, None)
        farthest = (-1.0, None)
        for tie in sorted(ties, key=lambda c: c["name"]):
            name, level = tie["name"], TIE_CELLS[tie["master"]]
            plain, spare = TIE_NAME.match(name), SPARE_TIE_NAME.match(name)
            if not (plain or spare) or (plain and plain.group(1) != level):
                found["tie_name"].append(f"{name} is a {tie['master']}, named neither tie_{level}_<n>, tie_{level}_eco_<n> nor tie_spare_g<NN>_<k>")
            output = next((pin for pin, way in self.lef.directions[tie["master"]].items() if way == "OUTPUT"), None)
            net = design.connections[name].get(output)
            loads = [pin for pin in design.nets.get(net, []) if pin != (name, output)]
            if not loads:
                found["tie_unused"].append(f"{name} drives nothing")
                continue
            largest = max(largest, (len(loads), name))
            if len(loads) > TIE_FANOUT:
                found["tie_fanout"].append(f"{name} drives {len(loads)} loads, over {TIE_FANOUT}")
            # spare inputs share the ties of the logic round them
            origin = centre_of(tie["box"])
            for instance, pin in loads:
                point = self.point_of(instance, pin)
                if origin is None or point is None:
                    found["tie_distance"].append(f"{name} or its load {instance}/{pin} cannot be located")
                    continue
                reach = distance(origin, point)
                farthest = max(farthest, (reach, f"{name} to {instance}/{pin}"))
                if reach > TIE_REACH_UM:
                    found["tie_distance"].append(f"{instance}/{pin} is {reach:.1f} um from {name}, over {TIE_REACH_UM:.0f} um")
        for kind, texts in found.items():
            self.faults_listed(kind, texts)
        low = sum(1 for tie in ties if TIE_CELLS[tie["master"]] == "lo")
        fixed = sum(1 for tie in ties if tie["status"] == "FIXED")
        text = f"{len(ties)} tie cells ({low} low, {len(ties) - low} high, {fixed} fixed)"
        if largest[1]:
            text += f", largest fanout {largest[0]} ({largest[1]}), farthest load {farthest[0]:.1f} um ({farthest[1]})"
        self.notes.append(text)

    # a spare cell that an ECO uses drives logic from logic, and is named in
    # the in-use list; every other spare cell stays free: inputs tied, output open
    in_use = set()

    def spares(self):
        design = self.placed
        halo = float(self.config["MACRO_HALO"])
        macros = [c for c in design.components if self.lef.classes.get(c["master"]) == "BLOCK" and c["box"]]
        tied = set()
        scan = set()
        for net, pins in design.nets.items():
            for instance, pin in pins:
                if instance != "PIN" and self.drives(instance, pin) and design.cells[instance]["master"] in TIE_CELLS:
                    tied.add(net)
                if (pin in SCAN_PINS and not instance.startswith("spare_")) or (instance == "PIN" and SCAN_PORTS.match(pin)):
                    scan.add(net)
        found = defaultdict(list)
        groups = defaultdict(list)
        kinds = defaultdict(int)
        used = 0
        names = {cell["name"] for cell in design.components}
        for name in sorted(self.in_use - names):
            found["spare_in_use"].append(f"{name} is listed in use but is not in the layout")
        for cell in design.components:
            name = cell["name"]
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match:
                found["spare_name"].append(f"{name} is not named spare_g<NN>_<cell>_<k>")
                continue
            group, kind = match.group(1), match.group(2)
            if kind not in SPARE_KINDS:
                found["spare_master"].append(f"{name}: {kind} is none of the spare kinds")
            elif cell["master"] != f"sg13g2_{kind}":
                found["spare_master"].append(f"{name} is a {cell['master']}, not a sg13g2_{kind}")
            if cell["master"].startswith("sg13g2_sdf"):
                found["spare_scan"].append(f"{name} is a scan flop")
            if cell["status"] != "FIXED":
                found["spare_fixed"].append(f"{name} is not fixed")
            if name in self.in_use:
                used += 1
                outputs = [design.connections[name].get(p) for p, w in self.lef.directions[cell["master"]].items() if w == "OUTPUT"]
                if not any(net and any(other[0] != name for other in design.nets[net]) for net in outputs):
                    found["spare_in_use"].append(f"{name} is listed in use but drives nothing")
            for pin, way in sorted(self.lef.directions[cell["master"]].items()):
                net = design.connections[name].get(pin)
                if name in self.in_use:
                    continue
                if way == "INPUT" and net not in tied:
                    found["spare_input"].append(f"{name}/{pin} is on {'net ' + net if net else 'no net'}, not on a tie cell's net")
                if way == "OUTPUT" and net and any(other != (name, pin) for other in design.nets[net]):
                    found["spare_output"].append(f"{name}/{pin} drives net {net} ({self.pin_list([p for p in design.nets[net] if p != (name, pin)])})")
                if net in scan:
                    found["spare_scan"].append(f"{name}/{pin} is on net {net} of the scan chains")
            box = cell["box"]
            if box is None:
                found["spare_fixed"].append(f"{name} is not placed")
                continue
            for macro in macros:
                around = (macro["box"][0] - halo, macro["box"][1] - halo, macro["box"][2] + halo, macro["box"][3] + halo)
                if overlaps(box, around):
                    found["spare_macro"].append(f"{name} overlaps {macro['name']} or its {halo:.0f} um halo")
            if overlaps(box, self.keepout):
                found["spare_keepout"].append(f"{name} lies in the PLL keep-out")
            groups[group].append(box)
            kinds[kind] += 1
        if not groups:
            self.fault("spare_absent", f"{design.path}: no spare group")
        centres = {group: ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                           (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2) for group, boxes in groups.items()}
        worst = (-1.0, None, None)
        uncovered = []
        for cell in design.components if centres else []:
            if (physical_only(cell) or cell["master"] in TIE_CELLS or cell["name"].startswith("spare_")
                    or self.lef.classes.get(cell["master"]) == "BLOCK"):
                continue
            centre = centre_of(cell["box"])
            if centre is None:
                uncovered.append((float("inf"), f"{cell['name']} is not placed, so its spare group cannot be found"))
                continue
            reach, group = min((distance(centre, point), group) for group, point in centres.items())
            worst = max(worst, (reach, cell["name"], group))
            if reach > SPARE_REACH_UM:
                uncovered.append((reach, f"{cell['name']} is {reach:.1f} um from the nearest spare group centre (g{group}), over {SPARE_REACH_UM:.0f} um"))
        found["spare_coverage"] = [text for _, text in sorted(uncovered, key=lambda item: -item[0])]
        for kind, texts in found.items():
            self.faults_listed(kind, texts)
        if groups:
            mix = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
            text = f"{len(groups)} spare groups of {sum(kinds.values())} cells ({mix})"
            if worst[1]:
                text += f", worst distance to a group centre {worst[0]:.1f} um ({worst[1]}, g{worst[2]})"
            if self.in_use:
                text += f"; {used} in use by an ECO"
            self.notes.append(text)
        self.spare_units()

    # every unit of SPARE_UNITS needs SPARE_UNIT_CELLS free cells of each kind
    # within reach of its centre that no other unit counts, so the cells of
    # one kind are matched to the units rather than counted for each
    def spare_units(self):
        design = self.placed
        for key in ("SPARE_UNITS", "SPARE_UNIT_REACH"):
            if not self.config.get(key, "").strip():
                raise KeyError(f"{key} is not set in the flow settings")
        units = self.config["SPARE_UNITS"].split()
        reach = float(self.config["SPARE_UNIT_REACH"])

        # unit centres from the placed cells of each unit
        points = defaultdict(list)
        for cell in design.components:
            unit = cell["name"].split(".", 1)[0]
            centre = centre_of(cell["box"])
            if unit in units and "." in cell["name"] and centre:
                points[unit].append(centre)
        centres = {}
        for unit in units:
            if not points[unit]:
                self.fault("spare_unit", f"{unit} has no placed cell named {unit}.*, so its spare cells cannot be counted")
                continue
            centres[unit] = (sum(p[0] for p in points[unit]) / len(points[unit]),
                             sum(p[1] for p in points[unit]) / len(points[unit]))

        free = defaultdict(list)
        for cell in design.components:
            match = SPARE_NAME.match(cell["name"])
            centre = centre_of(cell["box"])
            if match and centre and cell["name"] not in self.in_use:
                free[match.group(2)].append((cell["name"], centre))

        counted = defaultdict(dict)
        worst = (-1.0, None, None)
        for kind in SPARE_KINDS:
            choices = {unit: sorted((distance(centre, point), name) for name, point in free[kind]
                                    if distance(centre, point) <= reach)
                       for unit, centre in centres.items()}
            taken = match_cells(choices, SPARE_UNIT_CELLS)
            for unit in centres:
                cells = sorted(taken.get(unit, []))
                counted[unit][kind] = cells
                if cells:
                    worst = max(worst, (cells[-1][0], unit, cells[-1][1]))
                if len(cells) < SPARE_UNIT_CELLS:
                    near = {name for _, name in choices[unit]}
                    shared = {other: sum(1 for _, name in names if name in near)
                              for other, names in taken.items() if other != unit}
                    text = (f"{unit} counts {len(cells)} of {SPARE_UNIT_CELLS} free {kind} within {reach:.0f} um "
                            f"of its centre ({centres[unit][0]:.1f}, {centres[unit][1]:.1f})")
                    if any(shared.values()):
                        text += ", and " + ", ".join(f"{count} more counted by {other}"
                                                    for other, count in sorted(shared.items()) if count)
                    self.fault("spare_unit", text)

        for unit, centre in centres.items():
            parts = []
            for kind in SPARE_KINDS:
                cells = counted[unit][kind]
                parts.append(f"{kind} {'/'.join(f'{d:.0f}' for d, _ in cells) or '-'}")
            farthest = max((cell for cells in counted[unit].values() for cell in cells), default=None)
            text = f"spares of {unit} at ({centre[0]:.1f}, {centre[1]:.1f}), um to the counted cells: {', '.join(parts)}"
            if farthest:
                text += f"; worst {farthest[0]:.1f} um ({farthest[1]})"
            self.notes.append(text)
        if worst[1]:
            self.notes.append(f"spares by kind: {len(centres)} units, {SPARE_UNIT_CELLS} free cells of each of "
                              f"{len(SPARE_KINDS)} kinds within {reach:.0f} um, worst counted distance "
                              f"{worst[0]:.1f} um ({worst[2]} for {worst[1]})")

    def run(self, rules=RULES):
        if "floorplan" in rules:
            self.utilization()
            self.outline()
            self.keepout_empty()
        accumulators = self.macros() if "macros" in rules else {}
        if "pins" in rules:
            self.pin_sides(accumulators)
        if "scan" in rules:
            self.scan()
        if "layers" in rules:
            self.routing_layers()
        if "pin_buffers" in rules:
            self.pin_buffers()
        if "ties" in rules:
            self.ties()
        if "spares" in rules:
            self.spares()


# a line of the expected faults is a kind that must show, a kind and a text
# that one fault of the kind must contain, "!kind" for a kind that must not
# show, or "only" and the patterns that every fault's kind must match
def judge_expected(path, faults):
    wanted = []
    banned = []
    allowed = []
    for line in path.read_text().splitlines():
        words = line.split("#", 1)[0].split(maxsplit=1)
        if not words:
            continue
        if words[0] == "only":
            allowed += words[1].split() if len(words) > 1 else []
        elif words[0].startswith("!"):
            banned.append(words[0][1:])
        else:
            wanted.append((words[0], words[1] if len(words) > 1 else ""))
    problems = []
    for kind, text in wanted:
        if not any(found == kind and text in message for found, message in faults):
            problems.append(f"no {kind} fault" + (f" with '{text}'" if text else ""))
    for kind in banned:
        if any(found == kind for found, _ in faults):
            problems.append(f"a {kind} fault")
    if allowed:
        outside = sorted({found for found, _ in faults if not any(fnmatch.fnmatchcase(found, p) for p in allowed)})
        if outside:
            problems.append(f"faults outside {' '.join(allowed)}: {', '.join(outside)}")
    if problems:
        print(f"check_floorplan: the bad input shows {'; '.join(problems)}")
        return 1
    print(f"check_floorplan: the bad input shows {'the' if len(wanted) == 1 else 'all ' + str(len(wanted))} "
          f"expected {'fault' if len(wanted) == 1 else 'faults'}"
          + (f", no {', '.join(banned)} fault" if banned else "")
          + (f", and none outside {' '.join(allowed)}" if allowed else ""))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--scan-report")
    parser.add_argument("--chain-report")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--expect-fail", help="file of the fault kinds that the input must show")
    parser.add_argument("--rules", default=",".join(RULES), help=f"rule sets to apply, of {','.join(RULES)}")
    parser.add_argument("--spares-in-use", help="file of the spare cells that an ECO uses, one name a line")
    args = parser.parse_args()
    rules = args.rules.split(",")
    if set(rules) - set(RULES):
        parser.error(f"unknown rule sets {' '.join(sorted(set(rules) - set(RULES)))}")

    try:
        config = read_make_settings(args.config)
        lef = Lef(args.lef)
        wires = bool({"floorplan", "macros", "layers"} & set(rules))
        floorplan = Def(args.floorplan_def, lef, wires)
        placed = floorplan if args.placed_def == args.floorplan_def else Def(args.placed_def, lef, wires)
        checker = Checker(config, lef, floorplan, placed, args.scan_report, args.chain_report)
        if args.spares_in_use:
            checker.in_use = set(Path(args.spares_in_use).read_text().split())
        checker.run(rules)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        return 2

    for note in checker.notes:
        print(f"note: {note}")
    label = "rejected" if args.expect_fail else "FAULT"
    for kind, text in checker.faults:
        print(f"{label} {kind}: {text}")

    if args.expect_fail:
        return judge_expected(Path(args.expect_fail), checker.faults)

    if checker.faults:
        print(f"check_floorplan: {len(checker.faults)} faults")
        return 1
    if set(rules) == set(RULES):
        print("check_floorplan: floorplan and scan targets met")
    else:
        print(f"check_floorplan: targets of {', '.join(rules)} met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
