#!/usr/bin/env python3
"""Gives the mutated copy of a flat two-copy miter the original's registers, and flags a next state that differs.

Registers named after the output file keep their own state in the mutated copy: they may part from the original,
and only what they drive is compared. They are named by the net that they drive, as in the flat file, where
element k of an array declared [N] lies in the bits of element N - 1 - k counted from 0.
"""
import re
import sys

GOLD = "u_gold."
MUTANT = "u_mut."


def read_cells(lines):
    cells = {}
    cell = None
    for number, line in enumerate(lines):
        head = re.match(r"\s*cell (\$dffe?) (\S+)$", line)
        if head:
            cell = {"type": head.group(1), "name": head.group(2), "start": number, "params": {}, "pins": {}}
            continue
        if cell is not None:
            param = re.match(r"\s*parameter \\(\w+) (.+)$", line)
            pin = re.match(r"\s*connect \\(\w+) (.+)$", line)
            if param:
                cell["params"][param.group(1)] = param.group(2)
            elif pin:
                cell["pins"][pin.group(1)] = pin.group(2)
            elif line.strip() == "end":
                cell["end"] = number
                cells[cell["name"]] = cell
                cell = None
    return cells


def next_value(cell, state, index, added):
    """The value that the register takes at the next edge, from the given state."""
    width = cell["params"]["WIDTH"]
    if cell["type"] == "$dff":
        return cell["pins"]["D"]
    name = f"\\shared_next_{index}_{'m' if MUTANT in cell['name'] else 'g'}"
    polarity = cell["params"].get("EN_POLARITY", "1")
    added.append(f"  wire width {width} {name}")
    added.append("  cell $mux $shared_mux_%d_%s" % (index, "m" if MUTANT in cell["name"] else "g"))
    added.append(f"    parameter \\WIDTH {width}")
    low, high = (cell["pins"]["D"], state) if polarity.strip() in ("0", "1'0") else (state, cell["pins"]["D"])
    added.append(f"    connect \\A {low}")
    added.append(f"    connect \\B {high}")
    added.append(f"    connect \\S {cell['pins']['EN']}")
    added.append(f"    connect \\Y {name}")
    added.append("  end")
    return name


def main():
    source, target = sys.argv[1:3]
    kept = sys.argv[3:]
    lines = open(source).read().split("\n")
    cells = read_cells(lines)
    others = sorted({m.group(1) for m in (re.match(r"\s*cell (\$\w*(?:ff|latch|sr)\w*) ", l) for l in lines) if m}
                    - {"$dff", "$dffe"})
    if others:
        sys.exit(f"shared_state: registers of kinds {', '.join(others)} are not read")

    # PAIRS
    # Registers pair by the nets that they drive, since the names of their cells follow the order of reading.
    mutants = {cell["pins"]["Q"]: cell for cell in cells.values() if cell["pins"]["Q"].startswith("\\" + MUTANT)}
    golds = {cell["pins"]["Q"]: cell for cell in cells.values() if cell["pins"]["Q"].startswith("\\" + GOLD)}
    if len(mutants) + len(golds) + sum(not (MUTANT in c["name"] or GOLD in c["name"]) for c in cells.values()) \
       != len(cells):
        sys.exit("shared_state: a register of a copy drives a net outside it, or two drive one net")
    pairs = []
    own = 0
    for name, cell in sorted(mutants.items()):
        partner = name.replace(MUTANT, GOLD, 1)
        if name in kept:
            own += 1
            continue
        if partner not in golds:
            sys.exit(f"shared_state: register {cell['name']} has no partner in the original")
        gold = golds[partner]
        if gold["params"]["WIDTH"] != cell["params"]["WIDTH"]:
            sys.exit(f"shared_state: {name} and {partner} differ in width")
        pairs.append((cell, gold))
    if own != len(kept):
        sys.exit(f"shared_state: of the registers to keep, {len(kept) - own} are not in the mutated copy")
    if len(pairs) + own != len(golds):
        sys.exit(f"shared_state: {len(golds)} registers in the original, {len(pairs)} in the mutated copy")

    # REWRITE
    # Each mutated register goes, its output is the original's, and its next value is compared with the original's.
    drop = set()
    added = []
    flags = []
    for index, (cell, gold) in enumerate(pairs):
        drop.update(range(cell["start"], cell["end"] + 1))
        state = gold["pins"]["Q"]
        added.append(f"  connect {cell['pins']['Q']} {state}")
        mine = next_value(cell, state, index, added)
        theirs = next_value(gold, state, index, added)
        width = cell["params"]["WIDTH"]
        flag = f"\\shared_differs_{index}"
        added.append(f"  wire width 1 {flag}")
        added.append(f"  cell $ne $shared_ne_{index}")
        added.append(f"    parameter \\A_SIGNED 0")
        added.append(f"    parameter \\B_SIGNED 0")
        added.append(f"    parameter \\A_WIDTH {width}")
        added.append(f"    parameter \\B_WIDTH {width}")
        added.append(f"    parameter \\Y_WIDTH 1")
        added.append(f"    connect \\A {mine}")
        added.append(f"    connect \\B {theirs}")
        added.append(f"    connect \\Y {flag}")
        added.append("  end")
        flags.append(flag)

    added.append(f"  cell $reduce_or $shared_any")
    added.append(f"    parameter \\A_SIGNED 0")
    added.append(f"    parameter \\A_WIDTH {len(flags)}")
    added.append(f"    parameter \\Y_WIDTH 1")
    added.append("    connect \\A { " + " ".join(reversed(flags)) + " }")
    added.append("    connect \\Y \\next_differs")
    added.append("  end")

    # The miter's last input, next_differs, becomes the net that this step drives.
    out = [line for number, line in enumerate(lines) if number not in drop]
    port = [i for i, line in enumerate(out) if re.match(r"\s*wire input \d+ \\next_differs$", line)]
    if len(port) != 1:
        sys.exit("shared_state: the miter has no input next_differs")
    out[port[0]] = re.sub(r"wire input \d+ ", "wire ", out[port[0]])
    top = next(i for i, line in enumerate(out) if line.startswith("module \\lane_miter"))
    last = next(i for i in range(top, len(out)) if out[i] == "end")
    out[last:last] = added
    open(target, "w").write("\n".join(out))
    print(f"shared_state: {len(pairs)} registers of the mutated copy take the original's state, {own} keep their own")


if __name__ == "__main__":
    main()
