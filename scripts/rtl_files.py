#!/usr/bin/env python3
# ============================================================================
# rtl_files.py : RTL files under one top module
# ============================================================================
"""List the RTL files that a top module needs, package first."""

import argparse
import os
import re
import sys


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--dir", default="rtl")
    parser.add_argument("--package", default="ctu_pkg")
    args = parser.parse_args()

    # One module per file, named after it.
    files = {}
    for name in sorted(os.listdir(args.dir)):
        if name.endswith(".sv"):
            files[name[:-3]] = os.path.join(args.dir, name)
    if args.top not in files:
        print(f"rtl_files: no {args.top}.sv in {args.dir}", file=sys.stderr)
        return 1

    needed = []
    waiting = [args.top]
    while waiting:
        module = waiting.pop()
        if module in needed:
            continue
        needed.append(module)
        with open(files[module]) as handle:
            text = strip_comments(handle.read())
        for other in files:
            if other != module and re.search(rf"^\s*{other}\b\s*(#\s*\(|[A-Za-z_])", text, re.M):
                waiting.append(other)

    ordered = [files[args.package]] if args.package in files else []
    ordered += sorted(files[module] for module in needed if module != args.package)
    print("\n".join(ordered))
    return 0


if __name__ == "__main__":
    sys.exit(main())
