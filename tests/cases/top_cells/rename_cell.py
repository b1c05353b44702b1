#!/usr/bin/env python3
"""Writes a copy of the routed top's DEF with one hold buffer renamed to a name that no step of
the flow gives, for the cell breakdown to fail on."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
renamed = None
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if renamed is None:
            match = re.match(r"(\s*- )hold(\d+) ", line)
            if match:
                renamed = match.group(2)
                line = line.replace(f"hold{renamed} ", f"stray{renamed} ", 1)
        out.write(line)
if renamed is None:
    print("no hold buffer was found")
    sys.exit(1)
print(f"renamed hold{renamed} to stray{renamed}")
