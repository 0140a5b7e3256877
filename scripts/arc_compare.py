#!/usr/bin/env python3
# ============================================================================
# arc_compare.py : timing model arcs against flat port timing
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from handoff_check import parse_liberty, table_value  # noqa: E402

CHECKS  = ("setup", "hold")
OUTPUTS = ("late", "early")
CLASSES = {"setup": "setup", "hold": "hold", "late": "clock-to-output, late", "early": "clock-to-output, early"}
IGNORED = ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path")


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
def model_arcs(path, top, load):
    """Every port arc of the model at an ideal clock edge, input slew 0 and
    the given load, {(kind, port, clock, edge): ps}, and each pin's
    direction."""
    library = parse_liberty(path)
    units = (library.value("time_unit"), library.attributes.get("capacitive_load_unit", [[None]])[0])
    if units != ("1ps", ["1", "fF"]):
        raise ValueError(f"{path}: units {units}, not ps and fF")
    templates = {group.names[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.names == [top]]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {top}")
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
             "input_net_transition": 0.0, "total_output_net_capacitance": load}

    arcs, directions = {}, {}
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in pins:
        port = pin.names[0]
        directions[port] = pin.value("direction")
        for timing in pin.find("timing"):
            kind, clock = timing.value("timing_type"), timing.value("related_pin")
            if kind in IGNORED:
                continue
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for table in timing.groups:
                    if table.kind in ("rise_constraint", "fall_constraint"):
                        arcs[(check, port, clock, table.kind.split("_")[0])] = table_value(table, templates, point)
            elif kind == "rising_edge":
                # The group with an sdf_cond holds the early times.
                side = "early" if timing.value("sdf_cond") else "late"
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        arcs[(side, port, clock, table.kind.split("_")[1])] = table_value(table, templates, point)
            else:
                raise ValueError(f"{path}: pin {port} has a {kind} arc, which has no flat figure here")
    if not arcs:
        raise ValueError(f"{path}: no port arcs")
    return arcs, directions


# ----------------------------------------------------------------------------
# Flat figures
# ----------------------------------------------------------------------------
FLAT_KINDS = {"setup", "hold", "setup_lifted", "late", "early", "late_derated", "early_derated"}


def flat_figures(path):
    figures, clocks, ports, excepted, load = {}, {}, {}, set(), None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "load" and len(words) == 2:
            load = float(words[1])
        elif words[0] == "clock" and len(words) == 3:
            clocks[words[1]] = float(words[2])
        elif words[0] == "port" and len(words) == 3 and words[2] in ("input", "output", "clock"):
            ports[words[1]] = words[2]
        elif words[0] == "excepted" and len(words) == 2:
            excepted.add(words[1])
        elif words[0] in FLAT_KINDS and len(words) == 5 and words[3] in ("rise", "fall"):
            value = words[4]
            if value != "none" and not re.fullmatch(r"-?\d+(\.\d+)?", value):
                raise ValueError(f"{path}:{number}: unreadable figure '{value}'")
            figures[tuple(words[:4])] = None if value == "none" else float(value)
        else:
            raise ValueError(f"{path}:{number}: unreadable line '{line.strip()}'")
    if load is None or not clocks or not ports or not figures:
        raise ValueError(f"{path}: no load, clock, port or figure")
    return figures, clocks, ports, excepted, load


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(args):
    try:
        arcs, pins = model_arcs(args.model, args.top, args.load)
        figures, clocks, ports, excepted, load = flat_figures(args.flat)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"arc_compare: cannot compare: {error}")
        sys.exit(1)
    if abs(load - args.load) > 1e-9:
        print(f"arc_compare: cannot compare: {args.flat} was timed at {load:g} fF, the model is read at {args.load:g} fF")
        sys.exit(1)

    faults = []
    for port in sorted(set(pins) | set(ports)):
        if port not in ports:
            faults.append(f"pin {port} of the model has no port in the layout")
        elif port not in pins:
            faults.append(f"port {port} of the layout has no pin in the model")
        elif pins[port] != ("input" if ports[port] == "clock" else ports[port]):
            faults.append(f"pin {port} is an {pins[port]} in the model, an {ports[port]} in the layout")
    timed = {key[1] for key in arcs} | {key[1] for key, value in figures.items() if value is not None}
    untimed = sorted(port for port, kind in ports.items() if kind != "clock" and port not in timed)

    tolerance = {"setup": args.check_tolerance, "hold": args.check_tolerance,
                 "late": args.output_tolerance, "early": args.output_tolerance}
    rows, gaps, ratios = [], [], {"late": [], "early": []}
    for key in sorted(arcs):
        kind, port, clock, edge = key
        if clock not in clocks:
            faults.append(f"{kind} {port} {clock} {edge}: the flat run has no clock {clock}")
            continue
        flat_kind = "setup_lifted" if kind == "setup" and port in excepted else kind
        flat = figures.get((flat_kind, port, clock, edge))
        if flat is None:
            faults.append(f"{kind} {port} {clock} {edge}: no flat counterpart")
            rows.append((key, arcs[key], None, None, "FAIL"))
            continue
        difference = arcs[key] - flat
        status = "ok" if abs(difference) <= tolerance[kind] else "FAIL"
        if status == "FAIL":
            faults.append(f"{kind} {port} {clock} {edge}: model {arcs[key]:.3f} ps, flat {flat:.3f} ps, "
                          f"off by {difference:+.3f} ps, over {tolerance[kind]:g} ps")
        rows.append((key, arcs[key], flat, difference, status))
        if flat_kind == "setup_lifted":
            constrained = figures.get(("setup", port, clock, edge))
            gaps.append((key, arcs[key], constrained))
        if kind in OUTPUTS:
            derated = figures.get((f"{kind}_derated", port, clock, edge))
            if derated is not None and arcs[key]:
                ratios[kind].append(derated / arcs[key])

    for (kind, port, clock, edge), value in sorted(figures.items()):
        if kind in CHECKS + OUTPUTS and value is not None and (kind, port, clock, edge) not in arcs:
            faults.append(f"{kind} {port} {clock} {edge}: flat figure {value:.3f} ps, no arc in the model")

    write_report(args, rows, gaps, ratios, tolerance, untimed, faults)
    if faults:
        for fault in faults[:20]:
            print(f"arc_compare: {fault}")
        if len(faults) > 20:
            print(f"arc_compare: {len(faults) - 20} more")
        print(f"arc_compare: FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''} in {args.model}")
        sys.exit(1)
    print(f"arc_compare: PASS, {len(rows)} arcs of {args.model} agree with the flat timing")


def write_report(args, rows, gaps, ratios, tolerance, untimed, faults):
    summary = [f"Arcs of {args.model}",
               f"against the flat timing in {args.flat}",
               f"Point: ideal clock edge, input slew 0 ps, {args.load:g} fF on every output, no uncertainty.",
               "Setup and hold are timed with the constraints' derate, clock-to-output without it.",
               "Difference is model minus flat.",
               "",
               f"{'class':<24} {'ports':>6} {'arcs':>6} {'worst difference':>18}  {'at':<26} {'tolerance':>10}  result"]
    for kind in CHECKS + OUTPUTS:
        found = [row for row in rows if row[0][0] == kind]
        known = [row for row in found if row[3] is not None]
        worst = max(known, key=lambda row: abs(row[3])) if known else None
        worst_text = f"{worst[3]:+.3f} ps" if worst else "none"
        where = f"{worst[0][1]} {worst[0][3]}" if worst else ""
        result = "FAIL" if any(row[4] == "FAIL" for row in found) else "ok" if found else "no arcs"
        summary.append(f"{CLASSES[kind]:<24} {len({row[0][1] for row in found}):>6} {len(found):>6} "
                       f"{worst_text:>18}  {where:<26} {tolerance[kind]:>7g} ps  {result}")
    summary.append("")
    for kind in OUTPUTS:
        if ratios[kind]:
            summary.append(f"Flat {CLASSES[kind]} with the derate over the model: "
                           f"{min(ratios[kind]):.4f} to {max(ratios[kind]):.4f}")
    summary.append(f"Ports with no arc in the model and no flat path: {', '.join(untimed) or 'none'}")
    print("\n".join(summary))

    lines = list(summary)
    if gaps:
        lines += ["",
                  "Inputs under a setup exception from the port are held to the flat time with the exception",
                  "lifted. The constrained time is what the arc would be if the model held the exception.",
                  f"{'port':<14} {'clock':<9} {'edge':<5} {'model ps':>10} {'constrained':>12} {'gap':>10}"]
        for (_, port, clock, edge), value, constrained in gaps:
            constrained_text = f"{constrained:.3f}" if constrained is not None else "none"
            gap_text = f"{value - constrained:+.3f}" if constrained is not None else ""
            lines.append(f"{port:<14} {clock:<9} {edge:<5} {value:>10.3f} {constrained_text:>12} {gap_text:>10}")

    lines += ["", f"{'class':<8} {'port':<16} {'clock':<9} {'edge':<5} {'model ps':>10} {'flat ps':>10} "
              f"{'difference':>11}  result"]
    for (kind, port, clock, edge), value, flat, difference, status in rows:
        flat_text = f"{flat:.3f}" if flat is not None else "none"
        difference_text = f"{difference:+.3f}" if difference is not None else ""
        lines.append(f"{kind:<8} {port:<16} {clock:<9} {edge:<5} {value:>10.3f} {flat_text:>10} "
                     f"{difference_text:>11}  {status}")
    lines += ["", f"{len(faults)} fault{'s' if len(faults) > 1 else ''}" if faults else "Every arc is within its tolerance."]
    lines += [f"fault: {fault}" for fault in faults]
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Spoiled copy
# ----------------------------------------------------------------------------
def spoil(args):
    """Adds a delay to the rise_constraint table of one input's first setup
    arc, leaving the rest of the file as it was."""
    text = open(args.model).read()
    start = text.find(f'pin("{args.port}") {{')
    if start < 0:
        print(f"arc_compare: {args.model} has no pin {args.port}")
        sys.exit(1)
    setup = text.find("timing_type : setup_rising;", start)
    following = text.find("pin(", start + 1)
    if setup < 0 or 0 <= following < setup:
        print(f"arc_compare: pin {args.port} has no setup arc")
        sys.exit(1)
    table = text.find("rise_constraint(", setup)
    opening = text.find("values(", table)
    closing = text.find(");", opening)
    body = re.sub(r"-?\d+(\.\d+)?", lambda match: f"{float(match.group()) + args.add:g}", text[opening + 7:closing])
    with open(args.out, "w") as stream:
        stream.write(text[:opening + 7] + body + text[closing:])
    clock = re.search(r'related_pin : "([^"]+)"', text[text.rfind("timing()", start, setup):setup]).group(1)
    print(f"arc_compare: setup rise of {args.port} to {clock} moved by {args.add:+g} ps in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("compare")
    check.add_argument("--model", required=True)
    check.add_argument("--flat", required=True)
    check.add_argument("--report", required=True)
    check.add_argument("--load", type=float, default=5.0, help="fF on every output")
    check.add_argument("--check-tolerance", type=float, required=True, help="ps, setup and hold")
    check.add_argument("--output-tolerance", type=float, required=True, help="ps, clock-to-output")
    check.add_argument("--top", default="capers_cdr")

    bad = commands.add_parser("spoil")
    bad.add_argument("--model", required=True)
    bad.add_argument("--out", required=True)
    bad.add_argument("--port", required=True)
    bad.add_argument("--add", type=float, required=True, help="ps")

    args = parser.parse_args()
    {"compare": compare, "spoil": spoil}[args.command](args)


if __name__ == "__main__":
    main()
