# ============================================================================
# check_layout.py : placed design against the floorplan and scan targets
# ============================================================================
"""Run in OpenROAD's Python:

    openroad -python -exit scripts/check_layout.py --def PLACED.def --plan PLAN.tcl
        --sync SYNC_LIST --lefs "TECH.lef CELLS.lef ..." [--settings flow/settings.tcl]
        [--report FILE]

Exits 1 when any target is missed, or when the layout or a file cannot be
read.
"""

import argparse
import re
import sys

import odb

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


class Checks:
    def __init__(self):
        self.rows = []

    def add(self, name, ok, detail):
        self.rows.append((name, bool(ok), detail))

    def failed(self):
        return [row for row in self.rows if not row[1]]

    def text(self):
        lines = [f"{'check':<28} {'result':<6} detail"]
        for name, ok, detail in self.rows:
            lines.append(f"{name:<28} {'pass' if ok else 'FAIL':<6} {detail}")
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


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sync_list(path):
    return [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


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
    parser.add_argument("--settings", default="flow/settings.tcl")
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
    settings = read_settings(args.settings)
    sync_paths = read_sync_list(args.sync)
    checks = Checks()

    die = box_um(block.getDieArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    keepout = (die[2] - KEEPOUT_WIDTH * width, die[3] - KEEPOUT_HEIGHT * height, die[2], die[3])

    # ------------------------------------------------------------------------
    # Flow settings
    # ------------------------------------------------------------------------
    wanted = {
        "fp_utilization": UTILIZATION, "fp_aspect": ASPECT, "fp_keepout_width": KEEPOUT_WIDTH,
        "fp_keepout_height": KEEPOUT_HEIGHT, "fp_band_west": BAND_WEST, "fp_band_east": BAND_EAST,
        "fp_channel_min": CHANNEL_MIN, "scan_chains": SCAN_CHAINS, "scan_max_length": SCAN_LENGTH_MAX,
    }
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
    logic_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in logic) / dbu / dbu
    utilization = logic_area / free
    checks.add("utilization of free area", UTILIZATION - UTILIZATION_SLACK <= utilization <= REGION_DENSITY_MAX,
               f"{100 * utilization:.2f} % ({logic_area:.1f} of {free:.1f} um2, {len(logic)} cells without taps)")

    hard = [box_um(inst.getBBox(), dbu) for inst in macros]
    hard += [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages() if not blockage.isSoft()]
    for name, region in regions.items():
        region_free = (region[2] - region[0]) * (region[3] - region[1]) - sum(overlap(region, box) for box in hard)
        used = 0.0
        for inst in cells:
            box = box_um(inst.getBBox(), dbu)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if region[0] <= x < region[2] and region[1] <= y < region[3]:
                used += (box[2] - box[0]) * (box[3] - box[1])
        density = used / region_free if region_free > 0 else 1.0
        checks.add(f"density {name}", density <= REGION_DENSITY_MAX, f"{100 * density:.1f} % of {region_free:.1f} um2")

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

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    def in_sync(name):
        return any(name.startswith(path + ".") or name.startswith(path + "/") for path in sync_paths)

    scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith(SCAN_FLOP_PREFIX)}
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
