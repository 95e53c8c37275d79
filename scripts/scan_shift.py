#!/usr/bin/env python3
"""Judges a scan shift simulation: each chain's stream must come out whole, one bit a flop later."""

import argparse
import re
import sys

# Bits compared after a chain's delay before the stream counts as intact
MIN_COMPARED = 256

SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+\S+\s*\(", re.MULTILINE)


def chain_delay(sent, seen):
    """The shift count after which every later bit seen equals the bit sent that many cycles
    before, or None where no count does."""
    for delay in range(1, len(sent) - MIN_COMPARED + 1):
        tail = seen[delay:]
        if "x" in tail or "z" in tail:
            continue
        if tail == sent[:len(tail)]:
            return delay
    return None


def scan_flops(path):
    with open(path) as netlist:
        return len(SCAN_FLOP.findall(netlist.read()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="the simulation's output")
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", default=[],
                        help="NETLIST or NETLIST:COPIES; their scan flops must fill the chains exactly")
    options = parser.parse_args()

    streams = {}
    finished = False
    try:
        with open(options.log) as log:
            for line in log:
                found = re.match(r"chain (\d+) (sent|seen) ([01xz]*)$", line.strip())
                if found:
                    streams.setdefault(int(found.group(1)), {})[found.group(2)] = found.group(3)
                elif line.startswith("scan shift: done"):
                    finished = True
    except OSError as error:
        print(f"FAIL scan shift {options.level}: {error}")
        return 1

    failures = 0
    if not finished:
        print(f"FAIL scan shift {options.level}: the simulation did not finish")
        failures += 1

    total = 0
    for chain in range(options.chains):
        stream = streams.get(chain, {})
        if "sent" not in stream or "seen" not in stream:
            print(f"FAIL chain {chain}: no record in the simulation's output")
            failures += 1
            continue
        delay = chain_delay(stream["sent"], stream["seen"])
        if delay is None:
            known = len(stream["seen"]) - len(stream["seen"].lstrip("xz"))
            print(f"FAIL chain {chain}: broken, the pattern never comes out whole "
                  f"({len(stream['sent'])} bits shifted, output unknown for the first {known})")
            failures += 1
            continue
        compared = len(stream["sent"]) - delay
        print(f"PASS chain {chain}: {delay} flops, {compared} bits arrived intact")
        total += delay

    expected = 0
    for entry in options.netlist:
        path, _, copies = entry.partition(":")
        try:
            expected += scan_flops(path) * int(copies or 1)
        except (OSError, ValueError) as error:
            print(f"FAIL scan flop count: {error}")
            failures += 1
    if options.netlist and failures == 0:
        if total == expected:
            print(f"PASS flops in chains: {total}, every scan flop of the netlists once")
        else:
            print(f"FAIL flops in chains: {total}, but the netlists hold {expected} scan flops")
            failures += 1

    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"scan shift {options.level}: {options.chains} chains, {total} flops, {verdict}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
