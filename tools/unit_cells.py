#!/usr/bin/env python3
"""Logic cells by unit from the synthesis cell report of a run that keeps the units apart."""
import re
import sys

# Buffers, ties and fill are what synthesis and layout add; macros are counted apart.
NOT_LOGIC = re.compile(r"^(sg13g2_(buf|dlygate|tie|fill|decap|antenna)|RM_IHPSG13_)")


def read(path):
    modules, name = {}, None
    for line in open(path):
        heading = re.match(r"=== (.+) ===", line)
        if heading:
            # The closing summary of the whole hierarchy is no module.
            name = None if " " in heading.group(1) else heading.group(1).lstrip("\\")
            if name:
                modules[name] = {}
            continue
        row = re.match(r"\s+(\d+)\s+(?:[\d.]+|-)\s+(\S+)\s*$", line)
        if row and name:
            modules[name][row.group(2)] = int(row.group(1))
    return modules


def main():
    modules = read(sys.argv[1])
    top = "moers_dms"

    def own(name):
        return sum(count for cell, count in modules[name].items() if cell.startswith("sg13g2_") and not NOT_LOGIC.match(cell))

    copies = {top: 1}
    pending = [top]
    while pending:
        parent = pending.pop()
        for cell, count in modules[parent].items():
            if cell in modules:
                copies[cell] = copies.get(cell, 0) + copies[parent] * count
                pending.append(cell)

    width = max(map(len, copies))
    total = 0
    for name in sorted(copies, key=lambda name: (name != top, name)):
        cells = own(name) * copies[name]
        total += cells
        print(f"{name:<{width}} {copies[name]:>3} {cells:>7}")
    print(f"{'total':<{width}} {'':>3} {total:>7}")


if __name__ == "__main__":
    main()
