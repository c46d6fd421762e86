#!/usr/bin/env python3
# =============================================================================
# hold_census.py - Join the four hold census views into one table
# =============================================================================

# Joins the tables that scripts/hold_census.tcl writes for func and shift at
# ss_100C_1v60 and ff_n40C_1v95, checks them against the DEF and sign-off's
# worst hold, and prints the summaries. Columns of the census table, one row
# per cell of the set (cells on clock nets left out):
#   cell set master x y       as in the view tables (set: name, master, both)
#   area_um2 power_w          LEF area, sign-off's power at the workload
#   group_ss group_ff         launch and capture branch class, functional mode
#   feeder series_cells       cell of the set driving the input, cells in the
#                             series chain it belongs to
#   scan_link                 chain:position when the worst shift path at ss
#                             is a scan hop into SCD, else -
#   min_bypass                lowest bypass estimate over the views, or none
#   together                  margins (ns) at which the cell is kept in the
#                             set that can be removed together, or -
#   <view>_slack _delay _bypass _start _end _others
#                             per view (func_ss_100C_1v60, func_ff_n40C_1v95,
#                             shift_ss_100C_1v60, shift_ff_n40C_1v95): slack
#                             "none" when no constrained min path passes the
#                             cell, delay "-" when the cell has no arrival
# The exit status is 1 on a missing or malformed input, cell lists that
# differ, a cell without timing data in every view, or a worst slack more
# than 5 ps from sign-off's.

import argparse
import collections
import os
import re
import sys

VIEWS = ["func_ss_100C_1v60", "func_ff_n40C_1v95", "shift_ss_100C_1v60", "shift_ff_n40C_1v95"]
VIEW_COLUMNS = ["cell", "set", "master", "x", "y", "area", "feeder", "status", "slack", "delay",
                "bypass", "check", "start", "end", "others", "launch", "capture", "skew", "group"]
MARGINS = [0.00, 0.05, 0.10]
TOLERANCE = 0.005
DELAY_CELL = re.compile(r"__(dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_\d+$")
NO_FUNC_PATH = "no hold path in the functional mode (shift paths)"
NO_PATH = "no hold path in either mode"
GROUPS = [NO_FUNC_PATH, NO_PATH,
          "within one lane gate or west copy",
          "lane gate or west copy -> free register",
          "free register -> lane gate or west copy",
          "free -> free register",
          "input ports -> registers",
          "management registers among themselves",
          "other pairs"]


def fail(message):
    print(f"hold_census: FAIL, {message}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    return path


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_view(path):
    header = {"set": {}, "master": {}, "worst": []}
    rows = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# "):
                key = fields[0][2:]
                if key == "set":
                    header["set"][fields[1]] = int(fields[2])
                elif key == "master":
                    header["master"][fields[1]] = int(fields[2])
                elif key == "worst":
                    header["worst"].append((fields[1], fields[2], float(fields[3]), fields[4]))
                else:
                    header[key] = fields[1:]
                continue
            if fields[0] == "cell":
                if fields != VIEW_COLUMNS:
                    fail(f"{path}:{number}: columns {fields}")
                continue
            if len(fields) != len(VIEW_COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(VIEW_COLUMNS)}")
            row = dict(zip(VIEW_COLUMNS, fields))
            if row["status"] not in ("path", "none", "untimed", "clock"):
                fail(f"{path}:{number}: status {row['status']}")
            for key in ("slack", "delay", "bypass", "skew"):
                row[key] = None if row[key] == "-" else float(row[key])
            if row["status"] == "path" and (row["slack"] is None or row["delay"] is None):
                fail(f"{path}:{number}: path without slack or delay")
            row["others"] = [] if row["others"] == "-" else row["others"].split(",")
            rows[row["cell"]] = row
    if not header["worst"] or "view" not in header:
        fail(f"{path}: no view or worst slack lines")
    return header, rows


def read_def_cells(path):
    cells = {}
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = component.match(line)
            if match is None:
                continue
            name, master = match.groups()
            if name.startswith("hold") or DELAY_CELL.search(master):
                cells[name] = master
    if not cells:
        fail(f"{path}: no hold or delay cells in COMPONENTS")
    return cells


def read_power(path):
    power = {}
    with open(need(path)) as handle:
        columns = handle.readline().rstrip("\n").split("\t")
        if columns[:2] != ["instance", "cell"] or "total_w" not in columns:
            fail(f"{path}: columns {columns}")
        index = columns.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[index])
    return power


def read_signoff_worst(path):
    slacks = []
    removal = []
    group = None
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"Path Group: (\S+)", line)
            if match:
                group = match.group(1)
            match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                (removal if group == "asynchronous" else slacks).append(float(match.group(1)))
    if not slacks and not removal:
        fail(f"{path}: no slack lines")
    return min(slacks) if slacks else None, min(removal) if removal else None


def read_chains(path):
    previous = {}
    position = {}
    last = {}
    with open(need(path)) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] in ("#", "chain"):
                continue
            chain, index, kind, tree, name = fields[:5]
            name = name.replace("\\", "")
            if chain in last:
                previous[name] = last[chain]
            last[chain] = name
            position[name] = f"{chain}:{index}"
    if not position:
        fail(f"{path}: no chain members")
    return previous, position


# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def bypass(row):
    # No constrained min path in the view: no check needs the cell there
    return row["bypass"] if row["status"] == "path" else None


def min_bypass(cell, views):
    values = [bypass(views[view][cell]) for view in VIEWS if bypass(views[view][cell]) is not None]
    return min(values) if values else None


def individual(cells, views, margin):
    return [cell for cell in cells if all(bypass(views[view][cell]) is None or bypass(views[view][cell]) >= margin
                                          for view in VIEWS)]


# Cells removed together: each view's worst path of a cell loses the delays
# of every removed cell on it. The delay of another cell on that path is
# taken from its own worst path.
def joint(cells, views, margin):
    paths = collections.defaultdict(list)
    for view in VIEWS:
        for cell in cells:
            row = views[view][cell]
            if row["status"] != "path":
                continue
            members = [cell] + [other for other in row["others"] if other in views[view]]
            path = (view, row["slack"], members)
            for member in members:
                paths[member].append(path)
    order = sorted(individual(cells, views, margin),
                   key=lambda cell: -(min_bypass(cell, views) if min_bypass(cell, views) is not None else 1e9))
    removed = set()
    for cell in order:
        trial = removed | {cell}
        fits = True
        for view, slack, members in paths[cell]:
            delay = sum(views[view][member]["delay"] or 0.0 for member in members if member in trial)
            if slack - delay < margin:
                fits = False
                break
        if fits:
            removed.add(cell)
    return removed


def series_chains(cells, views):
    feeder = {cell: views[VIEWS[0]][cell]["feeder"] for cell in cells}
    parent = {cell: cell for cell in cells}

    def root(cell):
        while parent[cell] != cell:
            parent[cell] = parent[parent[cell]]
            cell = parent[cell]
        return cell

    for cell, source in feeder.items():
        if source != "-" and source in parent:
            parent[root(cell)] = root(source)
    members = collections.defaultdict(list)
    for cell in cells:
        members[root(cell)].append(cell)
    return {cell: len(members[root(cell)]) for cell in cells}, members


def stats(values):
    if not values:
        return "-"
    return f"{min(values):+.3f} to {max(values):+.3f} (mean {sum(values) / len(values):+.3f})"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the four view tables")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--signoff-timing", required=True, help="sign-off's timing folder")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the layout")
    parser.add_argument("--out", required=True, help="census table")
    args = parser.parse_args()

    views = {}
    headers = {}
    for view in VIEWS:
        headers[view], views[view] = read_view(os.path.join(args.views, f"{view}.tsv"))
    names = set(views[VIEWS[0]])
    for view in VIEWS[1:]:
        if set(views[view]) != names:
            fail(f"{view} lists other cells than {VIEWS[0]}")

    # Cells counted from the DEF text against the sessions' own count
    def_cells = read_def_cells(args.def_file)
    if set(def_cells) != names:
        fail(f"DEF has {len(def_cells)} hold or delay cells, the views {len(names)}")
    by_name = sorted(cell for cell in def_cells if cell.startswith("hold"))
    by_master = sorted(cell for cell, master in def_cells.items() if DELAY_CELL.search(master))

    power = read_power(args.power)
    previous, position = read_chains(args.chains)

    print(f"cells: {len(by_name)} named hold*, {len(by_master)} delay cells, {len(names)} in the union, "
          f"{len(set(by_name) & set(by_master))} in both")
    masters = collections.Counter(def_cells[cell] for cell in names)
    for master, count in sorted(masters.items()):
        named = sum(1 for cell in by_name if def_cells[cell] == master)
        print(f"  {master:36s} {count:5d}  ({named} named hold*)")
    prefixes = collections.Counter(re.sub(r"[\d_]+$", "", cell) for cell in names if not cell.startswith("hold"))
    print("  delay cells not named hold*: " + ", ".join(f"{prefix}* {count}" for prefix, count in sorted(prefixes.items())))

    clock_cells = sorted(cell for cell in names if views[VIEWS[0]][cell]["status"] == "clock")
    if clock_cells:
        print(f"  on clock nets, not analysed and not in the table: {', '.join(clock_cells)}")
    cells = sorted((cell for cell in names if cell not in clock_cells),
                   key=lambda cell: (not cell.startswith("hold"), cell))

    untimed = [cell for cell in cells if all(views[view][cell]["status"] == "untimed" for view in VIEWS)]
    if untimed:
        fail(f"{len(untimed)} cells without timing data in every view: {' '.join(untimed[:10])}")
    for view in VIEWS:
        partial = [cell for cell in cells if views[view][cell]["status"] == "untimed"]
        if partial:
            print(f"  {view}: {len(partial)} cells without arrival: {' '.join(partial[:10])}")
    missing_power = [cell for cell in cells if cell not in power]
    if missing_power:
        fail(f"{len(missing_power)} cells without sign-off power: {' '.join(missing_power[:10])}")

    # Worst min slack against sign-off's report
    print("\nworst min slack (ns): census / sign-off, hold and removal")
    mismatch = False
    for view in VIEWS:
        mode, corner = view.split("_", 1)
        signoff_hold, signoff_removal = read_signoff_worst(
            os.path.join(args.signoff_timing, mode, corner, "hold.rpt"))
        worst = headers[view]["worst"]
        hold = min((entry[2] for entry in worst if entry[0] == "hold"), default=None)
        removal = min((entry[2] for entry in worst if entry[0] == "removal"), default=None)
        line = f"  {view:20s} hold {hold:+.4f} / {signoff_hold:+.4f}"
        if abs(hold - signoff_hold) > TOLERANCE:
            mismatch = True
        if removal is not None or signoff_removal is not None:
            if removal is None or signoff_removal is None:
                mismatch = True
                line += f"   removal {removal} / {signoff_removal}"
            else:
                line += f"   removal {removal:+.4f} / {signoff_removal:+.4f}"
                if abs(removal - signoff_removal) > TOLERANCE:
                    mismatch = True
        overall = min(value for value in (hold, removal) if value is not None)
        line += f"   worst {overall:+.4f}"
        print(line)
    if mismatch:
        fail(f"worst slack differs from sign-off's by more than {TOLERANCE} ns")

    chain_size, chain_members = series_chains(cells, views)
    alone = {margin: individual(cells, views, margin) for margin in MARGINS}
    together = {margin: joint(cells, views, margin) for margin in MARGINS}

    # Census table
    columns = ["cell", "set", "master", "x", "y", "area_um2", "power_w", "group_ss", "group_ff", "feeder",
               "series_cells", "scan_link", "min_bypass", "together"]
    for view in VIEWS:
        columns += [f"{view}_{key}" for key in ("slack", "delay", "bypass", "start", "end", "others")]
    with open(args.out, "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for cell in cells:
            first = views[VIEWS[0]][cell]
            groups = {}
            for corner, view in (("ss", "func_ss_100C_1v60"), ("ff", "func_ff_n40C_1v95")):
                row = views[view][cell]
                shift = views["shift_" + view.split("_", 1)[1]][cell]
                if row["status"] == "path":
                    groups[corner] = row["group"]
                elif shift["status"] == "path":
                    groups[corner] = NO_FUNC_PATH
                else:
                    groups[corner] = NO_PATH
            link = "-"
            shift = views["shift_ss_100C_1v60"][cell]
            if shift["status"] == "path" and shift["end"].endswith("/SCD"):
                end = instance_of(shift["end"])
                if previous.get(end) == instance_of(shift["start"]):
                    link = position[end]
            lowest = min_bypass(cell, views)
            fields = [cell, first["set"], first["master"], first["x"], first["y"], first["area"],
                      f"{power[cell]:.4e}", groups["ss"], groups["ff"], first["feeder"], str(chain_size[cell]),
                      link, "none" if lowest is None else f"{lowest:.5f}",
                      ",".join(f"{margin:.2f}" for margin in MARGINS if cell in together[margin]) or "-"]
            for view in VIEWS:
                row = views[view][cell]
                if row["status"] == "path":
                    fields += [f"{row['slack']:.5f}", f"{row['delay']:.5f}", f"{row['bypass']:.5f}",
                               row["start"], row["end"], ",".join(row["others"]) or "-"]
                else:
                    delay = "-" if row["delay"] is None else f"{row['delay']:.5f}"
                    fields += ["none", delay, "none", "-", "-", "-"]
            handle.write("\t".join(fields) + "\n")
    print(f"\ntable: {args.out}, {len(cells)} rows, {len(columns)} columns")

    # Paths per view
    print("\nconstrained min path through the output, cells per view")
    for view in VIEWS:
        count = collections.Counter(views[view][cell]["status"] for cell in cells)
        checks = collections.Counter(views[view][cell]["check"] for cell in cells if views[view][cell]["status"] == "path")
        print(f"  {view:20s} path {count['path']:5d}  none {count['none']:5d}  untimed {count['untimed']:3d}"
              f"  ({', '.join(f'{key} {value}' for key, value in sorted(checks.items()))})")
    nowhere = [cell for cell in cells if all(views[view][cell]["status"] != "path" for view in VIEWS)]
    print(f"  no constrained min path in any view: {len(nowhere)}")

    # Groups by launch and capture branch
    for corner, view in (("ss_100C_1v60", "func_ss_100C_1v60"), ("ff_n40C_1v95", "func_ff_n40C_1v95")):
        print(f"\ngroups in the functional mode at {corner}: cells, endpoints, cells with a bypass"
              f" estimate of 0.05 ns or more in all four views, skew (ns)")
        removable = set(alone[0.05])
        table = collections.defaultdict(list)
        for cell in cells:
            row = views[view][cell]
            if row["status"] == "path":
                table[row["group"]].append(cell)
            elif views["shift_" + corner][cell]["status"] == "path":
                table[NO_FUNC_PATH].append(cell)
            else:
                table[NO_PATH].append(cell)
        for group in GROUPS + sorted(set(table) - set(GROUPS)):
            members = table.get(group, [])
            if not members:
                continue
            if group in (NO_FUNC_PATH, NO_PATH):
                ends = {views["shift_" + corner][cell]["end"] for cell in members}
                skews = []
            else:
                ends = {views[view][cell]["end"] for cell in members}
                skews = [views[view][cell]["skew"] for cell in members if views[view][cell]["skew"] is not None]
            kept = sum(1 for cell in members if cell in removable)
            print(f"  {group:50s} {len(members):5d} {len(ends):5d} {kept:5d}  {stats(skews)}")

    # Removable cells
    total_area = sum(float(views[VIEWS[0]][cell]["area"]) for cell in cells)
    total_power = sum(power[cell] for cell in cells)
    hold_cells = [cell for cell in cells if cell.startswith("hold")]
    print(f"\narea and power (sign-off's workload run): all {len(cells)} cells {total_area:.1f} um2, "
          f"{total_power * 1e3:.4f} mW; the {len(hold_cells)} named hold* "
          f"{sum(float(views[VIEWS[0]][cell]['area']) for cell in hold_cells):.1f} um2, "
          f"{sum(power[cell] for cell in hold_cells) * 1e3:.4f} mW")
    print("\nbypass estimate (slack minus own delay, load change ignored) at or above the margin in all four views;"
          "\na view without a constrained min path counts as met")
    def area_of(chosen):
        return sum(float(views[VIEWS[0]][cell]["area"]) for cell in chosen)

    def power_of(chosen):
        return sum(power[cell] for cell in chosen) * 1e3

    print(f"  {'margin':>6s} {'alone':>6s} {'hold*':>6s} {'um2':>8s} {'mW':>7s} {'together':>9s} {'um2':>8s} {'mW':>7s}")
    for margin in MARGINS:
        print(f"  {margin:6.2f} {len(alone[margin]):6d} {sum(1 for cell in alone[margin] if cell.startswith('hold')):6d} "
              f"{area_of(alone[margin]):8.1f} {power_of(alone[margin]):7.4f} {len(together[margin]):9d} "
              f"{area_of(together[margin]):8.1f} {power_of(together[margin]):7.4f}")
    limits = collections.Counter()
    for cell in cells:
        lowest = min_bypass(cell, views)
        if lowest is not None and lowest < 0.05:
            limits[next(view for view in VIEWS if bypass(views[view][cell]) == lowest)] += 1
    print("  cells under 0.05 ns, by the view of their lowest estimate: "
          + ", ".join(f"{view} {count}" for view, count in sorted(limits.items())))

    # Series chains
    sizes = collections.Counter(len(members) for members in chain_members.values())
    print("\ncells in series (one drives the next), chains by length: "
          + ", ".join(f"{size}: {count} chains" for size, count in sorted(sizes.items())))
    print(f"  cells in chains of two or more: {sum(size * count for size, count in sizes.items() if size > 1)}")
    for view in VIEWS:
        on_path = collections.Counter(1 + len(views[view][cell]["others"])
                                      for cell in cells if views[view][cell]["status"] == "path")
        print(f"  {view:20s} cells of the set on each cell's worst path: "
              + ", ".join(f"{size}: {count}" for size, count in sorted(on_path.items())))


if __name__ == "__main__":
    main()
