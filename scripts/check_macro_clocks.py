#!/usr/bin/env python3
# ============================================================================
# check_macro_clocks.py : macro clock edges against macro accesses
# ============================================================================
"""Count each queue macro's clock edges and accesses in the power run's activity.

Sign-off's power run writes, for every pin of the final netlist, the toggle
rate and the share of time high that the workload gave it. A macro clock
pin's rising edges are half its toggles, and the cycles in which the macro
samples an enable high are the enable's share of high time in clock cycles,
since the workload runs without cell delays. A macro is clocked in a cycle
without an access when its clock has more edges than its enable has high
cycles, beyond the cycles of scan shift and one cycle at each end of the
window.
"""

import argparse
import json
import os
import re
import sys

CLOCK_PORT = "core_clk"
SCAN_PORT = "scan_en"
MACRO_PINS = {"rclk": "ren_in", "wclk": "wen_in"}
EDGE_SLACK = 2

LINE = re.compile(r'^set "?::so::activity\((.*)\)"? \{(\S+) (\S+)\}$')


def untcl(word):
    return re.sub(r"\\(.)", r"\1", word)


def read_activity(path):
    """Pin name to (toggles per second, share of time high)."""
    pins = {}
    with open(path) as handle:
        for line in handle:
            if not re.match(r'set "?::so::activity\(', line):
                continue
            found = LINE.match(line.strip())
            if not found:
                raise SystemExit(f"check_macro_clocks: unparsed line in {path}: {line.strip()}")
            name = untcl(found.group(1))
            pins[name] = (float(found.group(2)), float(found.group(3)))
    return pins


def read_window(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "workload_ns" not in figures:
        raise SystemExit(f"check_macro_clocks: {path} has no workload_ns figure")
    return float(figures["workload_ns"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--activity", required=True, help="activity.tcl of the power run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--macros", type=int, default=4, help="macro instances expected")
    args = parser.parse_args()

    for path in (args.activity, args.report):
        if not os.path.isfile(path):
            print(f"check_macro_clocks: FAIL, {path} is missing")
            return 1
    pins = read_activity(args.activity)
    window_ns = read_window(args.report)
    if CLOCK_PORT not in pins:
        raise SystemExit(f"check_macro_clocks: no activity for {CLOCK_PORT}")
    clock_rate, _ = pins[CLOCK_PORT]
    if clock_rate <= 0:
        raise SystemExit(f"check_macro_clocks: {CLOCK_PORT} does not toggle in the workload")
    cycles = clock_rate / 2 * window_ns * 1e-9
    scan_cycles = pins.get(SCAN_PORT, (0.0, 0.0))[1] * cycles

    macros = sorted({name[:-len(".rclk")] for name in pins if name.endswith(".rclk")})
    failed = 0
    if len(macros) != args.macros:
        print(f"check_macro_clocks: {len(macros)} macros found, {args.macros} expected")
        failed += 1

    print(f"{'Macro clock pin':64s} {'Edges':>8s} {'Accesses':>9s} {'Idle edges':>10s}")
    for macro in macros:
        for clock, enable in MACRO_PINS.items():
            clock_pin, enable_pin = f"{macro}.{clock}", f"{macro}.{enable}"
            if clock_pin not in pins or enable_pin not in pins:
                print(f"{clock_pin:64s} missing activity for {clock_pin if clock_pin not in pins else enable_pin}")
                failed += 1
                continue
            edges = pins[clock_pin][0] / 2 * window_ns * 1e-9
            accesses = pins[enable_pin][1] * cycles
            idle = edges - accesses
            verdict = "ok" if idle <= scan_cycles + EDGE_SLACK else "FAIL"
            failed += verdict == "FAIL"
            print(f"{clock_pin:64s} {edges:8.0f} {accesses:9.0f} {idle:10.0f}  {verdict}")

    print(f"check_macro_clocks: {cycles:.0f} cycles in {window_ns:g} ns, {scan_cycles:.0f} in scan shift")
    if failed:
        print(f"check_macro_clocks: FAIL, {failed} macro clock pins edged in cycles without an access")
        return 1
    print("check_macro_clocks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
