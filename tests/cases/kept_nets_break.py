#!/usr/bin/env python3
"""Copies the top's final DEF and netlist with bank 7's winner net of candidate 4 under a
generic name, as a repair that joined it to another net would leave it, and with one address
mux gate of bank 3 moved from the winner net of candidate 0 onto a net inside the arbiter."""

import re
import sys

def_in, def_out, netlist_in, netlist_out = sys.argv[1:5]
lines = open(def_in).read().split("\n")

renamed = r"u_bank_field.g_bank\[7\].u_bank.winner\[4\]"
winner = r"u_bank_field.g_bank\[3\].u_bank.winner\[0\]"
arbiter = r"u_bank_field.g_bank\[3\].u_bank.u_arbiter."
found = {}
start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
if start is None:
    sys.exit(f"{def_in}: no NETS section")
for index, line in enumerate(lines[start:], start):
    fields = line.split()
    if len(fields) < 2 or fields[0] != "-":
        continue
    if fields[1] == renamed:
        lines[index] = line.replace(renamed, "planted_winner", 1)
        found["renamed"] = index
    elif fields[1] == winner:
        found["winner"] = index
    elif fields[1].startswith(arbiter) and "inside" not in found:
        found["inside"] = index
if len(found) != 3:
    sys.exit(f"{def_in}: found only {sorted(found)} of the nets to plant")

connections = re.findall(r"\( (\S+) (\S+) \)", lines[found["winner"]])
moved = next((c for c in connections if not c[0].startswith(arbiter)), None)
if moved is None:
    sys.exit(f"{def_in}: bank 3's winner 0 has no load outside the arbiter")
text = f"( {moved[0]} {moved[1]} )"
lines[found["winner"]] = lines[found["winner"]].replace(" " + text, "", 1)
inside = lines[found["inside"]].split()[1]
lines[found["inside"]] = lines[found["inside"]].replace(f"- {inside} ", f"- {inside} {text} ", 1)
open(def_out, "w").write("\n".join(lines))

netlist = open(netlist_in).read()
name = "\\u_bank_field.g_bank[7].u_bank.winner[4] "
if name not in netlist:
    sys.exit(f"{netlist_in}: no wire {name}")
open(netlist_out, "w").write(netlist.replace(name, "planted_winner "))
print(f"bank 7's winner 4 renamed, {moved[0]} {moved[1]} moved onto a net inside bank 3's arbiter")
