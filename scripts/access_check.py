#!/usr/bin/env python3
# ============================================================================
# access_check.py : macro accesses of two RTL copies compared
# ============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time

PINS = [
    f"u_accum_{product}.u_bank{bank}.u_macro.{pin}"
    for product in "xyc"
    for bank in "01"
    for pin in ("rclk", "wclk")
] + ["u_search.u_phasor.u_macro.clk"]

ACCESS_LINE = re.compile(r"^(\d+) (\S+) ([rwx]) ([0-9a-fxzXZ]+) ([0-9a-fxzXZ]+|-)$")
PIN_LINE = re.compile(r"^pin (\S+) edges (\d+) accesses (\d+) enabled (\d+)$")
EDGES_LINE = re.compile(r"^edges (\d+) (\S+) (\d+) ([01]) ([01])$")
WINDOW_LINE = re.compile(r"^window (\d+) (\S+) (\d+)$")
OFFGRID_LINE = re.compile(r"^offgrid (\d+) (\S+) (\d+)$")
END_LINE = re.compile(r"^end (\d+)$")

SHOWN = 5


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------

def read_design(path, copy_dir):
    """File lists of a design description, with its folder moved to copy_dir."""
    with open(path) as handle:
        design = json.load(handle)
    home = os.path.dirname(path) + "/"

    def moved(name):
        if copy_dir and name.startswith(home):
            return os.path.join(copy_dir, name[len(home):])
        return name

    try:
        rtl = [moved(name) for name in design["files"]]
        bench = [moved(name) for name in design["bench"]["files"]]
        runs = list(design["bench"]["plusargs"])
    except KeyError as missing:
        raise CheckError(f"{path} has no {missing}")
    return rtl, bench, runs


def run_name(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    if not match:
        raise CheckError(f"bench run '{plusargs}' has no +test=NAME")
    return match.group(1)


def write_sources(path, rtl, models, bench, monitor):
    names = rtl + models + bench + [monitor]
    for name in names:
        if not os.path.isfile(name):
            raise CheckError(f"source {name} is missing")
    with open(path, "w") as handle:
        handle.write("\n".join(names) + "\n")


def simulate(sim, sources, plusargs, log, output, edges, timeout):
    command = shlex.split(sim) + [sources] + shlex.split(plusargs) + [f"+access_log={log}"]
    if edges:
        command.append("+access_edges")
    if os.path.exists(log):
        os.remove(log)
    start = time.monotonic()
    with open(output, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            handle.write(f"{error}\n")
            code = -1
    seconds = time.monotonic() - start
    with open(output) as handle:
        passed = code == 0 and any(line.strip() == "BENCH PASS" for line in handle)
    return code, passed, seconds


# ----------------------------------------------------------------------------
# Logs
# ----------------------------------------------------------------------------

class Log:
    def __init__(self, path):
        self.accesses = {}
        self.repeated = []
        self.summary = {}
        self.edge_faults = []
        self.offgrid = []
        self.windows = {}
        self.end = None
        self.read(path)

    def read(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"{path} was not written")
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[0] != "start":
            raise CheckError(f"{path} does not begin with the monitor's start line")
        for number, line in enumerate(lines[1:], start=2):
            if self.parse(line):
                continue
            raise CheckError(f"{path}:{number}: unparsed line '{line[:120]}'")
        if self.end is None:
            raise CheckError(f"{path} has no end line")
        missing = [pin for pin in PINS if pin not in self.summary]
        if missing:
            raise CheckError(f"{path} has no summary of {', '.join(missing)}")
        for pin in PINS:
            listed = sum(1 for key in self.accesses if key[1] == pin) + sum(1 for key in self.repeated if key[1] == pin)
            if listed != self.summary[pin]["accesses"]:
                raise CheckError(f"{path}: {pin} lists {listed} accesses of {self.summary[pin]['accesses']}")

    def parse(self, line):
        match = ACCESS_LINE.match(line)
        if match:
            cycle, pin, kind, addr, data = match.groups()
            key = (int(cycle), pin)
            if pin not in PINS:
                return False
            if key in self.accesses:
                self.repeated.append(key)
            else:
                self.accesses[key] = (kind, addr, data)
            return True
        match = PIN_LINE.match(line)
        if match:
            pin = match.group(1)
            if pin not in PINS:
                return False
            self.summary[pin] = dict(zip(("edges", "accesses", "enabled"), map(int, match.groups()[1:])))
            return True
        match = EDGES_LINE.match(line)
        if match:
            cycle, pin, count, enabled, shift = match.groups()
            self.edge_faults.append((int(cycle), pin, int(count), enabled == "1", shift == "1"))
            return pin in PINS
        match = WINDOW_LINE.match(line)
        if match:
            cycle, pin, count = match.groups()
            self.windows.setdefault(int(cycle), {})[pin] = int(count)
            return pin in PINS
        match = OFFGRID_LINE.match(line)
        if match:
            self.offgrid.append((int(match.group(1)), match.group(2), int(match.group(3))))
            return True
        match = END_LINE.match(line)
        if match:
            self.end = int(match.group(1))
            return True
        return False


def describe(access):
    if access is None:
        return "none"
    kind, addr, data = access
    return f"{kind} {addr}" + ("" if data == "-" else f" {data[:20]}{'...' if len(data) > 20 else ''}")


def compare(name, reference, design, label, problems):
    """Accesses must be equal up to the end of the shorter run."""
    if reference.end != design.end:
        problems.append(f"run {name}: ends in cycle {reference.end} on {label['reference']} "
                        f"and in cycle {design.end} on {label['design']}")
    for side, log in (("reference", reference), ("design", design)):
        if log.repeated:
            problems.append(f"run {name}: {len(log.repeated)} pin-cycles with more than one access on {label[side]}")
            for cycle, pin in log.repeated[:SHOWN]:
                problems.append(f"  cycle {cycle} {pin}")
    last = min(reference.end, design.end)
    keys = sorted(key for key in set(reference.accesses) | set(design.accesses) if key[0] <= last)
    differ = [key for key in keys if reference.accesses.get(key) != design.accesses.get(key)]
    if differ:
        cycles = len({key[0] for key in differ})
        problems.append(f"run {name}: accesses differ in {cycles} cycles, {len(differ)} pin-cycles")
        for key in differ[:SHOWN]:
            problems.append(f"  cycle {key[0]} {key[1]}: {label['reference']} {describe(reference.accesses.get(key))}, "
                            f"{label['design']} {describe(design.accesses.get(key))}")
    return len(keys), len(differ)


def check_edges(name, design, problems):
    """Each macro clock pin has one edge in each access cycle and none elsewhere."""
    outside = [fault for fault in design.edge_faults if fault[2] > 0 and not fault[3] and not fault[4]]
    missing = [fault for fault in design.edge_faults if fault[2] == 0]
    extra = [fault for fault in design.edge_faults if fault[2] > 1]
    if outside:
        pins = sorted({fault[1] for fault in outside})
        problems.append(f"run {name}: edges outside access cycles, {len(outside)} pin-cycles on {len(pins)} pins")
        for cycle, pin, count, _, _ in outside[:SHOWN]:
            problems.append(f"  cycle {cycle} {pin}: {count} edges without an access")
    if missing:
        problems.append(f"run {name}: access or shift cycles without an edge, {len(missing)} pin-cycles")
        for cycle, pin, _, enabled, _ in missing[:SHOWN]:
            problems.append(f"  cycle {cycle} {pin}: {'enabled' if enabled else 'shift'}, no edge")
    if extra:
        problems.append(f"run {name}: more than one edge in a cycle, {len(extra)} pin-cycles")
        for cycle, pin, count, _, _ in extra[:SHOWN]:
            problems.append(f"  cycle {cycle} {pin}: {count} edges")
    if design.offgrid:
        problems.append(f"run {name}: edges off the core_clk rising edge, {len(design.offgrid)}")
        for cycle, pin, ps in design.offgrid[:SHOWN]:
            problems.append(f"  cycle {cycle} {pin}: edge at {ps} ps")


# ----------------------------------------------------------------------------
# Edges per window on the workload
# ----------------------------------------------------------------------------

def edge_table(log, problems):
    """Edges of each pin in the full windows of the workload, from one close to the next."""
    closes = sorted(log.windows)
    spans = list(zip(closes, closes[1:]))
    if len(spans) % 2:
        spans = spans[:-1]
    if not spans:
        problems.append("workload: fewer than three window closes, no full windows to count")
        return [], 0, 0
    cycles = spans[-1][1] - spans[0][0]
    rows = []
    for pin in PINS:
        counts = []
        for _, close in spans:
            if pin not in log.windows[close]:
                raise CheckError(f"workload: window at cycle {close} has no count of {pin}")
            counts.append(log.windows[close][pin])
        total = sum(counts)
        rows.append((pin, log.summary[pin]["accesses"], total / len(counts), min(counts), max(counts), total / cycles))
    return rows, len(spans), cycles


def write_report(path, rows, windows, cycles, runs, label, verdict):
    lines = [
        "Macro clock pin edges on the workload",
        "",
        f"Windows counted: {windows}, from one close_start to the next, {cycles} core_clk cycles.",
        "Each bank changes role at every close, so its counts alternate between the two roles,",
        "and its write edges trail the close by the accumulator's pipeline.",
        "",
        f"{'clock pin':<34} {'accesses in run':>15} {'edges per window':>16} {'min':>6} {'max':>6} {'fraction of cycles':>19}",
        f"{'-' * 34} {'-' * 15} {'-' * 16} {'-' * 6} {'-' * 6} {'-' * 19}",
    ]
    for pin, accesses, mean, low, high, fraction in rows:
        lines.append(f"{pin:<34} {accesses:>15} {mean:>16.1f} {low:>6} {high:>6} {fraction:>19.4f}")
    if rows:
        worth = sum(row[5] for row in rows)
        lines.append(f"{'-' * 34} {'-' * 15} {'-' * 16} {'-' * 6} {'-' * 6} {'-' * 19}")
        lines.append(f"{'all 13 pins, in pins worth':<34} {'':>15} {'':>16} {'':>6} {'':>6} {worth:>19.3f}")
    reference_head = f"bench on {label['reference']}"
    design_head = f"bench on {label['design']}"
    idle_head = f"idle edges on {label['design']}"
    lines += ["", "Accesses compared in each run of the bench, as pin-cycles with an access. Idle edges",
              "are edges without an access, which only shift may give.", "",
              f"{'run':<16} {'accesses':>10} {'differ':>8} {idle_head:>18} {reference_head:>16} {design_head:>16}"]
    for name, compared, differ, idle, reference_pass, design_pass in runs:
        lines.append(f"{name:<16} {compared:>10} {differ:>8} {idle:>18} {'pass' if reference_pass else 'FAIL':>16} "
                     f"{'pass' if design_pass else 'FAIL':>16}")
    lines += ["", verdict]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compares the macro accesses of two RTL copies over the bench's runs.")
    parser.add_argument("--reference", required=True, help="design description of the reference copy")
    parser.add_argument("--design", required=True, help="design description of the gated copy")
    parser.add_argument("--design-dir", help="folder that takes the place of the gated copy's own")
    parser.add_argument("--models", required=True, help="cell and macro models")
    parser.add_argument("--monitor", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, followed by a file of sources and plusargs")
    parser.add_argument("--workload", default="workload")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("--names", default="reference design", help="short names of the two copies")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    problems = []
    start = time.monotonic()
    label = dict(zip(("reference", "design"), args.names.split()))
    os.makedirs(args.out, exist_ok=True)
    models = args.models.split()

    reference_rtl, reference_bench, reference_runs = read_design(args.reference, None)
    design_rtl, design_bench, design_runs = read_design(args.design, args.design_dir)
    if reference_runs != design_runs:
        raise CheckError("the two copies' benches list different runs")
    names = [run_name(plusargs) for plusargs in design_runs]
    if args.workload not in names:
        raise CheckError(f"the bench has no run {args.workload}")

    sources = {side: os.path.join(args.out, f"{label[side]}.f") for side in label}
    write_sources(sources["reference"], reference_rtl, models, reference_bench, args.monitor)
    write_sources(sources["design"], design_rtl, models, design_bench, args.monitor)

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, plusargs in zip(names, design_runs):
            for side in ("reference", "design"):
                stem = os.path.join(args.out, f"{label[side]}_{name}")
                jobs[(side, name)] = pool.submit(simulate, args.sim, sources[side], plusargs, stem + ".log",
                                                 stem + ".out", side == "design", args.timeout)
    results = {key: job.result() for key, job in jobs.items()}

    runs = []
    workload = None
    for name in names:
        logs = {}
        for side in ("reference", "design"):
            code, passed, seconds = results[(side, name)]
            stem = os.path.join(args.out, f"{label[side]}_{name}")
            print(f"access check: {label[side]} {name}: bench {'pass' if passed else 'FAIL'}, {seconds:.1f} s")
            if code is None:
                problems.append(f"run {name}: the {label[side]} simulation ran past {args.timeout} s")
            if not passed:
                problems.append(f"run {name}: the bench failed on {label[side]}, log in {stem}.out")
            logs[side] = Log(stem + ".log")
        for side in ("reference", "design"):
            if not logs[side].accesses:
                problems.append(f"run {name}: no accesses recorded on {label[side]}")
        compared, differ = compare(name, logs["reference"], logs["design"], label, problems)
        check_edges(name, logs["design"], problems)
        idle = sum(logs["design"].summary[pin]["edges"] - logs["design"].summary[pin]["accesses"] for pin in PINS)
        runs.append((name, compared, differ, idle, results[("reference", name)][1], results[("design", name)][1]))
        if name == args.workload:
            workload = logs["design"]

    unused = [pin for pin in PINS if workload.summary[pin]["accesses"] == 0]
    if unused:
        problems.append(f"workload: no accesses recorded on {', '.join(unused)}")
    rows, windows, cycles = edge_table(workload, problems)

    for name, compared, differ, _, _, _ in runs:
        print(f"access check: {name}: {compared} pin-cycles with an access, {differ} differ")
    total = sum(run[1] for run in runs)
    findings = [problem for problem in problems if not problem.startswith("  ")]
    if findings:
        verdict = f"access check: FAIL, {len(findings)} findings over {len(runs)} runs"
    else:
        verdict = (f"access check: PASS, {total} accesses equal over {len(runs)} runs, "
                   f"every macro clock edge in a cycle of its own port's access or of shift")
    write_report(args.report, rows, windows, cycles, runs, label, verdict)
    for problem in problems:
        print(f"access check: {problem}" if not problem.startswith("  ") else problem)
    print(f"access check: report in {args.report}, {time.monotonic() - start:.0f} s")
    print(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"access check: FAIL, cannot run: {error}")
        sys.exit(1)
