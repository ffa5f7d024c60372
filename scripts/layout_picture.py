#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : floorplan picture of a routed level
# ============================================================================

import argparse
import os
import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay
import numpy

DBU = 0.001
CHARACTER_PX = 8
LINE_PX = 13

# ----------------------------------------------------------------------------
# Units by instance name
# ----------------------------------------------------------------------------
# Only registers keep their unit's name after synthesis, so each region of
# logic takes the unit of the registers around it.
UNITS = {
    "ctu_port": [
        (r"^u_(phy_rx|link)\.", "PHY receive and link", 0x8fa9c4),
        (r"^u_rx_packet\.", "receive packet", 0xa9c49f),
        (r"^u_(mbist\.|queue\.g_bank\[\d+\]\.u_mbist_bank\.)", "MBIST", 0xd9a877),
        (r"^u_queue_ctrl\.", "queue control", 0xc9a0a0),
        (r"^u_queue\.", "queue datapath and ECC", 0xdcc99b),
        (r"^u_tx\.", "transmit", 0xb3a6c9),
        (r"^u_credit\.", "credits", 0x93c2bd),
    ],
    "ctu_sched": [
        (r"^u_release\.", "release engine", 0xc9a0a0),
        (r"^u_rx_xbar\.", "receive crossbar", 0x8fa9c4),
        (r"^u_tx_xbar\.", "transmit crossbar", 0xb3a6c9),
    ],
}
OTHER_LOGIC = ("other logic", 0xd6d6d0)

# ----------------------------------------------------------------------------
# Colours
# ----------------------------------------------------------------------------
BACKGROUND = "#ffffff"
TEXT = 0x30343a
DIE = 0xf1f0ec
OUTLINE = 0x5a5f66
MACRO = 0x6f7b87
SPARE = 0x30343a
PARTITION = {"ctu_port": 0xdbe3ec, "ctu_sched": 0xe4deec}
HUB = 0xeee4d4
TOP_CELLS = 0xc8c4b8
INPUT_PIN = 0x3f7a74
OUTPUT_PIN = 0xa8643a
SUPPLY = {"VDD": 0xc27c74, "VSS": 0x7486b4}

PHYSICAL_CELL = re.compile(r"^(FILLER|TAP|PHY_|DECAP)")
ORIENTATIONS = {"N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw a level's floorplan from its routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files that give the macros' sizes")
    parser.add_argument("--partition", nargs="*", default=[], help="routed DEF of each partition, for its macros")
    parser.add_argument("--bumps", help="power configuration that holds the bump feed points")
    parser.add_argument("--strap-layer", help="supply strap layer to draw (default: the highest)")
    parser.add_argument("--width", type=int, default=900, help="width in pixels")
    parser.add_argument("--limit-kb", type=int, default=300, help="largest file size in kB")
    parser.add_argument("--out", required=True, help="PNG to write")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# DEF and LEF reading
# ----------------------------------------------------------------------------
def read_def(path):
    design = {"components": [], "pins": [], "stripes": [], "regions": {}}
    section = None
    pin = None
    net = None
    previous = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = tuple(int(word) for word in words if word.lstrip("-").isdigit())
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "REGIONS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif words[0] == "NETS":
                break
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    design["components"].append((words[1].replace("\\", ""), words[2],
                                                 int(match.group(1)), int(match.group(2)), match.group(3)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
                    design["pins"].append(pin)
                match = re.search(r"DIRECTION (\S+)", line)
                if match:
                    pin["direction"] = match.group(1)
                match = re.search(r"USE (\S+)", line)
                if match:
                    pin["use"] = match.group(1)
                match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and "rect" not in pin:
                    pin["layer"] = match.group(1)
                    pin["rect"] = tuple(int(value) for value in match.groups()[1:])
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and "position" not in pin:
                    pin["position"] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                  line)
                if match:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["stripes"].append((net, layer, int(width), int(x1), int(y1), int(x2), int(y2)))
            elif section == "REGIONS" and words[0] == "-":
                values = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["regions"][words[1]] = tuple(values[:4])
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (round(float(words[1]) / DBU), round(float(words[3]) / DBU))
    return sizes


def placed_box(width, height, x, y, orientation):
    """Box of a master of the given size placed at a DEF location."""
    shape = db.Box(0, 0, width, height).transformed(db.Trans(ORIENTATIONS[orientation], 0, 0))
    return shape.moved(x - shape.left, y - shape.bottom)


def die_box(design):
    scale = round(1 / DBU / design["units"]) if design["units"] < 1 / DBU else 1
    x1, y1, x2, y2 = design["die"]
    return db.Box(x1 * scale, y1 * scale, x2 * scale, y2 * scale)


# ----------------------------------------------------------------------------
# Drawing layers
# ----------------------------------------------------------------------------
class Picture:
    def __init__(self, pixel):
        self.pixel = pixel
        self.backings = []
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, name, fill, frame=None, solid=True, width=1):
        for style in self.styles:
            if style["name"] == name:
                return style["index"]
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append({"name": name, "index": index, "fill": fill,
                            "frame": fill if frame is None else frame, "solid": solid, "width": width})
        return index

    def add(self, name, shape, fill, frame=None, solid=True, width=1):
        self.top.shapes(self.layer(name, fill, frame, solid, width)).insert(shape)

    def label(self, text, x, y, anchor="centre", colour=TEXT, bold=False, backing=None):
        """Label in the viewer's bitmap font, which keeps its size in pixels.

        The viewer marks the origin of a text with a dot, which only a
        glyph hides, so every label is centred on a character that is not a
        space, padded by a space where needed."""
        for left, right in ((0, 0), (0, 1), (1, 0), (0, 2), (2, 0), (1, 1), (0, 3), (3, 0)):
            candidate = " " * left + text + " " * right
            if len(candidate) % 2 and candidate[len(candidate) // 2] != " ":
                text = candidate
                break
        width = self.text_width(text)
        x += {"left": width / 2, "centre": 0, "right": -width / 2}[anchor]
        label = db.Text(text, db.Trans(round(x), round(y)))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        layer = self.layer(f"text {colour:06x}", colour)
        self.top.shapes(layer).insert(label)
        if bold:
            self.top.shapes(layer).insert(label.moved(round(self.pixel), 0))
        if backing is not None:
            margin = round(3 * self.pixel)
            self.backings.append((db.Box(round(x - width / 2) - margin, round(y - LINE_PX * self.pixel / 2),
                                         round(x + width / 2) + margin, round(y + LINE_PX * self.pixel / 2)), backing))

    def text_width(self, text):
        return round(len(text) * CHARACTER_PX * self.pixel)

    def render(self, path, width, limit_kb):
        for box, colour in self.backings:
            self.add(f"backing {colour:06x}", box, colour)
        self.styles.sort(key=lambda style: style["name"].startswith("text"))
        view = lay.LayoutView()
        view.set_config("background-color", BACKGROUND)
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "0")
        view.set_config("apply-text-trans", "true")
        view.set_config("cell-box-visible", "false")
        index = view.create_layout(False)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell_name = "picture"
        view.clear_layers()
        for style in self.styles:
            properties = lay.LayerPropertiesNode()
            info = self.layout.get_info(style["index"])
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = style["fill"]
            properties.frame_color = style["frame"]
            properties.dither_pattern = 0 if style["solid"] else 1
            properties.marked = False
            properties.width = style["width"]
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        box = self.top.dbbox()
        height = max(1, round(width * box.height() / box.width()))
        view.save_image_with_options(path, width, height, 0, 1, 0, box, False)
        size_kb = os.path.getsize(path) / 1024
        if size_kb > limit_kb:
            sys.exit(f"layout_picture: {path} is {size_kb:.0f} kB, over {limit_kb} kB")
        print(f"layout_picture: wrote {path}, {width} x {height} pixels, {size_kb:.0f} kB")


# ----------------------------------------------------------------------------
# Level contents
# ----------------------------------------------------------------------------
def unit_map(picture, design, rules, die, bin_size):
    """Colour each occupied bin by the unit whose registers lie nearest."""
    columns = die.width() // bin_size + 1
    rows = die.height() // bin_size + 1
    occupied = numpy.zeros((rows, columns))
    weights = numpy.zeros((len(rules), rows, columns))
    patterns = [re.compile(pattern) for pattern, _, _ in rules]
    for name, master, x, y, _ in design["components"]:
        if PHYSICAL_CELL.match(master) or name.startswith("spare_"):
            continue
        row = (y - die.bottom) // bin_size
        column = (x - die.left) // bin_size
        if not (0 <= row < rows and 0 <= column < columns):
            continue
        occupied[row, column] += 1
        for index, pattern in enumerate(patterns):
            if pattern.match(name):
                weights[index, row, column] += 1
                break

    # Spread each unit's registers over a few bins, so that logic between
    # them takes the unit of its neighbours.
    spread = weights.copy()
    for _ in range(4):
        padded = numpy.pad(spread, ((0, 0), (1, 1), (1, 1)))
        spread = (padded[:, 1:-1, 1:-1] + padded[:, :-2, 1:-1] + padded[:, 2:, 1:-1]
                  + padded[:, 1:-1, :-2] + padded[:, 1:-1, 2:]) / 5
    winner = numpy.argmax(spread, axis=0)
    known = spread.max(axis=0) > 0.01

    # Bins without cells but mostly surrounded by them are filled, so that
    # fill and tap columns do not speckle the map.
    present = (occupied > 0).astype(int)
    padded = numpy.pad(present, 1)
    neighbours = sum(padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                     for dy in (-1, 0, 1) for dx in (-1, 0, 1)) - present
    occupied = present + (neighbours >= 5)

    regions = [db.Region() for _ in rules]
    other = db.Region()
    for row in range(rows):
        for column in range(columns):
            if not occupied[row, column]:
                continue
            box = db.Box(die.left + column * bin_size, die.bottom + row * bin_size,
                         die.left + (column + 1) * bin_size, die.bottom + (row + 1) * bin_size) & die
            (regions[winner[row, column]] if known[row, column] else other).insert(box)
    legend = []
    for (_, label, colour), region in zip(rules, regions):
        if not region.is_empty():
            picture.add(label, region.merged(), colour)
            legend.append((label, colour, False))
    if not other.is_empty():
        picture.add(OTHER_LOGIC[0], other.merged(), OTHER_LOGIC[1])
        legend.append((OTHER_LOGIC[0], OTHER_LOGIC[1], False))
    return legend


def spare_clusters(picture, design, margin):
    groups = {}
    for name, _, x, y, _ in design["components"]:
        match = re.match(r"^spare_(\d+)_", name)
        if match:
            groups[match.group(1)] = groups.get(match.group(1), db.Box()) + db.Point(x, y)
    for box in groups.values():
        frame = box.enlarged(margin, margin)
        picture.add("spare cells", db.Region(frame) - db.Region(frame.enlarged(-margin // 3, -margin // 3)), SPARE)
    return bool(groups)


def macros(picture, design, sizes, transform, labelled):
    found = False
    for name, master, x, y, orientation in design["components"]:
        if master not in sizes or not master.startswith("fake"):
            continue
        box = transform * placed_box(*sizes[master], x, y, orientation)
        picture.add("SRAM macro", box, MACRO, OUTLINE)
        if labelled:
            picture.label("SRAM", box.center().x, box.center().y, colour=0xffffff)
        found = True
    return found


def straps(picture, design, die, layer_name):
    layers = sorted({layer for _, layer, *_ in design["stripes"]}, key=lambda name: int(name[1:]))
    layer_name = layer_name or (layers[-1] if layers else None)
    drawn = False
    for net, layer, width, x1, y1, x2, y2 in design["stripes"]:
        if layer != layer_name or net not in SUPPLY:
            continue
        half = width // 2
        if x1 == x2:
            box = db.Box(x1 - half, min(y1, y2), x1 + half, max(y1, y2))
        else:
            box = db.Box(min(x1, x2), y1 - half, max(x1, x2), y1 + half)
        picture.add(f"{net} strap", box & die, SUPPLY[net], solid=False)
        drawn = True
    return layer_name if drawn else None


def edge_of(die, x, y):
    return min((y - die.bottom, "south"), (die.top - y, "north"), (x - die.left, "west"), (die.right - x, "east"))[1]


def pins(picture, design, die, tick):
    """Pins as ticks outside their edge, in groups by bus."""
    groups = {}
    ticks = {"input pins": db.Region(), "output pins": db.Region()}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND") or "position" not in pin:
            continue
        x, y, _ = pin["position"]
        x1, y1, x2, y2 = pin["rect"]
        edge = edge_of(die, x, y)
        along = (x + x1, x + x2) if edge in ("south", "north") else (y + y1, y + y2)
        centre = (along[0] + along[1]) // 2
        half = max(round(picture.pixel), (along[1] - along[0]) // 2)
        if edge == "south":
            box = db.Box(centre - half, die.bottom - tick, centre + half, die.bottom)
        elif edge == "north":
            box = db.Box(centre - half, die.top, centre + half, die.top + tick)
        elif edge == "west":
            box = db.Box(die.left - tick, centre - half, die.left, centre + half)
        else:
            box = db.Box(die.right, centre - half, die.right + tick, centre + half)
        output = pin["direction"] == "OUTPUT"
        ticks["output pins" if output else "input pins"].insert(box)
        bus = re.sub(r"\[\d+\]$", "", pin["name"])
        groups.setdefault(edge, {}).setdefault(bus, []).append((centre, pin["layer"]))
    picture.add("input pins", ticks["input pins"].merged(), INPUT_PIN)
    picture.add("output pins", ticks["output pins"].merged(), OUTPUT_PIN)
    return groups


def pin_labels(picture, groups, die, tick):
    """Wide buses labelled at their middle, the rest counted once an edge.

    Returns the space that the labels take beyond each edge."""
    line = round(LINE_PX * picture.pixel)
    gap = round(4 * picture.pixel)
    extent = {"south": tick, "north": tick, "west": tick, "east": tick}
    for edge, buses in groups.items():
        layers = sorted({layer for members in buses.values() for _, layer in members}, key=lambda name: int(name[1:]))
        texts = []
        others = 0
        for bus, members in buses.items():
            if len(members) >= 16:
                positions = sorted(position for position, _ in members)
                texts.append((positions[len(positions) // 2], f"{bus} ({len(members)})"))
            else:
                others += len(members)
        texts.sort()
        summary = f"{'+ ' if texts else ''}{others} pins" if others else ""
        summary += f", {'/'.join(layers)}"
        if edge in ("south", "north"):
            texts.append((die.right - picture.text_width(summary) // 2, summary))
            rows = []
            for position, text in texts:
                half = picture.text_width(text) // 2 + gap
                row = 0
                while row < len(rows) and any(not (position + half < low or position - half > high)
                                              for low, high in rows[row]):
                    row += 1
                if row == len(rows):
                    rows.append([])
                rows[row].append((position - half, position + half))
                offset = tick + gap + row * line + line // 2
                picture.label(text, position, die.bottom - offset if edge == "south" else die.top + offset)
            extent[edge] = tick + gap + len(rows) * line
        else:
            texts.append((die.top - line // 2, summary))
            used = []
            for position, text in texts:
                while any(abs(position - other) < line for other in used):
                    position -= line
                used.append(position)
                if edge == "west":
                    picture.label(text, die.left - tick - gap, position, anchor="right")
                else:
                    picture.label(text, die.right + tick + gap, position, anchor="left")
            extent[edge] = tick + 2 * gap + max(picture.text_width(text) for _, text in texts)
    return extent


def bumps(picture, path, size):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    for net, points in sources.items():
        for _, x, y in points:
            centre = db.Point(round(x / DBU), round(y / DBU))
            picture.add(f"{net} bump", db.Box(centre, centre).enlarged(size // 2, size // 2), SUPPLY[net], TEXT)
    return sorted(sources)


def legend(picture, entries, left, right, y):
    """Legend rows downward from y, wrapping at the right edge."""
    swatch = round(10 * picture.pixel)
    step = round(LINE_PX * 1.5 * picture.pixel)
    cursor = left
    for label, colour, hollow in entries:
        width = swatch + round(6 * picture.pixel) + picture.text_width(label) + 3 * swatch
        if cursor + width > right and cursor > left:
            cursor = left
            y -= step
        box = db.Box(cursor, y - swatch // 2, cursor + swatch, y + swatch // 2)
        if hollow:
            inner = box.enlarged(-swatch // 4, -swatch // 4)
            picture.add(f"legend {label}", db.Region(box) - db.Region(inner), colour)
        else:
            picture.add(f"legend {label}", box, colour, OUTLINE)
        picture.label(label, cursor + swatch + round(6 * picture.pixel), y, anchor="left")
        cursor += width
    return y


# ----------------------------------------------------------------------------
# Picture of one level
# ----------------------------------------------------------------------------
def draw(arguments, design, sizes, partitions, pixel):
    die = die_box(design)
    picture = Picture(pixel)
    tick = round(6 * picture.pixel)
    line = round(LINE_PX * picture.pixel)
    entries = []

    picture.add("die", die, DIE, OUTLINE, width=2)
    if design["name"] in UNITS:
        entries += unit_map(picture, design, UNITS[design["name"]], die, 1080)

    # Top-level cells in the channels, and the hub region over its own
    top_cells = db.Region()
    for name, master, x, y, orientation in design["components"]:
        if partitions and master not in partitions and master not in sizes and not PHYSICAL_CELL.match(master):
            top_cells.insert(db.Box(x, y, x + 540, y + 270))
    if not top_cells.is_empty():
        picture.add("top-level cells", top_cells.sized(270).merged(), TOP_CELLS)
        entries.append(("top-level cells", TOP_CELLS, False))
    hub = design["regions"].get("hub")
    if hub:
        hub_box = db.Box(*hub)
        picture.add("hub region", hub_box, HUB, OUTLINE)
        entries.append(("hub region", HUB, False))

    # Partitions with their macros
    for name, master, x, y, orientation in design["components"]:
        if master not in partitions:
            continue
        box = placed_box(*sizes[master], x, y, orientation)
        picture.add(f"partition {master}", box, PARTITION.get(master, 0xdddddd), OUTLINE, width=2)
        transform = db.ICplxTrans(db.Trans(ORIENTATIONS[orientation], 0, 0))
        inner = db.Box(0, 0, *sizes[master]).transformed(transform)
        transform = db.ICplxTrans(db.Trans(box.left - inner.left, box.bottom - inner.bottom)) * transform
        macros(picture, partitions[master], sizes, transform, False)
        colour = PARTITION.get(master, 0xdddddd)
        picture.label(name, box.center().x, box.top - 2 * line, bold=True, backing=colour)
        picture.label(f"{master}, {orientation}", box.center().x, box.top - 3 * line, backing=colour)
    for name in partitions:
        entries.append((name, PARTITION.get(name, 0xdddddd), False))
    if hub:
        picture.label("hub (u_hub)", hub_box.center().x, hub_box.center().y, bold=True, backing=HUB)

    # Macros and spare cells of this level
    if macros(picture, design, sizes, db.ICplxTrans(), True) or partitions:
        entries.append(("SRAM macro", MACRO, False))
    if spare_clusters(picture, design, round(5 * picture.pixel)):
        entries.append(("spare cells", SPARE, True))

    # Supply straps, feed points and pins
    strap_layer = straps(picture, design, die, arguments.strap_layer)
    if strap_layer:
        entries += [(f"VDD strap {strap_layer}", SUPPLY["VDD"], True),
                    (f"VSS strap {strap_layer}", SUPPLY["VSS"], True)]
    if arguments.bumps:
        for net in bumps(picture, arguments.bumps, round(5 * picture.pixel)):
            entries.append((f"{net} feed point", SUPPLY[net], False))
    extent = pin_labels(picture, pins(picture, design, die, tick), die, tick)
    entries += [("input pins", INPUT_PIN, False), ("output pins", OUTPUT_PIN, False)]

    # Title and legend
    left = die.left - extent["west"]
    right = die.right + extent["east"]
    title = f"{design['name']}, {die.width() * DBU:.3f} x {die.height() * DBU:.3f} um"
    picture.label(title, left, die.top + extent["north"] + line, anchor="left", bold=True)
    bottom = legend(picture, entries, left, right, die.bottom - extent["south"] - line)
    frame = db.Box(left - line, bottom - line, right + line, die.top + extent["north"] + 2 * line)
    picture.add("frame", frame, 0xffffff, 0xffffff, solid=False, width=0)
    return picture, frame


def main():
    arguments = parse_arguments()
    design = read_def(arguments.def_file)
    sizes = read_lef_sizes(arguments.lef)
    partitions = {}
    for path in arguments.partition:
        partition = read_def(path)
        partitions[partition["name"]] = partition
        sizes[partition["name"]] = (die_box(partition).width(), die_box(partition).height())

    # Labels keep their size in pixels, so the scale is found again until
    # the whole picture, labels included, fits the width.
    pixel = die_box(design).width() / arguments.width
    for _ in range(4):
        picture, frame = draw(arguments, design, sizes, partitions, pixel)
        pixel = frame.width() / arguments.width
    picture.render(arguments.out, arguments.width, arguments.limit_kb)


if __name__ == "__main__":
    main()
