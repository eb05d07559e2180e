#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# the flow's GDS names each instance in property 1
INSTANCE_NAME = 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--move", nargs=3, metavar=("INSTANCE", "DX", "DY"), help="move an instance by DX, DY um")
    parser.add_argument("--rename-top", metavar="NAME")
    parser.add_argument("--add-layer", metavar="LAYER/DATATYPE", help="add a 1 um square on this layer")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    if args.move:
        name, dx, dy = args.move[0], float(args.move[1]), float(args.move[2])
        found = [inst for inst in top.each_inst() if inst.property(INSTANCE_NAME) == name]
        if len(found) != 1:
            print(f"mask_layers_bad: {len(found)} instances named {name} in {args.gds}")
            return 2
        found[0].transform(db.DTrans(dx, dy))
        print(f"{name} ({found[0].cell.name}) moved by {dx} {dy} um to {found[0].dcplx_trans}")

    if args.rename_top:
        print(f"top cell {top.name} renamed {args.rename_top}")
        top.name = args.rename_top

    if args.add_layer:
        layer, datatype = (int(number) for number in args.add_layer.split("/"))
        box = top.dbbox()
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(box.left, box.bottom, box.left + 1, box.bottom + 1))
        print(f"1 um square added on {layer}/{datatype}")

    layout.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
