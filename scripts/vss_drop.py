#!/usr/bin/env python3
# ============================================================================
# vss_drop.py : VSS drop map around one point of the layout
# ============================================================================
"""Run in KLayout's Python:

    python3 scripts/vss_drop.py --lefs "MACRO.lef ..." --centre X Y [--size UM]
        [--scale MV] --out PICTURE.png
        --panel TITLE VSS.voltage.csv FINAL.def [--panel ...]

Each panel draws the static VSS drop of the sign-off's voltage file in a
square window around the centre, with the macros, rows, M2 rails and M5
straps of the DEF. Every panel has the same colour scale, up to the worst
drop of all panels in their windows, or up to --scale. Exits 1 when an input
is missing, or when one of its lines can't be parsed.
"""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH         = 1200          # pixels
COLUMNS       = 2
PNG_LIMIT     = 400_000       # bytes
CSV_HEADER    = "Instance,Terminal,Layer,X location,Y location,Voltage"
ROW_HEIGHT    = 0.270         # um, the kit's row
NODE_REACH    = 0.5           # um, the farthest that a node's colour spreads along its rail

# Drop in shares of the scale, lower bounds
DROP_COLOURS = [
    (0.0, 0xffffe5), (0.1, 0xfff7bc), (0.2, 0xfee391), (0.3, 0xfec44f), (0.4, 0xfe9929),
    (0.5, 0xec7014), (0.6, 0xcc4c02), (0.7, 0x993404), (0.8, 0x662506), (0.9, 0x49006a),
]
VSS_STRAP_COLOUR = 0x1565c0
VDD_STRAP_COLOUR = 0xc62828
RAIL_COLOUR      = 0x90a4ae
ROW_COLOUR       = 0xb0b0b0

ROW_LINE     = re.compile(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
PLACED_LINE  = re.compile(r"- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$")
NET_LINE     = re.compile(r"- (\S+) .*")
WIRE_LINE    = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) "
                          r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|(\S+))( ;)?$")


def fail(message):
    sys.exit(f"vss_drop.py: {message}")


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_block_sizes(paths):
    """Sizes of the block masters (CLASS BLOCK) of the LEF files, in um."""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} is missing")
        macro = None
        size = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, size = words[1], None
            elif macro and words[0] == "SIZE":
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: can't parse the size: {line.strip()}")
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                sizes[macro] = size
            elif macro and words[0] == "END" and words[1:] == [macro]:
                macro = None
    if not sizes:
        fail("the LEF files hold no block")
    return sizes


def read_voltages(path, window):
    """Drop in mV at each VSS node of the window, worst of the instances there."""
    if not os.path.isfile(path):
        fail(f"voltage file {path} is missing")
    nodes = {}
    worst = None
    with open(path) as lines:
        header = lines.readline().strip()
        if header != CSV_HEADER:
            fail(f"{path}:1: header is '{header}', not '{CSV_HEADER}'")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: can't parse '{line.strip()}'")
            if fields[1] != "VSS":
                fail(f"{path}:{number}: terminal {fields[1]}, where the file is of VSS")
            millivolts = 1000.0 * volts
            if worst is None or millivolts > worst[0]:
                worst = (millivolts, x, y)
            if window[0] <= x <= window[2] and window[1] <= y <= window[3]:
                nodes[(x, y)] = max(millivolts, nodes.get((x, y), 0.0))
    if not nodes:
        fail(f"{path} has no VSS node in the window {window}")
    return nodes, worst


def read_def(path, sizes):
    """Rows, blocks and the VSS and VDD wires of the DEF, in um."""
    if not os.path.isfile(path):
        fail(f"DEF {path} is missing")
    units = None
    rows = []
    blocks = []
    wires = []
    section = None
    net = None
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text:
            continue
        words = text.split()
        if section is None:
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                match = ROW_LINE.match(text)
                if not match or units is None:
                    fail(f"{path}:{number}: can't parse the row '{text}'")
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                columns, step = int(match.group(6)), int(match.group(8)) / units
                rows.append((x, y, x + columns * step, y + ROW_HEIGHT))
            elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1:] == [section]:
            section = None
            continue

        if section == "COMPONENTS":
            match = PLACED_LINE.match(text)
            if not match:
                fail(f"{path}:{number}: can't parse the component '{text}'")
            name, master = unescape(match.group(1)), match.group(2)
            if master in sizes:
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                width, height = sizes[master]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                blocks.append((name, (x, y, x + width, y + height)))
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = NET_LINE.match(text).group(1)
                continue
            match = WIRE_LINE.match(text)
            if not match:
                fail(f"{path}:{number}: can't parse the special wire '{text}'")
            layer, width, shape, x0, y0, x1, y1, via = match.group(1, 2, 3, 4, 5, 6, 7, 8)
            if via:
                continue
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = int(width) / 2
            box = (min(x0, x1) - (half if y0 == y1 else 0), min(y0, y1) - (half if x0 == x1 else 0),
                   max(x0, x1) + (half if y0 == y1 else 0), max(y0, y1) + (half if x0 == x1 else 0))
            wires.append((net, layer, shape, tuple(value / units for value in box)))
    if units is None or not rows or not wires:
        fail(f"{path} has no units, rows or special wires")
    return rows, blocks, wires


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
class Picture:
    """Styled layers in um, drawn by KLayout's layout view; later layers on top."""

    def __init__(self, frame):
        self.frame = db.DBox(*frame)
        self.height = int(round(WIDTH * self.frame.height() / self.frame.width()))
        self.pixel = self.frame.width() / WIDTH
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("VIEW")
        self.styles = []
        self.layers = {}

    def layer(self, fill, frame=None, dither=0, width=1):
        key = (fill, frame, dither, width)
        if key not in self.layers:
            number = 1000 + len(self.styles)
            self.layers[key] = self.layout.layer(number, 0)
            self.styles.append((f"{number}/0@1", fill, fill if frame is None else frame, dither, width))
        return self.layers[key]

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def text(self, layer, string, x, y, pixels=13, halign=0, valign=2):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.size = pixels * self.pixel
        label.halign = halign
        label.valign = valign
        self.top.shapes(layer).insert(label)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for source, fill, frame, dither, width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = source
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, WIDTH, self.height, 0, 1, 0, self.frame, False)
        size = os.path.getsize(path)
        note = "" if size <= PNG_LIMIT else f", over the {PNG_LIMIT // 1000} kB aim"
        print(f"vss_drop.py: {path}, {WIDTH} x {self.height} pixels, {size // 1000} kB{note}")


def colour_of(millivolts, scale):
    share = min(millivolts / scale, 0.999)
    return [colour for bound, colour in DROP_COLOURS if share >= bound][-1]


def clip(box, window):
    x0, y0, x1, y1 = box
    return (max(x0, window[0]), max(y0, window[1]), min(x1, window[2]), min(y1, window[3]))


def inside(box, window):
    return box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]


def row_groups(rows):
    """Rows of one x span that abut, merged into one box each."""
    groups = []
    for x0, y0, x1, y1 in sorted(rows, key=lambda row: (row[0], row[2], row[1])):
        last = groups[-1] if groups else None
        if last and last[0] == x0 and last[2] == x1 and abs(last[3] - y0) < 0.001:
            groups[-1] = (x0, last[1], x1, y1)
        else:
            groups.append((x0, y0, x1, y1))
    return groups


def draw_panel(picture, origin, window, title, nodes, worst, rows, blocks, wires, scale):
    """One window, its lower left corner placed at origin."""
    def moved(box):
        x0, y0, x1, y1 = clip(box, window)
        return (x0 - window[0] + origin[0], y0 - window[1] + origin[1],
                x1 - window[0] + origin[0], y1 - window[1] + origin[1])

    # Drop along each rail, over the rows on both sides of it. A macro has one
    # node, drawn as a square.
    rails = {}
    macro_nodes = []
    for (x, y), millivolts in nodes.items():
        if any(box[0] < x < box[2] and box[1] < y < box[3] for _, box in blocks):
            macro_nodes.append((x, y, millivolts))
        else:
            rails.setdefault(y, []).append((x, millivolts))
    for y, points in rails.items():
        points.sort()
        for index, (x, millivolts) in enumerate(points):
            left = max((x + points[index - 1][0]) / 2, x - NODE_REACH) if index > 0 else x - NODE_REACH
            right = min((x + points[index + 1][0]) / 2, x + NODE_REACH) if index + 1 < len(points) else x + NODE_REACH
            picture.box(picture.layer(colour_of(millivolts, scale)),
                        *moved((left, y - ROW_HEIGHT, right, y + ROW_HEIGHT)))

    # Row groups, rails and straps
    row_layer = picture.layer(0xffffff, ROW_COLOUR, dither=1, width=2)
    for group in row_groups(rows):
        if inside(group, window):
            picture.box(row_layer, *moved(group))
    rail_layer = picture.layer(RAIL_COLOUR)
    for net, layer, shape, box in wires:
        if net == "VSS" and layer == "M2" and shape == "FOLLOWPIN" and inside(box, window):
            x0, y0, x1, y1 = moved(box)
            middle = (y0 + y1) / 2
            picture.box(rail_layer, x0, middle - picture.pixel / 2, x1, middle + picture.pixel / 2)
    for net, colour in (("VDD", VDD_STRAP_COLOUR), ("VSS", VSS_STRAP_COLOUR)):
        strap_layer = picture.layer(colour)
        for wire_net, layer, shape, box in wires:
            if wire_net == net and layer == "M5" and shape == "STRIPE" and inside(box, window):
                x0, y0, x1, y1 = moved(box)
                middle = (x0 + x1) / 2
                half = max((x1 - x0) / 2, 1.5 * picture.pixel)
                picture.box(strap_layer, middle - half, y0, middle + half, y1)

    # Macros
    outline = picture.layer(0xffffff, 0x000000, dither=1, width=2)
    names = picture.layer(0x000000)
    for name, box in blocks:
        if inside(box, window):
            x0, y0, x1, y1 = moved(box)
            picture.box(outline, x0, y0, x1, y1)
            lines = name.split(".")[:2]
            for number, line in enumerate(lines):
                picture.text(names, line, (x0 + x1) / 2, y0 + (28 - 14 * number) * picture.pixel, 11, 1, 1)
    side = 1.0
    for x, y, millivolts in macro_nodes:
        x0, y0, x1, y1 = moved((x - side, y - side, x + side, y + side))
        picture.box(picture.layer(colour_of(millivolts, scale), 0x000000), x0, y0, x1, y1)
        picture.text(names, f"{millivolts:.1f} mV", (x0 + x1) / 2, y0 - 4 * picture.pixel, 11, 1, 0)

    # Worst cell of the window
    y, (x, millivolts) = max(((y, point) for y, points in rails.items() for point in points),
                             key=lambda item: item[1][1])
    size = 6 * picture.pixel
    marker = picture.layer(0x000000)
    mx, my = x - window[0] + origin[0], y - window[1] + origin[1]
    picture.box(marker, mx - size, my - picture.pixel, mx + size, my + picture.pixel)
    picture.box(marker, mx - picture.pixel, my - size, mx + picture.pixel, my + size)

    frame = picture.layer(0xffffff, 0x000000, dither=1, width=1)
    width, height = window[2] - window[0], window[3] - window[1]
    picture.box(frame, origin[0], origin[1], origin[0] + width, origin[1] + height)
    label = picture.layer(0x000000)
    picture.text(label, title, origin[0], origin[1] + height + 40 * picture.pixel, 14, 0, 2)
    picture.text(label, f"worst cell in the window (+): {millivolts:.2f} mV at ({x:.2f}, {y:.2f})",
                 origin[0], origin[1] + height + 22 * picture.pixel, 12, 0, 2)
    die_millivolts, die_x, die_y = worst
    picture.text(label, f"worst on the die: {die_millivolts:.2f} mV at ({die_x:.2f}, {die_y:.2f})",
                 origin[0], origin[1] + height + 6 * picture.pixel, 12, 0, 2)


def draw_legend(picture, left, top, scale):
    label = picture.layer(0x000000)
    bar = 24 * picture.pixel
    width = 0.55 * (picture.frame.width() - 2 * left)
    for bound, colour in DROP_COLOURS:
        x = left + bound * width
        picture.box(picture.layer(colour, 0x000000), x, top - bar, x + width / len(DROP_COLOURS), top)
        picture.text(label, f"{bound * scale:.1f}", x, top - bar - 4 * picture.pixel, 11, 1, 0)
    picture.text(label, f"{scale:.1f}", left + width, top - bar - 4 * picture.pixel, 11, 1, 0)
    picture.text(label, "VSS drop, mV", left, top + 4 * picture.pixel, 13, 0, 2)
    picture.text(label, "made by scripts/vss_drop.py from the sign-off's voltage file and the DEF",
                 left, top - bar - 30 * picture.pixel, 11, 0, 0)

    x = left + width + 90 * picture.pixel
    items = [
        (picture.layer(VSS_STRAP_COLOUR), "M5 strap, VSS"),
        (picture.layer(VDD_STRAP_COLOUR), "M5 strap, VDD"),
        (picture.layer(RAIL_COLOUR), "M2 rail, VSS"),
        (picture.layer(0xffffff, ROW_COLOUR, dither=1), "row"),
        (picture.layer(0xffffff, 0x000000, dither=1, width=2), "macro"),
    ]
    for number, (layer, text) in enumerate(items):
        y = top - number * 17 * picture.pixel
        picture.box(layer, x, y - 10 * picture.pixel, x + 22 * picture.pixel, y)
        picture.text(label, text, x + 30 * picture.pixel, y - 5 * picture.pixel, 12, 0, 1)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="VSS drop map around one point")
    parser.add_argument("--lefs", required=True, help="LEF files with the macros, space separated")
    parser.add_argument("--centre", type=float, nargs=2, required=True, metavar=("X", "Y"))
    parser.add_argument("--size", type=float, default=30.0, help="window side, um")
    parser.add_argument("--scale", type=float, help="top of the colour scale, mV")
    parser.add_argument("--panel", nargs=3, action="append", required=True,
                        metavar=("TITLE", "VOLTAGE_CSV", "DEF"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_block_sizes(args.lefs.split())
    half = args.size / 2
    panels = []
    for title, voltage_path, def_path in args.panel:
        rows, blocks, wires = read_def(def_path, sizes)
        die_top = max(row[3] for row in rows)
        centre_y = min(args.centre[1], die_top - half)
        window = (args.centre[0] - half, centre_y - half, args.centre[0] + half, centre_y + half)
        nodes, worst = read_voltages(voltage_path, window)
        panels.append((title, window, nodes, worst, rows, blocks, wires))

    scale = args.scale or max(max(panel[2].values()) for panel in panels)
    gap = 0.12 * args.size
    heading = 0.22 * args.size
    panel_rows = (len(panels) + COLUMNS - 1) // COLUMNS
    legend = 0.22 * args.size
    width = COLUMNS * args.size + (COLUMNS + 1) * gap
    height = panel_rows * (args.size + heading) + gap + legend
    picture = Picture((0, 0, width, height))

    for number, (title, window, nodes, worst, rows, blocks, wires) in enumerate(panels):
        column, line = number % COLUMNS, number // COLUMNS
        origin = (gap + column * (args.size + gap), height - (line + 1) * (args.size + heading))
        draw_panel(picture, origin, window, title, nodes, worst, rows, blocks, wires, scale)
    draw_legend(picture, gap, legend - 0.06 * args.size, scale)

    picture.save(args.out)


if __name__ == "__main__":
    main()
