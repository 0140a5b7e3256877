# ============================================================================
# views.py : placement, routing, congestion and clock tree pictures
# ============================================================================
"""Run in KLayout's Python:

    python views.py --def FINAL.def --guides 9_GRT.guide --plan PLAN.tcl
        --settings flow/settings.tcl --lefs "TECH.lef CELLS.lef ..." --top NAME
        --out DIR [--width PIXELS] [--only VIEW ...]

Writes placement.png, routed.png, routed_zoom.png, congestion.png and
clock_tree.png into DIR. Exits 1 when an input can't be read or disagrees
with the floorplan plan.
"""

import argparse
import os
import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

from flowlib import read_settings, tcl_split

VIEWS = ("placement", "routed", "routed_zoom", "congestion", "clock_tree")

ROUTING_LAYERS  = ("M2", "M3", "M4", "M5", "M6", "M7")
PHYSICAL_CLASS  = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
CLOCK_PORTS     = ("core_clk", "hclk")
UNIT_CELLS_MIN  = 50          # smaller units share one colour
ZOOM_SIZE       = (12.0, 7.5)  # um, 100 pixels to the um at 1200, so that single wires show
ZOOM_REGION     = "lanes"
PNG_LIMIT       = 400_000     # bytes
LAYOUT_WIDTH    = 1200        # pixels: sizes of text and margins are set for this width
GUIDE_NET_SHARE = 0.9         # of the guides' nets, that the DEF must hold

# Every port falls into exactly one group, by the first pattern that matches.
PIN_GROUPS = [
    ("clocks", r"(core_clk|hclk)$",           0x1f4e9e),
    ("resets", r"(core_rst_n|hresetn)$",      0x7a3b9a),
    ("test",   r"(test_mode|scan_en)$",       0x2e8b57),
    ("scan",   r"scan_(in|out)\[",            0x808080),
    ("AHB",    r"ahb_",                       0xc0392b),
    ("bin_*",  r"bin_",                       0xd68910),
    ("phase_*", r"phase_",                    0x117a8b),
]

UNIT_COLOURS = [
    0x4e79a7, 0xf28e2b, 0xe15759, 0x76b7b2, 0x59a14f, 0xedc948,
    0xb07aa1, 0xff9da7, 0x9c755f, 0x8cd17d, 0x86bcb6, 0xd37295,
    0xfabfd2, 0x499894,
]
REGION_COLOURS = [0x1b5e20, 0x0d47a1, 0xb71c1c, 0x4a148c, 0xe65100, 0x006064]

# Worse of horizontal and vertical usage over capacity, lower bounds
CONGESTION_BINS = [
    (0.0, 0xffffe5), (0.1, 0xfff7bc), (0.2, 0xfee391), (0.3, 0xfec44f), (0.4, 0xfe9929),
    (0.5, 0xec7014), (0.6, 0xcc4c02), (0.7, 0x993404), (0.8, 0x662506), (0.9, 0x49006a),
    (1.0, 0x00b0f0),
]
NO_TRACKS_COLOUR = 0x9e9e9e

LEVEL_COLOURS = [0x000000, 0x6a1b9a, 0x1565c0, 0x00897b, 0x7cb342, 0xf9a825, 0xef6c00, 0xc62828]
CLOCK_COLOURS = {"core_clk": (0x1f4e9e, 0xa9c1e8), "hclk": (0xc0392b, 0xf0b0a8)}
ROOT_LEVELS   = 2             # nets driven from these levels are drawn thick
GATED_COLOUR  = 0xe6007e      # branches from the tap to a gated macro clock pin
GATE_COLOUR   = 0xffd400
INSET_BAND    = 180           # pixels below the die for the close views of the gates


def fail(message):
    sys.exit(f"views.py: {message}")


def unescape(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.obstructions = {}


def read_lefs(paths):
    layers = {}
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} is missing")
        layer = None
        macro = None
        pin = None
        in_obs = False
        obs_layer = None
        for line in open(path):
            words = line.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if macro is None and key == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": "", "direction": "", "width": 0.0, "spacing": 0.0}
                layers[words[1]] = layer
            elif layer is not None and macro is None:
                if key == "END" and len(words) > 1 and words[1] == layer["name"]:
                    layer = None
                elif key == "TYPE":
                    layer["type"] = words[1]
                elif key == "DIRECTION":
                    layer["direction"] = words[1]
                elif key == "WIDTH" and len(words) == 3 and not layer["width"]:
                    layer["width"] = float(words[1])
                elif key == "SPACING" and len(words) == 3 and not layer["spacing"]:
                    layer["spacing"] = float(words[1])
            if key == "MACRO":
                macro = Macro(words[1])
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "CLASS":
                macro.cls = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif key == "PIN":
                pin = {"direction": "", "use": ""}
                macro.pins[words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "OBS":
                in_obs = True
                pin = None
            elif in_obs and key == "LAYER":
                obs_layer = words[1]
            elif in_obs and key == "RECT":
                values = [float(word) for word in words[1:5]]
                macro.obstructions.setdefault(obs_layer, []).append(values)
            elif key == "RECT" and pin is not None and len(words) >= 5 and words[1] != "MASK":
                pin.setdefault("rects", []).append([float(word) for word in words[1:5]])
            elif key == "END":
                if len(words) > 1 and words[1] == macro.name:
                    macro = None
                    in_obs = False
                elif in_obs and len(words) == 1:
                    in_obs = False
                elif pin is not None and len(words) > 1 and words[1] in macro.pins:
                    pin = None
    return layers, macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.tracks = {}
        self.gcell = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = []
        self.nets = {}
        self.macros = []


def points_of(words):
    """Coordinates of '( x y )' groups, with '*' for the last value."""
    points = []
    index = 0
    last = [0, 0]
    while index < len(words):
        if words[index] == "(":
            values = []
            for offset in (1, 2):
                word = words[index + offset]
                values.append(last[offset - 1] if word == "*" else int(word))
            points.append(tuple(values))
            last = values
            index += 4
        else:
            index += 1
    return points


def orient_box(x, y, width, height, orient):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def read_def(path, macros):
    if not os.path.isfile(path):
        fail(f"DEF {path} is missing")
    design = Design()
    section = None
    statement = []
    routing = False
    for line in open(path):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        if section is None:
            words = stripped.split()
            key = words[0]
            if key == "UNITS":
                design.units = float(words[3])
            elif key == "DIEAREA":
                corners = points_of(words)
                xs = [point[0] for point in corners]
                ys = [point[1] for point in corners]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "TRACKS":
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                design.tracks.setdefault(layer, {}).setdefault(axis, set()).update(
                    range(start, start + count * step, step))
            elif key == "GCELLGRID":
                design.gcell[words[1]] = (int(words[2]), int(words[4]), int(words[6]))
            elif key in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = key
            continue
        if stripped.startswith("END ") and stripped.split()[1] == section:
            section = None
            continue

        # Nets keep only their connections and use: the wires are skipped.
        if section == "NETS":
            if stripped.startswith("- "):
                statement = []
                routing = False
            if stripped.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "NEW ")):
                routing = True
            if not routing:
                statement.extend(stripped.split())
            elif "+ USE " in stripped:
                statement.extend(stripped[stripped.index("+ USE "):].split()[:3])
            if stripped.endswith(";"):
                add_net(design, statement)
            continue

        statement.extend(stripped.split())
        if not stripped.endswith(";"):
            continue
        words, statement = statement, []
        if section == "COMPONENTS":
            add_component(design, words, macros)
        elif section == "PINS":
            add_pin(design, words)
        elif section == "BLOCKAGES":
            if words[1] == "LAYER":
                corners = points_of(words)
                design.blockages.append((words[2], corners[0] + corners[1]))
        elif section == "SPECIALNETS":
            add_special_wires(design, words)

    if design.die is None:
        fail(f"{path} has no DIEAREA")
    return design


def add_component(design, words, macros):
    name, master = words[1], words[2]
    if master not in macros:
        fail(f"component {name} has master {master}, which no LEF defines")
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED"):
            x, y = int(words[index + 2]), int(words[index + 3])
            orient = words[index + 5]
            macro = macros[master]
            units = design.units
            box = orient_box(x, y, round(macro.width * units), round(macro.height * units), orient)
            design.components[name] = (master, box, orient)
            return


def add_pin(design, words):
    """Keeps the place of a signal pin that has a shape."""
    if "SPECIAL" in words or "LAYER" not in words:
        return
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED"):
            design.pins[words[1]] = points_of(words[index + 1:index + 5])[0]
            return


def add_special_wires(design, words):
    """Keeps the straight segments of a special net as rectangles."""
    index = 0
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 2 < len(words):
            layer = words[index + 1]
            try:
                width = int(words[index + 2])
            except ValueError:
                index += 1
                continue
            end = index + 3
            while end < len(words) and words[end] not in ("NEW", ";"):
                end += 1
            points = points_of(words[index + 3:end])
            if width > 0 and len(points) >= 2:
                half = width // 2
                for first, second in zip(points, points[1:]):
                    # Special wires end flush at their points and grow sideways only.
                    across_x = half if first[1] != second[1] else 0
                    across_y = half if first[0] != second[0] else 0
                    design.special.append((layer, (min(first[0], second[0]) - across_x,
                                                   min(first[1], second[1]) - across_y,
                                                   max(first[0], second[0]) + across_x,
                                                   max(first[1], second[1]) + across_y)))
            index = end
        else:
            index += 1


def add_net(design, words):
    if len(words) < 2:
        return
    name = words[1]
    connections = []
    use = "SIGNAL"
    index = 2
    while index < len(words):
        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        elif words[index] == "USE" and index + 1 < len(words):
            use = words[index + 1]
            index += 2
        else:
            index += 1
    design.nets[name] = (connections, use)


# ----------------------------------------------------------------------------
# Floorplan plan and routing guides
# ----------------------------------------------------------------------------
def read_plan(path):
    if not os.path.isfile(path):
        fail(f"plan {path} is missing")
    text = open(path).read()
    plan = {}
    for name in ("plan_width", "plan_height"):
        match = re.search(rf"set {name}\s+(\S+)", text)
        if not match:
            fail(f"no {name} in {path}")
        plan[name] = float(match.group(1))
    for name in ("plan_keepout", "plan_macros", "plan_regions"):
        match = re.search(rf"set {name}\s+(?=\{{)", text)
        if not match:
            fail(f"no {name} in {path}")
        plan[name] = tcl_split(tcl_split(text[match.end():])[0])
    plan["keepout"] = tuple(float(value) for value in plan.pop("plan_keepout"))
    words = plan.pop("plan_macros")
    plan["macros"] = [(words[index], words[index + 1], float(words[index + 3]), float(words[index + 4]))
                      for index in range(0, len(words), 5)]
    words = plan.pop("plan_regions")
    plan["regions"] = [(words[index], tuple(float(value) for value in words[index + 1].split()))
                       for index in range(0, len(words), 2)]
    return plan


def read_guides(path, layers):
    """Returns the net names and {layer: [(net index, x0, y0, x1, y1)]} in database units."""
    guides = {layer: [] for layer in layers}
    names = []
    count = 0
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in ("(", ")"):
            names.append(words[0])
        elif len(words) == 5:
            if words[4] in guides:
                guides[words[4]].append((len(names) - 1, int(words[0]), int(words[1]), int(words[2]), int(words[3])))
            count += 1
    if count == 0:
        fail(f"{path} holds no guides")
    return names, guides


# ----------------------------------------------------------------------------
# Checks of the inputs against the plan
# ----------------------------------------------------------------------------
def check_inputs(design, plan):
    units = design.units
    width = (design.die[2] - design.die[0]) / units
    height = (design.die[3] - design.die[1]) / units
    if abs(width - plan["plan_width"]) > 0.01 or abs(height - plan["plan_height"]) > 0.01:
        fail(f"die {width:.3f} x {height:.3f} um differs from the plan's "
             f"{plan['plan_width']:.3f} x {plan['plan_height']:.3f}")
    # A plan entry names the macro's hierarchical path, as the floorplan finds it.
    design.macros = []
    for path, master, x, y in plan["macros"]:
        found = [name for name, (placed, _, _) in design.components.items()
                 if placed == master and unescape(name).startswith(path + ".")]
        if len(found) != 1:
            fail(f"{len(found)} instances of {master} under {path} in the DEF, the plan has one")
        box = design.components[found[0]][1]
        if abs(box[0] / units - x) > 0.01 or abs(box[1] / units - y) > 0.01:
            fail(f"macro {found[0]} is at ({box[0] / units:.3f}, {box[1] / units:.3f}), "
                 f"the plan has ({x:.3f}, {y:.3f})")
        design.macros.append(found[0])
    if not design.pins:
        fail("the DEF has no signal pins")
    for port in CLOCK_PORTS:
        if port not in design.pins:
            fail(f"clock port {port} is not among the DEF's pins")


# ----------------------------------------------------------------------------
# Gated macro clocks
# ----------------------------------------------------------------------------
class Branch:
    def __init__(self, macro, pin, gate, buffers, feeds, tap):
        self.macro = macro
        self.pin = pin
        self.gate = gate
        self.buffers = buffers
        self.feeds = feeds
        self.tap = tap

    def cells(self):
        """Instances from the tap to the macro, in the order of the clock."""
        return [self.tap] + self.feeds + [self.gate] + self.buffers + [self.macro]


def gated_branches(design, lef_macros):
    """Macro clock pins reached from a clock gate through buffers alone.

    A buffer is a cell of one input and one output. A feed buffer drives the
    gate's clock pin and nothing else. The tap is the driver of the net that
    the first feed buffer, or else the gate, sits on.
    """
    drivers = {}
    nets_of = {}
    loads = {}
    for name, (connections, use) in design.nets.items():
        if use != "CLOCK":
            continue
        for inst, pin in connections:
            if inst == "PIN":
                if pin in CLOCK_PORTS:
                    drivers[name] = (inst, pin)
                continue
            if inst not in design.components:
                fail(f"net {name} joins {inst}, which is no component")
            nets_of[(inst, pin)] = name
            direction = lef_macros[design.components[inst][0]].pins.get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                drivers[name] = (inst, pin)
            else:
                loads[name] = loads.get(name, 0) + 1

    def signal_pins(inst, direction):
        pins = lef_macros[design.components[inst][0]].pins.items()
        return [name for name, pin in pins if pin["direction"] == direction and pin["use"] in ("", "SIGNAL", "CLOCK")]

    def is_buffer(inst):
        return (inst != "PIN" and len(signal_pins(inst, "INPUT")) == 1 and len(signal_pins(inst, "OUTPUT")) == 1
                and not is_gate(inst))

    def is_gate(inst):
        if inst == "PIN":
            return False
        pins = lef_macros[design.components[inst][0]].pins.values()
        return any(pin["use"] == "CLOCK" for pin in pins)

    def input_net(inst):
        return nets_of.get((inst, signal_pins(inst, "INPUT")[0]))

    branches = []
    macro_pins = sorted((inst, pin) for inst, pin in nets_of if inst in design.macros)
    for macro, pin in macro_pins:
        buffers = []
        driver = drivers.get(nets_of[(macro, pin)], ("PIN", ""))[0]
        while is_buffer(driver):
            buffers.insert(0, driver)
            driver = drivers.get(input_net(driver), ("PIN", ""))[0]
        if driver == "PIN" or not is_gate(driver):
            continue
        gate = driver
        if not buffers:
            fail(f"clock gate {unescape(gate)} drives {unescape(macro)}/{pin} without a buffer")

        clock_pin = next(name for name, lef_pin in lef_macros[design.components[gate][0]].pins.items()
                         if lef_pin["use"] == "CLOCK")
        net = nets_of.get((gate, clock_pin))
        if net not in drivers:
            fail(f"the clock pin of gate {unescape(gate)} is on no driven clock net")
        feeds = []
        tap = drivers[net][0]
        while is_buffer(tap) and loads.get(net) == 1:
            feeds.insert(0, tap)
            net = input_net(tap)
            if net not in drivers:
                fail(f"feed buffer {unescape(tap)} of gate {unescape(gate)} is on no driven clock net")
            tap = drivers[net][0]
        branches.append(Branch(macro, pin, gate, buffers, feeds, tap))

    if branches:
        print(f"views.py: {len(branches)} of {len(macro_pins)} macro clock pins behind their own clock gate, "
              f"{sum(1 for branch in branches if branch.feeds)} of them through a feed buffer")
    return branches, len(macro_pins)


def macro_pin_place(design, lef_macros, macro, pin):
    """Centre in um of the first shape of a macro pin."""
    master, box, orient = design.components[macro]
    rects = lef_macros[master].pins.get(pin, {}).get("rects")
    if not rects:
        fail(f"pin {pin} of {master} has no shape in the LEF")
    x0, y0, x1, y1 = placed_rect(rects[0], lef_macros[master], box, orient, design.units)
    return ((x0 + x1) / 2 / design.units, (y0 + y1) / 2 / design.units)


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
class Picture:
    """Shapes on styled layers in um, drawn by KLayout's layout view.

    A layer added later is drawn above the earlier ones. Sizes given in pixels
    are pixels of a picture LAYOUT_WIDTH wide, so a narrower one is the same
    picture scaled down.
    """

    def __init__(self, frame, width):
        self.frame = db.DBox(*frame)
        self.width = width
        self.height = int(round(width * self.frame.height() / self.frame.width()))
        self.pixel = self.frame.width() / LAYOUT_WIDTH
        self.dot = self.frame.width() / width
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("VIEW")
        self.styles = []
        self.images = []
        self.number = 1000

    def layer(self, fill, frame=None, dither=0, width=1, line_style=-1):
        self.number += 1
        index = self.layout.layer(self.number, 0)
        self.styles.append((f"{self.number}/0@1", fill, fill if frame is None else frame, dither, width, line_style))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def line(self, layer, points, width=0.0):
        self.top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))

    def text(self, layer, string, x, y, pixels=13, halign=0, valign=2, vertical=False):
        """Text of a height in pixels; halign 0, 1, 2 left to right, valign 0, 1, 2 top to bottom."""
        rotation = db.DTrans.R90 if vertical else db.DTrans.R0
        label = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
        label.size = pixels * self.pixel
        label.halign = halign
        label.valign = valign
        self.top.shapes(layer).insert(label)

    def swatch(self, box_layer, text_layer, x, y, label, pixels=12):
        """A legend entry: a square at (x, y), its label to the right."""
        size = pixels * self.pixel
        self.box(box_layer, x, y - size / 2, x + size, y + size / 2)
        self.text(text_layer, label, x + 1.6 * size, y, pixels, 0, 1)

    def save(self, path):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        for image in self.images:
            view.insert_image(image)
        view.clear_layers()
        for source, fill, frame, dither, width, line_style in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = source
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = width
            if line_style >= 0:
                node.line_style = line_style
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, self.width, self.height, 0, 1, 0, self.frame, False)
        size = os.path.getsize(path)
        note = "" if size <= PNG_LIMIT else f", over the {PNG_LIMIT // 1000} kB aim"
        print(f"views.py: {path}, {self.width} x {self.height} pixels, {size // 1000} kB{note}")


# ----------------------------------------------------------------------------
# Shared drawing: die, keep-out, regions and macros
# ----------------------------------------------------------------------------
def draw_floorplan(picture, design, plan, macro_fill=None, regions=True):
    units = design.units
    die = [value / units for value in design.die]
    macro_boxes = [[value / units for value in design.components[name][1]] for name in design.macros]

    region_colours = {}
    if regions:
        for number, (name, box) in enumerate(plan["regions"]):
            colour = REGION_COLOURS[number % len(REGION_COLOURS)]
            region_colours[name] = colour
            outline = picture.layer(0xffffff, colour, dither=1, width=2, line_style=2)
            picture.box(outline, *box)

    keepout = picture.layer(0x606060, 0x303030, dither=5, width=1)
    picture.box(keepout, *plan["keepout"])
    label = picture.layer(0x000000)
    x0, y0, x1, y1 = plan["keepout"]
    picture.text(label, "keep-out", (x0 + x1) / 2, (y0 + y1) / 2, 15, 1, 1)

    fill = picture.layer(macro_fill if macro_fill is not None else 0xffffff, 0x000000,
                         dither=0 if macro_fill is not None else 1, width=2)
    names = picture.layer(0x000000)
    for name, box in zip(design.macros, macro_boxes):
        picture.box(fill, *box)
        text = unescape(name)
        master = design.components[name][0]
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        lines = [word + "." for word in text.split(".")[:-1]] + [text.split(".")[-1]]
        if box[3] - box[1] > 1.5 * (box[2] - box[0]):
            spacing = 12 * picture.pixel
            for number, line in enumerate(lines):
                offset = (number - (len(lines) - 1) / 2) * spacing
                picture.text(names, line, middle_x + offset, middle_y, 11, 1, 1, vertical=True)
        else:
            lines.append(f"({master})")
            spacing = 17 * picture.pixel
            for number, line in enumerate(lines):
                offset = ((len(lines) - 1) / 2 - number) * spacing
                picture.text(names, line, middle_x, middle_y + offset, 12, 1, 1)

    # Region names at the top left, moved right past a macro that covers the corner
    if regions:
        backing = picture.layer(0xffffff)
        for name, box in plan["regions"]:
            label = picture.layer(region_colours[name])
            size = 13
            inset = 4 * picture.pixel
            x, y = box[0] + inset, box[3] - inset
            for macro in sorted(macro_boxes):
                if macro[0] <= x <= macro[2] and macro[1] <= y <= macro[3]:
                    x = macro[2] + inset
            picture.box(backing, x - picture.pixel, y - (size + 3) * picture.pixel,
                        x + text_width(picture, name, size) + picture.pixel, y)
            picture.text(label, name, x, y, size, 0, 0)

    outline = picture.layer(0xffffff, 0x000000, dither=1, width=2)
    picture.box(outline, *die)


def title(picture, lines):
    layer = picture.layer(0x000000)
    y = picture.frame.top - 6 * picture.pixel
    for number, line in enumerate(lines):
        picture.text(layer, line, picture.frame.left + 8 * picture.pixel, y, 16 if number == 0 else 12, 0, 0)
        y -= (22 if number == 0 else 16) * picture.pixel


def frame_around(design, left, bottom, right, top):
    """Picture frame in um: the die with margins in pixels."""
    units = design.units
    x0, y0, x1, y1 = (value / units for value in design.die)
    pixel = (x1 - x0) / (LAYOUT_WIDTH - left - right)
    return (x0 - left * pixel, y0 - bottom * pixel, x1 + right * pixel, y1 + top * pixel)


def text_width(picture, string, pixels):
    """Rough width in um of a text in the view's font."""
    return 0.8 * pixels * len(string) * picture.pixel


# ----------------------------------------------------------------------------
# Placement view
# ----------------------------------------------------------------------------
def unit_of(name):
    first = unescape(name).split(".")[0].split("/")[0]
    return first if first.startswith("u_") else None


def pin_group(name):
    for group, pattern, colour in PIN_GROUPS:
        if re.match(pattern, unescape(name)):
            return group, colour
    fail(f"port {name} falls into no pin group")


def pin_side(design, place):
    x0, y0, x1, y1 = design.die
    distances = {"west": place[0] - x0, "east": x1 - place[0], "south": place[1] - y0, "north": y1 - place[1]}
    return min(distances, key=distances.get)


def draw_placement(design, plan, lef_macros, branches, args, path):
    units = design.units
    bottom = 90 + (INSET_BAND if branches else 0)
    picture = Picture(frame_around(design, 70, bottom, 260, 60), args.width)
    macro_names = set(design.macros)

    # Cells by unit
    counts = {}
    cells = []
    for name, (master, box, _) in design.components.items():
        if name in macro_names or lef_macros[master].cls in PHYSICAL_CLASS:
            continue
        unit = unit_of(name)
        counts[unit] = counts.get(unit, 0) + 1
        cells.append((unit, box))
    units_shown = sorted((unit for unit in counts if unit and counts[unit] >= UNIT_CELLS_MIN),
                         key=lambda unit: -counts[unit])
    if len(units_shown) > len(UNIT_COLOURS):
        fail(f"{len(units_shown)} units, more than the {len(UNIT_COLOURS)} colours")
    small = [unit for unit in counts if unit and unit not in units_shown]
    colour_of = {unit: UNIT_COLOURS[number] for number, unit in enumerate(units_shown)}
    colour_of.update({unit: 0x505050 for unit in small})
    colour_of[None] = 0xe4e4e4
    layers = {}
    for colour in set(colour_of.values()):
        layers[colour] = picture.layer(colour)
    for unit, box in cells:
        picture.box(layers[colour_of[unit]], *(value / units for value in box))

    draw_floorplan(picture, design, plan, macro_fill=0xf0f0f0)

    # Pins by group and side
    die = [value / units for value in design.die]
    marker = 6 * picture.pixel
    runs = {}
    group_layers = {}
    for name, place in design.pins.items():
        group, colour = pin_group(name)
        if group not in group_layers:
            group_layers[group] = picture.layer(colour)
        side = pin_side(design, place)
        x, y = place[0] / units, place[1] / units
        if side in ("west", "east"):
            x = die[0] if side == "west" else die[2]
            outward = -1 if side == "west" else 1
            picture.box(group_layers[group], x, y - 0.3, x + outward * marker, y + 0.3)
            runs.setdefault((side, group), []).append((y, unescape(name)))
        else:
            y = die[1] if side == "south" else die[3]
            outward = -1 if side == "south" else 1
            picture.box(group_layers[group], x - 0.3, y, x + 0.3, y + outward * marker)
            runs.setdefault((side, group), []).append((x, unescape(name)))

    # One label for each run of a group's pins along a side, named pins for short runs
    labels = []
    gap = 10.0
    for (side, group), positions in sorted(runs.items()):
        positions.sort()
        start = 0
        for index in range(1, len(positions) + 1):
            if index < len(positions) and positions[index][0] - positions[index - 1][0] < gap:
                continue
            cluster = positions[start:index]
            start = index
            if len(cluster) <= 2:
                text = f"{group}: {', '.join(name for _, name in cluster)}"
            else:
                text = f"{group} ({len(cluster)})"
            labels.append((side, cluster[0][0], cluster[-1][0], text))

    # Labels that would overlap along a side go to further rows.
    label_layer = picture.layer(0x000000)
    bar_layer = picture.layer(0x000000)
    size = 12
    row_height = (size + 6) * picture.pixel
    ends = {}
    for side, low, high, text in sorted(labels, key=lambda item: (item[0], (item[1] + item[2]) / 2)):
        middle = (low + high) / 2
        half = text_width(picture, text, size) / 2 + 4 * picture.pixel
        row = 0
        if side != "east":
            while ends.get((side, row), -1e9) > middle - half:
                row += 1
            ends[(side, row)] = middle + half
        bar = marker + 3 * picture.pixel
        offset = bar + 4 * picture.pixel + row * row_height
        thickness = 1.5 * picture.pixel
        if side == "west":
            picture.box(bar_layer, die[0] - bar - thickness, low - 0.3, die[0] - bar, high + 0.3)
            picture.text(label_layer, text, die[0] - offset, middle, size, 1, 2, vertical=True)
        elif side == "east":
            picture.box(bar_layer, die[2] + bar, low - 0.3, die[2] + bar + thickness, high + 0.3)
            picture.text(label_layer, text, die[2] + offset, middle, size, 0, 1)
        elif side == "south":
            picture.box(bar_layer, low - 0.3, die[1] - bar - thickness, high + 0.3, die[1] - bar)
            picture.text(label_layer, text, middle, die[1] - offset, size, 1, 0)
        else:
            picture.box(bar_layer, low - 0.3, die[3] + bar, high + 0.3, die[3] + bar + thickness)
            picture.text(label_layer, text, middle, die[3] + offset, size, 1, 2)

    # Legend
    text_layer = picture.layer(0x000000)
    x = die[2] + 24 * picture.pixel
    y = die[3] - 16 * picture.pixel
    picture.text(text_layer, "cells by unit", x, y, 14, 0, 2)
    y -= 22 * picture.pixel
    for unit in units_shown:
        picture.swatch(layers[colour_of[unit]], text_layer, x, y, f"{unit} ({counts[unit]})")
        y -= 18 * picture.pixel
    if small:
        total = sum(counts[unit] for unit in small)
        picture.swatch(layers[0x505050], text_layer, x, y, f"other u_* ({total})")
        y -= 18 * picture.pixel
    picture.swatch(layers[0xe4e4e4], text_layer, x, y, f"no unit name ({counts.get(None, 0)})")
    y -= 30 * picture.pixel
    picture.text(text_layer, "pins by group", x, y, 14, 0, 2)
    y -= 22 * picture.pixel
    for group, _, colour in PIN_GROUPS:
        if group in group_layers:
            picture.swatch(group_layers[group], text_layer, x, y, group)
            y -= 18 * picture.pixel

    if branches:
        draw_gated_placement(picture, design, lef_macros, branches, die)
        title(picture, [f"{args.top}: placement by unit, floorplan regions, macros, pins and gated macro clocks",
                        f"from {args.def_path}; taps and fillers left out"])
    else:
        title(picture, [f"{args.top}: placement by unit, floorplan regions, macros and pins",
                        f"from {args.def_path}; taps and fillers left out"])
    picture.save(path)


def draw_gated_placement(picture, design, lef_macros, branches, die):
    """Gates, pin buffers and feed buffers over the placement, and a close view of each unit's group."""
    units = design.units

    def box_of(inst):
        return [value / units for value in design.components[inst][1]]

    def centre(inst):
        box = box_of(inst)
        return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def route(branch):
        cells = branch.feeds + [branch.gate] + branch.buffers
        return [centre(inst) for inst in cells] + [macro_pin_place(design, lef_macros, branch.macro, branch.pin)]

    # Whole die: flight lines and a marker for each cell of the chain
    lines = picture.layer(GATED_COLOUR, width=2)
    gate_marks = picture.layer(GATE_COLOUR, 0x000000, dither=0, width=1)
    buffer_marks = picture.layer(0x000000)
    feed_marks = picture.layer(GATED_COLOUR, 0x000000, dither=0, width=1)
    pin_marks = picture.layer(0xffffff, GATED_COLOUR, dither=1, width=2)
    size = 3.0 * picture.pixel
    for branch in branches:
        points = route(branch)
        picture.line(lines, points)
        for inst in branch.feeds:
            x, y = centre(inst)
            picture.box(feed_marks, x - size, y - size, x + size, y + size)
        x, y = centre(branch.gate)
        picture.box(gate_marks, x - 1.3 * size, y - 1.3 * size, x + 1.3 * size, y + 1.3 * size)
        for inst in branch.buffers:
            x, y = centre(inst)
            picture.box(buffer_marks, x - 0.8 * size, y - 0.8 * size, x + 0.8 * size, y + 0.8 * size)
        x, y = points[-1]
        picture.box(pin_marks, x - size, y - size, x + size, y + size)

    # Close views below the die, one for each unit, with every cell at its own size
    groups = {}
    for branch in branches:
        groups.setdefault(unit_of(branch.macro), []).append(branch)
    gap = 14 * picture.pixel
    top = die[1] - 100 * picture.pixel
    height = (INSET_BAND - 40) * picture.pixel
    width = (die[2] - die[0] - gap * (len(groups) - 1)) / len(groups)
    cells = picture.layer(0xeeeeee, 0xd0d0d0, dither=0, width=1)
    macros = picture.layer(0xf0f0f0, 0x000000, dither=0, width=1)
    inset_lines = picture.layer(GATED_COLOUR, width=2)
    gates = picture.layer(GATE_COLOUR, 0x000000, dither=0, width=1)
    buffers = picture.layer(0x000000)
    feeds = picture.layer(GATED_COLOUR, 0x000000, dither=0, width=1)
    pins = picture.layer(0xffffff, GATED_COLOUR, dither=1, width=2)
    frames = picture.layer(0xffffff, 0x000000, dither=1, width=1)
    labels = picture.layer(0x000000)
    order = sorted(groups, key=lambda unit: min(centre(branch.gate)[0] for branch in groups[unit]))
    for number, unit in enumerate(order):
        members = groups[unit]
        points = [point for branch in members for point in route(branch)]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        margin = 1.5
        window = [min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin]
        scale = min(width / (window[2] - window[0]), height / (window[3] - window[1]))
        middle = ((window[0] + window[2]) / 2, (window[1] + window[3]) / 2)
        half = (width / scale / 2, height / scale / 2)
        window = [middle[0] - half[0], middle[1] - half[1], middle[0] + half[0], middle[1] + half[1]]
        left = die[0] + number * (width + gap)
        bottom = top - height

        def place(x, y):
            return (left + (x - window[0]) * scale, bottom + (y - window[1]) * scale)

        def clipped(box):
            low = place(max(box[0], window[0]), max(box[1], window[1]))
            high = place(min(box[2], window[2]), min(box[3], window[3]))
            return low + high if low[0] < high[0] and low[1] < high[1] else None

        chain = {inst for branch in members for inst in branch.feeds + [branch.gate] + branch.buffers}
        for name, (master, box, _) in design.components.items():
            if name in chain or lef_macros[master].cls in PHYSICAL_CLASS:
                continue
            shape = clipped([value / units for value in box])
            if shape:
                picture.box(macros if name in design.macros else cells, *shape)
        for branch in members:
            picture.line(inset_lines, [place(*point) for point in route(branch)])
            # A cell smaller than 4 pixels is drawn at that size about its centre, so the feed buffer shows.
            least = 2 * picture.pixel
            for layer, names in ((feeds, branch.feeds), (gates, [branch.gate]), (buffers, branch.buffers)):
                for inst in names:
                    shape = clipped(box_of(inst))
                    if shape:
                        x, y = (shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2
                        half_x = max((shape[2] - shape[0]) / 2, least)
                        half_y = max((shape[3] - shape[1]) / 2, least)
                        picture.box(layer, x - half_x, y - half_y, x + half_x, y + half_y)
            x, y = place(*route(branch)[-1])
            picture.box(pins, x - 3 * picture.pixel, y - 3 * picture.pixel, x + 3 * picture.pixel, y + 3 * picture.pixel)
        picture.box(frames, left, bottom, left + width, top)
        picture.text(labels, f"{unit}, {window[2] - window[0]:.0f} x {window[3] - window[1]:.0f} um",
                     left, bottom - 3 * picture.pixel, 11, 0, 0)

    # Legend beside the close views
    legend = picture.layer(0x000000)
    x = die[2] + 24 * picture.pixel
    y = top - 8 * picture.pixel
    picture.text(legend, "gated macro clocks", x, y, 14, 0, 2)
    y -= 22 * picture.pixel
    feed_count = sum(len(branch.feeds) for branch in branches)
    for layer, label in ((gates, f"clock gate ({len(branches)})"),
                         (buffers, f"pin buffer ({sum(len(branch.buffers) for branch in branches)})"),
                         (feeds, f"feed buffer ({feed_count})"),
                         (pins, "macro clock pin"),
                         (inset_lines, "feed or gate to pin")):
        picture.swatch(layer, legend, x, y, label)
        y -= 18 * picture.pixel


# ----------------------------------------------------------------------------
# Routed view
# ----------------------------------------------------------------------------
# Colours of the signal layers and their opacity where the tracks of a pixel
# are full. A wire is about half as wide as its track pitch, so the metal
# share of a pixel counts double.
ROUTED_COLOURS = {
    "M2": 0xd62728, "M3": 0x2ca02c, "M4": 0x1f77b4,
    "M5": 0xff7f0e, "M6": 0x9467bd, "M7": 0x17becf,
}
ROUTED_ALPHA  = 0.5
ROUTED_GAIN   = 2.0
ROUTED_LEVELS = 8             # shades per colour channel, to keep the PNG small


def read_routing(args):
    """Signal wires of the DEF as one merged region for each routing layer."""
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lefs
    config.read_lef_with_def = False
    config.special_routing_suffix = ".SPNET"
    config.special_routing_datatype = 5
    config.via_geometry_suffix = ".VIA"
    config.via_geometry_datatype = 3
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()
    wires = {}
    vias = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in ROUTING_LAYERS:
            wires[info.name] = db.Region(top.shapes(index)).merged()
        elif info.name in ("V2.VIA", "V3.VIA", "V4.VIA", "V5.VIA", "V6.VIA"):
            vias += db.Region(top.begin_shapes_rec(index))
    missing = [layer for layer in ROUTING_LAYERS if layer not in wires or wires[layer].is_empty()]
    if missing:
        fail(f"no routing on {', '.join(missing)} in {args.def_path}")
    return layout.dbu, wires, vias


def coverage(region, dbu, origin, pixel, columns, rows):
    """Share of each pixel that the region covers; rows run from the bottom."""
    scale = 1000.0 / (pixel / dbu)
    shift = db.Vector(int(round(-origin[0] / dbu * scale)), int(round(-origin[1] / dbu * scale)))
    scaled = region.transformed(db.ICplxTrans(scale, 0, False, shift))
    values = scaled.rasterize(db.Point(0, 0), db.Vector(1000, 1000), columns, rows)
    return numpy.clip(numpy.array(values) / 1e6, 0.0, 1.0)


def routing_image(wires, dbu, box, pixel):
    """The signal layers blended over white, lower layers first."""
    columns = int(round((box[2] - box[0]) / pixel))
    rows = int(round((box[3] - box[1]) / pixel))
    colour = numpy.ones((rows, columns, 3))
    for name in ROUTING_LAYERS:
        share = coverage(wires[name], dbu, box, pixel, columns, rows) * ROUTED_GAIN
        alpha = numpy.clip(share, 0.0, 1.0)[:, :, None] * ROUTED_ALPHA
        value = ROUTED_COLOURS[name]
        layer = numpy.array([(value >> 16) / 255.0, ((value >> 8) & 0xff) / 255.0, (value & 0xff) / 255.0])
        colour = colour * (1.0 - alpha) + layer * alpha
    colour = numpy.round(colour * (ROUTED_LEVELS - 1)) / (ROUTED_LEVELS - 1)
    trans = db.DCplxTrans(pixel, 0, False, db.DVector(box[0], box[1]))
    channels = [colour[:, :, channel].ravel().tolist() for channel in range(3)]
    return lay.Image(columns, rows, trans, *channels)


def densest_window(wires, dbu, region, size):
    """Lower left corner of the window of the given size with the most wire area."""
    step = 0.5
    columns = int((region[2] - region[0]) / step)
    rows = int((region[3] - region[1]) / step)
    area = numpy.zeros((rows, columns))
    for name in ROUTING_LAYERS:
        area += coverage(wires[name], dbu, region, step, columns, rows)
    window_x = int(size[0] / step)
    window_y = int(size[1] / step)
    if window_x > columns or window_y > rows:
        fail("the zoom window is larger than its region")
    total = numpy.pad(area.cumsum(0).cumsum(1), ((1, 0), (1, 0)))
    sums = (total[window_y:, window_x:] - total[:-window_y, window_x:]
            - total[window_y:, :-window_x] + total[:-window_y, :-window_x])
    row, column = numpy.unravel_index(numpy.argmax(sums), sums.shape)
    return region[0] + column * step, region[1] + row * step


def draw_routed(design, plan, args, paths):
    dbu, wires, vias = read_routing(args)
    units = design.units
    die = [value / units for value in design.die]

    # Whole die: the wires as a blended picture, the floorplan drawn over it
    picture = Picture(frame_around(design, 16, 16, 190, 52), args.width)
    picture.images.append(routing_image(wires, dbu, die, picture.dot))
    draw_floorplan(picture, design, plan)
    legend = picture.layer(0x000000)
    swatches = {name: picture.layer(ROUTED_COLOURS[name]) for name in ROUTING_LAYERS}
    x = die[2] + 20 * picture.pixel
    y = die[3] - 16 * picture.pixel
    picture.text(legend, "signal wires", x, y, 14, 0, 2)
    y -= 22 * picture.pixel
    for name in ROUTING_LAYERS:
        picture.swatch(swatches[name], legend, x, y, name)
        y -= 18 * picture.pixel
    y -= 10 * picture.pixel
    for line in ("M1, vias and the", "supply grid are", "not drawn"):
        picture.text(legend, line, x, y, 12, 0, 1)
        y -= 16 * picture.pixel

    region = dict(plan["regions"]).get(ZOOM_REGION)
    if region is None:
        fail(f"no region {ZOOM_REGION} in the plan")
    zoom_x, zoom_y = densest_window(wires, dbu, region, ZOOM_SIZE)
    zoom = (zoom_x, zoom_y, zoom_x + ZOOM_SIZE[0], zoom_y + ZOOM_SIZE[1])
    mark = picture.layer(0xffffff, 0x000000, dither=1, width=2)
    picture.box(mark, *zoom)
    picture.text(legend, "zoomed view", zoom[0], zoom[1] - 3 * picture.pixel, 12, 0, 0)
    title(picture, [f"{args.top}: routed signal wires with floorplan regions and macros",
                    f"from {args.def_path}"])
    picture.save(paths["routed"])

    # Zoomed crop: every wire at its own width, the upper layers over the lower ones
    band = 46 * ZOOM_SIZE[0] / LAYOUT_WIDTH
    picture = Picture((zoom[0], zoom[1], zoom[2], zoom[3] + band), args.width)
    cells = picture.layer(0xffffff, 0xa0a0a0, dither=1, width=1)
    for name, (master, box, _) in design.components.items():
        box = [value / units for value in box]
        if box[2] > zoom[0] and box[0] < zoom[2] and box[3] > zoom[1] and box[1] < zoom[3]:
            picture.box(cells, *box)
    window = db.Region(db.Box(*(int(round(value / dbu)) for value in zoom)))
    for name in ROUTING_LAYERS:
        layer = picture.layer(ROUTED_COLOURS[name])
        picture.top.shapes(layer).insert(wires[name] & window)
    cuts = picture.layer(0x000000)
    picture.top.shapes(cuts).insert(vias & window)

    backing = picture.layer(0xffffff)
    picture.box(backing, zoom[0], zoom[3], zoom[2], zoom[3] + band)
    legend = picture.layer(0x000000)
    swatches = {name: picture.layer(ROUTED_COLOURS[name]) for name in ROUTING_LAYERS}
    x = zoom[0] + 8 * picture.pixel
    y = zoom[3] + band - 14 * picture.pixel
    picture.text(legend, f"{args.top}: densest {ZOOM_SIZE[0]:g} x {ZOOM_SIZE[1]:g} um of the {ZOOM_REGION} "
                         f"region, ({zoom[0]:.1f}, {zoom[1]:.1f}) to ({zoom[2]:.1f}, {zoom[3]:.1f}) um",
                 x, y, 13, 0, 1)
    y -= 20 * picture.pixel
    for name in ROUTING_LAYERS:
        picture.swatch(swatches[name], legend, x, y, name, 12)
        x += 58 * picture.pixel
    picture.text(legend, f"black: vias V2 to V6, grey: cell outlines, from {args.def_path}",
                 x + 10 * picture.pixel, y, 12, 0, 1)
    picture.save(paths["routed_zoom"])


# ----------------------------------------------------------------------------
# Congestion view
# ----------------------------------------------------------------------------
def gcell_bounds(design, axis, low, high):
    """Gcell boundaries along one axis; the last gcell reaches the die edge."""
    if axis not in design.gcell:
        fail(f"the DEF has no GCELLGRID {axis}")
    start, count, step = design.gcell[axis]
    bounds = [start + index * step for index in range(count)]
    if bounds[0] > low:
        bounds.insert(0, low)
    if bounds[-1] < high:
        bounds.append(high)
    else:
        bounds[-1] = high
    return numpy.array(bounds)


def placed_rect(rect, macro, box, orient, units):
    """A rectangle of a macro's LEF, in database units where the macro is placed."""
    x0, y0, x1, y1 = rect
    width, height = macro.width, macro.height
    flips = {"N": (False, False), "FN": (True, False), "S": (True, True), "FS": (False, True)}
    if orient not in flips:
        fail(f"macro orientation {orient} is not handled")
    flip_x, flip_y = flips[orient]
    if flip_x:
        x0, x1 = width - x1, width - x0
    if flip_y:
        y0, y1 = height - y1, height - y0
    return (box[0] + round(x0 * units), box[1] + round(y0 * units),
            box[0] + round(x1 * units), box[1] + round(y1 * units))


def congestion(design, lef_layers, lef_macros, settings, guides):
    """Usage over capacity of each gcell edge, summed over the layers of one direction.

    Capacity: a layer's routing tracks are the DEF's TRACKS lines of its
    preferred direction, and an edge between two neighbouring gcells has the
    tracks that lie in their common row (or column). A track is lost where a
    routing blockage, a macro obstruction or a special-net wire on that layer,
    grown by the layer's width / 2 plus spacing, covers it at the boundary
    between the two gcells. The free tracks are then scaled by 1 minus the
    layer's share in grt_layer_adjustments, as the router does.

    Usage: each guide of a net is a run of gcells on one layer, and the net
    takes one track on every edge that the run crosses in the layer's
    preferred direction. A net counts once on an edge, and guides of a single
    gcell (pin access and via stacks) take no edge.

    The usage sums of each layer match the demand in the router's own report.
    Its resource table has about a quarter fewer M2 tracks than this count,
    and 2 to 10% fewer on the other layers, so ratios read somewhat low where
    M2 carries much of the load.
    """
    x_bounds = gcell_bounds(design, "X", design.die[0], design.die[2])
    y_bounds = gcell_bounds(design, "Y", design.die[1], design.die[3])
    columns, rows = len(x_bounds) - 1, len(y_bounds) - 1

    words = settings.get("grt_layer_adjustments", [])
    adjustments = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}

    obstacles = {layer: [] for layer in ROUTING_LAYERS}
    for layer, box in design.blockages:
        if layer in obstacles:
            obstacles[layer].append(box)
    for layer, box in design.special:
        if layer in obstacles:
            obstacles[layer].append(box)
    units = design.units
    for master, box, orient in design.components.values():
        macro = lef_macros[master]
        if not macro.obstructions or macro.cls.split()[0] != "BLOCK":
            continue
        for layer, rects in macro.obstructions.items():
            if layer in obstacles:
                obstacles[layer].extend(placed_rect(rect, macro, box, orient, units) for rect in rects)

    totals = {}
    usage = {"H": numpy.zeros((rows, columns - 1)), "V": numpy.zeros((rows - 1, columns))}
    capacity = {"H": numpy.zeros((rows, columns - 1)), "V": numpy.zeros((rows - 1, columns))}
    for layer in ROUTING_LAYERS:
        info = lef_layers.get(layer)
        if info is None or info["type"] != "ROUTING":
            fail(f"layer {layer} is no routing layer of the LEF")
        horizontal = info["direction"] == "HORIZONTAL"
        axis = "Y" if horizontal else "X"
        lines = numpy.array(sorted(design.tracks.get(layer, {}).get(axis, ())))
        if lines.size == 0:
            fail(f"the DEF has no {axis} tracks on {layer}")
        margin = (info["width"] / 2 + info["spacing"]) * units

        # Gcell row (or column) of each track
        across_bounds = y_bounds if horizontal else x_bounds
        owner = numpy.clip(numpy.searchsorted(across_bounds, lines, side="right") - 1, 0, len(across_bounds) - 2)
        boundaries = (x_bounds if horizontal else y_bounds)[1:-1]
        blocked = numpy.zeros((lines.size, boundaries.size), dtype=bool)
        for box in obstacles[layer]:
            across_low, across_high = (box[1], box[3]) if horizontal else (box[0], box[2])
            along_low, along_high = (box[0], box[2]) if horizontal else (box[1], box[3])
            first = numpy.searchsorted(lines, across_low - margin, side="right")
            last = numpy.searchsorted(lines, across_high + margin, side="left")
            low = numpy.searchsorted(boundaries, along_low, side="right")
            high = numpy.searchsorted(boundaries, along_high, side="left")
            if first < last and low < high:
                blocked[first:last, low:high] = True
        free = numpy.zeros((across_bounds.size - 1, boundaries.size))
        numpy.add.at(free, owner, ~blocked)
        layer_capacity = free * (1.0 - adjustments.get(layer, 0.0))

        layer_usage = numpy.zeros_like(layer_capacity)
        runs = numpy.array(guides[layer], dtype=numpy.int64).reshape(-1, 5)
        if runs.size:
            if horizontal:
                across_low, across_high, along_low, along_high = runs[:, 2], runs[:, 4], runs[:, 1], runs[:, 3]
                along_bounds = x_bounds
            else:
                across_low, across_high, along_low, along_high = runs[:, 1], runs[:, 3], runs[:, 2], runs[:, 4]
                along_bounds = y_bounds
            first_across = numpy.searchsorted(across_bounds, across_low, side="right") - 1
            last_across = numpy.searchsorted(across_bounds, across_high - 1, side="right") - 1
            first_along = numpy.searchsorted(along_bounds, along_low, side="right") - 1
            last_along = numpy.searchsorted(along_bounds, along_high - 1, side="right") - 1
            if (first_across.min() < 0 or first_along.min() < 0
                    or last_across.max() >= across_bounds.size - 1 or last_along.max() >= along_bounds.size - 1):
                fail(f"a guide on {layer} lies outside the die")
            taken = set()
            for net, a0, a1, b0, b1 in zip(runs[:, 0], first_across, last_across, first_along, last_along):
                for across in range(a0, a1 + 1):
                    for along in range(b0, b1):
                        taken.add((net, across, along))
            if taken:
                cells = numpy.array(list(taken), dtype=numpy.int64)
                numpy.add.at(layer_usage, (cells[:, 1], cells[:, 2]), 1)

        direction = "H" if horizontal else "V"
        if horizontal:
            usage["H"] += layer_usage
            capacity["H"] += layer_capacity
        else:
            usage["V"] += layer_usage.T
            capacity["V"] += layer_capacity.T
        totals[layer] = (layer_usage.sum(), layer_capacity.sum(), direction)

    # Per gcell, the worse of its two edges in each direction
    def per_gcell(values, axis):
        shape = list(values.shape)
        shape[axis] += 1
        worse = numpy.full(shape, numpy.nan)
        if axis == 1:
            worse[:, :-1] = values
            worse[:, 1:] = numpy.fmax(worse[:, 1:], values)
        else:
            worse[:-1, :] = values
            worse[1:, :] = numpy.fmax(worse[1:, :], values)
        return worse

    with numpy.errstate(divide="ignore", invalid="ignore"):
        ratio_h = numpy.where(capacity["H"] > 0, usage["H"] / capacity["H"],
                              numpy.where(usage["H"] > 0, numpy.inf, numpy.nan))
        ratio_v = numpy.where(capacity["V"] > 0, usage["V"] / capacity["V"],
                              numpy.where(usage["V"] > 0, numpy.inf, numpy.nan))
    worse = numpy.fmax(per_gcell(ratio_h, 1), per_gcell(ratio_v, 0))
    return x_bounds, y_bounds, worse, totals


def draw_congestion(design, plan, lef_layers, lef_macros, settings, args, path):
    names, guides = read_guides(args.guides, ROUTING_LAYERS)

    # Repair after the first route adds and removes some nets, but most must remain.
    matched = sum(1 for name in names if name in design.nets)
    if matched < GUIDE_NET_SHARE * len(names):
        fail(f"only {matched} of the {len(names)} nets of {args.guides} are in {args.def_path}")
    print(f"views.py: {matched} of the {len(names)} nets of the guides are in the DEF")
    x_bounds, y_bounds, worse, totals = congestion(design, lef_layers, lef_macros, settings, guides)
    units = design.units
    for layer, (used, capacity, direction) in totals.items():
        print(f"views.py: {layer} ({direction}) usage {used:.0f} of capacity {capacity:.0f} tracks "
              f"on gcell edges, {100 * used / max(capacity, 1):.1f}%")

    picture = Picture(frame_around(design, 16, 16, 215, 70), args.width)
    bins = [picture.layer(colour) for _, colour in CONGESTION_BINS]
    empty = picture.layer(NO_TRACKS_COLOUR, 0x707070, dither=9)
    bounds = [low for low, _ in CONGESTION_BINS]
    for row in range(worse.shape[0]):
        for column in range(worse.shape[1]):
            value = worse[row, column]
            box = (x_bounds[column] / units, y_bounds[row] / units, x_bounds[column + 1] / units, y_bounds[row + 1] / units)
            if numpy.isnan(value):
                picture.box(empty, *box)
            else:
                picture.box(bins[numpy.searchsorted(bounds, value, side="right") - 1], *box)
    draw_floorplan(picture, design, plan, regions=False)

    known = worse[~numpy.isnan(worse)]
    over = numpy.count_nonzero(known >= 1.0)
    peak = numpy.unravel_index(numpy.nanargmax(numpy.where(numpy.isinf(worse), 1e9, worse)), worse.shape)
    die = [value / units for value in design.die]
    legend = picture.layer(0x000000)
    x = die[2] + 20 * picture.pixel
    y = die[3] - 16 * picture.pixel
    picture.text(legend, "usage / capacity", x, y, 14, 0, 2)
    y -= 22 * picture.pixel
    for number, (low, _) in enumerate(CONGESTION_BINS):
        high = CONGESTION_BINS[number + 1][0] if number + 1 < len(CONGESTION_BINS) else None
        label = f"{low * 100:.0f} to {high * 100:.0f}%" if high is not None else f"{low * 100:.0f}% or more"
        picture.swatch(bins[number], legend, x, y, label)
        y -= 18 * picture.pixel
    picture.swatch(empty, legend, x, y, "no tracks")
    y -= 30 * picture.pixel
    for line in (f"{over} of {known.size} gcells", "at 100% or more",
                 f"worst {worse[peak] * 100:.0f}% at",
                 f"({x_bounds[peak[1]] / units:.1f}, {y_bounds[peak[0]] / units:.1f}) um"):
        picture.text(legend, line, x, y, 12, 0, 2)
        y -= 16 * picture.pixel
    print(f"views.py: {over} of {known.size} gcells at 100% or more, worst {worse[peak] * 100:.0f}% "
          f"at ({x_bounds[peak[1]] / units:.2f}, {y_bounds[peak[0]] / units:.2f}) um")

    step = (x_bounds[1] - x_bounds[0]) / units
    title(picture, [f"{args.top}: global-route congestion, worse of horizontal and vertical per gcell",
                    f"from {args.guides}, the guides of the first global route, {step:.2f} um gcells",
                    "capacity: the tracks of M2 to M7 less blockages, macros and supply wires, "
                    "scaled by the layer adjustments"])
    picture.save(path)


# ----------------------------------------------------------------------------
# Clock tree view
# ----------------------------------------------------------------------------
def clock_tree(design, lef_macros):
    """Levels of the tree cells and the nets that join them, from each clock port."""
    driven = {}
    for name, (connections, _) in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = design.components.get(inst)
            if master is None:
                fail(f"net {name} joins {inst}, which is no component")
            direction = lef_macros[master[0]].pins.get(pin, {}).get("direction", "")
            if direction == "OUTPUT":
                driven.setdefault(inst, []).append(name)

    levels = {}
    edges = []
    sinks = []
    visited = set()
    for port in CLOCK_PORTS:
        roots = [name for name, (connections, _) in design.nets.items() if ("PIN", port) in connections]
        if len(roots) != 1:
            fail(f"clock port {port} is on {len(roots)} nets")
        queue = [(roots[0], None, 0)]
        while queue:
            net, driver, level = queue.pop(0)
            visited.add(net)
            for inst, pin in design.nets[net][0]:
                if inst == "PIN" or inst == driver:
                    continue
                outputs = [name for name in driven.get(inst, []) if design.nets[name][1] == "CLOCK"]
                edges.append((port, level, driver, inst))
                if outputs:
                    if inst in levels:
                        fail(f"tree cell {inst} is reached twice")
                    levels[inst] = (port, level + 1)
                    for output in outputs:
                        queue.append((output, inst, level + 1))
                else:
                    sinks.append((port, inst))
    unreached = [name for name, (_, use) in design.nets.items() if use == "CLOCK" and name not in visited]
    if unreached:
        fail(f"{len(unreached)} clock nets are not reached from the clock ports, such as {unreached[0]}")
    return levels, edges, sinks


def draw_clock_tree(design, plan, lef_macros, branches, macro_pin_count, args, path):
    levels, edges, sinks = clock_tree(design, lef_macros)
    units = design.units

    def centre(inst):
        box = design.components[inst][1]
        return ((box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units)

    picture = Picture(frame_around(design, 16, 36, 260, 52), args.width)
    draw_floorplan(picture, design, plan, macro_fill=0xf4f4f4, regions=False)

    depth = max(level for _, level in levels.values())
    if depth > len(LEVEL_COLOURS):
        fail(f"the tree has {depth} levels, more than the {len(LEVEL_COLOURS)} colours")

    # Flight lines: to sinks thin and light, between tree cells by clock
    leaf_lines = {port: picture.layer(CLOCK_COLOURS[port][1], width=1) for port in CLOCK_PORTS}
    sink_dots = {port: picture.layer(CLOCK_COLOURS[port][1]) for port in CLOCK_PORTS}
    trunk_lines = {port: picture.layer(CLOCK_COLOURS[port][0], width=1) for port in CLOCK_PORTS}
    root_lines = {port: picture.layer(CLOCK_COLOURS[port][0], width=3) for port in CLOCK_PORTS}
    dot = 1.6 * picture.pixel

    # A gated macro branch is drawn over the tree cells, from its tap to the pin.
    branch_edges = set()
    for branch in branches:
        cells = [None if branch.tap == "PIN" else branch.tap] + branch.cells()[1:]
        branch_edges.update(zip(cells, cells[1:]))
    gated_macros = {branch.macro for branch in branches}
    for port, level, driver, inst in edges:
        if (driver, inst) in branch_edges:
            continue
        if driver is None:
            start = tuple(value / units for value in design.pins[port])
        else:
            start = centre(driver)
        if inst not in levels:
            layer = leaf_lines[port]
        elif level <= ROOT_LEVELS:
            layer = root_lines[port]
        else:
            layer = trunk_lines[port]
        picture.line(layer, [start, centre(inst)])
    for port, inst in sinks:
        if inst in gated_macros:
            continue
        x, y = centre(inst)
        picture.box(sink_dots[port], x - dot, y - dot, x + dot, y + dot)
    if branches:
        branch_lines = picture.layer(GATED_COLOUR, width=3)
        for branch in branches:
            points = [centre(inst) for inst in branch.cells()[:-1]]
            if branch.tap == "PIN":
                points[0] = tuple(value / units for value in design.pins[branch.tap])
            points.append(macro_pin_place(design, lef_macros, branch.macro, branch.pin))
            picture.line(branch_lines, points)

    # Tree cells by level, clock gates (a clock input and a gated output) framed
    level_layers = [picture.layer(colour) for colour in LEVEL_COLOURS[:depth]]
    gates = picture.layer(0xffffff, 0x000000, dither=1, width=2)
    size = 3.5 * picture.pixel
    counts = {}
    gate_count = 0
    for inst, (port, level) in levels.items():
        x, y = centre(inst)
        picture.box(level_layers[level - 1], x - size, y - size, x + size, y + size)
        counts[(port, level)] = counts.get((port, level), 0) + 1
        pins = lef_macros[design.components[inst][0]].pins.values()
        if any(pin["use"] == "CLOCK" for pin in pins):
            picture.box(gates, x - size * 1.6, y - size * 1.6, x + size * 1.6, y + size * 1.6)
            gate_count += 1

    # Gated macro branches: tap and gate framed, buffers filled, the pin a dot
    if branches:
        tap_marks = picture.layer(0xffffff, GATED_COLOUR, dither=1, width=2)
        gate_marks = picture.layer(GATE_COLOUR, 0x000000, dither=0, width=1)
        buffer_marks = picture.layer(0x000000)
        feed_marks = picture.layer(GATED_COLOUR, 0x000000, dither=0, width=1)
        pin_marks = picture.layer(0xffffff, GATED_COLOUR, dither=1, width=2)
        for branch in branches:
            if branch.tap != "PIN":
                x, y = centre(branch.tap)
                picture.box(tap_marks, x - size * 1.6, y - size * 1.6, x + size * 1.6, y + size * 1.6)
            x, y = centre(branch.gate)
            picture.box(gate_marks, x - size * 1.3, y - size * 1.3, x + size * 1.3, y + size * 1.3)
            for inst in branch.buffers:
                x, y = centre(inst)
                picture.box(buffer_marks, x - size * 0.7, y - size * 0.7, x + size * 0.7, y + size * 0.7)
            for inst in branch.feeds:
                x, y = centre(inst)
                picture.box(feed_marks, x - size, y - size, x + size, y + size)
            x, y = macro_pin_place(design, lef_macros, branch.macro, branch.pin)
            picture.box(pin_marks, x - dot * 2, y - dot * 2, x + dot * 2, y + dot * 2)
    # Port names point away from each other, since the clock pins sit close together.
    ports = picture.layer(0x000000)
    for number, port in enumerate(sorted(CLOCK_PORTS, key=lambda name: design.pins[name][0])):
        x, y = (value / units for value in design.pins[port])
        picture.box(ports, x - 3 * size / 2, y - 2 * size, x + 3 * size / 2, y)
        picture.text(ports, port, x, y - 3 * size, 12, 2 if number == 0 else 0, 0)

    die = [value / units for value in design.die]
    legend = picture.layer(0x000000)
    x = die[2] + 20 * picture.pixel
    y = die[3] - 16 * picture.pixel
    picture.text(legend, "tree cells by level", x, y, 14, 0, 2)
    y -= 22 * picture.pixel
    for level in range(1, depth + 1):
        parts = [f"{counts.get((port, level), 0)}" for port in CLOCK_PORTS]
        picture.swatch(level_layers[level - 1], legend, x, y, f"{level}: {' + '.join(parts)}")
        y -= 18 * picture.pixel
    picture.text(legend, f"({' + '.join(CLOCK_PORTS)})", x, y, 11, 0, 1)
    y -= 22 * picture.pixel
    gate_swatch = picture.layer(0xffffff, 0x000000, dither=1, width=2)
    picture.swatch(gate_swatch, legend, x, y, f"clock gate ({gate_count})")
    y -= 30 * picture.pixel
    picture.text(legend, "nets and sinks", x, y, 14, 0, 2)
    y -= 22 * picture.pixel
    for port in CLOCK_PORTS:
        count = sum(1 for sink_port, _ in sinks if sink_port == port)
        picture.swatch(root_lines[port], legend, x, y, f"{port} tree")
        y -= 18 * picture.pixel
        picture.swatch(sink_dots[port], legend, x, y, f"{port} sinks ({count})")
        y -= 18 * picture.pixel
    y -= 6 * picture.pixel
    for line in ("thick: the top", f"{ROOT_LEVELS + 1} levels of nets"):
        picture.text(legend, line, x, y, 12, 0, 1)
        y -= 16 * picture.pixel

    if not branches:
        title(picture, [f"{args.top}: clock tree, cells by level and flight lines from driver to load",
                        f"from {args.def_path}; sinks are register and macro clock pins"])
        picture.save(path)
        return

    y -= 14 * picture.pixel
    picture.text(legend, "gated macro clocks", x, y, 14, 0, 2)
    y -= 22 * picture.pixel
    taps = {branch.tap for branch in branches if branch.tap != "PIN"}
    for layer, label in ((branch_lines, f"tap to pin ({len(branches)} of {macro_pin_count})"),
                         (tap_marks, f"tap ({len(taps)})"),
                         (gate_marks, f"macro clock gate ({len(branches)})"),
                         (buffer_marks, f"pin buffer ({sum(len(branch.buffers) for branch in branches)})"),
                         (feed_marks, f"feed buffer ({sum(len(branch.feeds) for branch in branches)})"),
                         (pin_marks, "macro clock pin")):
        picture.swatch(layer, legend, x, y, label)
        y -= 18 * picture.pixel
    title(picture, [f"{args.top}: clock tree, cells by level and flight lines from driver to load",
                    f"from {args.def_path}; sinks are register and macro clock pins, "
                    f"gated macro clock branches in magenta"])
    picture.save(path)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--only", nargs="+", choices=VIEWS, default=list(VIEWS))
    args = parser.parse_args()
    args.lefs = args.lefs.split()
    for path in (args.def_path, args.plan, args.settings):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if "congestion" in args.only and not os.path.isfile(args.guides):
        fail(f"{args.guides} is missing; the global route writes it (make grt)")

    settings = read_settings(args.settings)
    plan = read_plan(args.plan)
    lef_layers, lef_macros = read_lefs(args.lefs)
    design = read_def(args.def_path, lef_macros)
    check_inputs(design, plan)

    os.makedirs(args.out, exist_ok=True)
    paths = {view: os.path.join(args.out, f"{view}.png") for view in VIEWS}
    branches = []
    if "placement" in args.only or "clock_tree" in args.only:
        branches, macro_pin_count = gated_branches(design, lef_macros)
    if "placement" in args.only:
        draw_placement(design, plan, lef_macros, branches, args, paths["placement"])
    if "routed" in args.only or "routed_zoom" in args.only:
        draw_routed(design, plan, args, paths)
    if "congestion" in args.only:
        draw_congestion(design, plan, lef_layers, lef_macros, settings, args, paths["congestion"])
    if "clock_tree" in args.only:
        draw_clock_tree(design, plan, lef_macros, branches, macro_pin_count, args, paths["clock_tree"])


if __name__ == "__main__":
    main()
