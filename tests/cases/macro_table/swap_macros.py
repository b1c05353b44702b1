#!/usr/bin/env python3
"""Writes a copy of the MBIST macro table with the instances of two macro numbers swapped."""

import sys

source, target, first, second = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
lines = open(source).read().split("\n")
rows = {}
for index, line in enumerate(lines):
    for number in (first, second):
        if line == f"   * - {number}":
            # The instance is the next line of the row.
            rows[number] = index + 1
if len(rows) != 2:
    print(f"macros {first} and {second} are not both in {source}")
    sys.exit(1)
lines[rows[first]], lines[rows[second]] = lines[rows[second]], lines[rows[first]]
with open(target, "w") as out:
    out.write("\n".join(lines))
print(f"macros {first} and {second} swapped in {target}")
