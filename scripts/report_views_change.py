#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "scripts"))
from check_views import TABLES, Table, ViewError, lef_macro, parse_liberty, reference_point  # noqa: E402
from pin_table import PinError  # noqa: E402

CORNERS = ("slow", "typ", "fast")

EXPLANATION = """\
Each model's tables are read at the point of the views check: an input slew of {slew} ns and
an output load of {load} pF plus the model pin's own capacitance. Values are the models' own, in
ns, without the constraints' derates. The change is the {new} value minus the {old} value, in ps.
An early arc is a timing group with an sdf_cond, which holds the model's early times. Output
transition tables are not compared. Supply pins, obstructions and antenna values of the
abstract are compared only as part of the whole file."""


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:16]


def views_files(folder, top):
    files = {"abstract": folder / f"{top}.lef", "netlist": folder / f"{top}.v", "layout": folder / f"{top}.gds"}
    files.update((corner, folder / f"{top}_{corner}.lib") for corner in CORNERS)
    for path in files.values():
        if not path.is_file() or path.stat().st_size == 0:
            raise ViewError(f"{path}: missing or empty")
    return files


def abstract_pins(path, top):
    size, pins = lef_macro(path, top)
    if not pins:
        raise ViewError(f"{path}: no signal pin")
    return size, pins


# ports with direction and capacitance, and every arc of the model read at the reference point
def model_arcs(path, top, slew, load):
    try:
        library = parse_liberty(path)
    except ViewError as error:
        raise ViewError(error if str(path) in str(error) else f"{path}: {error}") from None
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += group.find("pin")
    ports, arcs = {}, {}
    for pin in pins:
        name = pin.args[0]
        if "direction" not in pin.attributes:
            raise ViewError(f"{path}: pin {name} has no direction")
        capacitance = float(pin.attributes.get("capacitance", 0))
        ports[name] = (pin.attributes["direction"], capacitance)
        point = reference_point(slew, load + capacitance)
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if "sdf_cond" in timing.attributes:
                kind += " early"
            related = timing.attributes.get("related_pin", "-")
            tables = [table for table in timing.groups if table.kind in TABLES]
            if not tables:
                raise ViewError(f"{path}: {name} {kind} from {related} has no delay or constraint table")
            for table in tables:
                key = (related, name, kind, table.kind)
                if key in arcs:
                    raise ViewError(f"{path}: two arcs {' '.join(key)}")
                arcs[key] = Table(table, templates, f"{path}: {name} {kind}").lookup(point)
    if not ports or not arcs:
        raise ViewError(f"{path}: {len(ports)} pins and {len(arcs)} arcs in cell {top}")
    return ports, arcs


def rect_text(rect):
    return "{:.3f} {:.3f} {:.3f} {:.3f}".format(*rect)


def compare_pins(old_name, new_name, old_pins, new_pins):
    new_by_name = {pin["name"]: pin for pin in new_pins}
    old_names = {pin["name"] for pin in old_pins}
    rows, differing = [], 0
    for pin in old_pins:
        other = new_by_name.get(pin["name"])
        if other is None:
            status = f"only in {old_name}"
        else:
            changes = [f"{key} {new_name} {rect_text(other[key]) if key == 'rect' else other[key]}"
                       for key in ("direction", "layer", "rect") if other[key] != pin[key]]
            status = "differs: " + ", ".join(changes) if changes else "equal"
        differing += status != "equal"
        rows.append(f"{pin['name']:<16} {pin['edge']:<6} {pin['direction']:<7} {pin['layer']:<7} "
                    f"{rect_text(pin['rect']):<36} {status}")
    for pin in new_pins:
        if pin["name"] not in old_names:
            differing += 1
            rows.append(f"{pin['name']:<16} {pin['edge']:<6} {pin['direction']:<7} {pin['layer']:<7} "
                        f"{rect_text(pin['rect']):<36} only in {new_name}")
    return rows, differing


def compare_ports(old_name, new_name, old_ports, new_ports):
    lines, faults = [], 0
    for port in sorted(old_ports.keys() | new_ports.keys()):
        if port not in new_ports or port not in old_ports:
            faults += 1
            lines.append(f"  {port}: only in {old_name if port in old_ports else new_name}")
            continue
        (old_direction, old_cap), (new_direction, new_cap) = old_ports[port], new_ports[port]
        if old_direction != new_direction:
            faults += 1
            lines.append(f"  {port}: direction {old_direction} in {old_name}, {new_direction} in {new_name}")
        if abs(new_cap - old_cap) > 1e-7:
            lines.append(f"  {port}: capacitance {old_cap:.5f} pF in {old_name}, {new_cap:.5f} pF in {new_name}")
    return lines, faults


def arc_text(key):
    related, pin, kind, table = key
    return f"{related:<16} {pin:<16} {kind:<26} {table:<16}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", nargs=2, metavar=("NAME", "VIEWS"), required=True)
    parser.add_argument("--new", nargs=2, metavar=("NAME", "VIEWS"), required=True)
    parser.add_argument("--old-layout", required=True, help="the layout that the old views were written from")
    parser.add_argument("--new-layout", required=True, help="the layout that the new views were written from")
    parser.add_argument("--slew", type=float, required=True, help="input slew of the views check, ns")
    parser.add_argument("--load", type=float, required=True, help="output load of the views check, pF")
    parser.add_argument("--command", default="make report-views-change")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    old_name, new_name = args.old[0], args.new[0]

    try:
        old_files = views_files(Path(args.old[1]), args.top)
        new_files = views_files(Path(args.new[1]), args.top)
        old_size, old_pins = abstract_pins(old_files["abstract"], args.top)
        new_size, new_pins = abstract_pins(new_files["abstract"], args.top)
        models = {corner: (model_arcs(old_files[corner], args.top, args.slew, args.load),
                           model_arcs(new_files[corner], args.top, args.slew, args.load)) for corner in CORNERS}
    except (OSError, ViewError, PinError, KeyError, ValueError, IndexError, StopIteration) as error:
        print(f"report_views_change: cannot report: {error}")
        return 2

    lines = [f"Hand-off views of {new_name} against {old_name}, written by {args.command} "
             f"(scripts/report_views_change.py)"]
    for name, files, layout in ((old_name, old_files, args.old_layout), (new_name, new_files, args.new_layout)):
        lines.append(f"{name}: views {files['abstract'].parent} from the layout {layout}")
        lines.append("  " + ", ".join(f"{path.name} (sha256 {digest(path)})" for path in files.values()))
    lines += EXPLANATION.format(slew=args.slew, load=args.load, old=old_name, new=new_name).splitlines()

    outline_equal = old_size == new_size
    pin_rows, pins_differing = compare_pins(old_name, new_name, old_pins, new_pins)
    identical = old_files["abstract"].read_bytes() == new_files["abstract"].read_bytes()
    faults = (not outline_equal) + pins_differing

    summary = [f"outline: {'equal' if outline_equal else 'differs'}, {old_name} {old_size[0]} x {old_size[1]} um, "
               f"{new_name} {new_size[0]} x {new_size[1]} um",
               f"signal pins: {len(old_pins)} in {old_name}, {len(new_pins)} in {new_name}, "
               f"{len(pin_rows) - pins_differing} equal in direction, layer and rectangle, {pins_differing} not",
               f"abstract files: {'identical' if identical else 'not identical'}",
               "",
               f"{'corner':<7} {'ports':<9} {'arcs ' + old_name:>9} {'arcs ' + new_name:>9} {'in both':>8} "
               f"{'changed':>8} {'only ' + old_name:>9} {'only ' + new_name:>9}  largest change"]
    details = []
    for corner in CORNERS:
        (old_ports, old_arcs), (new_ports, new_arcs) = models[corner]
        port_lines, port_faults = compare_ports(old_name, new_name, old_ports, new_ports)
        both = sorted(old_arcs.keys() & new_arcs.keys(),
                      key=lambda key: (-abs(new_arcs[key] - old_arcs[key]), key))
        only_old = sorted(old_arcs.keys() - new_arcs.keys())
        only_new = sorted(new_arcs.keys() - old_arcs.keys())
        faults += port_faults + len(only_old) + len(only_new)
        changed = [key for key in both if round(1000 * (new_arcs[key] - old_arcs[key]), 1) != 0]
        largest = (f"{1000 * (new_arcs[both[0]] - old_arcs[both[0]]):+.1f} ps, "
                   f"{' '.join(part for part in both[0] if part != '-')}") if both else "none"
        summary.append(f"{corner:<7} {'equal' if not port_faults else 'differ':<9} {len(old_arcs):>9} "
                       f"{len(new_arcs):>9} {len(both):>8} {len(changed):>8} {len(only_old):>9} "
                       f"{len(only_new):>9}  {largest}")

        details += ["", f"Model pins, {corner} corner: {len(old_ports)} in {old_name}, {len(new_ports)} in {new_name}, "
                    f"{'same names and directions' if not port_faults else 'names or directions differ'}"]
        details += port_lines or ["  capacitance equal at every pin"]
        details += ["", f"Arcs, {corner} corner, largest change first",
                    f"{'related pin':<16} {'pin':<16} {'timing type':<26} {'table':<16} "
                    f"{old_name + ' ns':>9} {new_name + ' ns':>9} {'change ps':>9}"]
        for key in both:
            details.append(f"{arc_text(key)} {old_arcs[key]:>9.4f} {new_arcs[key]:>9.4f} "
                           f"{1000 * (new_arcs[key] - old_arcs[key]):>+9.1f}")
        for name, keys, arcs in ((old_name, only_old, old_arcs), (new_name, only_new, new_arcs)):
            details += ["", f"Arcs only in {name}, {corner} corner: {len(keys)}"]
            details += [f"{arc_text(key)} {arcs[key]:>9.4f}" for key in keys]

    verdict = (f"The {new_name} views match the {old_name} views in outline, pins, model pins and arcs"
               if not faults else
               f"The {new_name} views differ from the {old_name} views in outline, pins, model pins or arcs "
               f"({faults} differences)")
    lines += ["", "Summary"] + summary + ["", verdict, "", "Abstract pins",
              f"{'pin':<16} {'edge':<6} {'dir':<7} {'layer':<7} {'rectangle ' + old_name + ' (um)':<36} status"]
    lines += pin_rows + details
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(summary + ["", verdict, f"report: {args.out}"]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
