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

    # Streams are binary. One is cut short, and the other loses one memory placement.
    if fault == "gds_cut":
        size = os.path.getsize(source)
        with open(source, "rb") as handle, open(target, "wb") as out:
            out.write(handle.read(size // 2))
        return
    if fault == "gds_drop":
        import klayout.db as db
        layout = db.Layout()
        layout.read(source)
        memory = next((instance for instance in layout.top_cell().each_inst()
                       if instance.cell.name.startswith("fakeregfile")), None)
        if memory is None:
            sys.exit("break_view: no memory placed in the top cell")
        memory.delete()
        layout.write(target)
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
    elif fault == "parasitics_drop":
        text = replace_first(text, r"(?s)^\*D_NET \*1 .*?^\*END\n", "")
    elif fault == "constraints_delay":
        text = replace_first(text, r"^set_output_delay .*\[get_ports \{desc_valid\}\]\n", "")
        text = replace_first(text, r"^set_output_delay .*\[get_ports \{desc_valid\}\]\n", "")
    elif fault == "abstract_pin":
        name = re.search(r"^  PIN (\S+)$", text, flags=re.MULTILINE).group(1)
        text = replace_first(text, rf"^  PIN {re.escape(name)}$", f"  PIN {name}_cut")
        text = replace_first(text, rf"^  END {re.escape(name)}$", f"  END {name}_cut")
    elif fault == "abstract_track":
        width = re.search(r"^  SIZE (\S+) BY", text, flags=re.MULTILINE).group(1)
        text = replace_first(text, r"^(  OBS\n(?:.*\n)*?    LAYER M6 ;\n)", rf"\g<1>      RECT 0.000 0.000 {width} 0.032 ;\n")
    elif fault == "netlist_port":
        name = re.search(r"^ *input (\w+);$", text, flags=re.MULTILINE).group(1)
        text = re.sub(rf"(?<![\w.$\\]){name}(?![\w$\[])", f"{name}_cut", text)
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
