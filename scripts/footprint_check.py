#!/usr/bin/env python3
# ============================================================================
# footprint_check.py : compact outline, keep-out and pins against their sources
# ============================================================================
"""usage: footprint_check.py --def LAYOUT.def --netlist 1_synth.v --lefs "CELLS.lef MACROS.lef ..."
        --settings flow/settings.tcl --released RELEASED.lef --pin-table PINS.csv
        [--lef BLOCK.lef] [--report FILE]

The outline is derived again from the synthesized netlist, the keep-out is
held to the released LEF, and the pins to the released LEF and the pin table.
A block LEF, when given, is held to the same targets as the layout. Exits 1
on any miss, or when an input cannot be read.
"""

import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from flowlib import read_settings  # noqa: E402

# ----------------------------------------------------------------------------
# Targets of the compact derivative
# ----------------------------------------------------------------------------
UTILIZATION    = 0.62          # of the free area
ASPECT         = 1.6           # W over H
ROW_NM         = 270
SITE_NM        = 54
DIE_MAX_UM2    = 16150.0
KEEPOUT_WIDTH  = 0.20          # of W, at least, and at least the released size
KEEPOUT_HEIGHT = 0.25          # of H
MACROS         = {"fakeregfile_64x64": 6, "fakeram7_64x256": 1}
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")
SCAN_SWAPPED   = re.compile(r"^DFFHQNx\d")
OFFSET_SLACK   = 0.5           # nm, offsets agree to the nm
NETLIST_WORDS  = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Unreadable(Exception):
    pass


class Checks:
    def __init__(self):
        self.rows = []

    def add(self, name, faults, detail):
        self.rows.append((name, not faults, faults[0] if faults else detail, faults))

    def text(self):
        lines = [f"{'check':<22} {'result':<6} detail"]
        lines += [f"{name:<22} {'pass' if ok else 'FAIL':<6} {detail}" for name, ok, detail, _ in self.rows]
        lines += [f"{name}: {fault}" for name, ok, _, faults in self.rows if not ok for fault in faults]
        return "\n".join(lines) + "\n"


def nm(text):
    return round(float(text) * 1000)


def um(value):
    return f"{value / 1000:.3f}"


def read_file(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_kit_lefs(paths):
    """Size in nm and class of every macro of the kit LEFs."""
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        for line in read_file(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["CLASS"] and words[1] == "BLOCK":
                blocks.add(name)
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (nm(words[1]), nm(words[3]))
    if not sizes:
        raise Unreadable(f"no macro sizes in {' '.join(paths)}")
    return sizes, blocks


def read_netlist(path, sizes):
    """Instances of each master in a flat netlist, every statement accounted for."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", read_file(path), flags=re.S)
    counts = {}
    for statement in text.split(";"):
        words = statement.split(None, 1)
        if not words or words[0] in NETLIST_WORDS:
            continue
        if words[0] not in sizes:
            raise Unreadable(f"{path}: statement '{statement.strip()[:60]}' names no cell of the LEFs")
        counts[words[0]] = counts.get(words[0], 0) + 1
    if not counts:
        raise Unreadable(f"{path}: no instances")
    return counts


def read_block_lef(path):
    """Outline, signal pins and obstructions of a block LEF, in nm."""
    size, pins, obs = None, {}, []
    macros = 0
    pin = use = layer = None
    in_obs = False
    for number, line in enumerate(read_file(path).splitlines(), 1):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros += 1
        elif words[0] == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            pin, use, layer = words[1], "SIGNAL", None
        elif words[0] == "OBS":
            in_obs, layer = True, None
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if len(words) != 5:
                raise Unreadable(f"{path}:{number}: RECT without four numbers")
            rect = tuple(nm(word) for word in words[1:5])
            if in_obs:
                obs.append((layer, rect))
            elif pin and use == "SIGNAL":
                if pin in pins:
                    raise Unreadable(f"{path}: pin {pin} has more than one shape")
                pins[pin] = (layer, rect)
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words == ["END"] and in_obs:
            in_obs = False
    if macros != 1 or size is None or not pins:
        raise Unreadable(f"{path}: not one block macro with an outline and signal pins")
    return {"size": size, "pins": pins, "obs": obs}


def def_entries(text, section, path):
    """Statements of a DEF section, each as one line of words."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"{path}: no {section} section")
    return [" ".join(entry.split()) for entry in match.group(1).split(";") if entry.strip()]


def read_def(path):
    """Outline, rows, blockages and signal pins of a DEF, in nm from the die's southwest corner."""
    text = read_file(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = 1000 / int(units.group(1))
    points = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    if len(points) != 4:
        raise Unreadable(f"{path}: DIEAREA is not a rectangle")
    x0, y0 = points[0], points[1]

    def place(x, y):
        return round((int(x) - x0) * scale), round((int(y) - y0) * scale)

    size = place(points[2], points[3])
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise Unreadable(f"{path}: no rows, or a ROW line that cannot be read")
    row_ys = {place(row[0], row[1])[1] for row in rows}
    steps = {round(int(row[4]) * scale) for row in rows}

    blockages = []
    for entry in def_entries(text, "BLOCKAGES", path):
        kind = re.match(r"- (LAYER (\S+)|PLACEMENT)", entry)
        if not kind or "POLYGON" in entry:
            raise Unreadable(f"{path}: blockage '{entry[:60]}' cannot be read")
        soft = "+ SOFT" in entry or "+ PARTIAL" in entry
        for corners in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            rect = place(*corners[:2]) + place(*corners[2:])
            blockages.append((kind.group(2) or "placement", soft, rect))

    pins = {}
    for entry in def_entries(text, "PINS", path):
        name = entry.split()[1]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        at = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not at:
            raise Unreadable(f"{path}: pin {name} has not one shape and one place")
        if at.group(3) != "N":
            raise Unreadable(f"{path}: pin {name} has orientation {at.group(3)}, which is not read")
        layer, dx0, dy0, dx1, dy1 = shapes[0]
        x, y = place(at.group(1), at.group(2))
        pins[name] = (layer, (x + round(int(dx0) * scale), y + round(int(dy0) * scale),
                              x + round(int(dx1) * scale), y + round(int(dy1) * scale)))
    return {"size": size, "rows": len(row_ys), "steps": steps, "blockages": blockages, "pins": pins}


def read_pin_table(path):
    rows = [line for line in read_file(path).splitlines() if line and not line.startswith("#")]
    table = {}
    for row in csv.DictReader(rows):
        try:
            table[row["pin"]] = (row["edge"], row["layer"], nm(row["released_um"]), nm(row["compact_um"]),
                                 row["moved"])
        except (KeyError, TypeError, ValueError):
            raise Unreadable(f"{path}: row {row} cannot be read")
    if not table:
        raise Unreadable(f"{path}: no pins")
    return table


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def edge_and_offset(rect, size):
    """Edge of a pin shape and the offset of its centre from the southwest corner."""
    x0, y0, x1, y1 = rect
    if x0 <= 0:
        return "west", (y0 + y1) / 2
    if x1 >= size[0]:
        return "east", (y0 + y1) / 2
    if y0 <= 0:
        return "south", (x0 + x1) / 2
    if y1 >= size[1]:
        return "north", (x0 + x1) / 2
    return "none", 0


def corner_of_blockages(blockages, size):
    """Keep-out held by a hard placement blockage and a blockage on every
    blocked layer, each holding the northeast corner."""
    width, height = size
    x0, y0, missing = 0, 0, []
    for kind in ("placement",) + BLOCKED_LAYERS:
        boxes = [rect for name, soft, rect in blockages
                 if name == kind and not soft and rect[2] >= width and rect[3] >= height]
        if not boxes:
            missing.append(kind)
            continue
        largest = max(boxes, key=lambda rect: (width - rect[0]) * (height - rect[1]))
        x0, y0 = max(x0, largest[0]), max(y0, largest[1])
    return (x0, y0), missing


def corner_of_obstructions(obs, size):
    """Northeast corner that the OBS shapes leave free, on every layer."""
    width, height = size
    x0 = max((rect[2] for _, rect in obs if rect[3] >= height), default=0)
    y0 = max((rect[3] for _, rect in obs if rect[2] >= width), default=0)
    inside = sorted({layer for layer, rect in obs if rect[2] > x0 and rect[3] > y0})
    layers = {layer for layer, _ in obs}
    faults = [f"no OBS on {layer}" for layer in BLOCKED_LAYERS if layer not in layers]
    return (x0, y0), faults + [f"OBS on {layer} inside the corner" for layer in inside]


# ----------------------------------------------------------------------------
# Checks of one view
# ----------------------------------------------------------------------------
def check_view(checks, label, view, derived, released, table):
    width, height = view["size"]
    rows, sites = derived

    # Outline
    faults = []
    if height % ROW_NM or width % SITE_NM:
        faults.append(f"{um(width)} x {um(height)} um is not whole sites and rows")
    elif (height // ROW_NM, width // SITE_NM) != (rows, sites):
        faults.append(f"{height // ROW_NM} rows x {width // SITE_NM} sites, derived {rows} x {sites}")
    if "rows" in view and (view["rows"] != rows or view["steps"] != {SITE_NM}):
        faults.append(f"{view['rows']} rows of site steps {sorted(view['steps'])} nm, derived {rows} rows of {SITE_NM}")
    checks.add(f"{label} outline", faults, f"{rows} rows x {sites} sites, {um(width)} x {um(height)} um, as derived")
    area = width * height / 1e6
    checks.add(f"{label} die area", [f"{area:.1f} um2 is over {DIE_MAX_UM2:.0f} um2"] if area > DIE_MAX_UM2 else [],
               f"{area:.1f} um2, ceiling {DIE_MAX_UM2:.0f} um2")

    # Keep-out
    if "blockages" in view:
        corner, faults = corner_of_blockages(view["blockages"], view["size"])
        faults = [f"no hard blockage on {kind} at the northeast corner" for kind in faults]
    else:
        corner, faults = corner_of_obstructions(view["obs"], view["size"])
    keep = (width - corner[0], height - corner[1])
    share = (KEEPOUT_WIDTH * width, KEEPOUT_HEIGHT * height)
    if keep[0] < released["keepout"][0] or keep[1] < released["keepout"][1]:
        faults.append(f"{um(keep[0])} x {um(keep[1])} um is under the released "
                      f"{um(released['keepout'][0])} x {um(released['keepout'][1])} um")
    if keep[0] < share[0] or keep[1] < share[1]:
        faults.append(f"{um(keep[0])} x {um(keep[1])} um is under 0.2 W by 0.25 H, "
                      f"{share[0] / 1000:.4f} x {share[1] / 1000:.4f} um")
    checks.add(f"{label} keep-out", faults,
               f"{um(keep[0])} x {um(keep[1])} um from ({um(corner[0])}, {um(corner[1])}), at least the released "
               f"{um(released['keepout'][0])} x {um(released['keepout'][1])} and 0.2 W by 0.25 H "
               f"{share[0] / 1000:.4f} x {share[1] / 1000:.4f}")

    # Pins
    pins = {name: (layer,) + edge_and_offset(rect, view["size"]) for name, (layer, rect) in view["pins"].items()}
    missing = sorted(set(released["pins"]) - set(pins))
    extra = sorted(set(pins) - set(released["pins"]))
    checks.add(f"{label} pin names", [f"missing {name}" for name in missing] + [f"extra {name}" for name in extra],
               f"{len(pins)} signal pins, the released names")

    common = sorted(set(pins) & set(released["pins"]))
    faults = [f"{name} on {pins[name][1]} {pins[name][0]}, released {released['pins'][name][1]} "
              f"{released['pins'][name][0]}" for name in common if pins[name][:2] != released["pins"][name][:2]]
    counts = ", ".join(f"{edge} {sum(1 for pin in pins.values() if pin[1] == edge)}" for edge in ("west", "east", "south"))
    checks.add(f"{label} pin edges", faults, f"{counts}, edges and layers as released")

    faults = []
    for edge in ("west", "east", "south", "north"):
        def order(places):
            return [name for name in sorted(common, key=lambda name: (places[name][2], name)) if places[name][1] == edge]
        here, there = order(pins), order(released["pins"])
        for index, (name, wanted) in enumerate(zip(here, there)):
            if name != wanted:
                faults.append(f"{edge} edge has {name} at place {index + 1}, the released LEF {wanted}")
                break
    checks.add(f"{label} pin order", faults, "the released order along every edge")

    faults = []
    for name in common:
        if name not in table:
            faults.append(f"{name} is not in the pin table")
        elif abs(pins[name][2] - table[name][3]) > OFFSET_SLACK:
            faults.append(f"{name} at {pins[name][2] / 1000:.4f} um, table {um(table[name][3])} um")
    moved = sum(1 for name in common if name in table and table[name][4] == "yes")
    checks.add(f"{label} pin offsets", faults, f"{len(common)} pins at the table's offsets to the nm, {moved} moved")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", help="the compact block LEF, held to the same targets")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", required=True, help="kit LEFs of the cells and macros")
    parser.add_argument("--settings", required=True, help="settings with scan_flop_map")
    parser.add_argument("--released", required=True, help="the released block LEF")
    parser.add_argument("--pin-table", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    checks = Checks()

    try:
        sizes, blocks = read_kit_lefs(args.lefs.split())
        counts = read_netlist(args.netlist, sizes)
        if not os.path.isfile(args.settings):
            raise Unreadable(f"{args.settings}: no such file")
        pairs = read_settings(args.settings).get("scan_flop_map", [])
        scan_map = dict(zip(pairs[0::2], pairs[1::2]))
        if not scan_map:
            raise Unreadable(f"{args.settings}: no scan_flop_map")
        released = read_block_lef(args.released)
        table = read_pin_table(args.pin_table)
        views = [("def", read_def(args.def_file))]
        if args.lef:
            views.append(("lef", read_block_lef(args.lef)))
    except Unreadable as error:
        sys.exit(f"footprint_check: cannot read {error}")

    # ------------------------------------------------------------------------
    # Outline derived from the netlist
    # ------------------------------------------------------------------------
    faults = []
    macros = {master: count for master, count in counts.items() if master in blocks}
    if macros != MACROS:
        faults.append(f"macros {macros}, expected {MACROS}")
    unswapped = sorted(master for master in counts if SCAN_SWAPPED.match(master) and master not in scan_map)
    faults += [f"{master} has no scan twin in scan_flop_map" for master in unswapped]
    faults += [f"{twin}, the scan twin of {master}, is in no LEF" for master, twin in scan_map.items()
               if master in counts and twin not in sizes]
    cells = sum(count for master, count in counts.items() if master not in blocks)
    cell_area = sum(count * math.prod(sizes.get(scan_map.get(master, master), (0, 0)))
                    for master, count in counts.items() if master not in blocks) / 1e6
    macro_area = sum(count * math.prod(sizes[master]) for master, count in macros.items()) / 1e6

    corner, corner_faults = corner_of_obstructions(released["obs"], released["size"])
    faults += [f"released LEF: {fault}" for fault in corner_faults]
    released["keepout"] = (released["size"][0] - corner[0], released["size"][1] - corner[1])
    keep_area = math.prod(released["keepout"]) / 1e6
    die_area = cell_area / UTILIZATION + macro_area + keep_area
    rows = round(math.sqrt(die_area / ASPECT) * 1000 / ROW_NM)
    sites = round(ASPECT * rows * ROW_NM / SITE_NM)
    checks.add("derivation", faults,
               f"{cells} cells of {cell_area:.1f} um2 after the scan swap, {sum(macros.values())} macros of "
               f"{macro_area:.1f} um2, keep-out {keep_area:.1f} um2: {die_area:.1f} um2 at {UTILIZATION:.0%} "
               f"gives {rows} rows x {sites} sites")

    # ------------------------------------------------------------------------
    # Pin table against the released LEF
    # ------------------------------------------------------------------------
    released["pins"] = {name: (layer,) + edge_and_offset(rect, released["size"])
                        for name, (layer, rect) in released["pins"].items()}
    faults = [f"{name} of the released LEF is not in the table" for name in sorted(set(released["pins"]) - set(table))]
    faults += [f"{name} of the table is not in the released LEF" for name in sorted(set(table) - set(released["pins"]))]
    for name in sorted(set(table) & set(released["pins"])):
        edge, layer, offset, place, moved = table[name]
        layer_there, edge_there, offset_there = released["pins"][name]
        if (edge, layer) != (edge_there, layer_there) or abs(offset - offset_there) > OFFSET_SLACK:
            faults.append(f"{name} {edge} {layer} {um(offset)} um, released {edge_there} {layer_there} "
                          f"{offset_there / 1000:.4f} um")
        if (moved == "yes") != (place != offset) or moved not in ("yes", "no"):
            faults.append(f"{name} marked moved {moved} at {um(place)} um, released {um(offset)} um")
    checks.add("pin table", faults, f"{len(table)} pins, edges, layers and released offsets as the released LEF")

    for label, view in views:
        check_view(checks, label, view, (rows, sites), released, table)

    text = checks.text()
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    failed = [row for row in checks.rows if not row[1]]
    if failed:
        sys.exit(f"footprint_check: {len(failed)} of {len(checks.rows)} checks failed")
    print(f"footprint_check: all {len(checks.rows)} checks passed")


if __name__ == "__main__":
    main()
