#!/usr/bin/env python3
# =============================================================================
# eco_frozen.py - Frozen table of the ECO sign-off from the two layouts
# =============================================================================

import argparse
import re
import sys

HEADER = """\
# ==============================================================================
# frer_eco_frozen.toml - Cells the arbiter ECO takes out, moves or adds as sinks
# ==============================================================================

# Written by flow/scripts/eco_frozen.py from the release 1.1 DEF and the ECO
# DEF (make eco-frozen); sign-off's rebuilt check holds it equal to a fresh
# copy.
"""

REASON = ("The ECO takes out the gates of the changed cones that no longer drive anything, "
          "with their hold cells and antenna diodes, and hangs each new register on a leaf of the "
          "core tree. Every other cell keeps its place, and the tree its cells.")

# Power ECO on release 1.2, which also resizes cells in place
POWER_HEADER = """\
# ==============================================================================
# frer_power_frozen.toml - Cells the power ECO takes out or resizes
# ==============================================================================

# Written by flow/scripts/eco_frozen.py --power from the release 1.2 DEF and
# the power ECO's DEF (make power-frozen); sign-off's rebuilt check holds it
# equal to a fresh copy.
"""

POWER_REASON = ("The ECO takes out hold cells that no hold check needs and gives combinational cells "
                "and buffers with spare setup slack a smaller size in place, which keeps their places. "
                "Every other cell keeps its place and master, and the trees their cells.")

# Receive FIFO and recovery ECO on release 1.3
FIX_HEADER = """\
# ==============================================================================
# frer_fix_frozen.toml - Cells the FIFO and recovery ECO takes out or adds
# ==============================================================================

# Written by flow/scripts/eco_frozen.py --fix from the release 1.3 DEF and the
# ECO DEF (make fix-frozen); sign-off's rebuilt check holds it equal to a
# fresh copy.
"""

FIX_REASON = ("The ECO takes out the gates of the changed cones that no longer drive anything, "
              "with their hold cells and antenna diodes, and hangs each new register on a leaf of "
              "its receive tree. Every other cell keeps its place, and the trees their cells.")

# Fill, taps and decaps are placed anew around the ECO's cells. Sign-off's
# placement check leaves antenna diodes out too, and fails a listed diode
# as a name that matches no change.
PHYSICAL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_\d+$")
FLOP     = re.compile(r"__(s?e?df|dl)[a-z]*_\d+$")


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    for entry in text[start:end].split(";")[1:]:
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, flags=re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        cells[name.replace("\\", "")] = (master, place.groups()[1:] if place else None)
    if not cells:
        sys.exit(f"eco_frozen: no components in {path}")
    return cells


# The table's own counts, in its comments, and its names must be those of
# the two DEFs, and a power ECO moves no cell
def check(path, groups, resized):
    text = open(path).read()
    problems = []
    if resized is not None:
        found = re.findall(r"^# (\d+) cells resized in place, not listed$", text, re.M)
        if len(found) != 1:
            problems.append("no single count of resized cells")
        elif int(found[0]) != len(resized):
            problems.append(f"{found[0]} cells resized by the table's comment, {len(resized)} by the DEFs")
        moved = dict(groups)["moved"]
        if moved:
            problems.append(f"{len(moved)} cells moved, first {moved[0]}")
    for title, names in groups:
        found = re.findall(rf"^  # (\d+) cells {re.escape(title)}$", text, re.M)
        if len(found) != 1 or int(found[0]) != len(names):
            problems.append(f"count of cells {title}: table {found}, DEFs {len(names)}")
    listed = re.findall(r'^  "([^"]+)",$', text, re.M)
    expected = [name for _, names in groups for name in names]
    if sorted(listed) != sorted(expected):
        problems.append(f"{len(set(listed) ^ set(expected))} names differ between the table and the DEFs")
    counts = ", ".join(f"{len(names)} {title}" for title, names in groups)
    if resized is not None:
        counts += f", {len(resized)} resized in place"
    if problems:
        for problem in problems:
            print(f"eco_frozen: {problem}")
        sys.exit(f"eco_frozen: FAIL, {path} does not match the DEFs ({counts})")
    print(f"eco_frozen: PASS, {path} matches the DEFs ({counts})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF of the release layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO")
    parser.add_argument("--output", help="frozen table to write")
    parser.add_argument("--check", help="frozen table whose counts and names must match the two DEFs")
    parser.add_argument("--power", action="store_true", help="list resized cells, with the power ECO's header")
    parser.add_argument("--fix", action="store_true", help="with the FIFO and recovery ECO's header")
    args = parser.parse_args()
    if bool(args.output) == bool(args.check):
        sys.exit("eco_frozen: FAIL, give exactly one of --output and --check")

    start = components(args.start)
    final = components(args.final)
    removed = []
    moved = []
    resized = []
    sinks = []
    for name, (master, place) in sorted(start.items()):
        if PHYSICAL.search(master):
            continue
        if name not in final:
            removed.append(name)
        elif final[name][1] != place:
            moved.append(name)
        elif args.power and final[name][0] != master:
            resized.append(name)
    for name, (master, place) in sorted(final.items()):
        if name not in start and FLOP.search(master):
            sinks.append(name)

    groups = [("taken out", removed), ("moved", moved), ("tree sinks added or taken out", sinks)]
    if args.check:
        check(args.check, groups, resized if args.power else None)
        return
    with open(args.output, "w") as out:
        out.write(POWER_HEADER if args.power else FIX_HEADER if args.fix else HEADER)
        out.write("\n[frozen]\n")
        out.write(f'start  = "{args.start}"\n')
        out.write('keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n')
        out.write(f'reason = "{POWER_REASON if args.power else FIX_REASON if args.fix else REASON}"\n')
        if args.power:
            # A resized cell keeps its place, so the placement check holds it
            # and it is no exception
            out.write(f"# {len(resized)} cells resized in place, not listed\n")
        out.write("except = [\n")
        for title, names in groups:
            out.write(f"  # {len(names)} cells {title}\n")
            for name in names:
                out.write(f'  "{name}",\n')
        out.write("]\n")
    print(f"eco_frozen: {len(removed)} cells taken out, {len(moved)} moved, {len(resized)} resized, "
          f"{len(sinks)} tree sinks changed")


if __name__ == "__main__":
    main()
