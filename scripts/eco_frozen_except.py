#!/usr/bin/env python3
"""Write the [frozen] exceptions of the ECO's configuration from the ECO plan's report.

The release 2.0 cells that the plan removes leave the frozen placement, and
the registers that it adds join the lane clock trees. Both are listed by
name, between the marker lines of the configuration, so that a wildcard never
covers a release 2.0 cell by accident.
"""
import argparse
import re
import sys

BEGIN = "# exceptions written by scripts/eco_frozen_except.py from the ECO plan"
END = "# end of the exceptions"


def section(lines, heading):
    names = []
    inside = False
    for line in lines:
        if line.startswith(heading):
            inside = True
            continue
        if inside and not line.startswith("  "):
            break
        if inside:
            names.append(line.split())
    if not inside:
        raise ValueError(f"no section '{heading}' in the plan report")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report of scripts/eco_patch.py")
    parser.add_argument("--config", required=True, help="configuration to update between the marker lines")
    args = parser.parse_args()

    lines = open(args.report).read().splitlines()
    try:
        removed = [fields[0] for fields in section(lines, "cells removed:")]
        registers = [fields[0] for fields in section(lines, "cells added:") if fields[1:2] and fields[1].startswith("register")]
        declared = re.search(r"^cells removed: (\d+)", "\n".join(lines), re.M)
    except ValueError as error:
        print(f"eco_frozen_except: {error}")
        return 2
    if not declared or int(declared.group(1)) != len(removed) or not registers:
        print("eco_frozen_except: the report's counts do not match its lists")
        return 1

    block = [BEGIN, "except = ["]
    block += [f'    "{name}",' for name in sorted(removed) + sorted(registers)]
    block += ["]", END]
    text = open(args.config).read()
    if BEGIN not in text or END not in text:
        print(f"eco_frozen_except: {args.config} has no marker lines")
        return 2
    head = text[:text.index(BEGIN)]
    tail = text[text.index(END) + len(END):]
    open(args.config, "w").write(head + "\n".join(block) + tail)
    print(f"{len(removed)} removed cells and {len(registers)} added registers written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
