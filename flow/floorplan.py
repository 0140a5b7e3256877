#!/usr/bin/env python3
# ============================================================================
# floorplan.py : outline and macro places from the synthesized netlist
# ============================================================================
"""Writes the floorplan plan that flow/floorplan.tcl sources.

usage: floorplan.py SETTINGS NETLIST OUT_TCL OUT_REPORT LEF...
"""

import math
import sys

from flowlib import read_lef_sizes, read_netlist_masters, read_settings, snap_down, snap_near, tcl_split


def cell_area_after_scan(masters, sizes, settings):
    """Standard-cell area of the netlist once every flop is a scan flop."""
    scan_map = dict(zip(settings["scan_flop_map"][0::2], settings["scan_flop_map"][1::2]))
    macros = {settings["fp_regfile_master"], settings["fp_phasor_master"]}
    cells = 0
    area = 0.0
    for master, count in masters.items():
        if master in macros:
            continue
        name = scan_map.get(master, master)
        if name not in sizes:
            sys.exit(f"floorplan.py: no LEF size for {name}")
        width, height = sizes[name]
        cells += count
        area += count * width * height
    return cells, area


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    settings = read_settings(sys.argv[1])
    masters = read_netlist_masters(sys.argv[2])
    out_tcl, out_report = sys.argv[3], sys.argv[4]
    sizes = read_lef_sizes(sys.argv[5:])

    row = float(settings["fp_row_height"])
    site = float(settings["fp_site_width"])
    util = float(settings["fp_utilization"])
    aspect = float(settings["fp_aspect"])
    keep_w = float(settings["fp_keepout_width"])
    keep_h = float(settings["fp_keepout_height"])
    band_west = float(settings["fp_band_west"])
    band_east = float(settings["fp_band_east"])
    channel_min = float(settings["fp_channel_min"])
    grid_y = float(settings["fp_macro_grid_y"])
    regfile = settings["fp_regfile_master"]
    phasor = settings["fp_phasor_master"]
    pairs = settings["fp_bank_pairs"]

    if masters.get(regfile, 0) != 2 * len(pairs) or masters.get(phasor, 0) != 1:
        sys.exit(f"floorplan.py: expected {2 * len(pairs)} {regfile} and one {phasor}, "
                 f"found {masters.get(regfile, 0)} and {masters.get(phasor, 0)}")

    bank_w, bank_h = sizes[regfile]
    phasor_w, phasor_h = sizes[phasor]
    macro_area = 2 * len(pairs) * bank_w * bank_h + phasor_w * phasor_h
    cells, cell_area = cell_area_after_scan(masters, sizes, settings)

    # Outline at the target utilization of the free area
    free_needed = cell_area / util
    die_area = (free_needed + macro_area) / (1.0 - keep_w * keep_h)
    height = math.sqrt(die_area / aspect)
    width = aspect * height
    sized_by = "utilization"

    # Smallest die that holds the macro band and the phasor macro beside it
    band_min = len(pairs) * (2 * bank_w + channel_min) / (band_east - band_west)
    phasor_min = (phasor_w + site) / (1.0 - band_east)
    if max(band_min, phasor_min) > width:
        width = max(band_min, phasor_min)
        height = width / aspect
        sized_by = "macros"

    rows = math.ceil(height / row)
    height = rows * row
    sites = math.ceil(aspect * height / site)
    width = sites * site

    # Outline frozen with the RTL
    if "fp_frozen_rows" in settings:
        rows = int(settings["fp_frozen_rows"])
        sites = int(settings["fp_frozen_sites"])
        height = rows * row
        width = sites * site
        sized_by = "frozen outline"

    # Keep-out in the northeast corner, grown to whole sites and rows
    keep_x0 = width - math.ceil(keep_w * width / site - 1e-9) * site
    keep_y0 = height - math.ceil(keep_h * height / row - 1e-9) * row
    keepout = (keep_x0, keep_y0, width, height)

    # Bank pairs along the north edge: west bank mirrored, east bank R0
    band_x0 = snap_near(band_west * width, site)
    band_x1 = snap_near(band_east * width, site)
    pair_w = (band_x1 - band_x0) / len(pairs)
    edges = [snap_near(band_x0 + index * pair_w, site) for index in range(len(pairs))] + [band_x1]
    channel = min(edges[index + 1] - edges[index] for index in range(len(pairs))) - 2 * bank_w
    band_y = snap_down(height - bank_h, grid_y)
    macros = []
    for index, unit in enumerate(pairs):
        macros.append((f"{unit}.u_bank0", regfile, "MY", edges[index], band_y))
        macros.append((f"{unit}.u_bank1", regfile, "R0", edges[index + 1] - bank_w, band_y))

    # Phasor macro on the east edge, under the keep-out, pins facing west
    phasor_x = width - phasor_w
    phasor_y = snap_down(keep_y0 - phasor_h, grid_y)
    macros.append((settings["fp_phasor_instance"], phasor, "R0", phasor_x, phasor_y))

    # The slot between the band, the keep-out and the phasor macro is too
    # narrow for cells
    slot = (band_x1, min(band_y, phasor_y + phasor_h), max(keep_x0, phasor_x), height)

    free = width * height - (width - keep_x0) * (height - keep_y0) - macro_area
    region_lines = []
    regions = settings["fp_regions"]
    for name, box in zip(regions[0::2], regions[1::2]):
        x0, y0, x1, y1 = (float(v) for v in tcl_split(box))
        region_lines.append(f"    {name:<12} {{{x0 * width:.3f} {y0 * height:.3f} {x1 * width:.3f} {y1 * height:.3f}}}")

    with open(out_tcl, "w") as tcl:
        tcl.write("# generated by flow/floorplan.py from the synthesized netlist; do not edit\n")
        tcl.write(f"set plan_sites          {sites}\n")
        tcl.write(f"set plan_rows           {rows}\n")
        tcl.write(f"set plan_width          {width:.3f}\n")
        tcl.write(f"set plan_height         {height:.3f}\n")
        tcl.write("set plan_keepout        {%.3f %.3f %.3f %.3f}\n" % keepout)
        tcl.write("set plan_slot           {%.3f %.3f %.3f %.3f}\n" % slot)
        tcl.write(f"set plan_channel        {channel:.3f}\n")
        tcl.write("set plan_macros {\n")
        for name, master, orient, x, y in macros:
            tcl.write(f"    {name:<20} {master:<18} {orient:<3} {x:9.3f} {y:9.3f}\n")
        tcl.write("}\n")
        tcl.write("set plan_regions {\n" + "\n".join(region_lines) + "\n}\n")

    with open(out_report, "w") as report:
        report.write(f"cells after scan swap   {cells}\n")
        report.write(f"cell area um2           {cell_area:.1f}\n")
        report.write(f"macro area um2          {macro_area:.1f}\n")
        report.write(f"die um                  {width:.3f} x {height:.3f}\n")
        report.write(f"sized by                {sized_by}\n")
        report.write(f"free area um2           {free:.1f}\n")
        report.write(f"utilization of free     {100.0 * cell_area / free:.2f} %\n")
        report.write(f"bank channel um         {channel:.3f}\n")
    print(open(out_report).read(), end="")

    if channel < channel_min:
        sys.exit(f"floorplan.py: bank channel {channel:.2f} um is under {channel_min} um")


if __name__ == "__main__":
    main()
