#!/usr/bin/env python3
# ============================================================================
# buffer_drop.py : IR drop at the macro clock buffers
# ============================================================================
"""usage: buffer_drop.py --ir SIGNOFF_OUT/ir [--supply 0.7] [--pattern clkbuf_*_u_macro | --pin-names]

Reads the sign-off's static voltage files of VDD and VSS and lists the drop at
every instance that matches the pattern, with the worst of each rail. The
compact derivative names a macro clock buffer by its macro, and --pin-names
takes the low-power derivative's buffers instead, each named by the macro
clock pin that it drives (clkbuf_u_accum_x_u_bank0_rclk). Exits 1 when a file
is missing, a line can't be parsed, or no instance matches.
"""

import argparse
import csv
import fnmatch
import os
import re
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The tree's own buffers end in the clock's name (clkbuf_leaf_26_core_clk),
# so a pin's buffer is told by its wrapper and pin.
PIN_BUFFER = re.compile(r"clkbuf_\w+_(u_bank\d+_[rw]clk|u_phasor_clk)")


def read_voltages(path, matches):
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
            if matches(name):
                try:
                    found[name] = (float(row[3]), float(row[4]), float(row[5]))
                except ValueError:
                    sys.exit(f"buffer_drop.py: {path} line {number} can't be parsed")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7)
    names = parser.add_mutually_exclusive_group()
    names.add_argument("--pattern", default="clkbuf_*_u_macro")
    names.add_argument("--pin-names", action="store_true", help="buffers named by the macro clock pin they drive")
    args = parser.parse_args()

    if args.pin_names:
        wanted = PIN_BUFFER.pattern
        def matches(name):
            return PIN_BUFFER.fullmatch(name) is not None
    else:
        wanted = args.pattern
        def matches(name):
            return fnmatch.fnmatchcase(name, args.pattern)

    power = read_voltages(os.path.join(args.ir, "VDD.voltage.csv"), matches)
    ground = read_voltages(os.path.join(args.ir, "VSS.voltage.csv"), matches)
    names = sorted(set(power) | set(ground))
    if not names or set(power) != set(ground):
        sys.exit(f"buffer_drop.py: {len(power)} VDD and {len(ground)} VSS instances match {wanted}")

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
