#!/usr/bin/env python3
# =============================================================================
# pressure_cases.py - Word-level model of buffer pressure and turns
# =============================================================================

import argparse
import bisect
import itertools
import math
import multiprocessing
import random

# -----------------------------------------------------------------------------
# Sizes and lags
# -----------------------------------------------------------------------------

BYTE_CYCLES   = 0.625
PAGES         = 64
DESCRIPTORS   = 16
PRESS_PAGES   = 48
PRESS_DESC    = 5
QUANTUM       = 192
UNSENT_LIMIT  = 32
DECIDED_DEPTH = 8
MAX_STORED    = 1532

# Lags in core cycles. The write lag covers the front end, the receive FIFO
# and the lane. The output lag runs from a read to the word on the pins,
# where the unsent count falls. These are estimates, not taken from the RTL.
WRITE_LAG     = 8
ELIGIBLE_LAG  = 12
PRESSURE_LAG  = 3
HEAD_LAG      = 2
DECIDE_LAG    = 4
OUTPUT_LAG    = 6
ARRIVAL_HOLD  = 24

HORIZON       = 6500
CASE_AT       = 4000
INFINITE      = 1 << 30


def words_of(length):
    return (length + 7) // 8


# -----------------------------------------------------------------------------
# Frames and lines
# -----------------------------------------------------------------------------

class Frame:
    def __init__(self, port, express, length, label):
        self.port      = port
        self.express   = express
        self.length    = length
        self.words     = words_of(length)
        self.label     = label
        self.writes    = []
        self.eligible  = None
        self.release   = 0
        self.follower  = None
        self.dropped   = False
        self.pages     = 0
        self.has_desc  = False
        self.unsent_at = 0
        self.picked    = None
        self.read      = None


class Line:
    """Wire of one port, counted in bytes from time zero."""

    def __init__(self, port, start_bytes):
        self.port   = port
        self.cursor = start_bytes
        self.frames = []
        self.stored = {}

    def packet(self, frame, data, final):
        offset = self.stored.get(frame, 0)
        first = self.cursor + 8
        for index in range(offset // 8, words_of(offset + data)):
            last_byte = min(8 * index + 7, offset + data - 1)
            if last_byte >= offset:
                at = (first + last_byte - offset + 1) * BYTE_CYCLES + WRITE_LAG
                frame.writes.append((math.ceil(at), index))
        self.stored[frame] = offset + data
        if final:
            frame.eligible = math.ceil((first + data + 4) * BYTE_CYCLES) + WRITE_LAG + ELIGIBLE_LAG
        self.cursor = first + data + 4 + 12

    def frame(self, express, size, label=""):
        frame = Frame(self.port, express, size - 4, label)
        self.frames.append(frame)
        self.packet(frame, size - 4, True)
        return frame


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

WASTE_SIZE = 69
SHORT_SIZE = 64


def case_page_waste(line):
    """F preempts P after 1472 bytes, then 69-byte frames while P is open."""
    held = Frame(line.port, False, MAX_STORED, "P")
    line.frames.append(held)
    line.packet(held, 1472, False)
    key = line.frame(True, 1536, "F")
    for _ in range(14):
        line.frame(True, WASTE_SIZE)
    line.packet(held, 60, True)
    return key


def case_own_long(line):
    """Long frame L, then 64-byte frames of its own class."""
    key = line.frame(False, 1536, "L")
    for index in range(30):
        frame = line.frame(False, SHORT_SIZE)
        if index == 0:
            key.follower = frame
    return key


def case_express_wait(line):
    """Long preemptable W, then 64-byte frames, every third one express."""
    key = line.frame(False, 1536, "W")
    line.frame(True, SHORT_SIZE)
    for _ in range(10):
        line.frame(False, SHORT_SIZE)
        line.frame(False, SHORT_SIZE)
        line.frame(True, SHORT_SIZE)
    return key


CASES = {"A": case_page_waste, "B": case_own_long, "C": case_express_wait}

# Wire bytes from the start of a case to the end of its key frame
KEY_OFFSET = {"A": 1472 + 24 + 1536 + 8, "B": 1536 + 8, "C": 1536 + 8}


def load_maximum(line, until_bytes):
    while line.cursor < until_bytes:
        line.frame(True, 1536)


# -----------------------------------------------------------------------------
# Turn rules
# -----------------------------------------------------------------------------

class Rule:
    """Turn choice of the arbiter.

    order    'port' takes ports with priority in order after the current one,
             'headroom' takes the one with the least headroom first
    relief   a turn given by priority ends once its port is out of pressure
    early    pressure starts this many pages below 48 while a frame is open
    preempt  a turn ends at a pick once a ranked port has less headroom
    arrival  only ports that are still receiving are ranked
    """

    def __init__(self, name, order="port", relief=False, early=0, preempt=False, arrival=False):
        self.name    = name
        self.order   = order
        self.relief  = relief
        self.early   = early
        self.preempt = preempt
        self.arrival = arrival


RULES = {
    "current":  Rule("current"),
    "order":    Rule("order", order="headroom"),
    "relief":   Rule("relief", relief=True),
    "early":    Rule("early", early=8),
    "nearest":  Rule("nearest", order="headroom", preempt=True),
    "new":      Rule("new", order="headroom", preempt=True, arrival=True),
    "oracle":   Rule("oracle", order="oracle"),
}


# -----------------------------------------------------------------------------
# Block model
# -----------------------------------------------------------------------------

class Block:
    def __init__(self, frames, rule, trace=False):
        self.rule    = rule
        self.trace   = trace
        self.writes  = {}
        self.commits = {}
        for frame in frames:
            for at, index in frame.writes:
                self.writes.setdefault(at, []).append((frame, index))
            self.commits.setdefault(frame.eligible, []).append(frame)
        self.future = [sorted((at, index, id(frame), frame) for frame in frames if frame.port == p
                              for at, index in frame.writes) for p in range(4)]

        # frames open on the line, and the hold after each
        self.receiving = [bytearray(2 * HORIZON) for _ in range(4)]
        for frame in frames:
            if frame.writes:
                first = frame.writes[0][0]
                last = max(at for at, _ in frame.writes) + ARRIVAL_HOLD
                for at in range(first, min(last + 1, 2 * HORIZON)):
                    self.receiving[frame.port][at] = 1
        self.opened = [bytearray(2 * HORIZON) for _ in range(4)]
        for frame in frames:
            if frame.writes:
                last = max(at for at, _ in frame.writes)
                for at in range(frame.writes[0][0], min(last + 1, 2 * HORIZON)):
                    self.opened[frame.port][at] = 1

        self.pages      = [0] * 4
        self.descs      = [0] * 4
        self.peak_pages = [0] * 4
        self.peak_descs = [0] * 4
        self.drops      = [0] * 4
        self.history    = []
        self.queues     = [[[], []] for _ in range(4)]

        # turn state, named as in the RTL
        self.turn_port        = 0
        self.turn_open        = False
        self.turn_preemptable = False
        self.turn_lead        = False
        self.turn_priority    = False
        self.passed           = [False] * 4
        self.rr_port          = 0
        self.remain           = QUANTUM

        # decisions and output
        self.deciding   = []
        self.decided    = []
        self.unsent     = 0
        self.leaving    = {}
        self.reading    = None
        self.read_index = 0
        self.gap        = 0
        self.picks      = []

    # buffer side

    def write(self, frame, index):
        port = frame.port
        if frame.dropped:
            return
        if index == 0:
            if self.descs[port] >= DESCRIPTORS:
                frame.dropped = True
                return
            self.descs[port] += 1
            frame.has_desc = True
        if index % 8 == 0:
            if self.pages[port] >= PAGES:
                frame.dropped = True
                return
            self.pages[port] += 1
            frame.pages += 1

    def commit(self, frame):
        port = frame.port
        if frame.dropped:
            self.drops[port] += 1
            self.pages[port] -= frame.pages
            self.descs[port] -= int(frame.has_desc)
            frame.pages = 0
            return
        self.queues[port][int(frame.express)].append(frame)
        frame.unsent_at = self.unsent + sum(f.words for f in self.deciding)

    # pick side

    def head(self, port, express, now):
        queue = self.queues[port][int(express)]
        if queue and queue[0].eligible <= now - HEAD_LAG and queue[0].release <= now:
            return queue[0]
        return None

    def throttled(self):
        pending = sum(f.words for f in self.deciding)
        room = len(self.decided) + len(self.deciding) + (1 if self.reading else 0) < DECIDED_DEPTH
        return not (room and self.unsent + pending <= UNSENT_LIMIT)

    def take(self, frame, now):
        self.queues[frame.port][int(frame.express)].pop(0)
        frame.picked = now
        frame.decide_at = now + DECIDE_LAG
        self.deciding.append(frame)
        self.picks.append(frame)

    def drop_time(self, port, now):
        """First later write that would find no room if the port sent nothing."""
        writes = self.future[port]
        pages, descs = self.pages[port], self.descs[port]
        for at, index, _, frame in writes[bisect.bisect_right(writes, (now, INFINITE)):]:
            if frame.dropped:
                continue
            if index == 0:
                if descs >= DESCRIPTORS:
                    return at
                descs += 1
            if index % 8 == 0:
                if pages >= PAGES:
                    return at
                pages += 1
        return INFINITE

    def pick_oracle(self, now):
        """Clairvoyant choice, no turns: oldest frame of the port nearest to a drop."""
        if self.throttled():
            return
        best = None
        for p in range(4):
            heads = [h for h in (self.head(p, True, now), self.head(p, False, now)) if h]
            if heads:
                frame = min(heads, key=lambda f: f.eligible)
                key = (self.drop_time(p, now), frame.eligible)
                if best is None or key < best[0]:
                    best = (key, frame)
        if best is not None:
            self.take(best[1], now)

    def pick(self, now):
        if self.rule.order == "oracle":
            self.pick_oracle(now)
            return
        rule = self.rule
        counts = self.history[max(0, now - PRESSURE_LAG)]
        pressure = [counts[p][0] >= PRESS_PAGES or counts[p][1] >= PRESS_DESC
                    or (counts[p][0] >= PRESS_PAGES - rule.early and self.opened[p][now - 2])
                    for p in range(4)]
        head_e = [self.head(p, True, now) for p in range(4)]
        head_p = [self.head(p, False, now) for p in range(4)]
        valid = [head_e[p] is not None or head_p[p] is not None for p in range(4)]

        lead = [False] * 4
        owed = [False] * 4
        fit = [False] * 4
        for p in range(4):
            current = self.turn_open and self.turn_port == p
            size = head_e[p].words if head_e[p] else (head_p[p].words if head_p[p] else 0)
            fit[p] = size <= self.remain
            keep = current and valid[p] and fit[p]
            overdue = (not self.turn_preemptable) if current else self.passed[p]
            lead[p] = pressure[p] and head_p[p] is not None and overdue and not keep
            owed[p] = self.turn_lead and self.turn_port == p and head_e[p] is not None
        use_express = [head_e[p] is not None and not lead[p] for p in range(4)]
        candidate = [head_e[p] if use_express[p] else head_p[p] for p in range(4)]
        priority = [valid[p] and (pressure[p] or owed[p]) for p in range(4)]

        # rank: headroom in pages, a descriptor as two, then long frames first
        ranked = [valid[p] and pressure[p] and (not rule.arrival or self.receiving[p][now - 2])
                  for p in range(4)]
        rank = []
        for p in range(4):
            headroom = min(PAGES - counts[p][0], 2 * (DESCRIPTORS - counts[p][1]))
            long_frame = candidate[p] is not None and candidate[p].length >= 1024
            rank.append(2 * headroom + (0 if long_frame else 1) if ranked[p] else INFINITE)

        tp = self.turn_port
        stay = self.turn_open and valid[tp] and fit[tp]
        if stay and rule.preempt and any(rank[p] < rank[tp] for p in range(4) if p != tp):
            stay = False
        if stay and rule.relief and self.turn_priority and not pressure[tp] and not owed[tp]:
            stay = False

        order = [(tp + step) % 4 for step in range(1, 5)]
        chosen = [p for p in order if priority[p]]
        if rule.order == "headroom":
            chosen.sort(key=lambda p: rank[p])
        priority_port = chosen[0] if chosen else None
        rr_list = [p for p in [(self.rr_port + step) % 4 for step in range(1, 5)] if valid[p]]
        found = bool(rr_list)
        rr_next = rr_list[0] if rr_list else self.rr_port
        sel = tp if stay else (priority_port if priority_port is not None else rr_next)

        if self.throttled():
            return
        if self.turn_open and not stay:
            self.passed[tp] = head_p[tp] is not None and not self.turn_preemptable
        self.turn_port = sel
        self.turn_open = found
        if not found:
            return
        if not stay and priority_port is None:
            self.rr_port = rr_next
        frame = candidate[sel]
        if stay:
            self.turn_preemptable = self.turn_preemptable or not use_express[sel]
            self.remain -= frame.words
        else:
            self.turn_preemptable = not use_express[sel]
            self.turn_lead = lead[sel]
            self.turn_priority = priority_port is not None
            self.remain = QUANTUM - frame.words
        if self.trace:
            print("%5d pick p%d %s %3dw %-2s stay=%d prio=%s lead=%d unsent=%3d | %s" % (
                now, sel, "E" if frame.express else "P", frame.words, frame.label, stay,
                priority_port, lead[sel], self.unsent,
                " ".join("%d:%d/%d%s" % (p, counts[p][0], counts[p][1], "*" if pressure[p] else "")
                         for p in range(4))))
        self.take(frame, now)

    # output side

    def output(self, now):
        while self.deciding and self.deciding[0].decide_at <= now:
            frame = self.deciding.pop(0)
            self.decided.append(frame)
            self.unsent += frame.words
        self.unsent -= self.leaving.pop(now, 0)
        if self.reading is None:
            if self.gap:
                self.gap -= 1
                return
            if not self.decided:
                return
            self.reading = self.decided.pop(0)
            self.read_index = 0
            self.reading.read = now
        frame = self.reading
        index = self.read_index
        self.leaving[now + OUTPUT_LAG] = self.leaving.get(now + OUTPUT_LAG, 0) + 1
        if index % 8 == 7 or index == frame.words - 1:
            self.pages[frame.port] -= 1
        if index == frame.words - 1:
            self.descs[frame.port] -= 1
            self.reading = None
            # one idle output cycle per frame for the realigner's flush
            self.gap = 1
        else:
            self.read_index += 1

    def run(self, end):
        for now in range(end):
            for frame, index in self.writes.get(now, ()):
                self.write(frame, index)
            for frame in self.commits.get(now, ()):
                self.commit(frame)
            self.output(now)
            self.history.append([(self.pages[p], self.descs[p]) for p in range(4)])
            for p in range(4):
                self.peak_pages[p] = max(self.peak_pages[p], self.pages[p])
                self.peak_descs[p] = max(self.peak_descs[p], self.descs[p])
            if now % 4 == 3:
                self.pick(now)


# -----------------------------------------------------------------------------
# Episodes and the worst timing
# -----------------------------------------------------------------------------

def words_ahead(block, frame, since):
    """Words decided ahead of a frame from the eligibility of since."""
    if frame.picked is None:
        return None
    picked = sum(f.words for f in block.picks if since.eligible <= f.picked < frame.picked)
    return since.unsent_at + picked


def episode(cases, rule, offsets, phases, trace=False):
    """Ports in a case start so that their key frames end near CASE_AT bytes.

    The other ports send maximum express frames at line rate from a phase,
    and the ports in a case do so after their case.
    """
    lines = []
    keys = [None] * 4
    for port in range(4):
        case = cases[port]
        if case:
            line = Line(port, CASE_AT + offsets[port] - KEY_OFFSET[case])
            keys[port] = CASES[case](line)
        else:
            line = Line(port, phases[port])
        load_maximum(line, HORIZON * 1.6)
        lines.append(line)
    block = Block([f for line in lines for f in line.frames], rule, trace)
    block.run(HORIZON)
    result = []
    for port in range(4):
        key = keys[port]
        entry = {"case": cases[port], "pages": block.peak_pages[port],
                 "descs": block.peak_descs[port], "drops": block.drops[port],
                 "ahead": None, "wait": None}
        if key is not None:
            target = key.follower or key
            entry["ahead"] = words_ahead(block, target, key)
            if target.read is not None:
                entry["wait"] = target.read - key.eligible
        result.append(entry)
    return result


def score(result):
    """Drops first, then the fullest port in a case."""
    drops = sum(r["drops"] for r in result if r["case"])
    fill = max(max(r["pages"] - PRESS_PAGES, 2 * (r["descs"] - 8)) for r in result if r["case"])
    return (drops, fill)


def run_one(job):
    cases, rule_name, offsets, phases = job
    return episode(cases, RULES[rule_name], offsets, phases)


def worst(pool, cases, rule_name, trials, seed, spread=500, rounds=3):
    """Aligned and random timings, then a local search around the worst one.

    The aligned timings make every key frame eligible at once and move the
    maximum frames of the other ports in steps of 24 bytes, so that one of
    them is decided just before.
    """
    rng = random.Random(seed)
    plans = [([0] * 4, [phase, phase + 389, phase + 778, phase + 1167]) for phase in range(0, 1556, 24)]
    for _ in range(trials):
        plans.append(([rng.randrange(spread) if cases[p] else 0 for p in range(4)],
                      [rng.randrange(1556) for _ in range(4)]))
    results = pool.map(run_one, [(cases, rule_name, o, f) for o, f in plans])
    best = max(range(len(results)), key=lambda i: score(results[i]))
    top_plan, top_result = plans[best], results[best]
    for _ in range(rounds):
        near = []
        for _ in range(trials // 2):
            near.append(([o + rng.randint(-40, 40) if cases[p] else 0 for p, o in enumerate(top_plan[0])],
                         [f + rng.randint(-40, 40) for f in top_plan[1]]))
        found = pool.map(run_one, [(cases, rule_name, o, f) for o, f in near])
        for plan, result in zip(near, found):
            if score(result) > score(top_result):
                top_plan, top_result = plan, result
    return top_result, top_plan


# -----------------------------------------------------------------------------
# Budgets of one port and the bound for any arbitration
# -----------------------------------------------------------------------------

def budget(case, follower=False, limit=1400):
    """Longest wait of a key frame, its port alone, without a drop."""
    best = None
    for wait in range(0, limit, 4):
        line = Line(0, CASE_AT - KEY_OFFSET[case])
        key = CASES[case](line)
        load_maximum(line, HORIZON * 1.6)
        target = key.follower if follower else key
        target.release = key.eligible + wait
        block = Block(line.frames, RULES["current"])
        block.run(HORIZON)
        if block.drops[0]:
            break
        best = (target.read - key.eligible, block.peak_pages[0], block.peak_descs[0])
    return best


def demand(frames, at, partial):
    """Fewest output cycles that keep one port within its memories up to a time.

    Frames leave whole and in order within each class, one idle cycle each.
    With partial set, the last one may still be under reading, with only its
    first pages freed.
    """
    held = [f for f in frames if f.writes and f.writes[0][0] <= at]
    pages = {f: sum(1 for t, i in f.writes if t <= at and i % 8 == 0) for f in held}
    ready = [f for f in held if f.eligible + HEAD_LAG <= at]
    chains = [[f for f in ready if f.express], [f for f in ready if not f.express]]
    total = sum(pages.values())
    best = None

    def fits(descs, used, cost):
        nonlocal best
        if descs <= DESCRIPTORS and used <= PAGES:
            best = cost if best is None else min(best, cost)
            return True
        return False

    for count in range(len(chains[0]) + 1):
        sent = chains[0][:count]
        base_descs = len(held) - count
        base_used = total - sum(pages[f] for f in sent)
        base_cost = sum(f.words + 1 for f in sent)
        descs, used, cost = base_descs, base_used, base_cost
        for frame in [None] + chains[1]:
            if frame is not None:
                descs -= 1
                used -= pages[frame]
                cost += frame.words + 1
            if fits(descs, used, cost):
                break
        if partial:
            for chain, index in ((chains[0], count), (chains[1], 0)):
                if index < len(chain):
                    frame = chain[index]
                    for freed in range(1, pages[frame] + 1):
                        if fits(base_descs, base_used - freed, base_cost + 8 * freed):
                            break
    return best


def demand_bound(cases, committed, horizon=3000):
    """Least margin of a necessary condition for any arbitration.

    All key frames are eligible at once and the output is held by committed
    cycles of frames decided before. By each time, the output must have had
    room for what every port must have sent by then, with at most one frame
    under reading. Returns the least margin in cycles and when it occurs.
    """
    lines = []
    keys = []
    for port, case in enumerate(cases):
        if case:
            line = Line(port, CASE_AT - KEY_OFFSET[case])
            keys.append(CASES[case](line))
            lines.append(line)
    start = max(key.eligible for key in keys)
    least = (INFINITE, 0)
    for at in range(start, start + horizon, 4):
        full = [demand(line.frames, at, False) for line in lines]
        part = [demand(line.frames, at, True) for line in lines]
        if None in full:
            return (-INFINITE, at - start)
        need = sum(full) - max(f - p for f, p in zip(full, part))
        if need and (at - start - committed) - need < least[0]:
            least = ((at - start - committed) - need, at - start)
    return least


def bound_job(job):
    cases, committed = job
    return demand_bound(cases, committed)


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

NAMES = {"A": "page waste", "B": "own long frame", "C": "express wait"}


def combos(sizes):
    for size in sizes:
        for combo in itertools.combinations_with_replacement("ABC", size):
            yield "".join(combo)


def table(title, header, rows):
    print()
    print(title)
    print()
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(str(h).ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    print(rule)


def cell(entry):
    return "%s/%s/%s/%s" % (entry["ahead"], entry["pages"], entry["descs"], entry["drops"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=64)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--rules", default="current,new,oracle")
    parser.add_argument("--sizes", default="1,2,3,4")
    parser.add_argument("--budgets", action="store_true")
    args = parser.parse_args()
    rules = args.rules.split(",")
    sizes = [int(s) for s in args.sizes.split(",")]
    names = list(combos(sizes))

    print("Generated by model/pressure_cases.py --trials %d --seed %d --rules %s --sizes %s%s"
          % (args.trials, args.seed, args.rules, args.sizes, " --budgets" if args.budgets else ""))

    if args.budgets:
        rows = []
        for case, follower, name in (("A", False, "F"), ("B", False, "L"), ("B", True, "first short frame"),
                                     ("C", False, "W")):
            wait, pages, descs = budget(case, follower)
            rows.append([NAMES[case], name, wait, pages, descs])
        table("Longest wait of the key frame, its port alone, without a drop.",
              ["Case", "Frame", "Wait (cycles)", "Pages", "Descriptors"], rows)

    with multiprocessing.Pool(args.jobs) as pool:
        if args.budgets:
            jobs = [(list(c) + [None] * (4 - len(c)), committed) for c in names for committed in (0, 225)]
            bounds = pool.map(bound_job, jobs)
            rows = []
            for index, name in enumerate(names):
                strict, online = bounds[2 * index], bounds[2 * index + 1]
                rows.append([name, strict[0], strict[1], online[0], online[1]])
            table("Least margin of the bound for any arbitration, in cycles, and when it occurs.",
                  ["Cases", "Nothing decided", "At", "225 cycles decided", "At"], rows)

        results = {}
        for name in names:
            cases = list(name) + [None] * (4 - len(name))
            for rule in rules:
                results[name, rule] = worst(pool, cases, rule, args.trials, args.seed)[0]

    rows = [[name] + [sum(r["drops"] for r in results[name, rule] if r["case"]) for rule in rules]
            for name in names]
    table("Frames dropped at the worst timing found, per rule.", ["Cases"] + rules, rows)

    rows = []
    for name in names:
        ports = [index for index, r in enumerate(results[name, rules[0]]) if r["case"]]
        for port in ports:
            rows.append([name, port, NAMES[name[port]]]
                        + [cell(results[name, rule][port]) for rule in rules])
    table("Per port at the worst timing found: words ahead / peak pages / peak descriptors / drops.",
          ["Cases", "Port", "Case"] + rules, rows)


if __name__ == "__main__":
    main()
