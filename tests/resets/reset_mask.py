#!/usr/bin/env python3
"""Reads of flops that a logic reset clears, by flops on clocks that run while it asserts."""
import argparse
import csv
import fnmatch
import json
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--top", default="moers_dms")
parser.add_argument("--liberty", action="append", default=[], help="Liberty read as black boxes, once a file")
parser.add_argument("--table", required=True, help="CSV: destination, source, kind, mask, reason")
parser.add_argument("--work", required=True, help="folder for the elaborated netlist and the proofs")
parser.add_argument("--out", help="report to write as well")
parser.add_argument("--timeout", type=int, default=60, help="seconds for one proof")
parser.add_argument("sources", nargs="+", help="RTL files")
args = parser.parse_args()

started = time.time()
report = []


def say(line=""):
    print(line)
    report.append(line)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


CLOCKS = ("core_clk", "smp_clk", "ring_clk")
ROOT_GATES = {"u_clkrst.u_core_gate.u_cell": "core", "u_clkrst.u_smp_gate.u_cell": "smp"}
RESET_NETS = {
    "rst_n": "chip",
    "ring_rst_n": "ring",
    "core_ctl_rst_n": "core_ctl",
    "smp_ctl_rst_n": "smp_ctl",
    "core_rst_n": "core_logic",
    "smp_rst_n": "smp_logic",
    "u_clkrst.core_soft_rst_n": "core_soft",
    "u_clkrst.smp_soft_rst_n": "smp_soft",
}
RESET_FLOPS = {
    "u_clkrst.u_ring_rst.sync": "ring",
    "u_clkrst.u_core_ctl_rst.sync": "core_ctl",
    "u_clkrst.u_smp_ctl_rst.sync": "smp_ctl",
    "u_clkrst.u_core_rst.sync": "core_logic",
    "u_clkrst.u_smp_rst.sync": "smp_logic",
    "u_ring.core_soft_reset": "core_soft",
    "u_ring.smp_soft_reset": "smp_soft",
}
# The logic reset and the soft reset into its synchronizer clear their flops together.
SOURCE_DOMAIN = {"core_logic": "core", "core_soft": "core", "smp_logic": "smp", "smp_soft": "smp"}
SYNCHRONIZERS = ("dms_sync.sv", "dms_sync_clear.sv")
GATE_CELL = "sg13g2_slgcp_1"
COMBINATIONAL = {
    "$_NOT_": ("A",), "$_BUF_": ("A",),
    "$_AND_": ("A", "B"), "$_OR_": ("A", "B"), "$_XOR_": ("A", "B"),
    "$_NAND_": ("A", "B"), "$_NOR_": ("A", "B"), "$_XNOR_": ("A", "B"),
    "$_ANDNOT_": ("A", "B"), "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"),
}

# Elaboration
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
netlist_json = work / "flat.json"
netlist_json.unlink(missing_ok=True)
script = [f"read_liberty -lib {path}" for path in args.liberty]
script += [f"read_slang --top {args.top} {' '.join(args.sources)}", f"hierarchy -top {args.top}",
           "proc", "flatten", "memory -nomap", "memory_map", "opt_clean", "techmap", "opt_clean",
           f"write_json {netlist_json}"]
(work / "elaborate.ys").write_text("\n".join(script) + "\n")
run = subprocess.run(["yosys", "-q", "-l", str(work / "elaborate.log"), "-s", str(work / "elaborate.ys")],
                     stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
if run.returncode or not netlist_json.exists():
    print(run.stdout[-3000:])
    fail("the RTL did not elaborate")

design = json.loads(netlist_json.read_text())
if args.top not in design["modules"]:
    fail(f"no module {args.top} in the elaborated netlist")
module = design["modules"][args.top]
cells = module["cells"]
blackboxes = {name for name, body in design["modules"].items()
              if name != args.top and body.get("attributes", {}).get("blackbox")}

# Names of every bit, public names first
names = defaultdict(list)
for name, net in module["netnames"].items():
    if net.get("hide_name"):
        continue
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            names[bit].append((name, index, len(net["bits"])))
ports = module["ports"]
for clock in CLOCKS + ("rst_n",):
    if clock not in ports or len(ports[clock]["bits"]) != 1:
        fail(f"{args.top} has no one-bit port {clock}")
clock_bits = {ports[clock]["bits"][0]: clock for clock in CLOCKS}


def bit_name(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


def net_bits(text):
    """Bits of a net given as NAME or NAME[INDEX]."""
    match = re.fullmatch(r"([^\[\]]+)(?:\[(\d+)\])?", text)
    if not match or match.group(1) not in module["netnames"]:
        return None
    bits = module["netnames"][match.group(1)]["bits"]
    if match.group(2) is not None:
        index = int(match.group(2))
        return [bits[index]] if index < len(bits) else None
    return bits


# Drivers
driver = {}
for name, cell in cells.items():
    kind = cell["type"]
    if kind not in COMBINATIONAL and not kind.startswith("$_DFF_") and not kind.startswith("$_ALDFF_") \
            and kind not in blackboxes:
        fail(f"cell {name} of type {kind} is not understood")
    for port, direction in cell["port_directions"].items():
        if direction != "input":
            for bit in cell["connections"][port]:
                if isinstance(bit, int):
                    if bit in driver:
                        fail(f"bit {bit} has two drivers, {driver[bit][0]} and {name}")
                    driver[bit] = (name, port)

source_files = {}
for name, cell in cells.items():
    src = cell.get("attributes", {}).get("src", "")
    source_files[name] = (Path(src.split(":")[0]).name, src)
rtl_text = {}
for path in args.sources:
    rtl_text[Path(path).name] = Path(path).read_text()


instance_files = {}


def register_name(cell_name, q_bit):
    """Name of a flop: the public name of its output assigned in the flop's own file."""
    file_name = source_files[cell_name][0]
    text = rtl_text.get(file_name, "")
    found = []
    if not file_name:
        # Flops of a mapped memory or ROM carry no source, only the word's name.
        words = sorted((bool(re.search(r"\[\d+\]$", name)), name.count("."), name, index, width)
                       for name, index, width in names.get(q_bit, []))
        return words[-1][2:] if words else None
    for name, index, width in names.get(q_bit, []):
        local = name.split(".")[-1]
        if re.search(rf"(?<![\w.]){re.escape(local)}\s*(\[[^\]]*\]\s*)*<=", text):
            found.append((name.count("."), name, index, width))
    if not found:
        return None
    # A name that a port passes to another instance of the same file is told
    # apart by the instance's file, learnt from the flops named without doubt.
    known = [entry for entry in found if instance_files.get(entry[1].rsplit(".", 1)[0]) == file_name]
    found = sorted(known or found)
    if len(found) == 1:
        instance_files[found[0][1].rsplit(".", 1)[0]] = file_name
    elif not known and found[-1][0] == found[-2][0]:
        return "later"
    _, name, index, width = found[-1]
    return name, index, width


# Clock of each flop and gate, traced to a port through the clock gates
def trace_clock(bit, where):
    gates = []
    while bit not in clock_bits:
        if bit not in driver:
            fail(f"the clock of {where} is not driven from a port")
        cell_name, port = driver[bit]
        if cells[cell_name]["type"] == GATE_CELL and port == "GCLK":
            gates.append(cell_name)
            bit = cells[cell_name]["connections"]["CLK"][0]
        elif cells[cell_name]["type"] == "$_BUF_":
            bit = cells[cell_name]["connections"]["A"][0]
        else:
            fail(f"the clock of {where} passes {cell_name} ({cells[cell_name]['type']})")
    clock = clock_bits[bit]
    roots = [ROOT_GATES[gate] for gate in gates if gate in ROOT_GATES]
    if len(roots) > 1 or (roots and not clock.startswith(roots[0])):
        fail(f"the clock of {where} passes the root gates {roots} from {clock}")
    domain = clock.split("_")[0]
    clock_class = f"{domain}_gated" if roots else (domain if domain == "ring" else f"{domain}_free")
    return clock_class, [gate for gate in gates if gate not in ROOT_GATES]


def reset_class(bit, active_low, where):
    """Reset net behind a flop's reset pin, through buffers and inverters."""
    while True:
        for name, index, width in names.get(bit, []):
            if width == 1 and name in RESET_NETS:
                if not active_low:
                    fail(f"the reset of {where} is {name} inverted")
                return RESET_NETS[name]
        if bit not in driver or cells[driver[bit][0]]["type"] not in ("$_NOT_", "$_BUF_"):
            break
        cell = cells[driver[bit][0]]
        active_low ^= cell["type"] == "$_NOT_"
        bit = cell["connections"]["A"][0]
    if bit in ("0", "1"):
        if (bit == "1") == active_low:
            return "none"
        fail(f"the reset of {where} is tied active")
    # A reset net without a name is known by the reset synchronizer or the
    # soft reset flop behind it.
    found = set()
    stack, seen = [bit], set()
    while stack:
        current = stack.pop()
        if current in seen or not isinstance(current, int):
            continue
        seen.add(current)
        if current in flop_names:
            if flop_names[current] in RESET_FLOPS:
                found.add(RESET_FLOPS[flop_names[current]])
            continue
        if current in driver and cells[driver[current][0]]["type"] in COMBINATIONAL:
            cell = cells[driver[current][0]]
            stack.extend(cell["connections"][pin][0] for pin in COMBINATIONAL[cell["type"]])
    if len(found) == 1:
        return found.pop()
    fail(f"the asynchronous reset of {where} is no known reset net: {[n for n, _, _ in names.get(bit, [])][:4]}")


# Flops
flops = {}      # Q bit -> record
flop_cells = [name for name, cell in cells.items()
              if cell["type"].startswith("$_DFF_") or cell["type"].startswith("$_ALDFF_")]
FLOP_TYPES = ("$_DFF_P_", "$_ALDFF_PN_")
for cell_name in flop_cells:
    if cells[cell_name]["type"] in FLOP_TYPES:
        register_name(cell_name, cells[cell_name]["connections"]["Q"][0])
for cell_name in flop_cells:
    cell = cells[cell_name]
    kind = cell["type"]
    if kind not in FLOP_TYPES:
        fail(f"flop {cell_name} of type {kind}: only rising-edge flops are expected")
    connections = cell["connections"]
    q_bit = connections["Q"][0]
    found = register_name(cell_name, q_bit)
    if found == "later":
        fail(f"flop {cell_name} ({source_files[cell_name][1]}) has several names of equal standing")
    if found is None:
        fail(f"flop {cell_name} ({source_files[cell_name][1]}) has no public name assigned in its file")
    name, index, width = found
    register = re.sub(r"\[\d+\]", "", name)
    clock_class, gates = trace_clock(connections["C"][0], name)
    if kind == "$_ALDFF_PN_":
        if connections["AD"][0] not in ("0", "1"):
            fail(f"flop {bit_name(name, index, width)} loads a value that is not constant")
        reset = (connections["L"][0], True)
    else:
        reset = None
    record = {
        "cell": cell_name, "register": register, "bit": bit_name(name, index, width),
        "clock": clock_class, "gates": gates, "reset": reset, "q": q_bit, "d": connections["D"][0],
        "file": source_files[cell_name][0],
    }
    flops[q_bit] = record
if not flops:
    fail("no flop in the elaborated netlist")
flop_names = {bit: record["register"] for bit, record in flops.items()}
for record in flops.values():
    record["reset"] = "none" if record["reset"] is None else reset_class(*record["reset"], where=record["bit"])

# Clock gates and macro pins as destinations too
gate_records = {}
for name, cell in cells.items():
    if cell["type"] != GATE_CELL:
        continue
    clock_class, gates = trace_clock(cell["connections"]["CLK"][0], name)
    gate_records[name] = {"register": name.removesuffix(".u_cell"), "clock": clock_class, "gates": gates,
                          "enable": cell["connections"]["GATE"][0]}
macro_pins = []
for name, cell in cells.items():
    if not cell["type"].startswith("RM_"):
        continue
    directions = cell["port_directions"]
    for port, bits in cell["connections"].items():
        if directions[port] != "input" or port.endswith("_CLK"):
            continue
        side = port.split("_")[0]
        clock_port = f"{side}_CLK"
        if clock_port not in cell["connections"]:
            fail(f"macro {name} pin {port} has no clock {clock_port}")
        clock_class, gates = trace_clock(cell["connections"][clock_port][0], f"{name}.{clock_port}")
        for index, bit in enumerate(bits):
            macro_pins.append({"register": f"{name}.{port}", "bit": bit_name(f"{name}.{port}", index, len(bits)),
                               "clock": clock_class, "gates": gates, "d": bit})

# Classification
say(f"Flops of {args.top} by clock and asynchronous reset")
table = defaultdict(int)
for record in flops.values():
    table[(record["clock"], record["reset"])] += 1
clock_classes = sorted({clock for clock, _ in table})
reset_classes = sorted({reset for _, reset in table})
say(f"{'clock':<11}" + "".join(f"{reset:>11}" for reset in reset_classes))
for clock in clock_classes:
    say(f"{clock:<11}" + "".join(f"{table[(clock, reset)]:>11}" for reset in reset_classes))
say(f"{len(gate_records)} clock gates, {len(macro_pins)} macro input pins")
say()

# Every register with its clock, local gates and reset, for review
groups = defaultdict(int)
for record in flops.values():
    local = " ".join(gate.removesuffix(".u_cell") for gate in record["gates"]) or "-"
    groups[(record["register"], record["clock"], local, record["reset"])] += 1
with open(work / "flops.tsv", "w") as handle:
    handle.write("register\tbits\tclock\tlocal gates\treset\n")
    for (register, clock, local, reset), count in sorted(groups.items()):
        handle.write(f"{register}\t{count}\t{clock}\t{local}\t{reset}\n")


def runs_during(clock_class, domain):
    """A clock runs while the domain's logic reset asserts unless it is that domain's gated clock."""
    return clock_class != f"{domain}_gated"


# Combinational fan-in, as the set of flop outputs and other leaves
leaf_cache = {}


def leaves(bit):
    if not isinstance(bit, int):
        return frozenset()
    if bit in leaf_cache:
        return leaf_cache[bit]
    stack = [(bit, False)]
    open_bits = set()
    while stack:
        current, expanded = stack.pop()
        if current in leaf_cache:
            continue
        if not expanded and current in open_bits:
            fail(f"combinational loop through bit {current} {[n for n, _, _ in names.get(current, [])][:2]}")
        if current not in driver or current in flops:
            leaf_cache[current] = frozenset([current])
            continue
        cell_name, port = driver[current]
        cell = cells[cell_name]
        if cell["type"] not in COMBINATIONAL:
            if cell["type"] == GATE_CELL:
                fail(f"the gated clock of {cell_name} is read as data")
            leaf_cache[current] = frozenset([current])
            continue
        inputs = [cell["connections"][pin][0] for pin in COMBINATIONAL[cell["type"]]]
        inputs = [value for value in inputs if isinstance(value, int)]
        if expanded:
            open_bits.discard(current)
            result = set()
            for value in inputs:
                result |= leaf_cache[value]
            leaf_cache[current] = frozenset(result)
        else:
            open_bits.add(current)
            stack.append((current, True))
            stack.extend((value, False) for value in inputs if value not in leaf_cache)
    return leaf_cache[bit]


def sources_of(bit, clock_class):
    found = set()
    for leaf in leaves(bit):
        record = flops.get(leaf)
        if record and record["reset"] in SOURCE_DOMAIN and runs_during(clock_class, SOURCE_DOMAIN[record["reset"]]):
            found.add(leaf)
    return found


# Destinations: (name, bit label, clock, function kind, inputs)
destinations = []
for record in flops.values():
    enables = [gate_records[gate]["enable"] for gate in record["gates"]]
    destinations.append({"register": record["register"], "bit": record["bit"], "clock": record["clock"],
                         "d": record["d"], "enables": enables, "q": record["q"], "kind": "flop",
                         "file": record["file"]})
for record in gate_records.values():
    destinations.append({"register": record["register"], "bit": record["register"], "clock": record["clock"],
                         "d": record["enable"], "enables": [], "q": None, "kind": "clock gate", "file": None})
for record in macro_pins:
    destinations.append({"register": record["register"], "bit": record["bit"], "clock": record["clock"],
                         "d": record["d"], "enables": [], "q": None, "kind": "macro pin", "file": None})

pairs = []   # (destination record, set of source bits)
for destination in destinations:
    found = set()
    for bit in [destination["d"]] + destination["enables"]:
        found |= sources_of(bit, destination["clock"])
    if found:
        pairs.append((destination, found))

# Table
try:
    with open(args.table, newline="") as handle:
        reader = csv.DictReader(handle)
        rows = []
        row_lines = []
        for row in reader:
            rows.append(row)
            row_lines.append(reader.line_num)
except OSError as error:
    fail(f"cannot read the table: {error}")
columns = ("destination", "source", "kind", "mask", "reason")
for number, row in zip(row_lines, rows):
    if set(row) != set(columns):
        fail(f"{args.table} row {number}: columns {sorted(k for k in row if k)}, expected {list(columns)}")
    if any(not (row[column] or "").strip() for column in columns):
        fail(f"{args.table} row {number} leaves a column empty")
    if row["kind"] not in ("synchronizer", "mask"):
        fail(f"{args.table} row {number}: kind {row['kind']} is neither synchronizer nor mask")
    if row["kind"] == "synchronizer" and row["mask"].strip() != "-":
        fail(f"{args.table} row {number}: a synchronizer row takes - as its mask")
    if row["kind"] == "mask":
        for term in row["mask"].split():
            if not re.fullmatch(r"[\w.\[\]]+=[01]", term):
                fail(f"{args.table} row {number}: mask term {term} is not NET=0 or NET=1")


def row_of(destination, source_register):
    for index, row in enumerate(rows):
        if any(fnmatch.fnmatchcase(destination, pattern) for pattern in row["destination"].split()) and \
                any(fnmatch.fnmatchcase(source_register, pattern) for pattern in row["source"].split()):
            return index
    return None


failures = []
register_pairs = defaultdict(set)     # row -> {(destination register, source register)}
proofs = defaultdict(list)            # row -> [(destination, [source bits])]
row_bits = defaultdict(int)
for destination, found in pairs:
    by_row = defaultdict(list)
    for bit in sorted(found):
        source_register = flops[bit]["register"]
        index = row_of(destination["register"], source_register)
        if index is None:
            failures.append(f"no row for {destination['register']} ({destination['clock']}, {destination['kind']}) "
                            f"reading {source_register} ({flops[bit]['reset']})")
            continue
        register_pairs[index].add((destination["register"], source_register))
        by_row[index].append(bit)
    for index, bits in by_row.items():
        row_bits[index] += 1
        if rows[index]["kind"] == "synchronizer":
            if not (destination["kind"] == "flop" and destination["file"] in SYNCHRONIZERS
                    and destination["register"].endswith(".meta")):
                failures.append(f"row {row_lines[index]}: {destination['bit']} is not the first stage of a synchronizer")
        else:
            proofs[index].append((destination, bits))
for index, row in enumerate(rows):
    if not register_pairs[index]:
        failures.append(f"row {row_lines[index]} ({row['destination']} from {row['source']}) matches no pair")
failures = list(dict.fromkeys(failures))

# Proofs
# Each query asks for two values of the row's sources, the mask holding in
# both, that give the destination two different next states.
def cone(bits):
    """Combinational cells behind the bits, in topological order."""
    order = []
    seen = set()
    stack = [(bit, False) for bit in bits if isinstance(bit, int)]
    while stack:
        bit, expanded = stack.pop()
        if expanded:
            order.append(bit)
            continue
        if bit in seen:
            continue
        seen.add(bit)
        if bit in flops or bit not in driver or cells[driver[bit][0]]["type"] not in COMBINATIONAL:
            continue
        cell = cells[driver[bit][0]]
        stack.append((bit, True))
        for pin in COMBINATIONAL[cell["type"]]:
            value = cell["connections"][pin][0]
            if isinstance(value, int) and value not in seen:
                stack.append((value, False))
    return order, seen


def term(bit, copy, tainted):
    if bit in ("0", "1"):
        return "true" if bit == "1" else "false"
    if not isinstance(bit, int):
        return None
    return f"b{bit}_{copy}" if copy == "b" and bit in tainted else f"b{bit}_a"


OPERATORS = {
    "$_NOT_": "(not {A})", "$_BUF_": "{A}", "$_AND_": "(and {A} {B})", "$_OR_": "(or {A} {B})",
    "$_XOR_": "(xor {A} {B})", "$_NAND_": "(not (and {A} {B}))", "$_NOR_": "(not (or {A} {B}))",
    "$_XNOR_": "(= {A} {B})", "$_ANDNOT_": "(and {A} (not {B}))", "$_ORNOT_": "(or {A} (not {B}))",
    "$_MUX_": "(ite {S} {B} {A})",
}


def query(destination, source_bits, mask, tag):
    roots = [destination["d"]] + destination["enables"] + [bit for bit, _ in mask]
    if destination["q"] is not None:
        roots.append(destination["q"])
    order, seen = cone(roots)
    tainted = set(source_bits)
    lines = ["(push 1)"]
    free = set()
    for bit in seen:
        if bit not in order:
            free.add(bit)
    for bit in sorted(free):
        lines.append(f"(declare-const b{bit}_a Bool)")
        if bit in tainted:
            lines.append(f"(declare-const b{bit}_b Bool)")
    for bit in order:
        cell = cells[driver[bit][0]]
        pins = {pin: cell["connections"][pin][0] for pin in COMBINATIONAL[cell["type"]]}
        # An undefined input may become any function in synthesis, the
        # sources included, so each copy gets a value of its own.
        undefined = [pin for pin, value in pins.items() if not isinstance(value, int) and value not in ("0", "1")]
        if undefined or any(value in tainted for value in pins.values() if isinstance(value, int)):
            tainted.add(bit)
        for copy in ("a", "b") if bit in tainted else ("a",):
            values = {pin: term(value, copy, tainted) for pin, value in pins.items()}
            for pin in undefined:
                values[pin] = f"u{bit}_{pin}_{copy}"
                lines.append(f"(declare-const {values[pin]} Bool)")
            lines.append(f"(define-fun b{bit}_{copy} () Bool {OPERATORS[cell['type']].format(**values)})")

    def next_state(copy):
        data = term(destination["d"], copy, tainted)
        if destination["enables"]:
            enable = " ".join(term(bit, copy, tainted) for bit in destination["enables"])
            enable = f"(and {enable} true)"
            return f"(ite {enable} {data} {term(destination['q'], copy, tainted)})"
        return data

    for bit, value in mask:
        for copy in ("a", "b"):
            lines.append(f"(assert (= {term(bit, copy, tainted)} {'true' if value else 'false'}))")
    lines.append(f"(assert (not (= {next_state('a')} {next_state('b')})))")
    lines.append(f'(echo "{tag}")')
    lines.append("(check-sat)")
    lines.append("(pop 1)")
    return lines


queries = []
smt = ["(set-option :print-success false)", f"(set-option :timeout {args.timeout * 1000})"]
for index, entries in sorted(proofs.items()):
    mask = []
    for text in rows[index]["mask"].split():
        net, value = text.split("=")
        bits = net_bits(net)
        if bits is None or len(bits) != 1 or not isinstance(bits[0], int):
            failures.append(f"row {row_lines[index]}: mask net {net} is not a one-bit net of the netlist")
            continue
        mask.append((bits[0], int(value)))
    for destination, bits in entries:
        tag = f"q{len(queries)}"
        queries.append((tag, index, destination, bits))
        smt.extend(query(destination, bits, mask, tag))
(work / "proofs.smt2").write_text("\n".join(smt) + "\n")
answers = {}
if queries:
    try:
        solver = subprocess.run(["z3", "-smt2", str(work / "proofs.smt2")], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=args.timeout * len(queries) + 60)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the solver did not run: {error}")
    lines = solver.stdout.split()
    for position, word in enumerate(lines[:-1]):
        if re.fullmatch(r"q\d+", word):
            answers[word] = lines[position + 1]
    if any(line.startswith("(error") for line in solver.stdout.splitlines()):
        fail(f"the solver reported an error: {solver.stdout.splitlines()[0]}")

proved = defaultdict(int)
for tag, index, destination, bits in queries:
    answer = answers.get(tag, "none")
    sources = ", ".join(sorted({flops[bit]["register"] for bit in bits}))
    if answer == "unsat":
        proved[index] += 1
    elif answer == "sat":
        failures.append(f"row {row_lines[index]}: {destination['bit']} ({destination['kind']}) depends on {sources} "
                        f"with {rows[index]['mask']}")
    else:
        failures.append(f"row {row_lines[index]}: no decision ({answer}) for {destination['bit']} from {sources}")

# Report
say(f"{len(pairs)} destination bits read flops that a logic reset clears while their clock runs")
say()
say(f"{'row':>3} {'kind':<12} {'pairs':>5} {'bits':>5} {'proved':>6}  destination <- source")
for index, row in enumerate(rows):
    bits = row_bits[index]
    say(f"{row_lines[index]:>3} {row['kind']:<12} {len(register_pairs[index]):>5} {bits:>5} {proved[index]:>6}  "
        f"{row['destination']} <- {row['source']}")
    for destination, source in sorted(register_pairs[index]):
        say(f"{'':>36}{destination} <- {source}")
say()
say(f"{len(queries)} proofs, {sum(proved.values())} proved, in {time.time() - started:.0f} s")
for message in failures:
    say(f"FAIL {message}")
if args.out:
    Path(args.out).write_text("Generated by tests/resets/reset_mask.py\n" + "\n".join(report) + "\n")
if failures:
    sys.exit(1)
print(f"reset-mask: {sum(len(p) for p in register_pairs.values())} pairs in {len(rows)} rows, each covered")
