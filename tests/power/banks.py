#!/usr/bin/env python3
"""Register banks of a netlist, a monitor that counts their loads in an RTL run, and the load table."""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

import netlist

SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT_INDICES = re.compile(r"(\[\d+\])+$")

# Clock ports, in the order of the monitor's counters
DOMAINS = {"core_clk": "core", "smp_clk": "sample", "ring_clk": "ring"}


def register_name(instance):
    return SUFFIX.sub("", instance)


def bank_of(register):
    """Register variable of one flop: the bit indices of the last name stripped."""
    scopes = register.split(".")
    scopes[-1] = BIT_INDICES.sub("", scopes[-1])
    return ".".join(scopes)


def family_of(bank):
    """Banks of one variable in several generate scopes share a family."""
    return re.sub(r"\[\d+\]", "[*]", bank)


def unit_of(name):
    """First scope, and the second inside the estimator, which holds the FFT, Gram and divider units."""
    scopes = name.split(".")
    if scopes[0] == "u_est" and len(scopes) > 2 and scopes[1] in ("u_fft", "u_gram", "u_recip_div"):
        return ".".join(scopes[:2])
    return scopes[0]


def find_banks(args):
    cells = netlist.read_liberty(args.liberty)
    design = netlist.Netlist(args.netlist, cells)
    banks = {}
    for instance, pins in design.instances.items():
        if design.kind(instance) != "flop":
            continue
        register = register_name(instance)
        bank = bank_of(register)
        root = design.clock_root(pins["CLK"][0])
        if root not in DOMAINS:
            sys.exit(f"{instance}: clock {pins['CLK'][0]} comes from no clock port")
        entry = banks.setdefault(bank, {"domain": DOMAINS[root], "bits": 0, "enabled": 0})
        if entry["domain"] != DOMAINS[root]:
            sys.exit(f"bank {bank} spans the {entry['domain']} and {DOMAINS[root]} domains")
        entry["bits"] += 1
        entry["enabled"] += "$_DFFE_" in instance or "$_SDFFE_" in instance
    return banks


def write_monitor(banks, bench, dut, path):
    """A top that wraps the bench and counts, for every bank, the cycles of its domain in which it changed."""
    names = sorted(banks)
    families = defaultdict(list)
    for index, name in enumerate(names):
        families[family_of(name)].append(index)
    shared = {family: members for family, members in families.items() if len(members) > 1}
    lines = ["// Load counts of every register bank, around the bench", "`timescale 1ns/1ps",
             "module bank_monitor_top;", "", f"  {bench} bench ();", ""]
    lines += ["  // Dwell window, from an accepted dwell_start to dwell_done",
              "  bit in_dwell = 1'b0;",
              f"  always @(posedge {dut}.core_clk) begin",
              f"    if ({dut}.dwell_start === 1'b1 && {dut}.dwell_busy === 1'b0) begin",
              "      in_dwell <= 1'b1;",
              f"    end else if ({dut}.dwell_done === 1'b1) begin",
              "      in_dwell <= 1'b0;",
              "    end",
              "  end", ""]
    lines += [f"  longint changes_run[{len(names) + len(shared)}];",
              f"  longint changes_dwell[{len(names) + len(shared)}];",
              f"  longint cycles_run[{len(DOMAINS)}];",
              f"  longint cycles_dwell[{len(DOMAINS)}];",
              f"  bit primed[{len(DOMAINS)}];",
              f"  bit changed[{len(names)}];", ""]
    for index, name in enumerate(names):
        lines.append(f"  logic [$bits({dut}.{name}) - 1:0] now_{index}, last_{index};")
    lines.append("")

    # Values are taken at the falling edge, after every flop of the domain has settled.
    for number, (port, domain) in enumerate(DOMAINS.items()):
        members = [index for index, name in enumerate(names) if banks[name]["domain"] == domain]
        lines += [f"  // {domain} domain", f"  always @(negedge {dut}.{port}) begin"]
        for index in members:
            lines += [f"    now_{index} = {{>>{{{dut}.{names[index]}}}}};",
                      f"    changed[{index}] = primed[{number}] && now_{index} !== last_{index};",
                      f"    last_{index} = now_{index};"]
        lines += [f"    cycles_run[{number}]++;", f"    cycles_dwell[{number}] += in_dwell;"]
        for index in members:
            lines += [f"    changes_run[{index}] += changed[{index}];",
                      f"    changes_dwell[{index}] += changed[{index}] && in_dwell;"]
        for offset, (family, family_members) in enumerate(shared.items()):
            if banks[names[family_members[0]]]["domain"] != domain:
                continue
            slot = len(names) + offset
            any_changed = " || ".join(f"changed[{index}]" for index in family_members)
            lines += [f"    changes_run[{slot}] += {any_changed};",
                      f"    changes_dwell[{slot}] += ({any_changed}) && in_dwell;"]
        lines += [f"    primed[{number}] = 1'b1;", "  end", ""]

    lines += ["  final begin", "    string path;", "    int file;",
              "    if (!$value$plusargs(\"bank_counts=%s\", path)) begin",
              "      path = \"bank_counts.txt\";", "    end",
              "    file = $fopen(path, \"w\");"]
    for number, domain in enumerate(DOMAINS.values()):
        lines.append(f"    $fwrite(file, \"domain {domain} %0d %0d\\n\", cycles_run[{number}], cycles_dwell[{number}]);")
    for index, name in enumerate(names):
        lines.append(f"    $fwrite(file, \"bank {name} %0d %0d\\n\", changes_run[{index}], changes_dwell[{index}]);")
    for offset, family in enumerate(shared):
        slot = len(names) + offset
        lines.append(f"    $fwrite(file, \"family {family} %0d %0d\\n\", changes_run[{slot}], changes_dwell[{slot}]);")
    lines += ["    $fclose(file);", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def monitor(args):
    banks = find_banks(args)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "banks.tsv", "w", newline="") as file:
        writer = csv.writer(file, delimiter="\t")
        writer.writerow(["bank", "unit", "domain", "bits", "enabled_bits"])
        for name in sorted(banks):
            entry = banks[name]
            writer.writerow([name, unit_of(name), entry["domain"], entry["bits"], entry["enabled"]])
    write_monitor(banks, args.bench, args.dut, out / "bank_monitor_top.sv")
    bits = sum(entry["bits"] for entry in banks.values())
    print(f"{len(banks)} banks, {bits} flops, monitor in {out / 'bank_monitor_top.sv'}")


def read_counts(path):
    cycles = {}
    changes = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "domain":
            cycles[words[1]] = (int(words[2]), int(words[3]))
        else:
            changes[words[1]] = (int(words[2]), int(words[3]))
    return cycles, changes


def render(header, rows):
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def percent(value):
    return f"{value:.2f}" if value < 1.0 else f"{value:.1f}"


def table(args):
    """Load shares by unit: one row for every bank or family of at least MIN_BITS, the rest summed per unit."""
    banks = {}
    with open(args.banks) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            banks[row["bank"]] = row
    runs = []
    for spec in args.run:
        label, window, path = spec.split(":", 2)
        cycles, changes = read_counts(path)
        if not cycles or not any(run for run, _ in cycles.values()):
            sys.exit(f"{path} counted no cycles")
        missing = [name for name in banks if name not in changes]
        if missing:
            sys.exit(f"{path} has no count for {missing[0]} and {len(missing) - 1} more banks")
        column = 0 if window == "run" else 1
        if any(value[column] == 0 for value in cycles.values()):
            sys.exit(f"{path} counted no {window} cycles in a domain")
        runs.append((label, column, cycles, changes))

    families = defaultdict(list)
    for name in banks:
        families[family_of(name)].append(name)

    def share(run, name, family_members):
        _, column, cycles, changes = run
        domain = banks[family_members[0]]["domain"]
        counted = changes[name][column] if name in changes else changes[family_members[0]][column]
        return 100.0 * counted / cycles[domain][column]

    units = defaultdict(list)
    for family, members in families.items():
        units[unit_of(family)].append(family)
    rows = []
    for unit in sorted(units):
        small_bits = 0
        small = [0.0] * len(runs)
        for family in sorted(units[unit], key=lambda name: (-sum(int(banks[m]["bits"]) for m in families[name]), name)):
            members = families[family]
            bits = sum(int(banks[member]["bits"]) for member in members)
            enabled = sum(int(banks[member]["enabled_bits"]) for member in members)
            shares = [share(run, family, members) for run in runs]
            if bits < args.min_bits:
                small_bits += bits
                small = [total + value * bits for total, value in zip(small, shares)]
                continue
            name = family if len(members) == 1 else f"{family} ({len(members)})"
            enable = "yes" if enabled == bits else ("no" if enabled == 0 else f"{enabled}")
            rows.append([name, banks[members[0]]["domain"], str(bits), enable] + [percent(value) for value in shares])
        if small_bits:
            count = sum(1 for family in units[unit]
                        if sum(int(banks[m]["bits"]) for m in families[family]) < args.min_bits)
            rows.append([f"{unit}, {count} banks under {args.min_bits} bits", "", str(small_bits), ""] +
                        [percent(total / small_bits) for total in small])

    # Per unit: bit-weighted mean share, and the bits of banks that load in under LOW percent
    summary = []
    for unit in sorted(units):
        members = [name for family in units[unit] for name in families[family]]
        bits = sum(int(banks[name]["bits"]) for name in members)
        row = [unit, str(bits)]
        for run in runs:
            shares = {name: share(run, name, [name]) for name in members}
            mean = sum(shares[name] * int(banks[name]["bits"]) for name in members) / bits
            quiet = sum(int(banks[name]["bits"]) for name in members if shares[name] < args.low)
            row += [percent(mean), str(quiet)]
        summary.append(row)
    summary_header = ["Unit", "Flops"]
    for label, *_ in runs:
        summary_header += [f"{label} mean", f"{label} under {args.low:g}%"]

    header = ["Bank", "Domain", "Bits", "Enable"] + [label for label, *_ in runs]
    domains = ", ".join(f"{label} {' '.join(f'{domain} {values[column]}' for domain, values in cycles.items())}"
                        for label, column, cycles, _ in runs)
    output = render(header, rows) + "\n" + render(summary_header, summary)
    if args.out:
        Path(args.out).write_text(output)
    print(output, end="")
    print(f"cycles counted: {domains}")

    if args.csv:
        with open(args.csv, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["bank", "unit", "domain", "bits", "enabled_bits"] +
                            [f"{label}_changes" for label, *_ in runs] + [f"{label}_cycles" for label, *_ in runs])
            for name in sorted(banks):
                row = banks[name]
                writer.writerow([name, row["unit"], row["domain"], row["bits"], row["enabled_bits"]] +
                                [run[3][name][run[1]] for run in runs] +
                                [run[2][row["domain"]][run[1]] for run in runs])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make_monitor = commands.add_parser("monitor", help="list the banks of a netlist and write the monitor top")
    make_monitor.add_argument("--netlist", required=True)
    make_monitor.add_argument("--liberty", nargs="+", required=True)
    make_monitor.add_argument("--bench", default="moers_dms_tb", help="bench module that the monitor wraps")
    make_monitor.add_argument("--dut", default="bench.dut", help="path of the design in the monitor top")
    make_monitor.add_argument("--out", required=True)
    make_table = commands.add_parser("table", help="load shares from the monitor's counts")
    make_table.add_argument("--banks", required=True)
    make_table.add_argument("--run", action="append", required=True, help="LABEL:run|dwell:COUNTS")
    make_table.add_argument("--min-bits", type=int, default=8)
    make_table.add_argument("--low", type=float, default=5.0, help="share in percent under which a bank counts as quiet")
    make_table.add_argument("--out")
    make_table.add_argument("--csv")
    arguments = parser.parse_args()
    {"monitor": monitor, "table": table}[arguments.command](arguments)


if __name__ == "__main__":
    main()
