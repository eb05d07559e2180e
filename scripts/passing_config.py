#!/usr/bin/env python3
"""Write a sign-off configuration of the block that leaves out the bench runs
listed as failing in signoff/pending (rows NAME:bench:run/RUN).

The sign-off's coverage and mutant checks need every run of the bench to pass.
While a run is a listed miss, this configuration measures coverage and mutants
on the runs that pass, so that gaps in the tests are found and answered. It is
not the sign-off: the block's own configuration keeps every run, and its
coverage and mutant rows stay open until the listed run passes.

Usage: passing_config.py CONFIG OUT_DIR
"""

import json
import pathlib
import re
import sys


def failing_runs(pending_path, name):
    """Run names of the rows NAME:bench:run/RUN in the pending list."""
    runs = []
    for number, line in enumerate(pending_path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        match = re.fullmatch(re.escape(name) + r":bench:run/(\S+)", key)
        if match:
            runs.append(match.group(1))
    return runs


def run_name(plusargs):
    """The sign-off's name of a run: its plusargs without '+', joined by ','."""
    return ",".join(word.lstrip("+") for word in plusargs.split())


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    config = pathlib.Path(sys.argv[1])
    out_dir = pathlib.Path(sys.argv[2])
    name = config.stem
    text = config.read_text()

    match = re.search(r'^design\s*=\s*"([^"]+)"\s*$', text, re.MULTILINE)
    if not match:
        sys.exit(f"FAIL {config}: no design = line")
    design_path = pathlib.Path(match.group(1))
    design = json.loads(design_path.read_text())

    failing = failing_runs(config.parent / "pending", name)
    runs = design["bench"]["plusargs"]
    names = [run_name(plusargs) for plusargs in runs]
    for run in failing:
        if run not in names:
            sys.exit(f"FAIL signoff/pending lists run {run}, which the bench does not have")
    kept = [plusargs for plusargs, run in zip(runs, names) if run not in failing]
    if not kept:
        sys.exit("FAIL no run of the bench is left")

    out_dir.mkdir(parents=True, exist_ok=True)
    design["bench"]["plusargs"] = kept
    out_design = out_dir / "design.json"
    out_design.write_text(json.dumps(design, indent=1) + "\n")

    # same limits, settings and exclusions; another name, so that the block's
    # pending rows do not apply to it
    lines = []
    for line in text.splitlines():
        if re.match(r"^design\s*=", line):
            line = f'design = "{out_design}"'
        lines.append(line)
    top_level = []
    for line in lines:
        if line.startswith("["):
            break
        top_level.append(line)
    if any(re.match(r"^name\s*=", line) for line in top_level):
        sys.exit(f"FAIL {config} sets a name; this script expects the file's name")
    lines.insert(1, f'name = "{name}-passing"')
    out_config = out_dir / f"{name}-passing.toml"
    out_config.write_text(
        "# written by scripts/passing_config.py from " + str(config) + "; not the sign-off\n"
        + "\n".join(lines) + "\n")

    print(f"{out_config}: {len(kept)} of {len(runs)} runs; left out: {', '.join(failing) or 'none'}")


if __name__ == "__main__":
    main()
