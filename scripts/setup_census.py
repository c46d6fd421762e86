#!/usr/bin/env python3
# =============================================================================
# setup_census.py - Smallest sizes of gates with setup slack to spare
# =============================================================================

import argparse
import bisect
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Setup slack that a resized cell must keep, and the share of the slew and
# capacitance limits that its estimate must stay under
SLACK_MARGIN_NS = 0.2
LIMIT_MARGIN    = 0.15
# Worst setup slack of a session against sign-off's, in ns
SLACK_TOLERANCE = 0.005
# Late derate of the cells, applied to the delay increase
LATE_DERATE     = 1.05

GATE_GROUPS = ("combinational", "repeater", "hold", "delay")
TABLES      = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


def fail(message):
    print(f"setup_census: FAIL, {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def read_liberty(path):
    cells = {}
    stack = []
    cell = pin = arc = table = None
    collecting = None
    for line in open(path):
        if collecting is not None:
            collecting.append(line)
            if ");" in line:
                table["values"] = numbers("".join(collecting).split("(", 1)[1])
                collecting = None
            continue
        stripped = line.strip()
        found = re.match(r"(\w+)\s*\((.*)\)\s*\{$", stripped)
        if found:
            group, name = found.group(1), found.group(2).split(",")[0].strip().strip('"')
            stack.append(group)
            if group == "cell":
                cell = cells[name] = {"area": None, "pins": {}}
            elif group == "pin" and cell is not None and len(stack) == 3:
                pin = cell["pins"][name] = {"arcs": []}
            elif group == "timing" and pin is not None:
                arc = {"related": None, "type": "combinational"}
                pin["arcs"].append(arc)
            elif group in TABLES and arc is not None and stack[-2] == "timing":
                table = arc[group] = {"index_1": [0.0], "index_2": [0.0], "values": []}
            continue
        if stripped.startswith("}"):
            group = stack.pop() if stack else None
            if group == "cell":
                cell = None
            elif group == "pin":
                pin = None
            elif group == "timing":
                arc = None
            continue
        if not stack:
            continue
        current = stack[-1]
        found = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
        if found:
            key, value = found.groups()
            if current == "cell" and key == "area":
                cell["area"] = float(value)
            elif current == "pin" and pin is not None and key in ("direction", "function"):
                pin[key] = value
            elif current == "pin" and pin is not None and key in ("capacitance", "max_capacitance", "max_transition"):
                pin[key] = float(value)
            elif current == "timing" and arc is not None and key == "related_pin":
                arc["related"] = value
            elif current == "timing" and arc is not None and key == "timing_type":
                arc["type"] = value
            continue
        if current in TABLES and arc is not None and stack[-2] == "timing":
            if stripped.startswith("index_1") or stripped.startswith("index_2"):
                table[stripped[:7]] = numbers(stripped[8:])
            elif stripped.startswith("values"):
                collecting = [stripped]
                if ");" in stripped:
                    table["values"] = numbers(stripped.split("(", 1)[1])
                    collecting = None
    return cells


# Bilinear in input slew and load, extrapolated from the edge segments
def lookup(table, slew, load):
    rows, columns, values = table["index_1"], table["index_2"], table["values"]
    if len(values) == 1:
        return values[0]

    def segment(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
        return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])

    low_row, high_row, row_share = segment(rows, slew)
    low_column, high_column, column_share = segment(columns, load)
    width = len(columns)

    def at(row, column):
        return values[row * width + column]

    low = at(low_row, low_column) + column_share * (at(low_row, high_column) - at(low_row, low_column))
    high = at(high_row, low_column) + column_share * (at(high_row, high_column) - at(high_row, low_column))
    return low + row_share * (high - low)


def stem(master):
    return re.sub(r"_\d+$", "", master)


def signature(cell):
    return tuple(sorted((name, pin.get("direction"), pin.get("function", ""))
                        for name, pin in cell["pins"].items()))


# Sizes of the same stem and the same pins and functions, smallest first
def sizes_of(cells):
    families = defaultdict(list)
    for name, cell in cells.items():
        if cell["area"] is not None:
            families[(stem(name), signature(cell))].append(name)
    sizes = {}
    for names in families.values():
        names.sort(key=lambda name: (cells[name]["area"], int(re.search(r"_(\d+)$", name).group(1))
                                     if re.search(r"_(\d+)$", name) else 0))
        for name in names:
            sizes[name] = names
    return sizes


# Worst rise or fall of an arc's delay and output slew at a point
def arc_figures(arc, slew, load):
    delays = [lookup(arc[name], slew, load) for name in ("cell_rise", "cell_fall") if name in arc]
    slews = [lookup(arc[name], slew, load) for name in ("rise_transition", "fall_transition") if name in arc]
    return (max(delays) if delays else 0.0), (max(slews) if slews else 0.0)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_groups(path):
    groups = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["instance", "master", "group", "unit"]:
            fail(f"{path} has an unexpected header")
        columns = {name: index for index, name in enumerate(header)}
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            groups[fields[0]] = {
                "master": fields[1], "group": fields[2], "area": float(fields[columns["area_um2"]]),
                "internal": float(fields[columns["internal_w"]]),
                "switching": float(fields[columns["switching_w"]]),
                "leakage": float(fields[columns["leakage_w"]]),
            }
    return groups


def value(text):
    if text in ("-", ""):
        return None
    if text.upper() in ("INF", "1E+30", "1.0E+30"):
        return float("inf")
    return float(text)


def read_cells(path):
    pins = defaultdict(list)
    worst = corner = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                found = re.search(r"corner (\S+) worst_setup_slack_ns (\S+)", line)
                if found:
                    corner, worst = found.group(1), float(found.group(2))
                continue
            if line.startswith("instance\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 9:
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                slews = {}
                upstream = {}
                for item in fields[8].split():
                    name, text = item.split("=", 1)
                    slew, cap, driver = text.split(":", 2)
                    slews[name] = value(slew)
                    upstream[name] = (float(cap), driver)
                pins[fields[0]].append({
                    "master": fields[1], "pin": fields[2], "slack": value(fields[3]),
                    "slew": value(fields[4]), "load_slew": value(fields[5]),
                    "cap": float(fields[6]), "fanout": int(fields[7]), "inputs": slews,
                    "upstream": upstream,
                })
            except ValueError:
                fail(f"{path} line {number} does not parse")
    if worst is None:
        fail(f"{path} gives no corner and worst setup slack")
    return pins, corner, worst


def signoff_worst(path, mode, corner):
    key = f"setup_slack_{mode}_{corner}_ns"
    figures = json.load(open(path)).get("figures", {})
    if key not in figures:
        fail(f"{path} has no figure {key}")
    return figures[key]


def sdc_limits(path):
    limits = {"slew": float("inf"), "cap": float("inf")}
    for line in open(path):
        found = re.match(r"set_max_transition\s+(\S+)\s+\[current_design\]", line)
        if found:
            limits["slew"] = float(found.group(1))
        found = re.match(r"set_max_capacitance\s+(\S+)\s+\[current_design\]", line)
        if found:
            limits["cap"] = float(found.group(1)) * 1e3
    return limits


def pairs(items, what):
    found = {}
    for item in items:
        if "=" not in item:
            fail(f"{what} {item} is not MODE=PATH")
        mode, path = item.split("=", 1)
        found[mode] = path
    return found


# -----------------------------------------------------------------------------
# Estimate
# -----------------------------------------------------------------------------

# Table estimate of a resize at the pin's present load and input slews
def estimate(rows, master, candidate, cells, limits):
    est_slews = []
    increases = []
    cap_limits = []
    reasons = []
    for row in rows:
        if row["slew"] is None:
            continue
        old_pin = cells[master]["pins"][row["pin"]]
        new_pin = cells[candidate]["pins"][row["pin"]]
        load = row["cap"] * 1e-3
        old_slew = new_slew = 0.0
        increase = 0.0
        for old_arc in old_pin["arcs"]:
            if not old_arc["type"].startswith("combinational"):
                continue
            new_arc = next((arc for arc in new_pin["arcs"] if arc["related"] == old_arc["related"]
                            and arc["type"] == old_arc["type"]), None)
            if new_arc is None:
                fail(f"{candidate} has no arc {old_arc['related']} -> {row['pin']}")
            slew = row["inputs"].get(old_arc["related"])
            if slew is None or slew == float("inf"):
                continue
            old_delay, old_output = arc_figures(old_arc, slew, load)
            new_delay, new_output = arc_figures(new_arc, slew, load)
            old_slew = max(old_slew, old_output)
            new_slew = max(new_slew, new_output)
            increase = max(increase, new_delay - old_delay)
        # The wire's share of the slew at the worst load stays as it is
        est_slews.append(row["load_slew"] + new_slew - old_slew)
        increases.append(increase)
        cap_limit = min(new_pin.get("max_capacitance", float("inf")) * 1e3, limits["cap"])
        cap_limits.append(cap_limit)
        slew_limit = min(new_pin.get("max_transition", float("inf")), limits["slew"])
        if est_slews[-1] > (1.0 - LIMIT_MARGIN) * slew_limit and "slew" not in reasons:
            reasons.append("slew")
        if row["cap"] > (1.0 - LIMIT_MARGIN) * cap_limit and "cap" not in reasons:
            reasons.append("cap")
    if not est_slews:
        return None, None, None, reasons
    return max(est_slews), max(increases), min(cap_limits), reasons


def judge(rows, group, cells, sizes, limits):
    master = rows[0]["master"]
    candidate = sizes[master][0]
    # A size of the same area (o21ai_0 beside o21ai_1) saves nothing
    if cells[candidate]["area"] >= cells[master]["area"]:
        candidate = master
    slacks = [row["slack"] for row in rows if row["slack"] is not None]
    record = {
        "master": master, "candidate": candidate, "group": group, "passing": "-",
        "slack": min(slacks) if slacks else None,
        "slew": max((row["slew"] or 0.0) for row in rows),
        "load_slew": max((row["load_slew"] or 0.0) for row in rows),
        "cap": max(row["cap"] for row in rows),
        "fanout": sum(row["fanout"] for row in rows),
        "est_slew": None, "cap_limit": None, "delay_increase": None, "reasons": [],
        "upstream": rows[0]["upstream"],
    }
    if candidate == master:
        record["verdict"] = "smallest"
        return record
    if group in ("hold", "delay"):
        record["verdict"] = "not"
        record["reasons"].append("hold or delay cell")
        return record

    est_slew, increase, cap_limit, reasons = estimate(rows, master, candidate, cells, limits)
    record.update(est_slew=est_slew, delay_increase=increase, cap_limit=cap_limit, reasons=reasons)
    slack_short = record["slack"] is not None and record["slack"] < SLACK_MARGIN_NS
    if slack_short:
        record["reasons"].insert(0, "slack")
    record["verdict"] = "not" if record["reasons"] else "downsizable"

    # Failing the smallest, the smallest size between it and the master
    # that passes
    if record["reasons"] and not slack_short:
        for size in sizes[master][1:]:
            if cells[size]["area"] >= cells[master]["area"]:
                break
            if not estimate(rows, master, size, cells, limits)[3]:
                record["passing"] = size
                break
    elif not record["reasons"]:
        record["passing"] = candidate
    return record


def census(pins, groups, cells, sizes, limits):
    unknown = sorted(inst for inst in pins if inst not in groups)
    if unknown:
        fail(f"{len(unknown)} cells of the session are not in the groups, first {unknown[:3]}")
    records = {}
    for inst, info in groups.items():
        if info["group"] not in GATE_GROUPS:
            continue
        if inst not in pins:
            fail(f"{inst} ({info['master']}) is missing from the session's cells")
        rows = pins[inst]
        if rows[0]["master"] not in sizes:
            fail(f"{rows[0]['master']} is not in the Liberty view")
        records[inst] = judge(rows, info["group"], cells, sizes, limits)
    return records


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def text(number, digits):
    if number is None:
        return "-"
    if number == float("inf"):
        return "INF"
    return f"{number:.{digits}f}"


def write_tsv(path, records):
    with open(path, "w") as handle:
        handle.write("instance\tmaster\tcandidate\tslack_ns\tslew_ns\tcap_ff\tfanout\tverdict\treason\t"
                     "load_slew_ns\test_slew_ns\tcap_limit_ff\tdelay_increase_ns\tpassing_size\tgroup\n")
        for inst in sorted(records):
            record = records[inst]
            handle.write("\t".join([
                inst, record["master"], record["candidate"], text(record["slack"], 4),
                text(record["slew"], 4), text(record["cap"], 2), str(record["fanout"]), record["verdict"],
                ",".join(record["reasons"]) or "-", text(record["load_slew"], 4),
                text(record["est_slew"], 4), text(record["cap_limit"], 2),
                text(record["delay_increase"], 4), record["passing"], record["group"]]) + "\n")


def table(rows, header, formats):
    widths = [max(len(header[column]), *(len(formats[column].format(row[column])) for row in rows))
              for column in range(len(header))]
    lines = ["  ".join(title.rjust(width) if column else title.ljust(width)
                       for column, (title, width) in enumerate(zip(header, widths)))]
    for row in rows:
        lines.append("  ".join(formats[column].format(item).rjust(width) if column
                               else formats[column].format(item).ljust(width)
                               for column, (item, width) in enumerate(zip(row, widths))))
    return "\n".join(lines)


# Saving of a resize: the cell's area, its internal and leakage power scaled
# by the area ratio, and the switching power of each driving net scaled by
# the share of the net's capacitance that the smaller input pin gives back
def saving(inst, record, groups, cells, target=None):
    info = groups[inst]
    target = target or record["candidate"]
    ratio = cells[target]["area"] / cells[record["master"]]["area"]
    area = info["area"] * (1.0 - ratio)
    power = (info["internal"] + info["leakage"]) * (1.0 - ratio) * 1e3
    switching = 0.0
    for pin, (net_cap, driver) in record["upstream"].items():
        if driver not in groups or net_cap <= 0:
            continue
        given_back = (cells[record["master"]]["pins"][pin].get("capacitance", 0.0)
                      - cells[target]["pins"][pin].get("capacitance", 0.0)) * 1e3
        switching += groups[driver]["switching"] * given_back / net_cap * 1e3
    return area, power, switching


def savings(instances, records, groups, cells, between=False):
    totals = [len(instances), 0.0, 0.0, 0.0]
    for inst in instances:
        target = records[inst]["passing"] if between else None
        for index, amount in enumerate(saving(inst, records[inst], groups, cells, target), 1):
            totals[index] += amount
    return totals


def summary(title, records, groups, cells, strict):
    lines = [title]
    verdicts = defaultdict(lambda: [0, 0.0, 0.0])
    for inst, record in records.items():
        entry = verdicts[record["verdict"]]
        entry[0] += 1
        entry[1] += groups[inst]["area"]
        entry[2] += (groups[inst]["internal"] + groups[inst]["switching"] + groups[inst]["leakage"]) * 1e3
    rows = [[verdict, *verdicts[verdict]] for verdict in ("smallest", "downsizable", "not")]
    rows.append(["total", *[sum(row[column] for row in rows) for column in (1, 2, 3)]])
    lines.append(table(rows, ["verdict", "cells", "area_um2", "power_mW"], ["{}", "{:d}", "{:.1f}", "{:.3f}"]))

    reasons = defaultdict(int)
    for record in records.values():
        if record["verdict"] == "not":
            reasons["+".join(record["reasons"])] += 1
    lines.append("not downsizable, by reason: "
                 + ", ".join(f"{reason} {count}" for reason, count in sorted(reasons.items())))

    families = defaultdict(lambda: [0, 0.0, 0, 0, 0, 0.0, 0.0, 0.0])
    for inst, record in records.items():
        entry = families[stem(record["master"]).replace("sky130_fd_sc_hd__", "")]
        entry[0] += 1
        entry[1] += groups[inst]["area"]
        entry[{"smallest": 2, "downsizable": 3, "not": 4}[record["verdict"]]] += 1
        if record["verdict"] == "downsizable":
            for index, amount in enumerate(saving(inst, record, groups, cells), 5):
                entry[index] += amount
    rows = sorted(([family, *entry] for family, entry in families.items()), key=lambda row: (-row[6], row[0]))
    rows.append(["total", *[sum(row[column] for row in rows) for column in range(1, 9)]])
    lines.append(table(rows, ["family", "cells", "area_um2", "smallest", "downsizable", "not",
                              "area_saved_um2", "int+leak_saved_mW", "switching_saved_mW"],
                       ["{}", "{:d}", "{:.1f}", "{:d}", "{:d}", "{:d}", "{:.1f}", "{:.4f}", "{:.4f}"]))

    downsizable = [inst for inst, record in records.items() if record["verdict"] == "downsizable"]
    kept = [inst for inst in downsizable if strict(inst)]
    between = [inst for inst, record in records.items() if record["verdict"] == "not" and record["passing"] != "-"]
    rows = [
        ["to the smallest size", *savings(downsizable, records, groups, cells)],
        ["  of these, keeping the margin after their own delay", *savings(kept, records, groups, cells)],
        ["to a size between, failing the smallest", *savings(between, records, groups, cells, True)],
    ]
    lines.append(table(rows, ["resize", "cells", "area_saved_um2", "int+leak_saved_mW", "switching_saved_mW"],
                       ["{}", "{:d}", "{:.1f}", "{:.4f}", "{:.4f}"]))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", required=True, help="MODE=cells file of setup_census.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=SDC that sign-off applied at the corner")
    parser.add_argument("--kept", nargs="*", default=[], help="MODE=resizes kept by the trial in setup_census.tcl")
    parser.add_argument("--groups", required=True, help="groups.tsv of power_census.py")
    parser.add_argument("--liberty", required=True, help="Liberty of the corner")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    cell_files = pairs(args.cells, "--cells")
    sdc_files = pairs(args.sdc, "--sdc")
    if set(cell_files) != set(sdc_files):
        fail("--cells and --sdc name different modes")

    cells = read_liberty(args.liberty)
    sizes = sizes_of(cells)
    groups = read_groups(args.groups)
    args.output.mkdir(parents=True, exist_ok=True)

    reports = []
    by_mode = {}
    for mode, path in cell_files.items():
        pins, corner, worst = read_cells(path)
        reference = signoff_worst(args.signoff, mode, corner)
        agree = abs(worst - reference) <= SLACK_TOLERANCE
        reports.append(f"{mode}: worst setup slack at {corner} {worst:.4f} ns, sign-off {reference:.4f} ns, "
                       f"{'ok' if agree else 'MISMATCH'}")
        if not agree:
            fail(f"{mode} session disagrees with sign-off by {1e3 * abs(worst - reference):.1f} ps")
        limits = sdc_limits(sdc_files[mode])
        reports.append(f"{mode}: limits from {sdc_files[mode]}: slew {limits['slew']} ns, "
                       f"capacitance {'Liberty only' if limits['cap'] == float('inf') else limits['cap']}")

        # Model against the session: the master's own table slew at the pin's
        # input slews and load, next to the slew the session read
        errors = []
        for inst, rows in pins.items():
            if groups.get(inst, {}).get("group") not in GATE_GROUPS or rows[0]["master"] not in cells:
                continue
            for row in rows:
                if row["slew"] is None or row["cap"] <= 0:
                    continue
                modelled = 0.0
                for arc in cells[row["master"]]["pins"][row["pin"]]["arcs"]:
                    slew = row["inputs"].get(arc["related"])
                    if slew is not None and slew != float("inf") and arc["type"].startswith("combinational"):
                        modelled = max(modelled, arc_figures(arc, slew, row["cap"] * 1e-3)[1])
                if modelled > 0:
                    errors.append(modelled - row["slew"])
        errors.sort()
        if errors:
            reports.append(f"{mode}: table slew less session slew over {len(errors)} pins: median "
                           f"{errors[len(errors) // 2] * 1e3:+.1f} ps, 5 % {errors[len(errors) // 20] * 1e3:+.1f} ps, "
                           f"95 % {errors[len(errors) * 19 // 20] * 1e3:+.1f} ps")

        records = census(pins, groups, cells, sizes, limits)
        by_mode[mode] = records
        write_tsv(args.output / f"setup_{mode}.tsv", records)
        reports.append("")
        reports.append(summary(f"{mode} at {corner}", records, groups, cells,
                               lambda inst, records=records: records[inst]["slack"] is None
                               or records[inst]["slack"] - LATE_DERATE * (records[inst]["delay_increase"] or 0.0)
                               >= SLACK_MARGIN_NS))
        reports.append("")

    # A resize must hold in every mode
    modes = sorted(by_mode)
    both = {}
    for inst, record in by_mode[modes[0]].items():
        merged = dict(record)
        verdicts = {by_mode[mode][inst]["verdict"] for mode in modes}
        if verdicts == {"smallest"}:
            merged["verdict"] = "smallest"
        elif verdicts == {"downsizable"}:
            merged["verdict"] = "downsizable"
        else:
            merged["verdict"] = "not"
            merged["reasons"] = sorted({reason for mode in modes for reason in by_mode[mode][inst]["reasons"]})
        passing = [by_mode[mode][inst]["passing"] for mode in modes]
        merged["passing"] = "-" if "-" in passing else max(passing, key=lambda name: cells[name]["area"])
        slacks = [by_mode[mode][inst]["slack"] for mode in modes if by_mode[mode][inst]["slack"] is not None]
        merged["slack"] = min(slacks) if slacks else None
        increases = [by_mode[mode][inst]["delay_increase"] for mode in modes
                     if by_mode[mode][inst]["delay_increase"] is not None]
        merged["delay_increase"] = max(increases) if increases else None
        both[inst] = merged
    reports.append(summary(f"every mode ({', '.join(modes)})", both, groups, cells,
                           lambda inst: both[inst]["slack"] is None
                           or both[inst]["slack"] - LATE_DERATE * (both[inst]["delay_increase"] or 0.0)
                           >= SLACK_MARGIN_NS))
    downsizable = [inst for inst, record in both.items() if record["verdict"] == "downsizable"]
    between = [inst for inst, record in both.items() if record["verdict"] == "not" and record["passing"] != "-"]
    count, area, power, switching = savings(downsizable, both, groups, cells)
    reports.append(f"\nevery mode: {count} cells downsizable to the smallest size, {area:.1f} um2 of cell area, "
                   f"an estimated {power:.4f} mW of internal and leakage power and {switching:.4f} mW of "
                   f"switching power")
    count, area, power, switching = savings(between, both, groups, cells, True)
    reports.append(f"every mode: {count} more to a size between, {area:.1f} um2, {power:.4f} mW and "
                   f"{switching:.4f} mW")
    # Resizes for the trial in setup_census.tcl: to the smallest size first,
    # then to a size between
    with open(args.output / "resize.tsv", "w") as handle:
        handle.write("instance\tmaster\tsize\tstep\n")
        for step in ("smallest", "between"):
            for inst in sorted(both):
                record = both[inst]
                if step == "smallest" and record["verdict"] == "downsizable":
                    handle.write(f"{inst}\t{record['master']}\t{record['candidate']}\t{step}\n")
                elif step == "between" and record["verdict"] == "not" and record["passing"] != "-":
                    handle.write(f"{inst}\t{record['master']}\t{record['passing']}\t{step}\n")
    # Resizes that the trial kept in every mode
    kept_files = pairs(args.kept, "--kept")
    if kept_files:
        if set(kept_files) != set(cell_files):
            fail("--kept names other modes than --cells")
        kept = None
        for mode, path in kept_files.items():
            sizes_kept = {}
            with open(path) as handle:
                if handle.readline().split("\t")[:3] != ["instance", "master", "size"]:
                    fail(f"{path} has an unexpected header")
                for line in handle:
                    name, master, size, step = line.rstrip("\n").split("\t")
                    if name not in both or both[name]["master"] != master:
                        fail(f"{path} names {name} ({master}), which the census does not hold")
                    sizes_kept[name] = (size, step)
            kept = sizes_kept if kept is None else {name: entry for name, entry in kept.items()
                                                     if sizes_kept.get(name) == entry}
        rows = []
        for step in ("smallest", "between"):
            totals = [0, 0.0, 0.0, 0.0]
            for name, (size, entry_step) in kept.items():
                if entry_step != step:
                    continue
                totals[0] += 1
                for index, amount in enumerate(saving(name, both[name], groups, cells, size), 1):
                    totals[index] += amount
            rows.append([f"to the {'smallest size' if step == 'smallest' else 'size between'}", *totals])
        rows.append(["total", *[sum(row[column] for row in rows) for column in range(1, 5)]])
        reports.append(f"\nresizes kept by the trial in every mode ({', '.join(sorted(kept_files))})")
        reports.append(table(rows, ["resize", "cells", "area_saved_um2", "int+leak_saved_mW", "switching_saved_mW"],
                             ["{}", "{:d}", "{:.1f}", "{:.4f}", "{:.4f}"]))

    output = "\n".join(reports)
    print(output)
    (args.output / "setup_census.txt").write_text(output + "\n")
    print("setup_census: PASS")


if __name__ == "__main__":
    main()
