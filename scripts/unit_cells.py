#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : cells per RTL unit of a hierarchical netlist
# ============================================================================
"""Count the standard cells of each module in a netlist synthesized with its
hierarchy kept, multiplied out by the instances of that module under the top."""

import argparse
import re
import sys
from collections import Counter, defaultdict

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_modules(path):
    modules = {}
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            start = re.match(r"^\s*module\s+(\\?\S+?)\s*[(;#]", line + " ;")
            if start:
                current = start.group(1).lstrip("\\")
                modules[current] = {"cells": 0, "children": Counter()}
                statement = ""
                continue
            if current is None:
                continue
            if re.match(r"^\s*endmodule\b", line):
                current = None
                continue
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 2 or words[0] in ("input", "output", "inout", "wire", "assign", "reg", "logic"):
                continue
            master = words[0].lstrip("\\")
            if CELL.search(master):
                modules[current]["cells"] += 1
            else:
                modules[current]["children"][master] += 1
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_cells: no module {args.top} in {args.netlist}")

    # Instances of each module under the top, then cells per unit
    copies = defaultdict(int)

    def walk(name, count):
        copies[name] += count
        for child, number in modules[name]["children"].items():
            if child in modules:
                walk(child, count * number)

    walk(args.top, 1)

    # Units are named by their RTL module; generated variants keep the stem
    units = Counter()
    for name, count in copies.items():
        stem = re.sub(r"(_\d+)?(\$.*)?$", "", name)
        stem = re.sub(r"__.*$", "", stem)
        units[stem] += modules[name]["cells"] * count
    total = sum(units.values())
    print(f"{'unit':<24} {'cells':>8}")
    for unit, cells in sorted(units.items(), key=lambda item: -item[1]):
        print(f"{unit:<24} {cells:>8}")
    print(f"{'total':<24} {total:>8}")


if __name__ == "__main__":
    main()
