#!/usr/bin/env python3
"""Arcs and pin attributes that differ between two timing models of the block."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
PIN_ATTRIBUTES = ("direction", "clock", "capacitance", "rise_capacitance", "fall_capacitance",
                  "max_transition", "max_capacitance")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        word = match.group()
        if not (word.isspace() or word.startswith(("/*", "\\"))):
            tokens.append((word, line))
        line += word.count("\n")
        position = match.end()
    return tokens


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(path):
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise LibertyError(f"{path}: {error}")
    tokens = tokenize(text, path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise LibertyError(f"{path}: ends inside a group or statement")
        word, line = tokens[position]
        if expected is not None and word != expected:
            raise LibertyError(f"{path}:{line}: '{expected}' expected, found '{word}'")
        position += 1
        return word, line

    def statement(parent):
        name, line = take()
        if name in "(){}:;,":
            raise LibertyError(f"{path}:{line}: a name expected, found '{name}'")
        word, _ = take()
        if word == ":":
            value, _ = take()
            take(";")
            parent.attributes[name] = unquote(value)
            return
        if word != "(":
            raise LibertyError(f"{path}:{line}: ':' or '(' expected after {name}, found '{word}'")
        arguments = []
        while True:
            word, _ = take()
            if word == ")":
                break
            if word != ",":
                arguments.append(unquote(word))
        word, _ = take()
        if word == ";":
            parent.attributes[name] = arguments
            return
        if word != "{":
            raise LibertyError(f"{path}:{line}: ';' or '{{' expected after {name}(...), found '{word}'")
        group = Group(name, arguments, line)
        while True:
            if position >= len(tokens):
                raise LibertyError(f"{path}: the group {name} of line {line} is not closed")
            if tokens[position][0] == "}":
                break
            statement(group)
        take("}")
        parent.groups.append(group)

    root = Group("file", [], 0)
    while position < len(tokens):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups and {len(root.groups)} groups, not one")
    return libraries[0]


def numbers(value, path, line):
    words = value if isinstance(value, list) else [value]
    try:
        return tuple(float(number) for word in words for number in word.replace(",", " ").split())
    except ValueError:
        raise LibertyError(f"{path}:{line}: a table holds something that is not a number")


def model(library, path):
    """Every table of every timing group, and the library's and pins' attributes, by name."""
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.arguments[0]] = tuple(
            numbers(template.attributes[index], path, template.line)
            for index in ("index_1", "index_2", "index_3") if index in template.attributes)
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, not one")
    tables = {}
    attributes = {f"library {name}": value for name, value in library.attributes.items() if not isinstance(value, list)}

    def timing(owner, group):
        related = group.attributes.get("related_pin", "-")
        kind = group.attributes.get("timing_type", "combinational")
        condition = group.attributes.get("sdf_cond", group.attributes.get("when", ""))
        name = f"{owner} {related} {kind}" + (f" [{condition}]" if condition else "")
        found = [table for table in group.groups if table.kind in TABLES]
        if not found:
            raise LibertyError(f"{path}:{group.line}: the timing group of {name} has no table")
        for table in found:
            key = f"{name} {table.kind}"
            if key in tables:
                raise LibertyError(f"{path}:{table.line}: {key} appears twice, so the views cannot be matched")
            if "values" not in table.attributes:
                raise LibertyError(f"{path}:{table.line}: {key} has no values")
            template = table.arguments[0] if table.arguments else "scalar"
            if template != "scalar" and template not in templates:
                raise LibertyError(f"{path}:{table.line}: {key} names the unknown template {template}")
            indices = list(templates.get(template, ()))
            for number, index in enumerate(("index_1", "index_2", "index_3")):
                if index in table.attributes:
                    indices[number:number + 1] = [numbers(table.attributes[index], path, table.line)]
            indices = tuple(indices)
            values = numbers(table.attributes["values"], path, table.line)
            size = 1
            for index in indices:
                size *= len(index)
            if len(values) != size:
                raise LibertyError(f"{path}:{table.line}: {key} has {len(values)} values for {size} points")
            tables[key] = (indices, values)

    def pins(group):
        for pin in group.children("pin") + group.children("bus"):
            name = pin.arguments[0]
            for attribute in PIN_ATTRIBUTES:
                if attribute in pin.attributes:
                    attributes[f"{name} {attribute}"] = pin.attributes[attribute]
            for member in pin.children("timing"):
                timing(name, member)
            if pin.kind == "bus":
                pins(pin)

    pins(cells[0])
    if not tables:
        raise LibertyError(f"{path}: no timing arcs")
    return tables, attributes


def load_causes(path):
    causes = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[1].strip():
            raise LibertyError(f"{path}:{number}: a pattern and a reason, separated by a tab, expected")
        causes.append((fields[0].strip(), fields[1].strip()))
    return causes


def cause_of(name, causes, used):
    for pattern, reason in causes:
        if fnmatch.fnmatchcase(name, pattern):
            used.add(pattern)
            return reason
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path, help="model at the reference period")
    parser.add_argument("other", type=Path, help="model of the same layout at another period")
    parser.add_argument("--causes", type=Path,
                        help="known differences, a glob over the item's name and its reason on each line")
    parser.add_argument("--tolerance-ps", type=float, default=0.0,
                        help="table differences up to this size count as equal")
    parser.add_argument("--show", nargs="*", default=[], metavar="PATTERN",
                        help="items to print with both values even where they agree")
    arguments = parser.parse_args()

    try:
        causes = load_causes(arguments.causes) if arguments.causes else []
        base_tables, base_attributes = model(parse(arguments.base), arguments.base)
        other_tables, other_attributes = model(parse(arguments.other), arguments.other)
    except (LibertyError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    base_name, other_name = arguments.base.name, arguments.other.name
    used = set()
    differences = []
    unexplained = 0

    def report(name, text):
        nonlocal unexplained
        reason = cause_of(name, causes, used)
        if reason is None:
            unexplained += 1
            differences.append(f"FAIL {name}: {text}, no known cause")
        else:
            differences.append(f"differs {name}: {text}, because {reason}")

    for name in sorted(set(base_tables) | set(other_tables)):
        if name not in other_tables:
            report(name, f"only in {base_name}")
            continue
        if name not in base_tables:
            report(name, f"only in {other_name}")
            continue
        (base_indices, base_values), (other_indices, other_values) = base_tables[name], other_tables[name]
        if base_indices != other_indices:
            report(name, "the tables have different indices")
            continue
        largest = max(abs(a - b) for a, b in zip(base_values, other_values)) * 1000
        if largest > arguments.tolerance_ps:
            at = max(range(len(base_values)), key=lambda point: abs(base_values[point] - other_values[point]))
            report(name, f"up to {largest:.1f} ps ({base_values[at]:g} against {other_values[at]:g} ns)")
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.show):
            differences.append(f"same {name}: {largest:.1f} ps at most, {base_values[0]:g} ns at the first point")

    for name in sorted(set(base_attributes) | set(other_attributes)):
        base_value = base_attributes.get(name, "absent")
        other_value = other_attributes.get(name, "absent")
        if base_value != other_value:
            report(name, f"{base_value} against {other_value}")

    for line in differences:
        print(line)
    for pattern, reason in causes:
        if pattern not in used:
            print(f"note: no difference is left for the known cause {pattern}")
    differing = sum(line.startswith(("differs", "FAIL")) for line in differences)
    print(f"liberty compare {base_name} and {other_name}: {len(base_tables)} and {len(other_tables)} tables, "
          f"{len(base_attributes)} attributes, {differing} differ, {unexplained} without a known cause")
    if unexplained:
        print(f"FAIL {unexplained} difference{'s' if unexplained > 1 else ''} without a known cause")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
