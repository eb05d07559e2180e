#!/usr/bin/env python3
"""List the free spare cells of one kind nearest to a point of a layout.

A spare cell is named spare_g<NN>_<kind>_<k>. It is free while every input is on
a tie cell's net and no other pin shares the net of its output. The distance is
|dx| + |dy| from the point to the cell's centre, in um.

example: spare_cells.py --def 6_final.def --lef tech.lef --lef cells.lef nand2_1 812.5 640
"""
import argparse
import sys

from check_floorplan import SPARE_KINDS, SPARE_NAME, TIE_CELLS, Def, Lef, centre_of, distance


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("kind", help=f"cell of the spare, one of {', '.join(SPARE_KINDS)}")
    parser.add_argument("x", type=float, help="x of the point in um")
    parser.add_argument("y", type=float, help="y of the point in um")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF, once each")
    parser.add_argument("--count", type=int, default=5, help="cells to list (default 5)")
    args = parser.parse_args()
    if args.kind not in SPARE_KINDS:
        print(f"spare_cells: unknown kind {args.kind}, the spare kinds are {', '.join(SPARE_KINDS)}")
        return 2
    try:
        lef = Lef(args.lef)
        design = Def(args.layout, lef, wires=False)
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"spare_cells: cannot read the layout: {error}")
        return 2

    def tied(net):
        return any(instance != "PIN" and design.cells[instance]["master"] in TIE_CELLS
                   and lef.directions[design.cells[instance]["master"]].get(pin) == "OUTPUT"
                   for instance, pin in design.nets.get(net, []))

    spares = [c for c in design.components if SPARE_NAME.match(c["name"])]
    if not spares:
        print(f"spare_cells: {args.layout} holds no spare cell")
        return 1
    free = []
    kind = [c for c in spares if SPARE_NAME.match(c["name"]).group(2) == args.kind]
    for cell in kind:
        pins = design.connections[cell["name"]]
        ways = lef.directions[cell["master"]]
        inputs = all(tied(pins.get(pin)) for pin, way in ways.items() if way == "INPUT")
        outputs = all(len(design.nets.get(pins[pin], [])) <= 1 for pin, way in ways.items() if way == "OUTPUT" and pin in pins)
        centre = centre_of(cell["box"])
        if inputs and outputs and centre:
            free.append((distance(centre, (args.x, args.y)), cell, centre))
    if not free:
        print(f"spare_cells: no free {args.kind} among {len(kind)} spare cells of that kind")
        return 1

    print(f"{len(free)} of {len(kind)} {args.kind} spare cells are free; nearest to ({args.x:.2f}, {args.y:.2f}) um:")
    print(f"{'name':<28} {'master':<16} {'x um':>9} {'y um':>9} {'distance um':>12}")
    for reach, cell, centre in sorted(free, key=lambda item: (item[0], item[1]["name"]))[:args.count]:
        print(f"{cell['name']:<28} {cell['master']:<16} {centre[0]:>9.2f} {centre[1]:>9.2f} {reach:>12.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
