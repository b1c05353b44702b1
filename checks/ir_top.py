#!/usr/bin/env python3
"""Static drop of the top's grid down to the partitions' supply pins, with each partition's
power spread evenly over the vias that join its M6 pins to the top's M7 straps."""

import argparse
import json
import math
import re
import sys

# GRID MODEL
# M9 pin shapes are the sources, as in the sign-off run. M8 and M7 straps are resistive between
# the vias on them. A partition draws its power through its V6 vias in equal shares. The top's
# own cells draw theirs at the V6 via of the top's own M6 straps nearest to each cell.
STACK = {"V6": ("M6", "M7"), "V7": ("M7", "M8"), "V8": ("M8", "M9")}


def kit_resistances(path):
    """Sheet resistance per layer (ohm/sq) and resistance per cut (ohm) from the kit's RC file."""
    sheet = {}
    cut = {}
    min_width = 0.032
    for line in open(path):
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+)", line)
        if match:
            sheet[match.group(1)] = float(match.group(2)) * 1000.0 * min_width
        match = re.match(r"set_layer_rc -via (V\d) -resistance (\S+)", line)
        if match:
            cut[match.group(1)] = float(match.group(2)) * 1000.0
    # The kit gives M8 and M9 no resistance; they are taken as M7, as the sign-off run takes them.
    for layer in ("M8", "M9"):
        sheet.setdefault(layer, sheet["M7"])
    for name in ("M7", "V6", "V7", "V8"):
        if name not in sheet and name not in cut:
            raise SystemExit(f"FAIL: no resistance for {name} in {path}")
    return sheet, cut


def read_def(path, net_name):
    units = None
    components = {}
    wires = []
    vias = []
    section = None
    current_net = None
    layer = None
    width = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "SPECIALNETS"):
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[words[1].replace("\\", "")] = (words[2], int(match.group(1)), int(match.group(2)))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    current_net = words[1]
                    continue
                if current_net != net_name:
                    continue
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+)", line)
                if not match:
                    continue
                layer = match.group(1)
                width = int(match.group(2))
                points = []
                for x, y in re.findall(r"\( (\S+) (\S+) \)", line):
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                tail = line.split(")")[-1].split()
                if len(points) == 2:
                    wires.append((layer, width, points[0], points[1]))
                elif len(points) == 1 and tail and tail[0].startswith("via"):
                    vias.append((tail[0], points[0]))
    if units is None:
        raise SystemExit(f"FAIL: no UNITS in {path}")
    return units, components, wires, vias


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def via_cuts(name):
    # viaA_B_W_H_ROWS_COLS_PITCHX_PITCHY, as the grid generator names its arrays
    parts = name.split("_")
    if len(parts) < 6:
        raise SystemExit(f"FAIL: via {name} has no cut counts in its name")
    return int(parts[4]) * int(parts[5])


def solve(nodes, edges, fixed, load, volts):
    """Conjugate gradients with a diagonal preconditioner on the nodal equations."""
    index = {node: i for i, node in enumerate(n for n in nodes if n not in fixed)}
    size = len(index)
    diagonal = [0.0] * size
    neighbours = [[] for _ in range(size)]
    rhs = [0.0] * size
    for (a, b), conductance in edges.items():
        for near, far in ((a, b), (b, a)):
            if near in index:
                i = index[near]
                diagonal[i] += conductance
                if far in index:
                    neighbours[i].append((index[far], conductance))
                else:
                    rhs[i] += conductance * volts
    for node, amps in load.items():
        rhs[index[node]] -= amps
    for i in range(size):
        if diagonal[i] == 0.0:
            raise SystemExit("FAIL: a node of the grid has no connection")

    def apply(vector):
        return [diagonal[i] * vector[i] - sum(g * vector[j] for j, g in neighbours[i]) for i in range(size)]

    x = [volts] * size
    residual = [r - a for r, a in zip(rhs, apply(x))]
    z = [r / d for r, d in zip(residual, diagonal)]
    direction = list(z)
    rz = sum(r * q for r, q in zip(residual, z))
    norm = math.sqrt(sum(r * r for r in rhs)) or 1.0
    for _ in range(20 * size):
        product = apply(direction)
        step = rz / sum(d * p for d, p in zip(direction, product))
        x = [xi + step * di for xi, di in zip(x, direction)]
        residual = [ri - step * pi for ri, pi in zip(residual, product)]
        if math.sqrt(sum(r * r for r in residual)) < 1e-12 * norm:
            return {node: x[i] for node, i in index.items()}
        z = [r / d for r, d in zip(residual, diagonal)]
        rz_next = sum(r * q for r, q in zip(residual, z))
        direction = [zi + (rz_next / rz) * di for zi, di in zip(z, direction)]
        rz = rz_next
    raise SystemExit("FAIL: the grid equations did not converge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--rc", required=True, help="the kit's layer RC file")
    parser.add_argument("--lef", action="append", default=[], help="abstracts of the partitions")
    parser.add_argument("--partition", action="append", default=[],
                        help="INSTANCE=REPORT, a partition's whole sign-off report with its power_mw")
    parser.add_argument("--cells", help="the top's power per instance (tab-separated, total_w last)")
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent of the supply")
    args = parser.parse_args()

    sheet, cut = kit_resistances(args.rc)
    units, components, wires, vias = read_def(args.def_path, args.net)
    sizes = macro_sizes(args.lef)

    # PARTITION OUTLINES AND POWER
    partitions = {}
    for entry in args.partition:
        instance, report = entry.split("=", 1)
        if instance not in components:
            raise SystemExit(f"FAIL: no instance {instance} in the DEF")
        master, x, y = components[instance]
        if master not in sizes:
            raise SystemExit(f"FAIL: no abstract of {master}")
        width, height = sizes[master]
        figures = json.load(open(report)).get("figures", {})
        if "power_mw" not in figures:
            raise SystemExit(f"FAIL: {report} has no power_mw figure")
        partitions[instance] = ((x, y, x + width * units, y + height * units), figures["power_mw"] / 1000.0)

    # NODES AND EDGES
    nodes = set()
    edges = {}
    fixed = set()
    pin_nodes = {name: [] for name in partitions}
    top_nodes = []

    def connect(a, b, resistance):
        nodes.add(a)
        nodes.add(b)
        key = (a, b) if a < b else (b, a)
        edges[key] = edges.get(key, 0.0) + 1.0 / resistance

    on_layer = {}
    for name, (x, y) in vias:
        cut_layer = "V" + name[3]
        if cut_layer not in STACK:
            continue
        lower, upper = STACK[cut_layer]
        low = (lower, x, y)
        high = (upper, x, y)
        connect(low, high, cut[cut_layer] / via_cuts(name))
        on_layer.setdefault(upper, []).append((x, y))
        if lower != "M6":
            on_layer.setdefault(lower, []).append((x, y))
        if upper == "M9":
            fixed.add(high)
        if lower == "M6":
            owner = next((n for n, (box, _) in partitions.items()
                          if box[0] <= x <= box[2] and box[1] <= y <= box[3]), None)
            if owner:
                pin_nodes[owner].append(low)
            else:
                top_nodes.append(low)

    for layer, width, (x0, y0), (x1, y1) in wires:
        if layer not in ("M7", "M8"):
            continue
        half = width / 2
        vertical = x0 == x1
        points = [p for p in on_layer.get(layer, [])
                  if (vertical and abs(p[0] - x0) <= half and min(y0, y1) <= p[1] <= max(y0, y1))
                  or (not vertical and abs(p[1] - y0) <= half and min(x0, x1) <= p[0] <= max(x0, x1))]
        points.sort(key=lambda p: p[1] if vertical else p[0])
        for a, b in zip(points, points[1:]):
            length = (abs(b[1] - a[1]) if vertical else abs(b[0] - a[0])) / units
            if length > 0:
                connect((layer, *a), (layer, *b), sheet[layer] * length / (width / units))

    # LOADS
    load = {}
    for name, (box, watts) in partitions.items():
        if not pin_nodes[name]:
            raise SystemExit(f"FAIL: {name} has no V6 via onto its pins")
        share = watts / args.volts / len(pin_nodes[name])
        for node in pin_nodes[name]:
            load[node] = load.get(node, 0.0) + share
    top_watts = 0.0
    if args.cells:
        if not top_nodes:
            raise SystemExit("FAIL: the top has no V6 via of its own for its cells")
        for line in open(args.cells):
            words = line.rstrip("\n").split("\t")
            words[0] = words[0].replace("\\", "")
            if words[0] == "instance" or words[0] in partitions:
                continue
            watts = float(words[-1])
            if words[0] not in components:
                if watts > 0.0:
                    raise SystemExit(f"FAIL: {words[0]} draws power but is not in the DEF")
                continue
            if watts <= 0.0:
                continue
            _, x, y = components[words[0]]
            nearest = min(top_nodes, key=lambda n: abs(n[1] - x) + abs(n[2] - y))
            load[nearest] = load.get(nearest, 0.0) + watts / args.volts
            top_watts += watts
    if not fixed:
        raise SystemExit("FAIL: no via reaches the M9 sources")

    voltage = solve(nodes, edges, fixed, load, args.volts)

    # REPORT
    status = 0
    print(f"figure {args.net} sources {len(fixed)} nodes {len(nodes)} top_cells_mw {top_watts * 1000:.2f}")
    for name, (box, watts) in sorted(partitions.items()):
        worst = max(pin_nodes[name], key=lambda n: args.volts - voltage[n])
        drop = 100.0 * (args.volts - voltage[worst]) / args.volts
        verdict = "pass" if drop <= args.limit else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict} {args.net} {name}: {watts * 1000:.2f} mW over {len(pin_nodes[name])} V6 vias, "
              f"worst drop {drop:.3f}% at ({worst[1] / units:.3f}, {worst[2] / units:.3f}) against {args.limit}%")
    if top_nodes and args.cells:
        worst = max(top_nodes, key=lambda n: args.volts - voltage.get(n, args.volts))
        drop = 100.0 * (args.volts - voltage.get(worst, args.volts)) / args.volts
        verdict = "pass" if drop <= args.limit else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict} {args.net} top straps: worst drop {drop:.3f}% at ({worst[1] / units:.3f}, {worst[2] / units:.3f})")
    print(f"checked hanover_bin ir_top {args.net}: {'FAIL' if status else 'pass'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
