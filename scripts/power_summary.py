#!/usr/bin/env python3
# ============================================================================
# power_summary.py : sign-off power by group and macro rows
# ============================================================================

import argparse
import csv
import json
import os
import sys

GROUPS = ("macro", "clock", "sequential", "combinational", "pad")
PARTS = ("internal", "switching", "leakage")
MACROS = ("fakeregfile_128x64", "ctu_port", "ctu_sched")


def main():
    parser = argparse.ArgumentParser(description="Sign-off power of one level by group, with its macro rows.")
    parser.add_argument("folder", help="the level's sign-off folder, holding report.json and power/")
    args = parser.parse_args()

    report_path = os.path.join(args.folder, "report.json")
    table_path = os.path.join(args.folder, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            print(f"power_summary: {path} is missing")
            return 1
    with open(report_path) as handle:
        figures = json.load(handle)["figures"]
    missing = [key for key in ["power_mw", "workload_ns"] + [f"{name}_power_mw" for name in GROUPS + PARTS]
               if key not in figures]
    if missing:
        print(f"power_summary: {report_path} lacks {', '.join(missing)}")
        return 1

    print(f"{os.path.basename(os.path.normpath(args.folder))}: {figures['power_mw']:.2f} mW "
          f"over {figures['workload_ns']:.0f} ns")
    for name in GROUPS:
        print(f"  {name:14s} {figures[name + '_power_mw']:8.3f} mW")
    for name in PARTS:
        print(f"  {name:14s} {figures[name + '_power_mw']:8.3f} mW")

    with open(table_path) as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if row["cell"] in MACROS]
    if rows:
        print(f"  {'macro instance':58s} {'cell':20s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'Liberty':>9s}")
    for row in sorted(rows, key=lambda row: row["instance"]):
        values = [float(row[f"{part}_w"]) * 1e3 for part in PARTS] + [float(row["total_w"]) * 1e3]
        print(f"  {row['instance']:58s} {row['cell']:20s} " + " ".join(f"{value:9.3f}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
