#!/usr/bin/env python3
# ============================================================================
# remove_ports.py : netlist copy with some top outputs made internal
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Module header
    header = re.compile(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in match.group(1).split(",") if name.strip()]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {args.top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in args.ports]
    new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"
    body_start = match.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        sys.exit(f"remove_ports: module {args.top} has no end")
    body = text[body_start:body_end]

    # Declarations become wires, so the assignments to them stay legal.
    for port in args.ports:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire {found.group(2) or ''}{port};", body)
        if count != 1:
            sys.exit(f"remove_ports: {port} of {args.top} is declared as an output {count} times, not once")

    with open(args.output, "w") as result:
        result.write(text[:match.start()] + new_header + body + text[body_end:])
    print(f"remove_ports: {args.output} without {', '.join(args.ports)}")


if __name__ == "__main__":
    main()
