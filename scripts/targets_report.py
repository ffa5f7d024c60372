#!/usr/bin/env python3
# ============================================================================
# targets_report.py : targets across the levels of the hierarchy
# ============================================================================
"""Hold the levels to the targets that sign-off does not measure across them."""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_sizes  # noqa: E402

PORT_COPIES = 4
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

# Utilization targets hold within one point either way.
UTILIZATION = {"ctu_port": 54.0, "ctu_sched": 52.0}
UTILIZATION_BAND = 1.0
CHANNEL_MAX_UM = 10.0
# The strip is 5:1, held within 5% either way.
STRIP_RATIO = 5.0
STRIP_BAND = 0.05
SLVT_MAX_PCT = 25.0
# The specification estimates about 112,000 placed cells. The plan's size,
# derived from the synthesized counts and their measured growth, is what
# the layouts are held to, within 5% either way.
CELLS_ESTIMATE = 112000
CELLS_PLANNED = 127181
CELLS_BAND = 0.05
# Release 1.2 recovers the buffers of release 1.1, against 133,577.
CELLS_MAX = 128000
# Each level's placed cells per synthesized cell are held to release 1.3's
# within 1% either way: a release that adds or removes function keeps the
# growth that placement, the clock tree, buffering and hold repair add to
# it. The counts are those of the clean run of release 1.3 (commit ddd480d,
# run record "Release 1.3"), synthesized cells from build/LEVEL/synth.v.
RELEASE_13_SYNTH = {"ctu_port": 20781, "ctu_sched": 13606, "ctu": 9199}
RELEASE_13_PLACED = {"ctu_port": 23931, "ctu_sched": 17291, "ctu": 14530}
GROWTH_BAND = 0.01
IR_DROP_MAX_PCT = 3.0
# Release 1.1 recovers the macros' idle clock power, against 183.7 mW in 1.0.
TOP_POWER_MAX_MW = 160.0
BENCH = [("port_gbps", "min", 112.0), ("enable_latency_cycles", "max", 13.0),
         ("credit_latency_cycles", "max", 10.0)]


class Report:
    def __init__(self):
        self.rows = []

    def add(self, target, figure, limit, passed):
        self.rows.append((target, figure, limit, "pass" if passed else "MISS"))

    def missing(self, target, limit, why):
        self.rows.append((target, f"missing: {why}", limit, "MISS"))

    def print(self):
        widths = [max(len(str(row[column])) for row in self.rows + [("Target", "Figure", "Limit", "")])
                  for column in range(4)]
        line = "  ".join("=" * width for width in widths)
        print(line)
        print("  ".join(title.ljust(width) for title, width in zip(("Target", "Figure", "Limit", ""), widths)))
        print(line)
        for row in self.rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)))
        print(line)
        misses = sum(1 for row in self.rows if row[3] == "MISS")
        print(f"targets_report: {len(self.rows) - misses} met, {misses} missed")
        return misses


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def latest(build, level, names):
    for name in names:
        path = os.path.join(build, level, name)
        if os.path.exists(path):
            return path
    return None


def signoff_figures(folder, level):
    path = os.path.join(folder, level, "report.json")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return json.load(handle).get("figures", {})


def lef_files(build, level):
    settings = os.path.join(build, level, "settings.json")
    if os.path.exists(settings):
        with open(settings) as handle:
            return json.load(handle)["lefs"]
    lefs = glob.glob(os.path.join(build, "views", "*.lef"))
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs += glob.glob(os.path.join(flow, "platforms", "asap7", "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += glob.glob(os.path.join(flow, "platforms", "asap7", "lef", "fakeregfile_128x64.lef"))
    return lefs


def synthesized_cells(build, level):
    path = os.path.join(build, level, "synth.v")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return sum(1 for line in handle if re.match(r"\s*\w+_ASAP7_75t_(R|L|SL)\s", line))


def cell_counts(design):
    counts = {"R": 0, "L": 0, "SL": 0, "other": 0}
    for master, _ in design["components"].values():
        if master.startswith(PHYSICAL):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        counts[match.group(1) if match else "other"] += 1
    return counts


def utilization(design, sizes):
    rows = design["rows"]
    row_height = sizes.get("TAPCELL_ASAP7_75t_R", (0, 0.27))[1]
    low_x = min(row[0] for row in rows)
    high_x = max(row[0] + row[2] for row in rows)
    core = (high_x - low_x) * (max(row[1] for row in rows) + row_height - min(row[1] for row in rows))
    used = sum(sizes[master][0] * sizes[master][1] for master, _ in design["components"].values()
               if master in sizes and not master.startswith(("FILLER", "DECAP")))
    return 100.0 * used / core


def channels(design, sizes, partitions):
    """Widest gap between neighbouring partitions that face each other."""
    boxes = []
    for master, location in design["components"].values():
        if master in partitions and location:
            width, height = sizes[master]
            if location[2] in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes.append((location[0], location[1], location[0] + width, location[1] + height))
    gaps = []
    for first in boxes:
        for second in boxes:
            if first is second:
                continue
            if first[2] <= second[0] and min(first[3], second[3]) > max(first[1], second[1]):
                between = [box for box in boxes if box[0] >= first[2] and box[2] <= second[0]
                           and min(box[3], first[3]) > max(box[1], first[1])]
                if not between:
                    gaps.append(second[0] - first[2])
            if first[3] <= second[1] and min(first[2], second[2]) > max(first[0], second[0]):
                between = [box for box in boxes if box[1] >= first[3] and box[3] <= second[1]
                           and min(box[2], first[2]) > max(box[0], first[0])]
                if not between:
                    gaps.append(second[1] - first[3])
    return len(boxes), gaps


def bench_figures(paths):
    figures = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^FIGURE (\w+) (-?[\d.]+)", line)
                if match and match.group(1) not in figures:
                    figures[match.group(1)] = float(match.group(2))
    return figures


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff", help="folder of the whole sign-off runs (default BUILD/signoff)")
    parser.add_argument("--bench-log", action="append",
                        help="testbench log with FIGURE lines (default: the workload and latency runs)")
    args = parser.parse_args()

    build = args.build
    signoff = args.signoff or os.path.join(build, "signoff")
    report = Report()
    designs = {}

    for level in ("ctu_port", "ctu_sched", "ctu"):
        path = latest(build, level, ("final.def", "cts.def", "placed.def"))
        if path:
            designs[level] = (path, read_def(path), read_lef_sizes(lef_files(build, level)))

    # Utilization of the partitions
    for level, target in UTILIZATION.items():
        limit = f"{target:.0f}% +/- {UTILIZATION_BAND:.0f}"
        figures = signoff_figures(signoff, level)
        if figures and "utilisation_pct" in figures:
            value = float(figures["utilisation_pct"])
        elif level in designs:
            value = utilization(designs[level][1], designs[level][2])
        else:
            report.missing(f"{level} utilization", limit, "no layout")
            continue
        report.add(f"{level} utilization", f"{value:.1f}%", limit, abs(value - target) <= UTILIZATION_BAND)

    # Channels at the top
    if "ctu" in designs:
        path, design, sizes = designs["ctu"]
        count, gaps = channels(design, sizes, {"ctu_port", "ctu_sched"})
        if count < PORT_COPIES + 1 or not gaps:
            report.missing("channel width", f"<= {CHANNEL_MAX_UM:.0f} um", f"{count} partitions in {path}")
        else:
            report.add("channel width", f"{max(gaps):.2f} um", f"<= {CHANNEL_MAX_UM:.0f} um",
                       max(gaps) <= CHANNEL_MAX_UM)
    else:
        report.missing("channel width", f"<= {CHANNEL_MAX_UM:.0f} um", "no top layout")

    # Strip shape
    limit = f"{STRIP_RATIO:.0f}:1 +-{100 * STRIP_BAND:.0f}%"
    if "ctu" in designs:
        low_x, low_y, high_x, high_y = designs["ctu"][1]["die"]
        ratio = (high_x - low_x) / (high_y - low_y)
        report.add("strip aspect ratio", f"{ratio:.2f}:1 ({high_x - low_x:.1f} x {high_y - low_y:.1f} um)", limit,
                   abs(ratio - STRIP_RATIO) <= STRIP_BAND * STRIP_RATIO)
    else:
        report.missing("strip aspect ratio", limit, "no top layout")

    # SLVT share and placed cells
    copies = {"ctu_port": PORT_COPIES, "ctu_sched": 1, "ctu": 1}
    total = {"R": 0, "L": 0, "SL": 0, "other": 0}
    complete = True
    for level in copies:
        if level not in designs:
            report.missing(f"{level} SLVT share", f"<= {SLVT_MAX_PCT:.0f}%", "no layout")
            complete = False
            continue
        counts = cell_counts(designs[level][1])
        cells = sum(counts.values())
        share = 100.0 * counts["SL"] / cells if cells else 100.0
        report.add(f"{level} SLVT share", f"{share:.1f}% of {cells}", f"<= {SLVT_MAX_PCT:.0f}%",
                   share <= SLVT_MAX_PCT)
        for key in total:
            total[key] += copies[level] * counts[key]
    if complete:
        cells = sum(total.values())
        share = 100.0 * total["SL"] / cells
        report.add("SLVT share, all levels", f"{share:.1f}%", f"<= {SLVT_MAX_PCT:.0f}%", share <= SLVT_MAX_PCT)
        report.add("placed cells, all levels", f"{cells} (estimate {CELLS_ESTIMATE})",
                   f"planned {CELLS_PLANNED} +-{100 * CELLS_BAND:.0f}%",
                   abs(cells - CELLS_PLANNED) <= CELLS_BAND * CELLS_PLANNED)
        report.add("placed cells, release 1.2", f"{cells}", f"<= {CELLS_MAX}", cells <= CELLS_MAX)
    else:
        report.missing("placed cells, all levels", f"planned {CELLS_PLANNED}", "a level has no layout")

    # Each level's growth from synthesis to placement against release 1.3
    for level in copies:
        synthesized = synthesized_cells(build, level)
        if level not in designs or synthesized is None:
            report.missing(f"{level} placed per synthesized cell, against 1.3", "", "no layout or netlist")
            continue
        components = designs[level][1]["components"]
        placed = sum(1 for master, _ in components.values() if not master.startswith(PHYSICAL))
        growth = placed / synthesized
        base = RELEASE_13_PLACED[level] / RELEASE_13_SYNTH[level]
        change = 100.0 * (growth - base) / base
        report.add(f"{level} placed per synthesized cell, against 1.3",
                   f"{growth:.4f} ({placed} / {synthesized}), {change:+.1f}%",
                   f"{base:.4f} +-{100 * GROWTH_BAND:.0f}%", abs(growth - base) <= GROWTH_BAND * base)

    # IR drop, partition and top added
    drops = {}
    for level in copies:
        figures = signoff_figures(signoff, level)
        if figures is None or "ir_drop_pct" not in figures:
            report.missing(f"{level} IR drop", "", f"no ir_drop_pct in {os.path.join(signoff, level)}")
        else:
            drops[level] = float(figures["ir_drop_pct"])
            report.add(f"{level} IR drop", f"{drops[level]:.2f}%", "", True)
    if len(drops) == len(copies):
        worst = max(drops["ctu_port"], drops["ctu_sched"]) + drops["ctu"]
        report.add("IR drop, partition and top", f"{worst:.2f}%", f"<= {IR_DROP_MAX_PCT:.0f}%",
                   worst <= IR_DROP_MAX_PCT)
    else:
        report.missing("IR drop, partition and top", f"<= {IR_DROP_MAX_PCT:.0f}%", "a level has no drop")

    # Power of the whole block on the workload
    figures = signoff_figures(signoff, "ctu")
    if not figures or "power_mw" not in figures:
        report.missing("top power on the workload", f"<= {TOP_POWER_MAX_MW:g} mW",
                       f"no power_mw in {os.path.join(signoff, 'ctu')}")
    else:
        power = float(figures["power_mw"])
        report.add("top power on the workload", f"{power:.1f} mW", f"<= {TOP_POWER_MAX_MW:g} mW",
                   power <= TOP_POWER_MAX_MW)

    # Throughput and latency from the testbench: its own logs where make
    # bench left them, else the top's whole sign-off run, which measured
    # them from the same runs
    logs = args.bench_log or sorted(glob.glob(os.path.join(build, "bench", "verilator", "*.log")))
    figures = bench_figures(logs)
    top_report = os.path.join(signoff, "ctu", "report.json")
    if not args.bench_log and not figures and os.path.exists(top_report):
        with open(top_report) as handle:
            top_figures = json.load(handle).get("figures", {})
        figures = {name: top_figures[f"bench_{name}"] for name, _, _ in BENCH if f"bench_{name}" in top_figures}
    for name, bound, value in BENCH:
        limit = f"{'>=' if bound == 'min' else '<='} {value:g}"
        if name not in figures:
            report.missing(f"bench {name}", limit, "no FIGURE line")
        else:
            met = figures[name] >= value if bound == "min" else figures[name] <= value
            report.add(f"bench {name}", f"{figures[name]:g}", limit, met)

    return 1 if report.print() else 0


if __name__ == "__main__":
    sys.exit(main())
