# ============================================================================
# vt_mix.py : threshold voltage mix of a layout by cell count
# ============================================================================
"""Run in OpenROAD's Python:

    openroad -python -exit scripts/vt_mix.py --def LAYOUT.def --lefs "TECH.lef CELLS.lef ..."
        [--slvt-max 0.35] [--rvt-min 0.30] [--report FILE]

Counts every standard cell with a logic function. Macros, taps, fillers and
decaps have no Vt choice and are left out. Exits 1 when the SLVT share is
over its bar, when --rvt-min is given and the RVT share is under it, or when
a cell has no Vt that the kit's names tell.
"""

import argparse
import sys

import odb

# Kit cell names end in the Vt of their library.
VT_SUFFIXES = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
VT_ORDER    = ("SLVT", "LVT", "RVT")


def has_function(master):
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--slvt-max", type=float, default=0.35)
    parser.add_argument("--rvt-min", type=float)
    parser.add_argument("--report")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    for lef in args.lefs.split():
        odb.read_lef(db, lef)
    if odb.read_def(db.getTech(), args.def_file) is None or db.getChip() is None:
        sys.exit(f"vt_mix: cannot read {args.def_file}")
    block = db.getChip().getBlock()

    counts = {vt: 0 for vt in VT_ORDER}
    unknown = {}
    left_out = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not has_function(master):
            left_out += 1
            continue
        name = master.getName()
        for suffix, vt in VT_SUFFIXES:
            if name.endswith(suffix):
                counts[vt] += 1
                break
        else:
            unknown[name] = unknown.get(name, 0) + 1
    total = sum(counts.values()) + sum(unknown.values())
    if total == 0:
        sys.exit(f"vt_mix: no standard cells in {args.def_file}")

    lines = [f"Vt mix of {args.def_file}, by cell count",
             f"{'Vt':<6} {'cells':>8} {'share':>8}"]
    for vt in VT_ORDER:
        lines.append(f"{vt:<6} {counts[vt]:>8} {100.0 * counts[vt] / total:>7.1f}%")
    lines.append(f"{'total':<6} {total:>8}   ({left_out} macros and physical cells left out)")

    slvt, rvt = counts["SLVT"] / total, counts["RVT"] / total
    faults = []
    if unknown:
        faults.append(f"{sum(unknown.values())} cells of no known Vt, such as {sorted(unknown)[0]}")
    if slvt > args.slvt_max:
        faults.append(f"SLVT {100 * slvt:.1f}% is over {100 * args.slvt_max:.0f}%")
    lines.append(f"SLVT {100 * slvt:.1f}% against at most {100 * args.slvt_max:.0f}%: "
                 f"{'met' if slvt <= args.slvt_max else 'MISSED'}")
    if args.rvt_min is not None:
        if rvt < args.rvt_min:
            faults.append(f"RVT {100 * rvt:.1f}% is under {100 * args.rvt_min:.0f}%")
        lines.append(f"RVT {100 * rvt:.1f}% against at least {100 * args.rvt_min:.0f}%: "
                     f"{'met' if rvt >= args.rvt_min else 'MISSED'}")
    else:
        lines.append(f"RVT {100 * rvt:.1f}% (the 30% floor binds after the leakage ECO and is not checked here)")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    if faults:
        print("vt_mix: " + "; ".join(faults))
        sys.exit(1)
    print("vt_mix: passed")


if __name__ == "__main__":
    main()
