#!/usr/bin/env python3
import argparse
import fnmatch
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 8
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w\[\]\.$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PASS_LINE = "SCAN SHIFT PASS"
FAIL_LINE = "SCAN SHIFT FAIL"


def fail(message):
    print(f"scan shift: {message}")
    sys.exit(1)


def read_chains(report):
    if not report.is_file():
        fail(f"no chain report at {report}")
    chains = {}
    for line in report.read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0].isdigit():
            chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]),
                                      "first": fields[4], "last": fields[5]}
    if not chains:
        fail(f"no chains in {report}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"chains {sorted(chains)} in {report}, expected 0 to {CHAINS - 1}")
    return chains


def read_netlist(path):
    if not path.is_file():
        fail(f"no netlist at {path}")
    text = path.read_text()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = {"cell": cell, "pins": pins, "span": match.span(3)}
    return text, instances


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def instance_name(name, instances):
    for key in (name, "\\" + name):
        if key in instances:
            return key
    return None


def write_taps(chains, instances, path):
    lines = []
    for index, chain in chains.items():
        for end in ("first", "last"):
            if instance_name(chain[end], instances) is None:
                fail(f"chain {index}: {end} flop {chain[end]} is not in the netlist")
            lines.append(f"assign {end}_q[{index}] = dut.{escaped(chain[end])}.Q;")
    path.write_text("\n".join(lines) + "\n")


# the flop that drives a net, through buffers and delay cells
def scan_driver(net, drivers, instances):
    while net in drivers:
        name, pin = drivers[net]
        cell = instances[name]
        if pin == "Q":
            return name
        if set(cell["pins"]) != {"A", "X"}:
            return None
        net = cell["pins"]["A"]
    return None


# reconnect the scan input of the flop halfway along a chain to the scan input
# of its predecessor, so that the predecessor drops out and the chain is one short
def cut_chain(text, instances, chain, out_path):
    drivers = {}
    for name, cell in instances.items():
        for pin in ("Q", "X", "Y"):
            if pin in cell["pins"]:
                drivers[cell["pins"][pin]] = (name, pin)

    flop = instance_name(chain["last"], instances)
    if flop is None:
        fail(f"last flop {chain['last']} is not in the netlist")
    for _ in range(chain["length"] // 2):
        predecessor = scan_driver(instances[flop]["pins"]["SCD"], drivers, instances)
        if predecessor is None:
            fail(f"cannot follow the chain back from {flop}")
        flop = predecessor
    predecessor = scan_driver(instances[flop]["pins"]["SCD"], drivers, instances)
    if predecessor is None:
        fail(f"cannot follow the chain back from {flop}")

    start, end = instances[flop]["span"]
    body = text[start:end]
    old_net = instances[flop]["pins"]["SCD"]
    new_net = instances[predecessor]["pins"]["SCD"]
    connection = new_net + " " if new_net.startswith("\\") else new_net
    body, count = re.subn(r"\.SCD\(\s*" + re.escape(old_net) + r"\s*\)", lambda _: f".SCD({connection})", body)
    if count != 1:
        fail(f"cannot reconnect the scan input of {flop}")
    out_path.write_text(text[:start] + body + text[end:])
    print(f"cut: {flop.strip()} now shifts from {new_net.strip()}, {predecessor.strip()} is left out")


def simulate(template, file_list, seed, log_path, timeout):
    command = shlex.split(template.format(top="scan_shift_tb", list=file_list, seed=seed))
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
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--testbench", type=Path, required=True)
    parser.add_argument("--model", type=Path, action="append", default=[])
    parser.add_argument("--library", type=Path, action="append", default=[])
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--scan-cell", default="sg13g2_sdfrbpq_*")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--cut-chain", type=int)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    text, instances = read_netlist(args.netlist)

    # every scan flop must sit on a chain of the report
    flops = sum(1 for cell in instances.values() if fnmatch.fnmatch(cell["cell"], args.scan_cell))
    chained = sum(chain["length"] for chain in chains.values())
    if flops == 0:
        fail(f"no {args.scan_cell} flops in {args.netlist}")
    if flops != chained:
        fail(f"{flops} scan flops in the netlist, {chained} on the chains of the report")
    for index, chain in chains.items():
        print(f"chain {index}  {chain['clock']:<10} {chain['length']:>5} flops  {chain['first']} .. {chain['last']}")

    netlist = args.netlist.resolve()
    if args.cut_chain is not None:
        if args.cut_chain not in chains:
            fail(f"no chain {args.cut_chain} to cut")
        netlist = (args.out / "netlist_cut.v").resolve()
        cut_chain(text, instances, chains[args.cut_chain], netlist)
    write_taps(chains, instances, args.out / "scan_taps.svh")

    for path in args.model + args.library:
        if not path.is_file():
            fail(f"no model at {path}")
    sources = [f"+incdir+{args.out.resolve()}"]
    sources += [f"+define+{define}" for define in args.define]
    sources += [f"-v {path.resolve()}" for path in args.library]
    sources += [str(path.resolve()) for path in args.model]
    sources += [str(netlist), str(args.testbench.resolve())]
    sources += [f"+length{index}={chain['length']}" for index, chain in chains.items()]
    sources += [f"+seed={args.seed}"]
    file_list = args.out / "sources.f"
    file_list.write_text("\n".join(sources) + "\n")

    log_path = args.out / "sim.log"
    code, seconds, log = simulate(args.simulator, file_list, args.seed, log_path, args.timeout)
    for line in log:
        if line.startswith(("chain ", "SCAN SHIFT")):
            print(line)
    print(f"simulation {seconds:.1f} s, exit {code}, log {log_path}")

    passed = code == 0 and any(line.startswith(PASS_LINE) for line in log) \
        and not any(line.startswith(FAIL_LINE) for line in log)
    if args.cut_chain is None:
        if not passed:
            fail("FAIL")
        return

    # a cut chain must fail alone, one cycle short, in a run that completed
    index = args.cut_chain
    short = chains[index]["length"] - 1
    failed = {int(match) for line in log for match in re.findall(r"^chain (\d+)\s+length \d+\s+FAIL", line)}
    if passed or code == 0 or failed != {index}:
        fail(f"the cut chain {index} was not the one failure (failed chains {sorted(failed)}, exit {code})")
    if f"chain {index}  the pattern leaves after {short} shift cycles" not in log:
        fail(f"chain {index} was not seen one cycle short")
    print(f"scan shift: chain {index} cut as expected, {short} cycles in place of {short + 1}")


if __name__ == "__main__":
    main()
