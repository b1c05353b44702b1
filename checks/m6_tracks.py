#!/usr/bin/env python3

import argparse
import re
import sys

SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
EAST = ("u_slice1", "u_slice3")


def sizes_value(text, name):
    match = re.search(rf"^set {name} (\S+)", text, re.M)
    if not match:
        raise SystemExit(f"FAIL: no {name} in the sizes file")
    return float(match.group(1))


def planned_origins(text):
    match = re.search(r"^set slice_origins \{(.*?)^\}", text, re.M | re.S)
    if not match:
        raise SystemExit("FAIL: no slice_origins in the sizes file")
    return {name: (float(x), float(y)) for name, x, y in re.findall(r"(\w+) \{(\S+) (\S+)\}", match.group(1))}


def layer_width(path, layer):
    text = open(path).read()
    match = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}", text, re.M | re.S)
    width = match and re.search(r"^\s*WIDTH (\S+) ;", match.group(1), re.M)
    if not width:
        raise SystemExit(f"FAIL: no width of {layer} in {path}")
    return float(width.group(1))


def macro_size(path, macro):
    match = re.search(rf"^MACRO {macro}\b.*?^\s*SIZE (\S+) BY (\S+) ;", open(path).read(), re.M | re.S)
    if not match:
        raise SystemExit(f"FAIL: no size of {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


# DEF WIRING
def wiring_shapes(words, special, half, unparsed):
    shapes = []
    i = 0
    while i < len(words):
        if words[i] == "+" and words[i + 1] in ("RECT", "POLYGON", "VIA"):
            unparsed.append(f"shape + {words[i + 1]}")
            return shapes
        if words[i] not in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "NEW"):
            i += 1
            continue
        i += 2 if words[i] == "SHIELD" else 1
        layer = words[i]
        i += 1
        wire_half = half
        if special:
            wire_half = int(words[i]) / 2
            i += 1
        last = None
        while i < len(words) and words[i] not in ("NEW", ";"):
            word = words[i]
            if word == "+":
                if words[i + 1] not in ("SHAPE", "MASK", "STYLE"):
                    break
                i += 3
            elif word == "(":
                end = words.index(")", i)
                values = words[i + 1:end]
                if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                    unparsed.append(" ".join(words[i:end + 1]))
                    return shapes
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) == 3 else wire_half
                if last is not None:
                    (x0, y0, e0), (x1, y1, e1) = sorted([last, (x, y, extension)])
                    if y0 == y1:
                        shapes.append((layer, "wire", (x0 - e0, y0 - wire_half, x1 + e1, y1 + wire_half)))
                    elif x0 == x1:
                        shapes.append((layer, "wire", (x0 - wire_half, y0 - e0, x1 + wire_half, y1 + e1)))
                    else:
                        unparsed.append(f"diagonal {layer} wire")
                        return shapes
                last = (x, y, extension)
                i = end + 1
            elif word == "RECT":
                end = words.index(")", i)
                values = [int(value) for value in words[i + 2:end]]
                if last is None or len(values) != 4:
                    unparsed.append(" ".join(words[i:end + 1]))
                    return shapes
                shapes.append((layer, "patch", (last[0] + values[0], last[1] + values[1],
                                                last[0] + values[2], last[1] + values[3])))
                i = end + 1
            elif word == "VIRTUAL":
                last = None
                i = words.index(")", i) + 1
            elif word == "TAPER":
                i += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                i += 2
            elif last is None:
                unparsed.append(f"{word} without a point")
                return shapes
            else:
                shapes.append((layer, "via", (word, last[0], last[1])))
                i += 1
    return shapes


def read_def(path, half):
    units = None
    slices = {}
    nets = {"NETS": [], "SPECIALNETS": []}
    unparsed = []
    section = None
    statement = []
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 2:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[1] in SLICES:
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    unparsed.append(line.strip())
                    continue
                slices[words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3), words[2])
            elif section in nets:
                if words[0] == "-" and not statement:
                    name = words[1]
                statement.extend(words)
                if words[-1] == ";":
                    if any(word.startswith("M6") or word.startswith("VIA56") or word.startswith("via5_6")
                           or word.startswith("VIA67") or word.startswith("via6_7") for word in statement):
                        for layer, kind, shape in wiring_shapes(statement, section == "SPECIALNETS", half, unparsed):
                            nets[section].append((name, layer, kind, shape))
                    statement = []
    return units, slices, nets, unparsed


def via_layers(name):
    match = re.match(r"(?:VIA|via)(\d)_?(\d)", name)
    if not match:
        return None
    return f"M{match.group(1)}", f"M{match.group(2)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--sizes", required=True)
    args = parser.parse_args()

    sizes = open(args.sizes).read()
    offset = sizes_value(sizes, "m6_offset")
    pitch = sizes_value(sizes, "m6_pitch")
    every = int(sizes_value(sizes, "m6_reserve_every"))
    planned = planned_origins(sizes)
    width_um, height_um = macro_size(args.slice_lef, "hnb_slice")
    half_um = layer_width(args.tech_lef, "M6") / 2

    units_probe = re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read(65536), re.M)
    if not units_probe:
        print("FAIL top: no UNITS line in the DEF")
        print("checked hanover_bin m6_tracks: FAIL")
        return 1
    units = int(units_probe.group(1))
    half = round(half_um * units)
    _, slices, nets, unparsed = read_def(args.def_file, half)

    status = 0
    if unparsed:
        status = 1
        print(f"FAIL top: {len(unparsed)} wiring statements not understood, first: {unparsed[0]}")
    missing = [name for name in SLICES if name not in slices]
    if missing:
        status = 1
        print(f"FAIL top: no placed slice {' '.join(missing)} in the DEF")
    signal = [item for item in nets["NETS"] if item[1] == "M6" and item[2] != "via"]
    if not signal:
        status = 1
        print("FAIL top: the DEF has no signal wire on M6")

    step = round(pitch * units)
    first = round(offset * units)
    width = round(width_um * units)
    height = round(height_um * units)
    totals = {"kept": 0, "used": 0}
    for name in SLICES:
        if name not in slices:
            continue
        x, y, orientation, master = slices[name]
        if orientation != "N":
            status = 1
            print(f"FAIL {name}: placed {orientation}, where the kept tracks are counted for N only")
            continue
        if name in planned and (round(planned[name][0] * units), round(planned[name][1] * units)) != (x, y):
            print(f"note {name}: placed at ({x / units:.3f}, {y / units:.3f}), the sizes file gives "
                  f"({planned[name][0]:.3f}, {planned[name][1]:.3f}); the placement is counted")
        if (first + y) % step != first % step:
            print(f"note {name}: the slice origin is off the top's M6 grid, so no top track can lie on a kept one")
        left, bottom, right, top = x, y, x + width, y + height
        kept = {}
        track = 0
        while first + track * step + half <= height:
            if track % every == 0:
                kept[y + first + track * step] = track
            track += 1

        used = {}
        on_wires = 0
        on_patches = 0
        off = []
        off_vias = []
        for net, layer, kind, shape in nets["NETS"]:
            if kind == "via":
                via, px, py = shape
                if "M6" not in (via_layers(via) or ()) or not (left < px < right and bottom < py < top):
                    continue
                if py not in kept:
                    off_vias.append((net, via, px, py))
                continue
            if layer != "M6":
                continue
            x0, y0, x1, y1 = shape
            if x1 <= left or x0 >= right or y1 <= bottom or y0 >= top:
                continue
            # A patch must lie within a kept track too, but only a wire makes the track used.
            band = next((track for track in ((y0 + y1) // 2, y0 + half, y1 - half) if track in kept), None)
            if band is not None and y0 >= band - half and y1 <= band + half:
                if kind == "wire":
                    on_wires += 1
                    used[band] = used.get(band, 0) + 1
                else:
                    on_patches += 1
            else:
                off.append((net, kind, shape))

        supply_wires = 0
        supply_vias = 0
        for net, layer, kind, shape in nets["SPECIALNETS"]:
            if kind == "via":
                _, px, py = shape
                if "M6" in (via_layers(shape[0]) or ()) and left < px < right and bottom < py < top:
                    supply_vias += 1
            elif layer == "M6":
                x0, y0, x1, y1 = shape
                if not (x1 <= left or x0 >= right or y1 <= bottom or y0 >= top):
                    supply_wires += 1
                    off.append((net, "supply wire", shape))

        totals["kept"] += len(kept)
        totals["used"] += len(used)
        share = 100.0 * len(used) / len(kept) if kept else 0.0
        side = "east" if name in EAST else "west"
        print(f"figure {name} ({side}) at ({x / units:.3f}, {y / units:.3f}), {width_um:.3f} x {height_um:.3f} um: "
              f"kept tracks {len(kept)}, used {len(used)} ({share:.1f}%), top M6 wires on kept tracks {on_wires}, "
              f"patches on kept tracks {on_patches}, shapes off kept tracks {len(off)}, M6 vias off kept tracks {len(off_vias)}")
        print(f"figure {name} supply: {supply_wires} top M6 supply wires and {supply_vias} supply vias to M6 over the slice")
        if not kept:
            status = 1
            print(f"FAIL {name}: no kept track within the slice's outline")
        if off or off_vias:
            status = 1
            for net, kind, shape in off[:5]:
                x0, y0, x1, y1 = shape
                print(f"FAIL {name}: net {net} {kind} on M6 from ({x0 / units:.3f}, {y0 / units:.3f}) "
                      f"to ({x1 / units:.3f}, {y1 / units:.3f}) lies off the kept tracks")
            for net, via, px, py in off_vias[:5]:
                print(f"FAIL {name}: net {net} via {via} at ({px / units:.3f}, {py / units:.3f}) lies off the kept tracks")
        else:
            print(f"pass {name}: every top M6 wire and via over the slice lies on a kept track")

    print(f"figure all slices: {totals['used']} of {totals['kept']} kept tracks used")
    verdict = "FAIL" if status else "pass"
    print(f"checked hanover_bin m6_tracks: {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
