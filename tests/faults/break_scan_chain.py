#!/usr/bin/env python3
"""Deliberate test bug: cut the first scan chain link of a routed netlist by tying its scan input low."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text, count=1)
if count != 1:
    sys.exit(f"{path}: no scan input to cut")
open(path, "w").write(text)
