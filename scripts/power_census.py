#!/usr/bin/env python3
# =============================================================================
# power_census.py - Sign-off power by cell group and RTL unit
# =============================================================================

import argparse
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

SRAM         = re.compile(r"^sky130_sram_")
PHYSICAL     = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)_\d+$")
DELAY        = re.compile(r"__(dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_\d+$")
REPEATER     = re.compile(r"__(buf|bufbuf|clkbuf|inv|bufinv|clkinv|clkinvlp)_\d+$")
PORT_UNIT    = re.compile(r"^g_port\[\d+\]$")

# Groups in the order of the table
GROUPS = [
    ("sram",          "SRAMs"),
    ("clock_tree",    "clock trees"),
    ("register",      "registers (flip-flops, lockup latches)"),
    ("clock_gate",    "clock gates"),
    ("hold",          "hold cells (named hold*)"),
    ("delay",         "other delay cells off clock nets"),
    ("repeater",      "buffers and inverters"),
    ("combinational", "other combinational cells"),
    ("physical",      "fill, tap, decap, diode"),
]

# The sums are held to sign-off's unrounded figures within 1 uW
TOLERANCE_MW = 0.001


def fail(message):
    print(f"power_census: FAIL, {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Library views
# -----------------------------------------------------------------------------

def read_lef(paths):
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                directions[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, directions


# Sequential kind of each cell and its clock pins. A clock gate passes the
# clock from its clock pin to its output, and any other sequential cell ends it.
def read_liberty(paths):
    kinds = {}
    clock_pins = defaultdict(set)
    for path in paths:
        cell = pin = None
        for line in open(path):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell, pin = found.group(1), None
                kinds.setdefault(cell, "combinational")
                continue
            if cell is None:
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                kinds[cell] = "clock_gate"
            elif re.match(r"\s*(ff|ff_bank)\s*\(", line) and kinds[cell] != "clock_gate":
                kinds[cell] = "flop"
            elif re.match(r"\s*(latch|latch_bank)\s*\(", line) and kinds[cell] != "clock_gate":
                kinds[cell] = "latch"
            elif re.match(r"\s*memory\s*\(", line):
                kinds[cell] = "macro"
            elif pin and re.match(r"\s*clock\s*:\s*\"?true\"?", line):
                clock_pins[cell].add(pin)
    return kinds, clock_pins


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def read_def(path):
    masters = {}
    nets = {}
    ports = {}
    section = None
    statement = []
    net = None
    connecting = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS", "PINS"):
            section = None
            continue
        if words[0] in ("COMPONENTS", "NETS", "PINS") and len(words) == 3:
            section = words[0]
            continue
        if section == "COMPONENTS":
            statement += words
            if statement[-1] == ";":
                masters[statement[1].replace("\\", "")] = statement[2]
                statement = []
        elif section == "PINS":
            statement += words
            if statement[-1] == ";":
                name = statement[1].replace("\\", "")
                direction = statement[statement.index("DIRECTION") + 1].lower() if "DIRECTION" in statement else "input"
                ports[name] = direction
                statement = []
        elif section == "NETS":
            if words[0] == "-":
                net = words[1].replace("\\", "")
                nets[net] = []
                connecting = True
                words = words[2:]
            if not connecting:
                continue
            index = 0
            while index < len(words):
                if words[index] in ("+", ";"):
                    connecting = False
                    break
                if words[index] == "(":
                    nets[net].append((words[index + 1].replace("\\", ""), words[index + 2]))
                    index += 4
                else:
                    index += 1
    return masters, nets, ports


def hierarchy(name):
    parts = []
    depth = 0
    current = ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    return parts


# RTL unit of a named register or macro: the first level of the hierarchy, or
# the first two below a port's generate block
def unit_of(name):
    parts = hierarchy(name)
    if not parts:
        return "(top level)"
    if PORT_UNIT.match(parts[0]) and len(parts) > 1:
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------

# A clock net is reached forward from a clock port through combinational cells
# and clock gates, and leads backward to a clock pin. Both walks are needed,
# because the forward one alone takes in logic that uses a clock as data and
# the backward one alone the select logic of the clock muxes.
def clock_nets(design, clock_ports):
    masters, nets, kinds, clock_pins, directions = design
    pin_net = {}
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            if inst != "PIN" and directions.get(masters[inst], {}).get(pin) == "output":
                drivers[net] = (inst, pin)

    def output_nets(inst):
        return [pin_net[(inst, pin)] for pin, direction in directions[masters[inst]].items()
                if direction == "output" and (inst, pin) in pin_net]

    forward = set()
    frontier = [pin_net[("PIN", port)] for port in clock_ports if ("PIN", port) in pin_net]
    while frontier:
        net = frontier.pop()
        if net in forward:
            continue
        forward.add(net)
        for inst, pin in nets[net]:
            if inst == "PIN" or directions[masters[inst]].get(pin) != "input":
                continue
            kind = kinds.get(masters[inst], "physical")
            if kind == "combinational" or (kind == "clock_gate" and pin in clock_pins[masters[inst]]):
                frontier += output_nets(inst)

    backward = set()
    frontier = [pin_net[(inst, pin)] for inst, master in masters.items()
                for pin in clock_pins.get(master, ()) if (inst, pin) in pin_net]
    while frontier:
        net = frontier.pop()
        if net in backward:
            continue
        backward.add(net)
        if net not in drivers:
            continue
        inst, _ = drivers[net]
        master = masters[inst]
        kind = kinds.get(master, "physical")
        if kind == "combinational":
            inputs = [pin for pin, direction in directions[master].items() if direction == "input"]
        elif kind == "clock_gate":
            inputs = list(clock_pins[master])
        else:
            continue
        frontier += [pin_net[(inst, pin)] for pin in inputs if (inst, pin) in pin_net]

    return forward & backward, drivers, pin_net


# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

def classify(design, tree_nets, drivers):
    masters, nets, kinds, clock_pins, directions = design
    tree_drivers = {drivers[net][0] for net in tree_nets if net in drivers}
    groups = {}
    for inst, master in masters.items():
        kind = kinds.get(master)
        if SRAM.match(master):
            group = "sram"
        elif PHYSICAL.search(master):
            group = "physical"
        elif kind is None:
            fail(f"{inst} ({master}) has no Liberty view")
        elif kind == "clock_gate":
            group = "clock_gate"
        elif kind in ("flop", "latch"):
            group = "register"
        elif inst in tree_drivers:
            group = "clock_tree"
        elif inst.startswith("hold"):
            group = "hold"
        elif DELAY.search(master):
            group = "delay"
        elif REPEATER.search(master):
            group = "repeater"
        elif kind == "combinational":
            group = "combinational"
        else:
            fail(f"{inst} ({master}) is not classified")
        groups[inst] = group
    return groups


# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# Registers, clock gates and macros take the unit of their name. A gate takes
# the unit that most of the registers first reached by its output cone belong
# to. The cones are walked backward, level by level, from the data pins of
# every register, clock gate and macro, and a tie goes to the unit first by
# name. Gates that reach no register are walked from the output ports, then
# from the inputs of the clock trees (the selects of the clock muxes), and any
# left drive no pin that leads anywhere.
def assign_units(design, groups, drivers, pin_net, ports):
    masters, nets, kinds, clock_pins, directions = design
    units = {}
    endpoints = []
    for inst, group in groups.items():
        if group in ("register", "clock_gate", "sram"):
            units[inst] = unit_of(inst)
            endpoints.append(inst)
        elif group == "clock_tree":
            units[inst] = "(clock trees)"
        elif group == "physical":
            units[inst] = "(fill, tap, decap, diode)"
    gates = {inst for inst in groups if inst not in units}

    def fanin(inst, data_only):
        master = masters[inst]
        found = set()
        for pin, direction in directions[master].items():
            if direction != "input" or (data_only and pin in clock_pins.get(master, ())):
                continue
            net = pin_net.get((inst, pin))
            if net in drivers and drivers[net][0] in gates:
                found.add(drivers[net][0])
        return found

    level = defaultdict(set)
    for index, inst in enumerate(endpoints):
        for gate in fanin(inst, True):
            level[gate].add(index)
    ties = 0
    depths = Counter()
    depth = 1
    while level:
        for gate, registers in level.items():
            counts = Counter(units[endpoints[index]] for index in registers)
            best = max(counts.values())
            leaders = sorted(unit for unit, count in counts.items() if count == best)
            ties += len(leaders) > 1
            units[gate] = leaders[0]
            depths[depth] += 1
        following = defaultdict(set)
        for gate, registers in level.items():
            for upstream in fanin(gate, False):
                if upstream not in units:
                    following[upstream] |= registers
        level = following
        depth += 1

    def walk(frontier, unit):
        while frontier:
            gate = frontier.pop()
            if gate in units or gate not in gates:
                continue
            units[gate] = unit
            frontier += list(fanin(gate, False))

    walk([drivers[pin_net[("PIN", port)]][0] for port, direction in ports.items()
          if direction == "output" and pin_net.get(("PIN", port)) in drivers], "(output ports)")
    walk([gate for inst, group in groups.items() if group == "clock_tree" for gate in fanin(inst, False)],
         "(clock mux selects)")
    unreached = sorted(gate for gate in gates if gate not in units)
    for gate in unreached:
        units[gate] = "(unreached)"
    return units, ties, depths, unreached


# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number} has {len(fields)} fields")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} has a value that is not a number")
            power[fields[0]] = (fields[1], *values)
    return power


def table(rows, header, formats):
    widths = [max(len(header[column]), *(len(formats[column].format(row[column])) for row in rows))
              for column in range(len(header))]
    lines = ["  ".join(title.rjust(width) if column else title.ljust(width)
                       for column, (title, width) in enumerate(zip(header, widths)))]
    for row in rows:
        lines.append("  ".join(formats[column].format(value).rjust(width) if column
                               else formats[column].format(value).ljust(width)
                               for column, (value, width) in enumerate(zip(row, widths))))
    return "\n".join(lines)


# Sign-off adds the macro power that the limits state to the Liberty power of
# each SRAM, and its total includes it, so it is carried as a column of its own
def sums(instances, power, areas, masters, stated):
    area = sum(areas[masters[inst]] for inst in instances)
    internal = sum(power[inst][1] for inst in instances) * 1e3
    switching = sum(power[inst][2] for inst in instances) * 1e3
    leakage = sum(power[inst][3] for inst in instances) * 1e3
    added = sum(stated.get(masters[inst], 0.0) for inst in instances)
    total = sum(power[inst][4] for inst in instances) * 1e3 + added
    return [len(instances), area, internal, switching, leakage, added, total]


# -----------------------------------------------------------------------------
# Census
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="SDC of each mode, for the clock ports")
    parser.add_argument("--power", required=True, help="sign-off's instances.tsv")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--limits", required=True, help="sign-off limits, for the stated macro power")
    parser.add_argument("--output", required=True, type=Path, help="folder of the census files")
    args = parser.parse_args()

    areas, directions = read_lef(args.lef)
    kinds, clock_pins = read_liberty(args.liberty)
    masters, nets, ports = read_def(args.def_file)
    power = read_power(args.power)
    figures = json.load(open(args.report))["figures"]
    stated = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})

    clock_ports = set()
    for path in args.sdc:
        for line in open(path):
            if line.startswith("create_clock"):
                found = re.search(r"\[get_ports \{?([\w\[\]]+)\}?\]", line)
                if not found:
                    fail(f"{path}: no port in {line.strip()}")
                clock_ports.add(found.group(1))
    if not clock_ports:
        fail("no clock port found in the SDC")
    missing = sorted(port for port in clock_ports if port not in ports)
    if missing:
        fail(f"clock ports {missing} are not in the layout")

    unknown = sorted({master for master in masters.values() if master not in areas})
    if unknown:
        fail(f"masters without a LEF size: {unknown[:5]}")
    absent = sorted(inst for inst in masters if inst not in power)
    extra = sorted(inst for inst in power if inst not in masters)
    if absent:
        fail(f"{len(absent)} instances of the layout are missing from {args.power}, first {absent[:3]}")
    if extra:
        fail(f"{len(extra)} instances of {args.power} are not in the layout, first {extra[:3]}")
    renamed = sorted(inst for inst in masters if power[inst][0] != masters[inst])
    if renamed:
        fail(f"{len(renamed)} instances have another master in {args.power}, first {renamed[:3]}")

    design = (masters, nets, kinds, clock_pins, directions)
    tree_nets, drivers, pin_net = clock_nets(design, clock_ports)
    groups = classify(design, tree_nets, drivers)
    units, ties, depths, unreached = assign_units(design, groups, drivers, pin_net, ports)

    members = defaultdict(list)
    for inst, group in groups.items():
        members[group].append(inst)
    print(f"power_census: {args.def_file}")
    print(f"power_census: power of {args.power}")
    print(f"clock ports {' '.join(sorted(clock_ports))}, {len(tree_nets)} clock nets")

    # Groups
    header = ["group", "cells", "area_um2", "internal_mW", "switching_mW", "leakage_mW", "stated_mW",
              "total_mW", "share_%"]
    formats = ["{}", "{:d}", "{:.1f}", "{:.3f}", "{:.3f}", "{:.4f}", "{:.3f}", "{:.3f}", "{:.1f}"]
    grand = sums(list(masters), power, areas, masters, stated)
    rows = []
    for group, title in GROUPS:
        row = sums(members[group], power, areas, masters, stated)
        rows.append([title, *row, 100.0 * row[6] / grand[6]])
    total_row = ["total", *[sum(row[column] for row in rows) for column in range(1, 8)], 100.0]
    rows.append(total_row)
    group_table = table(rows, header, formats)
    print("\npower by group at the workload (tt_025C_1v80)")
    print(group_table)

    tree_masters = Counter(re.sub(r"^sky130_fd_sc_hd__", "", masters[inst]) for inst in members["clock_tree"])
    hold_on_tree = [inst for inst in members["clock_tree"] if inst.startswith("hold")]
    print(f"\nclock tree cells by master: {' '.join(f'{name}:{count}' for name, count in sorted(tree_masters.items()))}")
    print(f"cells named hold* on clock nets: {len(hold_on_tree)}")
    print(f"delay cells on clock nets: {sum(1 for inst in members['clock_tree'] if DELAY.search(masters[inst]))}")

    # Checks against sign-off's figures
    print("\ncheck against sign-off's report")
    checks = [
        ("total", total_row[7], grand[6], figures["power_mw"]),
        ("internal", total_row[3], grand[2], figures["internal_power_mw"]),
        ("switching", total_row[4], grand[3], figures["switching_power_mw"]),
        ("leakage", total_row[5], grand[4], figures["leakage_power_mw"]),
    ]
    failed = False
    for name, by_group, by_instance, reported in checks:
        good = abs(by_group - reported) <= TOLERANCE_MW and abs(by_instance - reported) <= TOLERANCE_MW
        failed |= not good
        print(f"  {name:<10} groups {by_group:10.4f} mW  instances {by_instance:10.4f} mW  "
              f"report {reported:10.4f} mW  {'ok' if good else 'MISMATCH'}")
    if total_row[1] != len(masters):
        fail(f"groups hold {total_row[1]} cells, the layout {len(masters)}")
    standard = sum(areas[master] for inst, master in masters.items()
                   if groups[inst] not in ("physical", "sram"))
    print(f"  cell area without fill, tap, decap, diode and SRAMs {standard:.1f} um2, "
          f"report's cell_area_um2 {figures['cell_area_um2']:.1f} um2 (not checked)")
    group_total = {group: row[7] for (group, _), row in zip(GROUPS, rows)}
    print("  report's own groups against these (not checked):")
    for name, reported, ours, parts in [
            ("clock", "clock_power_mw", group_total["clock_tree"] + group_total["clock_gate"], "clock trees, clock gates"),
            ("sequential", "sequential_power_mw", group_total["register"], "registers"),
            ("combinational", "combinational_power_mw",
             sum(group_total[group] for group in ("hold", "delay", "repeater", "combinational", "physical")),
             "hold, delay, buffers, inverters, combinational, physical"),
            ("macro", "macro_power_mw", group_total["sram"], "SRAMs with the stated power")]:
        print(f"    {name:<14} report {figures[reported]:8.3f} mW  census {ours:8.3f} mW  ({parts})")

    # Units
    header = ["unit", "registers", "reg_mW", "gates", "gate_area_um2", "gate_mW", "srams", "sram_mW", "total_mW"]
    formats = ["{}", "{:d}", "{:.3f}", "{:d}", "{:.1f}", "{:.3f}", "{:d}", "{:.3f}", "{:.3f}"]

    def unit_rows(name_of):
        by_unit = defaultdict(lambda: defaultdict(list))
        for inst, group in groups.items():
            kind = {"register": "registers", "sram": "srams", "clock_gate": "registers"}.get(group, "gates")
            by_unit[name_of(units[inst])][kind].append(inst)
        rows = []
        for unit, parts in by_unit.items():
            registers = sums(parts["registers"], power, areas, masters, stated)
            gates = sums(parts["gates"], power, areas, masters, stated)
            srams = sums(parts["srams"], power, areas, masters, stated)
            rows.append([unit, registers[0], registers[6], gates[0], gates[1], gates[6],
                         srams[0], srams[6], registers[6] + gates[6] + srams[6]])
        rows.sort(key=lambda row: -row[8])
        rows.append(["total", *[sum(row[column] for row in rows) for column in range(1, 9)]])
        return rows

    rows = unit_rows(lambda unit: unit)
    unit_total = rows[-1][8]
    unit_table = table(rows, header, formats)
    folded_table = table(unit_rows(lambda unit: re.sub(r"^g_port\[\d+\]", "g_port[*]", unit)), header, formats)
    print("\npower by RTL unit (registers and clock gates by name, gates by the registers their cone reaches first)")
    print(unit_table)
    print(f"gates placed by cone: {sum(depths.values())}, at depth "
          f"{' '.join(f'{depth}:{count}' for depth, count in sorted(depths.items()))}; "
          f"ties {ties}; to output ports {sum(1 for unit in units.values() if unit == '(output ports)')}; "
          f"to clock mux selects {sum(1 for unit in units.values() if unit == '(clock mux selects)')}; "
          f"unreached {len(unreached)}")
    if unreached:
        kinds_left = Counter(f"{re.sub(r'[0-9_]+$', '', inst)}*:{re.sub(r'^sky130_fd_sc_hd__', '', masters[inst])}"
                             for inst in unreached)
        print(f"unreached gates: {' '.join(f'{name}:{count}' for name, count in sorted(kinds_left.items()))}")
    print("\npower by RTL unit, the four ports together")
    print(folded_table)
    if abs(unit_total - grand[6]) > TOLERANCE_MW:
        failed = True
        print(f"units sum to {unit_total:.4f} mW, the instances to {grand[6]:.4f} mW  MISMATCH")

    # Files
    args.output.mkdir(parents=True, exist_ok=True)
    with open(args.output / "groups.tsv", "w") as handle:
        handle.write("instance\tmaster\tgroup\tunit\tarea_um2\tinternal_w\tswitching_w\tleakage_w\tstated_w\ttotal_w\n")
        for inst in sorted(masters):
            added = stated.get(masters[inst], 0.0) * 1e-3
            values = [*power[inst][1:4], added, power[inst][4] + added]
            handle.write(f"{inst}\t{masters[inst]}\t{groups[inst]}\t{units[inst]}\t{areas[masters[inst]]:.4f}\t"
                         + "\t".join(repr(value) for value in values) + "\n")
    with open(args.output / "power_census.txt", "w") as handle:
        handle.write(group_table + "\n\n" + unit_table + "\n\n" + folded_table + "\n")

    if failed:
        fail("the groups do not add up to sign-off's power")
    print("power_census: PASS")


if __name__ == "__main__":
    main()
