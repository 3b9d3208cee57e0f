#!/usr/bin/env python3
# ============================================================================
# timing_plan.py : tap sizes and hold buffer removals from the survey
# ============================================================================

import argparse
import fnmatch
import re
import sys

SIZES = ["2", "3", "4", "4f", "5", "6f", "8", "10", "12f"]
FLAVOURS = ["R", "L"]


def cost(master):
    match = re.fullmatch(r"BUFx(\w+?)_ASAP7_75t_(R|L|SL)", master)
    if not match:
        sys.exit(f"timing_plan: unexpected tap master {master}")
    return (SIZES.index(match.group(1)), FLAVOURS.index(match.group(2)))


def value(text):
    return float("inf") if text in ("inf", "INF") else float(text)


def printed(pin):
    # An endpoint as the frozen table names its register
    name = pin.replace("\\", "").rsplit("/", 1)[0].replace("/", ".")
    return name.split("$", 1)[0]


def read_survey(path, taps, buffers, baselines, served):
    session = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "baseline":
            session = (fields[1], fields[2])
            baselines[session] = (value(fields[4]), value(fields[6]))
        elif fields[0] == "tap":
            name, master, loads, driver, candidate = fields[1:6]
            tap = taps.setdefault(name, {"master": master, "loads": int(loads), "driver": driver, "rows": {}})
            tap["rows"].setdefault(candidate, {})[session] = tuple(value(x) for x in fields[6:10])
        elif fields[0] == "hold_endpoint":
            served.setdefault(fields[1], set()).add(fields[2])
        elif fields[0] == "hold_buffer":
            name, pin = fields[1:3]
            buffers.setdefault(name, {}).setdefault(pin, {})[session] = tuple(value(x) for x in fields[3:7])
        else:
            sys.exit(f"timing_plan: unreadable survey line in {path}: {line.strip()}")
    if session is None:
        sys.exit(f"timing_plan: {path} has no baseline line")


def main():
    parser = argparse.ArgumentParser(description="tap sizes and hold buffer removals")
    parser.add_argument("--survey", nargs=4, required=True, help="func slow, func fast, shift slow, shift fast")
    parser.add_argument("--frozen", required=True, help="frozen table of 1.1, whose except names the change")
    parser.add_argument("--setup-aim", type=float, required=True, help="setup slack aim at SS in func, ps")
    parser.add_argument("--shift-floor", type=float, default=10.0)
    parser.add_argument("--func-floor", type=float, default=0.0)
    parser.add_argument("--removal-margin", type=float, default=0.0)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    taps, buffers, baselines, served = {}, {}, {}, {}
    for path in args.survey:
        read_survey(path, taps, buffers, baselines, served)
    sessions = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
    if sorted(baselines) != sorted(sessions):
        sys.exit(f"timing_plan: sessions {sorted(baselines)} are not the four expected")
    floors = {"func": args.func_floor, "shift": args.shift_floor}

    # A candidate's setup is the worse of the slack through the tap and
    # through the driver of its input net, in func at SS. Its hold is judged
    # in every session against that mode's floor.
    def judge(rows):
        setup = min(rows[("func", "slow")][0], rows[("func", "slow")][2])
        hold = {s: min(rows[s][1], rows[s][3]) for s in sessions}
        hold_ok = all(hold[s] >= floors[s[0]] for s in sessions)
        return setup, hold, hold_ok

    plan, table = [], []
    for name in sorted(taps, key=lambda n: int(n.rsplit("_", 1)[1])):
        tap = taps[name]
        for candidate, rows in tap["rows"].items():
            if sorted(rows) != sorted(sessions):
                sys.exit(f"timing_plan: {name} {candidate} is missing from a survey")
        base_setup, base_hold, base_ok = judge(tap["rows"][tap["master"]])
        choice = tap["master"]
        if base_setup < args.setup_aim:
            ranked = sorted(tap["rows"], key=cost)
            meeting = [c for c in ranked if judge(tap["rows"][c])[0] >= args.setup_aim and judge(tap["rows"][c])[2]]
            if meeting:
                choice = meeting[0]
            else:
                legal = [c for c in ranked if judge(tap["rows"][c])[2]]
                if legal:
                    choice = max(legal, key=lambda c: (judge(tap["rows"][c])[0], [-x for x in cost(c)]))
        setup, hold, hold_ok = judge(tap["rows"][choice])
        if choice != tap["master"]:
            plan.append(f"resize {name} {choice}")
        table.append((name, tap["loads"], tap["master"], base_setup, choice, setup,
                      min(hold[s] for s in sessions if s[0] == "shift"),
                      min(hold[s] for s in sessions if s[0] == "func")))

    # A hold buffer of 1.1 goes when no register that it serves lies in the
    # changed cone of 1.1 and every load keeps its floor without it.
    frozen = open(args.frozen).read()
    patterns = [p.replace("[", "[[]") for p in re.findall(r'^\s*"([^"]+)",', frozen.split("except", 1)[1], re.M)]
    removed, kept_cone, kept_floor = [], [], []
    for name in sorted(buffers):
        pins = buffers[name]
        reached = set(pins) | served.get(name, set())
        if any(fnmatch.fnmatchcase(printed(pin), p) for pin in reached for p in patterns):
            kept_cone.append(name)
            continue
        for pin, rows in pins.items():
            if sorted(rows) != sorted(sessions):
                sys.exit(f"timing_plan: endpoint {pin} of {name} is missing from a survey")
        worst = {s: min(rows[s][1] for rows in pins.values()) for s in sessions}
        if all(worst[s] >= floors[s[0]] + args.removal_margin for s in sessions):
            removed.append(name)
        else:
            kept_floor.append(name)
    plan += [f"remove {name}" for name in removed]

    with open(args.plan, "w") as out:
        out.write("# Generated by eco/timing_plan.py from the four survey sessions\n")
        out.write("\n".join(plan) + "\n")
    with open(args.table, "w") as out:
        out.write(f"{'tap':<28} {'loads':>5} {'1.1 cell':<22} {'setup':>7} {'1.1.1 cell':<22} {'setup':>7} "
                  f"{'shift hold':>10} {'func hold':>9}\n")
        for row in table:
            out.write(f"{row[0]:<28} {row[1]:>5} {row[2]:<22} {row[3]:>7.1f} {row[4]:<22} {row[5]:>7.1f} "
                      f"{row[6]:>10.1f} {row[7]:>9.1f}\n")
        out.write(f"hold buffers of 1.1: {len(buffers)}, removed {len(removed)}, kept on the changed cone "
                  f"{len(kept_cone)}, kept for their floor {len(kept_floor)}\n")
        for name in kept_floor:
            worst = {s: min(rows[s][1] for rows in buffers[name].values()) for s in sessions}
            out.write(f"kept {name}: " + ", ".join(f"{m} {c} {worst[(m, c)]:.1f}" for m, c in sessions) + "\n")
    resized = sum(1 for line in plan if line.startswith("resize"))
    print(f"timing_plan: {resized} taps resized, {len(removed)} of {len(buffers)} hold buffers removed, "
          f"{len(kept_cone)} kept on the changed cone, {len(kept_floor)} kept for their floor")


if __name__ == "__main__":
    main()
