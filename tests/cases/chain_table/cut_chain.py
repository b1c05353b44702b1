#!/usr/bin/env python3
"""Writes a copy of a chain list with one chain's length one flop short, for the chain table check to fail on."""

import sys

source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
cut = 0
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        fields = line.split()
        if fields and not line.startswith("#") and int(fields[0]) == chain:
            fields[3] = str(int(fields[3]) - 1)
            line = " ".join(fields) + "\n"
            cut += 1
        out.write(line)
print(f"chain {chain} cut short in {target}")
sys.exit(0 if cut == 1 else 1)
