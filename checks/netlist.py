"""Flat gate-level Verilog netlist as written by the layout tools, read into instances and nets."""

import re

STATEMENT = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*$")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.nets = {}
        self.aliases = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if len(modules) != 1:
            raise ValueError(f"{path}: expected one flat module, found {len(modules)}")
        self.top, _, body = modules[0]
        for statement in body.split(";"):
            if not statement.strip():
                continue
            alias = ASSIGN.match(statement)
            if alias:
                self.aliases.setdefault(unescape(alias.group(2)), []).append(unescape(alias.group(1)))
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                if declaration.group(1) != "wire":
                    self._declare(declaration.group(1), statement)
                continue
            match = STATEMENT.match(statement)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement.strip()[:80]}")
            master, name, pins = match.groups()
            name = unescape(name)
            connections = {pin: unescape(net) for pin, net in CONNECTION.findall(pins)}
            self.cells[name] = (unescape(master), connections)
            for pin, net in connections.items():
                self.nets.setdefault(net, []).append((name, pin))

    def _declare(self, direction, statement):
        match = re.match(r"\s*\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
        names = [unescape(name) for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def masters(self):
        counts = {}
        for master, _ in self.cells.values():
            counts[master] = counts.get(master, 0) + 1
        return counts
