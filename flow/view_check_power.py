#!/usr/bin/env python3
# yosys cannot link the netlist with supplies to the kit's Liberty, whose cells have no supply pins. so every
# cell of the linked netlist must appear in it as often, and any other cell (fill, decap, supply pads, I/O
# fillers and corners) must be a macro of the kit's abstracts.
import re
import sys

CELL_LINE = re.compile(r"^\s+(\d+)\s+(\S+)\s*$")
TOTAL_LINE = re.compile(r"^\s+(\d+)\s+cells\s*$")


def cell_counts(path):
    counts = {}
    total = None
    with open(path) as stat:
        for line in stat:
            found = TOTAL_LINE.match(line)
            if found:
                if total is not None:
                    sys.exit(f"{path}: more than one module's statistics")
                total = int(found.group(1))
                continue
            found = CELL_LINE.match(line)
            if found and total is not None and not found.group(2).startswith("$"):
                counts[found.group(2)] = counts.get(found.group(2), 0) + int(found.group(1))
    if total is None or not counts:
        sys.exit(f"{path}: no cell statistics")
    if sum(counts.values()) != total:
        sys.exit(f"{path}: cell types add up to {sum(counts.values())}, not {total}")
    return counts


def lef_macros(paths):
    macros = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    macros.add(words[1])
    if not macros:
        sys.exit("no macro in the abstracts")
    return macros


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: view_check_power.py LINKED_STAT POWER_STAT LEF [LEF ...]")
    linked = cell_counts(sys.argv[1])
    power = cell_counts(sys.argv[2])
    macros = lef_macros(sys.argv[3:])
    errors = []
    for cell in sorted(set(linked) | set(power)):
        if cell in linked and linked[cell] != power.get(cell, 0):
            errors.append(f"{cell}: {linked[cell]} linked, {power.get(cell, 0)} with supplies")
        elif cell not in linked and cell not in macros:
            errors.append(f"{cell}: {power[cell]} with supplies, not a cell of the kit")
    if errors:
        print("\n".join(errors))
        sys.exit(f"the netlist with supplies differs from the linked netlist in {len(errors)} cell types")
    physical = sum(count for cell, count in power.items() if cell not in linked)
    print(f"the netlist with supplies holds the {sum(linked.values())} cells of the linked netlist "
          f"and {physical} physical cells of the kit")


if __name__ == "__main__":
    main()
