#!/usr/bin/env python3
import os
import re
import sys

# Each fault changes one thing in a copy of a good view, so that its load must fail on it alone.


def replace_first(text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"break_view: no match for {pattern!r}")
    return changed


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: break_view.py FAULT SOURCE TARGET")
    fault, source, target = sys.argv[1:]

    # A truncated stream is binary, so it is cut without being decoded.
    if fault == "gds_cut":
        size = os.path.getsize(source)
        with open(source, "rb") as handle, open(target, "wb") as out:
            out.write(handle.read(size // 2))
        return

    with open(source) as handle:
        text = handle.read()
    if fault == "constraints_port":
        text = replace_first(text, r"\[get_ports \{scan_en\}\]", "[get_ports {scan_enable}]")
    elif fault == "constraints_include":
        text = replace_first(text, r"^(create_clock .*)$",
                             r"\1\nsource [file join [file dirname [info script]] partition_pins.sdc]")
    elif fault == "parasitics_net":
        text = replace_first(text, r"^(\*1 \S+)$", r"\1_cut")
    elif fault == "layout_master":
        text = replace_first(text, r"^(    - \S+ )fakeregfile_128x64 ", r"\1fakeregfile_cut ")
    elif fault == "liberty_pin":
        text = replace_first(text, r'^(    pin\("[^"]+)("\) \{)$', r"\1_cut\2")
    elif fault == "chains_flop":
        text = replace_first(text, r"^(0 \S+ \S+ \d+ \S+ )\S+", r"\1u_cut.first_flop")
    else:
        sys.exit(f"break_view: unknown fault {fault}")
    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
