#!/usr/bin/env python3
"""Clock insertion and skew with and without metal fill, from the clock summaries of each extraction."""

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["clock", "corner", "sinks", "registers", "macro_pins", "min_ns", "mean_ns", "max_ns", "skew_ns",
           "register_skew_ns"]


class ReportError(Exception):
    pass


def read_summary(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    with path.open(newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0] != COLUMNS:
        raise ReportError(f"{path}: header is not {','.join(COLUMNS)}")
    figures = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            raise ReportError(f"{path}:{number}: {len(row)} fields")
        entry = dict(zip(COLUMNS, row))
        try:
            figures[entry["clock"], entry["corner"]] = (float(entry["max_ns"]), float(entry["skew_ns"]))
        except ValueError:
            raise ReportError(f"{path}:{number}: figures are not numbers")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pairs", nargs="+", required=True, metavar="WITHOUT:WITH",
                        help="extraction without fill and the same extractor with fill")
    parser.add_argument("--dir", type=Path, required=True, help="folder of VARIANT/clock_summary.csv")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    pairs = [pair.split(":") for pair in args.pairs]
    try:
        if any(len(pair) != 2 for pair in pairs):
            raise ReportError(f"--pairs {' '.join(args.pairs)}: not WITHOUT:WITH")
        summaries = {variant: read_summary(args.dir / variant / "clock_summary.csv")
                     for pair in pairs for variant in pair}
        for variant, figures in summaries.items():
            for clock in args.clocks:
                for corner in args.corners:
                    if (clock, corner) not in figures:
                        raise ReportError(f"{variant}: no figures for {clock} at {corner}")
    except ReportError as error:
        print(f"clock fill table: {error}", file=sys.stderr)
        return 1

    lines = []
    for title, index in (("Insertion delay (latest sink)", 0), ("Skew", 1)):
        lines += [f"{title} in ns, without and with metal fill", ""]
        header = f"{'clock':<10}{'corner':<8}" + "".join(f"{without:>11}{with_fill:>11}{'change':>9}"
                                                         for without, with_fill in pairs)
        lines += [header, "-" * len(header)]
        for clock in args.clocks:
            for corner in args.corners:
                line = f"{clock:<10}{corner:<8}"
                for without, with_fill in pairs:
                    before = summaries[without][clock, corner][index]
                    after = summaries[with_fill][clock, corner][index]
                    line += f"{before:>11.3f}{after:>11.3f}{after - before:>+9.3f}"
                lines.append(line)
        lines.append("")

    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
