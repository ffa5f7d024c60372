#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : share of SLVT cells in a netlist or DEF
# ============================================================================
"""Share of SLVT cells in a Verilog netlist or DEF, against a limit."""

import argparse
import re
import sys

# Taps, fill and decap cells are not counted.
CELL = re.compile(r"^\s*-?\s*(\S+_ASAP7_75t_(R|L|SL))\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count_flavours(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    in_components = not path.endswith(".def")
    with open(path) as handle:
        for line in handle:
            if path.endswith(".def"):
                if line.startswith("COMPONENTS"):
                    in_components = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                if not in_components:
                    continue
                words = line.split()
                if len(words) < 3 or words[0] != "-":
                    continue
                match = re.match(r"\S+_ASAP7_75t_(R|L|SL)$", words[2])
                master = words[2]
            else:
                match = CELL.match(line)
                master = match.group(1) if match else ""
            if not match or master.startswith(PHYSICAL):
                continue
            counts[match.groups()[-1]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("file")
    parser.add_argument("--limit", type=float, default=25.0)
    args = parser.parse_args()

    counts = count_flavours(args.file)
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: no ASAP7 cells found in {args.file}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"slvt_share: {counts['SL']} SLVT, {counts['R']} RVT, {counts['L']} LVT "
          f"of {total} cells, SLVT {share:.1f}% (limit {args.limit:.0f}%)")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
