#!/usr/bin/env python3
import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

PASS_LINE = "RESET X PASS"
FAIL_LINE = "RESET X FAIL"


def fail(message):
    print(f"reset x: {message}")
    sys.exit(1)


def simulate(template, file_list, seed, log_path, timeout):
    command = shlex.split(template.format(top="reset_x_tb", list=file_list, seed=seed))
    if not command:
        fail("no simulator command")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        fail(f"the simulator {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {timeout} s, see {log_path}")
    return code, time.monotonic() - start, log_path.read_text(errors="replace").splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", type=Path, action="append", default=[])
    parser.add_argument("--include", type=Path, action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--model", type=Path, action="append", default=[])
    parser.add_argument("--library", type=Path, action="append", default=[])
    parser.add_argument("--testbench", type=Path, required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--run-ns", type=int, default=60000)
    parser.add_argument("--skip-reset")
    parser.add_argument("--error-mark")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    if not args.source:
        fail("no design sources given")
    for path in args.source + args.model + args.library + [args.testbench]:
        if not path.is_file():
            fail(f"no file at {path}")
    args.out.mkdir(parents=True, exist_ok=True)

    lines = [f"+incdir+{path.resolve()}" for path in args.include]
    lines += [f"+define+{define}" for define in args.define]
    lines += [f"-v {path.resolve()}" for path in args.library]
    lines += [str(path.resolve()) for path in args.model + args.source + [args.testbench]]
    lines += [f"+seed={args.seed}", f"+run_ns={args.run_ns}"]
    if args.skip_reset:
        lines.append(f"+skip_reset={args.skip_reset}")
    file_list = args.out / "sources.f"
    file_list.write_text("\n".join(lines) + "\n")

    log_path = args.out / "sim.log"
    code, seconds, log = simulate(args.simulator, file_list, args.seed, log_path, args.timeout)
    for line in log:
        if line.startswith(("checked ", "unknown ", "RESET X", "no read")) or "never" in line:
            print(line)
    print(f"simulation {seconds:.1f} s, exit {code}, log {log_path}")

    # errors that the design's own assertions raise count against the run too
    if args.error_mark:
        errors = [at for at, line in enumerate(log) if line.startswith(args.error_mark)
                  and args.testbench.name not in line]
        if errors:
            print(f"{len(errors)} errors from the design, the first of each kind:")
            kinds = {}
            for at in errors:
                kinds.setdefault(log[at].strip(), at)
            for at in list(kinds.values())[:8]:
                print("  " + " ".join(line.strip() for line in log[at:at + 2]))

    passed = code == 0 and PASS_LINE in log and FAIL_LINE not in log
    if not args.skip_reset:
        if not passed:
            fail("FAIL")
        return

    # with one reset left out the run must complete and see an unknown output
    if passed or code == 0 or FAIL_LINE not in log or not any(line.startswith("unknown ") for line in log):
        fail(f"no unknown output was seen with {args.skip_reset} never asserted")
    print(f"reset x: an unknown output was seen with {args.skip_reset} never asserted, as expected")


if __name__ == "__main__":
    main()
