#!/usr/bin/env python3
# ============================================================================
# layout_digest.py : digest of every layer, net and placement
# ============================================================================
"""usage: layout_digest.py write --def FINAL.def --gds FINAL.gds --lyt TECH.lyt --out DIGEST.json
           --name CONFIG --release NAME --commit HASH [--jobs N]
       layout_digest.py check --def FINAL.def --gds FINAL.gds --lyt TECH.lyt --digest DIGEST.json
           [--reference-def OTHER.def] [--jobs N]
       layout_digest.py move-wire --def FINAL.def --gds FINAL.gds --lyt TECH.lyt --net NAME
           --layer M4 --out-def BAD.def --out-gds BAD.gds

Run with a Python that has the klayout module. The digest holds every layer
of the flattened top cell of the GDS, every net of the DEF with its wiring,
every instance's placement and the DEF's pins, vias, rules, blockages, rows
and tracks, so that a rebuild equal to it has the same masks and the same
routes. write writes it, and check exits 1 when a layout
differs from it and says where. move-wire writes a copy of a layout with one
wire of one net moved by one track in both files, as a bad input.
"""

import argparse
import hashlib
import json
import multiprocessing
import os
import re
import sys

import klayout.db as db

from base_digest import TILES, instance_digest, layer_map, layer_titles, read_components

GENERATOR    = "scripts/layout_digest.py (make layout_digest_write)"
BUCKETS      = 256
TILE_HEX     = 16
NAMES_SHOWN  = 50
ORIENTS      = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_STATES  = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}


class LayoutError(Exception):
    pass


def fail(message):
    sys.stdout.flush()
    sys.exit(f"layout_digest: {message}")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    return {"bytes": os.path.getsize(path), "sha256": digest.hexdigest()}


def text_digest(lines):
    return hashlib.sha256("".join(line + "\n" for line in lines).encode()).hexdigest()


# ----------------------------------------------------------------------------
# Nets of the DEF
# ----------------------------------------------------------------------------
# Each net is written as sorted lines, one per pin, option and wiring piece,
# so that neither the DEF's line breaks nor the order of its NEW pieces
# changes the digest. A wire of several points is cut into its segments, each
# with its ends in order, and a "*" takes the coordinate of the point before.
def section_tokens(text, name):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end or end.start() < start.end():
        return None, []
    body = re.sub(r"(?m)^\s*#.*$", "", text[start.end():end.start()])
    if '"' in body:
        raise LayoutError(f"{name}: quoted strings are not read")
    return int(start.group(1)), body.split()


def read_point(tokens, index, previous):
    if tokens[index] != "(":
        raise LayoutError(f"'(' expected, found '{tokens[index]}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise LayoutError(f"point of {len(values)} values")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise LayoutError("'*' without a point before it")
            point.append(previous[axis])
        else:
            point.append(int(value))
    point.append(int(values[2]) if len(values) == 3 else None)
    return tuple(point), end + 1


def point_text(point):
    x, y, extension = point
    return f"{x} {y}" if extension is None else f"{x} {y} ext {extension}"


def mask_text(mask):
    return "" if mask is None else f" mask {mask}"


def read_wiring(tokens, index, state, special, lines):
    while True:
        layer = tokens[index]
        index += 1
        width = "-"
        if special:
            width = str(int(tokens[index]))
            index += 1
        options = []
        mask = None
        current = None
        used = False
        while True:
            token = tokens[index]
            if token == "(":
                point, index = read_point(tokens, index, current)
                if current is not None:
                    ends = sorted((current, point), key=lambda end: (end[0], end[1], end[2] or 0))
                    lines.append(f"wire {state} {layer} {width} {','.join(options) or '-'} "
                                 f"{point_text(ends[0])} to {point_text(ends[1])}{mask_text(mask)}")
                    used = True
                current = point
                mask = None
            elif token in ("NEW", ";") or (token == "+" and not (special and tokens[index + 1] in WIRE_OPTIONS)):
                if current is not None and not used:
                    lines.append(f"point {state} {layer} {width} {point_text(current)}")
                break
            elif token == "+":
                options.append(f"{tokens[index + 1]}={tokens[index + 2]}")
                index += 3
            elif token == "TAPER":
                options.append("TAPER")
                index += 1
            elif token in ("TAPERRULE", "STYLE"):
                options.append(f"{token}={tokens[index + 1]}")
                index += 2
            elif token == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif token == "RECT":
                if current is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise LayoutError("RECT without a point before it or four offsets")
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
                x, y = current[0], current[1]
                lines.append(f"rect {state} {layer} {x + dx0} {y + dy0} {x + dx1} {y + dy1}{mask_text(mask)}")
                used = True
                mask = None
                index += 7
            elif token == "VIRTUAL":
                if current is None:
                    raise LayoutError("VIRTUAL without a point before it")
                point, index = read_point(tokens, index + 1, current)
                lines.append(f"virtual {state} {layer} {point_text(current)} to {point_text(point)}")
                current = point
                used = True
            else:
                if current is None or re.fullmatch(r"-?\d+|\*|\)", token):
                    raise LayoutError(f"unexpected '{token}' in the wiring on {layer}")
                index += 1
                orient = "N"
                if tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                array = ""
                if tokens[index] == "DO":
                    if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                        raise LayoutError(f"via array of {token} not read")
                    array = f" array {int(tokens[index + 1])} {int(tokens[index + 3])} " \
                            f"{int(tokens[index + 5])} {int(tokens[index + 6])}"
                    index += 7
                lines.append(f"via {state} {layer} {width} {','.join(options) or '-'} {token} {orient} "
                             f"{current[0]} {current[1]}{array}{mask_text(mask)}")
                layer = f"{layer}>{token}"
                used = True
                mask = None
        if tokens[index] != "NEW":
            return index
        index += 1


def read_net(tokens, start, end, special):
    if tokens[start] != "-" or end - start < 2:
        raise LayoutError(f"statement starts with '{tokens[start]}'")
    name = tokens[start + 1]
    lines = []
    pins = []
    index = start + 2
    while index < end and tokens[index] == "(":
        close = tokens.index(")", index)
        pin = tokens[index + 1:close]
        if close > end or not (len(pin) == 2 or pin[2:] == ["+", "SYNTHESIZED"]):
            raise LayoutError(f"net {name}: pin ( {' '.join(pin[:6])} not read")
        pins.append("pin " + " ".join(pin))
        index = close + 1
    options = []
    while index < end:
        if tokens[index] != "+":
            raise LayoutError(f"net {name}: '+' expected, found '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2
        if key in WIRE_STATES or key == "SHIELD":
            state = key
            if key == "SHIELD":
                state = f"SHIELD {tokens[index]}"
                index += 1
            try:
                index = read_wiring(tokens, index, state, special, lines)
            except (IndexError, ValueError, LayoutError) as error:
                raise LayoutError(f"net {name}: {error}")
            if index > end:
                raise LayoutError(f"net {name}: wiring runs past the statement")
            continue
        # Any other option is kept word for word.
        stop = index
        while stop < end and tokens[stop] != "+":
            stop += 1
        options.append(f"option {key} {' '.join(tokens[index:stop])}".rstrip())
        index = stop
    text = "\n".join([f"net {name}"] + sorted(pins) + sorted(options) + sorted(lines)) + "\n"
    return name, hashlib.sha256(text.encode()).hexdigest(), bool(lines)


def read_nets(def_path):
    text = open(def_path).read()
    nets = {}
    routed = 0
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        declared, tokens = section_tokens(text, section)
        if declared is None:
            if section == "NETS":
                raise LayoutError(f"{def_path}: no NETS section")
            continue
        found = 0
        start = 0
        while start < len(tokens):
            try:
                end = tokens.index(";", start)
            except ValueError:
                raise LayoutError(f"{def_path}: {section} ends without ';'")
            try:
                name, digest, has_wiring = read_net(tokens, start, end, special)
            except (IndexError, ValueError, LayoutError) as error:
                raise LayoutError(f"{def_path}: {section}: {error}")
            key = f"{section} {name}"
            if key in nets:
                raise LayoutError(f"{def_path}: {key} twice")
            nets[key] = digest
            routed += has_wiring
            found += 1
            start = end + 1
        if found != declared:
            raise LayoutError(f"{def_path}: {section} declares {declared} nets and holds {found}")
    return nets, routed, other_sections(def_path, text)


# The rest of the DEF that shapes the layout is kept as sorted statements.
def other_sections(def_path, text):
    head = text[:text.find("\nCOMPONENTS ")]
    grids = sorted(" ".join(line.split()) for line in head.splitlines()
                   if line.startswith(("DIEAREA ", "ROW ", "TRACKS ", "GCELLGRID ")))
    sections = {"DIEAREA, ROW, TRACKS, GCELLGRID": {"count": len(grids), "sha256": text_digest(grids)}}
    for name in ("PINS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES"):
        declared, tokens = section_tokens(text, name)
        if declared is None:
            continue
        statements = " ".join(tokens).split(" ;")
        statements = [statement.strip() for statement in statements if statement.strip()]
        if len(statements) != declared or any(not statement.startswith("- ") for statement in statements):
            raise LayoutError(f"{def_path}: {name} declares {declared} statements and holds {len(statements)}")
        sections[name] = {"count": declared, "sha256": text_digest(sorted(statements))}
    return sections


def bucket_of(key):
    return hashlib.sha256(key.encode()).hexdigest()[:2]


def net_digest(nets, routed):
    total = hashlib.sha256()
    buckets = {f"{index:02x}": [0, hashlib.sha256()] for index in range(BUCKETS)}
    for key in sorted(nets):
        line = f"{key} {nets[key]}\n".encode()
        total.update(line)
        entry = buckets[bucket_of(key)]
        entry[0] += 1
        entry[1].update(line)
    return {
        "count": len(nets),
        "special": sum(1 for key in nets if key.startswith("SPECIALNETS ")),
        "routed": routed,
        "sha256": total.hexdigest(),
        "buckets": {key: {"nets": count, "sha256": digest.hexdigest()}
                    for key, (count, digest) in buckets.items()},
    }


# ----------------------------------------------------------------------------
# Layers of the GDS
# ----------------------------------------------------------------------------
# Every shape of a layer is flattened into the top cell's coordinates, a
# polygon as KLayout's normalized polygon (so a box, a path and a polygon of
# one outline are alike) and a text as its string and placement. The lines
# are sorted, and a shape goes to the tile that holds its first point, the
# lower left corner of a rectangle.
LAYOUT = None


def load_gds(gds_path):
    layout = db.Layout()
    layout.read(gds_path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise LayoutError(f"{gds_path}: {len(tops)} top cells")
    return layout


def flat_counts(layout):
    top = layout.top_cell()
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placed.get(index, 0)
        if not count:
            continue
        for inst in layout.cell(index).each_inst():
            array = inst.cell_inst
            copies = array.na * array.nb if array.is_regular_array() else 1
            placed[inst.cell_index] = placed.get(inst.cell_index, 0) + count * copies
    counts = {}
    for layer_index in layout.layer_indexes():
        counts[layer_index] = sum(count * layout.cell(index).shapes(layer_index).size()
                                  for index, count in placed.items())
    return counts


def layer_entry(task):
    layer_index, box, grid = task
    top = LAYOUT.top_cell()
    region = db.Region()
    region.insert(top.begin_shapes_rec(layer_index))
    region.merged_semantics = False
    lines = []
    for polygon in region.each():
        text = str(polygon)
        comma = text.find(",")
        end = text.find(";")
        try:
            lines.append((text, int(text[1:comma]), int(text[comma + 1:end])))
        except ValueError:
            info = LAYOUT.get_info(layer_index)
            raise LayoutError(f"layer {info.layer}/{info.datatype}: polygon {text} not read")
    polygons = len(lines)
    for label in db.Texts(top.begin_shapes_rec(layer_index)).each():
        lines.append((f"text {label} size {label.size}", label.x, label.y))
    lines.sort()
    x0, y0, x1, y1 = box
    columns, rows = grid
    tiles = {}
    for text, x, y in lines:
        column = min(columns - 1, max(0, (x - x0) * columns // (x1 - x0)))
        row = min(rows - 1, max(0, (y - y0) * rows // (y1 - y0)))
        tiles.setdefault(f"{column},{row}", []).append(text)
    return layer_index, {
        "polygons": polygons,
        "texts": len(lines) - polygons,
        "sha256": text_digest(line[0] for line in lines),
        "tiles": {key: text_digest(tiles[key])[:TILE_HEX] for key in sorted(tiles)},
    }


def gds_box(layout, die, units):
    scale = 1.0 / (layout.dbu * units)
    if abs(scale - round(scale)) > 1e-9:
        raise LayoutError(f"GDS unit {layout.dbu} um is not a whole part of the DEF's 1/{units} um")
    box = tuple(value * round(scale) for value in die)
    if box[2] <= box[0] or box[3] <= box[1]:
        raise LayoutError(f"die area {die} is empty")
    return box


def layer_table(layout, results, expected, names):
    layers = {}
    for layer_index, entry in results:
        info = layout.get_info(layer_index)
        shapes = entry["polygons"] + entry["texts"]
        if shapes != expected[layer_index]:
            raise LayoutError(f"layer {info.layer}/{info.datatype}: {expected[layer_index]} shapes "
                              f"placed and {shapes} read as polygons and texts")
        if shapes:
            layers[(info.layer, info.datatype)] = {"name": names.get((info.layer, info.datatype), ""),
                                                   "shapes": shapes, **entry}
    return {f"{layer}/{datatype}": layers[(layer, datatype)] for layer, datatype in sorted(layers)}


# ----------------------------------------------------------------------------
# Digest
# ----------------------------------------------------------------------------
def def_units(def_path):
    with open(def_path) as source:
        for line in source:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                return int(found.group(1))
            if line.startswith("COMPONENTS"):
                break
    raise LayoutError(f"{def_path}: no UNITS DISTANCE MICRONS")


def layer_names(lyt_path):
    names = layer_titles(lyt_path)
    names.update(layer_map(lyt_path))
    return names


def build(args):
    global LAYOUT
    units = def_units(args.def_path)
    die, components = read_components(args.def_path)
    LAYOUT = load_gds(args.gds)
    box = gds_box(LAYOUT, die, units)
    expected = flat_counts(LAYOUT)

    # The workers inherit the read layout. One reads the DEF's nets while
    # the others take the layers, the largest first.
    tasks = [(index, box, TILES) for index in sorted(LAYOUT.layer_indexes(), key=lambda index: -expected[index])]
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        reading = pool.apply_async(read_nets, (args.def_path,))
        digesting = pool.map_async(layer_entry, tasks, chunksize=1)
        nets, routed, sections = reading.get()
        layers = layer_table(LAYOUT, digesting.get(), expected, layer_names(args.lyt))
    instances = instance_digest(die, components)
    return {
        "generated_by": f"{GENERATOR}, do not edit",
        "die": list(die),
        "def_units": units,
        "gds_dbu_um": LAYOUT.dbu,
        "tile_grid": list(TILES),
        "files": {"final.def": file_digest(args.def_path), "final.gds": file_digest(args.gds)},
        "instances": instances,
        "layers": layers,
        "nets": net_digest(nets, routed),
        "def_sections": sections,
    }, nets


def tile_place(key, die, grid):
    column, row = (int(part) for part in key.split(","))
    width = (die[2] - die[0]) / grid[0] / 1000.0
    height = (die[3] - die[1]) / grid[1] / 1000.0
    return (f"x {die[0] / 1000.0 + column * width:.1f}-{die[0] / 1000.0 + (column + 1) * width:.1f} um, "
            f"y {die[1] / 1000.0 + row * height:.1f}-{die[1] / 1000.0 + (row + 1) * height:.1f} um")


def changed_tiles(before, after):
    return [key for key in sorted(set(before) | set(after)) if before.get(key) != after.get(key)]


def differences(reference, current):
    found = []
    die, grid = reference["die"], reference["tile_grid"]
    if reference["die"] != current["die"]:
        found.append(f"die area {current['die']} against {reference['die']}")
    if reference["tile_grid"] != current["tile_grid"] or reference["def_units"] != current["def_units"]:
        found.append("tile grid or DEF units differ, so tiles are not compared")
        grid = None

    old, new = reference["instances"], current["instances"]
    if old["count"] != new["count"] or old["sha256"] != new["sha256"]:
        tiles = changed_tiles(old["tiles"], new["tiles"]) if grid else []
        where = "; ".join("unplaced" if key == "unplaced" else tile_place(key, die, grid) for key in tiles)
        found.append(f"instances: {new['count']} against {old['count']}, placements differ"
                     + (f" in {len(tiles)} tiles: {where}" if tiles else ""))

    for key in sorted(set(reference["layers"]) | set(current["layers"]),
                      key=lambda item: tuple(int(part) for part in item.split("/"))):
        before = reference["layers"].get(key)
        after = current["layers"].get(key)
        name = (before or after)["name"]
        if before is None or after is None:
            found.append(f"layer {key} {name}: {'missing' if after is None else 'not in the digest'}")
            continue
        if before["sha256"] == after["sha256"] and before["shapes"] == after["shapes"]:
            continue
        tiles = changed_tiles(before["tiles"], after["tiles"]) if grid else []
        where = "; ".join(tile_place(tile, die, grid) for tile in tiles[:8])
        more = f" and {len(tiles) - 8} more" if len(tiles) > 8 else ""
        found.append(f"layer {key} {name}: {after['shapes']} shapes against {before['shapes']}, "
                     f"shapes differ in {len(tiles)} of {grid[0] * grid[1] if grid else '?'} tiles: {where}{more}")

    for name in sorted(set(reference["def_sections"]) | set(current["def_sections"])):
        if reference["def_sections"].get(name) != current["def_sections"].get(name):
            found.append(f"DEF {name}: statements differ")

    old, new = reference["nets"], current["nets"]
    if old["count"] != new["count"]:
        found.append(f"nets: {new['count']} against {old['count']}")
    if old["sha256"] != new["sha256"]:
        buckets = [key for key in sorted(old["buckets"]) if old["buckets"][key] != new["buckets"].get(key)]
        shown = ", ".join(f"{key} ({new['buckets'][key]['nets']} nets)" for key in buckets[:16])
        more = f" and {len(buckets) - 16} more" if len(buckets) > 16 else ""
        found.append(f"nets: wiring or pins differ in {len(buckets)} of {BUCKETS} buckets: {shown}{more}")
    return found


def net_names(reference_def, nets, committed):
    lines = []
    reference = read_nets(reference_def)[0]
    reference_total = net_digest(reference, 0)["sha256"]
    if reference_total != committed["nets"]["sha256"]:
        lines.append(f"the nets of {reference_def} differ from the digest too, so the nets below "
                     f"are those that differ from that DEF")
    changed = sorted(key for key in nets.keys() & reference.keys() if nets[key] != reference[key])
    added = sorted(nets.keys() - reference.keys())
    removed = sorted(reference.keys() - nets.keys())
    for title, keys in (("differs from", changed), ("is not in", added), ("is missing against", removed)):
        for key in keys[:NAMES_SHOWN]:
            section, name = key.split(" ", 1)
            kind = "special net" if section == "SPECIALNETS" else "net"
            lines.append(f"{kind} {name}: {title} {reference_def}")
        if len(keys) > NAMES_SHOWN:
            lines.append(f"{len(keys) - NAMES_SHOWN} more nets {title} {reference_def}")
    return lines


# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# The first two-point segment of the net on the layer is moved across its
# direction by one track of that layer, in the DEF text and in the GDS, where
# the DEF reader drew it as a path of the same two points.
def move_wire(args):
    text = open(args.def_path).read()
    units = def_units(args.def_path)
    nets = re.search(r"^NETS \d+ ;", text, re.M)
    if not nets:
        fail(f"no NETS section in {args.def_path}")
    statement = re.compile(rf"^    - {re.escape(args.net)} .*?;$", re.M | re.S).search(text, nets.end())
    if not statement:
        fail(f"no net {args.net} in {args.def_path}")
    segment = re.search(rf"(?:\+ ROUTED|NEW) {args.layer} \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)",
                        statement.group(0))
    if not segment:
        fail(f"net {args.net} has no two-point segment on {args.layer}")
    x0, y0 = int(segment.group(1)), int(segment.group(2))
    horizontal = segment.group(4) == "*"
    axis = "Y" if horizontal else "X"
    tracks = re.search(rf"^TRACKS {axis} -?\d+ DO \d+ STEP (\d+) LAYER {args.layer} ;", text, re.M)
    if not tracks:
        fail(f"no {axis} tracks of {args.layer} in {args.def_path}")
    step = int(tracks.group(1))
    if horizontal:
        x1, y1 = int(segment.group(3)), y0
        moved = f"{segment.group(0).split('(')[0]}( {x0} {y0 + step} ) ( {x1} * )"
        shift = (0, step)
    else:
        x1, y1 = x0, int(segment.group(4))
        moved = f"{segment.group(0).split('(')[0]}( {x0 + step} {y0} ) ( * {y1} )"
        shift = (step, 0)
    begin = statement.start() + segment.start()
    bad_text = text[:begin] + moved + text[statement.start() + segment.end():]

    layout = load_gds(args.gds)
    scale = round(1.0 / (layout.dbu * units))
    layers = [key for key, name in layer_map(args.lyt).items() if name == args.layer]
    if len(layers) != 1:
        fail(f"the layer map names {len(layers)} layers {args.layer}")
    layer_index = layout.find_layer(*layers[0])
    if layer_index is None:
        fail(f"no layer {args.layer} in {args.gds}")
    ends = sorted([(x0 * scale, y0 * scale), (x1 * scale, y1 * scale)])
    found = [shape for shape in layout.top_cell().shapes(layer_index).each()
             if shape.is_path() and sorted((point.x, point.y) for point in shape.path.each_point()) == ends]
    if len(found) != 1:
        fail(f"{len(found)} paths of ({x0} {y0}) to ({x1} {y1}) on {args.layer} in {args.gds}")
    found[0].transform(db.Trans(shift[0] * scale, shift[1] * scale))

    os.makedirs(os.path.dirname(args.out_def) or ".", exist_ok=True)
    with open(args.out_def, "w") as out:
        out.write(bad_text)
    layout.write(args.out_gds)
    print(f"layout_digest: net {args.net} segment ({x0} {y0}) to ({x1} {y1}) on {args.layer} moved by "
          f"{step} ({'y' if horizontal else 'x'}, one track) in {args.out_def} and {args.out_gds}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("mode", choices=("write", "check", "move-wire"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--out")
    parser.add_argument("--name")
    parser.add_argument("--release")
    parser.add_argument("--commit")
    parser.add_argument("--digest")
    parser.add_argument("--reference-def")
    parser.add_argument("--net")
    parser.add_argument("--layer")
    parser.add_argument("--out-def")
    parser.add_argument("--out-gds")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    needed = {"write": ("out", "name", "release", "commit"), "check": ("digest",),
              "move-wire": ("net", "layer", "out_def", "out_gds")}[args.mode]
    for option in needed:
        if not getattr(args, option):
            parser.error(f"{args.mode} needs --{option.replace('_', '-')}")
    inputs = [args.def_path, args.gds, args.lyt] + [getattr(args, option) for option in ("digest", "reference_def")
                                                     if getattr(args, option)]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    try:
        if args.mode == "move-wire":
            move_wire(args)
            return
        current, nets = build(args)
    except (LayoutError, OSError) as error:
        fail(str(error))
    summary = (f"{current['instances']['count']} instances, {len(current['layers'])} layers, "
               f"{current['nets']['count']} nets ({current['nets']['routed']} routed)")

    if args.mode == "write":
        digest = {
            "generated_by": current.pop("generated_by"),
            "about": f"Digest of the release {args.release} layout {args.name}: every layer of the flattened "
                     f"GDS with its tiles, every net of the DEF in {BUCKETS} buckets by name, every "
                     f"placement and the DEF's other sections. make layout_digest_check holds a build's "
                     f"layout to it.",
            "design": args.name,
            "release": args.release,
            "release_commit": args.commit,
            "source": os.path.dirname(os.path.abspath(args.def_path)),
            **current,
        }
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as out:
            json.dump(digest, out, indent=1)
            out.write("\n")
        print(f"layout_digest: {summary} of {args.def_path} and {args.gds} in {args.out}")
        return

    reference = json.load(open(args.digest))
    print(f"layout_digest: {args.def_path} and {args.gds} against {args.digest} "
          f"(release {reference['release']}, commit {reference['release_commit']})")
    for name in ("final.def", "final.gds"):
        same = reference["files"][name] == current["files"][name]
        print(f"layout_digest: {name} is {'byte for byte the released file' if same else 'another file'}")
    found = differences(reference, current)
    if current["nets"]["sha256"] != reference["nets"]["sha256"]:
        if args.reference_def:
            found += net_names(args.reference_def, nets, reference)
        else:
            print("layout_digest: nets differ, and a --reference-def would name them")
    if found:
        for line in found:
            print(f"layout_digest: {line}")
        fail(f"{args.def_path} and {args.gds} differ from {args.digest} in {len(found)} items")
    print(f"layout_digest: {summary} equal to {args.digest}")


if __name__ == "__main__":
    main()
