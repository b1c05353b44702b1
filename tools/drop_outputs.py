#!/usr/bin/env python3
import re
import sys


def drop(text, top, names):
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {top}")
    ports = [port.strip() for port in header[1].split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) != len(ports) - len(names):
        sys.exit(f"drop_outputs: {top} lacks some of {' '.join(names)}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_outputs: no output declaration of {name}")
    return text


if __name__ == "__main__":
    source, target, top, *names = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(drop(text, top, names))
