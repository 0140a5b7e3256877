#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst-path tables of the signed-off layout
# ============================================================================
"""usage:
    worst_paths.py collect --signoff DIR --layout DIR --config TOML --work DIR
    worst_paths.py time --work DIR [--jobs N] [--only SESSION ...]
    worst_paths.py write --work DIR --record FILE

collect copies the final netlist, the sign-off's parasitics, the Liberty files
that its timing scripts read and its setup report into the work folder, once
it has seen that they come from one layout. time runs
scripts/worst_paths.tcl in OpenSTA once for each mode and corner. write parses
those reports and the sign-off's setup report and writes the run record.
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


def collect(args):
    config, ports = read_config(args.config)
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
            "layout": args.layout,
            "def_sha256": def_hash,
            "def_time": datetime.datetime.fromtimestamp(os.path.getmtime(layout_def)).strftime("%Y-%m-%d %H:%M"),
            "instances": instances,
            "signoff": args.signoff,
            "signoff_verdict": report.get("verdict", "?"),
            "commit": git("rev-parse", "--short", "HEAD").strip(),
            "modified": [line[3:] for line in tracked],
            "config": args.config,
        },
    }
    with open(os.path.join(work, "manifest.json"), "w") as output:
        json.dump(manifest, output, indent=1)
    print(f"worst_paths: collected {args.layout} ({instances} instances, final.def {def_hash[:12]}) "
          f"and the parasitics of {args.signoff} in {work}")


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

    running = {}
    failed = []
    pending = list(sessions)
    while pending or running:
        while pending and len(running) < args.jobs:
            session = pending.pop(0)
            report = os.path.join(args.work, session["name"] + ".rpt")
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
            log = open(os.path.join(args.work, session["name"] + ".log"), "w")
            process = subprocess.Popen([args.sta, "-no_splash", "-exit", TCL_SCRIPT],
                                       env=env, stdout=log, stderr=subprocess.STDOUT)
            running[process] = (session, report, log, time.time())
            print(f"worst_paths: {session['name']} started")
        for process in list(running):
            if process.poll() is None:
                continue
            session, report, log, start = running.pop(process)
            log.close()
            seconds = time.time() - start
            if process.returncode != 0:
                failed.append(f"{session['name']} exited {process.returncode}, log in {log.name}")
            elif not os.path.isfile(report) or not read_text(report).rstrip().endswith("@@ end"):
                failed.append(f"{session['name']} left no whole report, log in {log.name}")
            else:
                print(f"worst_paths: {session['name']} done in {seconds:.0f} s")
        time.sleep(1)
    if failed:
        fail("; ".join(failed))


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
        while index < len(lines) and not lines[index].startswith("---"):
            match = re.match(r"^(Startpoint|Endpoint|Path Group|Path Type): (\S+)(.*)$", lines[index])
            if match:
                header[match.group(1)] = (match.group(2), match.group(3))
            index += 1
        for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
            if key not in header:
                self.error(f"no {key} line")
        self.start = header["Startpoint"][0]
        self.start_is_port = "port" in header["Startpoint"][1]
        self.end = header["Endpoint"][0]
        self.end_is_port = "port" in header["Endpoint"][1]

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

        # Clock latencies at the launching and capturing registers; for a
        # port, at the register that its delay refers to
        self.skew = None
        capture_pins = [row for row in required if PIN.match(row[3])]
        if self.launch_edge is not None and self.capture_edge is not None and capture_pins:
            if self.start_is_port:
                external = [index for index, row in enumerate(launch) if row[3] == "input external delay"]
                before = [row for row in launch[:external[0]] if PIN.match(row[3])] if external else []
                launch_latency = before[-1][1] - self.launch_edge if before else 0.0
            else:
                launch_latency = data[0][1] - self.launch_edge
            self.skew = capture_pins[-1][1] - self.capture_edge - launch_latency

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
    key = None
    for chunk in re.split(r"^@@ ", text, flags=re.M)[1:]:
        head, _, body = chunk.partition("\n")
        words = head.split()
        if words[:1] == ["load"] and key is not None and len(words) == 4:
            loads[key].append((words[1], float(words[2]), float(words[3])))
            continue
        if words[:1] == ["end"]:
            break
        if words[:2] == ["section", "worst"]:
            key = ("worst",)
            sections[key] = parse_paths(body, f"{path}, worst {words[2]}")
        elif words[:2] == ["section", "port"] and len(words) == 5:
            key = ("port", words[2], words[3])
            sections[key] = parse_paths(body, f"{path}, {words[2]} {words[3]}s")
        else:
            fail(f"{path}: unknown section {head}")
        loads[key] = []
    for key, paths in sections.items():
        if len(loads[key]) != len(paths):
            fail(f"{path}: {len(paths)} paths but {len(loads[key])} load lines in {' '.join(key)}")
        for item, (end, wire, pin) in zip(paths, loads[key]):
            if end != item.end_name():
                item.error(f"its load line is of {end}")
            item.wire_cap, item.pin_cap = wire, pin
    if not sections.get(("worst",)):
        fail(f"{path}: no worst paths")
    return sections


def signoff_worst(path):
    """The worst max path of the sign-off's own setup report, as its lines."""
    text = read_text(need(path, "sign-off setup report"))
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)[1:]
    if not blocks:
        fail(f"{path}: no paths")
    worst = None
    for number, block in enumerate(blocks, 1):
        lines = block.rstrip().splitlines()
        match = SLACK.match(lines[-1]) if lines else None
        if not match:
            fail(f"{path}, path {number}: no slack line, so the report is cut")
        if "Path Type: max" not in block:
            continue
        slack = float(match.group(1))
        if worst is None or slack < worst[0]:
            worst = (slack, lines)
    if worst is None:
        fail(f"{path}: no max path")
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

    modified = ", ".join(source["modified"]) if source["modified"] else "no tracked file"
    lines = [
        ".. " + "=" * 76,
        ".. worst_paths.rst : worst timing paths of the signed-off layout",
        ".. " + "=" * 76,
        ".. Generated by scripts/worst_paths.py (make worst-paths). Do not edit.",
        f".. Read: layout {source['layout']} (final.def sha256 {source['def_sha256'][:12]},",
        f".. {source['def_time']}), sign-off run {source['signoff']}, checkout at {source['commit']}.",
        "",
        "======================================",
        "Worst timing paths of the sign-off run",
        "======================================",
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

    lines += section(5, "Worst setup path")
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
    step = steps.add_parser("time")
    step.add_argument("--work", required=True)
    step.add_argument("--jobs", type=int, default=4)
    step.add_argument("--only", nargs="*")
    step.add_argument("--sta", default=os.environ.get("STA", "sta"))
    step = steps.add_parser("write")
    step.add_argument("--work", required=True)
    step.add_argument("--record", required=True)
    args = parser.parse_args()
    try:
        {"collect": collect, "time": run_sessions, "write": write}[args.step](args)
    except InputError as error:
        sys.exit(f"worst_paths: {error}")


if __name__ == "__main__":
    main()
