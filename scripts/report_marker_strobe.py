#!/usr/bin/env python3
import argparse
import hashlib
import math
import re
import sys
from pathlib import Path

from report_gray_buses import LANES, bus_width, facts_depth, judge_bus, read_facts

LANE_PERIOD = 27.777
CORE_PERIOD = 8.474
BOUND = 2 * LANE_PERIOD + 8 * CORE_PERIOD

# the specification's worst case: lane insertion, Gray bound, output path
SPEC_LANE_INSERTION = 2.7
SPEC_GRAY_DELAY = 6.0
SPEC_OUTPUT = 2.5

# two lane edges, one core cycle of phase and three core edges
SPEC_CORE_CYCLES = 4

DERIVATION = """\
Time zero is the lane clock edge at the pin that launches the last lane's line-marker word.
The bench runs without delays, so every register switches at its clock edge at the pin. It
counts lane edges 1 and 2 (capture, then write and Gray update), the core edge that first
samples the new Gray value and the three core edges behind it, and stops at the core edge
that launches slot_strobe. The layout moves the Gray bit's arrival at the first stage
later by the lane clock insertion plus the datapath (together the late data arrival at D,
from the lane clock edge at the pin), needs the setup time before the sampling edge, and
moves that edge later by the core clock insertion at the first stage (early). In the worst
phase the sampling edge is later by exactly arrival + setup - insertion. At the end the
strobe reaches its pin after the core clock edge at the pin by its late arrival (core clock
insertion, clock-to-output and output path).
  static = max over lanes and write-pointer bits (arrival late + setup - core insertion early)
           + slot_strobe arrival late
  total  = bench figure + static
The bench samples some phases only. Its worst phase is two lane cycles plus the core cycles
of its figure rounded up to a whole cycle, and a metastable first stage adds one more."""


def read_bench(path):
    lines = Path(path).read_text().splitlines()
    if not any(line.startswith("case workload") for line in lines):
        raise ValueError(f"{path} is not a log of the workload run")
    bad = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or line.startswith("ERROR")]
    if bad:
        raise ValueError(f"{path} reports a failure: {bad[0]}")
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    if not own or own[-1] != "BENCH PASS":
        raise ValueError(f"{path} does not end with BENCH PASS")
    figures = [line for line in lines if line.startswith("FIGURE marker_strobe_ns")]
    if len(figures) != 1:
        raise ValueError(f"{path} has {len(figures)} marker_strobe_ns figures, one expected")
    match = re.fullmatch(r"FIGURE marker_strobe_ns (\d+(\.\d+)?)", figures[0])
    if not match:
        raise ValueError(f"{path}: not a figure: {figures[0]}")
    clocks = next((line for line in lines if line.startswith("clocks:")), "clocks: not printed")
    return float(match.group(1)), clocks


def lane_shifts(facts, width):
    shifts = []
    for lane in LANES:
        name = f"lane{lane}_write"
        bus = facts["buses"].get(name)
        if bus is None:
            raise ValueError(f"{facts['path']}: no bus {name}")
        delays, faults = judge_bus(name, bus, width)
        if faults or not delays:
            raise ValueError(f"{facts['path']}: {name}: {'; '.join(faults) or 'no bit timed'}")
        rows = [row for _, _, row in delays]
        worst = max(rows, key=lambda row: row["arrival_late"] + row["setup"] - row["capture_early"])
        shifts.append((lane, worst["arrival_late"] + worst["setup"] - worst["capture_early"], worst))
    return shifts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", default="build/reports/gray_buses.slow.facts",
                        help="slow-corner timing facts of the routed layout")
    parser.add_argument("--bench-log", default="build/tb/test_workload.verilator.log",
                        help="log of the bench's workload run")
    parser.add_argument("--eb-depth", type=int, help="EB_DEPTH that the layout must have")
    parser.add_argument("--bound", type=float, default=BOUND)
    parser.add_argument("--out", default="build/reports/marker_strobe.rpt")
    args = parser.parse_args()

    try:
        figure, clocks = read_bench(args.bench_log)
        facts = read_facts(args.timing)
        if facts["corner"] != "slow":
            raise ValueError(f"{args.timing} holds the {facts['corner']} corner, the slow one is needed")
        depth = facts_depth([facts], args.eb_depth)
        shifts = lane_shifts(facts, bus_width(depth))
        strobe = facts["strobe"]
        if strobe is None or strobe["late"] is None or strobe["clock"] != "core_clk" or not strobe["annotated"]:
            raise ValueError(f"{args.timing}: no timed slot_strobe path from core_clk with parasitics")
    except (OSError, KeyError, ValueError) as error:
        print(f"report_marker_strobe: cannot report: {error}")
        return 2

    lane, shift, _ = max(shifts, key=lambda item: item[1])
    static = shift + strobe["late"]
    total = figure + static
    core_cycles = math.ceil((figure - 2 * LANE_PERIOD) / CORE_PERIOD - 1e-9)
    worst_phase = 2 * LANE_PERIOD + core_cycles * CORE_PERIOD + static
    metastable = worst_phase + CORE_PERIOD
    spec = 2 * LANE_PERIOD + SPEC_CORE_CYCLES * CORE_PERIOD + SPEC_LANE_INSERTION + SPEC_GRAY_DELAY + SPEC_OUTPUT
    bench_hash = hashlib.sha256(Path(args.bench_log).read_bytes()).hexdigest()[:16]

    lines = [
        "Marker-to-strobe latency of pdr",
        f"bound: 2 x {LANE_PERIOD} + 8 x {CORE_PERIOD} = {BOUND:.2f} ns (specification, Marker-to-strobe latency)",
        f"bench: {args.bench_log} (sha256 {bench_hash}), {clocks}",
        f"timing: {args.timing}, slow corner, checkout {facts.get('commit', 'unknown')}, EB_DEPTH {depth}",
    ]
    if "netlist" in facts and "spef" in facts:
        lines.append(f"  netlist {facts['netlist'][0]} (sha256 {facts['netlist'][1]}), "
                     f"parasitics {facts['spef'][0]} (sha256 {facts['spef'][1]})")
    lines += DERIVATION.splitlines() + [""]

    lines.append(f"{'lane':<5} {'worst bit':<32} {'lane clock':>10} {'datapath':>9} {'setup':>6} {'core clock':>10} {'shift':>7}")
    for number, value, bit in shifts:
        lines.append(f"{number:<5} {bit['launch']:<32} {bit['launch_late']:>10.3f} "
                     f"{bit['arrival_late'] - bit['launch_late']:>9.3f} {bit['setup']:>6.3f} "
                     f"{bit['capture_early']:>10.3f} {value:>7.3f}")
    lines.append(f"slot_strobe at its pin from {strobe['register']}: {strobe['late']:.3f} ns after the core clock edge at the pin")
    lines.append("")

    misses = []
    for name, value in (("total", total), ("worst phase with a metastable first stage", metastable)):
        if value > args.bound:
            misses.append(f"{name} {value:.3f} ns over the bound of {args.bound:.2f} ns")
    lines += [
        f"bench figure                      {figure:8.3f} ns",
        f"static part                       {static:8.3f} ns  (lane {lane} {shift:.3f} + slot_strobe {strobe['late']:.3f})",
        f"total                             {total:8.3f} ns  bound {args.bound:.2f}  {'MISS' if total > args.bound else 'met'}",
        f"worst phase                       {worst_phase:8.3f} ns  (2 x {LANE_PERIOD} + {core_cycles} x {CORE_PERIOD} + static)",
        f"  with a metastable first stage   {metastable:8.3f} ns  bound {args.bound:.2f}  "
        f"{'MISS' if metastable > args.bound else 'met'}",
        f"specification's table             {spec:8.3f} ns  ({SPEC_LANE_INSERTION} insertion, {SPEC_GRAY_DELAY} Gray bound, "
        f"{SPEC_OUTPUT} output)",
        f"  with a metastable first stage   {spec + CORE_PERIOD:8.3f} ns",
    ]
    lines += [f"FAIL {miss}" for miss in misses]
    lines.append(f"report_marker_strobe: {len(misses)} misses" if misses else
                 f"report_marker_strobe: within {args.bound:.2f} ns, margin {args.bound - max(total, metastable):.2f} ns")

    for line in lines:
        print(line)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
