#!/usr/bin/env python3
"""Flops of a gate-level netlist whose reset and set pins are all tied off, by unit and register."""
import argparse
import csv
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True, help="flat gate-level Verilog")
parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
parser.add_argument("--reasons", required=True, help="CSV: unit, register, class, reason, check")
parser.add_argument("--checks", help="file that must hold every check named in the reasons")
parser.add_argument("--out", help="table to write as well")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Liberty: pin directions, one-input functions, and the asynchronous pins of each flop
def read_liberty(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        depth = 0
        position = match.end() - 1
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        body = text[match.end():position]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
        asynchronous = None
        flop = re.search(r"\bff\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
        if flop:
            asynchronous = {}
            for kind in ("clear", "preset"):
                expression = re.search(kind + r"\s*:\s*\"([^\"]*)\"", flop.group(1))
                if expression:
                    # An active-low pin is written as NAME' or !NAME.
                    term = expression.group(1).strip()
                    low = term.endswith("'") or term.startswith("!")
                    asynchronous[term.strip("!'() ")] = low
        cells[name] = {"pins": pins, "async": asynchronous}
    return cells


cells = read_liberty(args.liberty)
flop_cells = {name for name, cell in cells.items() if cell["async"] is not None}
if not flop_cells:
    fail(f"no flop cell in {args.liberty}")

# Netlist: one flat module of cell instances and assigns
try:
    text = Path(args.netlist).read_text()
except OSError as error:
    fail(f"cannot read the netlist: {error}")
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
text = re.sub(r"//[^\n]*", "", text)
modules = re.findall(r"^\s*module\s", text, re.M)
if len(modules) != 1:
    fail(f"{args.netlist} holds {len(modules)} modules, one flat module expected")
if not re.search(r"^\s*endmodule\b", text, re.M):
    fail(f"{args.netlist} has no endmodule, so it is cut short")

identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
net_pattern = r"\\\S+\s|[^\s(),]+"
instances = []
for match in re.finditer(rf"^\s*({identifier})\s+({identifier})\s*\((.*?)\)\s*;", text, re.M | re.S):
    kind, name, body = match.groups()
    if kind in ("module", "input", "output", "inout", "wire", "assign", "reg"):
        continue
    pins = {}
    for pin in re.finditer(rf"\.(\w+)\s*\(\s*({net_pattern})?\s*\)", body):
        pins[pin.group(1)] = (pin.group(2) or "").strip()
    instances.append((kind, name.lstrip("\\").strip(), pins))
if not instances:
    fail(f"no cell instance in {args.netlist}")

unknown = sorted({kind for kind, _, _ in instances if kind not in cells and not kind.startswith("RM_")})
if unknown:
    fail(f"cells missing from the Liberty: {' '.join(unknown[:5])}")

# Drivers of every net, assigns included, to follow a tie through buffers
driver = {}
for kind, name, pins in instances:
    for pin, net in pins.items():
        direction, function = cells.get(kind, {"pins": {}})["pins"].get(pin, ("", None))
        if direction == "output" and net:
            driver[net] = (kind, function, pins)
for target, source in re.findall(rf"^\s*assign\s+({net_pattern})\s*=\s*({net_pattern})\s*;", text, re.M):
    driver[target.strip()] = ("assign", source.strip(), {})


def constant(net, depth=0):
    """1 or 0 for a net tied to a constant, else None."""
    net = net.strip()
    if re.fullmatch(r"1'b1|1'h1", net):
        return 1
    if re.fullmatch(r"1'b0|1'h0", net):
        return 0
    if depth > 20 or net not in driver:
        return None
    kind, function, pins = driver[net]
    if kind == "assign":
        return constant(function, depth + 1)
    if function in ("1", "0"):
        return int(function)
    if function and re.fullmatch(r"\w+", function) and function in pins:
        return constant(pins[function], depth + 1)
    if function and re.fullmatch(r"!\w+|\w+'", function):
        value = constant(pins.get(function.strip("!'"), ""), depth + 1)
        return None if value is None else 1 - value
    return None


# Flops whose every asynchronous pin is held inactive
flops = 0
loose = []
held = []
for kind, name, pins in instances:
    if kind not in flop_cells:
        continue
    flops += 1
    states = []
    for pin, low in cells[kind]["async"].items():
        if pin not in pins:
            fail(f"{name} ({kind}) has no connection on {pin}")
        value = constant(pins[pin])
        states.append(None if value is None else (value == 1) == low)
    if states and all(state is True for state in states):
        loose.append((kind, name))
    elif any(state is False for state in states):
        held.append(name)
if flops == 0:
    fail(f"no flop in {args.netlist}")
if held:
    fail(f"{len(held)} flops held in reset or set by a tie, such as {held[0]}")


def register(name):
    """RTL register of a flop: the synthesis suffix and bit indices removed."""
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]", "", name)


# Reasons
try:
    with open(args.reasons, newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if row.get("unit") and not row["unit"].startswith("#")]
except OSError as error:
    fail(f"cannot read the reasons: {error}")
columns = ("unit", "register", "class", "reason", "check")
for number, row in enumerate(rows, start=2):
    if any(not (row.get(column) or "").strip() for column in columns):
        fail(f"{args.reasons} row {number} leaves a column empty")
if args.checks:
    labels = set(re.findall(r"^\s*(\w+)\s*:\s*assert\b", Path(args.checks).read_text(), re.M))
    missing = sorted({row["check"] for row in rows} - labels)
    if missing:
        fail(f"checks named in the reasons but not in {args.checks}: {' '.join(missing)}")

# Each flop goes to the first row whose unit and register pattern match it.
counts = defaultdict(int)
registers = defaultdict(set)
unmatched = defaultdict(int)
cell_kinds = defaultdict(int)
for kind, name in loose:
    cell_kinds[kind] += 1
    path = register(name)
    unit = path.split(".")[0]
    for index, row in enumerate(rows):
        patterns = row["register"].split()
        if row["unit"] == unit and any(fnmatch.fnmatchcase(path, f"{unit}.{pattern}") for pattern in patterns):
            counts[index] += 1
            registers[index].add(path)
            break
    else:
        unmatched[path] += 1

lines = [f"Flops without reset in {args.netlist}: {len(loose)} of {flops}",
         "cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(cell_kinds.items())), ""]
lines.append(f"{'unit':<10} {'register':<58} {'flops':>6} {'names':>5}  class")
for index, row in enumerate(rows):
    lines.append(f"{row['unit']:<10} {row['register']:<58} {counts[index]:>6} {len(registers[index]):>5}  {row['class']}")
units = defaultdict(int)
for index, row in enumerate(rows):
    units[row["unit"]] += counts[index]
lines.append("")
lines.append("by unit: " + ", ".join(f"{unit} {count}" for unit, count in units.items()))
report = "\n".join(lines)
print(report)
if args.out:
    Path(args.out).write_text(f"Generated by tests/powerup/noreset_flops.py\n{report}\n")

failed = False
for path, count in sorted(unmatched.items()):
    print(f"FAIL no reason for {path} ({count} flops)")
    failed = True
for index, row in enumerate(rows):
    if counts[index] == 0:
        print(f"FAIL the reason for {row['unit']} {row['register']} matches no flop")
        failed = True
if failed:
    sys.exit(1)
print(f"noreset-flops: {len(loose)} flops in {len(rows)} groups, each with a reason")
