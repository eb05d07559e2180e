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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="clock tree report of the layout flow")
    args = parser.parse_args()

    try:
        trees = read_report(args.report)
    except (OSError, KeyError, ValueError) as error:
        print(f"check_clock_trees: cannot check: {error}")
        return 2

    misses = []
    print(f"{'clock':<10} {'corner':<6} {'sinks':>6} {'srams':>5} {'min':>7} {'skew':>7} {'limit':>6} "
          f"{'insertion':>9} {'limit':>6}  result")
    clocks = list(LIMITS) + sorted({clock for clock, _ in trees} - set(LIMITS))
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
            result = "no limit" if skew_limit is None else ("MISS" if faults else "met")
            print(f"{clock:<10} {corner:<6} {tree['sinks']:>6} {tree['macro_pins']:>5} {tree['min']:>7.3f} "
                  f"{tree['skew']:>7.3f} {skew_limit or '':>6} {tree['insertion']:>9.3f} {insertion_limit or '':>6}  {result}")
            misses.extend(f"{clock} at the {corner} corner: {fault}" for fault in faults)

    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        print(f"check_clock_trees: {len(misses)} misses")
        return 1
    print("check_clock_trees: every tree within its skew and insertion limits at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
