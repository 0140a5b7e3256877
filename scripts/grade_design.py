# ============================================================================
# grade_design.py : design description of a speed grade
# ============================================================================
"""Writes a grade's design description from design.json, with core_clk at the
grade's period. Every other key is copied, so the grades cannot drift."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true",
                        help="compare with the file in --out instead of writing it")
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)

    core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(core) != 1 or design["clocks"][0] is not core[0]:
        sys.exit(f"grade_design: {args.base} must list core_clk first, once")
    core[0]["period_ns"] = args.period_ns
    core[0]["target_ns"] = args.period_ns
    design["goal"]["claimed"] = args.period_ns
    text = json.dumps(design, indent=2) + "\n"

    if args.check:
        with open(args.out) as handle:
            committed = handle.read()
        if committed != text:
            sys.exit(f"grade_design: {args.out} differs from {args.base} at "
                     f"{args.period_ns} ns; run make grade_designs")
        print(f"grade_design: {args.out} is {args.base} at {args.period_ns} ns")
        return
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
