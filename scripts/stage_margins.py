#!/usr/bin/env python3
# =============================================================================
# stage_margins.py - Stage timing against sign-off, worst endpoints
# =============================================================================

import argparse
import math
import os
import sys

SCENES = {
    "func_ss": ("func", "ss_100C_1v60"),
    "func_tt": ("func", "tt_025C_1v80"),
    "func_ff": ("func", "ff_n40C_1v95"),
    "shift_ss": ("shift", "ss_100C_1v60"),
    "shift_tt": ("shift", "tt_025C_1v80"),
    "shift_ff": ("shift", "ff_n40C_1v95"),
}


def fail(message):
    print(f"stage-margins: FAIL, {message}")
    sys.exit(1)


def worst_by_endpoint(rows):
    worst = {}
    for kind, slack, endpoint in rows:
        key = (kind, endpoint)
        if key not in worst or slack < worst[key]:
            worst[key] = slack
    return worst


def read_stage(path):
    scenes = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["scene", "kind", "slack_ns", "endpoint"]:
            fail(f"{path} has no header of the stage's table")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in SCENES or fields[1] not in ("max", "min"):
                fail(f"{path}:{number} does not parse")
            scenes.setdefault(fields[0], []).append((fields[1], float(fields[2]), fields[3]))
    return {scene: worst_by_endpoint(rows) for scene, rows in scenes.items()}


# Sign-off's table has a row per check: slack, side, check, ..., value, endpoint
def read_signoff(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number} does not parse")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number} has no slack")
            rows.append((fields[1], slack, fields[5]))
    if not rows:
        fail(f"{path} holds no slack")
    return worst_by_endpoint(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="table of the stage's measuring run")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder of the same layout")
    parser.add_argument("--worst", type=int, default=1000, help="endpoints compared per scene and side")
    arguments = parser.parse_args()

    stage = read_stage(arguments.stage)
    margins = {}
    print(f"{'scene':9s} {'side':4s} {'count':>5s} {'worst_signoff':>13s} {'worst_stage':>11s} "
          f"{'mean_diff':>9s} {'max_over':>8s}  endpoint of max_over")
    for scene, (mode, corner) in SCENES.items():
        if scene not in stage:
            fail(f"the stage's table has no scene {scene}")
        signoff = read_signoff(os.path.join(arguments.signoff, mode, corner, "sta.tsv"))
        for kind in ("max", "min"):
            ends = sorted((slack, endpoint) for (side, endpoint), slack in signoff.items() if side == kind)
            ends = ends[:arguments.worst]
            if len(ends) < arguments.worst:
                fail(f"{scene} {kind}: sign-off lists only {len(ends)} endpoints")
            differences = []
            missing = []
            for slack, endpoint in ends:
                key = (kind, endpoint)
                if key not in stage[scene]:
                    missing.append(endpoint)
                    continue
                differences.append((stage[scene][key] - slack, endpoint))
            if missing:
                fail(f"{scene} {kind}: {len(missing)} of sign-off's worst endpoints are not in the stage's table, "
                     f"first {missing[0]}")
            over, endpoint = max(differences)
            mean = sum(difference for difference, _ in differences) / len(differences)
            stage_worst = min(stage[scene][(kind, name)] for _, name in ends)
            print(f"{scene:9s} {kind:4s} {len(ends):5d} {ends[0][0]:13.4f} {stage_worst:11.4f} "
                  f"{mean:9.4f} {over:8.4f}  {endpoint}")
            margins[(scene, kind)] = over

    # A margin is the most that the stage read above sign-off, rounded up to
    # 10 ps, and never below zero
    def rounded(value):
        return max(0.0, math.ceil(value * 100.0 - 1e-6) / 100.0)

    setup = rounded(max(value for (scene, kind), value in margins.items() if kind == "max"))
    print(f"stage-margins: setup {setup:.2f} ns over every scene")
    for corner in ("ss", "tt", "ff"):
        hold = rounded(max(margins[(f"{mode}_{corner}", "min")] for mode in ("func", "shift")))
        print(f"stage-margins: hold {hold:.2f} ns at {corner}")


if __name__ == "__main__":
    main()
