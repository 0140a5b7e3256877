#!/usr/bin/env python3
# ============================================================================
# handoff_lef.py : keep-out and die edge applied to the abstract
# ============================================================================
"""usage: handoff_lef.py --raw RAW.lef --tech TECH.lef --plan PLAN.tcl
                      --source FOLDER --out BLOCK.lef

Writes the hand-off LEF from the layout tool's abstract, whose obstructions
cover the die on every layer in use. Exits 1 when the abstract or the plan
cannot be read.
"""

import argparse
import re
import sys

UNITS = 1000            # database units per um, checked against the abstract
FAR   = 10 ** 9         # beyond any edge of the block


def to_units(text):
    return round(float(text) * UNITS)


def to_um(value):
    text = f"{value / UNITS:.3f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rect_line(indent, box):
    return f"{indent}RECT  {' '.join(to_um(value) for value in box)} ;"


def clip(box, limit):
    x0, y0, x1, y1 = max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def subtract(box, hole):
    """Rectangles that cover box less hole."""
    if clip(box, hole) is None:
        return [box]
    x0, y0, x1, y1 = box
    hx0, hy0, hx1, hy1 = max(hole[0], x0), max(hole[1], y0), min(hole[2], x1), min(hole[3], y1)
    pieces = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def read_keepout(path):
    match = re.search(r"set\s+plan_keepout\s+\{([^}]*)\}", open(path).read())
    if not match:
        sys.exit(f"handoff_lef: no plan_keepout in {path}")
    return tuple(to_units(value) for value in match.group(1).split())


def grow_to_outside(keepout, die):
    """The keep-out, run out past every die edge that it touches."""
    x0, y0, x1, y1 = keepout
    return (-FAR if x0 <= die[0] else x0, -FAR if y0 <= die[1] else y0,
            FAR if x1 >= die[2] else x1, FAR if y1 >= die[3] else y1)


def layer_stack(path):
    """Layer names and types of the technology LEF, bottom up."""
    stack, layer = [], None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "TYPE":
            stack.append((layer, words[1]))
            layer = None
    return stack


def cut_layers_between(stack, metals):
    """Cut layers whose neighbours below and above are both in metals."""
    cuts = []
    for index in range(1, len(stack) - 1):
        name, kind = stack[index]
        if kind == "CUT" and stack[index - 1][0] in metals and stack[index + 1][0] in metals:
            cuts.append(name)
    return cuts


# The tool leaves the cut layers out, so each one between two obstructed
# metals gets the die as well. The keep-out is then cut out of every layer.
def obstruction_lines(obstructions, order, tech, die, hole):
    stack = layer_stack(tech)
    position = {name: index for index, (name, _) in enumerate(stack)}
    layers = sorted(order + cut_layers_between(stack, set(order)), key=lambda name: position.get(name, -1))
    lines = ["  OBS"]
    for layer in layers:
        boxes = obstructions.get(layer, [die])
        pieces = [piece for box in boxes for piece in subtract(box, hole)]
        if not pieces:
            continue
        lines.append(f"    LAYER {layer} ;")
        lines.extend(rect_line("     ", piece) for piece in pieces)
    lines.append("  END")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--raw", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.raw).read().splitlines()
    if not any(line.split() == ["DATABASE", "MICRONS", str(UNITS), ";"] for line in lines):
        sys.exit(f"handoff_lef: {args.raw} is not in {UNITS} units per um")
    size = next((line.split() for line in lines if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        sys.exit(f"handoff_lef: no SIZE in {args.raw}")
    die = (0, 0, to_units(size[1]), to_units(size[3]))
    keepout = read_keepout(args.plan)
    if clip(keepout, die) != keepout:
        sys.exit(f"handoff_lef: the keep-out {keepout} does not lie in the die {die}")
    hole = grow_to_outside(keepout, die)

    # Header, pins and the raw obstructions
    out, obstructions, order = [], {}, []
    section, layer, clipped = None, None, 0
    for line in lines:
        words = line.split()
        if line.startswith("#"):
            continue
        if words[:1] == ["OBS"]:
            section = "obs"
            continue
        if section == "obs":
            if words[:1] == ["LAYER"]:
                layer = words[1]
                order.append(layer)
                obstructions[layer] = []
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(to_units(value) for value in words[1:5]))
            elif words[:1] == ["END"]:
                section = "macro end"
            continue
        # The grid's M9 straps run half a rail width past the die, and the
        # top must see every pin inside it.
        if words[:1] == ["RECT"] and section == "pin":
            box = tuple(to_units(value) for value in words[1:5])
            inside = clip(box, die)
            if inside != box:
                clipped += 1
            if inside:
                out.append(rect_line(line[:line.index("RECT")], inside))
            continue
        if words[:1] == ["PIN"]:
            section = "pin"
        elif words[:1] == ["END"] and section == "macro end" and len(words) == 2:
            out.extend(obstruction_lines(obstructions, order, args.tech, die, hole))
            section = None
        out.append(line)
    if not obstructions:
        sys.exit(f"handoff_lef: no obstructions in {args.raw}")

    header = ["# Generated by make handoff (flow/handoff_lef.py) from the routed layout; do not edit."]
    with open(args.out, "w") as stream:
        stream.write("\n".join(header + out) + "\n")
    print(f"handoff_lef: {clipped} pin shapes clipped to the die, keep-out cut from "
          f"{len(order) + len(cut_layers_between(layer_stack(args.tech), set(order)))} obstructed layers")


if __name__ == "__main__":
    main()
