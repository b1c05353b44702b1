#!/usr/bin/env python3
"""Writes the scan chain table of the whole block from each level's chain list and routed netlist."""

import argparse
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_read import Directions, NetlistError, driver, lef_directions, read_netlist  # noqa: E402

MAX_STEPS = 200000
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"^(BUF|HB|CKBUF)")
INVERT_CELL = re.compile(r"^(INV|CKINV)")
GATE_CELL = re.compile(r"^ICG")


# CHAIN LIST
def read_chain_list(path):
    chains = {}
    with open(path) as source:
        for row, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 7 or not fields[0].isdigit() or not fields[3].isdigit() or fields[4] not in ("yes", "no"):
                raise NetlistError(f"{path} row {row} is not a chain: {line}")
            index = int(fields[0])
            if fields[1] != f"scan_in[{index}]" or fields[2] != f"scan_out[{index}]":
                raise NetlistError(f"{path} row {row}: chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            if index in chains:
                raise NetlistError(f"{path} lists chain {index} twice")
            chains[index] = {"length": int(fields[3]), "inverts": fields[4] == "yes",
                             "first": fields[5], "last": fields[6]}
    if sorted(chains) != list(range(len(chains))):
        raise NetlistError(f"{path} lists chains {sorted(chains)}, not 0 to {len(chains) - 1} without a gap")
    return chains


# CLOCK ROOTS
class ClockTracer:
    """Traces a clock net through buffers, inverters and clock gates to its port. A root is the
    port with the edge that the flops see, ``port`` or ``port (falling)``."""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.roots = {}

    def root(self, net):
        path = []
        inverted = False
        while net not in self.roots:
            path.append((net, inverted))
            if len(path) > 200:
                raise NetlistError(f"{self.module.name}: clock net {path[0][0]} does not reach a port")
            source = driver(self.module, self.directions, net)
            if source is None:
                self.roots[net] = (net, False)
                break
            instance, pin = source
            cell = self.module.instances[instance]
            pins = self.module.pins[instance]
            if GATE_CELL.match(cell):
                net = pins["CLK"]
            elif PASS_CELL.match(cell):
                net = pins["A"]
            elif INVERT_CELL.match(cell):
                inverted = not inverted
                net = pins["A"]
            else:
                raise NetlistError(f"{self.module.name}: clock net {net} is driven by {instance} ({cell})")
        port, port_inverted = self.roots[net]
        for step, step_inverted in path:
            self.roots[step] = (port, port_inverted ^ inverted ^ step_inverted)
        return self.roots[path[0][0]] if path else self.roots[net]


def clock_name(root):
    port, inverted = root
    return f"{port} (falling)" if inverted else port


# CHAIN WALK
def walk(module, directions, scan_out, partitions=None):
    """Walks back from a scan output to its scan input. Returns the segments in shift order, each
    (instance or None, flops or partition chain index), the inversion, the inverters passed and the
    scan input port."""
    segments = []
    inverts = False
    inverters = 0
    net = scan_out
    steps = 0
    while True:
        steps += 1
        if steps > MAX_STEPS:
            raise NetlistError(f"{module.name}: {scan_out} passes more than {MAX_STEPS} cells")
        source = driver(module, directions, net)
        if source is None:
            if not re.fullmatch(r"scan_in\[\d+\]", net):
                raise NetlistError(f"{module.name}: {scan_out} comes from input {net}, not a scan input")
            break
        instance, pin = source
        cell = module.instances[instance]
        pins = module.pins[instance]
        if partitions and cell in partitions:
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                raise NetlistError(f"{module.name}: {scan_out} comes from {instance}.{pin}")
            index = int(match.group(1))
            segments.insert(0, (instance, index))
            inverts ^= partitions[cell][index]["inverts"]
            inverters += partitions[cell][index]["inverters"]
            net = pins[f"scan_in[{index}]"]
        elif SCAN_FLOP.match(cell):
            if pin not in ("Q", "QN"):
                raise NetlistError(f"{module.name}: {scan_out} comes from {instance}.{pin}")
            if not segments or segments[0][0] is not None:
                segments.insert(0, (None, []))
            segments[0][1].insert(0, instance)
            inverts ^= pin == "QN"
            net = pins["SI"]
        elif PASS_CELL.match(cell):
            net = pins["A"]
        elif INVERT_CELL.match(cell):
            inverts ^= True
            inverters += 1
            net = pins["A"]
        else:
            raise NetlistError(f"{module.name}: {scan_out} passes {instance} ({cell}), not a buffer or scan flop")
    return segments, inverts, inverters, net


def compare(level, index, listed, flops, inverts):
    found = {"length": len(flops), "inverts": inverts, "first": flops[0] if flops else "-",
             "last": flops[-1] if flops else "-"}
    misses = [f"{key} {listed[key]} in the list, {found[key]} in the netlist"
              for key in ("length", "inverts", "first", "last") if listed[key] != found[key]]
    if misses:
        raise NetlistError(f"{level} chain {index}: " + "; ".join(misses))


def partition_chains(module, directions, chains):
    """Each chain of a partition walked in its own netlist, checked against its chain list."""
    tracer = ClockTracer(module, directions)
    result = {}
    width = len(module.port_bits("scan_out"))
    if sorted(chains) != list(range(width)):
        raise NetlistError(f"{module.name}: the chain list gives {len(chains)} chains, the netlist {width} scan outputs")
    for index, listed in chains.items():
        segments, inverts, inverters, start = walk(module, directions, f"scan_out[{index}]")
        flops = [flop for _, part in segments for flop in part]
        if start != f"scan_in[{index}]":
            raise NetlistError(f"{module.name} chain {index} starts at {start}")
        compare(module.name, index, listed, flops, inverts)
        clocks = Counter(tracer.root(module.pins[flop]["CLK"]) for flop in flops)
        cells = Counter(module.instances[flop] for flop in flops)
        result[index] = {"length": len(flops), "inverts": inverts, "inverters": inverters, "clocks": clocks,
                         "cells": cells}
    return result


# TABLE
def cell_summary(cells):
    parts = []
    for cell, count in sorted(cells.items()):
        parts.append(f"{count:,} {cell.split('_ASAP7_75t_')[0]}")
    return ", ".join(parts)


def shift_clocks(sdc):
    clocks = {}
    with open(sdc) as source:
        for line in source:
            match = re.match(r"\s*create_clock\s+-name\s+(\w+)\s+-period\s+([\d.]+)\s+-waveform\s+\{([\d.]+)\s+([\d.]+)\}", line)
            if match:
                clocks[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
    for name in ("core_clk", "lite_clk"):
        if name not in clocks:
            raise NetlistError(f"{sdc} creates no {name}")
    return clocks


def inputs_sentence(args):
    levels = (("hnb_split", args.split), ("hnb_slice", args.slice), ("hanover_bin", args.top))
    names = {(Path(netlist).name, Path(chains).name) for _, (netlist, chains) in levels}
    if len(names) == 1:
        netlist, chains = names.pop()
        files = f"``{netlist}`` and ``{chains}`` of each level"
    else:
        files = ", ".join(f"``{Path(netlist).name}`` and ``{Path(chains).name}`` of {level}"
                          for level, (netlist, chains) in levels)
    return (f"{files} in the build folder, the cells' LEF views for their pin directions, and the "
            f"top's shift constraints (``{args.sdc}``)")


def write_table(path, rows, clocks, inputs):
    period_ps, _, fall_ps = clocks["core_clk"]
    lite = clocks["lite_clk"]
    longest = max(rows, key=lambda row: row["length"])
    total = sum(row["length"] for row in rows)
    cells = Counter()
    for row in rows:
        cells.update(row["cells"])
    vts = sorted({cell.rsplit("_", 1)[1] for cell in cells})
    mhz = 1e6 / period_ps
    if lite == clocks["core_clk"]:
        phase = (f"Both clocks rise at 0 and fall at {fall_ps / 1000:g} ns of each period, so ``lite_clk`` "
                 f"is in phase with ``core_clk``.")
    else:
        phase = (f"``lite_clk`` has a period of {lite[0] / 1000:g} ns, rising at {lite[1] / 1000:g} ns and "
                 f"falling at {lite[2] / 1000:g} ns.")
    lines = []
    out = lines.append

    # Literals are kept on one line.
    def paragraph(text, indent=""):
        text = re.sub(r"``[^`]*``", lambda match: match.group(0).replace(" ", "\0"), text)
        wrapped = textwrap.wrap(text, width=88, initial_indent=indent, subsequent_indent=" " * len(indent),
                                break_on_hyphens=False)
        lines.extend(line.replace("\0", " ") for line in wrapped)

    out("Scan chains")
    out("===========")
    out("")
    paragraph("This page is generated by ``make chain-table`` (``checks/chain_table.py``), and "
              "``make check-chain-table`` fails when it no longer matches the build. "
              f"The generator reads {inputs}. It walks every chain in the netlists from its scan "
              "output back to its scan input, and stops with an error where a chain's length, "
              "inversion, first or last flop differs from its chain list. Each flop's clock is "
              "traced through the clock tree and its gates to a clock port of the top.")
    out("")
    out("Shift protocol")
    out("--------------")
    out("")
    paragraph("Hold ``mbist_mode`` low and ``scan_en`` high for the whole shift. ``scan_en`` is also "
              "the test enable of every clock gate, so every scan flop is clocked.", "- ")
    paragraph("Hold ``core_rst_n`` and ``lite_rst_n`` high and the other inputs low, as the scan "
              "shift simulation does.", "- ")
    paragraph(f"Drive ``core_clk`` and ``lite_clk`` with the same {mhz:g} MHz clock "
              f"({period_ps / 1000:g} ns). {phase}", "- ")
    paragraph("Apply each scan input bit before a rising edge and sample each scan output after "
              "it. A chain of n flops shows the first bit shifted in at its scan output after n "
              "rising edges, complemented where the chain inverts.", "- ")
    paragraph(f"The longest chain is chain {longest['chain']} "
              f"({longest['instance'].replace('``', '')}) with {longest['length']:,} flops, so a full "
              f"load or unload of all chains takes {longest['length']:,} cycles, "
              f"{longest['length'] * period_ps / 1e6:g} us at {mhz:g} MHz.", "- ")
    out("")
    with_inverters = [row for row in rows if row["inverters"]]
    odd = [str(row["chain"]) for row in rows if row["inverters"] % 2]
    text = ("Every scan flop has only an inverted output, so each flop complements the bit that "
            "it passes on, and so does each inverter on a chain's path.")
    if with_inverters:
        counts = [row["inverters"] for row in with_inverters]
        text += (f" Inverters stand on the paths of {len(with_inverters)} chains, from {min(counts)} to "
                 f"{max(counts)} on each.")
    if odd:
        text += (f" Chains {', '.join(odd)} pass an odd number of inverters, so their inversion is "
                 "not that of their flop count.")
    else:
        text += (" No chain passes an odd number of inverters, so a chain inverts exactly when its "
                 "flop count is odd.")
    text += f" The {len(rows)} chains hold {total:,} scan flops, all of them " + (
        "LVT cells." if vts == ["L"] else f"cells of the threshold classes {', '.join(vts)}.")
    paragraph(text)
    out("")
    out("Chain table")
    out("-----------")
    out("")
    out("Ports are the top level's. Chains inside a partition are walked in the")
    out("partition's netlist and joined at the top through its instance pins.")
    out("")
    out(".. list-table::")
    out("   :header-rows: 1")
    out("")
    for heading in ("Chain", "Scan in", "Scan out", "Level", "Instance", "Clock", "Flops", "Inverts", "Flop cells"):
        out(f"   {'*' if heading == 'Chain' else ' '} - {heading}")
    for row in rows:
        out(f"   * - {row['chain']}")
        out(f"     - ``scan_in[{row['chain']}]``")
        out(f"     - ``scan_out[{row['chain']}]``")
        out(f"     - {row['level']}")
        out(f"     - {row['instance']}")
        out(f"     - {', '.join(f'``{clock}``' for clock in sorted(row['clocks']))}")
        out(f"     - {row['length']:,}")
        out(f"     - {'yes' if row['inverts'] else 'no'}")
        out(f"     - {cell_summary(row['cells'])}")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", nargs=2, required=True, metavar=("NETLIST", "CHAINS"))
    parser.add_argument("--split", nargs=2, required=True, metavar=("NETLIST", "CHAINS"))
    parser.add_argument("--slice", nargs=2, required=True, metavar=("NETLIST", "CHAINS"))
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pin directions")
    parser.add_argument("--sdc", required=True, help="the top's shift constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lef = lef_directions(args.lef)
        split = read_netlist(args.split[0])
        slice_ = read_netlist(args.slice[0])
        widths = {}
        for module in (split, slice_):
            widths[module.name] = {port: len(module.port_bits(port)) for port in module.ports
                                   if module.ports[port][1] is not None}
        top = read_netlist(args.top[0], widths)
        directions = Directions(lef, (split, slice_))

        # PARTITIONS
        partitions = {}
        for module, chain_file in ((split, args.split[1]), (slice_, args.slice[1])):
            listed = read_chain_list(chain_file)
            walked = partition_chains(module, directions, listed)
            for index in walked:
                walked[index]["listed"] = listed[index]
            partitions[module.name] = walked
            print(f"{module.name}: {len(walked)} chains walked, {sum(c['length'] for c in walked.values()):,} flops")

        # TOP
        top_listed = read_chain_list(args.top[1])
        tracer = ClockTracer(top, directions)
        rows = []
        for port in top.port_bits("scan_out"):
            chain = int(re.fullmatch(r"scan_out\[(\d+)\]", port).group(1))
            segments, inverts, inverters, start = walk(top, directions, port, partitions)
            if start != f"scan_in[{chain}]":
                raise NetlistError(f"{port} starts at {start}")
            if len(segments) != 1:
                raise NetlistError(f"{port} passes {len(segments)} segments, top flops and partition chains mixed")
            instance, part = segments[0]
            if instance is None:
                if chain not in top_listed:
                    raise NetlistError(f"{port} runs through top flops, but the top's chain list has no chain {chain}")
                compare(top.name, chain, top_listed[chain], part, inverts)
                clocks = Counter(clock_name(tracer.root(top.pins[flop]["CLK"])) for flop in part)
                cells = Counter(top.instances[flop] for flop in part)
                rows.append({"chain": chain, "level": top.name, "instance": "top level", "length": len(part),
                             "inverts": inverts, "inverters": inverters, "clocks": clocks, "cells": cells})
            else:
                cell = top.instances[instance]
                inner = partitions[cell][part]
                clocks = Counter()
                for (port, inverted), count in inner["clocks"].items():
                    outer_port, outer_inverted = tracer.root(top.pins[instance][port])
                    clocks[clock_name((outer_port, inverted ^ outer_inverted))] += count
                rows.append({"chain": chain, "level": cell, "instance": f"``{instance}`` chain {part}",
                             "length": inner["length"], "inverts": inverts, "inverters": inverters,
                             "clocks": clocks, "cells": inner["cells"]})
        missing = sorted(set(top_listed) - {row["chain"] for row in rows if row["level"] == top.name})
        if missing:
            raise NetlistError(f"the top's chain list gives chains {missing}, which no top scan output reaches")
        used = Counter((row["instance"]) for row in rows if row["level"] != top.name)
        twice = [instance for instance, count in used.items() if count > 1]
        if twice:
            raise NetlistError(f"partition chains reach more than one top scan output: {twice}")
        for cell, walked in partitions.items():
            copies = [name for name, kind in top.instances.items() if kind == cell]
            for name in copies:
                for index in walked:
                    if f"``{name}`` chain {index}" not in used:
                        raise NetlistError(f"{name} chain {index} reaches no top scan output")
        rows.sort(key=lambda row: row["chain"])
        print(f"{top.name}: {len(rows)} chains at the top's ports, {sum(r['length'] for r in rows):,} flops")
        write_table(args.out, rows, shift_clocks(args.sdc), inputs_sentence(args))
    except (NetlistError, OSError, KeyError) as error:
        print(f"chain table: {error}", file=sys.stderr)
        return 1
    print(f"chain table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
