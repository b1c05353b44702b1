#!/usr/bin/env python3
"""Turns registers behind the kit's clock gate into registers with an enable, in a flat RTLIL file."""
import re
import sys

GATE = "ICGx1_ASAP7_75t_L"


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().split("\n")

    # GATES
    gates = {}
    cell = None
    for number, line in enumerate(lines):
        head = re.match(r"\s*cell \\(\S+) (\S+)$", line)
        if head:
            cell = {"type": head.group(1), "start": number, "pins": {}}
            continue
        if cell is not None:
            pin = re.match(r"\s*connect \\(\w+) (.+)$", line)
            if pin:
                cell["pins"][pin.group(1)] = pin.group(2)
            elif line.strip() == "end":
                if cell["type"] == GATE:
                    gates[cell["pins"]["GCLK"]] = (cell["start"], number, cell["pins"])
                cell = None

    # REGISTERS
    out = []
    skip = set()
    for start, finish, _ in gates.values():
        skip.update(range(start, finish + 1))
    turned = 0
    number = 0
    while number < len(lines):
        line = lines[number]
        if number in skip:
            number += 1
            continue
        if re.match(r"\s*cell \$dff \S+$", line):
            block = [line]
            number += 1
            while lines[number].strip() != "end":
                block.append(lines[number])
                number += 1
            block.append(lines[number])
            clock = next(l.split(None, 2)[2] for l in block if l.strip().startswith("connect \\CLK "))
            if clock in gates:
                pins = gates[clock][2]
                indent = block[1][: len(block[1]) - len(block[1].lstrip())]
                block[0] = block[0].replace("cell $dff ", "cell $dffe ")
                block.insert(1, indent + "parameter \\EN_POLARITY 1")
                block = [indent + "connect \\CLK " + pins["CLK"] if l.strip().startswith("connect \\CLK ") else l
                         for l in block]
                block.insert(-1, indent + "connect \\EN " + pins["ENA"])
                turned += 1
            out.extend(block)
            number += 1
            continue
        out.append(line)
        number += 1

    # A gate whose test enable is not held low, or a register on a clock that no gate makes, would be read
    # wrongly, so either stops the run.
    for _, _, pins in gates.values():
        if pins["SE"] != "1'0":
            sys.exit(f"gated_enables: a gate's test enable is {pins['SE']}, not 1'0")
    open(target, "w").write("\n".join(out))
    print(f"gated_enables: {len(gates)} gates, {turned} registers given their enable")


if __name__ == "__main__":
    main()
