#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import sys

CORNERS = ("slow", "typical", "fast")


def digest(path, kind="md5"):
    value = hashlib.new(kind)
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            value.update(block)
    return value.hexdigest()


def unsubstituted(line):
    """A dollar outside braces, which Tcl would substitute when the file is read."""
    depth = 0
    for char in line:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0 and char == "$":
            return True
    return False


def standalone_problems(path):
    """Lines that reach outside the file: includes, the environment, absolute paths."""
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            command = text.split()[0]
            if command in ("source", "proc", "set", "if", "foreach", "package") or "::env" in text \
                    or "info script" in text or unsubstituted(text) \
                    or re.search(r"(^|[\s{\"\[])/[A-Za-z]", text):
                problems.append(f"line {number}: {text[:100]}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--modes", required=True, help="modes, separated by spaces")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--partitions", default="", help="partitions whose hand-off the level reads")
    args = parser.parse_args()

    level = args.level
    source = os.path.join(args.build, level)
    target = os.path.join(args.out, level)
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)

    # VIEWS
    views = [
        ("database", f"{args.stage}.odb", f"{level}.odb"),
        ("layout", f"{args.stage}.def", f"{level}.def"),
        ("gds", "final.gds", f"{level}.gds"),
        ("abstract", f"{level}.lef", f"{level}.lef"),
    ]
    views += [(f"liberty {corner}", f"{level}_{corner}.lib", f"{level}_{corner}.lib") for corner in CORNERS]
    views += [
        ("netlist", "final.v", f"{level}.v"),
        ("parasitics", "final.spef", f"{level}.spef"),
    ]
    views += [(f"constraints {mode}", f"final_{mode}.sdc", f"{level}_{mode}.sdc") for mode in args.modes.split()]
    views.append(("scan chains", "scan_chains_final.txt", f"{level}_scan_chains.txt"))

    rows = []
    missing = []
    for view, name, copy in views:
        path = os.path.join(source, name)
        if not os.path.isfile(path):
            missing.append(path)
            rows.append((view, copy, "missing", "", path))
            continue
        shutil.copy2(path, os.path.join(target, copy))
        rows.append((view, copy, str(os.path.getsize(path)), digest(path), path))

    # STANDALONE CONSTRAINTS
    # The source constraints read a helper from the sign-off installation and the environment, so
    # the hand-off takes the flow's resolved copies and refuses any line that reaches outside.
    problems = []
    for mode in args.modes.split():
        path = os.path.join(target, f"{level}_{mode}.sdc")
        if os.path.isfile(path):
            problems += [f"{level}_{mode}.sdc {problem}" for problem in standalone_problems(path)]

    # SIGN-OFF PARASITICS
    # A sign-off run's SPEF is taken only when its record names the same DEF, so that a run on an
    # older layout is never handed off with this one.
    notes = []
    run = os.path.join(args.signoff, level)
    spefs = sorted(name for name in os.listdir(os.path.join(run, "parasitics"))
                   if name.endswith(".spef")) if os.path.isdir(os.path.join(run, "parasitics")) else []
    layout = os.path.join(source, f"{args.stage}.def")
    if not spefs:
        notes.append(f"no sign-off parasitics in {run}/parasitics")
    elif not os.path.isfile(layout):
        notes.append("sign-off parasitics not compared, the DEF is missing")
    else:
        record = os.path.join(run, "report.json")
        given = None
        if os.path.isfile(record):
            with open(record) as handle:
                inputs = json.load(handle).get("inputs", {})
            given = next((value for key, value in inputs.items() if key.endswith(f"{level}/final.def")), None)
        if given is None:
            notes.append(f"sign-off parasitics in {run} not taken: its record names no DEF")
        elif given != digest(layout, "sha256"):
            notes.append(f"sign-off parasitics in {run} not taken: that run was on another layout")
        else:
            sums = {}
            for name in spefs:
                path = os.path.join(run, "parasitics", name)
                copy = f"{level}_signoff_{name}"
                shutil.copy2(path, os.path.join(target, copy))
                sums[name] = digest(path)
                rows.append((f"sign-off parasitics {name[:-5]}", copy, str(os.path.getsize(path)), sums[name], path))
            corners = ", ".join(name[:-5] for name in spefs)
            same = " (one file, the same at every corner)" if len(set(sums.values())) == 1 and len(sums) > 1 else ""
            notes.append(f"sign-off parasitics {corners} taken from {run}{same}")

    # PARTITION VIEWS
    # The top's sessions read the partitions' abstracts, timing views and streams from the
    # hand-off, so those copies must still be the build's files.
    stale = []
    for partition in args.partitions.split():
        names = [f"{partition}.lef", "final.gds"] + [f"{partition}_{corner}.lib" for corner in CORNERS]
        copies = [f"{partition}.lef", f"{partition}.gds"] + [f"{partition}_{corner}.lib" for corner in CORNERS]
        for name, copy in zip(names, copies):
            built = os.path.join(args.build, partition, name)
            handed = os.path.join(args.out, partition, copy)
            if not os.path.isfile(handed) or not os.path.isfile(built) \
                    or os.path.getsize(handed) != os.path.getsize(built) \
                    or int(os.path.getmtime(handed)) != int(os.path.getmtime(built)):
                stale.append(f"{handed} is not a copy of {built}; collect {partition} first")

    with open(os.path.join(target, "views.tsv"), "w") as handle:
        handle.write("view\tfile\tbytes\tmd5\tsource\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
        for note in notes:
            handle.write(f"note\t\t\t\t{note}\n")

    for note in notes:
        print(f"note {level} collect: {note}")
    for path in missing:
        print(f"FAIL {level} collect: missing {path}")
    for problem in problems:
        print(f"FAIL {level} collect: not standalone: {problem}")
    for problem in stale:
        print(f"FAIL {level} collect: stale: {problem}")
    status = "FAIL" if missing or problems or stale else "pass"
    print(f"loaded {level} collect: {status}; {len(rows) - len(missing)} files, {len(missing)} missing, "
          f"{len(problems)} constraint lines reaching outside, {len(stale)} stale partition views")
    return 1 if status == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
