#!/usr/bin/env python3
"""Writes the MBIST macro table: every macro's fail bit, traced through the routed netlists."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_read import Directions, NetlistError, driver, lef_directions, read_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"^(BUF|HB|INV)")
CONE_LIMIT = 20000


# CONES
def cone(module, directions, net, stops):
    """Sources of a net's combinational fan-in: {(instance, pin)} of every flop, stop cell or input
    port that it reaches, with the port as (None, port bit)."""
    sources = set()
    seen = set()
    todo = [net]
    while todo:
        net = todo.pop()
        if net in seen or net.startswith("const:"):
            continue
        seen.add(net)
        if len(seen) > CONE_LIMIT:
            raise NetlistError(f"{module.name}: the fan-in of {net} passes more than {CONE_LIMIT} nets")
        source = driver(module, directions, net)
        if source is None:
            sources.add((None, net))
            continue
        instance, pin = source
        cell = module.instances[instance]
        if SCAN_FLOP.match(cell) or cell in stops:
            sources.add(source)
            continue
        for other, other_net in module.pins[instance].items():
            if other != pin and not directions.output(cell, other):
                todo.append(other_net)
    return sources


def through_buffers(module, directions, net):
    """The cell pin that drives a net through buffers and inverters alone."""
    while True:
        source = driver(module, directions, net)
        if source is None or not PASS_CELL.match(module.instances[source[0]]):
            return source
        net = module.pins[source[0]]["A"]


def flop_macro(module, directions, flop, macros):
    """The one macro in the fan-in of a flop's data input, or None."""
    reached = {instance for instance, _ in cone(module, directions, module.pins[flop]["D"], macros)
               if instance is not None and module.instances[instance] in macros}
    if len(reached) > 1:
        raise NetlistError(f"{module.name}: {flop} takes data from {len(reached)} macros: {sorted(reached)}")
    return reached.pop() if reached else None


def partition_fail_bits(module, directions, macros):
    """Each bit of a partition's bist_fail output, traced to the macro whose compare sets it:
    output register, then the wrapper's sticky fail flop, then the macro that it compares."""
    result = {}
    for bit in module.port_bits("bist_fail"):
        index = int(re.search(r"\[(\d+)\]$", bit).group(1))
        source = through_buffers(module, directions, bit)
        if source is None or not SCAN_FLOP.match(module.instances[source[0]]):
            raise NetlistError(f"{module.name}: {bit} is not driven by a register")
        register = source[0]
        found = set()
        for instance, _ in cone(module, directions, module.pins[register]["D"], macros):
            if instance is None or not SCAN_FLOP.match(module.instances[instance]):
                continue
            macro = flop_macro(module, directions, instance, macros)
            if macro is not None:
                found.add(macro)
        if len(found) != 1:
            raise NetlistError(f"{module.name}: {bit} traces to {len(found)} macros: {sorted(found)}")
        result[index] = found.pop()
    claimed = sorted(result.values())
    all_macros = sorted(name for name, cell in module.instances.items() if cell in macros)
    if claimed != all_macros:
        raise NetlistError(f"{module.name}: fail bits trace to {claimed}, but the netlist holds {all_macros}")
    return result


def top_fail_bits(top, directions, partitions, fail_register, width):
    """Each bit of the top's fail register, traced to a partition's bist_fail pin through the
    top's partition port register."""
    result = {}
    flops = {}
    pattern = re.compile(re.escape(fail_register) + r"\[(\d+)\]\$")
    for name, cell in top.instances.items():
        match = pattern.match(name)
        if match and SCAN_FLOP.match(cell):
            flops[int(match.group(1))] = name
    if sorted(flops) != list(range(width)):
        raise NetlistError(f"{top.name}: {len(flops)} flops of {fail_register}, not {width}")
    for bit, flop in flops.items():
        pins = set()
        for instance, _ in cone(top, directions, top.pins[flop]["D"], partitions):
            if instance is None or not SCAN_FLOP.match(top.instances[instance]) or instance == flop:
                continue
            for source in cone(top, directions, top.pins[instance]["D"], partitions):
                if source[0] is not None and top.instances[source[0]] in partitions and source[1].startswith("bist_fail["):
                    pins.add(source)
        if len(pins) != 1:
            raise NetlistError(f"{top.name}: {flop} traces to {len(pins)} partition fail pins: {sorted(pins)}")
        result[bit] = pins.pop()
    return result


# REGISTERS
def fail_registers(rtl):
    """Offset and lowest fail bit of each MBIST_FAIL register, from the register file's decode."""
    text = Path(rtl).read_text()
    registers = []
    for name, word in re.findall(r"localparam\s+logic\s+\[9:0\]\s+A_(MBIST_FAIL\d+)\s*=\s*10'h([0-9A-Fa-f]+)", text):
        decode = re.search(rf"A_{name}:\s*begin(.*?)end", text, flags=re.S)
        bits = decode and re.search(r"mbist_fail\[[^:\]]+:(\d+)\]", decode.group(1))
        if not bits:
            raise NetlistError(f"{rtl}: no read of mbist_fail under A_{name}")
        registers.append((int(bits.group(1)), name, 4 * int(word, 16)))
    if not registers:
        raise NetlistError(f"{rtl}: no MBIST_FAIL registers")
    return sorted(registers)


def register_of(bit, registers):
    low, name, offset = max(entry for entry in registers if entry[0] <= bit)
    if bit - low > 31:
        raise NetlistError(f"fail bit {bit} lies in no MBIST_FAIL register")
    return name, offset, bit - low


# TABLE
def write_table(path, rows, inputs):
    lines = []
    lines.extend(textwrap.wrap(
        "This table is generated by ``make macro-table`` (``checks/macro_table.py``), and "
        "``make check-macro-table`` fails when it no longer matches the build. The generator reads "
        f"{inputs}. For each bit of the top's fail register it follows the netlists back from the "
        "register, through the top's partition port register and the partition's output register, "
        "to the wrapper's sticky fail flop and the macro that the flop's compare reads.",
        width=88, break_on_hyphens=False))
    lines += ["", ".. list-table::", "   :header-rows: 1", ""]
    for heading in ("Number", "Instance", "Macro", "Words x bits", "Register", "Bit"):
        lines.append(f"   {'*' if heading == 'Number' else ' '} - {heading}")
    for row in rows:
        lines.append(f"   * - {row['bit']}")
        lines.append(f"     - ``{row['path']}``")
        lines.append(f"     - ``{row['cell']}``")
        lines.append(f"     - {row['size']}")
        lines.append(f"     - {row['register']} (0x{row['offset']:03X})")
        lines.append(f"     - {row['register_bit']}")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--partition", action="append", required=True, help="a partition's netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' pin directions")
    parser.add_argument("--macro-lef", action="append", required=True, help="LEF of a memory macro")
    parser.add_argument("--regs", required=True, help="the register file's RTL")
    parser.add_argument("--fail-register", default="u_mbist.u_fail.q")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        macro_cells = lef_directions(args.macro_lef)
        lef = lef_directions(args.lef)
        lef.update(macro_cells)
        modules = [read_netlist(path) for path in args.partition]
        widths = {module.name: {port: len(module.port_bits(port)) for port in module.ports
                                if module.ports[port][1] is not None} for module in modules}
        top = read_netlist(args.top, widths)
        directions = Directions(lef, modules)
        macros = set(macro_cells)

        inner = {module.name: partition_fail_bits(module, directions, macros) for module in modules}
        for module in modules:
            print(f"{module.name}: {len(inner[module.name])} fail bits, each traced to one macro")
        registers = fail_registers(args.regs)
        width = sum(len(inner[top.instances[name]]) for name in top.instances if top.instances[name] in inner)
        top_bits = top_fail_bits(top, directions, set(inner), args.fail_register, width)

        rows = []
        for bit, (instance, pin) in sorted(top_bits.items()):
            cell = top.instances[instance]
            macro = inner[cell][int(re.search(r"\[(\d+)\]$", pin).group(1))]
            macro_cell = next(module for module in modules if module.name == cell).instances[macro]
            register, offset, register_bit = register_of(bit, registers)
            size = re.search(r"_(\d+)x(\d+)$", macro_cell)
            rows.append({"bit": bit, "path": f"{instance}.{macro}", "cell": macro_cell,
                         "size": f"{size.group(1)} x {size.group(2)}" if size else "",
                         "register": register, "offset": offset, "register_bit": register_bit})
        paths = [row["path"] for row in rows]
        if len(set(paths)) != len(paths):
            raise NetlistError("a macro has more than one fail bit")
        own = [name for name, cell in top.instances.items() if cell in macros]
        if own:
            raise NetlistError(f"{top.name} holds macros of its own, which this table does not trace: {own}")
        copies = sum(len(inner[cell]) for cell in top.instances.values() if cell in inner)
        if copies != len(rows):
            raise NetlistError(f"{len(rows)} fail bits for {copies} macros in the partitions")
        names = sorted({Path(path).name for path in [args.top] + args.partition})
        netlists = ("the routed netlist of each level (``final.v`` in the build folder)" if names == ["final.v"]
                    else "the netlists " + ", ".join(f"``{name}``" for name in names) + " in the build folder")
        inputs = (f"{netlists}, the cells' and macros' LEF views for their pin directions, and the "
                  f"register decode in ``{args.regs}``")
        write_table(args.out, rows, inputs)
        print(f"macro table: {len(rows)} macros, wrote {args.out}")
    except (NetlistError, OSError, KeyError) as error:
        print(f"macro table: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
