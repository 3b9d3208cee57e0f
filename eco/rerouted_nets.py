#!/usr/bin/env python3
# ============================================================================
# rerouted_nets.py : signal nets whose wires differ between two DEFs
# ============================================================================

import argparse
import re
import sys


def routing(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"rerouted_nets: no NETS section in {path}")
    nets = {}
    for statement in text[start:end].split(";")[1:]:
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        wiring = statement.split("+ ROUTED", 1)
        wires = " ".join(wiring[1].split()) if len(wiring) == 2 else ""
        wires = re.sub(r"\s*\+ (USE|SOURCE|WEIGHT|PROPERTY) .*$", "", wires)
        nets[name] = wires
    return nets


def main():
    parser = argparse.ArgumentParser(description="nets whose wires differ")
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--final", required=True, help="DEF of the result")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = routing(args.start)
    final = routing(args.final)
    changed = sorted(name for name, wires in final.items() if start.get(name) != wires)
    with open(args.out, "w") as out:
        out.write("\n".join(changed) + ("\n" if changed else ""))
    kept = sum(1 for name, wires in final.items() if start.get(name) == wires)
    print(f"rerouted_nets: {len(changed)} of {len(final)} signal nets differ, {kept} kept their wires")


if __name__ == "__main__":
    main()
