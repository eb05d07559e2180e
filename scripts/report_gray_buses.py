#!/usr/bin/env python3
import argparse
import hashlib
import math
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYOUT = "build/pnr/results/ihp-sg13g2/pdr/base"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
MACROS = ("RM_IHPSG13_1P_512x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")

# standard cell and SRAM views of each corner
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

LANES = range(4)
BUSES = {}
for lane in LANES:
    BUSES[f"lane{lane}_write"] = (f"u_lane{lane}.wr_gray", f"u_ebr{lane}.u_wsync.stage1", f"lane{lane}_clk", "core_clk")
    BUSES[f"lane{lane}_read"] = (f"u_ebr{lane}.rd_gray", f"u_lane{lane}.u_rsync.stage1", "core_clk", f"lane{lane}_clk")

TIMES = ("launch_early", "launch_late", "capture_early", "capture_late", "arrival_early", "arrival_late", "setup")
STORAGE_WORD = re.compile(r"u_lane([0-3])\.g_word\[(\d+)\]")


def liberty_files(corner):
    cells, macros = CORNERS[corner]
    files = [KIT / f"sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib"]
    files += [KIT / f"sg13g2_sram/lib/{macro}_{macros}.lib" for macro in MACROS]
    return files


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def checkout():
    git = ["git", "-C", str(ROOT)]
    commit = subprocess.run(git + ["rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if commit.returncode:
        return "unknown"
    changed = subprocess.run(git + ["status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return commit.stdout.strip() + (" with uncommitted changes" if changed.stdout.strip() else "")


def stale_inputs(stamps):
    # a stamp lists the flow's inputs by hash, so a changed file means a layout from other inputs
    stale = []
    for stamp in sorted(Path(stamps).glob("*.sha256")):
        for line in stamp.read_text().splitlines():
            match = re.match(r"^([0-9a-f]{64})  (\S+)$", line)
            if not match:
                continue
            path = Path(match.group(2))
            path = path if path.is_absolute() else ROOT / path
            if not path.exists() or hashlib.sha256(path.read_bytes()).hexdigest() != match.group(1):
                stale.append(match.group(2))
    return stale


# words of each lane's elastic buffer, from the storage registers' names
def design_depth(netlist):
    words = {lane: set() for lane in LANES}
    with open(netlist, errors="replace") as stream:
        for line in stream:
            for lane, index in STORAGE_WORD.findall(line):
                words[int(lane)].add(int(index))
    depths = {len(indices) for indices in words.values()}
    if len(depths) != 1 or any(indices != set(range(len(indices))) for indices in words.values()) or 0 in depths:
        found = ", ".join(f"lane {lane} {len(indices)}" for lane, indices in words.items())
        raise ValueError(f"{netlist}: the lanes' storage words (u_laneN.g_word[k]) give no single depth: {found}")
    return depths.pop()


def bus_width(depth):
    if depth < 2 or depth & (depth - 1):
        raise ValueError(f"EB_DEPTH {depth} is not a power of two")
    return depth.bit_length()


def spef_for(corner, args):
    if args.parasitics:
        extracted = Path(args.parasitics) / f"{CORNERS[corner][0]}.spef"
        if extracted.exists():
            return extracted
    return Path(args.spef)


def measure(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for needed in [args.netlist, args.sdc] + [spef_for(corner, args) for corner in CORNERS]:
        if not Path(needed).exists():
            raise FileNotFoundError(f"{needed} is missing")

    depth = design_depth(args.netlist)
    if args.eb_depth is not None and args.eb_depth != depth:
        raise ValueError(f"{args.netlist} holds {depth} words a lane, EB_DEPTH {args.eb_depth} was given")
    buses = " ".join(f"{name} {launch}* {capture}*" for name, (launch, capture, _, _) in BUSES.items())
    runs = {}
    for corner in CORNERS:
        env = dict(os.environ)
        env.update({
            "REPORT_LIBERTY": " ".join(str(path) for path in liberty_files(corner)),
            "REPORT_NETLIST": str(args.netlist),
            "REPORT_SPEF": str(spef_for(corner, args)),
            "REPORT_SDC": str(args.sdc),
            "REPORT_TOP": args.top,
            "REPORT_BUSES": buses,
            "REPORT_FACTS": str(work / f"gray_buses.{corner}.sta"),
        })
        log = open(work / f"gray_buses.{corner}.log", "w")
        command = ["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/report_gray_buses.tcl")]
        runs[corner] = subprocess.Popen(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT)

    commit = checkout()
    stale = stale_inputs(args.stamps) if args.stamps and Path(args.stamps).is_dir() else None
    facts = []
    for corner, run in runs.items():
        if run.wait():
            raise RuntimeError(f"the timer stopped with code {run.returncode} at the {corner} corner, see {work}/gray_buses.{corner}.log")
        spef = spef_for(corner, args)
        lines = [f"corner {corner}", f"commit {commit}"]
        lines += [f"liberty {path}" for path in liberty_files(corner)]
        lines.append(f"netlist {args.netlist} sha256 {digest(args.netlist)}")
        lines.append(f"spef {spef} sha256 {digest(spef)}")
        lines.append(f"sdc {args.sdc} sha256 {digest(args.sdc)}")
        lines.append(f"eb_depth {depth}")
        if stale is not None:
            lines.append(f"layout_inputs {'changed ' + ','.join(stale) if stale else 'unchanged'}")
        timer = work / f"gray_buses.{corner}.sta"
        path = work / f"gray_buses.{corner}.facts"
        path.write_text("\n".join(lines) + "\n" + timer.read_text())
        timer.unlink()
        facts.append(path)
    return facts


def number(text):
    if text == "-":
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"not a time: {text}")
    return value


def read_facts(path):
    facts = {"path": str(path), "liberty": [], "buses": {}, "strobe": None, "complete": False}
    for count, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{count}"
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if facts["complete"]:
            raise ValueError(f"{where}: text after the end line")
        try:
            read_line(facts, words)
        except (KeyError, ValueError) as error:
            raise ValueError(f"{where}: {error}: {line}")
    if not facts["complete"]:
        raise ValueError(f"{path}: ends before its end line")
    if "corner" not in facts:
        raise ValueError(f"{path}: names no corner")
    if "eb_depth" not in facts:
        raise ValueError(f"{path}: gives no EB_DEPTH")
    return facts


# one depth for every set of facts, and the one given, if any
def facts_depth(corners, given):
    depths = {facts["eb_depth"] for facts in corners}
    if len(depths) != 1:
        raise ValueError(f"the facts are of different depths: {' '.join(map(str, sorted(depths)))}")
    depth = depths.pop()
    if given is not None and given != depth:
        raise ValueError(f"the facts are of EB_DEPTH {depth}, {given} was given")
    return depth


def read_line(facts, words):
    key = words[0]
    if key == "end" and len(words) == 1:
        facts["complete"] = True
    elif key in ("corner", "commit", "layout_inputs") and len(words) >= 2:
        facts[key] = " ".join(words[1:])
    elif key == "liberty" and len(words) == 2:
        facts["liberty"].append(words[1])
    elif key == "eb_depth" and len(words) == 2:
        facts[key] = int(words[1])
    elif key in ("netlist", "spef", "sdc") and len(words) == 4 and words[2] == "sha256":
        facts[key] = (words[1], words[3])
    elif key == "parasitics" and len(words) == 5:
        fields = dict(zip(words[1::2], words[2::2]))
        facts["parasitics"] = (int(fields["unannotated"]), int(fields["partial"]))
    elif key == "bus" and len(words) == 8:
        fields = dict(zip(words[2::2], words[3::2]))
        facts["buses"][words[1]] = {"launch": fields["launch"], "capture": fields["capture"],
                                    "bits": int(fields["bits"]), "rows": []}
    elif key == "bit" and len(words) >= 5 and len(words) % 2 == 1:
        bus = facts["buses"].get(words[1])
        if bus is None:
            raise ValueError(f"a bit of bus {words[1]} before its bus line")
        fields = dict(zip(words[3::2], words[4::2]))
        row = {"capture": words[2], "launch": fields.get("launch", ""), "paths": int(fields.get("paths", "0"))}
        if "launch_clock" in fields:
            row.update(launch_clock=fields["launch_clock"], capture_clock=fields["capture_clock"],
                       annotated=fields["annotated"] == "1")
            row.update({name: number(fields[name]) for name in TIMES})
        bus["rows"].append(row)
    elif key == "strobe" and len(words) >= 4:
        fields = dict(zip(words[2::2], words[3::2]))
        if "arrival_late" in fields:
            facts["strobe"] = {"register": fields["register"], "clock": fields["clock"],
                               "early": number(fields["arrival_early"]),
                               "late": number(fields["arrival_late"]),
                               "annotated": fields["annotated"] == "1"}
    else:
        raise ValueError("not a fact line")


def bit_index(name, prefix):
    match = re.match(re.escape(prefix) + r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def judge_bus(name, bus, width):
    launch_prefix, capture_prefix, launch_clock, capture_clock = BUSES[name]
    faults = []
    if bus["bits"] != width:
        faults.append(f"{bus['bits']} bits, {width} expected")
    if len(bus["rows"]) != bus["bits"]:
        faults.append(f"{len(bus['rows'])} bit lines for {bus['bits']} bits")

    delays = []
    indices = []
    for row in bus["rows"]:
        index = bit_index(row["capture"], capture_prefix)
        indices.append(index)
        if index is None:
            faults.append(f"{row['capture']} is no bit of {capture_prefix}")
            continue
        if "arrival_late" not in row:
            found = "no path" if row["launch"] == "-" else f"paths from {row['launch'].replace(',', ', ')}"
            faults.append(f"bit {index}: {found}, one Gray register expected")
            continue
        if bit_index(row["launch"], launch_prefix) != index:
            faults.append(f"bit {index} is launched by {row['launch']}, not {launch_prefix}[{index}]")
        if (row["launch_clock"], row["capture_clock"]) != (launch_clock, capture_clock):
            faults.append(f"bit {index} runs from {row['launch_clock']} to {row['capture_clock']}")
        if not row["annotated"]:
            faults.append(f"bit {index}: a net of the path has no parasitics")
        missing = [time for time in TIMES if row[time] is None]
        if missing:
            faults.append(f"bit {index}: no {', '.join(missing)}")
            continue
        delays.append((row["arrival_late"] - row["launch_late"], row["arrival_early"] - row["launch_early"], row))
    if sorted(index for index in indices if index is not None) != list(range(len(indices))):
        faults.append(f"bits {sorted(index for index in indices if index is not None)} are not 0 to {len(indices) - 1}")
    return delays, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=f"{LAYOUT}/6_final.v")
    parser.add_argument("--spef", default=f"{LAYOUT}/6_final.spef", help="parasitics for a corner without its own")
    parser.add_argument("--parasitics", default="build/signoff/pdr16/parasitics",
                        help="folder of per-corner parasitics CORNER.spef, used where present")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--top", default="pdr")
    parser.add_argument("--stamps", default="build/pnr/stamps", help="the layout flow's input hashes")
    parser.add_argument("--eb-depth", type=int, help="EB_DEPTH that the layout must have")
    parser.add_argument("--delay-limit", type=float, default=6.0)
    parser.add_argument("--skew-limit", type=float, default=2.0)
    parser.add_argument("--facts", nargs="+", help="judge these timing facts and run no timer")
    parser.add_argument("--measure-only", action="store_true")
    parser.add_argument("--work", default="build/reports")
    parser.add_argument("--out", default="build/reports/gray_buses.rpt")
    args = parser.parse_args()

    try:
        paths = args.facts or measure(args)
        if args.measure_only:
            return 0
        corners = {}
        for path in paths:
            facts = read_facts(path)
            if facts["corner"] not in CORNERS:
                raise ValueError(f"{path}: an unknown corner {facts['corner']}")
            if facts["corner"] in corners:
                raise ValueError(f"{path}: a second set of facts for the {facts['corner']} corner")
            corners[facts["corner"]] = facts
        depth = facts_depth(corners.values(), args.eb_depth)
        width = bus_width(depth)
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        print(f"report_gray_buses: cannot report: {error}")
        return 2

    misses = []
    rows = []
    details = []
    for name in BUSES:
        for corner in CORNERS:
            label = name.replace("_", " ")
            facts = corners.get(corner)
            bus = facts["buses"].get(name) if facts else None
            if bus is None:
                what = f"the {corner} corner is missing" if facts is None else f"no bus line at the {corner} corner"
                misses.append(f"{label} {corner}: {what}")
                rows.append((label, corner, "-", "-", "-", "MISSING"))
                continue
            delays, faults = judge_bus(name, bus, width)
            if not delays:
                faults.append("no bit timed")
            worst = max(late for late, _, _ in delays) if delays else None
            skew = worst - min(early for _, early, _ in delays) if delays else None
            if worst is not None and worst > args.delay_limit:
                faults.append(f"worst delay {worst:.3f} ns over {args.delay_limit} ns")
            if skew is not None and skew > args.skew_limit:
                faults.append(f"skew {skew:.3f} ns over {args.skew_limit} ns")
            misses.extend(f"{label} {corner}: {fault}" for fault in faults)
            rows.append((label, corner, str(len(bus["rows"])),
                         "-" if worst is None else f"{worst:.3f}",
                         "-" if skew is None else f"{skew:.3f}",
                         "MISS" if faults else "met"))
            for late, early, row in delays:
                details.append(f"{label:<12} {corner:<5} {row['launch']:<34} {row['capture']:<38} {early:>7.3f} {late:>7.3f}")

    table = [f"{'bus':<12} {'corner':<6} {'bits':>4} {'worst ns':>9} {'skew ns':>8}  verdict"]
    table += [f"{label:<12} {corner:<6} {bits:>4} {worst:>9} {skew:>8}  {verdict}"
              for label, corner, bits, worst, skew, verdict in rows]
    for line in table:
        print(line)
    for miss in misses:
        print(f"FAIL {miss}")
    verdict = (f"report_gray_buses: {len(misses)} misses" if misses else
               f"report_gray_buses: all {width * len(BUSES)} Gray bits of the {len(BUSES)} buses within "
               f"the delay and skew limits at both corners")
    print(verdict)

    header = ["Gray pointer buses of pdr"]
    for corner in [corner for corner in CORNERS if corner in corners]:
        facts = corners[corner]
        netlist, spef, sdc = facts.get("netlist"), facts.get("spef"), facts.get("sdc")
        header.append(f"{corner} corner, checkout {facts.get('commit', 'unknown')}: "
                      f"liberty {' '.join(Path(path).name for path in facts['liberty'])}")
        if netlist and spef and sdc:
            header.append(f"  netlist {netlist[0]} (sha256 {netlist[1]}), parasitics {spef[0]} (sha256 {spef[1]}), "
                          f"constraints {sdc[0]} (sha256 {sdc[1]})")
        if "layout_inputs" in facts:
            state = facts["layout_inputs"]
            header.append("  the layout flow's recorded inputs (netlist, constraints, flow scripts) " +
                          ("are unchanged since the layout run" if state == "unchanged" else f"have changed: {state}"))
        if "parasitics" in facts:
            timed = [row for bus in facts["buses"].values() for row in bus["rows"] if "annotated" in row]
            clean = timed and all(row["annotated"] for row in timed)
            header.append(f"  drivers without parasitics: {facts['parasitics'][0]}, partly without: {facts['parasitics'][1]}"
                          + ("; none on a Gray bit's data or clock path" if clean else ""))
    spefs = {facts["spef"][0] for facts in corners.values() if "spef" in facts}
    if len(spefs) == 1 and len(corners) > 1:
        header.append("One set of parasitics, the layout flow's own extraction, serves both corners, "
                      "so the wires carry the same RC at both.")
    header += [
        "Clocks are propagated, and the early and late derates of the constraints apply.",
        "Delay of a bit: data arrival at the first stage's D pin minus the clock arrival at the launching Gray",
        "register's clock pin, late, the worse of rise and fall. Worst: the largest over the bus's bits.",
        "Skew: the latest late delay minus the earliest early delay over the bus's bits.",
        f"Limits: {args.delay_limit} ns delay and {args.skew_limit} ns skew at both corners.",
        f"EB_DEPTH {depth} (the lanes' storage words in the netlist), {width} bits a bus, "
        f"{width * len(BUSES)} Gray bits over the {len(BUSES)} buses.",
        "write: u_laneN.wr_gray to u_ebrN.u_wsync.stage1, laneN_clk to core_clk",
        "read: u_ebrN.rd_gray to u_laneN.u_rsync.stage1, core_clk to laneN_clk",
        "",
    ]
    bits = ["", f"{'bus':<12} {'corner':<5} {'launch':<34} {'capture':<38} {'early':>7} {'late':>7}"] + details
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(header + table + [f"FAIL {miss}" for miss in misses] + [verdict] + bits) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
