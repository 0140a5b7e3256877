#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : checks of the hand-off views
# ============================================================================
"""usage:
    openroad -python -exit handoff_check.py lef --lef BLOCK.lef --lefs "TECH.lef CELLS.lef ..."
        --def FINAL.def --plan PLAN.tcl [--top capers_cdr]
    handoff_check.py sdc --reference FIGURES --readback FIGURES [--tolerance PS]
    handoff_check.py liberty --pins LISTING --lef BLOCK.lef --models SLOW.lib TYPICAL.lib FAST.lib
        [--load FF] [--slew PS] [--checked "PATTERN ..."] [--top capers_cdr]
    handoff_check.py netlist --full FULL.v --logic LOGIC.v --lefs "TECH.lef CELLS.lef ..."
        [--top capers_cdr]

Each prints what it found, and with --report FILE also writes it there when
the check passes. Each exits 1 on a fault, or when a file cannot be read.
Only the lef check needs OpenROAD's Python (odb).
"""

import argparse
import fnmatch
import re
import sys

SUPPLY_LAYERS    = ("M8", "M9")
SUPPLY_PINS      = {"VDD": "POWER", "VSS": "GROUND"}
BLOCKED_METALS   = tuple(f"M{level}" for level in range(1, 10))
BLOCKED_CUTS     = tuple(f"V{level}" for level in range(1, 9))
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")
FAR              = 10 ** 9
REPORT           = []


def say(line):
    print(line)
    REPORT.append(line)


def fail(check, faults):
    for fault in faults[:20]:
        print(f"{check}: {fault}")
    if len(faults) > 20:
        print(f"{check}: {len(faults) - 20} more")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def inside(box, frame):
    return box[0] >= frame[0] and box[1] >= frame[1] and box[2] <= frame[2] and box[3] <= frame[3]


def clipped(box, frame):
    result = (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))
    return result if result[0] < result[2] and result[1] < result[3] else None


def union_area(boxes):
    """Area of a union of rectangles, by compressed coordinates."""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and box[2] >= right and box[1] <= bottom and box[3] >= top for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def read_keepout(path, units):
    match = re.search(r"set\s+plan_keepout\s+\{([^}]*)\}", open(path).read())
    if not match:
        sys.exit(f"handoff_check: no plan_keepout in {path}")
    return tuple(round(float(value) * units) for value in match.group(1).split())


# ----------------------------------------------------------------------------
# LEF abstract against the routed DEF
# ----------------------------------------------------------------------------
def check_lef(args):
    import odb

    db = odb.dbDatabase.create()
    for lef in args.lefs.split():
        odb.read_lef(db, lef)
    if odb.read_def(db.getTech(), args.def_file) is None or db.getChip() is None:
        sys.exit(f"lef: cannot read {args.def_file}")
    block = db.getChip().getBlock()
    library = odb.read_lef(db, args.lef)
    master = library.findMaster(args.top) if library else None
    if master is None:
        sys.exit(f"lef: no macro {args.top} in {args.lef}")

    units = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = (area.xMin(), area.yMin(), area.xMax(), area.yMax())
    keepout = read_keepout(args.plan, units)
    grown = (-FAR if keepout[0] <= die[0] else keepout[0], -FAR if keepout[1] <= die[1] else keepout[1],
             FAR if keepout[2] >= die[2] else keepout[2], FAR if keepout[3] >= die[3] else keepout[3])
    faults = []

    # Outline
    outline = (0, 0, master.getWidth(), master.getHeight())
    if (master.getWidth(), master.getHeight()) != (die[2] - die[0], die[3] - die[1]):
        faults.append(f"size {master.getWidth()} x {master.getHeight()}, die {die}")
    if master.getType() != "BLOCK":
        faults.append(f"class {master.getType()}, not BLOCK")

    # Pins as placed
    placed = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                piece = clipped((box.xMin(), box.yMin(), box.xMax(), box.yMax()), die)
                if piece:
                    shapes.add((box.getTechLayer().getName(), piece))
        placed[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), shapes)

    pins = {}
    for mterm in master.getMTerms():
        shapes = set()
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                shapes.add((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        pins[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), shapes)

    for name in sorted(set(placed) - set(pins)):
        faults.append(f"pin {name} of the layout is missing")
    for name in sorted(set(pins) - set(placed)):
        faults.append(f"pin {name} is not in the layout")
    for name in sorted(set(pins) & set(placed)):
        direction, use, shapes = pins[name]
        if (direction, use) != placed[name][:2]:
            faults.append(f"pin {name} is {direction} {use}, the layout's {placed[name][0]} {placed[name][1]}")
        if shapes != placed[name][2]:
            faults.append(f"pin {name}: {len(placed[name][2] - shapes)} shapes of the layout missing, "
                          f"{len(shapes - placed[name][2])} not in the layout")
        for layer, box in sorted(shapes):
            if not inside(box, outline):
                faults.append(f"pin {name} on {layer} at {box} lies outside the die")
            if overlap(box, grown):
                faults.append(f"pin {name} on {layer} at {box} reaches into the keep-out {keepout}")
    for name, use in SUPPLY_PINS.items():
        if name not in pins or pins[name][1] != use:
            faults.append(f"no {use.lower()} pin {name}")
            continue
        layers = {layer for layer, _ in pins[name][2]}
        if layers != set(SUPPLY_LAYERS):
            faults.append(f"{name} has shapes on {', '.join(sorted(layers))}, not on {' and '.join(SUPPLY_LAYERS)}")

    # Obstructions
    obstructed = {}
    for box in master.getObstructions():
        layer = box.getTechLayer().getName()
        shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        obstructed.setdefault(layer, []).append(shape)
        if overlap(shape, grown):
            faults.append(f"obstruction on {layer} at {shape} reaches into the keep-out {keepout}")
    open_area = (die[2] - die[0]) * (die[3] - die[1]) - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    for layer in BLOCKED_METALS + BLOCKED_CUTS:
        covered = union_area([piece for piece in (clipped(box, die) for box in obstructed.get(layer, [])) if piece])
        if covered != open_area:
            faults.append(f"obstructions on {layer} cover {covered / units ** 2:.3f} um2 of the "
                          f"{open_area / units ** 2:.3f} um2 outside the keep-out")

    if faults:
        fail("lef", faults)
    signals = sum(1 for name in pins if name not in SUPPLY_PINS)
    say(f"lef: {signals} signal pins and VDD, VSS as placed, inside the die and outside the keep-out; "
        f"obstructions on {len(obstructed)} layers, none in the keep-out {keepout}")


# ----------------------------------------------------------------------------
# Constraints read back
# ----------------------------------------------------------------------------
def read_figures(path):
    clocks, ports, worst = {}, {}, None
    for line in open(path):
        words = line.split()
        if words[:1] == ["clock"]:
            clocks[words[1]] = (words[2], words[4])
        elif words[:1] == ["worst"]:
            worst = (words[2], words[4])
        elif words[:1] == ["port"]:
            ports[words[1]] = (words[2], words[4], words[6])
    if not clocks or not ports or worst is None:
        sys.exit(f"sdc: {path} lists no clocks, ports or worst slack")
    return clocks, ports, worst


def difference(first, second):
    """Gap between two slacks; None where only one of them is a number."""
    try:
        return abs(float(first) - float(second))
    except ValueError:
        return 0.0 if first == second else None


def check_sdc(args):
    reference = read_figures(args.reference)
    readback = read_figures(args.readback)
    tolerance = float("inf") if args.tolerance is None else args.tolerance
    faults, widest = [], 0.0
    if reference[0] != readback[0]:
        faults.append(f"clocks {reference[0]} read back as {readback[0]}")
    pairs = [(f"worst {kind} slack", reference[2][index], readback[2][index])
             for kind, index in (("setup", 0), ("hold", 1))]
    for port in sorted(set(reference[1]) | set(readback[1])):
        first, second = reference[1].get(port), readback[1].get(port)
        if first is None or second is None or first[0] != second[0]:
            faults.append(f"port {port} is {first} and {second}")
            continue
        pairs += [(f"port {port} {kind} slack", first[index], second[index])
                  for kind, index in (("setup", 1), ("hold", 2))]
    for name, first, second in pairs:
        gap = difference(first, second)
        if gap is None or gap > tolerance:
            faults.append(f"{name} {first} read back as {second}")
        else:
            widest = max(widest, gap)
    if faults:
        fail("sdc", faults)
    bound = "the same ports constrained" if args.tolerance is None else f"every port within {args.tolerance} ps"
    say(f"sdc: {args.readback} against {args.reference}: clocks {', '.join(sorted(reference[0]))}, "
        f"{bound}, largest slack difference {widest:.3f} ps")


# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[^\s{}();:,"]+|[{}();:,]')


class Group:
    def __init__(self, kind, names):
        self.kind, self.names, self.attributes, self.groups = kind, names, {}, []

    def value(self, name, default=None):
        return self.attributes.get(name, [default])[0]

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack, index = [root], 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1].attributes.setdefault(token, []).append(" ".join(tokens[index + 2:end]).strip('"'))
            index = end + 1
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index)
            names = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, names)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(names)
                index = end + 1
        else:
            raise ValueError(f"{path}: unexpected '{token}'")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(word) for word in text.replace(",", " ").split()]


def interpolate(axis, values, point):
    """Linear in one axis, extended beyond its ends."""
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, point):
    template = templates.get(table.names[0]) if table.names else None
    variables, axes = [], []
    for number in (1, 2):
        variable = template.value(f"variable_{number}") if template else None
        if variable is None:
            continue
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        variables.append(variable)
        axes.append(numbers(index[0][0]))
    rows = [numbers(row) for row in table.attributes["values"][0]]
    if len(axes) == 2:
        column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
        return interpolate(axes[0], column, point[variables[0]])
    if len(axes) == 1:
        return interpolate(axes[0], rows[0], point[variables[0]])
    return rows[0][0]


def model_arcs(library, top, point):
    """Latest clock-to-output of each output pin, the clock tree delays, and
    the largest setup and hold of each input pin."""
    templates = {group.names[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.names == [top]]
    if not cells:
        raise ValueError(f"no cell {top}")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    outputs, trees, checks = {}, {}, {}
    for pin in pins:
        name = pin.names[0]
        for timing in pin.find("timing"):
            kind = timing.value("timing_type")
            if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                tables = [table for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint")]
                check = kind.split("_")[0]
                values = [table_value(table, templates, point) for table in tables]
                if values:
                    found = checks.setdefault(name, {})
                    found[check] = max(values + [found.get(check, max(values))])
                continue
            tables = [table for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
            if not tables:
                continue
            delays = [table_value(table, templates, point) for table in tables]
            if kind in ("rising_edge", "falling_edge"):
                outputs[name] = max(delays + [outputs.get(name, max(delays))])
            elif kind == "max_clock_tree_path":
                trees[(name, "max")] = max(delays)
            elif kind == "min_clock_tree_path":
                trees[(name, "min")] = min(delays)
    return outputs, trees, checks


def group_of(name):
    return name.split("_")[0]


def span(values):
    return f"{min(values):.1f} to {max(values):.1f}" if values else "none"


def lef_pins(path):
    pins, pin = {}, None
    for line in open(path):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["DIRECTION"] and pin:
            pins[pin] = words[1].lower()
        elif words[:1] == ["USE"] and pin and words[1] in ("POWER", "GROUND"):
            pins[pin] = words[1].lower()
    return pins


def check_liberty(args):
    lef = lef_pins(args.lef)
    signals = {name: direction for name, direction in lef.items() if direction in ("input", "output")}
    supplies = {name for name, direction in lef.items() if direction in ("power", "ground")}

    listed, model = {}, None
    for line in open(args.pins):
        words = line.split()
        if words[:1] == ["model"]:
            model = words[1]
            listed[model] = {}
        elif words[:1] == ["pin"] and model:
            listed[model][words[1]] = words[2]

    faults, figures = [], []
    point = {"input_net_transition": args.slew, "total_output_net_capacitance": args.load,
             "related_pin_transition": args.slew, "constrained_pin_transition": args.slew}
    patterns = args.checked.split() if args.checked else []
    checked = sorted(name for name, direction in signals.items()
                     if direction == "input" and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns))
    if patterns and not checked:
        faults.append(f"no input of {args.lef} matches {args.checked}")
    for model in args.models:
        if model not in listed:
            faults.append(f"{model} was not read back")
            continue
        for name in sorted(set(signals) | set(listed[model])):
            if name not in listed[model]:
                faults.append(f"{model}: pin {name} of the LEF is missing")
            elif name not in signals:
                faults.append(f"{model}: pin {name} is not in the LEF")
            elif signals[name] != listed[model][name]:
                faults.append(f"{model}: pin {name} is an {listed[model][name]}, in the LEF an {signals[name]}")
        try:
            library = parse_liberty(model)
            figures.append((model,) + model_arcs(library, args.top, point))
        except (ValueError, KeyError, IndexError) as error:
            faults.append(f"{model}: {error}")
            continue
        cell = [cell for cell in library.find("cell") if cell.names == [args.top]][0]
        pg_pins = {group.names[0] for group in cell.find("pg_pin")}
        if pg_pins != supplies:
            faults.append(f"{model}: supply pins {sorted(pg_pins)}, the LEF's {sorted(supplies)}")

    if not faults:
        outputs = {name for name, direction in signals.items() if direction == "output"}
        for model, arcs, _, checks in figures:
            for name in sorted(outputs - set(arcs)):
                faults.append(f"{model}: output {name} has no clock arc")
            for name in checked:
                for check in ("setup", "hold"):
                    if check not in checks.get(name, {}):
                        faults.append(f"{model}: input {name} has no {check} arc")
        for (slow, slow_arcs, _, _), (fast, fast_arcs, _, _) in zip(figures, figures[1:]):
            for name in sorted(set(slow_arcs) & set(fast_arcs)):
                if fast_arcs[name] >= slow_arcs[name]:
                    faults.append(f"{name}: clock to output {fast_arcs[name]:.1f} ps in {fast}, "
                                  f"not below {slow_arcs[name]:.1f} ps in {slow}")
    if faults:
        fail("liberty", faults)

    say(f"liberty: {len(signals)} signal pins and {len(supplies)} supply pins as in {args.lef}")
    say(f"liberty: clock to output at {args.slew:g} ps clock slew and {args.load:g} fF, "
        f"clock tree delay at {args.slew:g} ps")
    groups = sorted({group_of(name) for name in figures[0][1]})
    say(f"{'model':<40} " + " ".join(f"{group + ' ps':>18}" for group in groups) + "  clock tree, min and max ps")
    for model, arcs, trees, _ in figures:
        ranges = [span([delay for name, delay in arcs.items() if group_of(name) == group]) for group in groups]
        clocks = sorted({pin for pin, _ in trees})
        tree_text = "  ".join(f"{clock} {trees[(clock, 'min')]:.1f} {trees[(clock, 'max')]:.1f}" for clock in clocks)
        say(f"{model:<40} " + " ".join(f"{text:>18}" for text in ranges) + f"  {tree_text}")

    inputs = sorted({group_of(name) for _, _, _, checks in figures for name in checks})
    say(f"liberty: setup and hold of the inputs at {args.slew:g} ps clock and input slew, in ps")
    say(f"{'inputs':<10} {'check':<6} " + " ".join(f"{model.split('/')[-1]:>24}" for model, _, _, _ in figures))
    for group in inputs:
        for check in ("setup", "hold"):
            ranges = [span([values[check] for name, values in checks.items() if group_of(name) == group and check in values])
                      for _, _, _, checks in figures]
            say(f"{group:<10} {check:<6} " + " ".join(f"{text:>24}" for text in ranges))
    if checked:
        say(f"liberty: {len(checked)} inputs ({args.checked}) have setup and hold arcs in every model")
    say("liberty: every clock to output falls from each model to the next, slow to fast")


# ----------------------------------------------------------------------------
# Netlists with and without physical cells
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def physical_masters(paths):
    masters, master = set(), None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["CLASS"] and master and " ".join(words[1:]).rstrip(" ;") in PHYSICAL_CLASSES:
                masters.add(master)
    return masters


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        sys.exit(f"netlist: no module {top} in {path}")
    ports = sorted(port.strip() for port in match.group(1).split(","))
    instances = {name: master for master, name in INSTANCE.findall(match.group(2)) if master not in KEYWORDS}
    return ports, instances


def check_netlist(args):
    physical = physical_masters(args.lefs.split())
    if not physical:
        sys.exit("netlist: the LEFs name no physical cell")
    full_ports, full = read_netlist(args.full, args.top)
    logic_ports, logic = read_netlist(args.logic, args.top)
    faults = []
    if full_ports != logic_ports:
        faults.append(f"ports differ: {len(full_ports)} and {len(logic_ports)}")
    for name, master in sorted(logic.items()):
        if master in physical:
            faults.append(f"{name} ({master}) is a physical cell")
    kept = {name: master for name, master in full.items() if master not in physical}
    for name in sorted(set(kept) ^ set(logic)):
        faults.append(f"{name} is in only one of the two")
    for name in sorted(set(kept) & set(logic)):
        if kept[name] != logic[name]:
            faults.append(f"{name} is {kept[name]} and {logic[name]}")
    if faults:
        fail("netlist", faults)
    say(f"netlist: {len(full)} instances with physical cells, {len(logic)} without, "
        f"{len(full) - len(kept)} fillers, taps and decaps dropped, ports equal")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--lefs", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--plan", required=True)
    lef.add_argument("--top", default="capers_cdr")

    sdc = commands.add_parser("sdc")
    sdc.add_argument("--reference", required=True)
    sdc.add_argument("--readback", required=True)
    sdc.add_argument("--tolerance", type=float, help="ps; without it only the constrained ports must agree")

    liberty = commands.add_parser("liberty")
    liberty.add_argument("--pins", required=True)
    liberty.add_argument("--lef", required=True)
    liberty.add_argument("--models", nargs=3, required=True)
    liberty.add_argument("--load", type=float, default=5.0)
    liberty.add_argument("--slew", type=float, default=0.0)
    liberty.add_argument("--checked", help="input patterns, each input matched must have setup and hold arcs")
    liberty.add_argument("--top", default="capers_cdr")

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--full", required=True)
    netlist.add_argument("--logic", required=True)
    netlist.add_argument("--lefs", required=True)
    netlist.add_argument("--top", default="capers_cdr")

    for command in (lef, sdc, liberty, netlist):
        command.add_argument("--report")
    args = parser.parse_args()
    {"lef": check_lef, "sdc": check_sdc, "liberty": check_liberty, "netlist": check_netlist}[args.command](args)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(REPORT) + "\n")


if __name__ == "__main__":
    main()
