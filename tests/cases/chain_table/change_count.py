#!/usr/bin/env python3
"""Writes a copy of the scan chain page with one chain's flop count raised by one."""

import re
import sys

source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
lines = open(source).read().split("\n")
changed = 0
for row, line in enumerate(lines):
    if line == f"   * - {chain}":
        # Flops is the seventh column.
        count = lines[row + 6]
        match = re.fullmatch(r"     - ([\d,]+)", count)
        if match:
            lines[row + 6] = f"     - {int(match.group(1).replace(',', '')) + 1:,}"
            changed += 1
with open(target, "w") as out:
    out.write("\n".join(lines))
print(f"chain {chain}'s flop count changed in {target}")
sys.exit(0 if changed == 1 else 1)
