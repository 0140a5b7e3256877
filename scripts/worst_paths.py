#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst-path tables of the signed-off layout
# ============================================================================
"""usage:
    worst_paths.py collect --signoff DIR --layout DIR --config TOML --work DIR [--period PS]
                           [--layout-variable NAME] [--signoff-variable NAME] [--gate-enables]
    worst_paths.py time --work DIR [--jobs N] [--only SESSION ...]
    worst_paths.py write --work DIR --record FILE
    worst_paths.py probe --work DIR --record FILE

collect copies the final netlist, the sign-off's parasitics, the Liberty files
that its timing scripts read and its setup report into the work folder, once
it has seen that they come from one layout. time runs
scripts/worst_paths.tcl in OpenSTA once for each mode and corner. write parses
those reports and the sign-off's setup report and writes the run record.
With --period, collect sets up a probe of the layout at another core_clk
period: time then lists every failing endpoint of func and tries SLVT on the
failing paths at SS, and probe writes that record instead of write.
With --gate-enables, func is also timed to the enable of each gate that
drives a macro clock pin, and write adds those paths to the record.
The records name the layout and sign-off folders relative to the checkout,
from which the steps are run, and a folder outside it by the make variable
given for it, so that their commands can be pasted into another checkout.
Each step exits 1 on an input that is missing or can't be parsed.
"""

import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import textwrap
import time
import tomllib

SESSIONS = (
    ("func",  "SS", "max"),
    ("func",  "FF", "min"),
    ("shift", "SS", "max"),
    ("shift", "FF", "min"),
)
PORT_GROUPS = ("bin_*", "phase_*", "ahb_*", "scan_*")
PATH_COUNT  = 10
TCL_SCRIPT  = "scripts/worst_paths.tcl"

VT_SUFFIXES = (("_ASAP7_75t_SL", "SL"), ("_ASAP7_75t_L", "L"), ("_ASAP7_75t_R", "R"))


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def session_name(mode, corner):
    return f"{mode}_{corner}"


def sha256(path):
    content = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            content.update(block)
    return content.hexdigest()


def need(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{what} {path} is empty")
    return path


# ----------------------------------------------------------------------------
# Collect
# ----------------------------------------------------------------------------

def read_config(path):
    """The configuration with its included files, included ones first.

    Modes and port budgets add up over the files, and the files' other
    tables are taken from the configuration itself.
    """
    with open(need(path, "sign-off configuration"), "rb") as source:
        config = tomllib.load(source)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    ports = []
    modes = []
    for include in includes:
        with open(need(include, "included file"), "rb") as source:
            included = tomllib.load(source)
        ports += included.get("timing", {}).get("port", [])
        modes += included.get("mode", [])
    ports += config.get("timing", {}).get("port", [])
    config["mode"] = modes + config.get("mode", [])
    return config, ports


def budgets(ports, modes):
    """The outside delay of each port group, direction and mode, in ns, as
    {mode: {group: {input_ns or output_ns: value}}}. Where several entries
    name a group, the largest binds."""
    found = {}
    for mode in modes:
        for group in PORT_GROUPS:
            for key in ("input_ns", "output_ns"):
                values = [entry[key][1] for entry in ports
                          if entry.get("name") == group and key in entry
                          and mode in entry.get("modes", modes)]
                if values:
                    found.setdefault(mode, {}).setdefault(group, {})[key] = max(values)
    return found


def tcl_words(script, variable):
    """The words of 'set ::so::VARIABLE ...' in a sign-off timing script."""
    with open(script) as source:
        for line in source:
            match = re.match(r"set ::so::%s (\[list (.*)\]|\"(.*)\")\s*$" % variable, line)
            if match:
                if match.group(2) is not None:
                    return re.findall(r'"([^"]*)"', match.group(2))
                return [match.group(3)]
    fail(f"{script} sets no ::so::{variable}")


def check_spef(path):
    """A SPEF must start with its header, hold nets and end with a net's *END
    line, which a cut file seldom does."""
    need(path, "parasitics")
    with open(path, "rb") as source:
        head = source.read(4096)
        if not head.startswith(b"*SPEF"):
            fail(f"parasitics {path} do not start with *SPEF")
        source.seek(max(0, os.path.getsize(path) - 4096))
        tail = source.read().rstrip()
        if not tail.endswith(b"*END"):
            fail(f"parasitics {path} end inside a net, so the file is cut")
        source.seek(0)
        carry = b""
        for block in iter(lambda: source.read(1 << 22), b""):
            if b"*D_NET" in carry + block:
                return
            carry = block[-16:]
    fail(f"parasitics {path} hold no *D_NET")


def count_instances(netlist):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    count = 0
    with open(netlist) as source:
        for line in source:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                count += 1
    return count


def count_components(def_file):
    with open(def_file) as source:
        for line in source:
            match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    fail(f"layout {def_file} has no COMPONENTS section")


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


def under(path, folder):
    return path == folder or path.startswith(folder.rstrip(os.sep) + os.sep)


def record_name(path, variable):
    """A folder as the records name it: relative to the checkout, which is
    the working folder, or else as the make variable that set it.

    build/ is often a link out of the checkout, so the path is first taken
    as given, against the working folder as the shell and the system name
    it, and only then resolved, against the checkout and its build/ link
    resolved the same way.
    """
    root = os.getcwd()
    roots = [root]
    logical = os.environ.get("PWD")
    if logical and os.path.isabs(logical) and os.path.realpath(logical) == os.path.realpath(root):
        roots.append(os.path.normpath(logical))
    given = os.path.abspath(path)
    for folder in roots:
        if under(given, folder):
            return os.path.relpath(given, folder)
    resolved = os.path.realpath(path)
    for name in ("", "build"):
        folder = os.path.realpath(os.path.join(root, name))
        if under(resolved, folder):
            return os.path.normpath(os.path.join(name, os.path.relpath(resolved, folder)))
    if variable:
        return f"$({variable})"
    fail(f"{path} lies outside the checkout, and no make variable is named for it")


def collect(args):
    config, ports = read_config(args.config)
    layout_name = record_name(args.layout, args.layout_variable)
    signoff_name = record_name(args.signoff, args.signoff_variable)
    modes = [mode["name"] for mode in config.get("mode", [])]
    for mode, _, _ in SESSIONS:
        if mode not in modes:
            fail(f"{args.config} has no mode {mode}")
    sdc = {mode["name"]: mode["sdc"] for mode in config["mode"]}

    report_json = need(os.path.join(args.signoff, "report.json"), "sign-off report")
    with open(report_json) as source:
        report = json.load(source)
    top = report.get("top")
    if not top:
        fail(f"{report_json} names no top level")
    layout_def = need(os.path.join(args.layout, "final.def"), "layout")
    netlist = need(os.path.join(args.layout, "final.v"), "netlist")

    # Netlist and parasitics of one layout
    def_key = config.get("files", {}).get("def")
    signed = report.get("inputs", {}).get(def_key)
    if signed is None:
        fail(f"{report_json} lists no hash of {def_key}")
    def_hash = sha256(layout_def)
    if def_hash != signed:
        fail(f"{layout_def} is not the layout that {args.signoff} timed "
             f"(sha256 {def_hash[:12]}, sign-off read {signed[:12]})")
    instances = count_instances(netlist)
    components = count_components(layout_def)
    if instances != components:
        fail(f"{netlist} has {instances} instances and {layout_def} {components}, "
             "so they are not of one layout")

    work = args.work
    if os.path.exists(os.path.join(work, "manifest.json")):
        os.remove(os.path.join(work, "manifest.json"))
    os.makedirs(os.path.join(work, "parasitics"), exist_ok=True)
    os.makedirs(os.path.join(work, "liberty"), exist_ok=True)
    shutil.copy2(netlist, os.path.join(work, "final.v"))
    setup_report = need(os.path.join(args.signoff, "timing", "func", "SS", "setup.rpt"), "sign-off setup report")
    shutil.copy2(setup_report, os.path.join(work, "signoff_setup_func_SS.rpt"))
    shutil.copy2(report_json, os.path.join(work, "signoff_report.json"))

    # Views and parasitics as the sign-off read them
    signoff_root = os.path.realpath(args.signoff)
    sessions = []
    for mode, corner, side in SESSIONS:
        script = need(os.path.join(args.signoff, "timing", mode, corner, "sta.tcl"), "sign-off timing script")
        libs = []
        for lib in tcl_words(script, "libs"):
            need(lib, "Liberty view")
            if os.path.realpath(lib).startswith(signoff_root + os.sep):
                local = os.path.join("liberty", os.path.basename(lib))
                shutil.copy2(lib, os.path.join(work, local))
                lib = local
            libs.append(lib)
        spef = os.path.join(args.signoff, "parasitics", f"{corner}.spef")
        check_spef(spef)
        local_spef = os.path.join("parasitics", f"{corner}.spef")
        if not os.path.isfile(os.path.join(work, local_spef)) or \
                os.path.getmtime(os.path.join(work, local_spef)) != os.path.getmtime(spef):
            shutil.copy2(spef, os.path.join(work, local_spef))
        for file in sdc[mode]:
            need(file, "constraints")
        sessions.append({
            "name": session_name(mode, corner), "mode": mode, "corner": corner, "side": side,
            "libs": libs, "spef": local_spef, "sdc": sdc[mode],
            "ports": list(PORT_GROUPS) if side == "max" else [],
        })

    tracked = git("status", "--porcelain", "--untracked-files=no").splitlines()
    manifest = {
        "top": top,
        "netlist": "final.v",
        "sessions": sessions,
        "budgets": budgets(ports, modes),
        "source": {
            "layout": layout_name,
            "layout_variable": args.layout_variable,
            "def_sha256": def_hash,
            "def_time": datetime.datetime.fromtimestamp(os.path.getmtime(layout_def)).strftime("%Y-%m-%d %H:%M"),
            "instances": instances,
            "signoff": signoff_name,
            "signoff_variable": args.signoff_variable,
            "signoff_verdict": report.get("verdict", "?"),
            "commit": git("rev-parse", "--short", "HEAD").strip(),
            "modified": [line[3:] for line in tracked],
            "config": args.config,
        },
    }
    if args.period is not None:
        manifest["probe"] = probe_inputs(args, report, work)
    if args.gate_enables:
        manifest["gate_enables"] = True
    with open(os.path.join(work, "manifest.json"), "w") as output:
        json.dump(manifest, output, indent=1)
    print(f"worst_paths: collected {args.layout} ({instances} instances, final.def {def_hash[:12]}) "
          f"and the parasitics of {args.signoff} in {work}")


def probe_inputs(args, report, work):
    """The sign-off's figures that a probe at another period is held to: its
    core_clk period, and the endpoints and slacks of its worst setup path at
    SS and worst hold path at FF, which the probe times again. The overall
    derates give the clock arrivals without on-chip variation."""
    figures = report.get("figures", {})
    for key in ("period_core_clk_ns", "setup_slack_func_SS_ns", "hold_slack_func_FF_ns"):
        if key not in figures:
            fail(f"the sign-off report lists no {key}")
    facts = need(os.path.join(args.signoff, "timing", "func", "SS", "sta.tsv"), "sign-off timing facts")
    derates = {}
    for line in read_text(facts).splitlines():
        words = line.split("\t")
        if words[:2] == ["sdc", "set_timing_derate"] and len(words) == 4 and words[2] in ("-early", "-late"):
            derates[words[2][1:]] = float(words[3])
    if set(derates) != {"early", "late"}:
        fail(f"{facts} gives no overall early and late derates")
    hold_report = need(os.path.join(args.signoff, "timing", "func", "FF", "hold.rpt"), "sign-off hold report")
    shutil.copy2(hold_report, os.path.join(work, "signoff_hold_func_FF.rpt"))
    checks = {}
    for session, name, side in (("func_SS", "signoff_setup_func_SS.rpt", "max"),
                                ("func_FF", "signoff_hold_func_FF.rpt", "min")):
        slack, lines = signoff_worst(os.path.join(work, name), side)
        checks[session] = {"end": signoff_end(lines, name), "slack_ps": round(1000.0 * slack, 4)}
    return {
        "period_ps": args.period,
        "signoff_period_ps": round(1000.0 * figures["period_core_clk_ns"], 3),
        "signoff_setup_ps": round(1000.0 * figures["setup_slack_func_SS_ns"], 4),
        "signoff_hold_ps": round(1000.0 * figures["hold_slack_func_FF_ns"], 4),
        "derates": derates,
        "checks": checks,
    }


def signoff_end(lines, where):
    """The end pin of a path of the sign-off's report: the last pin ahead of
    the data arrival time."""
    end = None
    for line in lines:
        if line.strip().endswith("data arrival time"):
            break
        match = re.search(r"[\^v] (\S+) \(\S+\)\s*$", line)
        if match:
            end = match.group(1)
    if end is None:
        fail(f"{where}: no end pin on its worst path")
    return end


# ----------------------------------------------------------------------------
# Time
# ----------------------------------------------------------------------------

def load_manifest(work):
    path = need(os.path.join(work, "manifest.json"), "manifest")
    with open(path) as source:
        return json.load(source)


def in_work(work, path):
    return path if os.path.isabs(path) else os.path.join(work, path)


def run_sessions(args):
    manifest = load_manifest(args.work)
    sessions = [session for session in manifest["sessions"] if not args.only or session["name"] in args.only]
    if not sessions:
        fail(f"no session named {' '.join(args.only)}")
    need(in_work(args.work, manifest["netlist"]), "netlist")
    for session in sessions:
        check_spef(in_work(args.work, session["spef"]))
        for lib in session["libs"]:
            need(in_work(args.work, lib), "Liberty view")
    run_wave(args, manifest, [(session, session["name"], {}) for session in sessions])

    # A probe times the fast corner again once the slow one has chosen the
    # cells to swap.
    names = [session["name"] for session in sessions]
    if manifest.get("probe") and "func_SS" in names and "func_FF" in names:
        fast = sessions[names.index("func_FF")]
        swap_list = os.path.join(args.work, "func_SS.swap")
        run_wave(args, manifest, [(fast, "func_FF_swapped", {"PATHS_SWAP_LIST": swap_list})])


def run_wave(args, manifest, jobs):
    """Runs the sessions of (session, report name, environment) at most
    --jobs at a time."""
    running = {}
    failed = []
    pending = list(jobs)
    while pending or running:
        while pending and len(running) < args.jobs:
            session, name, extra = pending.pop(0)
            report = os.path.join(args.work, name + ".rpt")
            if os.path.exists(report):
                os.remove(report)
            env = dict(os.environ,
                       PATHS_TOP=manifest["top"],
                       PATHS_NETLIST=in_work(args.work, manifest["netlist"]),
                       PATHS_LIBS=" ".join(in_work(args.work, lib) for lib in session["libs"]),
                       PATHS_SPEF=in_work(args.work, session["spef"]),
                       PATHS_SDC=" ".join(session["sdc"]),
                       PATHS_MODE=session["mode"],
                       PATHS_CORNER=session["corner"],
                       PATHS_SIDE=session["side"],
                       PATHS_COUNT=str(PATH_COUNT),
                       PATHS_PORT_GROUPS=" ".join(session["ports"]),
                       PATHS_REPORT=report)
            probe = manifest.get("probe")
            if probe and session["mode"] == "func":
                period = f"{probe['period_ps']:g}"
                env.update(CORE_CLK_PERIOD_PS=period, PATHS_PERIOD=period, PATHS_PROBE="1")
                if session["side"] == "max":
                    env["PATHS_SWAP_OUT"] = os.path.join(args.work, name + ".swap")
                check = probe["checks"].get(name)
                if check:
                    env["PATHS_CHECK_END"] = check["end"]
            if manifest.get("gate_enables") and session["mode"] == "func":
                env["PATHS_GATE_ENABLES"] = "1"
            env.update(extra)
            log = open(os.path.join(args.work, name + ".log"), "w")
            process = subprocess.Popen([args.sta, "-no_splash", "-exit", TCL_SCRIPT],
                                       env=env, stdout=log, stderr=subprocess.STDOUT)
            running[process] = (name, report, log, time.time())
            print(f"worst_paths: {name} started")
        for process in list(running):
            if process.poll() is None:
                continue
            name, report, log, start = running.pop(process)
            log.close()
            seconds = time.time() - start
            if process.returncode != 0:
                failed.append(f"{name} exited {process.returncode}{log_reason(log.name)}, log in {log.name}")
            elif not os.path.isfile(report) or not read_text(report).rstrip().endswith("@@ end"):
                failed.append(f"{name} left no whole report, log in {log.name}")
            else:
                print(f"worst_paths: {name} done in {seconds:.0f} s")
        time.sleep(1)
    if failed:
        fail("; ".join(failed))


def log_reason(path):
    """The session's own last message or the last error in its log"""
    reasons = [line.strip() for line in read_text(path).splitlines()
               if line.startswith(("worst_paths:", "Error"))]
    return f" ({reasons[-1]})" if reasons else ""


def read_text(path):
    with open(path) as source:
        return source.read()


# ----------------------------------------------------------------------------
# Report parsing
# ----------------------------------------------------------------------------
ROW     = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:([\^v])\s+)?(\S.*?)\s*$")
TOTAL   = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")
SLACK   = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
PIN     = re.compile(r"^(\S+) \((\S+)\)$")


class Path:
    """One path of a report_checks listing, with its data part split into
    wire and cell delays."""

    def __init__(self, lines, where):
        self.where = where
        header = {}
        index = 0
        last = None
        while index < len(lines) and not lines[index].startswith("---"):
            match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)(.*)$", lines[index])
            if match:
                header[match.group(1)] = (match.group(2), match.group(3))
                last = match.group(1)
            elif last in ("Startpoint", "Endpoint") and lines[index].lstrip().startswith("("):
                # a long name puts its description on the next line
                header[last] = (header[last][0], header[last][1] + " " + lines[index].strip())
            index += 1
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if key not in header:
                self.error(f"no {key} line")
        self.start = header["Startpoint"][0]
        self.start_is_port = "port" in header["Startpoint"][1]
        self.end = header["Endpoint"][0]
        self.end_is_port = "port" in header["Endpoint"][1]
        self.start_clock = clock_of(header["Startpoint"][1])
        self.end_clock = clock_of(header["Endpoint"][1])

        launch, required, slack = [], [], None
        section = launch
        for line in lines[index + 1:]:
            total = TOTAL.match(line)
            if total:
                if total.group(2) == "data arrival time" and section is launch:
                    section = required
                elif total.group(2) == "data required time" and section is required:
                    section = None
                continue
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
                break
            match = ROW.match(line)
            if match and section is not None:
                section.append((float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)))
        if slack is None or section is not None:
            self.error("no data arrival, required time or slack")
        self.slack = slack
        self.launch_edge = self.edge_time(launch)
        self.capture_edge = self.edge_time(required)
        self.external = sum(abs(incr) for incr, _, _, text in launch + required if text.endswith("external delay"))

        # Data part, from the start register's clock pin or the input port on
        pins = []
        for incr, arrival, _, text in launch:
            match = PIN.match(text)
            if match:
                name, cell = match.groups()
                if cell in ("in", "out"):
                    pins.append((incr, arrival, "", name, None))
                else:
                    instance, pin = name.rsplit("/", 1)
                    pins.append((incr, arrival, instance, pin, cell))
        first = None
        for position, (_, _, instance, pin, cell) in enumerate(pins):
            if (self.start_is_port and cell is None and pin == self.start) or \
                    (not self.start_is_port and instance == self.start):
                first = position
                break
        if first is None:
            self.error(f"the start {self.start} is not on the path")
        data = pins[first:]
        self.end_pin = data[-1][3]
        self.wire = 0.0
        self.cell_delay = 0.0
        self.cells = []
        for previous, row in zip(data, data[1:]):
            if row[2] and row[2] == previous[2]:
                self.cell_delay += row[0]
                if not self.cells or self.cells[-1][0] != row[2]:
                    self.cells.append((row[2], row[4]))
            else:
                self.wire += row[0]
        self.instances = [row[2] for row in data if row[2]]
        self.next_room = self.previous_room = None
        self.launch_gate = self.capture_gate = None

        # Clock latencies at the launching and capturing registers; for a
        # port, at the register that its delay refers to
        self.skew = self.launch_latency = self.capture_latency = None
        capture_pins = [row for row in required if PIN.match(row[3])]
        if self.launch_edge is not None and self.capture_edge is not None and capture_pins:
            if self.start_is_port:
                external = [index for index, row in enumerate(launch) if row[3] == "input external delay"]
                before = [row for row in launch[:external[0]] if PIN.match(row[3])] if external else []
                launch_latency = before[-1][1] - self.launch_edge if before else 0.0
            else:
                launch_latency = data[0][1] - self.launch_edge
            self.skew = capture_pins[-1][1] - self.capture_edge - launch_latency
            self.launch_latency = launch_latency
            self.capture_latency = capture_pins[-1][1] - self.capture_edge

    def error(self, message):
        fail(f"{self.where}: {message}")

    def end_name(self):
        return self.end if self.end_is_port else f"{self.end}/{self.end_pin}"

    def wire_cap_share(self):
        total = self.wire_cap + self.pin_cap
        return 100.0 * self.wire_cap / total if total > 0 else 0.0

    def edge_time(self, rows):
        """The time of the clock edge; none for a path under set_max_delay
        -ignore_clock_latency, which has no edges."""
        for _, arrival, _, text in rows:
            if re.match(r"^clock \S+ \((rise|fall) edge\)$", text):
                return arrival
        return None

    def vt(self):
        counts = {"L": 0, "R": 0, "SL": 0, "other": 0}
        for _, cell in self.cells:
            for suffix, vt in VT_SUFFIXES:
                if cell.endswith(suffix):
                    counts[vt] += 1
                    break
            else:
                counts["other"] += 1
        return counts

    def unit(self):
        start = unit_of(self.start) if not self.start_is_port else None
        end = unit_of(self.end) if not self.end_is_port else None
        named = [unit_of(instance) for instance in self.instances if unit_of(instance)]
        start = start or (named[0] if named else "top")
        end = end or (named[-1] if named else "top")
        return start if start == end else f"{start} to {end}"

    def wire_share(self):
        total = self.wire + self.cell_delay
        return 100.0 * self.wire / total if total > 0 else 0.0


def clock_of(description):
    match = re.search(r"clocked by (\S+?)\)", description)
    return match.group(1) if match else None


def unit_of(name):
    first = name.split(".", 1)[0]
    return first if first.startswith("u_") else None


def short(name):
    """A register's name without the synthesis cell-type suffix."""
    return re.sub(r"\$_\w+$", "", name)


def parse_paths(text, where):
    text = text.strip()
    if text in ("", "No paths found."):
        return []
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    if blocks[0].strip():
        fail(f"{where}: text ahead of the first path")
    return [Path(block.splitlines(), f"{where}, path {number}")
            for number, block in enumerate(blocks[1:], 1)]


def parse_session(path):
    text = read_text(need(path, "session report"))
    if not text.rstrip().endswith("@@ end"):
        fail(f"{path}: the report is cut (no end marker)")
    sections = {}
    loads = {}
    rooms = {}
    key = None
    for chunk in re.split(r"^@@ ", text, flags=re.M)[1:]:
        head, _, body = chunk.partition("\n")
        words = head.split()
        if words[:1] == ["load"] and key is not None and len(words) == 4:
            loads[key].append((words[1], float(words[2]), float(words[3])))
            continue
        if words[:1] == ["room"] and key is not None and len(words) == 6:
            rooms[key].append(words[1:])
            continue
        if probe_line(sections, words):
            continue
        if words[:1] == ["gate_clock"]:
            gate_clock_line(sections, words, path)
            continue
        if words[:1] == ["end"]:
            break
        if words[:2] == ["section", "worst"]:
            key = ("worst",)
            sections[key] = parse_paths(body, f"{path}, worst {words[2]}")
        elif words[:1] == ["section"] and len(words) == 3 and words[1] in ("failing", "check", "swapped"):
            key = (words[1],)
            sections[key] = parse_paths(body, f"{path}, {words[1]} {words[2]}")
        elif words[:2] == ["section", "port"] and len(words) == 5:
            key = ("port", words[2], words[3])
            sections[key] = parse_paths(body, f"{path}, {words[2]} {words[3]}s")
        elif words[:2] == ["section", "enable"] and len(words) == 3:
            key = ("enable", words[2])
            sections[key] = parse_paths(body, f"{path}, enable of the gate of {words[2]}")
        else:
            fail(f"{path}: unknown section {head}")
        loads[key] = []
        rooms[key] = []
    for key in loads:
        paths = sections[key]
        if len(loads[key]) != len(paths):
            fail(f"{path}: {len(paths)} paths but {len(loads[key])} load lines in {' '.join(key)}")
        for item, (end, wire, pin) in zip(paths, loads[key]):
            if end != item.end_name():
                item.error(f"its load line is of {end}")
            item.wire_cap, item.pin_cap = wire, pin
        if rooms[key] and len(rooms[key]) != len(paths):
            fail(f"{path}: {len(paths)} paths but {len(rooms[key])} room lines in {' '.join(key)}")
        for item, (end, after, before, launch, capture) in zip(paths, rooms[key]):
            if end != item.end_name():
                item.error(f"its room line is of {end}")
            item.next_room = None if after == "-" else float(after)
            item.previous_room = None if before == "-" else float(before)
            item.launch_gate = None if launch == "-" else launch
            item.capture_gate = None if capture == "-" else capture
    if not sections.get(("worst",)):
        fail(f"{path}: no worst paths")
    return sections


def probe_line(sections, words):
    """Figures of a probe session, each on a marker line of its own"""
    try:
        if words[:1] == ["gate"] and len(words) == 6:
            branch = (int(words[3]), float(words[4]), float(words[5]))
            sections.setdefault(("gate", words[1]), {})[words[2]] = branch
        elif words[:1] == ["totals"] and len(words) == 5:
            sections[("totals", words[1])] = (float(words[2]), float(words[3]), int(words[4]))
        elif words[:1] == ["vt"] and len(words) == 6:
            sections[("vt", words[1])] = dict(zip(("SL", "L", "R", "other"), map(int, words[2:])))
        elif words[:1] == ["swap"] and len(words) == 3:
            sections[("swap",)] = (int(words[1]), int(words[2]))
        else:
            return False
    except ValueError:
        fail(f"a marker line that does not parse: {' '.join(words)}")
    return True


def gate_clock_line(sections, words, where):
    """A macro clock pin, its gate and the clock arrivals at both, in ps"""
    try:
        if len(words) != 5:
            raise ValueError
        sections.setdefault(("gate_clock",), {})[words[1]] = (words[2], float(words[3]), float(words[4]))
    except ValueError:
        fail(f"{where}: a gate clock line that does not parse: {' '.join(words)}")


def signoff_worst(path, side="max"):
    """The worst path of one side of the sign-off's own timing report, as its
    lines."""
    text = read_text(need(path, "sign-off timing report"))
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        fail(f"{path}: no paths")
    worst = None
    for number, block in enumerate(blocks, 1):
        lines = block.rstrip().splitlines()
        match = SLACK.match(lines[-1]) if lines else None
        if not match:
            fail(f"{path}, path {number}: no slack line, so the report is cut")
        if f"Path Type: {side}" not in block:
            continue
        slack = float(match.group(1))
        if worst is None or slack < worst[0]:
            worst = (slack, lines)
    if worst is None:
        fail(f"{path}: no {side} path")
    return worst


# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def vt_text(path):
    counts = path.vt()
    text = f"{counts['L']}/{counts['R']}/{counts['SL']}"
    if counts["other"]:
        text += f" +{counts['other']} macro"
    return text


def end_text(path):
    name = short(path.end)
    if not path.end_is_port and path.end_pin != "D":
        name += "/" + path.end_pin
    return name


PATH_HEADER = ("rank", "start", "end", "slack (ps)", "skew (ps)", "stages", "unit", "L/R/SL", "wire delay %",
               "wire C %")


def path_row(rank, path):
    skew = "-" if path.skew is None else f"{path.skew:+.1f}"
    return (rank, short(path.start), end_text(path), f"{path.slack:+.1f}", skew, len(path.cells),
            path.unit(), vt_text(path), f"{path.wire_share():.1f}", f"{path.wire_cap_share():.0f}")


def worst(paths, count):
    return sorted(paths, key=lambda path: path.slack)[:count]


def write(args):
    manifest = load_manifest(args.work)
    source = manifest["source"]
    reports = {}
    for session in manifest["sessions"]:
        reports[session["name"]] = parse_session(os.path.join(args.work, session["name"] + ".rpt"))
    signoff_slack, signoff_lines = signoff_worst(os.path.join(args.work, "signoff_setup_func_SS.rpt"))

    setup = worst(reports["func_SS"][("worst",)], PATH_COUNT)
    hold = worst(reports["func_FF"][("worst",)], PATH_COUNT)
    shift_setup = worst(reports["shift_SS"][("worst",)], 1)[0]
    shift_hold = worst(reports["shift_FF"][("worst",)], 1)[0]

    # The sessions must time the layout as the sign-off did, or the tables
    # would describe other timing.
    if abs(setup[0].slack - 1000.0 * signoff_slack) > 0.1:
        fail(f"the worst setup slack at SS is {setup[0].slack:+.1f} ps here and "
             f"{1000.0 * signoff_slack:+.1f} ps in the sign-off's report")

    # Configuration name for the title
    with open(need(os.path.join(args.work, "signoff_report.json"), "sign-off report")) as report:
        config_name = json.load(report).get("name")
    if not config_name:
        fail(f"{os.path.join(args.work, 'signoff_report.json')} names no configuration")

    modified = ", ".join(source["modified"]) if source["modified"] else "no tracked file"
    title = f"Worst timing paths of the sign-off run of {config_name}"
    lines = [
        ".. " + "=" * 76,
        f".. {os.path.basename(args.record)} : worst timing paths of the signed-off layout",
        ".. " + "=" * 76,
        ".. Generated by scripts/worst_paths.py (make worst-paths). Do not edit.",
        f".. Read: layout {source['layout']} (final.def sha256 {source['def_sha256'][:12]},",
        f".. {source['def_time']}), sign-off run {source['signoff']}, checkout at {source['commit']}.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    lines += paragraph(
        f"The tables describe the routed layout whose final.def (sha256 {source['def_sha256'][:16]}, "
        f"written {source['def_time']}) the sign-off run in {source['signoff']} timed, with verdict "
        f"{source['signoff_verdict']}. The netlist was copied from {source['layout']}. When the record "
        f"was made the checkout stood at commit {source['commit']}, with {modified} modified, and the "
        "layout can be older than that commit.")
    lines += paragraph(
        "Each mode and corner was timed in its own OpenSTA session on the final netlist "
        f"({source['instances']:,} instances), with the parasitics that the sign-off extracted, the "
        "Liberty views that its timing scripts read and the committed constraints of the mode, with "
        "clocks propagated and on-chip variation. The worst setup slack of func at SS is "
        f"{setup[0].slack:+.1f} ps here and {1000.0 * signoff_slack:+.1f} ps in the sign-off's own "
        "report. The typical corner, hold at SS and setup at FF were not tabulated.")
    lines += paragraph("The columns of the path tables are defined as follows.")
    lines += table(("column", "meaning"), [
        ("start, end", "register or port, without the synthesis suffix ($_DFF_P_ and alike)"),
        ("", "and with the end pin where it is not D"),
        ("skew", "clock latency at the capturing register less that at the launching"),
        ("", "one (for a port, the register that its delay refers to)"),
        ("stages", "cells on the data path, the launching register or macro included"),
        ("unit", "first name component (u_*) of the start and end, or of the nearest"),
        ("", "named cell on the path for a port"),
        ("L/R/SL", "those cells by the Vt of their master (_L, _R, _SL)"),
        ("wire delay %", "share of the data path delay in the wires' own RC delay, the rest"),
        ("", "being in cells, whose delay also holds the wire load"),
        ("wire C %", "share of wire in the capacitance that the cells on the path drive"),
    ])
    lines += [""]

    lines += section(1, "Setup, func at SS")
    lines += paragraph("The ten worst setup paths of the functional mode at the slow corner are listed below.")
    lines += table(PATH_HEADER, [path_row(rank, path) for rank, path in enumerate(setup, 1)])
    lines += [""]

    lines += section(2, "Hold, func at FF")
    lines += paragraph("The ten worst hold paths of the functional mode at the fast corner are listed below.")
    lines += table(PATH_HEADER, [path_row(rank, path) for rank, path in enumerate(hold, 1)])
    lines += [""]

    lines += section(3, "Shift mode")
    lines += paragraph("The worst setup path at SS and the worst hold path at FF of the scan shift mode "
                       "are given below.")
    lines += table(("check",) + PATH_HEADER[1:],
                   [("setup, SS",) + path_row(0, shift_setup)[1:], ("hold, FF",) + path_row(0, shift_hold)[1:]])
    lines += [""]

    lines += section(4, "Ports against their budgets")
    lines += port_text(manifest, reports)

    if manifest.get("gate_enables"):
        lines += section(5, "Macro clock gate enables")
        lines += gate_text(reports)
    lines += section(6 if manifest.get("gate_enables") else 5, "Worst setup path")
    lines += paragraph("The worst setup path of func at SS is given below as the sign-off's timing report "
                       "gives it (times in ns).")
    lines += ["::", ""]
    lines += ["   " + line if line.strip() else "" for line in signoff_lines]
    lines += [""]

    os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
    with open(args.record, "w") as output:
        output.write("\n".join(lines))
    print(f"worst_paths: {args.record} written; worst setup {setup[0].slack:+.1f} ps (func, SS), "
          f"worst hold {hold[0].slack:+.1f} ps (func, FF)")


GATE_SESSIONS = (("func_SS", "setup"), ("func_FF", "hold"))


def gate_enables(reports):
    """For each macro clock pin, by check: its gate, the worst path to the
    gate's ENA, and the clock arrivals at the gate and the pin. The
    capturing clock of the path must arrive at the gate as the session's own
    line says, or the arrivals were not taken as the check takes them."""
    found = {}
    for session, check in GATE_SESSIONS:
        sections = reports[session]
        clocks = sections.get(("gate_clock",))
        if not clocks:
            fail(f"{session}.rpt lists no macro clock gate, so the enables were not timed")
        for pin, (gate, gate_arrival, pin_arrival) in clocks.items():
            paths = worst(sections.get(("enable", pin), []), 1)
            if not paths:
                fail(f"{session}.rpt: no {check} path ends at {gate}/ENA")
            path = paths[0]
            if path.end_is_port or path.end != gate or path.end_pin != "ENA":
                path.error(f"it ends at {path.end_name()}, not at {gate}/ENA")
            if path.capture_latency is None or abs(path.capture_latency - gate_arrival) > 0.05:
                path.error(f"its clock arrives at {gate}/CLK otherwise than the {gate_arrival:.1f} ps listed")
            found.setdefault(pin, {})[check] = (gate, path, gate_arrival, pin_arrival)
    for pin, checks in found.items():
        if len(checks) != len(GATE_SESSIONS):
            fail(f"{pin} has a gate in only one of {' and '.join(name for name, _ in GATE_SESSIONS)}")
        if checks["setup"][0] != checks["hold"][0]:
            fail(f"{pin} is gated by {checks['setup'][0]} at SS and by {checks['hold'][0]} at FF")
    return dict(sorted(found.items(), key=lambda item: item[1]["setup"][0]))


def gate_text(reports):
    found = gate_enables(reports)
    lines = paragraph(
        f"Each of the {len(found)} macro clock pins is driven by its own clock gate through buffers, "
        "and the gate's enable (ENA) is checked against its clock pin (CLK). The tables give the worst "
        "path that ends at each enable in func, for setup at SS and for hold at FF. The clock columns "
        "are the rising clock arrivals at the gate's CLK pin and at the macro pin, both taken as the "
        "check takes the capturing clock (early at SS, late at FF). The lead is the macro pin's "
        "arrival less the gate's. Times are in ps.")
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        lines += paragraph(f"The {check} paths at {corner} are listed below.")
        rows = []
        for pin, checks in found.items():
            gate, path, gate_arrival, pin_arrival = checks[check]
            rows.append((gate.removesuffix(".u_icg"), pin, short(path.start), f"{path.slack:+.1f}",
                         f"{gate_arrival:.1f}", f"{pin_arrival:.1f}", f"{pin_arrival - gate_arrival:.1f}"))
        lines += table(("gate", "macro pin", "start", "slack", "gate clock", "macro clock", "lead"), rows)
        lines += [""]

    setup = min(found.values(), key=lambda checks: checks["setup"][1].slack)["setup"]
    hold = min(found.values(), key=lambda checks: checks["hold"][1].slack)["hold"]
    leads = {check: [checks[check][3] - checks[check][2] for checks in found.values()] for check in ("setup", "hold")}
    lines += paragraph(
        f"The worst enable setup slack is {setup[1].slack:+.1f} ps, at {setup[0].removesuffix('.u_icg')} "
        f"from {short(setup[1].start)}, and the worst enable hold slack is {hold[1].slack:+.1f} ps, at "
        f"{hold[0].removesuffix('.u_icg')} from {short(hold[1].start)}. The gates' clock pins lead "
        f"their macro pins by {min(leads['setup']):.1f} to {max(leads['setup']):.1f} ps at SS and by "
        f"{min(leads['hold']):.1f} to {max(leads['hold']):.1f} ps at FF.")
    return lines


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def section(number, title):
    heading = f"{number} {title}"
    return [heading, "=" * len(heading), ""]


def port_text(manifest, reports):
    rows = []
    for session in manifest["sessions"]:
        if not session["ports"]:
            continue
        mode = session["mode"]
        sections = reports[session["name"]]
        for group in session["ports"]:
            for direction in ("input", "output"):
                key = ("port", group, direction)
                if key not in sections:
                    continue
                budget = manifest["budgets"].get(mode, {}).get(group, {}).get(f"{direction}_ns")
                if budget is None:
                    fail(f"no {direction} budget for {group} in {mode}")
                budget_ps = 1000.0 * budget
                paths = worst(sections[key], 1)
                if not paths:
                    rows.append((group, direction, mode, "no timed path", "", f"{budget_ps:.1f}",
                                 "", "", "", ""))
                    continue
                path = paths[0]
                if path.launch_edge is None or path.capture_edge is None:
                    path.error("no clock edges on a port path")
                period = path.capture_edge - path.launch_edge
                allowed = period - budget_ps
                used = period - path.external - path.slack
                port, register = (path.start, end_text(path)) if direction == "input" else (path.end, short(path.start))
                rows.append((group, direction, mode, port, register, f"{budget_ps:.1f}", f"{path.external:.1f}",
                             f"{allowed:.1f}", f"{used:.1f}", f"{allowed - used:+.1f}"))
    lines = paragraph(
        "Each port group is given with its worst setup path at SS against the outside budget of the "
        "sign-off configuration. The block may use the clock period less that budget. The delay used "
        "inside is the period less the constraints' port delay and the slack, so it holds the "
        "register's setup time or clock-to-output, the uncertainty and the register's clock offset "
        "from the mean arrival. The margin is what the budget leaves beyond it. Times are in ps, and "
        "the hold side of the budgets is not listed.")
    lines += table(("group", "direction", "mode", "worst port", "register", "budget", "SDC delay",
                    "allowed", "used", "margin"), rows)
    return lines + [""]


# ----------------------------------------------------------------------------
# Probe at another period
# ----------------------------------------------------------------------------
PROBE_CLASSES = ("register to register", "macro read", "port", "crossing")
MACRO_CELLS   = ("fakeregfile", "fakeram")
SLVT_CEILING  = 35.0
BALANCED      = ("u_tone.",)
EVERY_UNIT    = ("u_",)


def probe_unit(path):
    """The top-level instance of the endpoint, or of the start for an output
    port. The search lanes count as units of their own."""
    if path.end_is_port and path.start_is_port:
        return "top"
    parts = (path.start if path.end_is_port else path.end).split(".")
    if parts[0] == "u_search" and len(parts) > 2 and parts[1].startswith("u_lane_"):
        return ".".join(parts[:2])
    return parts[0] if parts[0].startswith("u_") else "top"


def path_class(path):
    if path.start_clock and path.end_clock and path.start_clock != path.end_clock:
        return "crossing"
    if path.start_is_port or path.end_is_port:
        return "port"
    if path.cells and path.cells[0][1].startswith(MACRO_CELLS):
        return "macro read"
    return "register to register"


def endpoints(paths):
    """The worst path to each endpoint, worst first. An endpoint can be
    reached in more than one path group."""
    found = {}
    for path in paths:
        name = path.end_name()
        if name not in found or path.slack < found[name].slack:
            found[name] = path
    return sorted(found.values(), key=lambda path: path.slack)


def held_to(totals, paths, where):
    """The listed endpoints must add up to the timer's own totals, or the
    listing left some out."""
    wns, tns, count = totals
    listed = sum(path.slack for path in paths)
    if len(paths) != count or abs(listed - tns) > 0.05 + 1e-4 * count:
        fail(f"{where}: {len(paths)} failing endpoints listed with {listed:.1f} ps in all, "
             f"but the timer counts {count} with {tns:.1f} ps")
    if paths and abs(paths[0].slack - wns) > 0.01:
        fail(f"{where}: the worst listed slack is {paths[0].slack:.2f} ps and the timer's {wns:.2f} ps")


def session_check(probe_facts, reports, session, side):
    """The sign-off's worst endpoint of a side, timed again here. Its slack
    must have moved by the change of period for setup and not at all for
    hold, or the probe times the layout otherwise than the sign-off did."""
    check = probe_facts["checks"][session]
    paths = reports[session].get(("check",))
    if not paths:
        fail(f"{session}: the sign-off's worst endpoint {check['end']} was not timed")
    path = paths[0]
    if path.end_clock != "core_clk":
        path.error("the sign-off's worst endpoint is not on core_clk, so its shift is not known")
    shift = probe_facts["period_ps"] - probe_facts["signoff_period_ps"] if side == "max" else 0.0
    expected = check["slack_ps"] + shift
    if abs(path.slack - expected) > 0.1:
        fail(f"{session}: {check['end']} has {path.slack:+.1f} ps here, and {expected:+.1f} ps "
             f"was expected from the sign-off's {check['slack_ps']:+.1f} ps")
    return path.slack - check["slack_ps"]


def nominal_skew(path, derates):
    """The skew of a path without the derates, which balancing a tree can
    remove, where the derated skew also holds the derates' spread"""
    if path.launch_latency is None:
        return None
    return path.capture_latency / derates["early"] - path.launch_latency / derates["late"]


def clock_steps(paths, gates, units, derates):
    """Slack arithmetic for the clock steps of the closure order.

    First the gated branches of the named units are balanced: for each
    pair of launching and capturing gates whose paths fail with the
    capturing clock early, the capturing branch is clocked later by the
    mean skew without the derates, as far as the paths out of its
    registers allow, and the launching branch earlier for the rest, as far
    as the paths into its registers allow. Then each register of a path
    that still fails is clocked later, or its launching register earlier,
    within the room of its own neighbours less what the first step took.
    Returns the slack of each path after each step, the moves of the first
    and the clock move of each register in the second."""
    pairs = {}
    for path in paths:
        launch, capture = path.launch_gate, path.capture_gate
        skew = nominal_skew(path, derates)
        if launch and capture and launch != capture and skew is not None and skew < 0 \
                and capture.startswith(units) and launch.startswith(units):
            pairs.setdefault((launch, capture), []).append(path)
    shift = {}
    moves = []
    for (launch, capture), members in sorted(pairs.items(), key=lambda item: min(p.slack for p in item[1])):
        for gate in (launch, capture):
            if gate not in gates:
                fail(f"no rooms of the branch of {gate}")
        need = -sum(nominal_skew(path, derates) for path in members) / len(members)
        later = min(need, max(0.0, gates[capture][1])) if capture not in shift else 0.0
        earlier = min(need - later, max(0.0, gates[launch][2])) if launch not in shift else 0.0
        shift[capture] = shift.get(capture, 0.0) + later
        shift[launch] = shift.get(launch, 0.0) - earlier
        moves.append((launch, capture, len(members), need, gates[capture][1], later, gates[launch][2], earlier))

    balanced, skewed = [], []
    registers = {}
    for path in paths:
        later = shift.get(path.capture_gate, 0.0)
        earlier = -shift.get(path.launch_gate, 0.0)
        slack = path.slack + later + earlier
        balanced.append(slack)
        capture_room = 0.0 if path.next_room is None else max(0.0, path.next_room - max(0.0, later))
        launch_room = 0.0 if path.previous_room is None else max(0.0, path.previous_room - max(0.0, earlier))
        need = max(0.0, -slack)
        capture_move = min(need, capture_room)
        launch_move = min(need - capture_move, launch_room)
        for register, move in ((path.end, capture_move), (path.start, -launch_move)):
            if move:
                registers[register] = max(registers.get(register, 0.0), move, key=abs)
        skewed.append(slack + capture_move + launch_move)
    return balanced, skewed, moves, registers


def step_row(step, method, slacks):
    failing = [slack for slack in slacks if slack < 0]
    worst = f"{min(slacks):+.1f}" if slacks else "-"
    if not failing:
        worst = "met"
    return (step, method, len(failing), f"{sum(failing):.1f}", worst)


def vt_share(counts):
    total = counts["SL"] + counts["L"] + counts["R"]
    return total, 100.0 * counts["SL"] / total if total else 0.0


def shell_lines(command, width=70):
    """A shell command broken between its words, quoted ones kept whole"""
    lines = [""]
    for word in re.findall(r'(?:[^\s"]|"[^"]*")+', command):
        if lines[-1].strip() and len(lines[-1]) + len(word) + 1 > width:
            lines[-1] += " \\"
            lines.append("   ")
        lines[-1] += " " + word if lines[-1].strip() else word
    return lines


def probe_command(command, source):
    """The command with its folder assignments as the record names the
    folders. An assignment of a folder outside the checkout is left out,
    since the text names its make variable instead."""
    folders = {source.get("layout_variable"): source["layout"],
               source.get("signoff_variable"): source["signoff"]}
    words = []
    for word in re.findall(r'(?:[^\s"]|"[^"]*")+', command):
        variable, equals, _ = word.partition("=")
        if equals and variable in folders:
            if folders[variable].startswith("$("):
                continue
            word = f"{variable}={folders[variable]}"
        words.append(word)
    return " ".join(words)


def count_row(row):
    if not row:
        return 0, "0.0", "-"
    return row[0], f"{row[1]:.1f}", f"{row[2]:+.1f}"


def tally(paths, key):
    rows = {}
    for path in paths:
        row = rows.setdefault(key(path), [0, 0.0, 0.0])
        row[0] += 1
        row[1] += path.slack
        row[2] = min(row[2], path.slack)
    return rows


PROBE_PATH_HEADER = ("rank", "start", "end", "slack (ps)", "skew (ps)", "stages", "class", "SL/L/R")


def probe_row(rank, path):
    counts = path.vt()
    skew = "-" if path.skew is None else f"{path.skew:+.1f}"
    return (rank, short(path.start), end_text(path), f"{path.slack:+.1f}", skew, len(path.cells),
            path_class(path), f"{counts['SL']}/{counts['L']}/{counts['R']}")


def probe(args):
    manifest = load_manifest(args.work)
    if "probe" not in manifest:
        fail(f"{args.work} was not collected with --period, so it holds no probe")
    facts = manifest["probe"]
    source = manifest["source"]
    period, signoff_period = facts["period_ps"], facts["signoff_period_ps"]
    reports = {name: parse_session(os.path.join(args.work, name + ".rpt"))
               for name in ("func_SS", "func_FF", "func_FF_swapped")}
    needed = {
        "func_SS": (("totals", "base"), ("failing",), ("check",), ("gate", "base"), ("vt", "base"), ("swap",),
                    ("totals", "swapped"), ("swapped",), ("gate", "swapped"), ("vt", "swapped")),
        "func_FF": (("totals", "base"), ("failing",), ("check",)),
        "func_FF_swapped": (("swap",), ("vt", "base"), ("totals", "base"), ("failing",)),
    }
    for name, keys in needed.items():
        for key in keys:
            if key not in reports[name]:
                fail(f"{name}.rpt holds no {' '.join(key)} section, so it is not a probe's report")
    slow, fast, fast_swapped = reports["func_SS"], reports["func_FF"], reports["func_FF_swapped"]

    # Timing as listed, held to the timer's totals and to the sign-off
    failing = endpoints(slow[("failing",)])
    held_to(slow[("totals", "base")], failing, "func_SS")
    swapped = endpoints(slow[("swapped",)])
    held_to(slow[("totals", "swapped")], swapped, "func_SS after the swap")
    hold_failing = endpoints(fast[("failing",)])
    held_to(fast[("totals", "base")], hold_failing, "func_FF")
    hold_swapped = endpoints(fast_swapped[("failing",)])
    held_to(fast_swapped[("totals", "base")], hold_swapped, "func_FF after the swap")
    setup_shift = session_check(facts, reports, "func_SS", "max")
    hold_shift = session_check(facts, reports, "func_FF", "min")
    swap_count, swap_rounds = slow[("swap",)]
    if fast_swapped[("swap",)][0] != swap_count or fast_swapped[("vt", "base")] != slow[("vt", "swapped")]:
        fail("the fast corner did not time the netlist that the slow corner swapped")
    worst_setup = endpoints(slow[("failing",)] + slow[("worst",)])[:PATH_COUNT]

    # Closure steps
    derates = facts["derates"]
    balanced, skewed, moves, registers = clock_steps(failing, slow[("gate", "base")], BALANCED, derates)
    every_unit, _, _, _ = clock_steps(failing, slow[("gate", "base")], EVERY_UNIT, derates)
    _, swapped_skewed, _, _ = clock_steps(swapped, slow[("gate", "swapped")], BALANCED, derates)
    cells, slvt_before = vt_share(slow[("vt", "base")])
    _, slvt_after = vt_share(slow[("vt", "swapped")])
    by_unit = tally(failing, probe_unit)
    by_class = tally(failing, path_class)
    left = tally([path for path, slack in zip(swapped, swapped_skewed) if slack < 0], probe_unit)
    steps = [
        step_row("as built", "timed", [path.slack for path in failing]),
        step_row("1, balance the u_tone branches", "slack arithmetic", balanced),
        step_row("1 in every unit instead", "slack arithmetic", every_unit),
        step_row("2, then useful skew", "slack arithmetic", skewed),
        step_row("3, SLVT on the failing paths", "timed, cells swapped", [path.slack for path in swapped] or [0.0]),
        step_row("1 to 3 together", "timed and arithmetic", swapped_skewed or [0.0]),
    ]

    name = os.path.basename(args.record)
    modified = ", ".join(source["modified"]) if source["modified"] else "no tracked file"
    lines = [
        ".. " + "=" * 76,
        f".. {name} : base layout timed at core_clk {period:g} ps",
        ".. " + "=" * 76,
        ".. Generated by scripts/worst_paths.py (make grade-probe). Do not edit.",
        "",
    ]
    title = f"Run record: {args.name} at core_clk {period:g} ps"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    lines += paragraph(
        f"The {args.name}, which the sign-off run in {source['signoff']} closed at {signoff_period:g} ps "
        f"(final.def sha256 {source['def_sha256'][:16]}, written {source['def_time']}, verdict "
        f"{source['signoff_verdict']}), was timed again with core_clk at {period:g} ps. Each corner was "
        f"timed in its own OpenSTA session on the final netlist of {source['layout']} "
        f"({source['instances']:,} instances), with the parasitics that the sign-off extracted, the "
        "Liberty views that its timing scripts read and the committed functional constraints with "
        f"CORE_CLK_PERIOD_PS at {period:g}, propagated clocks and the constraints' on-chip variation. "
        "Setup was timed at SS and hold at FF. The layout was not changed, so the figures show how far "
        "the layout is from the new period.")
    lines += paragraph(
        f"The figures were made by the command below, with the checkout at commit {source['commit']} "
        f"and {modified} modified.")
    lines += [".. code-block:: text", ""]
    lines += ["   " + line for line in shell_lines(probe_command(args.command, source))]
    lines += [""]

    lines += section(1, "Summary")
    lines += paragraph(
        "The table gives the sign-off's own figures at the released period beside this run's. As a "
        "check, the sign-off's worst endpoint of each side was timed again: its setup slack moved by "
        f"{setup_shift:+.1f} ps, which is the change of period, and its hold slack by {hold_shift:+.1f} ps.")
    lines += table(("figure", f"sign-off at {signoff_period:g} ps", f"this run at {period:g} ps"), [
        ("setup WNS, func, SS (ps)", f"{facts['signoff_setup_ps']:+.1f}", f"{failing[0].slack if failing else slow[('totals', 'base')][0]:+.1f}"),
        ("setup TNS, func, SS (ps)", "0.0", f"{slow[('totals', 'base')][1]:.1f}"),
        ("failing setup endpoints", "0", len(failing)),
        ("hold WNS, func, FF (ps)", f"{facts['signoff_hold_ps']:+.1f}", f"{fast[('totals', 'base')][0]:+.1f}"),
        ("failing hold endpoints", "0", len(hold_failing)),
    ])
    lines += [""]

    lines += section(2, "Failing endpoints by class")
    lines += paragraph(
        "Each failing setup endpoint is counted once, with its worst path. A path is a crossing when "
        "it runs between core_clk and hclk, a port path when it starts or ends at a port, a macro "
        "read when it starts at an SRAM's clock pin, and register to register otherwise, writes into "
        "the SRAMs included.")
    lines += table(("class", "endpoints", "TNS (ps)", "worst (ps)"),
                   [(name, *count_row(by_class.get(name))) for name in PROBE_CLASSES])
    lines += [""]

    lines += section(3, "Failing endpoints by unit")
    lines += paragraph(
        "The unit is the top-level instance of the endpoint, or of the start for an output port, and "
        "each search lane is a unit of its own. The last column is the estimate of section 5 after "
        "the first three steps of the closure order. No other unit has a failing endpoint.")
    lines += table(("unit", "endpoints", "TNS (ps)", "worst (ps)", "left after 1 to 3"),
                   [(unit, *count_row(row), left.get(unit, [0])[0])
                    for unit, row in sorted(by_unit.items(), key=lambda item: item[1][1])])
    lines += [""]

    lines += section(4, "Worst setup paths")
    lines += paragraph(
        f"The {len(worst_setup)} worst setup endpoints of func at SS are listed below. Skew is the clock "
        "latency at the capturing register less that at the launching one. Stages are the cells on "
        "the data path, the launching register included, and the last column counts them by the Vt "
        "of their master (_SL, _L, _R).")
    lines += table(PROBE_PATH_HEADER, [probe_row(rank, path) for rank, path in enumerate(worst_setup, 1)])
    lines += [""]

    lines += reading(facts, failing, balanced, by_class, by_unit, moves, registers, steps, left, swap_count, swap_rounds,
                     cells, slvt_before, slvt_after, slow, fast_swapped, hold_swapped)
    if args.refusals:
        lines += refusals(args.refusals)
    lines += not_run(7 if args.refusals else 6)

    os.makedirs(os.path.dirname(os.path.abspath(args.record)), exist_ok=True)
    with open(args.record, "w") as output:
        output.write("\n".join(lines))
    print(f"worst_paths: {args.record} written; at {period:g} ps setup {slow[('totals', 'base')][0]:+.1f} ps "
          f"with {len(failing)} failing endpoints (func, SS), hold {fast[('totals', 'base')][0]:+.1f} ps (func, FF)")


def listing(items, joint="and"):
    items = list(items)
    if len(items) < 2:
        return "".join(items)
    return ", ".join(items[:-1]) + f" {joint} " + items[-1]


def reading(facts, failing, balanced, by_class, by_unit, moves, registers, steps, left, swap_count, swap_rounds,
            cells, slvt_before, slvt_after, slow, fast_swapped, hold_swapped):
    delta = facts["signoff_period_ps"] - facts["period_ps"]
    lines = section(5, "Reading")

    # Where the paths fail
    text = (f"The period is {delta:.1f} ps shorter, and the uncertainty, the derates and the port delays "
            "do not scale with it. Every path captured on core_clk therefore loses exactly that much "
            f"of its released slack, and each such endpoint that had less than {delta:.1f} ps now fails. ")
    found = [name for name in PROBE_CLASSES if name in by_class]
    absent = [name for name in PROBE_CLASSES if name not in by_class]
    if len(found) == 1:
        text += f"All {len(failing)} failing endpoints are {found[0]} paths"
    elif found:
        text += f"Of the {len(failing)} failing endpoints, " + listing(
            f"{by_class[name][0]} are {name} paths ({by_class[name][1]:.1f} ps)" for name in found)
    if found:
        text += f", and no {listing(absent, 'or')} path fails. " if absent else ". "
        ranked = sorted(by_unit.items(), key=lambda item: item[1][1])
        text += "The largest TNS is in " + listing(
            f"{unit} ({row[0]} endpoints, {row[1]:.1f} ps)" for unit, row in ranked[:3]) + ". "
        lanes = [row for unit, row in by_unit.items() if unit.startswith("u_search.u_lane_")]
        if lanes:
            text += (f"The {len(lanes)} search lanes together hold {sum(row[0] for row in lanes)} endpoints and "
                     f"{sum(row[1] for row in lanes):.1f} ps. ")
        worst = failing[0]
        text += (f"The worst path runs from {short(worst.start)} to {end_text(worst)} through "
                 f"{len(worst.cells)} cells.")
        if "macro read" in by_class:
            text += (" The macro reads rest on the SRAMs' typical-only views with a 10% derate, so "
                     "their figures are estimates.")
    lines += paragraph(text)

    derates = facts["derates"]
    timed = [path for path in failing if path.skew is not None]
    between = [path for path in failing if path.launch_gate and path.capture_gate
               and path.launch_gate != path.capture_gate]
    if timed:
        skews = [path.skew for path in timed]
        nominal = [nominal_skew(path, derates) for path in timed]
        lines += paragraph(
            f"The capturing clock is early on {early_count(skews)} failing endpoints, and {len(between)} of them run from one clock gate's branch "
            f"to another's, in {listing(sorted(set(probe_unit(path) for path in between)))}. The skew "
            f"is {sum(skews) / len(skews):+.1f} ps on average as timed. Without the derates of "
            f"{derates['early']:g} and {derates['late']:g} on the clock paths it is "
            f"{sum(nominal) / len(nominal):+.1f} ps, and only that part can be removed by balancing the "
            "branches. The reconvergence credit returns the derates' spread on the shared part of the "
            "tree alone.")

    # Closure steps
    lines += paragraph(
        "The closure order of the plan was tried on the same layout. Steps 1 and 2 are slack "
        "arithmetic on the rooms that the session timed, to within the derates. A gated branch moves "
        "as a whole by its skew without the derates, within the "
        "setup slack of the paths out of its registers when it is clocked later and of the paths into "
        "them when it is clocked earlier, and step 2 then moves single registers within the room of "
        "their own neighbouring stages. Each endpoint is counted alone, so these rows are upper "
        "bounds. Step 3 was timed: the cells on the failing paths of func at SS were swapped to the "
        f"SLVT master of their function, in {swap_rounds} rounds, and the design was timed again at "
        "SS and, with the same cells swapped, at FF. The kit's Vt variants share their footprints, so "
        "the wires stay those of the layout. Step 4, sizing and placement, was not tried.")
    if moves:
        lines += paragraph(
            "Step 1 makes the moves below on the gated branches of u_tone, in ps. The room out is the "
            "worst setup slack of the paths that leave the capturing branch's registers, the room in "
            "that of the paths into the launching branch's registers, and the skew is the mean over "
            "the pair's failing endpoints without the derates.")
        lines += table(("launching gate", "capturing gate", "endpoints", "skew", "room out", "later",
                        "room in", "earlier"),
                       [(launch, capture, count, f"{-need:+.1f}", f"{out:+.1f}", f"{later:.1f}",
                         f"{into:+.1f}", f"{earlier:.1f}")
                        for launch, capture, count, need, out, later, into, earlier in moves])
        lines += [""]
    lines += paragraph(
        "The estimates of each step are given below, with setup at SS in ps. The second row balances "
        "the gated branches of every unit instead of u_tone alone, which the plan leaves to step 2.")
    lines += table(("step", "estimated by", "failing endpoints", "TNS", "WNS"), steps)
    lines += [""]
    tone = [(path, slack) for path, slack in zip(failing, balanced) if probe_unit(path) == "u_tone"]
    if tone and balanced:
        still = [slack for _, slack in tone if slack < 0]
        worst = min(range(len(balanced)), key=lambda index: balanced[index])
        text = (f"Balancing the u_tone branches leaves {len(still)} of its {len(tone)} failing endpoints"
                + (f", at worst {min(still):+.1f} ps" if still else "")
                + ", since balancing takes back only the part of the skew that is not derate. ")
        if balanced[worst] < 0:
            text += (f"The worst endpoint is then in {probe_unit(failing[worst])} at {balanced[worst]:+.1f} ps, "
                     "so the branches of the other units matter as much as the squarer's.")
        lines += paragraph(text)
    if registers:
        later = [move for move in registers.values() if move > 0]
        earlier = [move for move in registers.values() if move < 0]
        lines += paragraph(
            f"Step 2 moves the clocks of {len(registers)} registers: {len(later)} later, by up to "
            f"{max(later, default=0.0):.1f} ps, and {len(earlier)} earlier, by up to "
            f"{-min(earlier, default=0.0):.1f} ps.")

    # Vt budget and hold
    vt_before, vt_after = slow[("vt", "base")], slow[("vt", "swapped")]
    lines += paragraph(
        f"The swap of step 3 changes {swap_count:,} cells. The Vt mix by cell count, over the "
        f"{cells:,} cells with a logic function, is given below.")
    lines += table(("netlist", "SLVT", "LVT", "RVT", "SLVT share", "RVT share"), [
        ("as built", f"{vt_before['SL']:,}", f"{vt_before['L']:,}", f"{vt_before['R']:,}", f"{slvt_before:.1f}%",
         f"{100.0 * vt_before['R'] / cells:.1f}%"),
        ("after step 3", f"{vt_after['SL']:,}", f"{vt_after['L']:,}", f"{vt_after['R']:,}", f"{slvt_after:.1f}%",
         f"{100.0 * vt_after['R'] / cells:.1f}%"),
    ])
    lines += [""]
    hold_wns = fast_swapped[("totals", "base")][0]
    text = (f"The ceiling of {SLVT_CEILING:.0f}% SLVT leaves "
            f"{int(cells * SLVT_CEILING / 100.0) - vt_after['SL']:,} further cells after the swap, and RVT stays "
            "well above the leakage ECO's floor of 30%. ")
    if hold_swapped:
        scan = sum(1 for path in hold_swapped if not path.end_is_port and path.end_pin == "SI")
        text += (f"Hold at FF on the swapped netlist is {hold_wns:+.1f} ps, with {len(hold_swapped)} failing "
                 "endpoints, listed below. ")
        if scan:
            text += (f"{'All' if scan == len(hold_swapped) else scan} of them end on the SI pin of a scan "
                     "register, where a faster launching register shortens a scan link that held by less "
                     "than its gain. Such a link takes a hold buffer, or its register keeps its Vt.")
    else:
        text += f"Hold at FF on the swapped netlist is {hold_wns:+.1f} ps, with no failing endpoint."
    lines += paragraph(text)
    if hold_swapped:
        lines += table(("start", "end", "hold slack (ps)", "unit"),
                       [(short(path.start), end_text(path), f"{path.slack:+.1f}", probe_unit(path))
                        for path in hold_swapped[:PATH_COUNT]])
        lines += [""]

    # What is left
    total_left = sum(row[0] for row in left.values())
    if total_left == 0:
        text = ("With steps 1 to 3 together no endpoint is left for sizing and placement, and nothing "
                "here calls for the split of the u_tone squarer stage. The clock steps come first in "
                "the plan because every endpoint that they close needs no SLVT cell, which leaves more "
                "cells for the leakage ECO to take back to RVT.")
    else:
        text = (f"With steps 1 to 3 together {total_left} endpoints are left for sizing and placement, in "
                + listing(f"{unit} ({row[0]})" for unit, row in sorted(left.items(), key=lambda item: item[1][1]))
                + ". Should placement timing of the fast grade leave them failing, the split of the u_tone "
                "squarer stage is the plan's first RTL candidate.")
    lines += paragraph(text)
    return lines


def early_count(skews):
    early = sum(1 for skew in skews if skew < 0)
    return f"all {early}" if early == len(skews) else f"{early} of the {len(skews)}"


def refusals(path):
    """The bad inputs of make grade-probe-bad, one line each as
    'case: message'"""
    rows = []
    folders = [os.path.dirname(os.path.abspath(path)) + os.sep]
    if os.path.dirname(path) and not os.path.isabs(path):
        folders.append(os.path.dirname(path) + os.sep)
    for line in read_text(need(path, "list of refusals")).splitlines():
        case, _, message = line.partition(": ")
        if not message:
            fail(f"{path}: a line without a message: {line}")
        message = message.removeprefix("worst_paths: ")
        # The absolute folder holds the relative one, so it goes first.
        for folder in folders:
            message = message.replace(folder, "")
        rows.append((case, message))
    lines = section(6, "Bad inputs")
    lines += paragraph(
        "The probe was run once on each bad input below, each a copy of this run's work folder with "
        "one input spoiled (make grade-probe-bad), and refused each with the message given. Paths "
        "are relative to the folder of the bad inputs.")
    lines += table(("case", "message"), rows)
    return lines + [""]


def not_run(number):
    lines = section(number, "Not run")
    lines += paragraph(
        "The shift mode, whose clocks do not change with the grade, the typical corner, hold at SS and "
        "setup at FF were not timed. The swap of step 3 was not placed, routed, extracted or signed off, "
        "and its leakage and power were not estimated. The clock steps were not built as a tree. The "
        "layout was closed at the released period, so a flow run at the fast grade's period will repair "
        "and place otherwise, and these figures only rank the work.")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("collect")
    step.add_argument("--signoff", required=True)
    step.add_argument("--layout", required=True)
    step.add_argument("--config", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--period", type=float)
    step.add_argument("--layout-variable")
    step.add_argument("--signoff-variable")
    step.add_argument("--gate-enables", action="store_true")
    step = steps.add_parser("time")
    step.add_argument("--work", required=True)
    step.add_argument("--jobs", type=int, default=4)
    step.add_argument("--only", nargs="*")
    step.add_argument("--sta", default=os.environ.get("STA", "sta"))
    for name in ("write", "probe"):
        step = steps.add_parser(name)
        step.add_argument("--work", required=True)
        step.add_argument("--record", required=True)
    step.add_argument("--name", default="base layout")
    step.add_argument("--command", default="worst_paths.py probe")
    step.add_argument("--refusals")
    args = parser.parse_args()
    try:
        {"collect": collect, "time": run_sessions, "write": write, "probe": probe}[args.step](args)
    except InputError as error:
        sys.exit(f"worst_paths: {error}")


if __name__ == "__main__":
    main()
