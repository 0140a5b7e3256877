#!/usr/bin/env python3
# ============================================================================
# spef_compare.py : one extraction equal to the sign-off's
# ============================================================================
"""Compares a SPEF with the sign-off's SPEF of each corner, net by net.

The header lines that name the date and the program are left out; every other
line must be equal.
"""

import argparse
import sys

HEADER_SKIPPED = ("*DATE", "*VENDOR", "*PROGRAM", "*VERSION")


def read_nets(path):
    """Header lines and each net's lines of a SPEF, by net name."""
    names = {}
    header = []
    nets = {}
    current = None
    with open(path) as spef:
        for line in spef:
            line = line.rstrip("\n")
            if line.startswith(HEADER_SKIPPED):
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise ValueError(f"{path}: unreadable line '{line}'")
                current = names.get(fields[1], fields[1])
                if current in nets:
                    raise ValueError(f"{path}: net {current} given twice")
                nets[current] = [fields[2]]
                continue
            if current is not None:
                nets[current].append(line)
                if line.startswith("*END"):
                    current = None
                continue
            fields = line.split()
            if len(fields) == 2 and fields[0][:1] == "*" and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            else:
                header.append(line)
    if current is not None:
        raise ValueError(f"{path}: ends inside net {current}")
    if not nets:
        raise ValueError(f"{path}: no nets")
    return header, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="the project's SPEF")
    parser.add_argument("--reference", required=True, nargs="+", help="the sign-off's SPEF of each corner")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    lines = []
    failed = False
    try:
        header, nets = read_nets(args.spef)
    except (OSError, ValueError) as error:
        print(f"parasitics: {error}")
        return 1
    for reference in args.reference:
        try:
            reference_header, reference_nets = read_nets(reference)
        except (OSError, ValueError) as error:
            lines.append(f"parasitics: {error}")
            failed = True
            continue
        missing = sorted(set(reference_nets) - set(nets))
        extra = sorted(set(nets) - set(reference_nets))
        differing = sorted(name for name in set(nets) & set(reference_nets) if nets[name] != reference_nets[name])
        if header != reference_header:
            lines.append(f"parasitics: {args.spef} and {reference} differ in their headers")
            failed = True
        if missing or extra or differing:
            first = (differing + missing + extra)[0]
            lines.append(f"parasitics: {args.spef} differs from {reference}: {len(differing)} nets differ, "
                         f"{len(missing)} missing, {len(extra)} extra, first {first}")
            failed = True
        else:
            lines.append(f"parasitics: {len(nets)} nets of {args.spef} equal to {reference}")

    text = "\n".join(lines)
    print(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
