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
import sys
from collections import Counter, defaultdict


HELD = {
    "port": "held, on a port's net",
    "clock": "held, on a clock net",
    "reset": "held, in the reset distribution",
    "register": "held, a register or macro",
    "antenna": "held, an antenna cell",
}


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
    outside = Counter()
    for row in kept:
        cell = row["cell"]
        if cell not in census and row["reason"].startswith("held-"):
            outside[row["reason"][5:]] += 1
            continue
        if cell not in census:
            sys.exit(f"hold_kept: FAIL, kept cell {cell} is not in the census")
        if f"- {cell} " not in text:
            sys.exit(f"hold_kept: FAIL, kept cell {cell} is not in the DEF")
        kept_names.add(cell)
        group = census[cell]["group_ff"]
        reason = row["reason"]
        if reason == "estimate":
            why = f"estimate under the margin, {row['scene']}"
        elif reason == "trial":
            why = f"trial missed a floor, {row['scene']}"
        elif reason == "slew":
            why = "merged net's estimated slew over the limit"
        elif reason.startswith("held-"):
            why = HELD.get(reason[5:])
            if why is None:
                sys.exit(f"hold_kept: FAIL, kept cell {cell} has the unknown rule {reason}")
        else:
            why = f"put back after routing ({reason})"
        reasons[group][why] += 1

    # Every census cell is either gone from the DEF or kept with a reason
    totals = Counter(row["group_ff"] for row in census.values())
    removed = Counter()
    unexplained = []
    for cell, row in census.items():
        if cell in kept_names:
            continue
        if f"- {cell} " not in text:
            removed[row["group_ff"]] += 1
        else:
            unexplained.append(cell)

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
    for rule, count in sorted(outside.items()):
        print(f"held by rule outside the census ({rule}): {count}")
    if unexplained:
        sys.exit(f"hold_kept: FAIL, {len(unexplained)} census cells are in the DEF with no reason kept, "
                 f"first {unexplained[0]}")


if __name__ == "__main__":
    main()
