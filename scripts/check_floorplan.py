#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed levels against floorplan, pins and scan plan
# ============================================================================
"""Hold a placed DEF and the flow's settings to the floorplan and scan plan."""

import argparse
import json
import os
import re
import sys

# DEF orientation names of R0 and MY.
ALLOWED_ORIENTATIONS = {"N", "FN"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

TOP_LEVEL   = "ctu"
PORT_MASTER = "ctu_port"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(os.path.expandvars(path)) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "special_layers": set(), "net_layers": set()}
    section = None
    with open(path) as handle:
        text = handle.read()

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["units"] = units
    design["die"] = [v / units for v in die]

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((int(x) / units, int(y) / units,
                               int(count_x) * int(step_x) / units, int(count_y)))

    statements = []
    pending = ""
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "END" or (words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and not pending):
            statements.append(line)
            continue
        pending += " " + line
        if line.rstrip().endswith(";"):
            statements.append(pending)
            pending = ""

    for statement in statements:
        words = statement.split()
        if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if placed:
                location = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4))
            design["components"][words[1]] = (words[2], location)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            if layer and placed:
                design["pins"][words[1]] = (layer.group(1), int(placed.group(2)) / units, int(placed.group(3)) / units)
            else:
                design["pins"][words[1]] = None
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        elif section == "NETS":
            design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
    return design


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "length": int(words[4]), "flops": []})
            elif chains:
                chains[-1]["flops"].append(words[0])
    return chains


# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------
def bus_widths(pins):
    widths = {}
    for name in pins:
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    return widths


def planned_side(level, name, widths):
    """Edge and layers of a pin in the floorplan plan."""
    if level == TOP_LEVEL:
        if name.startswith("phy"):
            return "bottom", {"M5"}
        if name.startswith("fab_") or name.startswith("dom_en"):
            return "top", {"M5", "M7"}
        return "left", {"M4", "M6"}
    if level == "ctu_port":
        if name.startswith("phy_"):
            return "bottom", {"M5"}
        return "right", {"M4"}
    match = re.match(r"^(port_\w+)\[(\d+)\]$", name)
    if match:
        port = int(match.group(2)) // (widths[match.group(1)] // 4)
        return {0: ("bottom", {"M3", "M5"}), 1: ("left", {"M4"}),
                2: ("right", {"M4"}), 3: ("bottom", {"M3", "M5"})}[port]
    if name.startswith("fab_") or name.startswith("dom_en"):
        return "top", {"M3", "M5"}
    return "bottom", {"M3", "M5"}


def edge_of(x, y, die):
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def phy_order(pins, prefix):
    """PHY pins of one interface from west to east, and each lane's mean x."""
    bits = []
    lanes = {}
    for name, pin in pins.items():
        match = re.match(rf"^{prefix}(rx_data|tx_data|rx_lock)\[(\d+)\]$", name)
        if not pin or not match:
            continue
        bus, bit = match.group(1), int(match.group(2))
        lane = bit if bus == "rx_lock" else bit // 32
        bits.append((pin[1], f"{bus}[{bit}]"))
        lanes.setdefault(lane, []).append(pin[1])
    means = [sum(xs) / len(xs) for _, xs in sorted(lanes.items())]
    return sorted(bits), means


def check_pins(design, level):
    faults = []
    widths = bus_widths(design["pins"])
    for name, pin in sorted(design["pins"].items()):
        if pin is None:
            faults.append(f"pin {name} is not placed")
            continue
        layer, x, y = pin
        side, layers = planned_side(level, name, widths)
        edge = edge_of(x, y, design["die"])
        if edge != side or layer not in layers:
            faults.append(f"pin {name} is on the {edge} edge on {layer}, planned {side} on {'/'.join(sorted(layers))}")
    return faults


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(design, settings, chains, sizes):
    faults = []
    level = settings["level"]
    macro_master = settings["macro_master"]
    keepout = settings["macro_keepout"]

    # Utilization
    rows_x = [row[0] for row in design["rows"]] + [row[0] + row[2] for row in design["rows"]]
    rows_y = [row[1] for row in design["rows"]]
    row_height = sizes.get("TAPCELL_ASAP7_75t_R", (0, 0.27))[1]
    core = (min(rows_x), min(rows_y), max(rows_x), max(rows_y) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master, _) in design["components"].items():
        if master not in sizes:
            faults.append(f"no LEF size for {master} ({name})")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        used += sizes[master][0] * sizes[master][1]
    utilization = used / core_area
    target = settings["target_utilization"]
    band = settings["utilization_band"]
    if abs(utilization - target) > band:
        faults.append(f"utilization {100 * utilization:.1f}% is outside {100 * target:.0f}% +/- {100 * band:.0f}")

    # Macros and keep-outs
    macros = []
    for name, (master, location) in design["components"].items():
        if master != macro_master:
            continue
        if location is None:
            faults.append(f"macro {name} is not placed")
            continue
        x, y, orientation = location
        if orientation not in ALLOWED_ORIENTATIONS:
            faults.append(f"macro {name} has orientation {orientation}, only N (R0) and FN (MY) are allowed")
        width, height = sizes[master]
        macros.append((name, x - keepout, y - keepout, x + width + keepout, y + height + keepout))
    for name, (master, location) in design["components"].items():
        if master == macro_master or location is None or master not in sizes:
            continue
        x, y, _ = location
        width, height = sizes[master]
        for macro, low_x, low_y, high_x, high_y in macros:
            if x < high_x - 1e-6 and x + width > low_x + 1e-6 and y < high_y - 1e-6 and y + height > low_y + 1e-6:
                faults.append(f"{name} ({master}) lies in the keep-out of {macro}")
                break

    # Pins
    faults += check_pins(design, level)
    if level == "ctu_port":
        _, lanes = phy_order(design["pins"], "phy_")
        if lanes != sorted(lanes):
            faults.append("PHY lanes are not in order from west to east")

    # Layers
    top = int(settings["routing_layers"].split("-")[-1].lstrip("M"))
    for layer in sorted(design["special_layers"] | design["net_layers"]):
        if int(layer.lstrip("M")) > top:
            faults.append(f"wires on {layer}, above M{top}")
    for name, pin in design["pins"].items():
        if pin and int(pin[0].lstrip("M")) > top:
            faults.append(f"pin {name} on {pin[0]}, above M{top}")

    # Scan chains
    if len(chains) != settings["scan_chain_count"]:
        faults.append(f"{len(chains)} scan chains, planned {settings['scan_chain_count']}")
    scan_flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDF")}
    seen = set()
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or not chain["flops"]:
            faults.append(f"scan chain {chain['index']} lists {len(chain['flops'])} flops, heads {chain['length']}")
        for flop in chain["flops"]:
            if flop in seen:
                faults.append(f"{flop} stands twice in the scan chains")
            seen.add(flop)
    missing = scan_flops - seen
    unknown = seen - scan_flops
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    if unknown:
        faults.append(f"{len(unknown)} chain entries are no scan flop of the layout, such as {sorted(unknown)[0]}")

    return faults, utilization


# ----------------------------------------------------------------------------
# Top-level die pins
# ----------------------------------------------------------------------------
# phyN_* feeds u_portN. Every port's PHY pins stand beneath it, lanes 0 to 3
# from west to east, in the bit order of the first port, whatever the
# port's orientation.
def check_top(design, sizes):
    faults = check_pins(design, TOP_LEVEL)
    die = design["die"]

    low = die[0] + (die[2] - die[0]) / 3
    high = die[0] + 2 * (die[2] - die[0]) / 3
    for name, pin in sorted(design["pins"].items()):
        if pin and name.startswith(("fab_", "dom_en")) and not low <= pin[1] <= high:
            faults.append(f"pin {name} at {pin[1]:.3f} um is outside the middle third of the north edge")

    if PORT_MASTER not in sizes:
        return faults + [f"no LEF size for {PORT_MASTER}"], 0
    width = sizes[PORT_MASTER][0]
    ports = {}
    for name, (master, location) in design["components"].items():
        match = re.match(r"^u_port(\d+)$", name)
        if master == PORT_MASTER and match and location:
            ports[int(match.group(1))] = location[0]
    if len(ports) != 4:
        faults.append(f"{len(ports)} placed {PORT_MASTER} instances, planned 4")

    reference = None
    for index, west in sorted(ports.items()):
        bits, lanes = phy_order(design["pins"], f"phy{index}_")
        if len(lanes) != 4:
            faults.append(f"phy{index}: {len(lanes)} PHY lanes with placed pins, planned 4")
            continue
        outside = [name for x, name in bits if not west <= x <= west + width]
        if outside:
            faults.append(f"phy{index}: {len(outside)} of {len(bits)} PHY pins stand outside the span of "
                          f"u_port{index}, such as phy{index}_{outside[0]}")
        if lanes != sorted(lanes):
            faults.append(f"phy{index}: PHY lanes are not in order from west to east "
                          f"(lane centres {', '.join(f'{x:.1f}' for x in lanes)} um)")
        order = [name for _, name in bits]
        if reference is None:
            reference = (index, order)
        elif order != reference[1]:
            faults.append(f"phy{index}: PHY bits are not in the order of phy{reference[0]}")
    return faults, len(ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", help="flow settings of a partition")
    parser.add_argument("--chains", help="scan chains of a partition")
    parser.add_argument("--lef", nargs="+", default=[], help="partition abstracts, for the top")
    args = parser.parse_args()

    design = read_def(args.def_file)

    if args.level == TOP_LEVEL:
        faults, ports = check_top(design, read_lef_sizes(args.lef))
        for fault in faults:
            print(f"check_floorplan: {args.level}: {fault}")
        verdict = "FAIL" if faults else "PASS"
        print(f"check_floorplan: {args.level}: {verdict}, {len(design['pins'])} pins, "
              f"{ports} ports, {len(faults)} faults")
        return 1 if faults else 0

    if not args.settings or not args.chains:
        print(f"check_floorplan: {args.level} needs --settings and --chains")
        return 1
    with open(args.settings) as handle:
        settings = json.load(handle)
    if settings["level"] != args.level:
        print(f"check_floorplan: settings are for {settings['level']}, not {args.level}")
        return 1

    chains = read_chains(args.chains)
    sizes = read_lef_sizes(settings["lefs"])
    faults, utilization = check(design, settings, chains, sizes)

    for fault in faults:
        print(f"check_floorplan: {args.level}: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"check_floorplan: {args.level}: {verdict}, utilization {100 * utilization:.1f}%, "
          f"{len(design['pins'])} pins, {len(chains)} chains, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
