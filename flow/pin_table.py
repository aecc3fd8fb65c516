#!/usr/bin/env python3
"""Pin and supply strap tables of the routed block, from its DEF and constraints."""

import argparse
import re
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
EDGE_ORDER = ["south", "notch south side", "notch west side", "west", "north", "east"]
EDGE_DISTANCE_UM = 2.5
# A document can include the signal and supply tables apart, split at this comment.
SUPPLY_MARK = ".. supply pins"

# The constraints are run in tclsh against stand-ins for the timer's commands,
# which print what each budget command was given. Every other command that the
# files use must be listed here, or tclsh stops on it.
STUBS = r"""
rename source source_file
proc source {args} {}
proc get_ports {patterns} { return [list ports {*}$patterns] }
proc get_clocks {patterns} { return [list clocks {*}$patterns] }
proc get_pins {args} { return [list pins {*}[lindex $args end]] }
proc get_cells {args} { return [list cells {*}[lindex $args end]] }
proc all_inputs {} { return [list ports *] }
proc all_outputs {} { return [list ports *] }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc set_clock_uncertainty {args} {}
proc set_timing_derate {args} {}

proc record {args} { puts [join $args "\t"] }

proc split_options {arguments flags} {
    set options [dict create]
    set positional {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in $flags} {
            dict set options $word 1
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            incr i
            dict set options $word [lindex $arguments $i]
        } else {
            lappend positional $word
        }
    }
    return [list $options $positional]
}

proc delay {direction arguments} {
    lassign [split_options $arguments {-max -min -add_delay -ignore_clock_latency}] options positional
    lassign $positional value objects
    set kind both
    if {[dict exists $options -max]} { set kind max }
    if {[dict exists $options -min]} { set kind min }
    record $direction [dict get $options -clock] $kind $value {*}[lrange $objects 1 end]
}
proc set_input_delay {args} { delay input $args }
proc set_output_delay {args} { delay output $args }

proc create_clock {args} {
    lassign [split_options $args {}] options positional
    record clock [dict get $options -name] [dict get $options -period] {*}[lrange [lindex $positional 0] 1 end]
}
proc set_case_analysis {value objects} { record case $value {*}[lrange $objects 1 end] }
proc set_driving_cell {args} {
    lassign [split_options $args {}] options positional
    record driver [dict get $options -lib_cell]
}
proc set_load {value objects} { record load $value }

proc set_max_delay {args} {
    lassign [split_options $args {-ignore_clock_latency}] options positional
    set from [dict get $options -from]
    if {[lindex $from 0] eq "ports"} { record max_delay [lindex $positional 0] {*}[lrange $from 1 end] }
}
proc set_false_path {args} {
    lassign [split_options $args {-hold -setup}] options positional
    if {[dict exists $options -from] && [lindex [dict get $options -from] 0] eq "ports"} {
        record false_path [expr {[dict exists $options -hold] ? "hold" : "all"}] {*}[lrange [dict get $options -from] 1 end]
    }
}
"""


def matches(pattern, name):
    """SDC-style match, where only * and ? are wildcards."""
    regex = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(regex, name) is not None


def read_def_pins(path):
    """Die polygon and pins (shapes in um) from the head of a DEF."""
    text = []
    units = None
    die = None
    with open(path) as stream:
        inside = False
        for line in stream:
            words = line.split()
            if words[:2] == ["UNITS", "DISTANCE"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
            elif words[:1] == ["PINS"]:
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside:
                text.append(line)
    if units is None or die is None or not text:
        raise SystemExit(f"{path}: no units, die area or pins before END PINS")
    points = [(die[i] / units, die[i + 1] / units) for i in range(0, len(die), 2)]

    pins = []
    for statement in " ".join(text).split(";"):
        tokens = statement.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise SystemExit(f"{path}: cannot read pin statement {statement.strip()[:60]}")
        pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": []}
        pending = []
        i = 2
        while i < len(tokens):
            key = tokens[i + 1] if tokens[i] == "+" else tokens[i]
            i += 2 if tokens[i] == "+" else 1
            if key == "DIRECTION":
                pin["direction"] = tokens[i]
                i += 1
            elif key == "USE":
                pin["use"] = tokens[i]
                i += 1
            elif key == "LAYER":
                box = [float(v) / units for v in tokens[i + 1:i + 5]]
                pending.append((tokens[i], box))
                i += 5
            elif key in ("FIXED", "PLACED", "COVER"):
                x, y = float(tokens[i]) / units, float(tokens[i + 1]) / units
                if tokens[i + 2] != "N":
                    raise SystemExit(f"{path}: pin {pin['name']} has orientation {tokens[i + 2]}")
                for layer, (x0, y0, x1, y1) in pending:
                    pin["shapes"].append((layer, (x + x0, y + y0, x + x1, y + y1)))
                pending = []
                i += 3
            elif key == "NET":
                i += 1
        if pending or not pin["shapes"]:
            raise SystemExit(f"{path}: pin {pin['name']} has shapes without a placement")
        pins.append(pin)
    return points, pins


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def edges(points):
    """Name every side of the die polygon."""
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    named = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if y0 == y1:
            if y0 == min(ys):
                name = "south"
            elif y0 == max(ys):
                name = "north"
            else:
                below = inside(points, (x0 + x1) / 2, y0 - 1.0)
                name = "notch south side" if below else "notch north side"
        elif x0 == x1:
            if x0 == min(xs):
                name = "west"
            elif x0 == max(xs):
                name = "east"
            else:
                left = inside(points, x0 - 1.0, (y0 + y1) / 2)
                name = "notch west side" if left else "notch east side"
        else:
            raise SystemExit("the die polygon has a side that is not horizontal or vertical")
        named.append((name, (x0, y0), (x1, y1)))
    return named


def edge_of(sides, box):
    """The side of the die that a pin shape lies against."""
    cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    best = None
    for name, (x0, y0), (x1, y1) in sides:
        px = min(max(cx, min(x0, x1)), max(x0, x1))
        py = min(max(cy, min(y0, y1)), max(y0, y1))
        distance = ((cx - px) ** 2 + (cy - py) ** 2) ** 0.5
        if best is None or distance < best[0]:
            best = (distance, name)
    if best[0] > EDGE_DISTANCE_UM:
        raise SystemExit(f"a pin at ({cx:.2f}, {cy:.2f}) lies {best[0]:.2f} um from every edge")
    return best[1]


def run_constraints(path):
    # tclsh goes on after an error in a script read from its input, so the error must end it.
    script = STUBS + f"\nif {{[catch {{source_file {{{path}}}}} message]}} {{ puts stderr $message; exit 1 }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"{path}: {result.stderr.strip() or result.stdout.strip()}")
    return [line.split("\t") for line in result.stdout.splitlines()]


def port_budgets(records, names):
    """What one mode's constraints say about each port."""
    ports = {name: {"input": [], "output": [], "clock": None, "case": None,
                    "max_delay": None, "hold_free": False} for name in names}
    general = {}
    for record in records:
        kind = record[0]
        if kind in ("input", "output"):
            clock, which, value, patterns = record[1], record[2], float(record[3]), record[4:]
            hits = [n for n in names if any(matches(p, n) for p in patterns)]
            for name in hits:
                ports[name][kind].append((clock, which, value))
        elif kind == "clock":
            for name in names:
                if any(matches(p, name) for p in record[3:]):
                    ports[name]["clock"] = (record[1], float(record[2]))
        elif kind == "case":
            for name in names:
                if any(matches(p, name) for p in record[2:]):
                    ports[name]["case"] = record[1]
        elif kind == "max_delay":
            for name in names:
                if any(matches(p, name) for p in record[2:]):
                    ports[name]["max_delay"] = float(record[1])
        elif kind == "false_path" and record[1] == "hold":
            for name in names:
                if any(matches(p, name) for p in record[2:]):
                    ports[name]["hold_free"] = True
        elif kind in ("driver", "load"):
            general[kind] = record[1]
    return ports, general


def limits(path):
    """(min, max) of each delay a limits file gives, by port pattern, direction and mode."""
    data = tomllib.loads(path.read_text())
    found = []
    for entry in data.get("timing", {}).get("port", []):
        for direction in ("input", "output"):
            key = f"{direction}_ns"
            if key in entry:
                for mode in entry.get("modes", ["func", "shift"]):
                    found.append((entry["name"], direction, mode, tuple(entry[key]), path.name))
    return found


def range_of(delays):
    """(min, max) outside delay over the clocks of one direction."""
    low = [v for _, which, v in delays if which in ("min", "both")]
    high = [v for _, which, v in delays if which in ("max", "both")]
    return (min(low) if low else None, max(high) if high else None)


def check_limits(mode, ports, entries):
    for pattern, direction, entry_mode, (low, high), source in entries:
        if entry_mode != mode:
            continue
        for name, port in ports.items():
            if not matches(pattern, name) or not port[direction]:
                continue
            got = range_of(port[direction])
            if got != (low, high):
                raise SystemExit(f"{mode}: {name} has {direction} delay {got[0]} to {got[1]} ns in the "
                                 f"constraints but {low} to {high} ns in {source}")


def number(value):
    return f"{value:.1f}" if value == round(value, 1) else f"{value:.3f}"


def budget_text(port):
    if port["clock"]:
        return f"period {number(port['clock'][1])}"
    if port["case"] is not None:
        return f"held at {port['case']}"
    parts = []
    for direction in ("input", "output"):
        if port[direction]:
            low, high = range_of(port[direction])
            clocks = {c for c, _, _ in port[direction]}
            text = number(high) if low == high else f"{number(low)} to {number(high)}"
            if len(clocks) > 1:
                text += " on each clock"
            parts.append(text)
    if port["max_delay"] is not None:
        parts.append(f"path within {number(port['max_delay'])}")
    return ", ".join(parts) or "none"


def clock_text(port):
    if port["clock"]:
        return port["clock"][0]
    if port["max_delay"] is not None and port["hold_free"]:
        return "asynchronous"
    clocks = sorted({c for d in ("input", "output") for c, _, _ in port[d]})
    return ", ".join(clocks) if clocks else "static"


def timed(port):
    return bool(port["clock"] or port["input"] or port["output"] or port["max_delay"] is not None)


def bus_key(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_rows(pins, sides, func, shift):
    singles = []
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        layer, box = pin["shapes"][0]
        edge = edge_of(sides, box)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        singles.append({
            "name": pin["name"], "direction": pin["direction"].lower(), "edge": edge, "layer": layer,
            "centre": centre, "size": (box[2] - box[0], box[3] - box[1]),
            "clock": clock_text(func[pin["name"]] if timed(func[pin["name"]]) else shift[pin["name"]]),
            "func": budget_text(func[pin["name"]]), "shift": budget_text(shift[pin["name"]]),
        })

    # Bits of one bus with equal attributes and an even pitch along the edge form one row.
    groups = {}
    for row in singles:
        base, bit = bus_key(row["name"])
        key = (base, row["direction"], row["edge"], row["layer"], row["clock"], row["func"], row["shift"])
        groups.setdefault(key, []).append((bit, row))
    rows = []
    for (base, *_), members in groups.items():
        bits = sorted(members, key=lambda m: (m[0] is None, m[0]))
        steps = {(round(b[1]["centre"][0] - a[1]["centre"][0], 3), round(b[1]["centre"][1] - a[1]["centre"][1], 3))
                 for a, b in zip(bits, bits[1:])}
        numbered = all(bit is not None for bit, _ in bits)
        contiguous = numbered and [b for b, _ in bits] == list(range(bits[0][0], bits[-1][0] + 1))
        if len(bits) > 1 and contiguous and len(steps) == 1:
            first, last = bits[0][1], bits[-1][1]
            row = dict(first)
            row["name"] = f"{base}[{bits[-1][0]}:{bits[0][0]}]"
            row["position"] = (f"({first['centre'][0]:.2f}, {first['centre'][1]:.2f}) to "
                               f"({last['centre'][0]:.2f}, {last['centre'][1]:.2f})")
            rows.append(row)
        else:
            for _, member in bits:
                member["position"] = f"({member['centre'][0]:.2f}, {member['centre'][1]:.2f})"
                rows.append(member)

    def order(row):
        along = row["centre"][0] if row["edge"] in ("south", "north", "notch south side", "notch north side") \
            else row["centre"][1]
        return (EDGE_ORDER.index(row["edge"]) if row["edge"] in EDGE_ORDER else len(EDGE_ORDER), along)
    return sorted(rows, key=order), singles


def strap_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        runs = {}
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            horizontal = x1 - x0 > y1 - y0
            width = round(y1 - y0 if horizontal else x1 - x0, 3)
            span = (round(x0, 3), round(x1, 3)) if horizontal else (round(y0, 3), round(y1, 3))
            centre = round((y0 + y1) / 2 if horizontal else (x0 + x1) / 2, 3)
            runs.setdefault((layer, horizontal, width, span), []).append(centre)
        for (layer, horizontal, width, span), centres in sorted(runs.items(), key=lambda r: -max(r[1])):
            centres.sort()
            pitches = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            across, along = ("y", "x") if horizontal else ("x", "y")
            rows.append([pin["name"], layer, "east-west" if horizontal else "north-south", str(len(centres)),
                         f"{width:.2f}", ", ".join(f"{p:g}" for p in sorted(pitches)) or "-",
                         f"{across} {centres[0]:.2f} to {centres[-1]:.2f}",
                         f"{along} {span[0]:.2f} to {span[1]:.2f}"])
    return rows


def simple_table(title, columns, rows):
    widths = [max(len(columns[i]), *(len(r[i]) for r in rows)) for i in range(len(columns))]
    rule = "   " + "  ".join("=" * w for w in widths)
    lines = [f".. table:: {title}", "", rule,
             "   " + "  ".join(c.ljust(w) for c, w in zip(columns, widths)).rstrip(), rule]
    lines += ["   " + "  ".join(v.ljust(w) for v, w in zip(r, widths)).rstrip() for r in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF")
    parser.add_argument("--run", required=True, help="name of the run that made the DEF, as the table gives it")
    parser.add_argument("--func-sdc", type=Path, default=PROJECT / "constraints/func.sdc")
    parser.add_argument("--shift-sdc", type=Path, default=PROJECT / "constraints/shift.sdc")
    parser.add_argument("--limits", type=Path, nargs="+",
                        default=[PROJECT / "signoff/moers_dms.limits.toml", PROJECT / "signoff/moers_dms.toml"])
    parser.add_argument("--out", type=Path, help="RST include to write (default: standard output)")
    args = parser.parse_args()

    points, pins = read_def_pins(args.def_file)
    sides = edges(points)
    names = [p["name"] for p in pins if p["use"] == "SIGNAL"]
    func, general = port_budgets(run_constraints(args.func_sdc), names)
    shift, shift_general = port_budgets(run_constraints(args.shift_sdc), names)
    if general != shift_general:
        raise SystemExit(f"the modes drive and load the ports differently: {general} and {shift_general}")
    entries = [e for path in args.limits for e in limits(path)]
    check_limits("func", func, entries)
    check_limits("shift", shift, entries)
    rows, singles = pin_rows(pins, sides, func, shift)
    straps = strap_rows(pins)
    if not straps:
        raise SystemExit(f"{args.def_file}: no supply pins")

    command = (f"python3 flow/pin_table.py --def {args.def_file} --run {args.run} "
               f"--out {args.out if args.out else '-'}")
    lines = [f".. Generated by {command}; do not edit.", ""]
    lines += simple_table(
        f"Signal pins of run {args.run}, outside delays in ns against the mean clock arrival at the "
        "port registers",
        ["Port", "Dir", "Edge", "Layer", "Centre (um)", "Clock", "Budget, func", "Budget, shift"],
        [[f"``{r['name']}``", r["direction"], r["edge"], r["layer"], r["position"], r["clock"],
          r["func"], r["shift"]] for r in rows])
    sizes = sorted({(s["layer"], round(s["size"][0], 3), round(s["size"][1], 3)) for s in singles})
    shapes = " and ".join(f"{w:g} by {h:g} um on {layer}" for layer, w, h in sizes)
    drivers = []
    if "driver" in general:
        drivers.append(f"every input is driven by a ``{general['driver']}`` cell")
    if "load" in general:
        drivers.append(f"every output drives {float(general['load']) * 1000:g} fF")
    lines += textwrap.wrap(f"{len(singles)} signal pins, each a rectangle of {shapes}. A bus runs evenly "
                           "from its bit 0 to its top bit. In both modes " + " and ".join(drivers) + ".", 79)
    lines += [""]
    lines += [SUPPLY_MARK, ""]
    lines += simple_table(
        f"Supply pins of run {args.run}",
        ["Net", "Layer", "Direction", "Straps", "Width (um)", "Pitch (um)", "Centres (um)", "Extent (um)"],
        straps)
    text = "\n".join(lines).rstrip() + "\n"
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
