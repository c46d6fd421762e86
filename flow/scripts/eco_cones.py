#!/usr/bin/env python3
# =============================================================================
# eco_cones.py - Changed register cones between two synthesized netlists
# =============================================================================

import argparse
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"__(s?e?df|dl|sdl|dlclkp|sdlclkp)[a-z]*_\d+$")
TIE        = re.compile(r"__conb_\d+$")
MACRO      = re.compile(r"^sky130_sram_")


# -----------------------------------------------------------------------------
# Liberty pin directions
# -----------------------------------------------------------------------------

def read_directions(paths, functions, capacities=None):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                    continue
                found = re.match(r"\s*max_capacitance\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and pin and capacities is not None:
                    capacities[(cell, pin)] = float(found.group(1))
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return directions


# -----------------------------------------------------------------------------
# Flat gate netlist
# -----------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, assigns=False):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    cell_pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, body in cell_pattern.findall(text):
        pins = {}
        for pin, bus, net in re.findall(r"\.(\w+)\s*\(\s*(?:\{([^}]*)\}|(\\\S+\s|[^()\s{]*))\s*\)", body):
            if bus:
                bits = [unescape(bit) for bit in re.findall(r"\\\S+\s|[^,\s]+", bus)]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
                continue
            net = unescape(net)
            if net:
                pins[pin] = net
        instances[unescape(name)] = (master, pins)
    if not assigns and re.search(r"^\s*assign\s", text, flags=re.M):
        sys.exit("eco_cones: the netlist has assign statements, which this script does not read")
    return ports, instances


def read_assigns(path):
    text = open(path).read()
    return {unescape(left): unescape(right) for left, right in
            re.findall(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", text, flags=re.M)}


class Netlist:
    def __init__(self, path, directions, functions, assigns=False):
        self.ports, self.instances = read_netlist(path, assigns)
        self.directions = directions
        self.functions = functions
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name, None)
        for name, (master, pins) in list(self.instances.items()):
            if master not in directions and assigns and not pins:
                del self.instances[name]
                continue
            if master not in directions:
                sys.exit(f"eco_cones: no Liberty cell {master}")
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = ("cell", name, pin)
        self.memo = {}

    def kind(self, name):
        master = self.instances[name][0]
        if MACRO.match(master):
            return "macro"
        if SEQUENTIAL.search(master):
            return "register"
        if TIE.search(master):
            return "tie"
        return "logic"

    def direction(self, master, pin):
        return self.directions[master].get(pin, self.directions[master].get(pin.split("[")[0]))

    def inputs(self, name):
        master, pins = self.instances[name]
        return sorted((pin, net) for pin, net in pins.items() if self.direction(master, pin) == "input")

    # Function of a net as its values under random values of the leaves:
    # registers, ports and macro outputs, named alike in both netlists.
    # Equal values stand for equal functions, which the equivalence check
    # of sign-off then proves for the whole netlist.
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.memo[top] = leaf(f"undriven:{top}")
                stack.pop()
                continue
            kind, name, pin = source
            if kind == "port":
                self.memo[top] = leaf(f"port:{name}")
                stack.pop()
                continue
            cell_kind = self.kind(name)
            if cell_kind in ("register", "macro"):
                self.memo[top] = leaf(f"{cell_kind}:{name}/{pin}")
                stack.pop()
                continue
            master = self.instances[name][0]
            missing = [inet for _, inet in self.inputs(name) if inet not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"eco_cones: no Liberty function for {master}/{pin}")
            values = {p.split("[")[0]: self.memo[n] for p, n in self.inputs(name)}
            self.memo[top] = eval(function, {}, values) & MASK
            stack.pop()
        return self.memo[net]


# A third of the patterns are uniform, a third mostly 0 and a third mostly 1
# (each bit the AND or OR of three draws), because a change that needs
# several inputs at one value is rare under uniform patterns alone. With 512
# uniform patterns one changed register of the arbiter (1 in 1,100 patterns)
# was missed.
WIDTH = 16384
MASK  = (1 << WIDTH) - 1
THIRD = WIDTH // 3
UNIFORM = (1 << THIRD) - 1
SPARSE  = ((1 << (2 * THIRD)) - 1) ^ UNIFORM
DENSE   = MASK ^ UNIFORM ^ SPARSE


def leaf(name):
    draws = []
    for draw in range(3):
        digest = b"".join(hashlib.sha256(f"{name}/{draw}/{part}".encode()).digest()
                          for part in range(WIDTH // 256))
        draws.append(int.from_bytes(digest, "big") & MASK)
    first, second, third = draws
    return (first & UNIFORM) | (first & second & third & SPARSE) | ((first | second | third) & DENSE)


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", help="Tcl file of the changes")
    parser.add_argument("--check", action="store_true",
                        help="compare the layout's register inputs with the changed netlist")
    parser.add_argument("--reuse", action="store_true",
                        help="take a layout net of the same function in place of a new gate")
    parser.add_argument("--def", dest="def_path",
                        help="layout DEF, to take of several such nets the one driven nearest the cone's register")
    args = parser.parse_args()

    functions = {}
    capacities = {}
    directions = read_directions(args.liberty, functions, capacities)
    if args.check:
        sys.exit(check(args, directions, functions))
    if not args.old or not args.output:
        sys.exit("eco_cones: --old and --output are needed")
    old = Netlist(args.old, directions, functions)
    new = Netlist(args.new, directions, functions)
    layout_ports, layout = read_netlist(args.layout, assigns=True)

    if set(old.ports) != set(new.ports):
        sys.exit("eco_cones: the ports differ, which this script does not handle")

    # Endpoints whose function changed: register and macro inputs, outputs
    endpoints = []
    changed_registers = []
    new_registers = []
    for name in sorted(new.instances):
        kind = new.kind(name)
        if kind not in ("register", "macro"):
            continue
        if name not in old.instances:
            if kind == "macro":
                sys.exit(f"eco_cones: new macro {name}")
            new_registers.append(name)
            continue
        if name not in layout:
            sys.exit(f"eco_cones: {name} is in the old netlist but not in the layout")
        for pin, net in new.inputs(name):
            old_net = old.instances[name][1].get(pin)
            if old_net is None or old.signature(old_net) != new.signature(net):
                endpoints.append((name, pin, net))
                if name not in changed_registers:
                    changed_registers.append(name)
    removed_registers = sorted(n for n in old.instances if old.kind(n) == "register" and n not in new.instances)
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and old.signature(port) != new.signature(port):
            endpoints.append(("port", port, port))

    # Whole cones, from each endpoint back to registers, ports and macros.
    # Each new gate and net gets a name of the ECO's own. With --reuse a cone
    # stops at any net whose function the layout already has.
    cells = {}
    nets = {}
    existing = layout_functions(args, directions, functions) if args.reuse else {}
    places = def_places(args.def_path) if args.def_path else {}
    units = def_units(args.def_path) if args.def_path else 0
    reused = set()
    anchor = [None]

    def nearest(signature):
        candidates, port_copy = existing[signature]
        if not port_copy or anchor[0] is None:
            return candidates[0][3]
        ax, ay = anchor[0]

        def distance(candidate):
            x, y = places.get(candidate[2], (float("inf"), float("inf")))
            return abs(x - ax) + abs(y - ay)

        def reach(candidate):
            master, pins = layout[candidate[2]]
            pin = candidate[3].rsplit("/", 1)[1]
            return REACH_PER_PF * capacities.get((master, pin), 0.0) * units
        within = [candidate for candidate in candidates if distance(candidate) <= reach(candidate)]
        if not within:
            return None
        return min(within, key=lambda candidate: (distance(candidate), candidate[:2]))[3]

    def source(net):
        kind, name, pin = new.driver.get(net, (None, None, None))
        if kind is None:
            sys.exit(f"eco_cones: undriven net {net} in a changed cone")
        if kind == "port":
            spec = nearest(new.signature(net)) if new.signature(net) in existing else None
            if spec is not None:
                reused.add((net, spec))
                return spec
            return f"port {name}"
        cell_kind = new.kind(name)
        if cell_kind in ("register", "macro"):
            return f"pin {name}/{pin}"
        if new.signature(net) in existing:
            spec = nearest(new.signature(net))
            if spec is not None:
                reused.add((net, spec))
                return spec
        if net not in nets:
            nets[net] = f"eco_net_{len(nets)}"
            cells[name] = None
            cells[name] = [(p, source(n)) for p, n in new.inputs(name)]
        return f"net {nets[net]}"

    sys.setrecursionlimit(100000)
    # A register's place anchors its cone. An SRAM's origin lies far from
    # its pins, so an SRAM pin is anchored at the layout's own driver of it.
    drivers = {}
    if places:
        for cell, (master, pins) in layout.items():
            for cell_pin, cell_net in pins.items():
                if directions.get(master, {}).get(cell_pin.split("[")[0]) == "output":
                    drivers[cell_net] = cell
    connections = []
    for name, pin, net in endpoints:
        anchor[0] = places.get(name)
        if name in layout and MACRO.match(layout[name][0]):
            anchor[0] = places.get(drivers.get(layout[name][1].get(pin)), anchor[0])
        connections.append((name, pin, source(net)))
    anchor[0] = None
    new_connections = []
    for name in new_registers:
        master, pins = new.instances[name]
        for pin, net in new.inputs(name):
            if pin == "CLK" or pin == "GATE":
                sibling = sorted(n for n, (m, p) in new.instances.items()
                                 if n != name and n in layout and p.get(pin) == net)
                if not sibling:
                    sys.exit(f"eco_cones: no placed register shares the clock of {name}")
                new_connections.append((name, pin, f"clock {sibling[0]}"))
            else:
                new_connections.append((name, pin, source(net)))

    # Tcl data for the layout step
    with open(args.output, "w") as out:
        out.write("# Changes from the synthesized netlist of the changed RTL, written by eco_cones.py\n")
        out.write(f"# {len(changed_registers)} changed registers, {len(new_registers)} new, "
                  f"{len(removed_registers)} removed, {len(cells)} gates\n\n")
        out.write("set eco_removed_registers {\n")
        for name in removed_registers:
            out.write(f"  {{{name}}}\n")
        out.write("}\n\nset eco_new_registers {\n")
        for name in new_registers:
            master, pins = new.instances[name]
            outputs = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in sorted(pins.items())
                               if new.direction(master, pin) == "output")
            out.write(f"  {{{{{name}}} {master} {outputs}}}\n")
        out.write("}\n\nset eco_gates {\n")
        outputs = {}
        for net, eco_net in nets.items():
            outputs.setdefault(new.driver[net][1], []).append((new.driver[net][2], eco_net))
        for name, inputs in cells.items():
            master = new.instances[name][0]
            terms = " ".join(f"{{{p} {{{s}}}}}" for p, s in [(p, f"net {n}") for p, n in outputs[name]] + inputs)
            out.write(f"  {{{master} {terms}}}\n")
        out.write("}\n\nset eco_connections {\n")
        for name, pin, src in connections + new_connections:
            out.write(f"  {{{{{name}}} {pin} {{{src}}}}}\n")
        out.write("}\n")

    print(f"eco_cones: {len(changed_registers)} changed registers, {len(new_registers)} new, "
          f"{len(removed_registers)} removed; {len(endpoints)} endpoints, {len(cells)} new gates"
          + (f", {len(reused)} nets of the layout reused" if args.reuse else ""))
    for name in changed_registers + new_registers:
        print(f"  register {name}")
    for name in removed_registers:
        print(f"  removed {name}")
    for name, pin, net in endpoints:
        if name == "port":
            print(f"  output {pin}")
    for net, spec in sorted(reused):
        print(f"  reused {spec} for {net}")


# Nets of the layout by function, for cones to end on, constants and clocks
# left out. Of several nets with one function the first by name driven by a
# logic gate is taken, ahead of the buffers and delay cells that copy it. An
# input port or its inverse, such as scan_mode, has copies all over the die,
# and one driven far away gave the state SRAM's write select 700 um of wire,
# so with the DEF the copy driven nearest the cone's register is taken, and
# without it none is. Such a copy is taken only within reach of its driver:
# an inv_1 (0.115 pF of maximum capacitance at ss_100C_1v60) that drove 387 um
# of wire (71 fF) to an ECO gate gave it a slew of 0.90 ns against sign-off's
# 0.5 ns, which it reaches at about 40 fF, some 200 um. A copy counts within
# 1,500 um for each pF of its driver's maximum capacitance (inv_1 173 um,
# inv_2 315 um) from the cone's register; with none in reach the cone goes
# on to the gates that compute the function, from copies in reach of their
# own. A net into a logic cell on a clock's path, such as the
# select of a clock mux, is left out: the timer carries the slew of every
# input of such a cell into the clock, and one load more on the core clock
# mux's select made every core sink 2.2 ps later or more.
COPY = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
REACH_PER_PF = 1500.0
GATE = re.compile(r"__s?dlclkp_\d+$")


# Nets into logic cells that a clock passes through, from the clock ports
# through logic cells and the clock pins of clock gates
def clock_side_nets(layout):
    loads = {}
    for name, (master, pins) in layout.instances.items():
        for pin, net in pins.items():
            if layout.direction(master, pin) == "input":
                loads.setdefault(net, []).append((name, pin))
    frontier = [name for name in layout.ports if name.endswith("clk")]
    seen = set(frontier)
    side = set()
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            master, pins = layout.instances[name]
            kind = layout.kind(name)
            if kind == "logic":
                side |= {n for p, n in layout.inputs(name) if n != net}
            elif not (kind == "register" and GATE.search(master) and pin == "CLK"):
                continue
            for out_pin, out_net in pins.items():
                if layout.direction(master, out_pin) == "output" and out_net not in seen:
                    seen.add(out_net)
                    frontier.append(out_net)
    return side - seen


def layout_functions(args, directions, functions):
    layout = Netlist(args.layout, directions, functions, assigns=True)
    for left, right in read_assigns(args.layout).items():
        layout.driver.setdefault(left, layout.driver.get(right))
    skipped = {0, MASK} | {leaf(f"port:{name}") for name in layout.ports if name.endswith("clk")}
    port_copies = set()
    for name, direction in layout.ports.items():
        if direction == "input":
            port_copies |= {leaf(f"port:{name}"), MASK ^ leaf(f"port:{name}")}
    if not args.def_path:
        skipped |= port_copies
    clock_side = clock_side_nets(layout)
    found = {}
    for net, source in sorted(layout.driver.items(), key=lambda item: item[0]):
        if source is None or source[0] != "cell" or layout.kind(source[1]) != "logic" or net in clock_side:
            continue
        signature = layout.signature(net)
        if signature in skipped:
            continue
        copy = bool(COPY.search(layout.instances[source[1]][0]))
        found.setdefault(signature, []).append((copy, net, source[1], f"pin {source[1]}/{source[2]}"))
    return {signature: (sorted(candidates), signature in port_copies) for signature, candidates in found.items()}


# DEF units per micron
def def_units(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                return int(found.group(1))
            if line.startswith("COMPONENTS"):
                break
    sys.exit(f"eco_cones: no UNITS DISTANCE MICRONS in {path}")


# Cell origins of a DEF's components, in DEF units
def def_places(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    places = {}
    for entry in text[start:end].split(";")[1:]:
        found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         entry, flags=re.S)
        if found:
            places[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    return places


# Every register input, clock and scan pins aside, and every output but the
# scan outputs, under the same random leaf values in both netlists
def check(args, directions, functions):
    new = Netlist(args.new, directions, functions)
    layout = Netlist(args.layout, directions, functions, assigns=True)
    for left, right in read_assigns(args.layout).items():
        layout.driver.setdefault(left, layout.driver.get(right))
    compared = 0
    differ = []
    for name in sorted(new.instances):
        if new.kind(name) not in ("register", "macro"):
            continue
        if name not in layout.instances:
            differ.append(f"{name} missing")
            continue
        for pin, net in new.inputs(name):
            if pin in ("CLK", "GATE"):
                continue
            compared += 1
            layout_net = layout.instances[name][1].get(pin)
            if layout_net is None or new.signature(net) != layout.signature(layout_net):
                differ.append(f"{name}/{pin}")
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and not port.startswith("scan_out"):
            compared += 1
            if new.signature(port) != layout.signature(port):
                differ.append(port)
    print(f"eco_cones: {compared} register inputs and outputs compared, {len(differ)} differ")
    for item in differ[:40]:
        print(f"  differs {item}")
    return 1 if differ else 0


if __name__ == "__main__":
    main()
