#!/usr/bin/env python3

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
