#!/usr/bin/env python3
# ============================================================================
# partition_budgets.py : minimum budgets between levels from fast views
# ============================================================================

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_tables  # noqa: E402

# Margins
# The receiving partition's mean register clock may arrive later than the
# driver's. On the routed top of release 1.1 (commit 78848b2, flat timing at
# FF) the partition means lay within 4.2 ps of each other and of the hub's,
# and 11.9 ps after the earliest hub register. The bounds are over twice
# those, and check-budgets holds every rebuilt top to them.
CLOCK_DIFFERENCE = 10
HUB_CLOCK_DIFFERENCE = 20
HOLD_UNCERTAINTY = 8

# A die pin's minimum budget counts from the top's mean arrival as the early
# derate leaves it. On the same top the partition means stood 26.0 to 30.9 ps
# after that reference at FF, read off the die inputs' buffer outputs.
DIE_CLOCK_DIFFERENCE = 35
EARLY_DERATE = 0.95

# A view's arcs start at the partition's clock pin. At the top the early
# derate (5%) also shortens the top's own tree to that pin, which was 203
# to 210 ps at FF on the same top, so a launch comes up to 11 ps earlier.
TOP_CLOCK_DERATE = 11

# The top's buffer on a die input, ahead of the partition pin: a hold
# buffer on the PHY inputs, a plain buffer on the fabric inputs
DIE_PIN_BUFFERS = {"ctu_port": "HB4xp67_ASAP7_75t_R", "ctu_sched": "BUFx4_ASAP7_75t_R"}

# Hub drivers: any flop of the kit, then one buffer
HUB_FLOPS = re.compile(r"^(DFFH|DFFASRH|SDFH)")
HUB_BUFFERS = re.compile(r"^(BUF|HB)")

BEGIN = "# Minimum budgets, derived by scripts/partition_budgets.py"
RULE = "# " + "-" * 76
END = "# End of derived budgets"

# Partition inputs: bus, driver kind, driving partition and bus
INPUTS = {
    "ctu_port": [
        ("pop_valid", "partition", "ctu_sched", "port_pop_valid"),
        ("pop_domain", "partition", "ctu_sched", "port_pop_domain"),
        ("rx_beat_ready", "partition", "ctu_sched", "port_rx_beat_ready"),
        ("tx_beat_valid", "partition", "ctu_sched", "port_tx_beat_valid"),
        ("tx_beat_data", "partition", "ctu_sched", "port_tx_beat_data"),
        ("credit_take_valid", "partition", "ctu_sched", "port_credit_take_valid"),
        ("credit_take_domain", "partition", "ctu_sched", "port_credit_take_domain"),
        ("rst_n", "hub", None, None),
        ("cfg_preset_valid", "hub", None, None),
        ("cfg_preset_domain", "hub", None, None),
        ("cfg_preset_cycle", "hub", None, None),
        ("cfg_retrain", "hub", None, None),
        ("mbist_start", "hub", None, None),
        ("phy_rx_data", "die", None, None),
        ("phy_rx_lock", "die", None, None),
    ],
    "ctu_sched": [
        ("port_rx_beat_valid", "partition", "ctu_port", "rx_beat_valid"),
        ("port_rx_beat_data", "partition", "ctu_port", "rx_beat_data"),
        ("port_tx_beat_ready", "partition", "ctu_port", "tx_beat_ready"),
        ("port_credit_avail", "partition", "ctu_port", "credit_avail"),
        ("port_holds", "partition", "ctu_port", "holds"),
        ("rst_n", "hub", None, None),
        ("cfg_dom_active", "hub", None, None),
        ("cfg_expect", "hub", None, None),
        ("cfg_lane_map", "hub", None, None),
        ("cfg_preset_valid", "hub", None, None),
        ("cfg_preset_domain", "hub", None, None),
        ("cfg_preset_cycle", "hub", None, None),
        ("cfg_cycle_sel", "hub", None, None),
        ("fab_in_valid", "die", None, None),
        ("fab_in_data", "die", None, None),
        ("fab_out_ready", "die", None, None),
    ],
}

# Partition outputs into the hub, which the top times on the views
HUB_OUTPUTS = {
    "ctu_port": ["link_up", "link_error", "seq_halt", "events", "mbist_done", "mbist_fail"],
    "ctu_sched": ["cycle_readback", "release_event", "fabric_error"],
}

# Lines of the hand-written SDC that the block replaces
REPLACED = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$outside\s+-min\s+0\s+"
                      r"(\$partition_inputs|\$partition_outputs|\$phy_inputs|\$fabric_inputs|"
                      r"\[get_ports \{(port_)?holds\[\*\]\}\])\s*$")


def bus_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def ports_pattern(bus, pins):
    return f"{bus}[*]" if any(pin != bus for pin in pins) else bus


def read_view(path):
    """{output pin: earliest clock-to-output in ps}; tied pins map to None."""
    cells = liberty_tables.cells(liberty_tables.parse(path))
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected one")
    outputs = {}
    inputs = []
    insertion = None
    for pin in liberty_tables.pins(cells[0]):
        if pin.attributes.get("direction") == "input":
            inputs.append(pin.name)
        if pin.name == "core_clk":
            for timing in pin.groups("timing"):
                if timing.attributes.get("timing_type") == "min_clock_tree_path":
                    insertion = liberty_tables.earliest(timing)
        if pin.attributes.get("direction") != "output":
            continue
        clocked = [timing for timing in pin.groups("timing")
                   if timing.attributes.get("related_pin") == "core_clk"
                   and timing.attributes.get("timing_type") == "rising_edge"]
        # The writer puts the early times in the groups with an sdf_cond.
        early = [timing for timing in clocked if "sdf_cond" in timing.attributes]
        if clocked and not early:
            raise ValueError(f"{path}: {pin.name} has clock arcs but no early group")
        values = [liberty_tables.earliest(timing) for timing in early]
        if None in values:
            raise ValueError(f"{path}: {pin.name} has an early group without delay tables")
        outputs[pin.name] = min(values) if values else None
    if insertion is None:
        raise ValueError(f"{path}: no min_clock_tree_path on core_clk")
    return outputs, inputs


def read_clock(path):
    with open(path) as handle:
        text = handle.read()
    match = re.match(r"^(\S+) FF mean_clock_arrival (-?\d+(?:\.\d+)?) ps\s*$", text)
    if not match:
        raise ValueError(f"{path}: cannot parse '{text.strip()}'")
    return match.group(1), float(match.group(2))


def kit_hub_driver(libraries):
    flop = buffer = None
    die_buffers = {}
    flop_cell = buffer_cell = None
    for path in libraries:
        for cell in liberty_tables.cells(liberty_tables.parse(path)):
            for pin in liberty_tables.pins(cell):
                for timing in pin.groups("timing"):
                    delay = liberty_tables.earliest(timing)
                    if delay is None:
                        continue
                    if HUB_FLOPS.match(cell.name) and timing.attributes.get("timing_type") == "rising_edge":
                        if flop is None or delay < flop:
                            flop, flop_cell = delay, cell.name
                    elif HUB_BUFFERS.match(cell.name) and pin.attributes.get("direction") == "output":
                        if buffer is None or delay < buffer:
                            buffer, buffer_cell = delay, cell.name
                        if cell.name in DIE_PIN_BUFFERS.values():
                            die_buffers[cell.name] = min(delay, die_buffers.get(cell.name, delay))
    if flop is None or buffer is None or set(die_buffers) != set(DIE_PIN_BUFFERS.values()):
        raise ValueError(f"no flop, buffer or {', '.join(DIE_PIN_BUFFERS.values())} found in the fast libraries")
    return flop, flop_cell, buffer, buffer_cell, die_buffers


def derive(views, clocks, hub):
    flop, flop_cell, buffer, buffer_cell, die_buffers = hub
    budgets = {}
    for partition, inputs in INPUTS.items():
        for bus, kind, driver, driver_bus in inputs:
            if kind == "partition":
                arcs = {pin: delay for pin, delay in views[driver].items() if bus_of(pin) == driver_bus}
                if not arcs:
                    raise ValueError(f"{driver} view has no output {driver_bus}")
                timed = [delay for delay in arcs.values() if delay is not None]
                if not timed:
                    raise ValueError(f"{driver} view has no clock arc on {driver_bus}")
                tied = len(arcs) - len(timed)
                # A view's arcs carry no derate, so the early derate is
                # taken on the whole arc.
                arrival = EARLY_DERATE * min(timed) - clocks[driver] - TOP_CLOCK_DERATE
                difference = CLOCK_DIFFERENCE
                note = (f"{driver} arc {min(timed):.1f} at {EARLY_DERATE}, insertion {clocks[driver]:.1f}, "
                        f"top derate {TOP_CLOCK_DERATE}"
                        + (f", {tied} tied bits" if tied else ""))
            elif kind == "hub":
                arrival = flop + buffer - TOP_CLOCK_DERATE
                difference = HUB_CLOCK_DIFFERENCE
                note = f"Hub: {flop_cell} {flop:.1f}, {buffer_cell} {buffer:.1f}, top derate {TOP_CLOCK_DERATE}"
            else:
                cell = DIE_PIN_BUFFERS[partition]
                arrival = EARLY_DERATE * die_buffers[cell]
                difference = DIE_CLOCK_DIFFERENCE
                note = f"Die pins: budget 0, {cell} {die_buffers[cell]:.1f} at {EARLY_DERATE}"
            budget = math.floor(arrival - difference - HOLD_UNCERTAINTY)
            kept = ""
            budgets[(partition, bus)] = dict(kind=kind, driver=driver, driver_bus=driver_bus, arrival=arrival,
                                             difference=difference, budget=budget, note=note, kept=kept)
    return budgets


def block(partition, budgets, views, inputs):
    lines = [BEGIN, RULE,
             "# Written by make partition-budgets from the fast views. Each figure is",
             "# the bus minimum over every bit and partition copy. Outputs into the",
             "# other partition get a negative -min, so that their own hold check",
             "# demands the arrival that the receiver's budget assumes.",
             ""]

    # Inputs, one line a bus, or one line a driver kind where the figure is shared
    lines.append("# Inputs")
    shared = {}
    for (receiver, bus), entry in budgets.items():
        if receiver != partition:
            continue
        pins = [pin for pin in inputs if bus_of(pin) == bus]
        if not pins:
            raise ValueError(f"{partition} view has no input {bus}")
        pattern = ports_pattern(bus, pins)
        if entry["kind"] == "partition":
            lines.append(f"# {bus}: {entry['note']}, clock {entry['difference']}, uncertainty {HOLD_UNCERTAINTY}")
            lines.append(f"set_input_delay  {{*}}$outside -min {entry['budget']:<4d} [get_ports {{{pattern}}}]")
        else:
            key = (entry["kind"], entry["budget"], entry["note"], entry["difference"], entry["kept"])
            shared.setdefault(key, []).append(pattern)
    for (kind, budget, note, difference, kept), patterns in shared.items():
        lines.append(f"# {note}, clock {difference}, uncertainty {HOLD_UNCERTAINTY}{kept}")
        lines.append(f"set_input_delay  {{*}}$outside -min {budget:<4d} [get_ports {{{' '.join(patterns)}}}]")
    lines.append("")

    lines.append("# Outputs into the other partition")
    for (receiver, bus), entry in budgets.items():
        if entry["kind"] != "partition" or entry["driver"] != partition:
            continue
        # The driver's own hold check adds the uncertainty back.
        requirement = entry["budget"] + entry["difference"] + TOP_CLOCK_DERATE - HOLD_UNCERTAINTY
        driver_pins = [pin for pin in views[partition] if bus_of(pin) == entry["driver_bus"]]
        pattern = ports_pattern(entry["driver_bus"], driver_pins)
        lines.append(f"# {entry['driver_bus']}: {receiver} {bus} budget {entry['budget']}, clock {entry['difference']}, "
                     f"top derate {TOP_CLOCK_DERATE}, less uncertainty {HOLD_UNCERTAINTY}")
        lines.append(f"set_output_delay {{*}}$outside -min {-requirement:<4d} [get_ports {{{pattern}}}]")
    lines.append("")

    lines.append("# Outputs into the hub, timed at the top on this view")
    hub_pins = []
    for bus in HUB_OUTPUTS[partition]:
        pins = [pin for pin in views[partition] if bus_of(pin) == bus]
        if not pins:
            raise ValueError(f"{partition} view has no output {bus}")
        hub_pins.append(ports_pattern(bus, pins))
    lines.append(f"set_output_delay {{*}}$outside -min 0    [get_ports {{{' '.join(hub_pins)}}}]")
    lines.append(END)
    return lines


def rewrite(path, lines):
    with open(path) as handle:
        text = handle.read().split("\n")
    if BEGIN in text:
        start = text.index(BEGIN)
        if END not in text[start:]:
            raise ValueError(f"{path}: '{BEGIN}' without '{END}'")
        stop = text.index(END, start)
        text[start:stop + 1] = lines
    else:
        kept = [line for line in text if not REPLACED.match(line)]
        removed = len(text) - len(kept)
        if removed == 0:
            raise ValueError(f"{path}: no -min 0 line of the interfaces found")
        scan = [index for index, line in enumerate(kept) if line == "# Scan"]
        if len(scan) != 1:
            raise ValueError(f"{path}: no single '# Scan' section to place the block before")
        start = scan[0] - 1
        kept[start:start] = [RULE] + lines + [""]
        text = kept
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Minimum budgets between the levels from the fast views")
    parser.add_argument("--views", required=True, help="folder of PARTITION_FF.lib")
    parser.add_argument("--clocks", nargs="+", required=True, help="mean clock arrival reports")
    parser.add_argument("--kit-libs", nargs="+", required=True, help="fast Liberty files of the cells")
    parser.add_argument("--sdc", nargs="+", required=True, help="partition SDCs to rewrite")
    parser.add_argument("--table", action="store_true", help="print the figures only")
    args = parser.parse_args()

    clocks = dict(read_clock(path) for path in args.clocks)
    views = {}
    view_inputs = {}
    for partition in INPUTS:
        views[partition], view_inputs[partition] = read_view(os.path.join(args.views, f"{partition}_FF.lib"))
    budgets = derive(views, clocks, kit_hub_driver(args.kit_libs))

    print(f"{'partition':10s} {'pins':20s} {'driver':10s} {'arrival':>8s} {'clock':>6s} {'budget':>7s}")
    for (partition, bus), entry in budgets.items():
        print(f"{partition:10s} {bus:20s} {entry['kind']:10s} {entry['arrival']:8.1f} "
              f"{entry['difference']:6d} {entry['budget']:7d}")
    if args.table:
        return 0

    for path in args.sdc:
        partition = os.path.basename(path).removesuffix(".sdc")
        if partition not in INPUTS:
            raise ValueError(f"{path}: not a partition SDC")
        rewrite(path, block(partition, budgets, views, view_inputs[partition]))
        print(f"wrote the budgets of {partition} into {path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"partition_budgets: {error}", file=sys.stderr)
        sys.exit(1)
