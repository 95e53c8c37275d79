#!/usr/bin/env python3
"""Copies an RTL file with the reset of one register taken out: its first assignment, which
sits in the reset branch, is deleted."""

import re
import sys

source, register, target = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
pattern = re.compile(r"^[ \t]*" + re.escape(register) + r"\s*<=[^;]*;[ \t]*\n", re.MULTILINE)
changed, count = pattern.subn("", text, count=1)
if count == 0:
    sys.exit(f"{source}: no assignment to {register}")
open(target, "w").write(changed)
print(f"{source}: reset of {register} taken out")
