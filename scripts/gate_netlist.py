# ============================================================================
# gate_netlist.py : reader for flat gate-level Verilog netlists
# ============================================================================
"""Reads the flat netlist that the layout stages write: one module of cell
instances, wires and assigns. Nets joined by an assign are one net."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name   = name
        self.pins   = pins      # pin name -> net name
        self.start  = start     # offsets of the statement in the text
        self.end    = end


class Netlist:
    def __init__(self, path, top):
        self.path      = path
        self.text      = open(path).read()
        self.instances = {}
        self.loads     = {}     # net -> [(instance, pin)]
        self.drivers   = {}     # net -> (instance, pin)
        self.ports     = {}     # port bit -> direction
        self.alias     = {}
        self._parse(top)

    # ------------------------------------------------------------------------
    # Parsing
    # ------------------------------------------------------------------------
    def _parse(self, top):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda m: " " * len(m.group(0)), self.text, flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise ValueError(f"{self.path}: no module {top}")
        body_start = match.start(1)
        statement, start = [], None
        for token in TOKEN.finditer(match.group(1)):
            if start is None:
                start = body_start + token.start()
            if token.group(0) == ";":
                self._statement(statement, start, body_start + token.end())
                statement, start = [], None
            else:
                statement.append(token.group(0))
        self._join_aliases()

    def _statement(self, words, start, end):
        if not words:
            return
        head = words[0]
        if head in ("input", "output", "inout"):
            self._ports(head, words[1:])
        elif head in ("wire", "module") or head.startswith("("):
            return
        elif head == "assign":
            equals = words.index("=")
            self.alias.setdefault(net_name(words[1:equals]), []).append(net_name(words[equals + 1:]))
        elif len(words) > 2 and words[2] == "(":
            self._instance(words, start, end)

    def _ports(self, direction, words):
        width = None
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            width = range(min(high, low), max(high, low) + 1)
            words = words[5:]
        for name in [word for word in words if word != ","]:
            name = plain(name)
            if width is None:
                self.ports[name] = direction
            else:
                for bit in width:
                    self.ports[f"{name}[{bit}]"] = direction

    def _instance(self, words, start, end):
        master, name = words[0], plain(words[1])
        pins, index = {}, 3
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                depth, close = 0, index + 2
                for close in range(index + 2, len(words)):
                    if words[close] == "(":
                        depth += 1
                    elif words[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                pins[pin] = net_name(words[index + 3:close])
                index = close + 1
            else:
                index += 1
        self.instances[name] = Instance(master, name, pins, start, end)

    def _join_aliases(self):
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, rights in self.alias.items():
            for right in rights:
                parent.setdefault(left, left)
                parent.setdefault(right, right)
                parent[find(left)] = find(right)
        self.canonical = {net: find(net) for net in parent}
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                inst.pins[pin] = self.net(net)

    # ------------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------------
    def net(self, name):
        return self.canonical.get(name, name)

    def connect(self, is_output):
        """Fills loads and drivers; is_output(master, pin) names the outputs."""
        self.loads, self.drivers = {}, {}
        for inst in self.instances.values():
            for pin, net in inst.pins.items():
                if is_output(inst.master, pin):
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))


def plain(word):
    return word[1:] if word.startswith("\\") else word


def net_name(words):
    return "".join(plain(word) for word in words)
