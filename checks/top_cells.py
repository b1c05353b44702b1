#!/usr/bin/env python3

import argparse
import collections
import re
import sys

# NAMES
# The flow's own insertions are named by flow/cts.tcl (input_buffer, output_buffer, lite_balance)
# and the router's commands name theirs by what they repair. Each pattern is tried in turn.
INSERTED = (
    ("clock tree buffers", r"clkbuf_"),
    ("clock balance buffers", r"lite_balance\d+$"),
    ("port buffers", r"(input|output)_buffer\d+$"),
    ("hold buffers", r"hold\d+$"),
    ("setup repair buffers", r"rebuffer\d+$"),
    ("setup repair remapped gates", r"remap\d+$"),
    ("slew and load repair buffers", r"load_slew\d+$"),
    ("wire length repair buffers", r"(max_length|wire)\d+$"),
    ("ties", r".+_\d+$"),
)
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
PIPELINES = (
    ("broadcast stage T1", r"u_split_port\.u_t1\."),
    ("broadcast stage T2", r"g_slice_port\[\d\]\.u_port\.u_t2\."),
    ("flush beat register", r"g_slice_port\[\d\]\.u_flush_port\."),
    ("flush queue", r"g_slice_port\[\d\]\.u_flush_queue\."),
)


def plain(name):
    return name.lstrip("\\").replace("\\", "")


def read_lefs(paths):
    sizes = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, directions


def read_def_components(path):
    components = {}
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    components[plain(words[1])] = words[2]
    if not components:
        raise SystemExit(f"FAIL: no COMPONENTS in {path}")
    return components


# NETLIST
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)


def bits(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,\s{}]+", expression[1:-1])
        return [plain(part.strip()) for part in parts]
    return [plain(expression.strip())]


def read_netlist(path, module):
    text = open(path).read()
    match = re.search(rf"^module {re.escape(module)}\b.*?^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"FAIL: no module {module} in {path}")
    body = match.group(0)
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    instances = {}
    body = body[body.index(";") + 1:]
    for master, name, connections in INSTANCE.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            pins[pin] = bits(expression)
        instances[plain(name.strip())] = (master, pins)
    if not instances:
        raise SystemExit(f"FAIL: no instances in {path}")
    return ports, instances


def bus_widths(directions, master):
    widths = {}
    for pin in directions[master]:
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    return widths


def read_arrivals(path, ports):
    # A partition copy stands at the mean of its port registers, since the register inside it
    # is not traced.
    arrival = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            raise SystemExit(f"FAIL: line not understood in {path}: {line.strip()}")
        arrival[words[0]] = float(words[2])
    if not arrival:
        raise SystemExit(f"FAIL: no arrivals in {path}")
    if ports:
        for copy, level in (("u_split", "hnb_split"), ("u_slice0", "hnb_slice"), ("u_slice1", "hnb_slice"),
                            ("u_slice2", "hnb_slice"), ("u_slice3", "hnb_slice")):
            values = [arrival[f"{copy}/{name.strip()}"] for name in open(f"{ports}/{level}.txt")
                      if f"{copy}/{name.strip()}" in arrival]
            if not values:
                raise SystemExit(f"FAIL: no arrival of any port register of {copy}")
            arrival[copy] = sum(values) / len(values)
    return arrival


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pairs", type=int, default=20)
    parser.add_argument("--arrivals", help="register clock arrivals of the flat clock report, at one corner")
    parser.add_argument("--ports", help="folder of each level's port register list from the clock report")
    parser.add_argument("--hold-slack", action="append", default=[], metavar="CORNER=FILE",
                        help="hold slack through each hold buffer, as the top alone is timed at a corner")
    args = parser.parse_args()

    sizes, directions = read_lefs(args.lef)
    components = read_def_components(args.def_file)
    ports, instances = read_netlist(args.netlist, "hanover_bin")
    _, synthesized = read_netlist(args.synth, "hanover_bin")
    synthesized = {name: item for name, item in synthesized.items() if item[0] not in ("hnb_split", "hnb_slice")}
    status = 0

    def area(master):
        width, height = sizes[master]
        return width * height

    missing = sorted({master for master in components.values() if master not in sizes})
    if missing:
        print(f"FAIL: no LEF size for {' '.join(missing[:5])}")
        return 1

    # CLASSES
    classes = {}
    for name, master in components.items():
        if master in ("hnb_split", "hnb_slice"):
            kind = "partitions"
        elif master.startswith("TAPCELL"):
            kind = "taps"
        elif master.startswith(("FILLER", "DECAP")):
            kind = "fill and decap"
        elif name in synthesized:
            before = synthesized[name][0]
            if before == master:
                kind = "synthesis, unchanged"
            elif before.startswith("DFF") and master.startswith("SDF"):
                kind = "scan flops (swapped)"
            elif before.split("_ASAP7")[0] == master.split("_ASAP7")[0]:
                kind = "synthesis, threshold swapped"
            else:
                kind = "synthesis, resized"
        else:
            kind = next((label for label, pattern in INSERTED if re.match(pattern, name)), None)
            # The router names a tie after the cell whose pin it holds, so ties go by their cell.
            if kind == "ties" and not master.startswith("TIE"):
                kind = None
            if kind is None:
                kind = "unknown"
        classes[name] = kind

    unknown = [name for name, kind in classes.items() if kind == "unknown"]
    if unknown:
        status = 1
        print(f"FAIL: {len(unknown)} cells match no origin, first {unknown[0]} ({components[unknown[0]]})")
    removed = [name for name in synthesized if name not in components]
    swapped_scan = sum(1 for name, kind in classes.items() if kind == "scan flops (swapped)")
    lockups = sum(1 for name, master in components.items() if "lockup" in name.lower())

    totals = collections.defaultdict(lambda: [0, 0.0])
    for name, kind in classes.items():
        totals[kind][0] += 1
        totals[kind][1] += area(components[name])
    excluded = ("partitions", "taps", "fill and decap")
    cells = sum(count for kind, (count, _) in totals.items() if kind not in excluded)
    cell_area = sum(value for kind, (_, value) in totals.items() if kind not in excluded)
    order = ["synthesis, unchanged", "synthesis, threshold swapped", "synthesis, resized",
             "scan flops (swapped)"] + [label for label, _ in INSERTED] + ["unknown"]
    for kind in order:
        count, value = totals.get(kind, (0, 0.0))
        print(f"class {kind:30s} cells {count:6d} area_um2 {value:9.2f} share {100.0 * count / cells:5.1f}%")
    print(f"total cells {cells} area_um2 {cell_area:.2f}, without taps ({totals['taps'][0]} cells, "
          f"{totals['taps'][1]:.2f} um2), fill and decap ({totals['fill and decap'][0]} cells, "
          f"{totals['fill and decap'][1]:.2f} um2) and {totals['partitions'][0]} partitions")
    print(f"figure synthesis: {len(synthesized)} cells in the synthesized netlist, {len(removed)} of them "
          f"gone from the routed top, {swapped_scan} flops swapped to scan flops, {lockups} lockup cells")

    gates = sum(1 for name, master in components.items() if master.startswith("ICG"))
    print(f"figure clock gates: {gates} cells, all from synthesis and counted there")

    # REGISTERS BY PIPELINE
    flops = {name for name, master in components.items() if master.startswith(("SDF", "DFF"))}
    print(f"figure registers: {len(flops)} flops, all counted under scan flops (swapped)"
          if all(classes[name] == "scan flops (swapped)" for name in flops)
          else f"figure registers: {len(flops)} flops, not all of them swapped to scan flops")
    for label, pattern in PIPELINES:
        members = [name for name in flops if re.match(pattern, name)]
        print(f"registers {label:22s} flops {len(members):5d} area_um2 "
              f"{sum(area(components[name]) for name in members):8.2f}")

    # CONNECTIVITY
    placed = {name for name in components if classes[name] not in excluded}
    netlist_cells = {name for name, (master, _) in instances.items() if master not in ("hnb_split", "hnb_slice")}
    if placed != netlist_cells:
        status = 1
        print(f"FAIL: the DEF and the netlist differ in {len(placed ^ netlist_cells)} cells")
    drivers = {}
    loads = collections.defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port, None)
        else:
            loads[port].append(("port", port, None))
    for name, (master, pins) in instances.items():
        widths = bus_widths(directions, master) if master in ("hnb_split", "hnb_slice") else {}
        for pin, nets in pins.items():
            names = [f"{pin}[{widths[pin] - 1 - k}]" for k in range(len(nets))] if pin in widths else [pin]
            for bit, net in zip(names, nets):
                direction = directions[master].get(bit)
                if direction is None:
                    status = 1
                    print(f"FAIL: no direction for {master} pin {bit}")
                    return 1
                if direction == "OUTPUT":
                    drivers[net] = ("cell", name, bit)
                else:
                    loads[net].append(("cell", name, bit))

    def master_of(name):
        return instances[name][0]

    def is_buffer(name):
        return BUFFER.match(master_of(name)) is not None

    def output_net(name):
        master, pins = instances[name]
        return next(nets[0] for pin, nets in pins.items() if directions[master].get(pin) == "OUTPUT")

    def input_net(name):
        master, pins = instances[name]
        return next(nets[0] for pin, nets in pins.items() if directions[master].get(pin) == "INPUT")

    # Clock of a top flop
    clock_of_net = {}

    def clock_root(net):
        path = []
        root = "none"
        while net is not None:
            if net in clock_of_net:
                root = clock_of_net[net]
                break
            path.append(net)
            kind, name, _ = drivers.get(net, (None, None, None))
            if kind == "port":
                root = name
                break
            if kind != "cell":
                break
            pins = instances[name][1]
            following = pins.get("CLK") or (pins.get("A") if is_buffer(name) else None)
            net = following[0] if following else None
        for item in path:
            clock_of_net[item] = root
        return root

    def group(name):
        return re.sub(r"\[\d+\]", "[N]", re.sub(r"\$.*$", "", name))

    # Ends of a hold path
    def start_class(kind, name, pin):
        if kind == "port":
            return f"input port {'scan_in' if name.startswith('scan_') else 'data'}", group(name), None
        if master_of(name) in ("hnb_split", "hnb_slice"):
            return f"{'split' if name == 'u_split' else 'slice'} output pin", f"{name}/{group(pin)}", name
        clock = clock_root(instances[name][1]["CLK"][0])
        return f"top flop ({clock})", group(name), name

    def end_class(kind, name, pin):
        if kind == "port":
            return f"output port {'scan_out' if name.startswith('scan_') else 'data'}", group(name), None
        if master_of(name) in ("hnb_split", "hnb_slice"):
            return f"{'split' if name == 'u_split' else 'slice'} input pin", f"{name}/{group(pin)}", name
        clock = clock_root(instances[name][1]["CLK"][0])
        return f"top flop {pin} ({clock})", group(name), name

    # Startpoints through logic
    def startpoints(net, limit=4000):
        found = set()
        queue = [net]
        seen = set()
        while queue and len(seen) < limit:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, name, pin = drivers.get(net, (None, None, None))
            if kind is None:
                continue
            if kind == "port" or master_of(name) in ("hnb_split", "hnb_slice") or "CLK" in instances[name][1]:
                found.add(start_class(kind, name, pin))
                continue
            master, pins = instances[name]
            for pin_name, nets in pins.items():
                if directions[master].get(pin_name) == "INPUT":
                    queue.extend(nets)
        return found

    # Endpoints through buffers
    def endpoints(net):
        found = set()
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, name, pin in loads.get(net, []):
                if kind == "cell" and master_of(name) not in ("hnb_split", "hnb_slice") and "CLK" not in instances[name][1]:
                    if is_buffer(name):
                        queue.append(output_net(name))
                    else:
                        found.add(("logic", group(name), None))
                else:
                    found.add(end_class(kind, name, pin))
        return found

    # FEEDTHROUGHS
    feedthrough = set()
    for net, (kind, name, pin) in drivers.items():
        if not (kind == "port" or (kind == "cell" and master_of(name) in ("hnb_split", "hnb_slice"))):
            continue
        if kind == "port" and name in ("core_clk", "lite_clk"):
            continue
        stack = [(net, [])]
        while stack:
            current, chain = stack.pop()
            for load_kind, load, load_pin in loads.get(current, []):
                if load_kind == "port" or master_of(load) in ("hnb_split", "hnb_slice"):
                    feedthrough.update(chain)
                elif is_buffer(load) and load not in chain and len(chain) < 64:
                    stack.append((output_net(load), chain + [load]))
    by_class = collections.Counter(classes[name] for name in feedthrough)
    print(f"figure feedthrough buffers: {len(feedthrough)} cells, area_um2 "
          f"{sum(area(components[name]) for name in feedthrough):.2f}, by class: "
          + ", ".join(f"{kind} {count}" for kind, count in by_class.most_common()))

    # HOLD BUFFERS BY PAIR
    arrival = read_arrivals(args.arrivals, args.ports) if args.arrivals else None
    slacks = {}
    for item in args.hold_slack:
        corner, path = item.split("=", 1)
        slacks[corner] = {}
        for line in open(path):
            words = line.split()
            if len(words) != 2:
                raise SystemExit(f"FAIL: line not understood in {path}: {line.strip()}")
            slacks[corner][words[0]] = None if words[1] == "none" else float(words[1])
    if arrival is None:
        print("note hold buffers: no clock arrivals given, so the pairs carry no clock figures")
    holds = [name for name, kind in classes.items() if kind == "hold buffers"]
    pairs = collections.Counter()
    kinds = collections.Counter()
    members = collections.defaultdict(list)
    skews = collections.defaultdict(list)
    for name in holds:
        net = input_net(name)
        while True:
            kind, driver, _ = drivers.get(net, (None, None, None))
            if kind == "cell" and master_of(driver) not in ("hnb_split", "hnb_slice") and is_buffer(driver) \
                    and "CLK" not in instances[driver][1]:
                net = input_net(driver)
            else:
                break
        starts = startpoints(net)
        ends = endpoints(output_net(name))
        start_kinds = sorted({item[0] for item in starts}) or ["none"]
        end_kinds = sorted({item[0] for item in ends}) or ["none"]
        key = (" or ".join(start_kinds), " or ".join(end_kinds))
        kinds[key] += 1
        members[key].append(name)
        start_groups = {item[1] for item in starts}
        end_groups = {item[1] for item in ends}
        if len(start_groups) == 1 and len(end_groups) == 1:
            pairs[(next(iter(start_groups)), next(iter(end_groups)))] += 1
        else:
            pairs[(f"{len(start_groups)} groups of startpoints", f"{len(end_groups)} of endpoints")] += 1
        # Clock figure
        if arrival is not None and starts and ends and all(item[2] in arrival for item in starts | ends):
            launch = sum(arrival[item[2]] for item in starts) / len(starts)
            capture = sum(arrival[item[2]] for item in ends) / len(ends)
            skews[key].append(capture - launch)
    print(f"figure hold buffers: {len(holds)} cells, area_um2 {sum(area(components[n]) for n in holds):.2f}")
    for corner, table in slacks.items():
        missing = [cell for cell in holds if cell not in table]
        unknown = [cell for cell in holds if table.get(cell, 0) is None]
        if missing:
            status = 1
            print(f"FAIL: {len(missing)} hold buffers have no slack at {corner}, first {missing[0]}")
        values = sorted(table[cell] for cell in holds if table.get(cell) is not None)
        if values:
            print(f"figure hold slack at {corner}: median {values[len(values) // 2]:.1f} ps, min {values[0]:.1f}, "
                  f"{sum(value < 25 for value in values)} cells under 25 ps, {sum(value > 100 for value in values)} over "
                  f"100 ps, {len(unknown)} on no timed path")
    for key, count in kinds.most_common():
        line = f"hold {count:6d} cells from {key[0]} to {key[1]}"
        if skews.get(key):
            values = skews[key]
            line += (f", capture clock later than launch by {sum(values) / len(values):.1f} ps on average "
                     f"(min {min(values):.1f}, max {max(values):.1f}) over {len(values)} cells")
        for corner, table in slacks.items():
            values = sorted(table[cell] for cell in members[key] if table.get(cell) is not None)
            if values:
                line += (f"; hold slack at {corner} median {values[len(values) // 2]:.1f} ps, "
                         f"{sum(value < 25 for value in values)} under 25 ps, {sum(value > 100 for value in values)} over 100 ps")
        print(line)
    for (start, end), count in pairs.most_common(args.pairs):
        print(f"hold pair {count:6d} cells from {start} to {end}")

    verdict = "FAIL" if status else "pass"
    print(f"checked hanover_bin top_cells: {cells} cells, {len(unknown)} of unknown origin, {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
