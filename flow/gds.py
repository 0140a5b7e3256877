# ============================================================================
# gds.py : routed DEF merged with the cell layouts into GDS
# ============================================================================
"""usage: python gds.py --def FINAL.def --lyt TECH.lyt --lefs "TECH.lef CELLS.lef ..."
       --gds "CELLS.gds ..." --allow-empty REGEX --out FINAL.gds

Every cell that the DEF places takes its layout from the cell GDS files. A
cell without one is left empty only if its name matches --allow-empty;
any other stops the merge.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def read_def(def_path, lyt_path, lefs):
    technology = db.Technology()
    technology.load(lyt_path)
    options = technology.load_layout_options
    # The technology file names its LEF relative to the flow's folders, so
    # every LEF is given here by its full path.
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_path, args.lyt, args.lefs.split())
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: {len(tops)} top cells in {args.def_path}")
    top = tops[0]

    cells = db.Layout()
    for path in args.gds.split():
        cells.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    merged = 0
    empty = []
    missing = []
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        name = cell.name
        source = cells.cell(name)
        if source is not None:
            cell.clear()
            cell.copy_tree(source)
            merged += 1
        elif name.startswith("VIA_"):
            # The DEF reader draws the vias itself, as cells named VIA_*.
            continue
        elif allowed is not None and allowed.fullmatch(name):
            cell.clear()
            empty.append(name)
        else:
            missing.append(name)

    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, such as {missing[0]}")

    layout.write(args.out)
    print(f"gds: {merged} cells merged, {len(empty)} left empty ({', '.join(sorted(empty))}), "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
