# ============================================================================
# flowlib.py : readers shared by the layout helper scripts
# ============================================================================

import math
import re


def tcl_split(text):
    """Splits a Tcl list into words; braced words keep their inner text."""
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace():
            index += 1
        elif char == "{":
            depth = 1
            start = index + 1
            index += 1
            while depth:
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_settings(path):
    """Reads the plain 'set NAME VALUE' lines of a settings file.

    A braced value comes back as a list of its words, a plain one as a string.
    """
    settings = {}
    text = re.sub(r"(?m)^\s*#.*$", "", open(path).read())
    for match in re.finditer(r"(?m)^\s*set\s+(\w+)\s+", text):
        name = match.group(1)
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            settings[name] = tcl_split(text[start + 1:end])
        else:
            settings[name] = text[start:].split()[0]
    return settings


def read_netlist_masters(path):
    """Counts the instances of each master in a flat gate netlist."""
    counts = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def read_lef_sizes(paths):
    """Returns {macro: (width, height)} from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_near(value, step):
    return round(value / step) * step
