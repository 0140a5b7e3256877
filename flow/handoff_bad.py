#!/usr/bin/env python3
# ============================================================================
# handoff_bad.py : damaged copies of the hand-off views
# ============================================================================
"""usage: handoff_bad.py FAULT INPUT OUTPUT [--plan PLAN.tcl]

FAULT is one of:
  lef-keepout     an M3 obstruction in the middle of the keep-out (--plan)
  lef-pin         the first signal pin moved 1 um south and west, off the die
  liberty-pin     phase_valid left out of the model
  liberty-slow    the model under another library name, to stand in as faster
  liberty-cut     the model cut off at the line nearest halfway
  liberty-scan    the setup and hold arcs of scan_in[0] left out of the model
  liberty-enable  the setup arcs of scan_en left out of the model
  sdc-output      the output delays of phase_x[3] left out
  netlist-filler  a filler cell added to the netlist without physical cells

make handoff-bad runs each check of make handoff on its copy.
"""

import argparse
import re
import sys


def keepout_obstruction(text, plan):
    match = re.search(r"set\s+plan_keepout\s+\{([^}]*)\}", open(plan).read())
    if not match:
        sys.exit(f"handoff_bad: no plan_keepout in {plan}")
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    shape = f"    LAYER M3 ;\n     RECT  {x - 1:.3f} {y - 1:.3f} {x + 1:.3f} {y + 1:.3f} ;\n"
    return text.replace("  OBS\n", "  OBS\n" + shape, 1)


def pin_off_die(text):
    match = re.search(r"(  PIN (\S+)\n    DIRECTION (?:INPUT|OUTPUT) ;.*?RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", text, re.S)
    x0, y0, x1, y1 = (float(value) for value in match.group(3, 4, 5, 6))
    moved = f"{x0 - 1:.3f} {y0 - 1:.3f} {x1 - 1:.3f} {y1 - 1:.3f} ;"
    return text[:match.start(3)] + moved + text[match.end():]


def group_end(text, start):
    depth, index = 0, text.index("{", start)
    while True:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
        if depth == 0:
            return index


def drop_liberty_pin(text, pin):
    start = text.index(f'pin("{pin}")')
    index = group_end(text, start)
    return text[:text.rindex("\n", 0, start) + 1] + text[index:].lstrip(" ").lstrip("\n")


def drop_constraint_arcs(text, pin, checks="setup|hold"):
    start = text.index(f'pin("{pin}")')
    end = group_end(text, start)
    body = text[start:end]
    for match in reversed(list(re.finditer(r"\n\s*timing\(\)", body))):
        stop = group_end(body, match.start())
        if re.search(rf"timing_type : ({checks})_", body[match.start():stop]):
            body = body[:match.start()] + body[stop:]
    return text[:start] + body + text[end:]


def rename_library(text):
    return re.sub(r"library \((\S+?)\)", r"library (\1_renamed)", text, count=1)


def cut_half(text):
    return text[:text.rindex("\n", 0, len(text) // 2) + 1]


def drop_output_delay(text, port):
    lines = [line for line in text.splitlines(keepends=True)
             if not (line.startswith("set_output_delay") and f"{{{port}}}" in line)]
    if len(lines) == len(text.splitlines()):
        sys.exit(f"handoff_bad: no output delay of {port}")
    return "".join(lines)


def add_filler(text):
    return text.replace("endmodule", " FILLER_ASAP7_75t_R bad_filler ();\nendmodule", 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["lef-keepout", "lef-pin", "liberty-pin", "liberty-slow", "liberty-cut",
                                          "liberty-scan", "liberty-enable", "sdc-output", "netlist-filler"])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--plan")
    args = parser.parse_args()

    text = open(args.input).read()
    damaged = {
        "lef-keepout":    lambda: keepout_obstruction(text, args.plan),
        "lef-pin":        lambda: pin_off_die(text),
        "liberty-pin":    lambda: drop_liberty_pin(text, "phase_valid"),
        "liberty-slow":   lambda: rename_library(text),
        "liberty-cut":    lambda: cut_half(text),
        "liberty-scan":   lambda: drop_constraint_arcs(text, "scan_in[0]"),
        "liberty-enable": lambda: drop_constraint_arcs(text, "scan_en", "setup"),
        "sdc-output":     lambda: drop_output_delay(text, "phase_x[3]"),
        "netlist-filler": lambda: add_filler(text),
    }[args.fault]()
    if damaged == text:
        sys.exit(f"handoff_bad: {args.fault} changed nothing in {args.input}")
    open(args.output, "w").write(damaged)


if __name__ == "__main__":
    main()
