#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

EXPLANATION = """\
Each layer of the two files is compared by KLayout's XOR of its merged polygons through the
whole hierarchy (deep mode, exact to the database unit). The area is that of the XOR in um2,
and the polygons are those of the XOR flattened and merged. Texts are compared by string and
position, and a text in one file only is counted once. Layer names are the kit's layer
properties. The metal stack is every layer of the kit's technology LEF from its first routing
layer up, with every datatype of those layers (drawing, pin, text, fill and the rest), and it
may change. Every other layer is a front-end layer and must be identical."""


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as gds_file:
        for block in iter(lambda: gds_file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


# layer number and datatype to the kit's name, such as (1, 0) to Activ.drawing
def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
        if not name or not match:
            continue
        key = (int(match.group(1)), int(match.group(2)))
        if names.get(key, name) != name:
            raise ValueError(f"{path}: {key[0]}/{key[1]} is named both {names[key]} and {name}")
        names[key] = name
    if not names:
        raise ValueError(f"{path}: no layer with a name and a number/datatype")
    return names


# routing and cut layers of the technology LEF from the first routing layer up
def read_metal_stack(path):
    stack, layer, started = [], None, False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["TYPE"] and layer:
            started = started or words[1] == "ROUTING"
            if started and words[1] in ("ROUTING", "CUT"):
                stack.append(layer)
            layer = None
    if not stack:
        raise ValueError(f"{path}: no routing layer")
    return stack


def read_layout(path):
    if not Path(path).is_file():
        raise ValueError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ValueError(f"{path}: not readable as a layout: {str(error).splitlines()[0]}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    return layout


# layers holding polygons and layers holding texts, in any cell
def layer_contents(layout):
    polygons, texts = set(), set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            if key not in polygons and next(iter(shapes.each(db.Shapes.SRegions)), None) is not None:
                polygons.add(key)
            if key not in texts and next(iter(shapes.each(db.Shapes.STexts)), None) is not None:
                texts.add(key)
    return polygons, texts


# a layer missing from one file is made there, empty
def shapes_of(layout, key, kind, store):
    index = layout.layer(*key)
    return kind(layout.begin_shapes(layout.top_cell(), index), store)


def compare_layer(old, new, key, contents, store):
    area, polygons, texts = 0.0, 0, 0
    if any(key in found[0] for found in contents):
        difference = shapes_of(old, key, db.Region, store) ^ shapes_of(new, key, db.Region, store)
        difference.flatten()
        difference.merge()
        area = difference.area() * old.dbu * old.dbu
        polygons = difference.count()
    if any(key in found[1] for found in contents):
        same = db.Region.SamePropertiesConstraint
        old_texts = shapes_of(old, key, db.Texts, store).polygons(1, "text")
        new_texts = shapes_of(new, key, db.Texts, store).polygons(1, "text")
        texts = old_texts.not_(new_texts, same).count() + new_texts.not_(old_texts, same).count()
    return area, polygons, texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="reference GDS")
    parser.add_argument("--new", required=True, help="GDS compared with it")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--command", default="make report-mask-layers")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()

    try:
        names = read_layer_names(args.layers)
        stack = read_metal_stack(args.tech_lef)
        missing = [layer for layer in stack if not any(name.split(".")[0] == layer for name in names.values())]
        if missing:
            raise ValueError(f"{args.layers}: no layer named {', '.join(missing)}")
        old, new = read_layout(args.old), read_layout(args.new)
        if old.top_cell().name != new.top_cell().name:
            raise ValueError(f"top cells differ: {old.top_cell().name} in {args.old}, {new.top_cell().name} in {args.new}")
        if abs(old.dbu - new.dbu) > 1e-12:
            raise ValueError(f"database units differ: {old.dbu} um in {args.old}, {new.dbu} um in {args.new}")
        contents = [layer_contents(old), layer_contents(new)]
        keys = sorted({key for found in contents for kind in found for key in kind})
        unknown = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
        if unknown:
            raise ValueError(f"layers without a name in {args.layers}: {', '.join(unknown)}")
        store = db.DeepShapeStore()
        results = {key: compare_layer(old, new, key, contents, store) for key in keys}
    except (OSError, ValueError, ElementTree.ParseError) as error:
        message = f"FAIL report_mask_layers: cannot compare: {error}"
        args.out.write_text(message + "\n")
        print(message)
        return 2

    rows, front, metal = [], [], []
    for key in sorted(keys, key=lambda key: (names[key].split(".")[0] in stack, key)):
        area, polygons, texts = results[key]
        group = metal if names[key].split(".")[0] in stack else front
        differs = polygons > 0 or texts > 0
        group.append((names[key], key, differs, area, polygons, texts))
        status = "differs" if differs else "identical"
        rows.append(f"{names[key]:<20} {key[0]:>3}/{key[1]:<3} {'metal' if group is metal else 'front':<6} "
                    f"{area:>14.3f} {polygons:>9} {texts:>7}  {status}")

    changed_front = [row for row in front if row[2]]
    changed_metal = [row for row in metal if row[2]]
    summary = [f"front-end layers: {len(front)}, {len(front) - len(changed_front)} identical, {len(changed_front)} differ",
               f"metal stack layers: {len(metal)}, {len(metal) - len(changed_metal)} identical, "
               f"{len(changed_metal)} changed" + (f" ({', '.join(row[0] for row in changed_metal)})" if changed_metal else "")]
    verdicts = [f"FAIL front-end layer {name} {key[0]}/{key[1]} differs: {area:.3f} um2, {polygons} polygons, {texts} texts"
                for name, key, _, area, polygons, texts in changed_front]
    verdicts.append("FAIL: front-end layers differ" if changed_front else "PASS: every front-end layer is identical")

    lines = [f"Mask layers of {args.new} against {args.old}, written by {args.command} (scripts/report_mask_layers.py)",
             f"old: {args.old} (sha256 {digest(args.old)}), top cell {old.top_cell().name}",
             f"new: {args.new} (sha256 {digest(args.new)}), top cell {new.top_cell().name}",
             f"layer names from {args.layers}",
             f"metal stack from {args.tech_lef}: {' '.join(stack)}",
             EXPLANATION, "",
             f"{'layer':<20} {'gds':>7} {'class':<6} {'XOR area um2':>14} {'polygons':>9} {'texts':>7}  status"]
    lines += rows + [""] + summary + verdicts + [f"compared in {time.time() - start:.0f} s"]
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(summary + verdicts + [lines[-1], f"report: {args.out}"]))
    return 1 if changed_front else 0


if __name__ == "__main__":
    sys.exit(main())
