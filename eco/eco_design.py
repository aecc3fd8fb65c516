#!/usr/bin/env python3
"""Writes the ECO's design description: the project's, with each design file
that the ECO patch changes taken from the patched copy."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True)
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("design")
args = parser.parse_args()

patched = re.findall(r"^\+\+\+ b/(\S+)", open(args.patch).read(), re.M)
if not patched:
    sys.exit(f"{args.patch} changes no file")
design = json.load(open(args.design))
if not set(patched) & set(design["files"]):
    sys.exit(f"{args.patch} changes no file of the design")
design["files"] = [f"{args.source}/{name}" if name in patched else name for name in design["files"]]
json.dump(design, sys.stdout, indent=2)
print()
