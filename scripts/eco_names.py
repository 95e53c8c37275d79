#!/usr/bin/env python3
"""Checks that the registers, clock gates and SRAM pins by which the late change's ECO finds its
cone keep their RTL names in the flat netlist of the top."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", re.DOTALL)
PARAMETER = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")

FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = "sg13g2_slgcp_1"
BANK_SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-FxXzZ]+$")


def package_values(path):
    """The package's integer parameters; each may use the ones before it."""
    values = {}
    with open(path) as package:
        for name, expression in PARAMETER.findall(package.read()):
            values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
    return values


def read_netlist(path):
    """Instances by name: master and pin connections, each as a list of net names."""
    instances = {}
    with open(path) as netlist:
        text = netlist.read()
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, nets in CONNECTION.findall(body.strip()):
            nets = nets.strip()
            if nets.startswith("{"):
                nets = nets.strip("{}")
            pins[pin] = [net.strip() for net in nets.split(",") if net.strip()]
        instances[name.lstrip("\\").strip()] = (master, pins)
    return instances


def bits(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def expected_registers(values):
    words = values["WORDS"]
    buffer_depth = values["QUEUE_DEPTH"] - 1
    stamp = values["STAMP_BITS"]
    registers = {}
    for port in range(4):
        prefix = f"u_bank_field.g_port[{port}].u_port."
        names = (bits("head_select", words * values["BANKS"]) + bits("head_bank", words * 4)
                 + bits("head_addr", words * values["BANK_ADDR_BITS"]) + bits("head_stamp", stamp)
                 + bits("head_pending", words) + ["head_valid"]
                 + bits("write_pointer", buffer_depth) + bits("read_pointer", buffer_depth)
                 + bits("occupancy", buffer_depth))
        for entry in range(buffer_depth):
            names += bits(f"g_entry[{entry}].stamp", stamp)
        registers[port] = [prefix + name for name in names]
    return registers


def expected_gates(values):
    gates = {}
    for port in range(4):
        prefix = f"u_bank_field.g_port[{port}].u_port."
        gates[port] = [prefix + "u_head_gate.u_cell"] + [
            prefix + f"g_entry[{entry}].u_entry_gate.u_cell" for entry in range(values["QUEUE_DEPTH"] - 1)]
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist of the top")
    parser.add_argument("--package", required=True, help="the RTL package with QUEUE_DEPTH and the widths")
    options = parser.parse_args()

    try:
        values = package_values(options.package)
        instances = read_netlist(options.netlist)
    except (OSError, KeyError, SyntaxError, NameError, ValueError) as error:
        print(f"FAIL eco names: {error}")
        return 1
    if not instances:
        print(f"FAIL eco names: no instance read from {options.netlist}")
        return 1

    # A register bit is the one flop named after it, with or without the synthesis suffix.
    flops = {}
    for name, (master, pins) in instances.items():
        if FLOP.match(master) and pins.get("Q"):
            flops.setdefault(name.split("$", 1)[0], []).append(name)

    failures = 0
    checked = 0
    for port, names in expected_registers(values).items():
        missing = [name for name in names if len(flops.get(name, [])) != 1]
        checked += len(names)
        if missing:
            failures += 1
            print(f"FAIL registers of port {port}: {len(missing)} of {len(names)} not found as one flop, "
                  f"such as {', '.join(missing[:3])}")
        else:
            print(f"PASS registers of port {port}: {len(names)} flops named as in the RTL")

    for port, names in expected_gates(values).items():
        missing = [name for name in names if instances.get(name, ("", {}))[0] != CLOCK_GATE]
        checked += len(names)
        if missing:
            failures += 1
            print(f"FAIL clock gates of port {port}: missing {', '.join(missing)}")
        else:
            print(f"PASS clock gates of port {port}: {len(names)} {CLOCK_GATE} instances")

    address_bits = values["BANK_ADDR_BITS"]
    wrong = []
    for bank in range(values["BANKS"]):
        name = f"u_bank_field.g_bank[{bank}].u_bank.u_sram.u_macro"
        master, pins = instances.get(name, ("", {}))
        nets = pins.get("B_ADDR", [])
        tied = sum(1 for net in nets if CONSTANT.match(net))
        checked += 1
        if master != BANK_SRAM or len(nets) != address_bits or len(set(nets)) != address_bits or tied:
            wrong.append(f"bank {bank} ({master or 'no instance'}, {len(set(nets))} address nets, {tied} tied)")
    if wrong:
        failures += 1
        print(f"FAIL bank address pins: {', '.join(wrong[:4])}")
    else:
        print(f"PASS bank address pins: {values['BANKS']} {BANK_SRAM} instances, "
              f"B_ADDR on {address_bits} distinct nets each")

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"eco names: {checked} names at Q={values['QUEUE_DEPTH']}, {failures} groups failed, {verdict}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
