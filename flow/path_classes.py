#!/usr/bin/env python3
"""Setup endpoints near failing, grouped by unit and path class."""

import argparse
import collections
import csv
import sys

WIDE_SRAMS = ("u_est.u_recip.u_macro", "u_est.u_spec.u_macro")


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def unit(pin):
    if "/" not in pin:
        return "port"
    parts = instance(pin).split(".")
    if not parts[0].startswith("u_"):
        return "top"
    if len(parts) > 2 and parts[1].startswith("u_"):
        return ".".join(parts[:2])
    return parts[0]


def path_class(row):
    start, end = row["start"], row["end"]
    if row["check"] in ("recovery", "removal"):
        return "reset recovery"
    if instance(start) in WIDE_SRAMS:
        return "SRAM read 512x64"
    if instance(start).endswith(".u_macro"):
        return "SRAM read"
    if instance(end).endswith(".u_macro"):
        return "SRAM input"
    if row["max_delay"] == "1" and row["launch"] != row["capture"]:
        return "crossing bound"
    if "/" not in start or "/" not in end:
        return "port"
    if end.endswith("/GATE"):
        return "clock gate enable"
    if unit(start) == unit(end):
        return "register to register in unit"
    return "register to register between units"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+", help="NAME=TSV from flow/path_classes.tcl")
    parser.add_argument("--near", type=float, default=0.1)
    args = parser.parse_args()

    for item in args.paths:
        name, _, file = item.partition("=")
        with open(file) as reader:
            rows = list(csv.DictReader(reader, delimiter="\t"))
        if not rows:
            sys.exit(f"FAIL {file}: no endpoints, so the threshold of its run lay below the worst slack")
        for row in rows:
            row["slack"] = float(row["slack"])
            row["class"] = path_class(row)
        near = [row for row in rows if row["slack"] < args.near]
        worst = min(rows, key=lambda row: row["slack"])
        print(f"{name}: {len(rows)} endpoints read, {len(near)} under {args.near} ns, "
              f"{sum(row['slack'] < 0 for row in rows)} failing, worst {worst['slack']:.3f} ns")

        classes = collections.defaultdict(list)
        for row in rows:
            classes[row["class"]].append(row)
        print(f"{'class':36} {'near':>5} {'worst':>7} {'depth':>5} {'cell':>6} {'wire':>6} {'skew':>6}  worst path")
        for label, members in sorted(classes.items(), key=lambda item: min(r["slack"] for r in item[1])):
            first = min(members, key=lambda row: row["slack"])
            count = sum(row["slack"] < args.near for row in members)
            print(f"{label:36} {count:5d} {first['slack']:7.3f} {first['depth']:>5} {float(first['cell_ns']):6.3f} "
                  f"{float(first['wire_ns']):6.3f} {first['skew_ns']:>6}  {first['start']} -> {first['end']}")

        units = collections.Counter((row["class"], unit(row["end"])) for row in near)
        if units:
            print("near endpoints by class and capturing unit:")
            for (label, place), count in sorted(units.items(), key=lambda item: -item[1]):
                print(f"  {label:36} {place:20} {count:5d}")
        print()


if __name__ == "__main__":
    main()
