#!/usr/bin/env python3
"""Writes a copy of a partition netlist with the data inputs of two bist_fail output registers swapped."""

import re
import sys

source, target, first, second = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
lines = open(source).read().split("\n")
rows = {}
for bit in (first, second):
    start = re.compile(r"^\s*SDF\w+\s+\\bist_fail\[" + str(bit) + r"\]\$\S*\s")
    for index, line in enumerate(lines):
        if start.match(line):
            # The D pin is on a later line of the same instance.
            for row in range(index, len(lines)):
                if re.search(r"\.D\([^)]*\)", lines[row]):
                    rows[bit] = row
                    break
                if lines[row].rstrip().endswith(");"):
                    break
            break
if len(rows) != 2:
    print(f"no D pins of both bist_fail[{first}] and bist_fail[{second}] in {source}")
    sys.exit(1)
nets = {bit: re.search(r"\.D\(([^)]*)\)", lines[row]).group(1) for bit, row in rows.items()}
lines[rows[first]] = lines[rows[first]].replace(f".D({nets[first]})", f".D({nets[second]})")
lines[rows[second]] = lines[rows[second]].replace(f".D({nets[second]})", f".D({nets[first]})")
with open(target, "w") as out:
    out.write("\n".join(lines))
print(f"D of bist_fail[{first}]: {nets[first]} -> {nets[second]}")
print(f"D of bist_fail[{second}]: {nets[second]} -> {nets[first]}")
