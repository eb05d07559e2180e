#!/usr/bin/env python3
"""Read the simulator's SDF annotation report from a run's log.

The simulator prints one summary line for each SDF file it annotates, a
warning when entries were left out, an error when it cannot read the file, and
a count of timing-check violations at the end. This script turns those lines
into plain figures, one JSON object on stdout, so that the project's checks
never parse the simulator's own words:

    python3 tools/sdf_annotation.py LOG

It exits 2 when the log has no summary line, or a summary line that it cannot
read in full, so that a changed report never passes as a clean one.
"""
import json
import re
import sys

SUMMARY = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<corner>\w+), scope (?P<scope>[^)]+)\): "
    r"cells (?P<cells_matched>\d+)/(?P<cells>\d+) matched \((?P<cells_not_found>\d+) not found, "
    r"(?P<celltype_mismatches>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<iopaths>\d+) \((?P<iopaths_applied>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<interconnects>\d+) \((?P<interconnects_applied>\d+) applied, "
    r"(?P<interconnects_unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); "
    r"empty selected delval components (?P<empty_values>\d+); "
    r"negative delays clamped (?P<negative_clamped>\d+); "
    r"skipped constructs (?P<skipped>\d+); "
    r"parse errors (?P<parse_errors>\d+); "
    r".*coverage: (?P<instances_full>\d+) of (?P<instances>\d+) annotatable instances fully annotated "
    r"\((?P<instances_partial>\d+) partial, (?P<instances_unannotated>\d+) not, "
    r"(?P<default_rows>\d+) path rows at default\)")
NOT_APPLIED = re.compile(r"^poppy: warning: (?P<file>\S+): (?P<count>\d+) entries were not applied")
ERROR = re.compile(r"^poppy: error: (?P<text>.*)")
VIOLATIONS = re.compile(r"^\[tchk\] timing checks \((?P<mode>[^,]+), unit \w+\): (?P<count>\d+) violation")


def main():
    if len(sys.argv) != 2:
        print("usage: sdf_annotation.py LOG", file=sys.stderr)
        sys.exit(2)
    result = {"files": [], "errors": [], "timing_check_violations": None}
    not_applied = {}
    for line in open(sys.argv[1], errors="replace"):
        line = line.rstrip("\n")
        match = SUMMARY.match(line)
        if match:
            figures = {key: (value if key in ("file", "corner", "scope") else int(value))
                       for key, value in match.groupdict().items()}
            figures["corner"] = figures["corner"].lower()
            result["files"].append(figures)
            continue
        if line.startswith("[sdf]"):
            print(f"sdf_annotation: a summary line that this script cannot read: {line[:200]}", file=sys.stderr)
            sys.exit(2)
        match = NOT_APPLIED.match(line)
        if match:
            not_applied[match["file"]] = int(match["count"])
            continue
        match = ERROR.match(line)
        if match:
            result["errors"].append(match["text"])
            continue
        match = VIOLATIONS.match(line)
        if match:
            result["timing_check_violations"] = int(match["count"])
    for figures in result["files"]:
        figures["not_applied_warning"] = not_applied.pop(figures["file"], 0)
    result["errors"] += [f"{count} entries of {name} not applied, and no summary for it"
                         for name, count in not_applied.items()]
    print(json.dumps(result, indent=1))
    if not result["files"] and not result["errors"]:
        print("sdf_annotation: no annotation summary in the log", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
