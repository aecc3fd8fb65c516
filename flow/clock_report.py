#!/usr/bin/env python3
"""Insertion delay and skew of each clock domain from the per-corner arrival lists."""

import argparse
import csv
import math
import sys
from pathlib import Path

HEADER = ["corner", "clock", "kind", "pin", "cell", "arrival_ns"]
SINK_KINDS = ("register", "macro")


class ReportError(Exception):
    pass


def read_arrivals(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    with path.open(newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != HEADER:
        raise ReportError(f"{path}: header is not {','.join(HEADER)}")
    if len(rows) == 1:
        raise ReportError(f"{path}: no clock pins")

    arrivals = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(HEADER):
            raise ReportError(f"{path}:{number}: {len(row)} fields")
        entry = dict(zip(HEADER, row))
        if entry["kind"] not in SINK_KINDS + ("gate",):
            raise ReportError(f"{path}:{number}: unknown kind {entry['kind']!r}")
        if entry["clock"] == "":
            entry["arrival_ns"] = None
        else:
            try:
                entry["arrival_ns"] = float(entry["arrival_ns"])
            except ValueError:
                raise ReportError(f"{path}:{number}: arrival {entry['arrival_ns']!r} is not a number")
            if not math.isfinite(entry["arrival_ns"]):
                raise ReportError(f"{path}:{number}: arrival {entry['arrival_ns']!r} is not finite")
        arrivals.append(entry)

    corners = {entry["corner"] for entry in arrivals}
    if len(corners) != 1:
        raise ReportError(f"{path}: holds corners {sorted(corners)}, expected one")
    return corners.pop(), arrivals


def read_capacitance_unit(path):
    """The C_UNIT of a SPEF header, in pF."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    with path.open() as stream:
        for line in stream:
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
            words = line.split()
            if words[:1] == ["*C_UNIT"]:
                if len(words) != 3 or words[2] != "PF":
                    raise ReportError(f"{path}: unit line {line.strip()!r} is not in PF")
                try:
                    return float(words[1])
                except ValueError:
                    raise ReportError(f"{path}: unit {words[1]!r} is not a number")
    raise ReportError(f"{path}: no C_UNIT in the header")


def domain_figures(sinks):
    times = [entry["arrival_ns"] for entry in sinks]
    registers = [entry["arrival_ns"] for entry in sinks if entry["kind"] == "register"]
    return {
        "sinks": len(sinks),
        "registers": sum(entry["kind"] == "register" for entry in sinks),
        "macro_pins": sum(entry["kind"] == "macro" for entry in sinks),
        "min": min(times),
        "mean": sum(times) / len(times),
        "max": max(times),
        "skew": max(times) - min(times),
        "register_skew": max(registers) - min(registers) if registers else float("nan"),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", type=Path, nargs="+", required=True, help="one CSV for each corner")
    parser.add_argument("--spef", nargs="+", required=True, metavar="CORNER=PATH",
                        help="the parasitics that each corner's arrivals were timed with")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--insertion-clocks", nargs="+", required=True)
    parser.add_argument("--max-insertion", type=float, required=True, help="ns")
    parser.add_argument("--max-skew", type=float, required=True, help="ns")
    parser.add_argument("--design", required=True, help="layout named in the report")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    failures = []
    by_corner = {}
    try:
        for path in args.arrivals:
            corner, arrivals = read_arrivals(path)
            if corner in by_corner:
                raise ReportError(f"{path}: corner {corner} given twice")
            by_corner[corner] = arrivals
        units = {}
        for entry in args.spef:
            corner, separator, path = entry.partition("=")
            if not separator:
                raise ReportError(f"--spef {entry}: not CORNER=PATH")
            units[corner] = read_capacitance_unit(Path(path))
        if set(units) != set(by_corner):
            raise ReportError(f"parasitics for {sorted(units)}, arrivals for {sorted(by_corner)}")
    except ReportError as error:
        print(f"clock report: {error}", file=sys.stderr)
        print("clock report: FAIL", file=sys.stderr)
        return 1
    for clock in args.insertion_clocks:
        if clock not in args.clocks:
            failures.append(f"insertion limit named for {clock}, which is not a listed clock")

    # Domains
    figures = {}
    pin_sets = {}
    for corner, arrivals in by_corner.items():
        unclocked = [entry["pin"] for entry in arrivals if entry["clock"] == ""]
        if unclocked:
            failures.append(f"{corner}: no clock reaches {len(unclocked)} clock pins, for example {unclocked[0]}")
        unlisted = sorted({entry["clock"] for entry in arrivals} - set(args.clocks) - {""})
        if unlisted:
            failures.append(f"{corner}: unlisted clocks {', '.join(unlisted)}")
        for clock in args.clocks:
            sinks = [entry for entry in arrivals if entry["clock"] == clock and entry["kind"] in SINK_KINDS]
            pin_sets[corner, clock] = {entry["pin"] for entry in sinks}
            if not sinks:
                failures.append(f"{corner}: {clock} has no sinks")
                continue
            result = domain_figures(sinks)
            if clock in args.insertion_clocks and result["max"] > args.max_insertion:
                failures.append(f"{corner}: {clock} insertion {result['max']:.3f} ns is over {args.max_insertion} ns")
            if result["skew"] > args.max_skew:
                failures.append(f"{corner}: {clock} skew {result['skew']:.3f} ns is over {args.max_skew} ns")
            figures[corner, clock] = result

    # Both corners must see the same sinks, or a pin was lost on one of them.
    corners = sorted(by_corner, key=lambda name: (name != "slow", name))
    for clock in args.clocks:
        for corner in corners[1:]:
            if pin_sets[corner, clock] != pin_sets[corners[0], clock]:
                failures.append(f"{clock}: sinks differ between {corners[0]} and {corner}")

    lines = [f"Clock insertion and skew of {args.design}", ""]
    lines.append("The wires are extracted once from the routed layout with the kit's rules and via resistances, and each")
    lines.append("corner scales their capacitance by the C_UNIT of its SPEF, as the sign-off does ({}).".format(
        ", ".join(f"{corner} {units[corner]:g} pF" for corner in sorted(units, key=lambda name: (name != "slow", name)))))
    lines.append("Cell delays are nominal, without the derate of the constraints.")
    lines.append("Insertion must stay within {:.3f} ns in {}, and skew within {:.3f} ns in every domain.".format(
        args.max_insertion, " and ".join(args.insertion_clocks), args.max_skew))
    lines.append("Skew counts every sink, macro clock pins included. Reg skew counts the registers alone.")
    lines.append("")
    lines.append(f"{'clock':<10}{'corner':<8}{'sinks':>7}{'macro':>7}{'min':>9}{'mean':>9}{'max':>9}{'skew':>9}{'reg skew':>10}")
    summary = []
    for clock in args.clocks:
        for corner in corners:
            result = figures.get((corner, clock))
            if result is None:
                lines.append(f"{clock:<10}{corner:<8}{'none':>7}")
                continue
            lines.append(f"{clock:<10}{corner:<8}{result['sinks']:>7}{result['macro_pins']:>7}"
                         f"{result['min']:>9.3f}{result['mean']:>9.3f}{result['max']:>9.3f}{result['skew']:>9.3f}"
                         f"{result['register_skew']:>10.3f}")
            summary.append({"clock": clock, "corner": corner, **{key: result[key] for key in
                            ("sinks", "registers", "macro_pins")},
                            **{f"{key}_ns": f"{result[key]:.6f}" for key in ("min", "mean", "max", "skew", "register_skew")}})

    # SRAM clock pins
    # Early is the domain's mean register arrival minus the pin's own arrival.
    width = max([44] + [len(entry["pin"]) + 2 for arrivals in by_corner.values() for entry in arrivals
                        if entry["kind"] != "register"])
    lines += ["", "SRAM clock pins (ns, early against the domain's mean register arrival)", ""]
    lines.append(f"{'pin':<{width}}{'clock':<10}" + "".join(f"{corner:>9}{'early':>8}" for corner in corners))
    macro_pins = sorted({(entry["pin"], entry["clock"]) for arrivals in by_corner.values() for entry in arrivals
                         if entry["kind"] == "macro" and entry["clock"] in args.clocks})
    for pin, clock in macro_pins:
        columns = ""
        for corner in corners:
            found = [entry["arrival_ns"] for entry in by_corner[corner] if entry["pin"] == pin and entry["clock"] == clock]
            registers = [entry["arrival_ns"] for entry in by_corner[corner]
                         if entry["clock"] == clock and entry["kind"] == "register"]
            if found and registers:
                columns += f"{found[0]:>9.3f}{sum(registers) / len(registers) - found[0]:>8.3f}"
            else:
                columns += f"{'-':>9}{'-':>8}"
        lines.append(f"{pin:<{width}}{clock:<10}{columns}")

    # Clock gates
    lines += ["", "Clock gate inputs (ns)", ""]
    lines.append(f"{'pin':<{width}}{'clock':<10}" + "".join(f"{corner:>9}" for corner in corners))
    gate_pins = sorted({(entry["pin"], entry["clock"]) for arrivals in by_corner.values() for entry in arrivals
                        if entry["kind"] == "gate"})
    for pin, clock in gate_pins:
        columns = ""
        for corner in corners:
            found = [entry["arrival_ns"] for entry in by_corner[corner] if entry["pin"] == pin and entry["clock"] == clock]
            columns += f"{found[0]:>9.3f}" if found else f"{'-':>9}"
        lines.append(f"{pin:<{width}}{clock:<10}{columns}")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"clock report: {'FAIL' if failures else 'PASS'}")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "clock_report.txt").write_text("\n".join(lines) + "\n")
    with (args.out / "clock_summary.csv").open("w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=["clock", "corner", "sinks", "registers", "macro_pins",
                                                    "min_ns", "mean_ns", "max_ns", "skew_ns",
                                                    "register_skew_ns"])
        writer.writeheader()
        writer.writerows(summary)
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
