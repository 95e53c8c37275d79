#!/usr/bin/env python3
"""Copies the top's routed netlist with one head stamp flop of port 2 under a generic name, as a
synthesis that does not keep register names would leave it, and one address pin of bank 7 tied low."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flop = re.compile(r"\\u_bank_field\.g_port\[2\]\.u_port\.head_stamp\[5\]\$\S*")
if not flop.search(text):
    sys.exit(f"{source}: no head_stamp[5] flop in port 2")
text = flop.sub(r"_eco_renamed_", text, count=1)

sram = re.search(r"\\u_bank_field\.g_bank\[7\]\.u_bank\.u_sram\.u_macro\s+\(.*?\.B_ADDR\(\{(\S+?),", text, re.DOTALL)
if not sram:
    sys.exit(f"{source}: no B_ADDR connection on bank 7's SRAM")
text = text[:sram.start(1)] + "1'b0" + text[sram.end(1):]

open(target, "w").write(text)
print("port 2's head_stamp[5] renamed, bank 7's B_ADDR[8] tied low")
