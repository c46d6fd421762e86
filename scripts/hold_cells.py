#!/usr/bin/env python3
# =============================================================================
# hold_cells.py - Hold cell count of a routed DEF against a goal
# =============================================================================

# A hold cell is an instance named hold* (the name that hold repair gives),
# or a delay cell. Cells with a pin on a clock net belong to the trees, and
# the port buffers (input*, output*) keep their cells for the port budgets, so
# neither is counted; port buffers that hold repair made delay cells are
# listed apart.

import argparse
import re
import sys
from collections import Counter

DELAY = re.compile(r"__(dlygate|clkdlybuf|dlymetal)\w*_\d+$")


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"hold_cells: FAIL, no {name} section")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max", type=int, required=True, help="most hold cells the goal allows")
    args = parser.parse_args()

    text = open(args.def_file).read()
    masters = {}
    for entry in section(text, "COMPONENTS").split(";")[1:]:
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if found:
            masters[found.group(1).replace("\\", "")] = found.group(2)
    if not masters:
        sys.exit("hold_cells: FAIL, no components read")

    clock_cells = set()
    nets = 0
    for entry in section(text, "NETS").split(";")[1:]:
        if not entry.strip().startswith("-"):
            continue
        nets += 1
        if "+ USE CLOCK" not in entry:
            continue
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry):
            clock_cells.add(inst.replace("\\", ""))
    if nets == 0:
        sys.exit("hold_cells: FAIL, no nets read")

    hold = Counter()
    ports = Counter()
    for name, master in masters.items():
        if name in clock_cells or not (name.startswith("hold") or DELAY.search(master)):
            continue
        if name.startswith(("input", "output")):
            ports[master] += 1
        else:
            hold[master] += 1
    count = sum(hold.values())
    for master, number in ports.most_common():
        print(f"hold_cells: {number:5d} {master} as port buffers, not counted")
    for master, number in hold.most_common():
        print(f"hold_cells: {number:5d} {master}")
    verdict = "PASS" if count <= args.max else "FAIL"
    print(f"hold_cells: {verdict}, {count} hold cells in {args.def_file}, goal at most {args.max}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
