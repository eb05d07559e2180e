#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

from check_floorplan import SPARE_NAME, TIE_CELLS, Def, Lef, centre_of, distance, overlaps, read_make_settings

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


class Stop(Exception):
    pass


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;\n(.*?)^END\s+{name}\n", text, re.S | re.M)
    if not match:
        raise Stop(f"no {name} section")
    return match


# statements of a section, each kept with its own line breaks and without its ';'
def statements(body):
    return [piece for piece in re.split(r";[ \t]*\n", body) if piece.strip()]


def replace_section(text, name, pieces):
    match = section(text, name)
    body = "".join(piece + ";\n" for piece in pieces)
    return text[:match.start()] + f"{name} {len(pieces)} ;\n{body}END {name}\n" + text[match.end():]


def statement_name(piece):
    words = piece.split()
    return words[1].replace("\\", "") if len(words) > 1 and words[0] == "-" else None


def unit_centre(design, unit):
    points = [centre_of(c["box"]) for c in design.components if c["name"].startswith(unit + ".") and c["box"]]
    if not points:
        raise Stop(f"{design.path} has no placed cell named {unit}.*")
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# the placed layout without the spare cells within reach of one unit, and
# without the tie cells that then tie nothing
def spares(args, config, lef):
    design = Def(args.layout, lef, wires=False)
    reach = float(config["SPARE_UNIT_REACH"])
    centre = unit_centre(design, args.unit)
    removed = {c["name"] for c in design.components
               if SPARE_NAME.match(c["name"]) and c["box"] and distance(centre_of(c["box"]), centre) <= reach}
    if not removed:
        raise Stop(f"no spare cell lies within {reach:.0f} um of {args.unit} at ({centre[0]:.1f}, {centre[1]:.1f})")
    ties = set()
    for pins in design.nets.values():
        drivers = {instance for instance, _ in pins if instance != "PIN" and design.cells[instance]["master"] in TIE_CELLS}
        loads = {instance for instance, _ in pins} - drivers - {"PIN"}
        if drivers and loads and loads <= removed:
            ties |= drivers
    gone = removed | ties

    text = Path(args.layout).read_text()
    kept = [piece for piece in statements(section(text, "COMPONENTS").group(1)) if statement_name(piece) not in gone]
    text = replace_section(text, "COMPONENTS", kept)
    nets = []
    for piece in statements(section(text, "NETS").group(1)):
        edited = CONNECTION.sub(lambda match: "" if match.group(1).replace("\\", "") in gone else match.group(0), piece)
        if CONNECTION.search(edited) or edited == piece:
            nets.append(edited)
    text = replace_section(text, "NETS", nets)
    Path(args.out).write_text(text)
    print(f"{args.out}: {len(removed)} spare cells within {reach:.0f} um of {args.unit} at "
          f"({centre[0]:.1f}, {centre[1]:.1f}) and {len(ties)} tie cells that tied only those removed from {args.layout}")


# the floorplan with another outline: rows clipped to the core and kept out of
# the keep-out, whatever was placed outside them left unplaced, the keep-out's
# blockages set again and the power grid left out
def outline(args, config, lef):
    text = Path(args.layout).read_text()
    dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = (0.0, 0.0, args.die[0], args.die[1])
    margin_x, margin_y = (args.die[0] - args.core[0]) / 2, (args.die[1] - args.core[1]) / 2
    core = (margin_x, margin_y, margin_x + args.core[0], margin_y + args.core[1])
    size = float(config["PLL_KEEPOUT"])
    keepout = (die[2] - size, 0.0, die[2], size)

    def units(value):
        return round(value * dbu)

    text = re.sub(r"^DIEAREA .*$", f"DIEAREA ( 0 0 ) ( {units(die[2])} {units(die[3])} ) ;", text, count=1, flags=re.M)

    rows = []
    dropped = 0

    def clip(match):
        nonlocal dropped
        name, site, x, y, orient, count, step = match.groups()
        width, height = lef.sizes[site]
        x, y = int(x) / dbu, int(y) / dbu
        end = core[2]
        if y < keepout[3]:
            end = min(end, keepout[0])
        sites = min(int(count), math.floor((end - x) / width + 1e-6))
        if y < core[1] - 1e-6 or y + height > core[3] + 1e-6 or x < core[0] - 1e-6 or sites <= 0:
            dropped += 1
            return ""
        rows.append(name)
        return f"ROW {name} {site} {units(x)} {units(y)} {orient} DO {sites} BY 1 STEP {step} 0 ;\n"

    text = re.sub(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;\n",
                  clip, text, flags=re.M)
    if not rows:
        raise Stop(f"no row of {args.layout} lies in the core")

    unplaced = 0
    components = []
    for piece in statements(section(text, "COMPONENTS").group(1)):
        words = piece.split()
        placed = PLACEMENT.search(piece)
        if placed:
            master = words[2].replace("\\", "")
            width, height = lef.sizes[master]
            if placed.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
            box = (x, y, x + width, y + height)
            inside = core[0] - 1e-6 <= box[0] and core[1] - 1e-6 <= box[1] and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
            if not inside or overlaps(box, keepout):
                piece = piece[:placed.start()].rstrip() + " " + piece[placed.end():].lstrip()
                unplaced += 1
        components.append(piece)
    text = replace_section(text, "COMPONENTS", components)

    moved_pins = 0
    pins = []
    for piece in statements(section(text, "PINS").group(1)):
        placed = PLACEMENT.search(piece)
        if placed:
            x, y = int(placed.group(1)) / dbu, int(placed.group(2)) / dbu
            outside = not (die[0] <= x <= die[2] and die[1] <= y <= die[3])
            if outside or (keepout[0] <= x <= keepout[2] and keepout[1] <= y <= keepout[3]):
                piece = re.sub(r"\s*\+\s*PORT.*", " ", piece, flags=re.S)
                moved_pins += 1
        pins.append(piece)
    text = replace_section(text, "PINS", pins)

    blockages = [f"    - LAYER {layer} RECT ( {units(keepout[0])} {units(keepout[1])} ) ( {units(keepout[2])} {units(keepout[3])} ) "
                 for layer in config["KEEPOUT_LAYERS"].split()]
    blockages.append(f"    - PLACEMENT RECT ( {units(keepout[0])} {units(core[1])} ) ( {units(core[2])} {units(keepout[3])} ) ")
    text = replace_section(text, "BLOCKAGES", blockages)
    match = section(text, "SPECIALNETS")
    text = text[:match.start()] + text[match.end():]

    Path(args.out).write_text(text)
    print(f"{args.out}: {args.layout} with the die {die[2]} x {die[3]} um and the core {args.core[0]} x {args.core[1]} um "
          f"at ({core[0]:.2f}, {core[1]:.2f}); {len(rows)} rows kept, {dropped} dropped, {unplaced} components "
          f"and {moved_pins} pins outside the core or in the keep-out left unplaced, no power grid")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["spares", "outline"])
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--unit", help="spares: the unit whose spare cells are removed")
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="outline: core in um")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="outline: die in um")
    args = parser.parse_args()
    if args.kind == "spares" and not args.unit:
        parser.error("spares needs --unit")
    if args.kind == "outline" and not (args.core and args.die):
        parser.error("outline needs --core and --die")

    try:
        config = read_make_settings(args.config)
        lef = Lef(args.lef)
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        (spares if args.kind == "spares" else outline)(args, config, lef)
    except (OSError, KeyError, ValueError, Stop) as error:
        print(f"floorplan_bad: cannot write the copy: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
