#!/usr/bin/env python3
# ============================================================================
# buffer_drop.py : IR drop at the macro clock buffers
# ============================================================================
"""usage: buffer_drop.py --ir SIGNOFF_OUT/ir [--supply 0.7] [--pattern clkbuf_*_u_macro]

Reads the sign-off's static voltage files of VDD and VSS and lists the drop at
every instance that matches the pattern, with the worst of each rail. Exits 1
when a file is missing, a line can't be parsed, or no instance matches.
"""

import argparse
import csv
import fnmatch
import os
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def read_voltages(path, pattern):
    if not os.path.isfile(path):
        sys.exit(f"buffer_drop.py: {path} is missing")
    found = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != HEADER:
            sys.exit(f"buffer_drop.py: {path} does not start with the voltage header")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                sys.exit(f"buffer_drop.py: {path} line {number} can't be parsed")
            name = row[0].replace("\\", "")
            if fnmatch.fnmatchcase(name, pattern):
                try:
                    found[name] = (float(row[3]), float(row[4]), float(row[5]))
                except ValueError:
                    sys.exit(f"buffer_drop.py: {path} line {number} can't be parsed")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--pattern", default="clkbuf_*_u_macro")
    args = parser.parse_args()

    power = read_voltages(os.path.join(args.ir, "VDD.voltage.csv"), args.pattern)
    ground = read_voltages(os.path.join(args.ir, "VSS.voltage.csv"), args.pattern)
    names = sorted(set(power) | set(ground))
    if not names or set(power) != set(ground):
        sys.exit(f"buffer_drop.py: {len(power)} VDD and {len(ground)} VSS instances match {args.pattern}")

    print(f"{'instance':<40} {'x':>8} {'y':>8} {'VDD mV':>8} {'VDD %':>7} {'VSS mV':>8} {'VSS %':>7}")
    worst = [0.0, 0.0]
    for name in names:
        x, y, vdd = power[name]
        vss = ground[name][2]
        drops = (1000 * (args.supply - vdd), 1000 * vss)
        worst = [max(worst[0], drops[0]), max(worst[1], drops[1])]
        print(f"{name:<40} {x:8.3f} {y:8.3f} {drops[0]:8.2f} {drops[0] / args.supply / 10:7.3f} "
              f"{drops[1]:8.2f} {drops[1] / args.supply / 10:7.3f}")
    print(f"{'worst':<40} {'':>8} {'':>8} {worst[0]:8.2f} {worst[0] / args.supply / 10:7.3f} "
          f"{worst[1]:8.2f} {worst[1] / args.supply / 10:7.3f}")


if __name__ == "__main__":
    main()
