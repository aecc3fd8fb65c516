#!/usr/bin/env python3
"""Power of every instance summed by group (registers, clock network, combinational, SRAMs) and by unit."""
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import netlist
from banks import DOMAINS, bank_of, register_name, unit_of

GROUPS = ["registers", "clock network", "combinational", "SRAMs"]
CLOCK_PINS = ("CLK", "A_CLK", "B_CLK")


def read_instances(path):
    """Internal, switching, leakage and total power in watts of every instance.

    Reads a table with a header line (instance, cell and the four figures) or the timer's
    report of instance power (the four figures, then the instance).
    """
    power = {}
    with open(path) as file:
        first = file.readline()
        if first.startswith("instance\t"):
            for row in csv.DictReader(file, delimiter="\t", fieldnames=first.rstrip("\n").split("\t")):
                power[row["instance"].replace("\\", "")] = tuple(
                    float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w"))
        else:
            for line in file:
                words = line.split()
                if len(words) == 5 and re.fullmatch(r"-?\d\.\d+e[-+]\d+", words[0]):
                    power[words[4].replace("\\", "")] = tuple(float(word) for word in words[:4])
    if not power:
        sys.exit(f"{path} holds no instance power")
    return power


def clock_network(design):
    """Instances on clock paths, each with the register and SRAM clock pins that it feeds, by unit."""
    sinks_of = defaultdict(Counter)
    for instance, pins in design.instances.items():
        kind = design.kind(instance)
        if kind not in ("flop", "latch", "macro"):
            continue
        for pin in CLOCK_PINS:
            if pin not in pins or not pins[pin]:
                continue
            path = []
            root = design.clock_root(pins[pin][0], path)
            if root is None:
                continue
            unit = unit_of(register_name(instance))
            for element in path:
                sinks_of[element][unit] += 1

    # Dummy loads of the clock tree hang on a clock net and drive nothing.
    clock_nets = set()
    for element in sinks_of:
        for pin, nets in design.instances[element].items():
            if design.cells[design.cell_of[element]].directions.get(pin) == "output":
                clock_nets.update(nets)
    for net in clock_nets:
        for instance, pin in design.sinks.get(net, []):
            if instance not in sinks_of and design.kind(instance) == "logic":
                driver = design.driver[net][0]
                sinks_of[instance] = Counter(sinks_of[driver])
    return sinks_of


def cone_units(design, skip):
    """Share of each unit in the endpoints that a combinational cell feeds, averaged over its sinks."""
    shares = {}
    ports = {"ports": 1.0}

    def endpoint(instance):
        kind = design.kind(instance)
        if kind in ("flop", "latch", "macro", "gate"):
            return {unit_of(register_name(instance)): 1.0}
        return None

    for start in design.instances:
        if start in shares or start in skip or endpoint(start) is not None:
            continue
        stack = [(start, False)]
        on_stack = set()
        while stack:
            instance, expanded = stack.pop()
            if instance in shares:
                continue
            pins = design.instances[instance]
            cell = design.cells.get(design.cell_of[instance])
            outputs = [net for pin, nets in pins.items() if cell and cell.directions.get(pin) == "output"
                       for net in nets]
            following = [sink for net in outputs for sink, _ in design.sinks.get(net, [])]
            if not expanded:
                on_stack.add(instance)
                stack.append((instance, True))
                for sink in following:
                    if sink not in shares and endpoint(sink) is None and sink not in on_stack:
                        stack.append((sink, False))
                continue
            on_stack.discard(instance)
            total = defaultdict(float)
            count = 0
            for net in outputs:
                reached = design.sinks.get(net, [])
                if net in design.ports:
                    reached = reached + [("port", None)]
                for sink, _ in reached:
                    share = ports if sink == "port" else (endpoint(sink) or shares.get(sink, {}))
                    for unit, value in share.items():
                        total[unit] += value
                    count += 1
            shares[instance] = {unit: value / count for unit, value in total.items()} if count else {}
    return shares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instance power table")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", help="write the tables here as well")
    parser.add_argument("--csv")
    parser.add_argument("--loads", help="bank load counts of the same run, to split the register power by load")
    parser.add_argument("--loads-run", default="Workload", help="run of the load counts")
    parser.add_argument("--quiet", type=float, default=5.0, help="load share in percent under which a bank is quiet")
    args = parser.parse_args()

    power = read_instances(args.instances)
    design = netlist.Netlist(args.netlist, netlist.read_liberty(args.liberty))
    missing = [name for name in design.instances if name not in power]
    if missing:
        sys.exit(f"{len(missing)} instances of the netlist have no power, {missing[0]} first")

    sinks_of = clock_network(design)
    cones = cone_units(design, set(sinks_of))

    by_unit = defaultdict(lambda: defaultdict(float))
    by_group = defaultdict(float)
    kinds = defaultdict(float)
    clock_by_domain = defaultdict(float)
    flops_by_unit = Counter()
    unattributed = 0.0
    for name, (internal, switching, leakage, total) in power.items():
        kinds["internal"] += internal
        kinds["switching"] += switching
        kinds["leakage"] += leakage
        if name not in design.instances:
            # fill, decap, tap and antenna cells, which the netlist leaves out
            by_group["combinational"] += total
            by_unit["physical cells"]["combinational"] += total
            continue
        kind = design.kind(name)
        if kind in ("flop", "latch"):
            unit = unit_of(bank_of(register_name(name)))
            by_group["registers"] += total
            by_unit[unit]["registers"] += total
            flops_by_unit[unit] += 1
        elif kind == "macro":
            by_group["SRAMs"] += total
            by_unit[unit_of(name)]["SRAMs"] += total
        elif name in sinks_of:
            by_group["clock network"] += total
            counts = sinks_of[name]
            sinks = sum(counts.values())
            for unit, count in counts.items():
                by_unit[unit]["clock network"] += total * count / sinks
            clock_by_domain[clock_domain(design, name)] += total
        else:
            by_group["combinational"] += total
            share = cones.get(name, {})
            if not share:
                unattributed += total
                by_unit["not attributed"]["combinational"] += total
            for unit, value in share.items():
                by_unit[unit]["combinational"] += total * value

    total_power = sum(by_group.values())
    lines = []
    lines.append(table(["Group", "mW", "Share"],
                       [[group, f"{by_group[group] * 1e3:.2f}", f"{100 * by_group[group] / total_power:.1f}%"]
                        for group in GROUPS] + [["total", f"{total_power * 1e3:.2f}", "100.0%"]]))
    lines.append(table(["Clock domain", "Clock network mW"],
                       [[domain, f"{value * 1e3:.2f}"] for domain, value in sorted(clock_by_domain.items())]))
    rows = []
    order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values()))
    for unit in order:
        values = by_unit[unit]
        unit_total = sum(values.values())
        rows.append([unit, str(flops_by_unit[unit]) if flops_by_unit[unit] else ""] +
                    [f"{values[group] * 1e3:.2f}" if group in values else "" for group in GROUPS] +
                    [f"{unit_total * 1e3:.2f}", f"{100 * unit_total / total_power:.1f}%"])
    lines.append(table(["Unit", "Flops"] + [f"{group} mW" for group in GROUPS] + ["Total mW", "Share"], rows))
    lines.append(f"internal {kinds['internal'] * 1e3:.2f} mW, switching {kinds['switching'] * 1e3:.2f} mW, "
                 f"leakage {kinds['leakage'] * 1e3:.3f} mW, combinational power of no unit "
                 f"{unattributed * 1e3:.3f} mW\n")
    if args.loads:
        lines.append(register_split(power, design, args.loads, args.loads_run, args.quiet))
    output = "\n".join(lines)
    print(output)
    if args.out:
        Path(args.out).write_text(output)
    if args.csv:
        with open(args.csv, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["unit"] + GROUPS)
            for unit in order:
                writer.writerow([unit] + [f"{by_unit[unit][group]:.6e}" for group in GROUPS])


def register_split(power, design, loads, run, quiet):
    """Register power of the flops of quiet and of busier banks, by domain."""
    shares = {}
    with open(loads) as file:
        for row in csv.DictReader(file):
            shares[row["bank"]] = (row["domain"], 100.0 * int(row[f"{run}_changes"]) / int(row[f"{run}_cycles"]))
    sums = defaultdict(lambda: [0, 0.0])
    for name in design.instances:
        if design.kind(name) in ("flop", "latch"):
            domain, share = shares[bank_of(register_name(name))]
            entry = sums[(domain, share < quiet)]
            entry[0] += 1
            entry[1] += power[name][3]
    rows = []
    for (domain, is_quiet), (count, total) in sorted(sums.items()):
        rows.append([domain, f"under {quiet:g}%" if is_quiet else f"{quiet:g}% or more", str(count),
                     f"{total * 1e3:.2f}", f"{total / count * 1e6:.2f}"])
    return table(["Domain", "Bank load share", "Flops", "mW", "uW a flop"], rows)


def clock_domain(design, instance):
    """Clock port that a clock path instance hangs from."""
    pins = design.instances[instance]
    for pin in ("CLK", "A"):
        if pin in pins and pins[pin]:
            root = design.clock_root(pins[pin][0])
            if root is not None:
                return DOMAINS.get(root, root)
    return "dummy loads"


def table(header, rows):
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    return "\n".join(text) + "\n"


if __name__ == "__main__":
    main()
