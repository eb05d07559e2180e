#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# the specification's limits in ns: skew, insertion delay
LIMITS = {
    "core_clk": (0.6, 2.7),
    "lane0_clk": (0.5, 2.7),
    "lane1_clk": (0.5, 2.7),
    "lane2_clk": (0.5, 2.7),
    "lane3_clk": (0.5, 2.7),
}
CORNERS = ("slow", "fast")

# four single-port macros with one clock pin, four two-port macros with two
CORE_MACRO_PINS = 12


def read_report(path):
    trees = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) % 2 or words[0] != "clock":
            raise ValueError(f"{path}:{number}: not a tree line: {line}")
        fields = dict(zip(words[0::2], words[1::2]))
        key = (fields["clock"], fields["corner"])
        trees[key] = {
            "sinks": int(fields["sinks"]),
            "macro_pins": int(fields["macro_pins"]),
            "skew": float(fields["skew_ns"]),
            "insertion": float(fields["insertion_ns"]),
            "min": float(fields["min_ns"]),
        }
    return trees


# scan flops of each clock's chains, from the layout's chain report
def read_chains(path):
    flops = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
        raise ValueError(f"{path}: not a chain report")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if len(words) != 6 or not words[0].isdigit() or not words[2].isdigit():
            raise ValueError(f"{path}:{number}: not a chain line: {line}")
        flops[words[1]] = flops.get(words[1], 0) + int(words[2])
    if not flops:
        raise ValueError(f"{path}: no chains")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="clock tree report of the layout flow")
    parser.add_argument("--chains", required=True, help="scan chain report of the same layout")
    args = parser.parse_args()

    try:
        trees = read_report(args.report)
        chains = read_chains(args.chains)
    except (OSError, KeyError, ValueError) as error:
        print(f"check_clock_trees: cannot check: {error}")
        return 2

    misses = []
    print(f"{'clock':<10} {'corner':<6} {'sinks':>6} {'srams':>5} {'min':>7} {'skew':>7} {'limit':>6} "
          f"{'insertion':>9} {'limit':>6}  result")
    clocks = list(LIMITS) + sorted(({clock for clock, _ in trees} | set(chains)) - set(LIMITS))
    for clock in clocks:
        for corner in CORNERS:
            tree = trees.get((clock, corner))
            if tree is None:
                print(f"{clock:<10} {corner:<6} {'-':>6} {'-':>5} {'-':>7} {'-':>7} {'':>6} {'-':>9} {'':>6}  MISSING")
                misses.append(f"{clock} at the {corner} corner is not in the report")
                continue
            skew_limit, insertion_limit = LIMITS.get(clock, (None, None))
            faults = []
            if skew_limit is not None and tree["skew"] > skew_limit:
                faults.append(f"skew {tree['skew']:.3f} ns over {skew_limit} ns")
            if insertion_limit is not None and tree["insertion"] > insertion_limit:
                faults.append(f"insertion {tree['insertion']:.3f} ns over {insertion_limit} ns")
            if clock == "core_clk" and tree["macro_pins"] != CORE_MACRO_PINS:
                faults.append(f"{tree['macro_pins']} SRAM clock pins, {CORE_MACRO_PINS} expected")

            # every register of a domain is on its tree and on one of its chains
            expected = chains.get(clock, 0) + tree["macro_pins"]
            if tree["sinks"] != expected:
                faults.append(f"{tree['sinks']} sinks, {expected} expected "
                              f"({chains.get(clock, 0)} scan flops on its chains and {tree['macro_pins']} SRAM clock pins)")
            result = "MISS" if faults else ("no limit" if skew_limit is None else "met")
            print(f"{clock:<10} {corner:<6} {tree['sinks']:>6} {tree['macro_pins']:>5} {tree['min']:>7.3f} "
                  f"{tree['skew']:>7.3f} {skew_limit or '':>6} {tree['insertion']:>9.3f} {insertion_limit or '':>6}  {result}")
            misses.extend(f"{clock} at the {corner} corner: {fault}" for fault in faults)

    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        print(f"check_clock_trees: {len(misses)} misses")
        return 1
    print("check_clock_trees: every tree within its skew and insertion limits at both corners, "
          "with the sinks of its chains and SRAMs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
