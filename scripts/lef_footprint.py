#!/usr/bin/env python3
# ============================================================================
# lef_footprint.py : one block LEF's footprint against another's
# ============================================================================
"""usage: lef_footprint.py --lef BLOCK.lef --reference RELEASED.lef --macro NAME

Prints one line for each difference in outline, pins or keep-out, then a
summary line. Exits 1 on a difference, or when either LEF cannot be read.
"""

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# The abstract covers the die on every layer that the layout occupies, and
# flow/handoff_lef.py cuts the northeast keep-out from each. No OBS shape
# follows the routing, so every one is compared as part of the keep-out, and
# so is the set of OBS layers. A grade that uses no cell of one Vt at all
# loses that implant layer's obstruction and is reported.
OUTLINE = ("FOREIGN", "CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_PROPERTIES = ("DIRECTION", "USE", "SHAPE")


class LefError(Exception):
    pass


def numbers(words, path, number):
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        raise LefError(f"{path}:{number}: '{' '.join(words)}' is not a list of numbers")


def shape_text(shape):
    return " ".join(str(value) for value in shape)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def statements(path, macro):
    """Line number and words of each statement inside MACRO macro."""
    inside, found, body = False, 0, []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words == ["MACRO", macro]:
                inside, found = True, found + 1
            elif inside and words == ["END", macro]:
                inside = False
            elif inside:
                body.append((number, words))
    if found == 0:
        raise LefError(f"{path}: no MACRO {macro}")
    if found > 1:
        raise LefError(f"{path}: MACRO {macro} is given {found} times")
    if inside:
        raise LefError(f"{path}: MACRO {macro} has no END")
    return body


def read_macro(path, macro):
    outline, pins, obstructions = {}, {}, {}
    pin, port, shapes = None, None, None
    for number, words in statements(path, macro):
        keyword = words[0]
        ended = words[-1] == ";"
        where = f"{path}:{number}"

        # Outline
        if pin is None and shapes is None and keyword in OUTLINE and ended:
            if keyword in outline:
                raise LefError(f"{where}: {keyword} given twice")
            outline[keyword] = " ".join(words[1:-1])

        # Pins
        elif pin is None and shapes is None and keyword == "PIN" and len(words) == 2:
            if words[1] in pins:
                raise LefError(f"{where}: pin {words[1]} given twice")
            pin = words[1]
            pins[pin] = {"ports": []}
        elif pin is not None and port is None and keyword in PIN_PROPERTIES and len(words) == 3 and ended:
            pins[pin][keyword] = words[1]
        elif pin is not None and port is None and words == ["PORT"]:
            port, layer = [], None
        elif port is not None and keyword == "LAYER" and len(words) == 3 and ended:
            layer = words[1]
        elif port is not None and keyword == "RECT" and len(words) == 6 and ended and layer:
            port.append((layer, numbers(words[1:5], path, number)))
        elif port is not None and words == ["END"]:
            if not port:
                raise LefError(f"{where}: pin {pin} has an empty PORT")
            pins[pin]["ports"].append(tuple(sorted(port)))
            port = None
        elif pin is not None and port is None and words == ["END", pin]:
            if not pins[pin]["ports"]:
                raise LefError(f"{where}: pin {pin} has no PORT")
            pin = None

        # Obstructions
        elif pin is None and shapes is None and words == ["OBS"]:
            if obstructions:
                raise LefError(f"{where}: OBS given twice")
            shapes, layer = obstructions, None
        elif shapes is not None and keyword == "LAYER" and len(words) == 3 and ended:
            layer = words[1]
            shapes.setdefault(layer, Counter())
        elif shapes is not None and keyword == "RECT" and len(words) == 6 and ended and layer:
            shapes[layer][(layer, numbers(words[1:5], path, number))] += 1
        elif shapes is not None and words == ["END"]:
            shapes = None

        else:
            raise LefError(f"{where}: '{' '.join(words)}' not understood")
    if pin is not None or port is not None or shapes is not None:
        raise LefError(f"{path}: MACRO {macro} ends inside a pin or OBS")
    if "SIZE" not in outline:
        raise LefError(f"{path}: MACRO {macro} has no SIZE")
    if not pins:
        raise LefError(f"{path}: MACRO {macro} has no pins")
    return outline, pins, obstructions


# ----------------------------------------------------------------------------
# Comparing
# ----------------------------------------------------------------------------
def shape_changes(label, missing, extra):
    """Lines for shapes gone from and come into one pin or layer."""
    lines = []
    missing, extra = sorted(missing.elements()), sorted(extra.elements())

    # A shape that left one place for another on the same layer is a move.
    for layer, shape in list(missing):
        moved = next((item for item in extra if item[0] == layer), None)
        if moved:
            lines.append(f"{label}: {layer} shape {shape_text(shape)} moved to {shape_text(moved[1])}")
            missing.remove((layer, shape))
            extra.remove(moved)

    # The same rectangle on another layer is a layer change.
    for layer, shape in list(missing):
        moved = next((item for item in extra if item[1] == shape), None)
        if moved:
            lines.append(f"{label}: shape {shape_text(shape)} moved from {layer} to {moved[0]}")
            missing.remove((layer, shape))
            extra.remove(moved)

    lines += [f"{label}: {layer} shape {shape_text(shape)} missing" for layer, shape in missing]
    lines += [f"{label}: extra {layer} shape {shape_text(shape)}" for layer, shape in extra]
    return lines


def compare_pin(name, pin, reference):
    lines = []
    label = f"pin {name}"
    for keyword in PIN_PROPERTIES:
        if pin.get(keyword) != reference.get(keyword):
            lines.append(f"{label}: {keyword} {pin.get(keyword, 'absent')}, "
                         f"reference {reference.get(keyword, 'absent')}")
    if sorted(pin["ports"]) == sorted(reference["ports"]):
        return lines
    shapes = Counter(item for port in pin["ports"] for item in port)
    reference_shapes = Counter(item for port in reference["ports"] for item in port)
    if shapes == reference_shapes:
        lines.append(f"{label}: the same shapes grouped into other ports ({len(pin['ports'])}, "
                     f"reference {len(reference['ports'])})")
    else:
        lines += shape_changes(label, reference_shapes - shapes, shapes - reference_shapes)
        if len(pin["ports"]) != len(reference["ports"]):
            lines.append(f"{label}: {len(pin['ports'])} ports, reference {len(reference['ports'])}")
    return lines


def compare(block, reference):
    outline, pins, obstructions = block
    reference_outline, reference_pins, reference_obstructions = reference
    lines = []

    for keyword in OUTLINE:
        if outline.get(keyword) != reference_outline.get(keyword):
            lines.append(f"outline: {keyword} {outline.get(keyword, 'absent')}, "
                         f"reference {reference_outline.get(keyword, 'absent')}")

    for name in sorted(set(reference_pins) - set(pins)):
        lines.append(f"pin {name}: missing")
    for name in sorted(set(pins) - set(reference_pins)):
        lines.append(f"pin {name}: extra pin, not in the reference")
    for name in sorted(set(pins) & set(reference_pins)):
        lines += compare_pin(name, pins[name], reference_pins[name])

    for layer in sorted(set(reference_obstructions) - set(obstructions)):
        lines.append(f"keep-out: no obstruction on {layer}")
    for layer in sorted(set(obstructions) - set(reference_obstructions)):
        lines.append(f"keep-out: extra obstruction on {layer}")
    for layer in sorted(set(obstructions) & set(reference_obstructions)):
        shapes, reference_shapes = obstructions[layer], reference_obstructions[layer]
        lines += shape_changes("keep-out", reference_shapes - shapes, shapes - reference_shapes)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    try:
        block = read_macro(args.lef, args.macro)
        reference = read_macro(args.reference, args.macro)
    except (OSError, LefError) as error:
        print(f"lef_footprint: {error}")
        print(f"lef_footprint: FAIL, {args.lef} could not be compared with {args.reference}")
        return 1

    lines = compare(block, reference)
    for line in lines:
        print(f"lef_footprint: {line}")
    if lines:
        print(f"lef_footprint: FAIL, {len(lines)} difference{'s' if len(lines) > 1 else ''} in {args.lef} "
              f"from {args.reference}")
        return 1
    print(f"lef_footprint: PASS, {args.lef} has the outline, {len(reference[1])} pins and keep-out "
          f"on {len(reference[2])} layers of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
