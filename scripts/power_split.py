#!/usr/bin/env python3
# ============================================================================
# power_split.py : workload power split by component
# ============================================================================
"""Splits the sign-off's workload power of one or more runs into macro clock
pins, the fixed SRAM estimate, clock tree, logic and leakage, from the run's
instance report (power/instances.tsv) and report.json.

    power_split.py --run NAME=SIGNOFF_DIR [--run ...] --macros 7 --out FILE
"""

import argparse
import csv
import json
import os
import sys

MACRO_CELLS = ("fakeregfile_64x64", "fakeram7_64x256")
CLOCK_PREFIXES = ("clkbuf", "clkload", "clkgate")
TOLERANCE_MW = 0.01


def fail(message):
    sys.exit(f"power_split: {message}")


def split(directory, macros):
    report_path = os.path.join(directory, "report.json")
    instances_path = os.path.join(directory, "power", "instances.tsv")
    for path in (report_path, instances_path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{report_path} has no power_mw")
    power = float(figures["power_mw"])

    parts = dict.fromkeys(("macro_pins", "macro_other", "clock", "logic", "leakage"), 0.0)
    macro_count = 0
    clock_count = 0
    rows = 0
    with open(instances_path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{instances_path} has an unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                fail(f"{instances_path} line {number} has {len(row)} fields")
            try:
                internal, switching, leakage, total = (1000.0 * float(value) for value in row[2:])
            except ValueError:
                fail(f"{instances_path} line {number} is not numeric")
            if abs(internal + switching + leakage - total) > 1e-6:
                fail(f"{instances_path} line {number} does not add up")
            rows += 1
            name, cell = row[0], row[1]
            parts["leakage"] += leakage
            if cell in MACRO_CELLS:
                macro_count += 1
                parts["macro_pins"] += internal
                parts["macro_other"] += switching
            elif name.startswith(CLOCK_PREFIXES) or cell.startswith("ICG"):
                clock_count += 1
                parts["clock"] += internal + switching
            else:
                parts["logic"] += internal + switching
    if macro_count != macros:
        fail(f"{instances_path} holds {macro_count} macros, {macros} expected")
    if clock_count == 0:
        fail(f"{instances_path} holds no clock tree cell")
    instances = sum(parts.values())
    parts["fixed"] = power - instances
    if parts["fixed"] < 0:
        fail(f"the instances add up to {instances:.3f} mW, above power_mw {power:.3f} mW")
    if abs(sum(parts.values()) - power) > TOLERANCE_MW:
        fail("the parts do not add up to power_mw")
    return power, parts, rows, macro_count, clock_count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="append", required=True, help="NAME=SIGNOFF_DIR")
    parser.add_argument("--macros", type=int, default=7)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    results = []
    for item in args.run:
        if "=" not in item:
            fail(f"--run {item} is not NAME=DIR")
        name, directory = item.split("=", 1)
        results.append((name, directory) + split(directory, args.macros))

    labels = (
        ("macro_pins", "macro clock pins (internal power of the macro views)"),
        ("fixed", "fixed SRAM estimate (power_mw less the instances)"),
        ("clock", "clock tree (clkbuf, clkload cells and clock gates)"),
        ("logic", "logic (other cells) and macro data pins"),
        ("macro_other", "of which macro data pins"),
        ("leakage", "leakage (every instance)"),
    )
    lines = [f"{'component':58s}" + "".join(f"{name:>22s}" for name, *_ in results)]
    for key, label in labels:
        value = (lambda parts: parts["logic"] + parts["macro_other"]) if key == "logic" else (lambda parts, key=key: parts[key])
        lines.append(f"{label:58s}" + "".join(f"{value(parts):19.2f} mW" for *_, parts, _, _, _ in results))
    lines.append(f"{'total (power_mw)':58s}" + "".join(f"{power:19.2f} mW" for _, _, power, *_ in results))
    for name, directory, power, parts, rows, macro_count, clock_count in results:
        lines.append(f"{name}: {directory}, {rows} instances, {macro_count} macros, {clock_count} clock tree cells")
    if len(results) == 2:
        lines.append(f"saving: {results[0][2] - results[1][2]:.2f} mW ({results[0][0]} less {results[1][0]})")
    lines.append("power_split: the parts add up to power_mw within 0.01 mW in every run")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
