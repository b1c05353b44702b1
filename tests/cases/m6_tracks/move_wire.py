#!/usr/bin/env python3

import re
import sys

source, target, slice_name, shift = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
origin = None
moved = None
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if origin is None:
            match = re.match(rf"\s*- {slice_name} \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                origin = int(match.group(1)), int(match.group(2))
        elif moved is None:
            match = re.search(r"M6 \( (\d+) (\d+) \) \( (\d+) \* \)", line)
            if match:
                x0, y, x1 = map(int, match.groups())
                # Well inside the outline: 100 um from the origin is within any slice.
                if origin[0] < min(x0, x1) and max(x0, x1) < origin[0] + 100000 and origin[1] < y < origin[1] + 100000:
                    line = line.replace(match.group(0), f"M6 ( {x0} {y + shift} ) ( {x1} * )")
                    moved = (x0, y, x1)
        out.write(line)
if moved is None:
    print(f"no M6 wire over {slice_name} was found")
    sys.exit(1)
print(f"moved the M6 wire from ({moved[0]}, {moved[1]}) to ({moved[2]}, {moved[1]}) over {slice_name} by {shift}")
