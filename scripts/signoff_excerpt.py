#!/usr/bin/env python3
# ============================================================================
# signoff_excerpt.py : short summary of one sign-off report
# ============================================================================
"""Writes the verdict of every check, the main figures and the verdict line
of a sign-off report.json, for the summaries kept under runs/."""

import argparse
import json
import sys

FIGURES = ("setup_slack_ns", "hold_slack_ns", "utilisation_pct", "ir_drop_pct", "power_mw",
           "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent",
           "placed_cells", "all_levels_cells", "die_area_um2", "drc_violations",
           "bench_port_gbps", "bench_enable_latency_cycles", "bench_credit_latency_cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a whole run")
    parser.add_argument("--title", required=True, help="first line, naming the run")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    if report.get("not_run"):
        sys.exit(f"signoff_excerpt: {args.report} is not a whole run: {', '.join(report['not_run'])} not run")

    lines = [f"{report['name']}: {args.title}", ""]
    for name, check in report["checks"].items():
        status = check["status"].upper()
        if status in ("PASS", "FAIL"):
            items = check.get("items", [])
            passed = sum(1 for item in items if item["status"] == "pass")
            lines.append(f"{status:5} {name:12} {passed} of {len(items)} items passed")
        else:
            lines.append(f"{status:5} {name}")

    figures = report.get("figures", {})
    shown = [f"{name}={figures[name]:.4f}".rstrip("0").rstrip(".") if isinstance(figures[name], float)
             else f"{name}={figures[name]}" for name in FIGURES if name in figures]
    lines += ["", "figures: " + " ".join(shown)]
    lines.append(f"SIGNOFF {report['verdict'].upper()} {report['name']}"
                 + (" (--release)" if report.get("release") else ""))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
