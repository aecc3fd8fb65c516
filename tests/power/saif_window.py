#!/usr/bin/env python3
"""Keeps the design's part of a SAIF file and sets its duration to the window that was counted.

The simulator's file holds the bench and its packages as further top instances, which the
timer does not read. It also counts toggles and high time only from the start of the dump
but gives the whole run as the duration, which would dilute every density.
"""
import argparse
import re
import sys

UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--from-ns", type=float, required=True, help="start of the dump")
parser.add_argument("--scope", required=True, help="path of the design, with / between instances")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()
scope = args.scope.split("/")

header = []
kept = []
path = []
depth = 0
inside = None
scale = None
with open(args.source) as source:
    for line in source:
        plain = line.replace("\\(", "").replace("\\)", "")
        opened = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
        if opened:
            path.append((opened.group(1), depth))
            if inside is None and [name for name, _ in path] == scope:
                inside = depth
        if inside is not None:
            kept.append(line)
        elif depth <= 1 and not path:
            header.append(line)
        depth += plain.count("(") - plain.count(")")
        while path and depth <= path[-1][1]:
            path.pop()
        if inside is not None and depth <= inside:
            break

if not kept:
    sys.exit(f"{args.source} holds no instance {args.scope}")
text = "".join(header)
timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*([a-z]+)\s*\)", text)
duration = re.search(r"\(DURATION\s+(\d+)\s*\)", text)
if not timescale or not duration:
    sys.exit(f"{args.source} has no TIMESCALE or DURATION")
scale = int(timescale.group(1)) * UNITS[timescale.group(2)]
window = int(duration.group(1)) - round(args.from_ns * 1e3 / scale)
if window <= 0:
    sys.exit(f"{args.source}: the run ended before {args.from_ns} ns")
text = text[:duration.start()] + f"(DURATION {window})" + text[duration.end():]
with open(args.target, "w") as target:
    target.write(text)
    target.writelines(kept)
    target.write(")\n")
