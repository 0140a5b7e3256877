# ============================================================================
# eco_units.py : setup slack by unit before and after the leakage ECO
# ============================================================================
"""usage: python3 scripts/eco_units.py BASE_OUT ECO_OUT [--corner SS]

Reads the endpoint slacks that the sign-off command wrote for func at the
given corner in each run folder (timing/func/CORNER/sta.tsv) and prints, for
each unit, the worst setup slack in both runs and the endpoint that lost the
most. Exits 1 when a file is missing or holds no setup slack.
"""

import argparse
import sys
from pathlib import Path

UNITS = ("u_rotator", "u_godard", "u_search.u_lane_", "u_tone", "u_accum_", "u_search", "u_timing_loop",
         "u_pol_loop", "u_input", "u_cdc", "u_regs")


def unit_of(endpoint):
    for unit in UNITS:
        if endpoint.startswith(unit):
            return unit.rstrip("_.") if unit.endswith(("_", ".")) else unit
    return "other"


def setup_slacks(folder, corner):
    path = Path(folder) / "timing" / "func" / corner / "sta.tsv"
    if not path.is_file():
        sys.exit(f"eco_units: {path} is missing")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
            endpoint = fields[5]
            slack = float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"eco_units: no setup slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()

    before = setup_slacks(args.base, args.corner)
    after = setup_slacks(args.eco, args.corner)
    rows = {}
    for endpoint, slack in after.items():
        unit = unit_of(endpoint)
        row = rows.setdefault(unit, {"before": 1e9, "after": 1e9, "loss": -1e9, "end": ""})
        row["after"] = min(row["after"], slack)
        if endpoint in before:
            loss = before[endpoint] - slack
            if loss > row["loss"]:
                row["loss"], row["end"] = loss, endpoint
    for endpoint, slack in before.items():
        unit = unit_of(endpoint)
        if unit in rows:
            rows[unit]["before"] = min(rows[unit]["before"], slack)

    print(f"{'unit':16s} {'before ps':>10s} {'after ps':>10s} {'most lost ps':>13s}  endpoint")
    for unit, row in sorted(rows.items(), key=lambda item: item[1]["after"]):
        print(f"{unit:16s} {1000 * row['before']:10.1f} {1000 * row['after']:10.1f} "
              f"{1000 * row['loss']:13.1f}  {row['end']}")


if __name__ == "__main__":
    main()
