#!/usr/bin/env python3
# ============================================================================
# check_budgets.py : partition minimum budgets against flat arrivals
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

BEGIN = "# Minimum budgets, derived by scripts/partition_budgets.py"
END = "# End of derived budgets"

INSTANCES = {
    "u_port0": "ctu_port",
    "u_port1": "ctu_port",
    "u_port2": "ctu_port",
    "u_port3": "ctu_port",
    "u_sched": "ctu_sched",
}

INPUT_LINE = re.compile(r"^set_input_delay\s+\{\*\}\$outside\s+-min\s+(-?\d+(?:\.\d+)?)\s+\[get_ports \{([^}]*)\}\]\s*$")
OUTPUT_LINE = re.compile(r"^set_output_delay\s+\{\*\}\$outside\s+-min\s+-?\d+(?:\.\d+)?\s+\[get_ports \{[^}]*\}\]\s*$")
CLOCK_LINE = re.compile(r"^clock (\S+)\s+(\d+) registers mean\s+(-?[\d.]+) min\s+(-?[\d.]+) max\s+(-?[\d.]+) ps$")
PIN_LINE = re.compile(r"^pin (\S+)/(\S+)\s+(-?[\d.]+|constant|--)\s+(\S+)$")


class Fault(Exception):
    pass


def read_budgets(path):
    """[(pattern, budget)] from the derived block of one partition SDC."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    if BEGIN not in lines:
        raise Fault(f"{path}: no derived budgets ('{BEGIN}')")
    start = lines.index(BEGIN)
    if END not in lines[start:]:
        raise Fault(f"{path}: '{BEGIN}' without '{END}'")
    budgets = []
    for number, line in enumerate(lines[start + 1:lines.index(END, start)], start + 2):
        text = line.strip()
        if not text or text.startswith("#") or OUTPUT_LINE.match(text):
            continue
        match = INPUT_LINE.match(text)
        if not match:
            raise Fault(f"{path}: line {number}: cannot parse '{text}'")
        for pattern in match.group(2).split():
            budgets.append((pattern, float(match.group(1))))
    if not budgets:
        raise Fault(f"{path}: the derived block has no input budgets")
    return budgets


def read_arrivals(path):
    clocks = {}
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            match = CLOCK_LINE.match(text)
            if match:
                clocks[match.group(1)] = float(match.group(3))
                continue
            match = PIN_LINE.match(text)
            if match:
                pins[(match.group(1), match.group(2))] = (match.group(3), match.group(4))
                continue
            raise Fault(f"{path}: line {number}: cannot parse '{text}'")
    if not pins:
        raise Fault(f"{path}: no partition pins")
    return clocks, pins


def matches(pattern, port):
    return fnmatch.fnmatchcase(port, pattern.replace("[", "[[]").replace("[[]*]", "[[]*"))


def main():
    parser = argparse.ArgumentParser(description="Partition minimum budgets against flat arrivals at FF")
    parser.add_argument("--sdc", nargs="+", required=True, help="partition SDCs with derived budgets")
    parser.add_argument("--arrivals", required=True, help="arrivals report of the flat run (func, FF)")
    args = parser.parse_args()

    budgets = {os.path.basename(path).removesuffix(".sdc"): read_budgets(path) for path in args.sdc}
    clocks, pins = read_arrivals(args.arrivals)

    failures = 0
    constants = 0
    checked = 0
    worst = {}
    used = set()
    for (instance, port), (earliest, driver) in sorted(pins.items()):
        partition = INSTANCES.get(instance)
        if partition not in budgets:
            continue
        found = [(pattern, budget) for pattern, budget in budgets[partition] if matches(pattern, port)]
        if not found:
            continue
        if len(found) > 1:
            raise Fault(f"{instance}/{port} has {len(found)} budgets: {', '.join(p for p, _ in found)}")
        pattern, budget = found[0]
        used.add((partition, pattern))
        if instance not in clocks:
            raise Fault(f"{args.arrivals}: no clock arrival for {instance}")
        if earliest == "constant":
            constants += 1
            continue
        if earliest == "--":
            print(f"FAIL {instance}/{port}: no arrival (driver {driver})")
            failures += 1
            continue
        arrival = float(earliest) - clocks[instance]
        margin = arrival - budget
        checked += 1
        key = (instance, pattern)
        if key not in worst or margin < worst[key][0]:
            worst[key] = (margin, port, arrival, budget)
        if margin < 0:
            print(f"FAIL {instance}/{port} budget {budget:.0f} ps, earliest arrival {arrival:.1f} ps "
                  f"after the mean clock (driver {driver})")
            failures += 1

    for partition, entries in budgets.items():
        for pattern, _ in entries:
            if (partition, pattern) not in used:
                print(f"FAIL {partition} {pattern}: budget matches no pin in the arrivals")
                failures += 1

    print(f"{'instance':8s} {'pins':26s} {'budget':>7s} {'earliest':>9s} {'margin':>7s}")
    for (instance, pattern), (margin, port, arrival, budget) in sorted(worst.items()):
        print(f"{instance:8s} {pattern:26s} {budget:7.0f} {arrival:9.1f} {margin:7.1f}")
    verdict = "FAIL" if failures else "PASS"
    print(f"check-budgets: {verdict}, {checked} pins timed, {constants} constant, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, Fault) as error:
        print(f"check-budgets: FAIL, {error}")
        sys.exit(1)
