#!/usr/bin/env python3
"""Pair the registers of two synthesis netlists of the top by name."""

import collections
import re
import sys

# Synthesis names a flop by its inferred type, which changes with its reset
# or enable term, so names are compared with that suffix stripped.
SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]+_$|\$_[A-Z0-9]+_$")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+$")
MODULE = re.compile(r"^module\s+(\S+)\s*\(", re.M)
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def registers(path):
    with open(path) as file:
        text = file.read()
    found = {}
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    if not starts:
        sys.exit(f"PAIR REGISTERS FAIL: no module in {path}")
    for index, (start, module) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        scope = module.split("$cbfp_array.", 1)[1] + "/" if "$cbfp_array." in module else ""
        for match in CELL.finditer(text, start, end):
            master, name = match.group(1), match.group(2).lstrip("\\")
            if STORAGE.match(master):
                found[scope + name] = master
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pair_registers.py RELEASED_NETLIST PATCHED_NETLIST")
    released, patched = (registers(path) for path in sys.argv[1:])
    released_names = {SUFFIX.sub("", name): name for name in released}
    patched_names = {SUFFIX.sub("", name): name for name in patched}
    if len(released_names) != len(released) or len(patched_names) != len(patched):
        sys.exit("PAIR REGISTERS FAIL: two registers of one netlist share a stripped name")

    removed = sorted(set(released_names) - set(patched_names))
    added = sorted(set(patched_names) - set(released_names))
    renamed = collections.Counter()
    for name in sorted(set(released_names) & set(patched_names)):
        before, after = released_names[name], patched_names[name]
        if before != after:
            renamed[(before[len(name):], after[len(name):])] += 1
            print(f"renamed {before} -> {after}")

    print(f"{len(released)} registers and clock gates released, {len(patched)} patched, "
          f"{sum(renamed.values())} renamed by type")
    for (before, after), count in sorted(renamed.items()):
        print(f"  {count} from {before or '(none)'} to {after or '(none)'}")
    for name in removed:
        print(f"removed {released_names[name]}")
    for name in added:
        print(f"added {patched_names[name]}")
    if removed or added:
        print(f"PAIR REGISTERS FAIL: {len(removed)} removed, {len(added)} added")
        sys.exit(1)
    print("PAIR REGISTERS PASS")


main()
