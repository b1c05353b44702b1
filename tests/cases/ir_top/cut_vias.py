#!/usr/bin/env python3
"""Writes a copy of a top DEF without the V7 vias over one partition, for the top's IR check to fail on."""

import re
import sys

source, target, left, bottom, right, top = sys.argv[1], sys.argv[2], *map(int, sys.argv[3:7])
removed = 0
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        match = re.search(r"\( (\d+) (\d+) \) via7_8_", line)
        if match and left <= int(match.group(1)) <= right and bottom <= int(match.group(2)) <= top:
            removed += 1
            continue
        out.write(line)
print(f"removed {removed} V7 vias")
sys.exit(0 if removed else 1)
