#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db

MEMORY = re.compile(r"fake(ram|regfile)")


def read_def_head(path):
    """Die area, distance units and the count of components by master."""
    die = None
    units = None
    masters = collections.Counter()
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                words = line.split()
                masters[words[2]] += 1
    return die, units, masters


def memories_below(layout):
    """Memory placements in each cell's whole tree, counted once a cell."""
    counts = {}

    def count(cell):
        if cell.cell_index() in counts:
            return counts[cell.cell_index()]
        total = 0
        for instance in cell.each_inst():
            child = instance.cell
            if MEMORY.match(child.name):
                total += instance.size()
            else:
                total += instance.size() * count(child)
        counts[cell.cell_index()] = total
        return total

    return count


def children(cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        found[instance.cell.name] += instance.size()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--memories", type=int, help="placements in the whole tree; the DEF's own by default")
    parser.add_argument("--partition", action="append", default=[], help="NAME=GDS")
    args = parser.parse_args()
    failures = []
    notes = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {args.level} gds: {message}")

    die, units, masters = read_def_head(args.def_file)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"unread: {error}")
        print(f"loaded {args.level} gds: FAIL, the file does not read")
        return 1

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.level]:
        fail(f"top cells {tops}, expected [{args.level}]")
        print(f"loaded {args.level} gds: FAIL, {len(failures)} failed")
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    if die is None or units is None:
        fail("no die area in the DEF")
    else:
        die_um = [value / units for value in die]
        corners = [box.left, box.bottom, box.right, box.top]
        if any(abs(a - b) > layout.dbu for a, b in zip(corners, die_um)):
            fail(f"outline {corners} um, die {die_um} um")

    # PLACEMENTS AGAINST THE DEF
    # The stream also places every via as a cell, so only the DEF's masters are compared.
    placed = children(top)
    differ = [name for name, count in masters.items() if placed.get(name, 0) != count]
    if differ:
        examples = ", ".join(f"{name} {masters[name]} in the DEF, {placed.get(name, 0)} drawn" for name in differ[:4])
        fail(f"{len(differ)} masters placed other than in the DEF: {examples}")
    empty = sorted(name for name in masters if layout.has_cell(name) and layout.cell(name).bbox().empty()
                   and not MEMORY.match(name))
    if empty:
        fail(f"{len(empty)} masters drawn without shapes, such as {empty[:4]}")

    # MEMORIES
    # The kit's memories have no layout, so their cells stand empty at their placements.
    count = memories_below(layout)
    memories = count(top)
    expected = args.memories
    if expected is None:
        expected = sum(number for name, number in masters.items() if MEMORY.match(name))
    if memories != expected:
        fail(f"{memories} memories placed, {expected} expected")
    drawn = [cell.name for cell in layout.each_cell() if MEMORY.match(cell.name) and not cell.bbox().empty()]
    notes.append(f"{len(drawn)} of the memory cells have shapes")

    # PARTITIONS
    # Each partition's cell in the merged stream must hold what its own stream holds.
    for item in args.partition:
        name, path = item.split("=", 1)
        if not layout.has_cell(name):
            fail(f"no cell {name}")
            continue
        own = db.Layout()
        own.read(path)
        merged = layout.cell(name)
        if merged.dbbox() != own.top_cell().dbbox():
            fail(f"{name}: outline {merged.dbbox()} in the merged stream, {own.top_cell().dbbox()} alone")
        if children(merged) != children(own.top_cell()):
            fail(f"{name}: placements differ from its own stream")
        if merged.bbox().empty() or sum(children(merged).values()) == 0:
            fail(f"{name}: empty in the merged stream")
        notes.append(f"{name} matches its own stream")

    for note in notes:
        print(f"note {args.level} gds: {note}")
    figures = (f"{sum(masters.values())} placements of {len(masters)} masters, {memories} memories, "
               f"outline {box.width():.3f} x {box.height():.3f} um")
    if failures:
        print(f"loaded {args.level} gds: FAIL, {len(failures)} failed; {figures}")
        return 1
    print(f"loaded {args.level} gds: pass; {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
