#!/usr/bin/env python3
# ============================================================================
# pins.py : port places by edge, layer and data flow
# ============================================================================
"""Writes one place_pin command for each port bit of the netlist.

usage: pins.py SETTINGS NETLIST PLAN_TCL OUT_TCL

Every port bit must fall into exactly one group below; a bit that none
claims, or a name that the netlist lacks, stops the run.
"""

import re
import sys

from flowlib import read_settings, tcl_split

# Track offset, pitch and least width of each pin layer
TRACKS = {
    "M4": (0.012, 0.048, 0.024),
    "M5": (0.012, 0.048, 0.024),
    "M6": (0.016, 0.064, 0.032),
    "M7": (0.016, 0.064, 0.032),
}


def read_ports(path):
    """Returns the port bits of the top module in declaration order."""
    bits = []
    declaration = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
    for line in open(path):
        match = declaration.match(line)
        if match:
            name = match.group(4)
            if match.group(2) is None:
                bits.append(name)
            else:
                high, low = int(match.group(2)), int(match.group(3))
                step = 1 if high >= low else -1
                bits.extend(f"{name}[{index}]" for index in range(low, high + step, step))
        elif line.startswith("endmodule"):
            break
    return bits


def read_plan(path):
    plan = {}
    text = open(path).read()
    for name in ("plan_width", "plan_height"):
        plan[name] = float(re.search(rf"set {name}\s+(\S+)", text).group(1))
    macros = tcl_split(re.search(r"set plan_macros \{(.*?)\n\}", text, re.S).group(1))
    plan["macros"] = [macros[index:index + 5] for index in range(0, len(macros), 5)]
    return plan


def bus(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def on_track(value, layer):
    offset, pitch, _ = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def spread(names, start, end, layers):
    """Spaces names evenly from start to end, layers taken in turn."""
    places = []
    count = len(names)
    for index, name in enumerate(names):
        position = start if count == 1 else start + (end - start) * index / (count - 1)
        layer = layers[index % len(layers)]
        places.append((name, layer, on_track(position, layer)))
    return places


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    settings = read_settings(sys.argv[1])
    ports = read_ports(sys.argv[2])
    plan = read_plan(sys.argv[3])
    out = sys.argv[4]
    width, height = plan["plan_width"], plan["plan_height"]
    depth = float(settings["pin_depth"])
    chains = int(settings["scan_chains"])

    def span(key, extent):
        low, high = (float(value) for value in settings[key])
        return low * extent, high * extent

    # West edge: bin input beside the front end, controls in the middle
    west = ["core_rst_n"] + bus("bin_data", 80)[:40] + ["bin_valid", "bin_start"] + bus("bin_data", 80)[40:]
    west_places = spread(west, *span("pin_west_span", height), settings["pin_west_layers"])

    # East edge: phase words under the phasor macro, strobe between them
    phasor_bottom = min(float(macro[4]) for macro in plan["macros"] if macro[0] == settings["fp_phasor_instance"])
    east_low, east_high = span("pin_east_span", height)
    east_high = min(east_high, phasor_bottom - 1.0)
    east = bus("phase_x", 16) + ["phase_valid"] + bus("phase_y", 16)
    east_places = spread(east, east_low, east_high, settings["pin_east_layers"])

    # South edge: scan pairs at both ends, AHB around the clocks
    south_layers = settings["pin_south_layers"]
    half = chains // 2
    scan_west = [name for index in range(half) for name in (f"scan_in[{index}]", f"scan_out[{index}]")]
    scan_east = [name for index in range(half, chains) for name in (f"scan_in[{index}]", f"scan_out[{index}]")]
    ahb_in = (["ahb_hsel"] + bus("ahb_htrans", 2) + ["ahb_hwrite"] + bus("ahb_hsize", 3) + ["ahb_hready"]
              + bus("ahb_haddr", 12) + bus("ahb_hwdata", 32))
    ahb_out = ["ahb_hreadyout", "ahb_hresp"] + bus("ahb_hrdata", 32)
    south_places = []
    south_places += spread(scan_west, *span("pin_scan_west_span", width), south_layers)
    south_places += spread(ahb_in, *span("pin_ahb_in_span", width), south_layers)
    south_places += spread(["hresetn", "hclk", "core_clk"], *span("pin_clock_span", width), south_layers)
    south_places += spread(ahb_out, *span("pin_ahb_out_span", width), south_layers)
    south_places += spread(["test_mode", "scan_en"], *span("pin_test_span", width), south_layers)
    south_places += spread(scan_east, *span("pin_scan_east_span", width), south_layers)

    lines = []
    claimed = []
    for name, layer, y in west_places:
        lines.append((name, layer, depth / 2, y, depth, TRACKS[layer][2]))
    for name, layer, y in east_places:
        lines.append((name, layer, width - depth / 2, y, depth, TRACKS[layer][2]))
    for name, layer, x in south_places:
        lines.append((name, layer, x, depth / 2, TRACKS[layer][2], depth))
    claimed = [line[0] for line in lines]

    missing = sorted(set(ports) - set(claimed))
    unknown = sorted(set(claimed) - set(ports))
    twice = sorted({name for name in claimed if claimed.count(name) > 1})
    if missing or unknown or twice:
        sys.exit(f"pins.py: unplaced {missing[:8]}, not in the netlist {unknown[:8]}, twice {twice[:8]}")

    with open(out, "w") as tcl:
        tcl.write("# generated by flow/pins.py from the netlist and the floorplan plan; do not edit\n")
        for name, layer, x, y, size_x, size_y in lines:
            tcl.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                      f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{size_x:.3f} {size_y:.3f}}}\n")
    print(f"pins.py: {len(west_places)} west, {len(east_places)} east, {len(south_places)} south")


if __name__ == "__main__":
    main()
