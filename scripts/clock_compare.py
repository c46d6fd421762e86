#!/usr/bin/env python3
# =============================================================================
# clock_compare.py - Where the core clock tree's arrivals moved between two
# layouts
# =============================================================================
"""Compare the core tree of two layouts, pin by pin.

Reads the files that clock_arrivals.tcl writes for each layout, the corner's
SPEF of each, and optionally both DEFs. Prints:

  sinks   how many sinks moved later or earlier, and by how much
  latest  the latest sink of each layout and, stage by stage along the path
          to the later one, the wire and cell delay before and after
  stages  the stages whose own delay (arrival at a pin less arrival at its
          parent pin) grew most, summed over the sinks below them
  nets    for each tree net on the latest path and each net among the
          stages that grew most: total and coupling capacitance before and
          after, whether its own wires changed (with DEFs), and the
          neighbours whose coupling to it changed most, marked 'rerouted'
          when their wires differ between the two DEFs

Usage:
  clock_compare.py --before A.tsv --after B.tsv --before-spef A.spef \\
      --after-spef B.spef [--before-def A.def --after-def B.def] [--top 15]

Exit status 1 on a file that cannot be read or a line that cannot be parsed,
or when the two trees do not share their root.
"""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"clock_compare: FAIL, {message}")
    sys.exit(1)


def read_arrivals(path):
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 10:
            fail(f"{path}:{number}: {len(fields)} fields, 10 expected")
        pin, kind, arrival, slew, parent, net, cell, master, x, y = fields
        try:
            pins[pin] = dict(kind=kind, arrival=float(arrival), slew=float(slew), parent=parent,
                             net=net, cell=cell, master=master.replace("sky130_fd_sc_hd__", ""),
                             x=float(x), y=float(y))
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
    if not pins:
        fail(f"{path}: no pins")
    return pins


def unescape(name):
    return name.replace("\\", "")


def read_spef(path, wanted):
    """Total and coupling capacitance of the wanted nets, with their coupled
    neighbours (net names; a pin node counts for the net that it lies on)."""
    name_map = {}
    pin_net = {}
    totals = {}
    couplings = defaultdict(list)
    section = None
    net = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                parts = line.split()
                net = unescape(name_map.get(parts[1], parts[1]))
                totals[net] = float(parts[2]) * 1000.0
                section = None
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES") or line.startswith("*END"):
                section = None
                continue
            if section == "map":
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0].startswith("*"):
                    name_map[parts[0]] = parts[1].strip()
                elif line.strip():
                    section = None
                continue
            if section == "conn":
                parts = line.split()
                if len(parts) >= 2 and parts[0] in ("*I", "*P"):
                    pin_net[parts[1]] = net
                continue
            if section == "cap" and net in wanted:
                parts = line.split()
                if len(parts) == 4:
                    couplings[net].append((parts[1], parts[2], float(parts[3]) * 1000.0))
    if not totals:
        fail(f"{path}: no D_NET read")

    def node_net(node):
        base, _, tail = node.partition(":")
        if node in pin_net:
            return pin_net[node]
        if tail.isdigit():
            return unescape(name_map.get(base, base))
        return "?" + node

    nets = {}
    for name in wanted:
        neighbours = defaultdict(float)
        for a, b, value in couplings.get(name, []):
            other = node_net(b) if node_net(a) == name else node_net(a)
            neighbours[other] += value
        nets[name] = dict(total=totals.get(name), coupling=sum(neighbours.values()), neighbours=neighbours)
    return nets


def read_def_wires(path):
    """Text of each net's wiring in a DEF's NETS section."""
    wires = {}
    if not path:
        return wires
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    in_nets = False
    current = None
    text = []
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = unescape(stripped.split()[1])
                text = []
            elif current is not None:
                if stripped.startswith("+ ROUTED") or stripped.startswith("NEW") or text:
                    text.append(stripped)
                if stripped.endswith(";"):
                    wires[current] = " ".join(text)
                    current = None
    if not wires:
        fail(f"{path}: no NETS read")
    return wires


def path_to(pins, pin):
    chain = [pin]
    while pins[chain[-1]]["parent"] != "-":
        chain.append(pins[chain[-1]]["parent"])
    return list(reversed(chain))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--before-spef", required=True)
    parser.add_argument("--after-spef", required=True)
    parser.add_argument("--before-def")
    parser.add_argument("--after-def")
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    before = read_arrivals(args.before)
    after = read_arrivals(args.after)
    roots = [p for p, v in after.items() if v["parent"] == "-"]
    if len(roots) != 1 or roots[0] not in before:
        fail("the two trees do not share their root")

    # Sinks
    common = [p for p in after if p in before and after[p]["kind"] == "sink"]
    only_after = [p for p in after if p not in before and after[p]["kind"] == "sink"]
    only_before = [p for p in before if p not in after and before[p]["kind"] == "sink"]
    deltas = sorted((after[p]["arrival"] - before[p]["arrival"], p) for p in common)
    later = sum(1 for d, _ in deltas if d > 0.001)
    earlier = sum(1 for d, _ in deltas if d < -0.001)
    print(f"sinks: {len(common)} in both, {len(only_after)} added, {len(only_before)} removed; "
          f"{later} later and {earlier} earlier by over 1 ps; "
          f"change {deltas[0][0] * 1000:+.1f} to {deltas[-1][0] * 1000:+.1f} ps")
    for label, pins in (("before", before), ("after", after)):
        sinks = [(v["arrival"], p) for p, v in pins.items() if v["kind"] == "sink"]
        top = max(sinks)
        low = min(sinks)
        print(f"  {label}: {len(sinks)} sinks, {low[0]:.4f} to {top[0]:.4f} ns, skew {top[0] - low[0]:.4f} ns, "
              f"latest {top[1]}")
    for p in only_after:
        print(f"  added sink {p} at {after[p]['arrival']:.4f} ns on {after[p]['net']}")

    # Stages on the path to the latest sink after, with the sink that was
    # latest before
    latest_after = max((v["arrival"], p) for p, v in after.items() if v["kind"] == "sink")[1]
    latest_before = max((v["arrival"], p) for p, v in before.items() if v["kind"] == "sink")[1]
    path_nets = set()
    for title, sink in (("latest sink after", latest_after), ("latest sink before", latest_before)):
        if sink not in after or sink not in before:
            print(f"\n{title}: {sink} is not in both layouts")
            continue
        print(f"\n{title}: {sink}")
        print(f"  {'pin':58s} {'master':12s} {'x,y um':>15s} {'stage ps':>9s} {'after':>7s} {'delta':>7s} "
              f"{'slew ps':>7s} {'after':>7s}")
        previous = None
        for pin in path_to(after, sink):
            a = after[pin]
            b = before.get(pin)
            if b is None:
                print(f"  {pin:58s} not in the earlier layout")
                previous = None
                continue
            if previous is not None:
                stage_b = (b["arrival"] - before[previous]["arrival"]) * 1000
                stage_a = (a["arrival"] - after[previous]["arrival"]) * 1000
            else:
                stage_b = b["arrival"] * 1000
                stage_a = a["arrival"] * 1000
            what = "wire" if a["kind"] in ("in", "sink") else "cell"
            print(f"  {pin:58s} {a['master']:12s} {a['x']:7.1f},{a['y']:7.1f} {what} {stage_b:5.1f} "
                  f"{stage_a:7.1f} {stage_a - stage_b:+7.2f} {b['slew'] * 1000:7.1f} {a['slew'] * 1000:7.1f}")
            if a["kind"] in ("in", "sink"):
                path_nets.add(a["net"])
            previous = pin

    # Stages whose own delay grew, weighted by the sinks below them
    below = defaultdict(int)
    for p, v in after.items():
        if v["kind"] == "sink":
            node = v["parent"]
            while node != "-":
                below[node] += 1
                node = after[node]["parent"]
    growth = []
    for p, a in after.items():
        if p not in before or a["parent"] == "-" or a["parent"] not in before:
            continue
        own_a = a["arrival"] - after[a["parent"]]["arrival"]
        own_b = before[p]["arrival"] - before[a["parent"]]["arrival"]
        if a["kind"] == "sink":
            continue
        growth.append(((own_a - own_b) * 1000, p))
    growth.sort(reverse=True)
    print(f"\nstages whose own delay grew most (wire: parent output to input; cell: input to output)")
    print(f"  {'pin':58s} {'master':12s} {'kind':4s} {'delta ps':>8s} {'sinks below':>11s}")
    stage_nets = set()
    for value, p in growth[:args.top]:
        a = after[p]
        print(f"  {p:58s} {a['master']:12s} {'wire' if a['kind'] == 'in' else 'cell':4s} {value:+8.2f} "
              f"{below.get(p, 0):11d}")
        if a["kind"] == "in":
            stage_nets.add(a["net"])
        else:
            stage_nets.add(after[p]["net"])
    print(f"  stages over +1 ps: {sum(1 for v, _ in growth if v > 1.0)}, under -1 ps: "
          f"{sum(1 for v, _ in growth if v < -1.0)}, of {len(growth)}")

    # Nets
    wanted = path_nets | stage_nets
    nets_b = read_spef(args.before_spef, wanted)
    nets_a = read_spef(args.after_spef, wanted)
    wires_b = read_def_wires(args.before_def)
    wires_a = read_def_wires(args.after_def)
    if wires_a:
        changed = sum(1 for n in wires_a if wires_b.get(n) != wires_a[n])
        tree_nets = {v["net"] for v in after.values()}
        tree_changed = sorted(n for n in tree_nets if wires_b.get(n) != wires_a.get(n))
        print(f"\nnets whose wires differ between the DEFs: {changed}, of them tree nets: {len(tree_changed)}")
        for n in tree_changed[:args.top]:
            print(f"  {n}")
    print("\nnets of the latest path and of the stages that grew (capacitance in fF)")
    for name in sorted(wanted):
        b = nets_b[name]
        a = nets_a[name]
        if b["total"] is None or a["total"] is None:
            print(f"  {name}: not in both SPEFs")
            continue
        mark = ""
        if wires_a:
            mark = " own wires changed" if wires_b.get(name) != wires_a.get(name) else " own wires kept"
        print(f"  {name}: total {b['total']:.2f} -> {a['total']:.2f} ({a['total'] - b['total']:+.2f}), "
              f"coupling {b['coupling']:.2f} -> {a['coupling']:.2f} ({a['coupling'] - b['coupling']:+.2f}){mark}")
        others = set(b["neighbours"]) | set(a["neighbours"])
        moves = sorted(((a["neighbours"].get(o, 0.0) - b["neighbours"].get(o, 0.0), o) for o in others),
                       key=lambda item: -abs(item[0]))
        for value, other in moves[:6]:
            if abs(value) < 0.05:
                break
            note = ""
            if wires_a:
                if other not in wires_b:
                    note = " (new net)"
                elif wires_b.get(other) != wires_a.get(other):
                    note = " (rerouted)"
            print(f"      {other}: {b['neighbours'].get(other, 0.0):.3f} -> {a['neighbours'].get(other, 0.0):.3f} "
                  f"({value:+.3f}){note}")


if __name__ == "__main__":
    main()
