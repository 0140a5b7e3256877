#!/usr/bin/env python3
# ============================================================================
# make_bad_inputs.py : faulty netlists and layouts for the own checks
# ============================================================================
"""usage: make_bad_inputs.py KIND SOURCE OUT [--lefs "A.lef ..."]

KIND is one of:
  scan-enable   netlist whose first flop of chain 0 has SE tied low
  reset-loop    netlist whose phase_valid register holds its own value
  weak-clock    DEF whose clock buffer with the most loads is a BUFx2
  slvt          DEF with cells moved to SLVT until 40% are SLVT
  spef-net      SPEF whose first net has 10% more total capacitance
  lef-pin       block LEF with phase_valid moved one track along its edge
  spare-moved   DEF with the first spare cell moved four sites east
  spare-untied  DEF with input A of the first group's nand2_0 on no net
  spare-net     DEF with input A of the first group's nor2_0 on a function net
  def-keepout   DEF whose northeast blockages are shrunk to 0.2 W by 0.25 H
  def-pin       DEF with phase_valid moved one track along its edge
  def-swap      DEF with bin_data[0] and bin_data[2] swapped
  macro-clock-tree  DEF with u_accum_x.u_bank0's rclk taken off its gate and
                hung on the net that clocks the gate

Each copy holds one fault that one of the own checks must refuse.
"""

import argparse
import math
import os
import re
import sys
from decimal import Decimal

from gate_netlist import Netlist
from scan_chains import lef_outputs, successors

WEAK_BUFFER   = "BUFx2_ASAP7_75t_R"
SLVT_SHARE    = 0.40
PHYSICAL      = ("TAPCELL", "FILLER", "DECAP")
MOVED_PIN     = "phase_valid"
SPARE_SHIFT   = 4             # sites
SITE_WIDTH    = 0.054         # um
KEEPOUT_SHARE = (0.20, 0.25)  # of W and H
SWAPPED_PINS  = ("bin_data[0]", "bin_data[2]")
GATED_MACRO   = "u_accum_x.u_bank0"


def write(out, text, note):
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as copy:
        copy.write(text)
    print(f"make_bad_inputs: {note}, written to {out}")


def replace_pin(netlist, inst, pin, net):
    statement = netlist.text[inst.start:inst.end]
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", statement)
    if count != 1:
        sys.exit(f"make_bad_inputs: {inst.name} has no single .{pin} connection")
    return netlist.text[:inst.start] + changed + netlist.text[inst.end:]


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", net) else f"\\{net} "


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def scan_enable(source, out, lefs):
    outputs = lef_outputs(lefs.split())
    netlist = Netlist(source, "capers_cdr")
    netlist.connect(lambda master, pin: pin in outputs.get(master, ()))
    first, _ = successors(netlist, netlist.net("scan_in[0]"), 0)
    if len(first) != 1:
        sys.exit("make_bad_inputs: scan_in[0] reaches no single scan flop")
    flop = first[0][0]
    text = replace_pin(netlist, flop, "SE", "1'b0")
    write(out, text, f"SE of {flop.name} tied low")


def reset_loop(source, out, lefs):
    outputs = lef_outputs(lefs.split())
    netlist = Netlist(source, "capers_cdr")
    netlist.connect(lambda master, pin: pin in outputs.get(master, ()))
    net = netlist.net("phase_valid")
    for _ in range(16):
        if net not in netlist.drivers:
            sys.exit("make_bad_inputs: phase_valid has no driver")
        inst, pin = netlist.drivers[net]
        if inst.master.startswith(("SDF", "DFF")):
            text = replace_pin(netlist, inst, "D", escaped(inst.pins["QN"]))
            write(out, text, f"D of {inst.name} tied to its own QN")
            return
        inputs = [name for name in inst.pins if name not in outputs.get(inst.master, ())]
        if len(inputs) != 1:
            sys.exit(f"make_bad_inputs: phase_valid is driven through {inst.master}")
        net = inst.pins[inputs[0]]
    sys.exit("make_bad_inputs: no register behind phase_valid")


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def def_components(text):
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit("make_bad_inputs: no COMPONENTS section")
    return section, list(re.finditer(r"\n\s*- (\S+) (\S+)", section.group(1)))


def weak_clock(source, out, lefs):
    text = open(source).read()
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not nets:
        sys.exit("make_bad_inputs: no NETS section")
    masters = {match.group(1): match.group(2) for match in def_components(text)[1]}
    best, best_loads = None, 0
    for net in re.split(r"\n\s*- ", nets.group(1)):
        head = net.split(";")[0].split("+ ROUTED")[0]
        if "+ USE CLOCK" not in head:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for inst, pin in pins:
            if pin == "Y" and masters.get(inst, "").startswith("BUF") and len(pins) - 1 > best_loads:
                best, best_loads = inst, len(pins) - 1
    if best is None:
        sys.exit("make_bad_inputs: no clock buffer in the layout")
    pattern = re.compile(r"(\n\s*- " + re.escape(best) + r" )(\S+)")
    text, count = pattern.subn(lambda m: m.group(1) + WEAK_BUFFER, text, count=1)
    if count != 1:
        sys.exit(f"make_bad_inputs: cannot find component {best}")
    write(out, text, f"{best} ({masters[best]}, {best_loads} loads) made a {WEAK_BUFFER}")


def slvt(source, out, lefs):
    text = open(source).read()
    section, components = def_components(text)
    cells = [match for match in components
             if re.search(r"_ASAP7_75t_(L|R|SL)$", match.group(2)) and not match.group(2).startswith(PHYSICAL)]
    already = sum(1 for match in cells if match.group(2).endswith("_SL"))
    wanted = int(SLVT_SHARE * len(cells)) + 1 - already
    body = section.group(1)
    pieces, last, moved = [], 0, 0
    for match in cells:
        if moved >= wanted:
            break
        if match.group(2).endswith("_SL"):
            continue
        pieces.append(body[last:match.start(2)])
        pieces.append(re.sub(r"_ASAP7_75t_(L|R)$", "_ASAP7_75t_SL", match.group(2)))
        last = match.end(2)
        moved += 1
    pieces.append(body[last:])
    text = text[:section.start(1)] + "".join(pieces) + text[section.end(1):]
    write(out, text, f"{moved} of {len(cells)} cells moved to SLVT")


def spef_net(source, out, lefs):
    lines = open(source).read().split("\n")
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET") and len(fields) >= 3:
            fields[2] = f"{float(fields[2]) * 1.1:.6g}"
            lines[number] = " ".join(fields)
            write(out, "\n".join(lines), f"net {fields[1]} given {fields[2]} pF")
            return
    sys.exit(f"make_bad_inputs: no net in {source}")


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
def def_nets(text):
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        sys.exit("make_bad_inputs: no NETS section")
    return section


def first_group(text):
    match = re.search(r"\n\s*- (spare_[a-z_]+?_\d{2})_\w+ ", def_components(text)[0].group(1))
    if not match:
        sys.exit("make_bad_inputs: no spare cell in the layout")
    return match.group(1)


def drop_connection(text, inst, pin):
    """Takes one pin off its net in the NETS section; returns the text and the net."""
    nets = def_nets(text)
    body = nets.group(1)
    connection = re.search(r"\( " + re.escape(inst) + " " + pin + r" \) ?", body)
    if not connection:
        sys.exit(f"make_bad_inputs: {inst} {pin} is on no net")
    net = re.findall(r"\n\s*- (\S+)", body[:connection.start()])[-1]
    body = body[:connection.start()] + body[connection.end():]
    return text[:nets.start(1)] + body + text[nets.end(1):], net


def spare_moved(source, out, lefs):
    text = open(source).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placed = re.compile(r"(\n\s*- (spare_\S+) \S+ \+ (?:FIXED|PLACED|FIRM) \( )(-?\d+)( -?\d+ \))")
    match = placed.search(text)
    if not match:
        sys.exit(f"make_bad_inputs: no placed spare cell in {source}")
    x = int(match.group(3)) + round(SPARE_SHIFT * SITE_WIDTH * units)
    text = text[:match.start()] + f"{match.group(1)}{x}{match.group(4)}" + text[match.end():]
    write(out, text, f"{match.group(2)} moved {SPARE_SHIFT} sites east to x {x / units:.3f}")


def spare_untied(source, out, lefs):
    text = open(source).read()
    inst = first_group(text) + "_nand2_0"
    text, net = drop_connection(text, inst, "A")
    write(out, text, f"{inst} A taken off {net}")


def spare_net(source, out, lefs):
    text = open(source).read()
    inst = first_group(text) + "_nor2_0"
    text, tie = drop_connection(text, inst, "A")
    nets = def_nets(text)
    target = re.search(r"\n(\s*- )((?!spare_)\S+)( )", nets.group(1))
    if not target:
        sys.exit(f"make_bad_inputs: no function net in {source}")
    at = nets.start(1) + target.end()
    text = text[:at] + f"( {inst} A ) " + text[at:]
    write(out, text, f"{inst} A moved from {tie} to {target.group(2)}")


def macro_clock_tree(source, out, lefs):
    text = open(source).read()
    macro, gate = f"{GATED_MACRO}.u_macro", f"{GATED_MACRO}.u_gate_rclk.u_icg"
    text, old = drop_connection(text, macro, "rclk")
    nets = def_nets(text)
    clock = re.search(r"\n\s*- (\S+)((?:(?!\n\s*- ).)*?)\( " + re.escape(gate) + r" CLK \)", nets.group(1), re.S)
    if not clock:
        sys.exit(f"make_bad_inputs: {gate} CLK is on no net")
    at = nets.start(1) + clock.start(2)
    text = text[:at] + f" ( {macro} rclk )" + text[at:]
    write(out, text, f"{macro} rclk moved from {old} to {clock.group(1)}, the net of {gate} CLK")


# ----------------------------------------------------------------------------
# Block abstract
# ----------------------------------------------------------------------------
def routing_layer(lefs, name):
    """Direction and pitch of a routing layer of the technology LEF."""
    for path in lefs:
        inside, direction, pitch = False, None, None
        for line in open(path):
            words = line.split()
            if words == ["LAYER", name]:
                inside = True
            elif inside and words == ["END", name]:
                if direction and pitch:
                    return direction, pitch
                break
            elif inside and words[:1] == ["DIRECTION"] and direction is None:
                direction = words[1]
            elif inside and words[:1] == ["PITCH"] and pitch is None:
                pitch = [Decimal(word) for word in words[1:-1]]
    sys.exit(f"make_bad_inputs: no direction and pitch of {name} in {' '.join(lefs)}")


def lef_pin(source, out, lefs):
    text = open(source).read()
    start = text.find(f"\n  PIN {MOVED_PIN}\n")
    end = text.find(f"\n  END {MOVED_PIN}\n", start)
    if start < 0 or end < 0:
        sys.exit(f"make_bad_inputs: no pin {MOVED_PIN} in {source}")
    shape = re.search(r"\n +LAYER (\S+) ;\n +RECT +(\S+) (\S+) (\S+) (\S+) ;", text[start:end])
    if not shape:
        sys.exit(f"make_bad_inputs: pin {MOVED_PIN} has no shape")

    # A pin on a horizontal layer sits on an east or west edge and moves
    # north, one on a vertical layer moves east.
    layer = shape.group(1)
    direction, pitch = routing_layer(lefs.split(), layer)
    x0, y0, x1, y1 = (Decimal(value) for value in shape.group(2, 3, 4, 5))
    if direction == "HORIZONTAL":
        step = pitch[-1]
        y0, y1 = y0 + step, y1 + step
    else:
        step = pitch[0]
        x0, x1 = x0 + step, x1 + step
    moved = f"{x0} {y0} {x1} {y1}"
    text = text[:start + shape.start(2)] + moved + text[start + shape.end(5):]
    write(out, text, f"{MOVED_PIN} on {layer} moved {step} um to {moved}")


# ----------------------------------------------------------------------------
# Footprint of a layout
# ----------------------------------------------------------------------------
def def_pins(text):
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        sys.exit("make_bad_inputs: no PINS section")
    return section


def def_keepout(source, out, lefs):
    text = open(source).read()
    die = re.search(r"\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if not die or not section:
        sys.exit(f"make_bad_inputs: no DIEAREA rectangle or BLOCKAGES in {source}")
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    left = x1 - math.ceil(KEEPOUT_SHARE[0] * (x1 - x0) - 1e-6)
    bottom = y1 - math.ceil(KEEPOUT_SHARE[1] * (y1 - y0) - 1e-6)
    corner = re.compile(r"RECT \( -?\d+ -?\d+ \) \( " + f"{x1} {y1}" + r" \)")
    body, count = corner.subn(f"RECT ( {left} {bottom} ) ( {x1} {y1} )", section.group(1))
    if count == 0:
        sys.exit(f"make_bad_inputs: no blockage at the northeast corner of {source}")
    text = text[:section.start(1)] + body + text[section.end(1):]
    write(out, text, f"{count} blockages shrunk to ({left} {bottom}) ({x1} {y1})")


def def_pin(source, out, lefs):
    text = open(source).read()
    section = def_pins(text)
    entry = re.search(r"\n\s*- " + re.escape(MOVED_PIN) + r" [^;]*?\+ LAYER (\S+) [^;]*?\+ FIXED \( (-?\d+) (-?\d+) \)",
                      section.group(1))
    if not entry:
        sys.exit(f"make_bad_inputs: no fixed pin {MOVED_PIN} in {source}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    direction, pitch = routing_layer(lefs.split(), entry.group(1))
    x, y = int(entry.group(2)), int(entry.group(3))
    if direction == "HORIZONTAL":
        y += int(pitch[-1] * units)
    else:
        x += int(pitch[0] * units)
    start, end = section.start(1) + entry.start(2), section.start(1) + entry.end(3)
    text = text[:start] + f"{x} {y}" + text[end:]
    write(out, text, f"{MOVED_PIN} on {entry.group(1)} moved one track to ({x} {y})")


def def_swap(source, out, lefs):
    text = open(source).read()
    section = def_pins(text)
    body = section.group(1)
    heads = [re.escape(f"- {name} + NET {name} ") for name in SWAPPED_PINS]
    if any(len(re.findall(head, body)) != 1 for head in heads):
        sys.exit(f"make_bad_inputs: pins {' and '.join(SWAPPED_PINS)} are not each given once in {source}")
    first, second = SWAPPED_PINS
    body = re.sub("|".join(heads), lambda match: f"- {second} + NET {second} " if first in match.group(0)
                  else f"- {first} + NET {first} ", body)
    text = text[:section.start(1)] + body + text[section.end(1):]
    write(out, text, f"{first} and {second} swapped")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("scan-enable", "reset-loop", "weak-clock", "slvt", "spef-net", "lef-pin",
                                         "spare-moved", "spare-untied", "spare-net", "def-keepout", "def-pin",
                                         "def-swap", "macro-clock-tree"))
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--lefs", default="")
    args = parser.parse_args()
    {"scan-enable": scan_enable, "reset-loop": reset_loop,
     "weak-clock": weak_clock, "slvt": slvt, "spef-net": spef_net,
     "lef-pin": lef_pin, "spare-moved": spare_moved, "spare-untied": spare_untied,
     "spare-net": spare_net, "def-keepout": def_keepout, "def-pin": def_pin,
     "def-swap": def_swap, "macro-clock-tree": macro_clock_tree}[args.kind](args.source, args.out, args.lefs)


if __name__ == "__main__":
    main()
