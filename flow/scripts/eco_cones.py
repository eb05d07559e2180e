#!/usr/bin/env python3
"""Write the new registers of a patched synthesis, and the logic in front of them, as ECO edits."""
import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
REGISTER_MASTER = re.compile(r"^sg13g2_s?dfrbp")


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_outputs(liberty_files):
    outputs = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    body = text[text.index(");") + 2:]
    instances = {}
    for master, instance, pins in STATEMENT.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instances[name(instance)] = (master, {pin: name(net) for pin, net in CONNECTION.findall(pins) if net})
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--frozen", required=True, help="final netlist of the frozen layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of edits")
    arguments = parser.parse_args()

    outputs = read_outputs(arguments.liberty)
    patched = read_netlist(arguments.patched)
    frozen = read_netlist(arguments.frozen)

    driver = {}
    for instance, (master, pins) in patched.items():
        if master not in outputs:
            sys.exit("no Liberty cell %s for %s" % (master, instance))
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net] = (instance, pin)

    registers = {instance for instance, (master, _) in patched.items() if REGISTER_MASTER.match(master)}
    frozen_registers = {instance for instance, (master, _) in frozen.items() if REGISTER_MASTER.match(master)}
    new_registers = sorted(registers - frozen_registers)
    if not new_registers:
        sys.exit("the patched synthesis has no register that the frozen layout lacks")

    # logic in front of each new register, back to registers and ports
    cone = set()
    boundary = {}
    pending = [patched[register][1]["D"] for register in new_registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            sys.exit("constant %s in front of a new register" % net)
        if net not in driver:
            boundary[net] = ("port", net)
            continue
        instance, pin = driver[net]
        master, pins = patched[instance]
        if instance in registers:
            boundary[net] = ("register", instance, pin)
            continue
        cone.add(instance)
        pending.extend(net for pin_name, net in pins.items() if pin_name not in outputs[master])

    for net, place in boundary.items():
        if place[0] == "register" and place[1] not in new_registers and place[1] not in frozen_registers:
            sys.exit("register %s in front of a new register is in neither netlist" % place[1])

    def target(net):
        place = boundary.get(net)
        if place is None:
            return "eco eco_" + net
        if place[0] == "port":
            return "port " + net
        return "register %s %s" % (place[1], place[2])

    lines = ["# written by flow/scripts/eco_cones.py from %s" % arguments.patched]
    for register in new_registers:
        master, pins = patched[register]
        lines.append("eco_register %s %s %s" % (braced(register), master, braced(pins["Q"])))
    for instance in sorted(cone):
        master, pins = patched[instance]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                connections.append(braced("%s eco %s" % (pin, braced("eco_" + net))))
            else:
                kind, *rest = target(net).split(" ", 1)
                connections.append(braced("%s %s %s" % (pin, kind, braced(rest[0]))))
        lines.append("eco_gate %s %s {%s}" % (braced("eco_" + instance), master, " ".join(connections)))
    for register in new_registers:
        kind, rest = target(patched[register][1]["D"]).split(" ", 1)
        lines.append("eco_register_input %s %s %s" % (braced(register), kind, braced(rest)))
    with open(arguments.out, "w") as sink:
        sink.write("\n".join(lines) + "\n")
    print("new registers %d, gates %d, boundary nets %d" % (len(new_registers), len(cone), len(boundary)))

    # gates outside the cones that read a new register: the changed logic,
    # which the ECO script edits by hand and equivalence proves
    new_nets = {patched[register][1]["Q"] for register in new_registers}
    for instance, (master, pins) in sorted(patched.items()):
        if instance in cone or instance in registers:
            continue
        read = sorted(net for pin, net in pins.items() if pin not in outputs[master] and net in new_nets)
        if read:
            print("changed logic reads %s: %s %s" % (" ".join(read), master, instance))


def braced(text):
    return "{%s}" % text


if __name__ == "__main__":
    main()
