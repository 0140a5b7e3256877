#!/usr/bin/env python3
# ============================================================================
# make_bad_def.py : placed DEF with one cell moved into the keep-out
# ============================================================================
"""usage: make_bad_def.py PLACED.def PLAN.tcl OUT.def

Writes a copy of a placed DEF in which the first placed standard cell sits in
the middle of the keep-out, as a bad input that the layout check must refuse.
"""

import os
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, plan, out = sys.argv[1:]
    box = re.search(r"set plan_keepout\s+\{([^}]*)\}", open(plan).read())
    if not box:
        sys.exit(f"make_bad_def.py: no plan_keepout in {plan}")
    x0, y0, x1, y1 = (float(value) for value in box.group(1).split())

    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x = int((x0 + x1) / 2 * units)
    y = int((y0 + y1) / 2 * units)

    # The first component placed in a row, not a fixed macro
    placed = re.compile(r"(\n\s+- \S+ \S+(?:\s+\+ SOURCE \w+)?\s+\+ PLACED \( )(-?\d+) (-?\d+)( \))")
    match = placed.search(text)
    if not match:
        sys.exit(f"make_bad_def.py: no placed cell in {source}")
    moved = text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(4)}" + text[match.end():]

    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as bad:
        bad.write(moved)
    print(f"make_bad_def.py: moved {match.group(0).split()[1]} to ({x / units:.3f}, {y / units:.3f})")


if __name__ == "__main__":
    main()
