#!/usr/bin/env python3
"""Bench runs on the routed netlist with the delays of an SDF file annotated.

Each run of the bench (one --run, its plusargs joined by commas) is simulated
on the routed netlist with the kit's cell and SRAM models and the SDF file
annotated on the bench's instance of the block. A run passes only when

* the annotation is whole: every CELL entry found with its cell type, every
  IOPATH and TIMINGCHECK entry applied, and every INTERCONNECT entry applied
  except those that end on a physical-only cell that the netlist leaves out
  (antenna diodes, found in the DEF); a wire into an output port whose every
  value rounds to zero at the run's time precision (--precision-ns) may stay
  unapplied where --port-wires names it, since the simulator drops such a
  port wire and its delay is none; instances annotated in part only where a
  macro's model has path rows that its Liberty view lacks, as many as
  --macro-default-rows gives;
  no SDF error;
* the simulation exits 0, the bench prints BENCH PASS and no BENCH FAIL, and no
  error report of the design's own (--error-mark) stands in the log;
* for the skew sweep, every pass printed is aligned (locked on row 0, search
  count 0, EVENTS 000, one packet and one strobe as the model), and the count
  of passes equals the bench's own summary.

The simulator's command line comes from --simulator, a template with {top},
{list}, {seed}, {scope} and {sdf}, and its annotation report is read by the
command --report, which prints the figures as JSON; both are the tool layer's.

Bad inputs, for the check's own test: --rename-instance OLD=NEW runs a copy
of the SDF file in which the CELL entry of instance OLD names NEW instead, and
--expect-fail annotation then passes only when the annotation check rejects
the run. --bad-case CASES/TEST runs the bench on a copy of that case folder
whose first expected result word has bit 0 inverted, and --expect-fail bench
then passes only when the bench's verdict rejects the run. --set-wires FILE
runs a copy of the SDF file in which each wire entry of FILE replaces the
entry with the same two ends, and the run's figures are read from that copy.

The port wires that may stay unapplied are named in the file of --port-wires,
one output port or port bus (result_data[31:0]) a line, each the wire from its
pin buffer (pinbuf_result_data_0/X into result_data[0]). A wire into an output
port that rounds to zero and is not named, or a name without its wire in the
SDF file, stops the run before the simulator starts.

A probe: --stretch-wires GLOB=NS adds NS to both values of every INTERCONNECT
entry that ends on a pin matching GLOB, in a copy of the SDF file. The
simulator's wire delays are inertial, so a stretch longer than the shortest
pulse on that wire swallows the pulse; keep it below that.
"""
import shutil
import argparse
import fnmatch
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PASS_LINE = "BENCH PASS"
FAIL_PREFIX = "BENCH FAIL"
SWEEP_PASS = re.compile(
    r"^skew_sweep: spread (?P<spread>[\d.]+) words, lane (?P<latest>\d) latest, "
    r"lanes at (?P<lanes>[\d. ]+) words, write edge (?P<edge>\d+) ps after a core edge: "
    r"locked on row (?P<row>\d+), search count (?P<search>\d+), EVENTS (?P<events>[0-9a-fA-F]+), "
    r"(?P<packets>\d+) packet and (?P<strobes>\d+) strobe as the model, "
    r"marker to strobe (?P<marker_strobe>[\d.]+) ns$")
SWEEP_SUMMARY = re.compile(r"^skew_sweep: (?P<passes>\d+) passes \((?P<steps>full|decisive)\), (?P<packets>\d+) packets and "
                           r"(?P<strobes>\d+) strobes as the model$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
PORT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
SDF_INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s")
SDF_NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
SDF_HEADER = re.compile(r"^\s*\((DESIGN|VOLTAGE|PROCESS|TEMPERATURE|TIMESCALE|DIVIDER)\s+(.*)\)\s*$")


def fail(message):
    print(f"skew sdf: {message}")
    sys.exit(1)


def sdf_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def sdf_escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_netlist(path):
    text = path.read_text()
    modules = MODULE.findall(text)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist has one")
    instances = {}
    for cell, name in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[name[1:] if name.startswith("\\") else name] = cell
    outputs = set()
    for high, low, name in PORT.findall(text):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                outputs.add(f"{name}[{bit}]")
        else:
            outputs.add(name)
    return modules[0], instances, outputs


def read_def_components(path, names):
    """Master of each named component of the DEF, read from its COMPONENTS section."""
    masters = {}
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    name = sdf_unescape(fields[1])
                    if name in names:
                        masters[name] = fields[2]
    if not inside:
        fail(f"no COMPONENTS section in {path}")
    return masters


# the wire from each named output port's pin buffer
def read_port_wires(path, outputs):
    wires = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for word in line.split("#", 1)[0].split():
            match = re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", word)
            if not match:
                fail(f"{path}:{number}: not a port or port bus: {word}")
            name, high, low = match.groups()
            bits = [None] if high is None else range(min(int(high), int(low or high)), max(int(high), int(low or high)) + 1)
            for bit in bits:
                port = name if bit is None else f"{name}[{bit}]"
                if port not in outputs:
                    fail(f"{path}:{number}: {port} is no output port of the netlist")
                wires[(f"pinbuf_{name}" + ("" if bit is None else f"_{bit}") + "/X", port)] = 0
    return wires


def read_sdf(path, top, instances, outputs, def_path, physical_only, precision_ns, port_wires):
    header = {}
    physical = []
    zero_port = []
    unnamed = []
    interconnects = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            match = SDF_INTERCONNECT.match(line)
            if match:
                interconnects += 1
                ends = [sdf_unescape(end) for end in match.groups()]
                missing = [end.rsplit("/", 1)[0] for end in ends
                           if "/" in end and end.rsplit("/", 1)[0] not in instances]
                if missing:
                    physical.append(missing[-1])
                elif ends[1] in outputs:
                    values = [float(value) for value in SDF_NUMBER.findall(line[match.end():])]
                    if not values:
                        fail(f"{path}: no delay in the wire entry '{line.strip()}'")
                    if tuple(ends) in port_wires:
                        port_wires[tuple(ends)] += 1
                    if all(abs(value) < precision_ns / 2 for value in values):
                        if tuple(ends) in port_wires:
                            zero_port.append(ends[1])
                        else:
                            unnamed.append(" ".join(ends))
                continue
            if not header.get("CELLS"):
                match = SDF_HEADER.match(line)
                if match:
                    header[match.group(1)] = match.group(2).strip().strip('"')
                elif line.strip().startswith("(CELL"):
                    header["CELLS"] = "yes"
    if header.get("DESIGN") != top:
        fail(f"{path} is for design {header.get('DESIGN')}, the netlist's top is {top}")
    if unnamed:
        fail(f"{path} has {len(unnamed)} {'wire' if len(unnamed) == 1 else 'wires'} into output ports that round "
             f"to zero and that the port wire list does not name: {', '.join(unnamed[:5])}"
             f"{' ...' if len(unnamed) > 5 else ''}")
    absent = [" ".join(ends) for ends, count in port_wires.items() if count != 1]
    if absent:
        fail(f"the port wire list names {len(absent)} wires that {path} does not hold once: "
             f"{', '.join(absent[:5])}{' ...' if len(absent) > 5 else ''}")
    # an entry that ends on an instance missing from the netlist must be a
    # physical-only cell of the layout; any other name is a fault of the file
    masters = read_def_components(def_path, set(physical)) if physical else {}
    for instance in sorted(set(physical)):
        master = masters.get(instance)
        if master is None or not any(fnmatch.fnmatchcase(master, pattern) for pattern in physical_only):
            fail(f"{path} has a wire to {instance}, which is neither in the netlist nor a physical-only cell "
                 f"of the layout (DEF master {master})")
    return header, interconnects, physical, zero_port


def rename_instance(source, target, old, new):
    old_entry = f"(INSTANCE {sdf_escape(old)})"
    text = source.read_text()
    count = text.count(old_entry)
    if count != 1:
        fail(f"the bad input needs one CELL entry of {old} in {source}, it has {count}")
    target.write_text(text.replace(old_entry, f"(INSTANCE {sdf_escape(new)})"))


def stretch_wires(source, target, pattern, added_ns):
    count = 0
    with open(source, errors="replace") as handle, open(target, "w") as out:
        for line in handle:
            match = SDF_INTERCONNECT.match(line)
            if match and fnmatch.fnmatchcase(sdf_unescape(match.group(2)), pattern):
                head, tail = line.split(match.group(2), 1)
                tail = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group(0)) + added_ns:.4f}", tail)
                line = head + match.group(2) + tail
                count += 1
            out.write(line)
    if count == 0:
        fail(f"no wire of {source} ends on a pin matching {pattern}")
    return count


def set_wires(source, target, entries):
    wires = {}
    for line in entries.read_text().splitlines():
        match = SDF_INTERCONNECT.match(line)
        if match:
            wires[match.groups()] = line.strip()
        elif line.strip():
            fail(f"{entries}: not a wire entry: '{line.strip()}'")
    if not wires:
        fail(f"no wire entry in {entries}")
    found = dict.fromkeys(wires, 0)
    with open(source, errors="replace") as handle, open(target, "w") as out:
        for line in handle:
            match = SDF_INTERCONNECT.match(line)
            if match and match.groups() in wires:
                found[match.groups()] += 1
                line = line[:len(line) - len(line.lstrip())] + wires[match.groups()] + "\n"
            out.write(line)
    missing = [" ".join(ends) for ends, count in found.items() if count != 1]
    if missing:
        fail(f"{source} must hold each wire of {entries} once: {', '.join(missing)}")
    return len(wires)


def bad_case(source, target):
    if not (source / "expect.hex").is_file():
        fail(f"no expect.hex in {source}")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    words = (target / "expect.hex").read_text().splitlines()
    if not words:
        fail(f"{source}/expect.hex is empty")
    words[0] = f"{int(words[0], 16) ^ 1:0{len(words[0])}x}"
    (target / "expect.hex").write_text("\n".join(words) + "\n")


def simulate(template, fields, log_path, timeout):
    command = shlex.split(template.format(**fields))
    if not command:
        fail("no simulator command")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except FileNotFoundError:
            fail(f"the simulator {command[0]} is not installed")
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past {timeout} s, see {log_path}")
    return code, time.monotonic() - start, log_path.read_text(errors="replace").splitlines()


def annotation_faults(report_command, log_path, sdf, scope, expected):
    command = shlex.split(report_command) + [str(log_path)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        return [f"the annotation report could not be read: {result.stderr.strip()}"], None
    try:
        report = json.loads(result.stdout)
    except json.JSONDecodeError:
        return ["the annotation report is not JSON"], None
    faults = [f"SDF error: {text}" for text in report["errors"]]
    files = report["files"]
    if len(files) != 1:
        return faults + [f"{len(files)} annotation summaries, expected one"], None
    figures = files[0]
    if Path(figures["file"]).resolve() != sdf.resolve():
        faults.append(f"the summary is of {figures['file']}, not {sdf}")
    if figures["corner"] != "max" or figures["scope"] != scope:
        faults.append(f"annotated as {figures['corner']} on {figures['scope']}, expected max on {scope}")
    wanted = {
        "cells_matched": figures["cells"],
        "cells_not_found": 0,
        "celltype_mismatches": 0,
        "iopaths_applied": figures["iopaths"],
        "checks_applied": figures["checks"],
        "interconnects_unresolved": expected["physical"],
        "interconnects_applied": (figures["interconnects"] - expected["physical"] - expected["zero_port"],
                                  figures["interconnects"] - expected["physical"]),
        "not_applied_warning": expected["physical"],
        "skipped": 0,
        "parse_errors": 0,
        "instances_unannotated": 0,
        "instances_partial": expected["partial"],
        "default_rows": expected["default_rows"],
        "timing_check_violations": 0,
    }
    for key, value in wanted.items():
        seen = report.get(key, figures.get(key))
        if isinstance(value, tuple):
            if seen is None or not value[0] <= seen <= value[1]:
                faults.append(f"{key} {seen}, expected {value[0]} to {value[1]}")
        elif seen != value:
            faults.append(f"{key} {seen}, expected {value}")
    return faults, figures


def bench_faults(code, log, error_mark, testbench):
    faults = []
    if code != 0:
        faults.append(f"the simulation exited {code}")
    if PASS_LINE not in log:
        faults.append("no BENCH PASS")
    faults += [line for line in log if line.startswith(FAIL_PREFIX)][:1]
    if error_mark:
        errors = [line for line in log if line.startswith(error_mark) and testbench.name not in line]
        if errors:
            faults.append(f"{len(errors)} error reports, the first: {errors[0].strip()}")
    return faults


def sweep_passes(log):
    passes = [match.groupdict() for match in map(SWEEP_PASS.match, log) if match]
    summary = [match.groupdict() for match in map(SWEEP_SUMMARY.match, log) if match]
    faults = []
    if not summary:
        faults.append("no summary line of the skew sweep")
    elif int(summary[-1]["passes"]) != len(passes):
        faults.append(f"the bench counts {summary[-1]['passes']} passes, {len(passes)} pass lines were read")
    for record in passes:
        record["aligned"] = (record["row"] == "0" and record["search"] == "0" and int(record["events"], 16) == 0
                             and record["packets"] == "1" and record["strobes"] == "1")
        if not record["aligned"]:
            faults.append(f"pass at spread {record['spread']} words, lane {record['latest']} latest, not aligned")
    return passes, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--sdf", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--library", type=Path, action="append", default=[])
    parser.add_argument("--model", type=Path, action="append", default=[])
    parser.add_argument("--testbench", type=Path, required=True)
    parser.add_argument("--include", type=Path, action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--run", action="append", required=True)
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--error-mark")
    parser.add_argument("--physical-only", action="append", default=[])
    parser.add_argument("--precision-ns", type=float, default=0.001)
    parser.add_argument("--port-wires", type=Path, required=True)
    parser.add_argument("--macro-default-rows", action="append", default=[])
    parser.add_argument("--rename-instance")
    parser.add_argument("--bad-case", type=Path)
    parser.add_argument("--set-wires", type=Path)
    parser.add_argument("--stretch-wires", action="append", default=[])
    parser.add_argument("--expect-fail", choices=["annotation", "bench"])
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.sdf, args.def_path, args.testbench, args.port_wires] + args.library + args.model:
        if not path.is_file():
            fail(f"no file at {path}")
    args.out.mkdir(parents=True, exist_ok=True)

    sdf = args.sdf
    if args.rename_instance:
        old, new = args.rename_instance.split("=")
        sdf = args.out / "renamed.sdf"
        rename_instance(args.sdf, sdf, old, new)
        print(f"bad input: {sdf}, the CELL entry of {old} renamed {new}")
    if args.set_wires:
        copy = args.out / "wires_set.sdf"
        count = set_wires(sdf, copy, args.set_wires)
        sdf = copy
        print(f"input: {sdf}, {count} wire entries set from {args.set_wires}")
    for index, entry in enumerate(args.stretch_wires):
        pattern, added = entry.rsplit("=", 1)
        stretched = args.out / f"stretched{index}.sdf"
        count = stretch_wires(sdf, stretched, pattern, float(added))
        sdf = stretched
        print(f"probe: {sdf}, {added} ns added to the {count} wires that end on {pattern}")

    # the figures are those of the file that the simulator reads
    top, instances, outputs = read_netlist(args.netlist)
    port_wires = read_port_wires(args.port_wires, outputs)
    header, interconnects, physical, zero_port = read_sdf(sdf, top, instances, outputs, args.def_path,
                                                          args.physical_only, args.precision_ns, port_wires)
    print(f"SDF {sdf}: design {header.get('DESIGN')}, voltage {header.get('VOLTAGE')}, "
          f"temperature {header.get('TEMPERATURE')}, time scale {header.get('TIMESCALE')}")
    print(f"netlist {args.netlist}: {len(instances)} instances; {interconnects} wire entries in the SDF, "
          f"{len(physical)} of them to physical-only cells ({', '.join(sorted(set(physical))) or 'none'}), "
          f"{len(zero_port)} into output ports with a delay that rounds to zero at {args.precision_ns} ns, "
          f"each named in {args.port_wires} ({len(port_wires)} named)")

    # macros whose models have path rows that their Liberty views lack
    partial = 0
    default_rows = 0
    for entry in args.macro_default_rows:
        cell, rows = entry.split("=")
        count = sum(1 for master in instances.values() if master == cell)
        if count == 0:
            fail(f"--macro-default-rows names {cell}, which the netlist does not use")
        partial += count
        default_rows += count * int(rows)
    expected = {"physical": len(physical), "zero_port": len(zero_port), "partial": partial, "default_rows": default_rows}

    extra_plusargs = []
    if args.bad_case:
        cases = args.out / "cases"
        bad_case(args.bad_case, cases / args.bad_case.name)
        extra_plusargs.append(f"cases={cases}")
        print(f"bad input: {cases / args.bad_case.name}, a copy of {args.bad_case} whose first expected word "
              f"has bit 0 inverted")

    lines = [f"+incdir+{path.resolve()}" for path in args.include]
    lines += [f"-v {path.resolve()}" for path in args.library]
    lines += [str(path.resolve()) for path in args.model + [args.netlist, args.testbench]]
    file_list = args.out / "sources.f"
    file_list.write_text("\n".join(lines) + "\n")

    status = {"annotation": [], "bench": []}
    summary = []
    for run in args.run:
        plusargs = run.split(",") + extra_plusargs
        name = "_".join(plusarg.replace("=", "_").replace("/", "-") for plusarg in run.split(","))
        test = next((plusarg.split("=", 1)[1] for plusarg in plusargs if plusarg.startswith("test=")), None)
        log_path = args.out / f"{name}.log"
        fields = {"top": args.top, "list": file_list, "seed": args.seed, "scope": args.scope, "sdf": sdf.resolve()}
        template = args.simulator + "".join(f" +{plusarg}" for plusarg in plusargs) + f" +period_ns={args.period_ns}"
        code, seconds, log = simulate(template, fields, log_path, args.timeout)
        annotation, figures = annotation_faults(args.report, log_path, sdf, args.scope, expected)
        bench = bench_faults(code, log, args.error_mark, args.testbench)
        passes = []
        if test == "skew_sweep":
            passes, sweep = sweep_passes(log)
            bench += sweep
        for line in log:
            if test and line.startswith(f"{test}:") and not SWEEP_PASS.match(line):
                print(f"  {line}")
        for record in passes:
            print(f"  spread {record['spread']} words, lane {record['latest']} latest, lanes at {record['lanes']}, "
                  f"write edge {record['edge']} ps after a core edge: row {record['row']}, search {record['search']}, "
                  f"EVENTS {record['events']}, {'aligned' if record['aligned'] else 'NOT ALIGNED'}")
        if figures:
            print(f"  annotation: {figures['cells_matched']}/{figures['cells']} cells, "
                  f"{figures['iopaths_applied']}/{figures['iopaths']} paths, "
                  f"{figures['interconnects_applied']}/{figures['interconnects']} wires, "
                  f"{figures['checks_applied']}/{figures['checks']} timing checks (off in the run), "
                  f"{figures['instances_partial']} instances in part with {figures['default_rows']} path rows "
                  f"at the model's value, {figures['negative_clamped']} negative delays clamped")
        verdict = "pass" if not annotation and not bench else "FAIL"
        print(f"{run}: {verdict}, simulation {seconds:.1f} s, exit {code}, log {log_path}")
        for fault in annotation:
            print(f"  annotation fault: {fault}")
        for fault in bench:
            print(f"  bench fault: {fault}")
        status["annotation"] += annotation
        status["bench"] += bench
        summary.append({"run": run, "verdict": verdict, "seconds": round(seconds, 1), "exit": code,
                        "annotation": figures, "annotation_faults": annotation, "bench_faults": bench,
                        "passes": passes})
    (args.out / "summary.json").write_text(json.dumps({"sdf": str(sdf), "header": header, "expected": expected,
                                                        "runs": summary}, indent=1) + "\n")

    if args.expect_fail:
        if not status[args.expect_fail]:
            fail(f"the bad input was not rejected: no {args.expect_fail} fault")
        print(f"skew sdf: the bad input is rejected with {len(status[args.expect_fail])} {args.expect_fail} faults, as expected")
        return
    if status["annotation"] or status["bench"]:
        fail("FAIL")
    print(f"skew sdf: PASS, {len(args.run)} runs")


if __name__ == "__main__":
    main()
