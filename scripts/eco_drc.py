#!/usr/bin/env python3
# ============================================================================
# eco_drc.py : stock DRC around the metal-only ECO's changed shapes
# ============================================================================
"""usage:
  eco_drc.py check --start-def A.def --start-gds A.gds --def B.def --gds B.gds
                   --metal-report metal.rpt --lef TECH.lef --lyt TECH.lyt
                   --deck STOCK.lydrc --signoff SIGNOFF_DIR --margin UM
                   --threads N --work DIR --out REPORT
  eco_drc.py plant --start-def A.def --def B.def --gds B.gds --lef TECH.lef
                   --lyt TECH.lyt --layer M3 --gap UM --width UM --out BAD.gds

Run with a Python that has the klayout module, and klayout on the path.
"""

import argparse
import collections
import glob
import hashlib
import html
import json
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

ROUTE_KEYS   = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PIECE_KEYS   = {"SHAPE", "STYLE"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# The clip reaches this far beyond the checked area, so that every rule of
# the metal and via sections up to M6 sees its whole context (the widest is
# M6.W.2 at 320 nm) and the cut edges of the clip stay outside the area.
CLIP_BORDER  = 1.5

# Tile edge in um. A marker across a tile edge can be counted in both tiles,
# the same in the start and the result since both clips have one tiling.
TILE         = 10

# A marker is put down to the nearest changed net within this distance.
NET_REACH    = 0.5


def fail(message):
    sys.exit(f"eco_drc: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# ----------------------------------------------------------------------------
# Kit layers
# ----------------------------------------------------------------------------
# The technology file's LEF/DEF map names the drawing layers (M3 : 30/0).
def layer_numbers(lyt_path):
    text = open(need_file(lyt_path)).read()
    numbers = {}
    for body in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S):
        for entry in re.findall(r"'([^']+)'", body):
            name, spec = (part.strip() for part in entry.split(":"))
            layer, datatype = (int(value) for value in spec.split("/"))
            if datatype == 0 and "." not in name:
                numbers[name] = layer
    if not numbers:
        fail(f"no LEF/DEF layer map in {lyt_path}")
    return numbers


def routing_widths(lef_path):
    widths = {}
    name = None
    for line in open(need_file(lef_path)):
        found = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if found:
            name = found.group(1)
            continue
        found = re.match(r"\s*END\s+(\S+)", line)
        if found and found.group(1) == name:
            name = None
            continue
        found = re.match(r"\s*WIDTH\s+(\S+)\s*;", line)
        if found and name and name not in widths:
            widths[name] = float(found.group(1))
    if not widths:
        fail(f"no layer widths in {lef_path}")
    return widths


# ----------------------------------------------------------------------------
# DEF routing
# ----------------------------------------------------------------------------
def read_def(path):
    text = open(need_file(path)).read()
    units = re.search(r"\nUNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"\nDIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die or "\nNETS " not in text or "\nEND NETS" not in text:
        fail(f"{path} has no units, die area or NETS section")
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    statements = {}
    for statement in text[start:end].split(";")[1:]:
        found = re.match(r"\s*-\s+(\S+)", statement)
        if found:
            statements[found.group(1)] = " ".join(statement.split())
    scale = 1.0 / int(units.group(1))
    die_box = tuple(int(value) * scale for value in die.groups())
    return statements, scale, die_box


def wire_box(start, end, width, start_ext, end_ext):
    half = width / 2
    if start[1] == end[1]:
        low, high = (start, end) if start[0] <= end[0] else (end, start)
        low_ext, high_ext = (start_ext, end_ext) if low is start else (end_ext, start_ext)
        return (low[0] - low_ext, start[1] - half, high[0] + high_ext, start[1] + half)
    if start[0] == end[0]:
        low, high = (start, end) if start[1] <= end[1] else (end, start)
        low_ext, high_ext = (start_ext, end_ext) if low is start else (end_ext, start_ext)
        return (start[0] - half, low[1] - low_ext, start[0] + half, high[1] + high_ext)
    fail(f"diagonal wire from {start} to {end}")


# Shapes of one net's routing as (layer, x1, y1, x2, y2) in um. Every token
# must be understood, so that a routing statement is never half read.
def net_shapes(name, statement, scale, widths, vias):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    routing = False
    layer = None
    last = None
    width = 0.0
    index = 0

    def number(position):
        try:
            return int(tokens[position]) * scale
        except (ValueError, IndexError):
            fail(f"net {name}: no number at '{' '.join(tokens[position - 3:position + 3])}'")

    def add(shape):
        shapes.append((shape[0],) + tuple(round(value, 4) for value in shape[1:]))

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            key = tokens[index + 1] if index + 1 < len(tokens) else ""
            if key in ROUTE_KEYS:
                routing, layer = True, None
            elif routing and key in PIECE_KEYS:
                index += 3
                continue
            else:
                routing = False
            index += 2
            continue
        if not routing:
            index += 1
            continue

        # Layer and optional width at the start of a piece
        if layer is None:
            layer, last = token, None
            if layer not in widths:
                fail(f"net {name}: layer {layer} has no width in the technology LEF")
            width = widths[layer]
            index += 1
            if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                width = number(index)
                index += 1
            continue
        if token == "NEW":
            layer = None
            index += 1
            continue

        # Points, with the extension of a wire end when given
        if token == "(":
            x_text, y_text = tokens[index + 1], tokens[index + 2]
            position = index + 3
            extension = None
            if tokens[position] != ")":
                extension = number(position)
                position += 1
            if tokens[position] != ")":
                fail(f"net {name}: unread point at '{' '.join(tokens[index:position + 1])}'")
            x = last[0] if x_text == "*" else number(index + 1)
            y = last[1] if y_text == "*" else number(index + 2)
            if (x_text == "*" or y_text == "*") and last is None:
                fail(f"net {name}: '*' with no point before it")
            point = (x, y, width / 2 if extension is None else extension)
            if last is not None:
                add((layer,) + wire_box(last, point, width, last[2], point[2]))
            last = point
            index = position + 1
            continue
        if token == "RECT":
            if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                fail(f"net {name}: unread RECT")
            dx1, dy1, dx2, dy2 = (number(index + offset) for offset in range(2, 6))
            add((layer, last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                 last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)))
            index += 7
            continue
        if token == "VIRTUAL":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                fail(f"net {name}: unread VIRTUAL point")
            last = (number(index + 2), number(index + 3), width / 2)
            index += 5
            continue
        if token == "MASK":
            index += 2
            continue

        # Anything else is a via at the last point
        if last is None:
            fail(f"net {name}: via {token} with no point")
        if token not in vias:
            fail(f"net {name}: via {token} is not drawn in either GDS")
        for via_layer, (x1, y1, x2, y2) in vias[token]:
            add((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
        index += 1
        if index < len(tokens) and tokens[index] in ORIENTATIONS:
            if tokens[index] != "N":
                fail(f"net {name}: via {token} turned {tokens[index]}")
            index += 1
    return shapes


# Each via's shapes, one box per layer, from its cell in the GDS (VIA_VIA23)
def via_shapes(layouts, layer_names):
    vias = {}
    for layout in layouts:
        for cell in layout.each_cell():
            if not cell.name.startswith("VIA_"):
                continue
            boxes = []
            for layer_index in layout.layer_indexes():
                info = layout.get_info(layer_index)
                name = layer_names.get((info.layer, info.datatype))
                if name and not cell.bbox_per_layer(layer_index).empty():
                    box = cell.dbbox_per_layer(layer_index)
                    boxes.append((name, (box.left, box.bottom, box.right, box.top)))
            vias[cell.name[4:]] = boxes
    return vias


def changed_nets(start_statements, statements, scale, widths, vias):
    changes = {}
    for name in sorted(set(start_statements) | set(statements)):
        old_text = start_statements.get(name, "")
        new_text = statements.get(name, "")
        if old_text == new_text:
            continue
        old = collections.Counter(net_shapes(name, old_text, scale, widths, vias))
        new = collections.Counter(net_shapes(name, new_text, scale, widths, vias))
        added = sorted((new - old).elements())
        removed = sorted((old - new).elements())
        if added or removed:
            changes[name.replace("\\", "")] = {"added": added, "removed": removed}
    return changes


# ----------------------------------------------------------------------------
# ECO report
# ----------------------------------------------------------------------------
# The layers and nets that the ECO's own report gives, from its two lists of
# changed GDS layers and of DEF layers with changed routing.
def read_metal_report(path):
    layers = set()
    nets = set()
    truncated = False
    section = None
    for line in open(need_file(path)):
        if line.startswith("GDS layers whose shapes changed"):
            section = "gds"
            continue
        if line.startswith("Layers of the DEF's net routing"):
            section = "def"
            continue
        if not line.strip():
            section = None
            continue
        if section == "gds":
            found = re.match(r"\s+\d+/\d+\s+(\S+)\s+(routing|base)\s*$", line)
            if found:
                layers.add(found.group(1))
            elif not re.match(r"\s+(none|instances|special nets)", line):
                fail(f"{path}: unread line '{line.rstrip()}'")
        elif section == "def":
            found = re.match(r"\s+(\S+)?\s+\d+ (touched nets|other nets moved by the router)(?:\s*\([^)]*\))?:\s*(.*)$",
                             line)
            if not found:
                if re.match(r"\s+none\s*$", line):
                    continue
                fail(f"{path}: unread line '{line.rstrip()}'")
            if found.group(1):
                layers.add(found.group(1))
            names = found.group(3).strip()
            if names.endswith("..."):
                truncated = True
                names = names[:-3]
            nets.update(name.strip() for name in names.split(",") if name.strip() not in ("", "-"))
    if not layers:
        fail(f"{path} lists no changed layer")
    return layers, nets, truncated


# ----------------------------------------------------------------------------
# Sign-off windows and stock rules
# ----------------------------------------------------------------------------
# The sign-off run writes no list of its windows, only one GDS of each. The
# window is taken as the box that every routing shape of its file reaches
# into, since the files keep each shape that touches the window whole.
def signoff_windows(signoff_dir, layer_numbers_by_name):
    drc_dir = os.path.join(signoff_dir, "drc")
    report = json.load(open(need_file(os.path.join(signoff_dir, "report.json"))))
    check = report.get("checks", {}).get("drc")
    if not check or check.get("status") != "pass":
        fail(f"{signoff_dir}: the sign-off's drc check did not pass")
    notes = check.get("notes", [])
    drawn = next((re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes
                  if "windows" in note), None)
    stock_note = next((re.search(r"(\d+) markers lie in (\d+) rules that stock blocks break", note) for note in notes
                       if "stock blocks" in note), None)
    if not drawn or not stock_note:
        fail(f"{signoff_dir}/report.json: no note of the drawn windows or of the stock rules")

    files = sorted(glob.glob(os.path.join(drc_dir, "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if len(files) != int(drawn.group(1)):
        fail(f"{drc_dir}: {len(files)} window files, the run notes {drawn.group(1)}")
    # M1 is left out, as the files keep whole cells whose pins reach further.
    routing = {number for name, number in layer_numbers_by_name.items() if re.fullmatch(r"M[2-7]|V[1-6]", name)}
    windows = []
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        left = bottom = float("inf")
        right = top_edge = float("-inf")
        for layer_index in layout.layer_indexes():
            if layout.get_info(layer_index).layer not in routing:
                continue
            for shape in top.each_shape(layer_index):
                box = shape.dbbox()
                left, right = min(left, box.right), max(right, box.left)
                bottom, top_edge = min(bottom, box.top), max(top_edge, box.bottom)
        if not left < right or not bottom < top_edge:
            fail(f"{path}: no window found among its routing shapes")
        name = os.path.basename(path)[:-4]
        windows.append((name, (left, bottom, right, top_edge)))

    # The run judged no marker, so every rule that it marked is a stock one
    violations = os.path.join(drc_dir, "violations.txt")
    if report.get("figures", {}).get("drc_violations") != 0:
        fail(f"{signoff_dir}: the sign-off run judged markers, so its stock rules cannot be told apart")
    stock = collections.Counter()
    for line in open(need_file(violations)):
        fields = line.split()
        if len(fields) != 5:
            fail(f"{violations}: unread line '{line.rstrip()}'")
        stock[fields[0]] += 1
    if len(stock) != int(stock_note.group(2)) or sum(stock.values()) != int(stock_note.group(1)):
        fail(f"{violations}: {sum(stock.values())} markers in {len(stock)} rules, the run notes "
             f"{stock_note.group(1)} in {stock_note.group(2)}")
    inputs = report.get("inputs", {})
    return windows, stock, int(drawn.group(2)), inputs


# Edge markers have boxes of no area, so each box is grown by one unit.
def in_area(area, box, units):
    marker = db.Region(db.Box(*(round(value * units) for value in box)).enlarged(1, 1))
    return not marker.interacting(area).is_empty()


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Deck copy
# ----------------------------------------------------------------------------
# The stock deck is cut down to its header and the sections of the changed
# layers, and run flat on the clip, in tiles so that the threads share it.
def deck_copy(deck_path, layers, threads, origin, out_path):
    text = open(need_file(deck_path)).read()
    found = re.search(r"<text>(.*)</text>", text, re.S)
    body = html.unescape(found.group(1)) if found else text
    lines = body.split("\n")

    section_start = [number for number, line in enumerate(lines) if line.startswith("# DRC section")]
    grid_start = [number for number, line in enumerate(lines) if re.match(r"#\s+ONGRID", line)]
    if len(section_start) != 1 or len(grid_start) != 1:
        fail(f"{deck_path}: no single DRC section and ONGRID section")
    header = lines[:section_start[0]]

    # Flat, tiled from the clip's corner, on the given threads. The tiles
    # replace the deep mode, since a call of flat would turn tiling off.
    tiling = f"tiles({TILE:g}.um)\ntile_origin({origin[0]:.4f}.um, {origin[1]:.4f}.um)"
    for pattern, replacement in ((r"deep", tiling), (r"threads\(\d+\)", f"threads({threads})"),
                                 (r"tiles\([0-9.]+\.um\)", "")):
        hits = [number for number, line in enumerate(header) if re.fullmatch(pattern, line.strip())]
        if len(hits) != 1:
            fail(f"{deck_path}: expected one '{pattern}' line in the header, found {len(hits)}")
        header[hits[0]] = replacement

    sections = {}
    order = []
    current = "construction"
    for line in lines[section_start[0]:grid_start[0]]:
        found = re.match(r"###\s+(\S+)", line)
        if found:
            current = found.group(1)
            order.append(current)
        sections.setdefault(current, []).append(line)
    missing = sorted(layer for layer in layers if layer not in sections)
    if missing:
        fail(f"{deck_path}: no section for {', '.join(missing)}")
    chosen = [name for name in order if name in layers]

    inputs = {}
    for line in header:
        found = re.match(r"\s*(\w+)\s*=\s*input\((\d+),\s*(\d+)\)", line)
        if found:
            inputs[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    used_text = "\n".join(sections["construction"] + [line for name in chosen for line in sections[name]])
    used = sorted({inputs[word] for word in re.findall(r"\b(\w+)\b", used_text) if word in inputs})

    with open(out_path, "w") as out:
        out.write("\n".join(header + sections["construction"]
                            + [line for name in chosen for line in sections[name]]) + "\n")
    return chosen, used


# ----------------------------------------------------------------------------
# Clip and run
# ----------------------------------------------------------------------------
def clip_layout(layout, clip, numbers, out_path):
    top = layout.top_cell()
    region = db.Region()
    for polygon in clip.each():
        region.insert(polygon)
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(top.name)
    clipped = {}
    for number, datatype in numbers:
        layer_index = layout.find_layer(number, datatype)
        shapes = db.Region()
        if layer_index is not None:
            for polygon in region.each():
                shapes.insert(db.Region(top.begin_shapes_rec_touching(layer_index, polygon.bbox())))
            shapes = shapes & region
        out_top.shapes(out.layer(number, datatype)).insert(shapes)
        clipped[(number, datatype)] = shapes
    out.write(out_path)
    return clipped


def run_deck(klayout, deck, gds, lyrdb, log_path):
    if os.path.exists(lyrdb):
        os.remove(lyrdb)
    command = [klayout, "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(gds)}",
               "-rd", f"report_file={os.path.abspath(lyrdb)}"]
    started = time.time()
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"the deck exited {status} on {gds}, log in {log_path}")
    if not os.path.isfile(lyrdb):
        fail(f"the deck wrote no {lyrdb}, log in {log_path}")
    return time.time() - started


# KLayout names a rule by the first argument of output(). The stock deck
# leaves one blank (M1.S.2) and runs two together in a few lines
# (V1.AUX.1V1.AUX.1 : ...), so the rule is read from the text before " : ".
def rule_name(name, description):
    name = name.strip().strip("'")
    if not name:
        name = description.split(" : ")[0].strip()
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def read_markers(lyrdb):
    database = rdb.ReportDatabase("")
    database.load(lyrdb)
    names = {}
    for category in database.each_category():
        names[category.rdb_id()] = rule_name(category.name(), category.description)
    markers = []
    for item in database.each_item():
        rule = names.get(item.category_id())
        if rule is None:
            fail(f"{lyrdb}: a marker with no rule")
        shapes = []
        for value in item.each_value():
            if value.is_polygon():
                shapes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                shapes.append(value.edge_pair().bbox())
            elif value.is_edge():
                shapes.append(value.edge().bbox())
            elif value.is_box():
                shapes.append(value.box())
            else:
                fail(f"{lyrdb}: unread marker value '{value}' of rule {rule}")
        if not shapes:
            fail(f"{lyrdb}: a marker of rule {rule} has no shape")
        box = shapes[0]
        for other in shapes[1:]:
            box = box + other
        text = " ".join(str(value) for value in item.each_value())
        markers.append((rule, text, (box.left, box.bottom, box.right, box.top)))
    return markers


# ----------------------------------------------------------------------------
# Changed shapes of the GDS
# ----------------------------------------------------------------------------
# Only the top cell's own shapes and its via instances may differ. Those that
# do are drawn on both sides and compared as merged shapes, which drops a
# wire that was only split differently.
def gds_changes(start_layout, layout, numbers):
    names = {number: name for name, number in numbers.items()}
    drawn = {"a": collections.defaultdict(db.Region), "b": collections.defaultdict(db.Region)}
    state = {"cell": None, "layer": None}
    faults = []

    def begin_cell(cell_a, cell_b):
        state["cell"] = cell_a.name if cell_a else cell_b.name

    def begin_layer(info, index_a, index_b):
        state["layer"] = info

    def polygon(side):
        def record(shape, property_id):
            info = state["layer"]
            if state["cell"] != layout.top_cell().name:
                faults.append(f"cell {state['cell']} differs on layer {info}")
            elif info.datatype != 0 or info.layer not in names:
                faults.append(f"a shape differs on layer {info}")
            else:
                drawn[side][info.layer].insert(shape)
        return record

    def instance(side, source):
        def record(array, property_id):
            cell = source.cell(array.cell_index)
            if state["cell"] != source.top_cell().name or not cell.name.startswith("VIA_"):
                faults.append(f"instance of {cell.name} in {state['cell']} differs")
                return
            for number in names:
                layer_index = source.find_layer(number, 0)
                if layer_index is None or cell.bbox_per_layer(layer_index).empty():
                    continue
                shapes = db.Region(cell.begin_shapes_rec(layer_index))
                for trans in array.each_cplx_trans():
                    drawn[side][number].insert(shapes.transformed(trans))
        return record

    difference = db.LayoutDiff()
    difference.on_begin_cell = begin_cell
    difference.on_begin_layer = begin_layer
    difference.on_polygon_in_a_only = polygon("a")
    difference.on_polygon_in_b_only = polygon("b")
    difference.on_instance_in_a_only = instance("a", start_layout)
    difference.on_instance_in_b_only = instance("b", layout)

    # Verbose is needed for the shape events to fire at all
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
    difference.compare(start_layout, layout, flags)
    if faults:
        fail("the GDS differs beyond the routing: " + "; ".join(faults[:5]))

    changes = {}
    for number in sorted(names):
        changed = drawn["a"][number] ^ drawn["b"][number]
        if not changed.is_empty():
            changes[names[number]] = changed
    return changes


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def box_text(box):
    return f"{box[0]:8.3f} {box[1]:8.3f} {box[2]:8.3f} {box[3]:8.3f}"


def nearest_net(box, net_boxes):
    best = None
    for name, shapes in net_boxes.items():
        for shape in shapes:
            dx = max(shape[1] - box[2], box[0] - shape[3], 0)
            dy = max(shape[2] - box[3], box[1] - shape[4], 0)
            distance = (dx * dx + dy * dy) ** 0.5
            if best is None or distance < best[0]:
                best = (distance, name)
    if best is None or best[0] > NET_REACH:
        return "no changed net within 0.5 um" if best is None else f"none within 0.5 um ({best[1]} at {best[0]:.2f} um)"
    return f"{best[1]} at {best[0]:.3f} um"


def stock_reason(rule, stock, signoff_dir):
    text = (f"The sign-off run of the start ({signoff_dir}) counts {stock[rule]} markers of {rule} among the "
            f"rules that stock blocks break, and does not judge them.")
    if re.fullmatch(r"V\d\.M\d\.AUX\.2", rule):
        text += (" The check is that of V7.M8.AUX.2 on another pair of layers, and it marks a cut that lies "
                 "inside its upper metal (run record \"Stock markers of rule V7.M8.AUX.2\", sections 1 and 2).")
    return text


def command_check(args):
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    numbers = layer_numbers(args.lyt)
    names_by_number = {(number, 0): name for name, number in numbers.items()}
    widths = routing_widths(args.lef)

    # Layouts and routing
    for path in (args.start_def, args.def_path, args.start_gds, args.gds, args.metal_report, args.deck):
        need_file(path)
    start_layout = db.Layout()
    start_layout.read(args.start_gds)
    layout = db.Layout()
    layout.read(args.gds)
    vias = via_shapes((start_layout, layout), names_by_number)
    start_statements, scale, die = read_def(args.start_def)
    statements, result_scale, result_die = read_def(args.def_path)
    if (scale, die) != (result_scale, result_die):
        fail("the start and the result differ in DEF units or die area")
    changes = changed_nets(start_statements, statements, scale, widths, vias)
    if not changes:
        fail("no net's routing differs between the start and the result: the area is empty")

    # Against the ECO's own report
    report_layers, report_nets, truncated = read_metal_report(args.metal_report)
    if truncated:
        missing = sorted(report_nets - set(changes))
    else:
        missing = sorted(report_nets ^ set(changes))
    if missing:
        fail(f"{args.metal_report} and the DEF comparison disagree on the nets {', '.join(missing[:10])}")
    def_layers = {shape[0] for change in changes.values() for shape in change["added"] + change["removed"]}
    unlisted = sorted(def_layers - report_layers)
    if unlisted:
        fail(f"{args.metal_report} does not list the changed layers {', '.join(unlisted)}")

    # Area: each net's changed shapes, the margin around them, merged
    net_boxes = {}
    area = db.Region()
    units = 1 / layout.dbu
    for name, change in changes.items():
        shapes = change["added"] + change["removed"]
        net_boxes[name] = shapes
        box = (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
               max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))
        change["box"] = box
        area.insert(db.Box(*(round(value * units) for value in (box[0] - args.margin, box[1] - args.margin,
                                                               box[2] + args.margin, box[3] + args.margin))))
    area.merge()
    die_region = db.Region(db.Box(*(round(value * units) for value in die)))
    area = area & die_region
    if area.is_empty():
        fail("the area is empty")
    clip = area.sized(round(CLIP_BORDER * units)) & die_region

    # Every changed shape of the GDS must lie in the area
    gds_changed = gds_changes(start_layout, layout, {name: number for name, number in numbers.items()
                                                     if re.fullmatch(r"[MV]\d", name)})
    outside = {name: (region - area) for name, region in gds_changed.items()}
    outside = {name: region for name, region in outside.items() if not region.is_empty()}
    if outside:
        fail("GDS shapes changed outside the area: " + ", ".join(
            f"{name} {region.count()} at {region.bbox().to_dtype(layout.dbu)}" for name, region in outside.items()))
    gds_unlisted = sorted(set(gds_changed) - report_layers)
    if gds_unlisted:
        fail(f"{args.metal_report} does not list the changed GDS layers {', '.join(gds_unlisted)}")

    # Sign-off windows
    windows, stock, die_windows, signoff_inputs = signoff_windows(args.signoff, numbers)
    start_key = next((key for key in signoff_inputs if os.path.normpath(key) == os.path.normpath(args.start_def)), None)
    if start_key is None:
        fail(f"the sign-off run {args.signoff} did not read {args.start_def}")
    if signoff_inputs[start_key] != file_digest(args.start_def):
        fail(f"the sign-off run {args.signoff} read another {args.start_def} than the one here")

    # Deck on both clips
    layers = sorted(report_layers)
    deck = os.path.join(args.work, "eco_drc.drc")
    corner = clip.bbox().to_dtype(layout.dbu).p1
    sections, used = deck_copy(args.deck, set(layers), args.threads, (corner.x, corner.y), deck)
    runs = {}
    clipped = {}
    for label, source in (("start", start_layout), ("result", layout)):
        gds = os.path.join(args.work, f"{label}_clip.gds")
        clipped[label] = clip_layout(source, clip, used, gds)
        empty = [name for name in layers if clipped[label][(numbers[name], 0)].is_empty()]
        if empty:
            fail(f"the {label} clip holds no shape on {', '.join(empty)}")
        lyrdb = os.path.join(args.work, f"{label}.lyrdb")
        seconds = run_deck(args.klayout, deck, gds, lyrdb, os.path.join(args.work, f"{label}.log"))
        markers = [marker for marker in read_markers(lyrdb) if in_area(area, marker[2], units)]
        runs[label] = {"markers": markers, "seconds": seconds, "gds": gds}

    # Markers in the same place by rule
    old = collections.Counter((rule, text) for rule, text, _ in runs["start"]["markers"])
    new = collections.Counter((rule, text) for rule, text, _ in runs["result"]["markers"])
    added = new - old
    gone = old - new
    places = {(rule, text): box for rule, text, box in runs["result"]["markers"]}
    rules = sorted({rule for rule, _ in old} | {rule for rule, _ in new})
    new_stock = collections.Counter(rule for rule, _ in added.elements() if rule in stock)
    new_judged = collections.Counter(rule for rule, _ in added.elements() if rule not in stock)

    # Report
    lines = []
    area_boxes = [polygon.bbox().to_dtype(layout.dbu) for polygon in area.each()]
    lines.append(f"DRC of the metal-only ECO around its changed shapes")
    lines.append("")
    lines.append(f"  start          {args.start_gds}")
    lines.append(f"  result         {args.gds}")
    lines.append(f"  deck           {args.deck}, run flat in tiles of {TILE:g} um on {args.threads} threads")
    lines.append(f"  sections       {' '.join(sections)}")
    lines.append(f"  area           {len(area_boxes)} parts, {area.area() / units / units:.1f} um2, "
                 f"the changed nets' boxes with a margin of {args.margin:g} um, bounded by:")
    for box in area_boxes:
        lines.append(f"  {'':<14} {box_text((box.left, box.bottom, box.right, box.top))}")
    lines.append(f"  clip           the area with {CLIP_BORDER:g} um more, flattened, on layers "
                 f"{' '.join(f'{number}/{datatype}' for number, datatype in used)}")
    lines.append(f"  windows        {len(windows)} of the die's {die_windows}, from {args.signoff}/drc. The sign-off "
                 f"writes no list, so each box is where every routing shape of its window file reaches.")
    lines.append(f"  stock rules    {len(stock)}, the rules of {args.signoff}/drc/violations.txt, a run that "
                 f"judged no marker")
    lines.append("")

    lines.append("Changed nets and the box of their changed routing (um)")
    lines.append(f"  {'net':<44} {'added':>5} {'gone':>5}  {'x1':>8} {'y1':>8} {'x2':>8} {'y2':>8}  windows")
    window_shapes = collections.defaultdict(list)
    shape_rows = []
    for name in sorted(changes):
        change = changes[name]
        touched = collections.Counter()
        for kind in ("added", "removed"):
            for shape in change[kind]:
                inside = [window for window, box in windows if overlaps(shape[1:], box)]
                for window in inside:
                    touched[window] += 1
                    window_shapes[window].append(name)
                shape_rows.append((name, kind, shape, inside))
        listed = ", ".join(f"{window} ({count})" for window, count in sorted(
            touched.items(), key=lambda item: int(item[0][6:]))) or "none"
        lines.append(f"  {name:<44} {len(change['added']):>5} {len(change['removed']):>5}  "
                     f"{box_text(change['box'])}  {listed}")
    lines.append("")

    lines.append("Sign-off windows that hold changed shapes (um)")
    held = [item for item in windows if item[0] in window_shapes]
    if not held:
        lines.append("  none")
    for window, box in held:
        nets = sorted(set(window_shapes[window]))
        lines.append(f"  {window:<10} {box_text(box)}  {len(window_shapes[window])} shapes of {len(nets)} nets: "
                     f"{', '.join(nets)}")
    lines.append("")

    lines.append("Shapes changed against the start, as polygons of the top cell and its vias on the whole")
    lines.append("die, and merged with the cells in the clip")
    lines.append(f"  {'layer':<6} {'die':>6} {'clip':>6}")
    for number, datatype in used:
        name = names_by_number.get((number, datatype), "")
        if not re.fullmatch(r"[MV]\d", name):
            continue
        merged = clipped["start"][(number, datatype)] ^ clipped["result"][(number, datatype)]
        die_count = gds_changed[name].count() if name in gds_changed else 0
        lines.append(f"  {name:<6} {die_count:>6} {merged.count():>6}")
    lines.append("  Every changed polygon of the die lies inside the area.")
    lines.append("")

    lines.append("Markers inside the area by rule")
    lines.append(f"  {'rule':<16} {'start':>6} {'result':>6} {'new':>5} {'gone':>5}  class")
    for rule in rules:
        count_old = sum(count for (name, _), count in old.items() if name == rule)
        count_new = sum(count for (name, _), count in new.items() if name == rule)
        count_added = sum(count for (name, _), count in added.items() if name == rule)
        count_gone = sum(count for (name, _), count in gone.items() if name == rule)
        kind = "stock" if rule in stock else "judged"
        lines.append(f"  {rule:<16} {count_old:>6} {count_new:>6} {count_added:>5} {count_gone:>5}  {kind}")
    lines.append(f"  {'total':<16} {sum(old.values()):>6} {sum(new.values()):>6} {sum(added.values()):>5} "
                 f"{sum(gone.values()):>5}")
    lines.append("")

    lines.append("New markers in the result (um)")
    if not added:
        lines.append("  none")
    for (rule, text), count in sorted(added.items()):
        box = places[(rule, text)]
        kind = "stock" if rule in stock else "judged"
        lines.append(f"  {rule:<16} {box_text(box)}  x{count}  {kind}, nearest changed net "
                     f"{nearest_net(box, net_boxes)}")
    for rule in sorted(new_stock):
        lines.append(f"  {rule}: {stock_reason(rule, stock, args.signoff)}")
    lines.append("")

    lines.append("Changed shapes and the windows that they fall in (um)")
    for name, kind, shape, inside in shape_rows:
        lines.append(f"  {name:<44} {kind:<7} {shape[0]:<3} {box_text(shape[1:])}  {', '.join(inside) or '-'}")
    lines.append("")

    elapsed = time.time() - started
    lines.append(f"Deck run time {runs['start']['seconds']:.1f} s on the start, {runs['result']['seconds']:.1f} s "
                 f"on the result, {elapsed:.0f} s in all")
    if new_judged:
        verdict = (f"FAIL: {sum(new_judged.values())} new markers of judged rules in the result: "
                   + ", ".join(f"{rule} ({count})" for rule, count in sorted(new_judged.items())))
    elif new_stock:
        verdict = (f"PASS: no new marker of a judged rule. {sum(new_stock.values())} new markers of stock rules "
                   f"are listed above with the reason.")
    else:
        verdict = "PASS: no new marker"
    lines.append(verdict)

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if new_judged:
        fail(f"{sum(new_judged.values())} new markers of judged rules in the result: "
             + ", ".join(f"{rule} ({count})" for rule, count in sorted(new_judged.items())))


# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# A short shape of the same metal beside a new vertical wire of that layer, at
# the given gap, in a copy of the result's GDS. The stock M3 spacing rules
# leave out every space that touches an edge under 36 nm, so a shape of the
# minimum width beside a wire is never marked, and the shape is 36 nm wide.
# It is put where nothing else of the layer is within 30 nm, so that it
# merges with no other wire.
def command_plant(args):
    numbers = layer_numbers(args.lyt)
    names_by_number = {(number, 0): name for name, number in numbers.items()}
    widths = routing_widths(args.lef)
    layout = db.Layout()
    layout.read(need_file(args.gds))
    vias = via_shapes((layout,), names_by_number)
    start_statements, scale, _ = read_def(args.start_def)
    statements, _, _ = read_def(args.def_path)
    changes = changed_nets(start_statements, statements, scale, widths, vias)

    top = layout.top_cell()
    layer_index = layout.layer(numbers[args.layer], 0)
    units = 1 / layout.dbu
    wires = sorted(((shape, name) for name, change in changes.items() for shape in change["added"]
                    if shape[0] == args.layer and abs(shape[3] - shape[1] - widths[args.layer]) < 1e-6),
                   key=lambda item: item[0][2] - item[0][4])
    for (layer, x1, y1, x2, y2), net in wires:
        middle = (y1 + y2) / 2
        length = min(args.length, y2 - y1)
        for side in (1, -1):
            left = x2 + args.gap if side > 0 else x1 - args.gap - args.width
            planted = (left, middle - length / 2, left + args.width, middle + length / 2)
            box = db.Box(*(round(value * units) for value in planted))
            near = db.Region(top.begin_shapes_rec_touching(layer_index, box.enlarged(round(0.030 * units))))
            near.merge()
            wire = db.Region(db.Box(*(round(value * units) for value in (x1, y1, x2, y2))))
            others = near.not_interacting(wire)
            if others.interacting(db.Region(box.enlarged(round(0.030 * units)))).is_empty():
                top.shapes(layer_index).insert(db.DBox(*planted))
                layout.write(args.out)
                print(f"eco_drc: planted {args.layer} ({box_text(planted)}) {args.gap * 1000:.0f} nm from the "
                      f"wire ({box_text((x1, y1, x2, y2))}) of net {net} in {args.out}")
                return
    fail(f"no new vertical {args.layer} wire with room beside it")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check")
    check.add_argument("--start-def", required=True)
    check.add_argument("--start-gds", required=True)
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("--gds", required=True)
    check.add_argument("--metal-report", required=True)
    check.add_argument("--lef", required=True)
    check.add_argument("--lyt", required=True)
    check.add_argument("--deck", required=True)
    check.add_argument("--signoff", required=True)
    check.add_argument("--margin", type=float, default=3.0)
    check.add_argument("--threads", type=int, default=4)
    check.add_argument("--klayout", default="klayout")
    check.add_argument("--work", required=True)
    check.add_argument("--out", required=True)

    plant = commands.add_parser("plant")
    plant.add_argument("--start-def", required=True)
    plant.add_argument("--def", dest="def_path", required=True)
    plant.add_argument("--gds", required=True)
    plant.add_argument("--lef", required=True)
    plant.add_argument("--lyt", required=True)
    plant.add_argument("--layer", default="M3")
    plant.add_argument("--gap", type=float, default=0.010)
    plant.add_argument("--width", type=float, default=0.036)
    plant.add_argument("--length", type=float, default=0.2)
    plant.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "check":
        command_check(args)
    else:
        command_plant(args)


if __name__ == "__main__":
    main()
