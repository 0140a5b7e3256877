# ============================================================================
# check_layout.py : placed design against the floorplan and scan targets
# ============================================================================
"""Run in OpenROAD's Python:

    openroad -python -exit scripts/check_layout.py --def PLACED.def --plan PLAN.tcl
        --sync SYNC_LIST --lefs "TECH.lef CELLS.lef ..." [--settings flow/settings.tcl ...]
        [--targets released|compact] [--macro-gates] [--spares 3_SPARES.txt] [--spares-used USED.txt]
        [--report FILE]

Each --settings file is read over the ones before it, and --targets compact
holds the layout to the compact derivative's targets. --macro-gates holds
every macro clock pin to its own clock gate, as the low-power derivative
gates them. Exits 1 when any
target is missed, or when the layout or a file cannot be read.
"""

import argparse
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from flowlib import read_settings  # noqa: E402

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------
UTILIZATION        = 0.54      # start, cells over core less keep-out and macros
UTILIZATION_SLACK  = 0.01
REGION_DENSITY_MAX = 0.65      # every floorplan region after placement
ASPECT             = 1.6       # W over H
KEEPOUT_WIDTH      = 0.20      # of W, northeast corner
KEEPOUT_HEIGHT     = 0.25      # of H
BAND_WEST          = 0.15      # macro band along the north edge, shares of W
BAND_EAST          = 0.78
CHANNEL_MIN        = 14.0      # um between the banks of one pair
SCAN_CHAINS        = 16
SCAN_LENGTH_MAX    = 600
SCAN_DOMAINS       = ("core_clk", "hclk")
SIGNAL_LAYERS      = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
SUPPLY_PIN_LAYERS  = ("M8", "M9")
EDGE_LAYERS        = {"west": ("M4", "M6"), "east": ("M4", "M6"), "south": ("M5", "M7")}
ALLOWED_ORIENTS    = ("R0", "MY", "MX", "R180")
BANK_UNITS         = ("u_accum_x", "u_accum_y", "u_accum_c")
REGFILE            = "fakeregfile_64x64"
PHASOR             = "fakeram7_64x256"
PHASOR_PATH        = "u_search.u_phasor"
TAP_MASTER_PREFIX  = "TAPCELL"
SCAN_FLOP_PREFIX   = "SDFH"
SNAP               = 0.06      # um, for placements that are snapped to a grid
ROW_HEIGHT         = 0.27      # um, the keep-out edge is grown to whole rows

# Spare cells: pitch by region, one group in each bank channel of the band,
# and the functions of one group besides its scan flop
SPARE_PITCHES      = {"control": 12.0, "tone_loops": 12.0, "lanes": 25.0, "front_end": 25.0}
SPARE_BAND_REGION  = "macro_band"
SPARE_FUNCTIONS    = {"NAND2": 2, "NOR2": 2, "NAND3": 1, "NOR3": 1, "INV": 2, "XOR2": 1, "XNOR2": 1,
                      "AOI22": 1, "OAI22": 1, "BUF": 1, "TIEHI": 1, "TIELO": 1}
SPARE_BUFFER       = "BUFx4f"
SPARE_VT_SUFFIX    = "_ASAP7_75t_L"
SPARE_STATUSES     = ("FIRM", "FIXED")
SPARE_PLACE_SLACK  = 0.0005    # um, the stage's listing has three decimals
SPARE_PREFIX       = "spare_"
SPARE_NAME         = re.compile(r"^(spare_([a-z_]+?)_(\d{2}))_(\w+)$")

# Macro clock gates of the low-power derivative: the gate of each macro clock
# pin, beside the macro in its wrapper, by pin name
MACRO_GATES        = {"rclk": "u_gate_rclk", "wclk": "u_gate_wclk", "clk": "u_gate_clk"}
MACRO_GATE_CELL    = "u_icg"
GATE_PREFIX        = "ICG"
CLOCK_BUFFER_PREFIXES = ("BUF", "HB")

# ----------------------------------------------------------------------------
# Targets of the compact derivative
# ----------------------------------------------------------------------------
# These replace the released values above under --targets compact. The
# keep-out keeps the released size in sites and rows, or 0.2 W by 0.25 H of
# the compact outline where that is larger, and every region keeps the
# released count of spare groups.
COMPACT_TARGETS = {
    "UTILIZATION":        0.62,
    "REGION_DENSITY_MAX": 0.73,
    "SPARE_PITCHES":      {"control": 12.0, "tone_loops": 11.0, "lanes": 25.0, "front_end": 24.0},
}
KEEPOUT_SITES      = 629
KEEPOUT_ROWS       = 99
SITE_WIDTH         = 0.054     # um
SPARE_GROUPS       = {"control": 10, "tone_loops": 12, "lanes": 12, "front_end": 9, "macro_band": 3}


class Checks:
    def __init__(self):
        self.rows = []

    def add(self, name, ok, detail, faults=()):
        self.rows.append((name, bool(ok), detail, list(faults)))

    def failed(self):
        return [row for row in self.rows if not row[1]]

    def text(self):
        lines = [f"{'check':<28} {'result':<6} detail"]
        for name, ok, detail, _ in self.rows:
            lines.append(f"{name:<28} {'pass' if ok else 'FAIL':<6} {detail}")
        # Every fault of a failed check, where the row shows only the first
        for name, ok, _, faults in self.rows:
            if not ok:
                lines += [f"{name}: {fault}" for fault in faults]
        return "\n".join(lines) + "\n"


def read_plan(path):
    text = open(path).read()
    regions = {}
    match = re.search(r"set plan_regions \{(.*?)\n\}", text, re.S)
    if not match:
        sys.exit(f"check_layout: no plan_regions in {path}")
    for line in match.group(1).strip().splitlines():
        words = line.replace("{", " ").replace("}", " ").split()
        regions[words[0]] = tuple(float(value) for value in words[1:5])
    return regions


def read_sync_list(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def cell_area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def spare_group(name):
    match = SPARE_NAME.match(name)
    return match.group(1) if match else None


def read_spare_listing(path):
    """The spare stage's listing: instance, master, x and y in um, orient."""
    places = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 5:
            sys.exit(f"check_layout: {path} line {number} is not 'instance master x y orient'")
        places[words[0]] = (words[1], float(words[2]), float(words[3]), words[4])
    if not places:
        sys.exit(f"check_layout: {path} lists no spare")
    return places


def expected_groups(regions, settings):
    """Groups of each region, as the spare stage lays its grid."""
    counts = {}
    pitches = settings.get("spare_pitches", [])
    for region, pitch in zip(pitches[0::2], pitches[1::2]):
        if region not in regions:
            sys.exit(f"check_layout: spare region {region} is not in the plan")
        x0, y0, x1, y1 = regions[region]
        columns = max(1, math.ceil((x1 - x0) / float(pitch) - 1e-6))
        rows = max(1, math.ceil((y1 - y0) / float(pitch) - 1e-6))
        counts[region] = columns * rows
    counts[SPARE_BAND_REGION] = len(settings.get("fp_bank_pairs", []))
    return counts


def cell_function(master):
    """NAND2 of NAND2x1_ASAP7_75t_L, BUF of BUFx4f_ASAP7_75t_L"""
    match = re.match(r"([A-Z0-9]+?)x\d", master)
    return match.group(1) if match else master


def wire_points(wire):
    """Points of a routed wire, each with the routing layer it lies on."""
    points = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return points
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            layer = decoder.getLayer()
            x, y = decoder.getPoint()[:2]
            points.append((x, y, layer.getName() if layer is not None else ""))


def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "INV", "HB"))


def clock_port(iterm):
    """Port that clocks a pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("ICG"):
            iterm = inst.findITerm("CLK")
        else:
            inputs = [pin for pin in inst.getITerms() if pin.isInputSignal()]
            if len(inputs) != 1:
                return None
            iterm = inputs[0]
    return None


def macro_gate_faults(macros):
    """Each macro clock pin must be driven from the gate named for it in the
    macro's wrapper, through buffers alone. Returns the faults, and the count
    of pins with the fewest and most buffers on a chain."""
    faults = []
    lengths = []
    for macro in macros:
        wrapper = macro.getName().rpartition(".")[0]
        # The kit's macro views give their clock pins no CLOCK use, so the
        # pins are known by name.
        for iterm in macro.getITerms():
            gate = MACRO_GATES.get(iterm.getMTerm().getName())
            if gate is None:
                continue
            pin = f"{macro.getName()}/{iterm.getMTerm().getName()}"
            wanted = f"{wrapper}.{gate}.{MACRO_GATE_CELL}"
            buffers = 0
            net = iterm.getNet()
            driver = None
            while net is not None and buffers <= 64:
                if net.getBTerms():
                    break
                drivers = [other for other in net.getITerms() if other.isOutputSignal()]
                if len(drivers) != 1:
                    break
                driver = drivers[0].getInst()
                if not driver.getMaster().getName().startswith(CLOCK_BUFFER_PREFIXES):
                    break
                buffers += 1
                inputs = [other for other in driver.getITerms() if other.isInputSignal()]
                net = inputs[0].getNet() if len(inputs) == 1 else None
                driver = None
            if net is None:
                faults.append(f"{pin} is reached from no driver")
            elif net.getBTerms():
                faults.append(f"{pin} is reached from port {net.getBTerms()[0].getName()} on net "
                              f"{net.getName()}, not from {wanted}")
            elif driver is None:
                faults.append(f"{pin} is on net {net.getName()}, driven by no single cell, not from {wanted}")
            elif driver.getName() != wanted or not driver.getMaster().getName().startswith(GATE_PREFIX):
                faults.append(f"{pin} is driven from {driver.getName()} ({driver.getMaster().getName()}) "
                              f"on net {net.getName()}, not from {wanted}")
            else:
                lengths.append(buffers)
    if not lengths and not faults:
        faults.append("no macro clock pin")
    return faults, (len(lengths), min(lengths, default=0), max(lengths, default=0))


def scan_successors(net):
    """Scan flops whose SI a net reaches, through buffers, and the ports it drives."""
    flops, ports = [], []
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                flops.append(inst)
            elif is_buffer(inst):
                pending += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal()]
    return flops, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--sync", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--settings", action="append", help="settings file, read over the ones before it")
    parser.add_argument("--targets", choices=("released", "compact"), default="released")
    parser.add_argument("--macro-gates", action="store_true",
                        help="every macro clock pin is driven from its own clock gate through buffers alone")
    parser.add_argument("--spares", help="the spare stage's listing of every spare and its place")
    parser.add_argument("--spares-used", help="spares that a metal-only ECO wired in, one a line")
    parser.add_argument("--report")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    for lef in args.lefs.split():
        odb.read_lef(db, lef)
    if odb.read_def(db.getTech(), args.def_file) is None or db.getChip() is None:
        sys.exit(f"check_layout: cannot read {args.def_file}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    regions = read_plan(args.plan)
    compact = args.targets == "compact"
    if compact:
        globals().update(COMPACT_TARGETS)
    settings = {}
    for path in args.settings or ["flow/settings.tcl"]:
        if not os.path.isfile(path):
            sys.exit(f"check_layout: cannot read {path}")
        settings.update(read_settings(path))
    sync_paths = read_sync_list(args.sync)
    checks = Checks()

    die = box_um(block.getDieArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    keep_width, keep_height = KEEPOUT_WIDTH * width, KEEPOUT_HEIGHT * height
    if compact:
        keep_width = max(keep_width, KEEPOUT_SITES * SITE_WIDTH)
        keep_height = max(keep_height, KEEPOUT_ROWS * ROW_HEIGHT)
    keepout = (die[2] - keep_width, die[3] - keep_height, die[2], die[3])

    # ------------------------------------------------------------------------
    # Flow settings
    # ------------------------------------------------------------------------
    wanted = {
        "fp_utilization": UTILIZATION, "fp_aspect": ASPECT, "fp_keepout_width": KEEPOUT_WIDTH,
        "fp_keepout_height": KEEPOUT_HEIGHT, "fp_band_west": BAND_WEST, "fp_band_east": BAND_EAST,
        "fp_channel_min": CHANNEL_MIN, "scan_chains": SCAN_CHAINS, "scan_max_length": SCAN_LENGTH_MAX,
    }
    if compact:
        wanted.update(fp_keepout_sites=KEEPOUT_SITES, fp_keepout_rows=KEEPOUT_ROWS)
    for name, value in wanted.items():
        given = settings.get(name)
        checks.add(f"setting {name}", given is not None and abs(float(given) - value) < 1e-9,
                   f"{given} (target {value})")
    layers = settings.get("route_signal_layers", "")
    low, _, high = layers.partition("-")
    checks.add("setting routing layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"{layers} within M1-M7")

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------
    checks.add("aspect ratio", abs(width / height - ASPECT) < 0.01, f"{width:.3f} x {height:.3f} um, {width / height:.4f}")

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    # Fillers and decaps of a finished layout only fill the rows, so they
    # count neither for utilization nor for density.
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]
    macro_area = sum(overlap(box_um(inst.getBBox(), dbu), die) for inst in macros)
    free = width * height - overlap(keepout, die) - macro_area
    logic = [inst for inst in cells if not inst.getMaster().getName().startswith(TAP_MASTER_PREFIX)]
    spares = [inst for inst in logic if inst.getName().startswith(SPARE_PREFIX)]
    function = [inst for inst in logic if not inst.getName().startswith(SPARE_PREFIX)]
    spare_area = sum(cell_area(inst, dbu) for inst in spares)
    function_area = sum(cell_area(inst, dbu) for inst in function)
    checks.add("function cells and spares", function and spares,
               f"{len(function)} function cells of {function_area:.1f} um2, {len(spares)} spares of "
               f"{spare_area:.1f} um2 ({100 * len(spares) / max(1, len(logic)):.2f} % of cells)")

    # The outline was sized for the function cells, and the spares must fit
    # under the same ceiling as every region.
    utilization = (function_area + spare_area) / free
    function_share = function_area / free
    checks.add("utilization of free area",
               UTILIZATION - UTILIZATION_SLACK <= function_share and utilization <= REGION_DENSITY_MAX,
               f"{100 * utilization:.2f} % with spares, {100 * function_share:.2f} % without "
               f"({function_area + spare_area:.1f} of {free:.1f} um2)")

    hard = [box_um(inst.getBBox(), dbu) for inst in macros]
    hard += [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages() if not blockage.isSoft()]
    for name, region in regions.items():
        region_free = (region[2] - region[0]) * (region[3] - region[1]) - sum(overlap(region, box) for box in hard)
        used = 0.0
        spare_used = 0.0
        groups = set()
        for inst in cells:
            box = box_um(inst.getBBox(), dbu)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if region[0] <= x < region[2] and region[1] <= y < region[3]:
                area = (box[2] - box[0]) * (box[3] - box[1])
                used += area
                if inst.getName().startswith(SPARE_PREFIX):
                    spare_used += area
                    groups.add(spare_group(inst.getName()))
        density = used / region_free if region_free > 0 else 1.0
        spare_share = spare_used / region_free if region_free > 0 else 0.0
        checks.add(f"density {name}", density <= REGION_DENSITY_MAX,
                   f"{100 * density:.1f} % of {region_free:.1f} um2 with spares, "
                   f"spares {100 * spare_share:.2f} % in {len(groups)} groups")

    # ------------------------------------------------------------------------
    # Keep-out
    # ------------------------------------------------------------------------
    inside = [inst.getName() for inst in block.getInsts() if overlap(box_um(inst.getBBox(), dbu), keepout) > 0]
    checks.add("keep-out cells", not inside, f"{len(inside)} inside {tuple(round(v, 3) for v in keepout)}"
               + (f", such as {inside[0]}" if inside else ""))

    pins_inside = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if overlap(box_um(box, dbu), keepout) > 0:
                    pins_inside.append(bterm.getName())
    checks.add("keep-out pins", not pins_inside, f"{len(pins_inside)} pin shapes inside")

    straps_inside = 0
    wires_inside = 0
    routed = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if overlap(box_um(wire, dbu), keepout) > 0:
                    straps_inside += 1
        if net.getWire() is not None:
            routed += 1
            # The keep-out holds the die's corner, so a wire that enters it
            # has a point inside.
            for x, y, _ in wire_points(net.getWire()):
                if keepout[0] <= x / dbu <= keepout[2] and keepout[1] <= y / dbu <= keepout[3]:
                    wires_inside += 1
                    break
    checks.add("keep-out wires and straps", straps_inside == 0 and wires_inside == 0,
               f"{straps_inside} supply shapes and {wires_inside} of {routed} routed nets inside")

    routing_layers = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    obstructed = set()
    for obstruction in block.getObstructions():
        box = box_um(obstruction.getBBox(), dbu)
        if overlap(box, keepout) >= 0.99 * overlap(keepout, keepout):
            obstructed.add(obstruction.getBBox().getTechLayer().getName())
    missing = [name for name in routing_layers if name not in obstructed]
    checks.add("keep-out routing blockage", not missing, f"missing on {missing}" if missing else "on every routing layer")
    placement_blocked = any(overlap(box_um(blockage.getBBox(), dbu), keepout) >= 0.99 * overlap(keepout, keepout)
                            and not blockage.isSoft() for blockage in block.getBlockages())
    checks.add("keep-out placement blockage", placement_blocked, "hard blockage over the keep-out")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    def edge_of(box):
        distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        return min(distances, key=distances.get)

    def wanted_edge(name):
        if name.startswith("bin_") or name == "core_rst_n":
            return "west"
        if name.startswith("phase_"):
            return "east"
        return "south"

    pin_faults = []
    supply_faults = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers_used = {box.getTechLayer().getName() for box in boxes}
            if not boxes or not layers_used <= set(SUPPLY_PIN_LAYERS):
                supply_faults.append(f"{name} on {sorted(layers_used)}")
            continue
        if len(boxes) != 1:
            pin_faults.append(f"{name} has {len(boxes)} shapes")
            continue
        box = box_um(boxes[0], dbu)
        edge, layer = edge_of(box), boxes[0].getTechLayer().getName()
        if edge != wanted_edge(name) or layer not in EDGE_LAYERS.get(edge, ()):
            pin_faults.append(f"{name} on {edge} {layer}")
        elif edge == "east" and box[3] > keepout[1]:
            pin_faults.append(f"{name} beside the keep-out")
    checks.add("pin sides and layers", not pin_faults, f"{len(pin_faults)} misplaced" + (f", such as {pin_faults[0]}" if pin_faults else ""))
    checks.add("supply pins", not supply_faults, "on M8 and M9" if not supply_faults else ", ".join(supply_faults))

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    macro_faults = []
    for inst in macros:
        if inst.getOrient() not in ALLOWED_ORIENTS:
            macro_faults.append(f"{inst.getName()} in {inst.getOrient()}")
    banks = {}
    for unit in BANK_UNITS:
        found = [inst for inst in macros if inst.getMaster().getName() == REGFILE and inst.getName().startswith(unit + ".")]
        if len(found) != 2:
            macro_faults.append(f"{unit} has {len(found)} banks")
            continue
        west, east = sorted(found, key=lambda inst: inst.getBBox().xMin())
        banks[unit] = (west, east)
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            macro_faults.append(f"{unit} banks in {west.getOrient()} and {east.getOrient()}, not MY and R0")
        channel = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        if channel < CHANNEL_MIN:
            macro_faults.append(f"{unit} channel {channel:.2f} um")
        for bank in (west, east):
            box = box_um(bank.getBBox(), dbu)
            if abs(box[3] - die[3]) > SNAP:
                macro_faults.append(f"{bank.getName()} not flush with the north edge")
            if box[0] < BAND_WEST * width - SNAP or box[2] > BAND_EAST * width + SNAP:
                macro_faults.append(f"{bank.getName()} outside the band")
    if len(banks) == len(BANK_UNITS):
        order = sorted(BANK_UNITS, key=lambda unit: banks[unit][0].getBBox().xMin())
        if tuple(order) != BANK_UNITS:
            macro_faults.append(f"pairs run {order} from west to east")
    phasor = [inst for inst in macros if inst.getMaster().getName() == PHASOR and inst.getName().startswith(PHASOR_PATH + ".")]
    if len(phasor) != 1:
        macro_faults.append(f"{len(phasor)} phasor macros")
    else:
        box = box_um(phasor[0].getBBox(), dbu)
        if phasor[0].getOrient() != "R0":
            macro_faults.append(f"phasor in {phasor[0].getOrient()}")
        if abs(box[2] - die[2]) > SNAP:
            macro_faults.append("phasor not flush with the east edge")
        if box[3] > keepout[1] + 1e-6 or keepout[1] - box[3] > ROW_HEIGHT + SNAP:
            macro_faults.append(f"phasor top at {box[3]:.3f}, keep-out from {keepout[1]:.3f}")
    if len(macros) != 2 * len(BANK_UNITS) + 1:
        macro_faults.append(f"{len(macros)} macros")
    checks.add("macro places and orients", not macro_faults, "; ".join(macro_faults) if macro_faults else f"{len(macros)} macros as planned")

    if args.macro_gates:
        gate_faults, buffered = macro_gate_faults(macros)
        checks.add("macro clock gates", macros and not gate_faults,
                   f"{counted(len(gate_faults), 'fault')}, such as {gate_faults[0]}" if gate_faults else
                   f"{counted(buffered[0], 'macro clock pin')} each driven from its own gate through "
                   f"{buffered[1]} to {buffered[2]} buffers", gate_faults)

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    def in_sync(name):
        return any(name.startswith(path + ".") or name.startswith(path + "/") for path in sync_paths)

    scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith(SCAN_FLOP_PREFIX)
                  and not inst.getName().startswith(SPARE_PREFIX)}
    on_chain = set()
    chain_faults = []
    lengths = []
    for index in range(SCAN_CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or block.findBTerm(f"scan_out[{index}]") is None:
            chain_faults.append(f"chain {index} has no ports")
            continue
        net, length, domains, ended = scan_in.getNet(), 0, set(), False
        while net is not None and length <= len(scan_flops):
            flops, ports = scan_successors(net)
            ports = [port for port in ports if port.startswith("scan_out[")]
            if ports == [f"scan_out[{index}]"] and not flops:
                ended = True
                break
            if len(flops) != 1 or ports:
                chain_faults.append(f"chain {index} branches after {length} flops ({len(flops)} flops, ports {ports})")
                break
            flop = flops[0]
            if flop.getName() in on_chain:
                chain_faults.append(f"chain {index} meets {flop.getName()} twice")
                break
            on_chain.add(flop.getName())
            length += 1
            domains.add(clock_port(flop.findITerm("CLK")))
            if in_sync(flop.getName()):
                chain_faults.append(f"chain {index} holds synchronizer flop {flop.getName()}")
            net = flop.findITerm("QN").getNet()
        lengths.append(length)
        if not ended:
            chain_faults.append(f"chain {index} does not reach scan_out[{index}]")
        if length > SCAN_LENGTH_MAX:
            chain_faults.append(f"chain {index} has {length} flops")
        if len(domains) != 1 or not domains <= set(SCAN_DOMAINS):
            chain_faults.append(f"chain {index} clocked by {sorted(str(domain) for domain in domains)}")
    off_chain = scan_flops - on_chain
    if off_chain:
        chain_faults.append(f"{len(off_chain)} scan flops on no chain, such as {sorted(off_chain)[0]}")
    sync_scan = [name for name in scan_flops if in_sync(name)]
    if sync_scan:
        chain_faults.append(f"{len(sync_scan)} synchronizer flops are scan flops")
    checks.add("scan chains", not chain_faults and len(lengths) == SCAN_CHAINS,
               "; ".join(chain_faults[:4]) if chain_faults else
               f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(on_chain)} flops")

    # ------------------------------------------------------------------------
    # Spare cells
    # ------------------------------------------------------------------------
    # Settings against the specification
    pitches = settings.get("spare_pitches", [])
    given = {region: float(pitch) for region, pitch in zip(pitches[0::2], pitches[1::2])}
    checks.add("setting spare_pitches", given == SPARE_PITCHES,
               " ".join(f"{region} {pitch:g}" for region, pitch in given.items()) + " um")

    rows = settings.get("spare_group_rows", [])
    mix = {}
    for row in rows:
        words = row.split()
        mix.update(zip(words[0::2], words[1::2]))
    scan_types = set(settings.get("scan_flop_map", [])[1::2])
    functions = {}
    mix_faults = []
    for kind, master in mix.items():
        if master.startswith(SCAN_FLOP_PREFIX):
            if master not in scan_types:
                mix_faults.append(f"{kind} is {master}, not a type of scan_flop_map")
            continue
        functions[cell_function(master)] = functions.get(cell_function(master), 0) + 1
        if cell_function(master) == "BUF" and not master.startswith(SPARE_BUFFER):
            mix_faults.append(f"{kind} is {master}, not {SPARE_BUFFER}")
    if functions != SPARE_FUNCTIONS:
        mix_faults.append(f"functions {functions}")
    flops = [kind for kind, master in mix.items() if master.startswith(SCAN_FLOP_PREFIX)]
    if len(flops) != 1:
        mix_faults.append(f"{len(flops)} scan flops")
    mix_faults += [f"{kind} is {master}, not LVT" for kind, master in mix.items() if not master.endswith(SPARE_VT_SUFFIX)]
    checks.add("setting spare_group_rows", mix and not mix_faults,
               "; ".join(mix_faults) if mix_faults else
               f"{len(mix)} cells, the flop {mix[flops[0]]} of scan_flop_map")

    # Groups by region, and the cells of each group by kind
    tied_high = set(settings.get("spare_tied_high", []))
    wanted = expected_groups(regions, settings)
    groups = {}
    group_regions = {}
    name_faults = []
    for inst in spares:
        match = SPARE_NAME.match(inst.getName())
        if not match or match.group(2) not in wanted or match.group(4) not in mix:
            name_faults.append(inst.getName())
            continue
        groups.setdefault(match.group(1), {})[match.group(4)] = inst
        group_regions[match.group(1)] = match.group(2)
    found = {}
    for region in group_regions.values():
        found[region] = found.get(region, 0) + 1
    count_faults = [f"{region} {found.get(region, 0)} of {count}" for region, count in wanted.items()
                    if found.get(region, 0) != count]
    if compact:
        count_faults += [f"{region} {wanted.get(region, 0)} groups by the settings, {count} released"
                         for region, count in SPARE_GROUPS.items() if wanted.get(region, 0) != count]
    if name_faults:
        count_faults.append(f"{len(name_faults)} spares of unknown name, such as {name_faults[0]}")
    checks.add("spare groups by region", groups and not count_faults,
               "; ".join(count_faults) if count_faults else
               ", ".join(f"{region} {count}" for region, count in wanted.items()) + f", {len(groups)} groups",
               count_faults)

    group_faults = []
    for group, members in sorted(groups.items()):
        missing = sorted(set(mix) - set(members))
        if missing:
            group_faults.append(f"{group} lacks {', '.join(missing)}")
    checks.add("spare group mix", groups and not group_faults,
               "; ".join(group_faults[:4]) if group_faults else f"every group holds the {len(mix)} cells of the settings",
               group_faults)

    # Master, Vt, status and place of each spare
    master_faults = []
    status_faults = []
    place_faults = []
    for group, members in sorted(groups.items()):
        region = regions[group_regions[group]]
        for kind, inst in sorted(members.items()):
            master = inst.getMaster().getName()
            if master != mix[kind]:
                master_faults.append(f"{inst.getName()} is {master}, not {mix[kind]}")
            elif not master.endswith(SPARE_VT_SUFFIX):
                master_faults.append(f"{inst.getName()} is {master}, not LVT")
            if inst.getPlacementStatus() not in SPARE_STATUSES:
                status_faults.append(f"{inst.getName()} {inst.getPlacementStatus()}")
            box = box_um(inst.getBBox(), dbu)
            if box[0] < region[0] - 1e-6 or box[1] < region[1] - 1e-6 or box[2] > region[2] + 1e-6 or box[3] > region[3] + 1e-6:
                place_faults.append(f"{inst.getName()} at ({box[0]:.3f}, {box[1]:.3f}) outside its region")
    checks.add("spare masters and Vt", not master_faults,
               f"{counted(len(master_faults), 'fault')}, such as {master_faults[0]}" if master_faults
               else f"{len(spares)} spares, every one LVT of its kind's master", master_faults)
    checks.add("spare placement status", not status_faults,
               f"{len(status_faults)} not {' or '.join(SPARE_STATUSES)}, such as {status_faults[0]}" if status_faults
               else f"{len(spares)} spares {' or '.join(SPARE_STATUSES)}", status_faults)

    # Every spare where the spare stage put it
    if args.spares:
        if not os.path.isfile(args.spares):
            sys.exit(f"check_layout: the spare listing {args.spares} is missing")
        listed = read_spare_listing(args.spares)
        for name, (master, x, y, orient) in sorted(listed.items()):
            inst = block.findInst(name)
            if inst is None:
                place_faults.append(f"{name} of the listing is not in the layout")
                continue
            at_x, at_y = (value / dbu for value in inst.getLocation())
            if (inst.getMaster().getName() != master or abs(at_x - x) > SPARE_PLACE_SLACK
                    or abs(at_y - y) > SPARE_PLACE_SLACK or inst.getOrient() != orient):
                place_faults.append(f"{name} moved: {inst.getMaster().getName()} at ({at_x:.3f}, {at_y:.3f}) "
                                    f"{inst.getOrient()}, listed {master} at ({x:.3f}, {y:.3f}) {orient}")
        unlisted = sorted(inst.getName() for inst in spares if inst.getName() not in listed)
        if unlisted:
            place_faults.append(f"{len(unlisted)} spares not in the listing, such as {unlisted[0]}")
    where = f"as listed in {args.spares}" if args.spares else "listing not given"
    checks.add("spare places", not place_faults,
               f"{counted(len(place_faults), 'fault')}, such as {place_faults[0]}" if place_faults
               else f"every spare inside its group's region, {where}", place_faults)

    # Ties: each input on its group's net of its level, each tie net driven
    # by its group's tie cell alone, every other output open
    tie_faults = []
    output_faults = []
    tie_nets = 0
    open_outputs = 0

    # Spares that a metal-only ECO has wired in are held to their use: each
    # input on a net, at least one off its tie net, and the output driving.
    used = set()
    used_faults = []
    if args.spares_used:
        if not os.path.isfile(args.spares_used):
            sys.exit(f"check_layout: the list of used spares {args.spares_used} is missing")
        with open(args.spares_used) as handle:
            used = {line.strip() for line in handle if line.strip()}
        if not used:
            sys.exit(f"check_layout: {args.spares_used} lists no spare")
        known = {inst.getName() for inst in spares}
        used_faults.extend(f"{name} of the list is not a spare of the layout" for name in sorted(used - known))

    def used_spare_faults(inst, tie_name):
        faults = []
        inputs_used = 0
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = f"{inst.getName()} {iterm.getMTerm().getName()}"
            net = iterm.getNet()
            if iterm.isOutputSignal():
                loads = [] if net is None else [other for other in net.getITerms() if other != iterm]
                if not loads and (net is None or not net.getBTerms()):
                    faults.append(f"{pin} drives nothing")
            elif net is None:
                faults.append(f"{pin} is unconnected")
            elif net.getName() != tie_name:
                inputs_used += 1
        if inputs_used == 0:
            faults.append(f"{inst.getName()} has every input on its tie net")
        return faults
    for group, members in sorted(groups.items()):
        nets = {level: block.findNet(f"{group}_{level}") for level in ("one", "zero")}
        drivers = {"one": members.get("tiehi"), "zero": members.get("tielo")}
        for level, net in nets.items():
            if net is None:
                tie_faults.append(f"{group}_{level} is missing")
                continue
            tie_nets += 1
            sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(sources) != 1 or sources[0].getInst() != drivers[level] or net.getBTerms():
                names = [f"{iterm.getInst().getName()} {iterm.getMTerm().getName()}" for iterm in sources]
                names += [bterm.getName() for bterm in net.getBTerms()]
                tie_faults.append(f"{group}_{level} driven by {names}")
            strangers = [iterm.getInst().getName() for iterm in net.getITerms()
                         if spare_group(iterm.getInst().getName()) != group]
            if strangers:
                tie_faults.append(f"{group}_{level} reaches {strangers[0]} outside the group")
        for kind, inst in sorted(members.items()):
            level = "one" if re.sub(r"_\d+$", "", kind) in tied_high else "zero"
            if inst.getName() in used:
                used_faults.extend(used_spare_faults(inst, f"{group}_{level}"))
                continue
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = f"{inst.getName()} {iterm.getMTerm().getName()}"
                net = iterm.getNet()
                if iterm.isOutputSignal():
                    if kind in ("tiehi", "tielo"):
                        continue
                    others = [] if net is None else [other for other in net.getITerms() if other != iterm]
                    if others or (net is not None and net.getBTerms()):
                        output_faults.append(f"{pin} drives {net.getName()}")
                    else:
                        open_outputs += 1
                elif net is None:
                    tie_faults.append(f"{pin} is unconnected")
                elif net.getName() != f"{group}_{level}":
                    tie_faults.append(f"{pin} is on {net.getName()}, not {group}_{level}")
    checks.add("spare ties", not tie_faults and groups,
               f"{counted(len(tie_faults), 'fault')}, such as {tie_faults[0]}" if tie_faults else
               f"every input on its group's tie net, {tie_nets} tie nets each driven by its own tie cell", tie_faults)
    if args.spares_used:
        checks.add("spares used by the ECO", not used_faults,
                   f"{counted(len(used_faults), 'fault')}, such as {used_faults[0]}" if used_faults
                   else f"{len(used)} spares wired in as listed in {args.spares_used}", used_faults)
    checks.add("spare outputs open", not output_faults,
               f"{len(output_faults)} connected, such as {output_faults[0]}" if output_faults
               else f"{open_outputs} outputs open", output_faults)

    # Off the scan chains, with the scan pins and clock tied low
    spare_flops = [inst for inst in spares if inst.getMaster().getName().startswith(SCAN_FLOP_PREFIX)]
    chained = sorted(inst.getName() for inst in spare_flops if inst.getName() in on_chain)
    scan_faults = [f"{name} on a chain" for name in chained]
    for inst in spare_flops:
        for pin in ("SI", "SE", "CLK"):
            net = inst.findITerm(pin).getNet()
            wanted_net = f"{spare_group(inst.getName())}_zero"
            if net is None or net.getName() != wanted_net:
                scan_faults.append(f"{inst.getName()} {pin} on {net.getName() if net else 'no net'}")
    checks.add("spares off the scan chains", spare_flops and not scan_faults,
               f"{counted(len(scan_faults), 'fault')}, such as {scan_faults[0]}" if scan_faults else
               f"{len(spare_flops)} spare flops on no chain, SI, SE and CLK tied low", scan_faults)

    # ------------------------------------------------------------------------
    # Routing layers
    # ------------------------------------------------------------------------
    layer_faults = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia() and wire.getTechLayer().getName() not in SIGNAL_LAYERS:
                    layer_faults.append(net.getName())
        if net.getWire() is not None:
            if any(layer not in SIGNAL_LAYERS for _, _, layer in wire_points(net.getWire())):
                layer_faults.append(net.getName())
    checks.add("signal routing layers", not layer_faults,
               f"{len(layer_faults)} signal nets above M7" if layer_faults else f"signal wires on M1-M7, {routed} nets routed")

    text = checks.text()
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    failed = checks.failed()
    if failed:
        print(f"check_layout: {len(failed)} of {len(checks.rows)} checks failed")
        sys.exit(1)
    print(f"check_layout: all {len(checks.rows)} checks passed")


if __name__ == "__main__":
    main()
