#!/usr/bin/env python3
# ============================================================================
# design.py : design description of the revision B copy
# ============================================================================
"""Writes revision B's design description from design.json, with every file
under the copied folders taken from the copy. The clocks, bench runs and the
other keys stay those of revision A."""

import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/cases")


def in_copy(path, copy):
    if path.startswith(COPIED):
        return os.path.join(copy, path)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--copy", required=True, help="folder of the patched copy")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-config", help="layout settings of a derivative built from the copy")
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)

    design["files"] = [in_copy(path, args.copy) for path in design["files"]]
    design["model"] = in_copy(design["model"], args.copy)
    bench = design["bench"]
    for key in ("files", "data"):
        bench[key] = [in_copy(path, args.copy) for path in bench[key]]

    if args.flow_config:
        design["flow"]["config"] = args.flow_config

    missing = [path for path in design["files"] + bench["files"] + bench["data"] + [design["model"], design["flow"]["config"]]
               if not os.path.exists(path)]
    if missing:
        sys.exit(f"design.py: the copy lacks {', '.join(missing)}")

    with open(args.out, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
