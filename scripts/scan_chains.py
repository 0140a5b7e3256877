#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths and inversions from the netlist
# ============================================================================
"""usage: scan_chains.py --netlist NETLIST.v --lefs "A.lef B.lef ..." --out CHAINS.svh
                      [--top capers_cdr] [--chains 16] [--report CHAIN_REPORT]
                      [--order-out ORDER.txt] [--same-as ORDER.txt]

Follows each chain from scan_in[i] through the scan flops' SI and QN pins and
any buffers or inverters to scan_out[i], and writes the length and the
inversion of every chain as SystemVerilog constants for the shift testbench.
With --report the lengths must also match the stitching report. --order-out
writes every chain's flops in shift order, and with --same-as each chain must
hold the same flops in the same order as such a file, as a metal-only ECO
must keep them. Exits 1 when a chain branches, breaks, meets a cell of
another kind, or disagrees with the report or the order.
"""

import argparse
import os
import re
import sys

from gate_netlist import Netlist

SCAN_FLOP   = re.compile(r"^SDFH")
BUFFER      = re.compile(r"^(BUF|HB)")
INVERTER    = re.compile(r"^INV")


def lef_outputs(paths):
    """Output pins of every LEF macro: master -> set of pin names."""
    outputs = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master, pin = words[1], None
                outputs.setdefault(master, set())
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[master].add(pin)
    return outputs


def successors(netlist, net, chain):
    """Scan flops whose SI the net reaches through buffers and inverters, each
    with the inversion on the way, and the chain's output port if reached."""
    flops, ends = [], []
    pending, seen = [(net, 0)], set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == netlist.net(f"scan_out[{chain}]"):
            ends.append(inverted)
        for inst, pin in netlist.loads.get(current, []):
            if SCAN_FLOP.match(inst.master) and pin == "SI":
                flops.append((inst, inverted))
            elif BUFFER.match(inst.master) and pin == "A":
                pending.append((inst.pins["Y"], inverted))
            elif INVERTER.match(inst.master) and pin == "A":
                pending.append((inst.pins["Y"], inverted ^ 1))
    return flops, ends


def trace(netlist, chain):
    """Length, inversion and first and last flop of one chain."""
    net, inverted, length, visited = netlist.net(f"scan_in[{chain}]"), 0, 0, set()
    first = last = None
    order = []
    while True:
        flops, ends = successors(netlist, net, chain)
        if ends and not flops:
            return length, (inverted ^ ends[0]) & 1, first, last, order
        if len(flops) != 1 or ends:
            raise ValueError(f"chain {chain} branches after {length} flops "
                             f"({len(flops)} scan inputs, {len(ends)} outputs)")
        flop, on_way = flops[0]
        if flop.name in visited:
            raise ValueError(f"chain {chain} meets {flop.name} twice")
        if flop.pins.get("SE") is None or "QN" not in flop.pins:
            raise ValueError(f"chain {chain}: {flop.name} has no SE or QN connection")
        visited.add(flop.name)
        order.append(flop.name)
        first = first or flop.name
        last = flop.name
        length += 1
        # SDFH stores the selected input and drives its complement on QN.
        inverted ^= on_way ^ 1
        net = flop.pins["QN"]


def read_order(path):
    if not os.path.isfile(path):
        sys.exit(f"scan_chains: {path} is missing")
    order = {}
    for line in open(path):
        words = line.split()
        if len(words) < 2 or words[0] != "chain" or not words[1].isdigit():
            sys.exit(f"scan_chains: {path}: unparsed line: {line.rstrip()}")
        order[int(words[1])] = words[2:]
    return order


def report_lengths(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"\s*chain\s+(\d+)\s+\S+\s+(\d+)\s+flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="capers_cdr")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--report")
    parser.add_argument("--order-out")
    parser.add_argument("--same-as")
    args = parser.parse_args()

    outputs = lef_outputs(args.lefs.split())
    netlist = Netlist(args.netlist, args.top)
    missing = sorted({inst.master for inst in netlist.instances.values() if inst.master not in outputs})
    if missing:
        sys.exit(f"scan_chains: no LEF view of {', '.join(missing[:5])}")
    netlist.connect(lambda master, pin: pin in outputs[master])

    chains, faults = [], []
    for chain in range(args.chains):
        if f"scan_in[{chain}]" not in netlist.ports or f"scan_out[{chain}]" not in netlist.ports:
            faults.append(f"chain {chain} has no scan_in or scan_out port")
            continue
        try:
            chains.append((chain,) + trace(netlist, chain))
        except ValueError as fault:
            faults.append(str(fault))

    if args.report:
        expected = report_lengths(args.report)
        for chain, length, *_ in chains:
            if expected.get(chain) != length:
                faults.append(f"chain {chain} has {length} flops, the stitching report {expected.get(chain)}")

    if args.same_as:
        reference = read_order(args.same_as)
        if sorted(reference) != [chain for chain, *_ in chains]:
            faults.append(f"chains {sorted(reference)} in {args.same_as}, traced {[chain for chain, *_ in chains]}")
        for chain, *_, order in chains:
            other = reference.get(chain, [])
            for place, (here, there) in enumerate(zip(order + [None] * len(other), other + [None] * len(order))):
                if here != there:
                    faults.append(f"chain {chain} differs from {args.same_as} at flop {place}: {here} against {there}")
                    break
        if not faults:
            print(f"scan_chains: every chain holds the flops of {args.same_as} in its order")

    print(f"{'chain':>5} {'flops':>6} {'inverts':>8}  first and last flop")
    for chain, length, inverts, first, last, _ in chains:
        print(f"{chain:>5} {length:>6} {inverts:>8}  {first} ... {last}")
    if faults:
        for fault in faults:
            print(f"scan_chains: {fault}")
        sys.exit(1)

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    if args.order_out:
        with open(args.order_out, "w") as out:
            for chain, *_, order in chains:
                out.write(f"chain {chain} " + " ".join(order) + "\n")
    lengths = ", ".join(str(length) for _, length, *_ in chains)
    inversions = ", ".join(str(inverts) for _, _, inverts, *_ in chains)
    with open(args.out, "w") as out:
        out.write(f"// Generated by scripts/scan_chains.py from {args.netlist}\n")
        out.write(f"localparam int SCAN_CHAINS = {args.chains};\n")
        out.write(f"localparam int CHAIN_LENGTH [SCAN_CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [SCAN_CHAINS] = '{{{inversions}}};\n")
    total = sum(length for _, length, *_ in chains)
    print(f"scan_chains: {len(chains)} chains, {total} flops, written to {args.out}")


if __name__ == "__main__":
    main()
