#!/usr/bin/env python3
"""Outline and signal pins of a block's abstract LEF, one line each, sorted.

Usage: lef_ports.py BLOCK.lef
"""
import re
import sys


def main():
    text = open(sys.argv[1]).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"{sys.argv[1]}: no SIZE")
    lines = [f"outline {float(size.group(1)):.3f} {float(size.group(2)):.3f}"]

    pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S)
    if not pins:
        sys.exit(f"{sys.argv[1]}: no PIN")
    for name, body in pins:
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION (\S+)", body).group(1)
        layer = None
        for word in re.findall(r"LAYER (\S+)|RECT\s+([\d.\- ]+);", body):
            if word[0]:
                layer = word[0]
                continue
            box = " ".join(f"{float(v):.3f}" for v in word[1].split())
            lines.append(f"pin {name} {direction} {layer} {box}")

    print(f"# {sys.argv[1].rsplit('/', 1)[-1]}: outline and signal pins, written by flow/handoff/lef_ports.py")
    print("\n".join(sorted(lines)))


if __name__ == "__main__":
    main()
