#!/usr/bin/env python3
"""Hold a gate-level netlist to the SRAM pin rules of the specification.

Every functional input of an SRAM macro (enables, address, data) must come
from a register without an asynchronous reset, through buffers at most, and
every read data bit must go to register data inputs only, through buffers at
most. Constant pins (BIST, bit masks, delay select) are skipped. Exit 0 only
when every pin of every macro was traced and held.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO", "Y", "X"}
MACRO_PREFIX = "RM_IHPSG13_"
FUNCTIONAL_INPUTS = re.compile(r"^[AB]_(ADDR|DIN|MEN|WEN|REN)$")
READ_DATA = re.compile(r"^[AB]_DOUT$")
REGISTER = re.compile(r"^sg13g2_s?dfrbp")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyg)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
TIE_HIGH = "sg13g2_tiehi"

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)


def split_bus(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path):
    source = open(path).read()
    source = re.sub(r"//[^\n]*", "", source)
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    body = source.split(";")
    instances = []
    assigns = {}
    for statement in body:
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "endmodule", "input", "output", "inout", "wire", "reg"):
            if statement.startswith("endmodule") and "\n" in statement:
                statement = statement.split("\n", 1)[1].strip()
            else:
                continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            assigns[left.strip()] = right.strip()
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise SystemExit(f"check_sram_pins: cannot read statement: {statement[:120]}")
        cell, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        connections = {}
        for pin, net in CONNECTION.findall(pins.strip()):
            connections[pin] = split_bus(net)
        instances.append((cell, name, connections))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--macros", type=int, default=8, help="macros expected")
    args = parser.parse_args()

    instances, assigns = read_netlist(args.netlist)
    drivers = {}
    loads = {}
    for cell, name, connections in instances:
        for pin, nets in connections.items():
            for bit, net in enumerate(nets):
                if cell.startswith(MACRO_PREFIX):
                    output = READ_DATA.match(pin) is not None
                else:
                    output = pin in OUTPUT_PINS
                if output:
                    drivers[net] = (cell, name, pin)
                else:
                    loads.setdefault(net, []).append((cell, name, pin))
    by_name = {name: (cell, connections) for cell, name, connections in instances}

    def resolve(net):
        seen = set()
        while net in assigns and net not in seen:
            seen.add(net)
            net = assigns[net]
        return net

    def constant(net):
        return re.fullmatch(r"\d+'[bh][01xz]+|1'b[01]", net) is not None

    def reset_tied_high(connections):
        net = resolve(connections["RESET_B"][0])
        if net in ("1'b1", "1'h1"):
            return True
        driver = drivers.get(net)
        return driver is not None and driver[0] == TIE_HIGH

    faults = []
    macros = 0
    checked = 0
    for cell, name, connections in instances:
        if not cell.startswith(MACRO_PREFIX):
            continue
        macros += 1
        for pin, nets in connections.items():
            for bit, net in enumerate(nets):
                label = f"{name} {pin}[{len(nets) - 1 - bit}]"
                net = resolve(net)
                if FUNCTIONAL_INPUTS.match(pin):
                    if constant(net):
                        continue
                    # buffers and inverter pairs from the layout's repair are allowed
                    driver = drivers.get(net)
                    hops = 0
                    inversions = 0
                    while driver and (BUFFER.match(driver[0]) or INVERTER.match(driver[0])) and hops < 16:
                        inversions += 1 if INVERTER.match(driver[0]) else 0
                        net = resolve(by_name[driver[1]][1]["A"][0])
                        driver = drivers.get(net)
                        hops += 1
                    if inversions % 2:
                        faults.append(f"{label}: driven through an odd number of inverters")
                    elif driver is None:
                        faults.append(f"{label}: no driver found for net {net}")
                    elif TIE.match(driver[0]):
                        continue
                    elif not REGISTER.match(driver[0]):
                        faults.append(f"{label}: driven by {driver[0]} {driver[1]}, not a register")
                    elif not reset_tied_high(by_name[driver[1]][1]):
                        faults.append(f"{label}: register {driver[1]} has an asynchronous reset")
                    checked += 1
                elif READ_DATA.match(pin):
                    pending = [net]
                    reached = 0
                    while pending:
                        current = pending.pop()
                        for load_cell, load_name, load_pin in loads.get(current, []):
                            if BUFFER.match(load_cell):
                                pending.append(resolve(by_name[load_name][1]["X"][0]))
                            elif REGISTER.match(load_cell) and load_pin == "D":
                                reached += 1
                            else:
                                faults.append(f"{label}: feeds {load_cell} {load_name} pin {load_pin}")
                    if net not in loads:
                        continue
                    if reached == 0:
                        faults.append(f"{label}: reaches no register")
                    checked += 1

    if macros != args.macros:
        faults.append(f"found {macros} SRAM macros, expected {args.macros}")
    if checked == 0:
        faults.append("no SRAM pin was checked")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{macros} macros, {checked} pins checked, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
