#!/usr/bin/env python3
"""Copies a routed netlist with the scan input of one flop in the middle of the design tied low,
which breaks the chain that runs through it."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = list(re.finditer(r"^\s*sg13g2_sdf\w+\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL))
if not flops:
    sys.exit(f"{source}: no scan flop to break")
flop = flops[len(flops) // 2]
body = flop.group(2)
broken = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", body, count=1)
if broken == body:
    sys.exit(f"{source}: {flop.group(1)} has no SCD connection")
open(target, "w").write(text[:flop.start(2)] + broken + text[flop.end(2):])
print(f"scan input of {flop.group(1)} tied low")
