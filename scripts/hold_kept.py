#!/usr/bin/env python3
# =============================================================================
# hold_kept.py - Hold cells the power ECO kept, by census group
# =============================================================================

# Joins the power ECO's table of kept hold cells (hold_kept.tsv) with the
# census of the release 1.2 layout (hold_census.tsv), and counts the kept and
# removed cells of each census group by the reason and the view that kept
# them. Every kept cell must be in the census, or the script fails.

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kept", required=True, help="hold_kept.tsv of the power ECO")
    parser.add_argument("--census", required=True, help="hold_census.tsv of the release 1.2 layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the power ECO")
    args = parser.parse_args()

    census = {row["cell"]: row for row in csv.DictReader(open(args.census), delimiter="\t")}
    kept = list(csv.DictReader(open(args.kept), delimiter="\t"))
    if not census or not kept:
        sys.exit("hold_kept: FAIL, an empty table")
    text = open(args.def_file).read()
    if "\nCOMPONENTS " not in text:
        sys.exit("hold_kept: FAIL, no COMPONENTS in the DEF")

    kept_names = set()
    reasons = defaultdict(Counter)
    for row in kept:
        cell = row["cell"]
        if cell not in census:
            sys.exit(f"hold_kept: FAIL, kept cell {cell} is not in the census")
        if f"- {cell} " not in text:
            sys.exit(f"hold_kept: FAIL, kept cell {cell} is not in the DEF")
        kept_names.add(cell)
        group = census[cell]["group_ff"]
        if row["reason"] == "estimate":
            why = f"estimate under the margin, {row['scene']}"
        elif row["reason"] == "trial":
            why = f"trial missed a floor, {row['scene']}"
        else:
            why = f"put back after routing ({row['reason']})"
        reasons[group][why] += 1

    # Cells that the ECO held by rule are in neither list: those on a port's
    # net, and those on a net into an SRAM or already near the slew limit
    port_cells = set()
    sram_cells = set()
    start = text.index("\nNETS ")
    for entry in text[start:text.index("\nEND NETS", start)].split(";"):
        head = entry.split("+ ROUTED")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        cells = {inst.replace("\\", "") for inst, pin in pins}
        if "PIN" in cells:
            port_cells |= cells
        if any(".u_macro" in cell for cell in cells):
            sram_cells |= cells

    totals = Counter(row["group_ff"] for row in census.values())
    removed = Counter()
    for cell, row in census.items():
        if cell in kept_names:
            continue
        if f"- {cell} " not in text:
            removed[row["group_ff"]] += 1
        elif cell.startswith(("input", "output")):
            continue
        elif cell in port_cells:
            reasons[row["group_ff"]]["held, on a port's net"] += 1
        elif cell in sram_cells:
            reasons[row["group_ff"]]["held, on a net into an SRAM"] += 1
        else:
            reasons[row["group_ff"]]["held, near the slew limit at the start"] += 1

    # Port buffers that hold repair made delay cells are in the census, but
    # the ECO leaves port cells as they are
    print(f"{'group (census, ff_n40C_1v95)':52s} {'cells':>6s} {'removed':>8s} {'kept':>6s} {'ports':>6s}  reasons kept")
    for group, total in totals.most_common():
        count = sum(reasons[group].values())
        why = ", ".join(f"{reason} {number}" for reason, number in reasons[group].most_common())
        print(f"{group:52s} {total:6d} {removed[group]:8d} {count:6d} {total - removed[group] - count:6d}  {why}")
    held = sum(sum(counts.values()) for counts in reasons.values())
    left = sum(totals.values()) - sum(removed.values()) - held
    print(f"{'total':52s} {sum(totals.values()):6d} {sum(removed.values()):8d} {held:6d} {left:6d}")


if __name__ == "__main__":
    main()
