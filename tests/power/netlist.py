"""Flat gate-level netlist and Liberty pin directions, for tracing clocks and cones."""
import re
from collections import defaultdict
from pathlib import Path

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + NAME + r")\s+(" + NAME + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.S)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$.]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(" + NAME + r")\s*;", re.M)


def plain(name):
    """Escaped identifier without its backslash and closing space."""
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.kind = "logic"


def read_liberty(paths):
    """Cells of Liberty files with pin directions and a kind: flop, latch, gate or logic."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            cell = Cell(match.group(1))
            depth = 1
            index = match.end()
            body_start = index
            while depth and index < len(text):
                character = text[index]
                depth += character == "{"
                depth -= character == "}"
                index += 1
            body = text[body_start:index]
            if "clock_gating_integrated_cell" in body:
                cell.kind = "gate"
            elif re.search(r"\n\s*ff\s*\(", body):
                cell.kind = "flop"
            elif re.search(r"\n\s*latch\s*\(", body):
                cell.kind = "latch"
            elif re.search(r"\n\s*memory\s*\(|\n\s*bus\s*\(", body):
                cell.kind = "macro"
            for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)", body,
                                   re.S):
                cell.directions[pin.group(2)] = pin.group(4)
            cells[cell.name] = cell
    return cells


class Netlist:
    """Instances of one flat module with the nets on each pin, bits of buses kept apart."""

    def __init__(self, path, cells):
        text = Path(path).read_text()
        self.cells = cells
        self.ports = {}
        for match in PORT.finditer(text):
            direction, high, low, name = match.groups()
            name = plain(name)
            if high is None:
                self.ports[name] = direction
            else:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    self.ports[f"{name}[{bit}]"] = direction
        self.instances = {}
        self.cell_of = {}
        body = text[text.index(");") + 2:]
        for match in INSTANCE.finditer(body):
            cell, name, connections = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = plain(name)
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                pins[pin] = [plain(token) for token in TOKEN.findall(expression)
                             if "'" not in token]
            self.instances[name] = pins
            self.cell_of[name] = cell
        self.assigns = [(plain(left), plain(right)) for left, right in
                        re.findall(r"^\s*assign\s+(" + NAME + r"(?:\s*\[\d+\])?)\s*=\s*(" + NAME + r"(?:\s*\[\d+\])?)\s*;",
                                   body, re.M)]
        self._connect()

    def _connect(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, pins in self.instances.items():
            cell = self.cells.get(self.cell_of[name])
            for pin, nets in pins.items():
                direction = cell.directions.get(pin, "input") if cell else "input"
                for bit, net in enumerate(nets):
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))
        for left, right in self.assigns:
            self.driver.setdefault(left, ("assign", right))

    def kind(self, instance):
        cell = self.cells.get(self.cell_of[instance])
        return cell.kind if cell else "unknown"

    def clock_root(self, net, through=None):
        """Port that a clock net comes from, through buffers, inverters and clock gates.

        through, a list, collects the instances on the way.
        """
        seen = set()
        while net not in self.ports:
            if net in seen or net not in self.driver:
                return None
            seen.add(net)
            instance, pin = self.driver[net]
            if instance == "assign":
                net = pin
                continue
            pins = self.instances[instance]
            if through is not None:
                through.append(instance)
            if "CLK" in pins:
                net = pins["CLK"][0]
            elif "A" in pins and len(pins) == 2:
                net = pins["A"][0]
            else:
                return None
        return net
