#!/usr/bin/env python3
# ============================================================================
# base_digest.py : digest of a layout's placements and base layers
# ============================================================================
"""usage: base_digest.py --def FINAL.def --gds FINAL.gds --lyt TECH.lyt --routing M2-M7
           [--out DIGEST.json] [--check DIGEST.json] [--all-layers] [--name NAME]

Run with a Python that has the klayout module. The base of a metal-only
change is every instance's master, place and orientation, and every GDS layer
except the signal routing metals and the cuts that a route can use. With
--routing M2-M7 those are M2 to M7 and V1 to V6, V1 being the cut from the
cells' M1 pins to M2. M1 (cell pins and rails), the cell layers, and V7, M8,
V8 and M9 (the supply grid above the top signal layer) stay in the base.

--out writes the digest. --check compares it with a digest file and exits 1
when the instances or a base layer differ. --all-layers also digests the
routing layers, for comparing two layouts of one design.
"""

import argparse
import hashlib
import json
import os
import re
import sys

import klayout.db as db

GENERATOR = "scripts/base_digest.py (make GRADE=NAME metal_digest)"
TILES     = (8, 5)
MASK      = (1 << 128) - 1


def blake(text):
    return int.from_bytes(hashlib.blake2b(text.encode(), digest_size=16).digest(), "big")


# ----------------------------------------------------------------------------
# Layer names of the kit
# ----------------------------------------------------------------------------
# The technology file's LEF/DEF layer map names each GDS layer (M1 : 19/0).
def layer_map(lyt_path):
    text = open(lyt_path).read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        sys.exit(f"base_digest: no LEF/DEF layer map in {lyt_path}")
    names = {}
    for entry in re.findall(r"'([^']+)'", found.group(1)):
        name, spec = (part.strip() for part in entry.split(":"))
        layer, datatype = (int(value) for value in spec.split("/"))
        names[(layer, datatype)] = name
    return names


# The layer properties file beside it names the cell layers too (fin drawing).
def layer_titles(lyt_path):
    text = open(lyt_path).read()
    found = re.search(r"<layer-properties_file>(.*?)</layer-properties_file>", text)
    titles = {}
    if not found:
        return titles
    path = os.path.join(os.path.dirname(lyt_path), found.group(1).strip())
    if not os.path.isfile(path):
        return titles
    properties = open(path).read()
    for title, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+)/(\d+)@", properties):
        titles[(int(layer), int(datatype))] = " ".join(title.split()[3:])
    return titles


def routing_layer_numbers(routing, names):
    low, high = (int(part.lstrip("M")) for part in routing.split("-"))
    wanted = {f"M{level}" for level in range(low, high + 1)}
    wanted |= {f"V{level}" for level in range(low - 1, high)}
    numbers = {layer for (layer, datatype), name in names.items() if name in wanted}
    missing = wanted - set(names.values())
    if missing:
        sys.exit(f"base_digest: the layer map has no {', '.join(sorted(missing))}")
    return sorted(wanted, key=lambda name: (name[0], int(name[1:]))), numbers


# ----------------------------------------------------------------------------
# Instances from the DEF
# ----------------------------------------------------------------------------
def read_components(def_path):
    die = None
    components = []
    inside = False
    statement = []
    with open(def_path) as source:
        for line in source:
            if die is None and line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            words = text.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if place:
                x, y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            else:
                x, y, orient = None, None, "UNPLACED"
            components.append((words[1], words[2], x, y, orient))
    if die is None or not components:
        sys.exit(f"base_digest: no die area or no components in {def_path}")
    return die, components


def instance_digest(die, components):
    x0, y0, x1, y1 = die
    columns, rows = TILES
    tiles = {}
    total = hashlib.sha256()
    for name, master, x, y, orient in sorted(components):
        line = f"{name} {master} {x} {y} {orient}\n"
        total.update(line.encode())
        if x is None:
            key = "unplaced"
        else:
            column = min(columns - 1, max(0, (x - x0) * columns // max(1, x1 - x0)))
            row = min(rows - 1, max(0, (y - y0) * rows // max(1, y1 - y0)))
            key = f"{column},{row}"
        tiles.setdefault(key, hashlib.sha256()).update(line.encode())
    return {
        "count": len(components),
        "sha256": total.hexdigest(),
        "tiles": {key: tiles[key].hexdigest() for key in sorted(tiles)},
        "tile_grid": list(TILES),
        "die": list(die),
    }


# ----------------------------------------------------------------------------
# Layers of the GDS
# ----------------------------------------------------------------------------
# A layer that the router's via cells draw on (M1 under every V1) is
# digested as its merged geometry, since a via enclosure inside a pin leaves
# the mask as it was. Every other layer is digested by placement: each cell's
# own shapes and every placement of every cell that has shapes there, which
# changes with any shape or placement and needs no flattening.
def shape_text(shape):
    if shape.is_text():
        return None
    polygon = shape.polygon
    return None if polygon is None else str(polygon)


def layer_digests(layout, wanted):
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"base_digest: {len(top_cells)} top cells in the GDS")
    top = top_cells[0]
    via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")}

    placements = {}
    for inst in top.each_inst():
        array = inst.cell_inst
        text = f"{array.trans} {array.a} {array.b} {array.na} {array.nb}"
        count = max(1, array.na) * max(1, array.nb) if array.is_regular_array() else 1
        entry = placements.setdefault(inst.cell_index, [0, 0])
        entry[0] = (entry[0] + blake(text)) & MASK
        entry[1] += count

    memo = {}

    def cell_layer(index, layer_index):
        key = (index, layer_index)
        if key in memo:
            return memo[key]
        cell = layout.cell(index)
        value, shapes = 0, 0
        for shape in cell.shapes(layer_index).each():
            text = shape_text(shape)
            if text is not None:
                value = (value + blake(text)) & MASK
                shapes += 1
        for inst in cell.each_inst():
            child, child_shapes = cell_layer(inst.cell_index, layer_index)
            if child_shapes:
                array = inst.cell_inst
                value = (value + blake(f"{child:032x} {array.trans} {array.a} {array.b} {array.na} {array.nb}")) & MASK
                shapes += child_shapes
        memo[key] = (value, shapes)
        return memo[key]

    results = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        if not wanted(key):
            continue
        drawn_by_vias = any(cell_layer(index, layer_index)[1] for index in via_cells)
        if drawn_by_vias:
            region = db.Region(top.begin_shapes_rec(layer_index))
            region.merge()
            digest = hashlib.sha256()
            count = 0
            for polygon in region.each():
                digest.update(str(polygon).encode())
                count += 1
            results[key] = {"method": "merged", "polygons": count, "digest": digest.hexdigest()}
            continue
        value, shapes = 0, 0
        for shape in top.shapes(layer_index).each():
            text = shape_text(shape)
            if text is not None:
                value = (value + blake(text)) & MASK
                shapes += 1
        for index, (placed, count) in placements.items():
            cell_value, cell_shapes = cell_layer(index, layer_index)
            if cell_shapes:
                value = (value + blake(f"{cell_value:032x} {placed:032x}")) & MASK
                shapes += cell_shapes * count
        if shapes:
            results[key] = {"method": "placed", "shapes": shapes, "digest": f"{value:032x}"}
    return results


# ----------------------------------------------------------------------------
# Digest and check
# ----------------------------------------------------------------------------
def build(args):
    names = layer_map(args.lyt)
    titles = layer_titles(args.lyt)
    routing_names, routing_numbers = routing_layer_numbers(args.routing, names)
    die, components = read_components(args.def_path)
    layout = db.Layout()
    layout.read(args.gds)

    def wanted(key):
        return args.all_layers or key[0] not in routing_numbers

    layers = {}
    for (layer, datatype), entry in sorted(layer_digests(layout, wanted).items()):
        entry = dict(entry)
        entry["name"] = names.get((layer, datatype)) or titles.get((layer, datatype), "")
        entry["base"] = layer not in routing_numbers
        layers[f"{layer}/{datatype}"] = entry
    return {
        "generated_by": f"{GENERATOR}, do not edit",
        "design": args.name or os.path.basename(os.path.dirname(os.path.abspath(args.def_path))),
        "routing_layers": routing_names,
        "instances": instance_digest(die, components),
        "layers": layers,
    }


def differences(reference, current):
    found = []
    old, new = reference["instances"], current["instances"]
    if old["count"] != new["count"]:
        found.append(f"instances: {new['count']} against {old['count']}")
    if old["sha256"] != new["sha256"]:
        tiles = sorted(set(old["tiles"]) | set(new["tiles"]))
        changed = [key for key in tiles if old["tiles"].get(key) != new["tiles"].get(key)]
        width = (old["die"][2] - old["die"][0]) / old["tile_grid"][0] / 1000.0
        height = (old["die"][3] - old["die"][1]) / old["tile_grid"][1] / 1000.0
        where = []
        for key in changed:
            if key == "unplaced":
                where.append("unplaced")
                continue
            column, row = (int(part) for part in key.split(","))
            where.append(f"x {column * width:.1f}-{(column + 1) * width:.1f} um, "
                         f"y {row * height:.1f}-{(row + 1) * height:.1f} um")
        found.append(f"instances differ in master, place or orientation, in {len(changed)} tiles: "
                     + "; ".join(where))
    for key in sorted(set(reference["layers"]) | set(current["layers"])):
        before = reference["layers"].get(key)
        after = current["layers"].get(key)
        if before is not None and not before.get("base", True):
            continue
        if after is not None and not after.get("base", True):
            continue
        if before is None or after is None:
            name = (before or after)["name"]
            found.append(f"layer {key} {name}: {'missing' if after is None else 'not in the digest'}")
        elif before["digest"] != after["digest"]:
            found.append(f"layer {key} {before['name']}: shapes differ")
    return found


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--routing", required=True)
    parser.add_argument("--name", default="")
    parser.add_argument("--all-layers", action="store_true")
    parser.add_argument("--out")
    parser.add_argument("--check")
    args = parser.parse_args()
    if not args.out and not args.check:
        parser.error("--out or --check is needed")

    for path in (args.def_path, args.gds, args.lyt) + ((args.check,) if args.check else ()):
        if not os.path.isfile(path):
            sys.exit(f"base_digest: {path} is missing")

    current = build(args)
    base_layers = sum(1 for entry in current["layers"].values() if entry["base"])

    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as out:
            json.dump(current, out, indent=1, sort_keys=True)
            out.write("\n")
        print(f"base_digest: {current['instances']['count']} instances and {base_layers} base layers "
              f"of {args.def_path} and {args.gds} in {args.out}")
    if not args.check:
        return

    reference = json.load(open(args.check))
    found = differences(reference, current)
    if found:
        for line in found:
            print(f"base_digest: {line}")
        sys.exit(f"base_digest: {args.def_path} and {args.gds} differ from {args.check} "
                 f"in {len(found)} items")
    print(f"base_digest: {current['instances']['count']} instances and {base_layers} base layers "
          f"equal to {args.check}")


if __name__ == "__main__":
    main()
