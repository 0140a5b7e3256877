#!/usr/bin/env python3
# ============================================================================
# mutate.py : copy of the RTL with one mutant written in
# ============================================================================

import argparse
import json
import pathlib
import shutil
import sys

# Mutants as file, line, text on that line and its replacement. The controls
# are close relatives that do change an output, so each proof is seen to fail.
MUTANTS = {
    "21": ("rtl/cdr_rotator.sv", 34,
           "scaled < -21'sd512",
           "$signed({scaled[20:5], 1'b0, scaled[3:0]}) < -21'sd512"),
    "21_control": ("rtl/cdr_rotator.sv", 34,
                   "scaled < -21'sd512",
                   "$signed({scaled[20:10], 1'b0, scaled[8:0]}) < -21'sd512"),
    "25": ("rtl/cdr_pol_loop.sv", 303,
           "angle_written_q | ~rst_n",
           "angle_written_q | rst_n"),
    "25_control": ("rtl/cdr_pol_loop.sv", 303,
                   "angle_written_q | ~rst_n",
                   "angle_written_q"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="checkout that holds design.json")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("output", help="folder for the copy")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    files = json.loads((root / "design.json").read_text())["files"]
    path, line, text, change = MUTANTS[args.mutant]

    # The drawn text must stand exactly once on its line
    lines = (root / path).read_text().splitlines(keepends=True)
    if line > len(lines) or lines[line - 1].count(text) != 1:
        sys.exit(f"mutate: {path}:{line} does not hold '{text}' once; the RTL has moved")

    output = pathlib.Path(args.output)
    if output.exists():
        shutil.rmtree(output)
    output.mkdir(parents=True)
    for name in files:
        shutil.copy(root / name, output / pathlib.Path(name).name)

    lines[line - 1] = lines[line - 1].replace(text, change)
    (output / pathlib.Path(path).name).write_text("".join(lines))
    print(f"mutate: {args.mutant} written in {output / pathlib.Path(path).name}:{line}")


if __name__ == "__main__":
    main()
