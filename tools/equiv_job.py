#!/usr/bin/env python3
# ============================================================================
# equiv_job.py : eqcheck job and netlist copy for one level
# ============================================================================
"""Write the eqcheck job of a level and a netlist copy without scan outputs."""

import argparse
import os
import re
import sys


def strip_ports(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise ValueError(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        raise ValueError(f"{top} has no port {', '.join(sorted(missing))}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True, help="run folder; inputs lie in its work/ folder")
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    work = os.path.join(args.folder, "work")
    with open(args.netlist) as handle:
        text = handle.read()
    with open(os.path.join(work, "netlist.v"), "w") as handle:
        handle.write(strip_ports(text, args.top, args.remove_port))

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=", 1) for item in args.constant))

    # Several clocks need control_rule off, which leaves glitches and
    # crossings unchecked.
    lines = [
        "input_paths:",
        "  - ['work/ref.v', 'work/ref.v.boxes']",
        "  - ['work/netlist.v', 'work/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        f"constants: {{{constants}}}" if constants else None,
        "control_rule: off" if len(args.clock) > 1 else None,
        "hints: ['work/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    with open(os.path.join(args.folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(line for line in lines if line is not None) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as fault:
        print(f"equiv_job: {fault}", file=sys.stderr)
        sys.exit(1)
