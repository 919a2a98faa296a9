#!/usr/bin/env python3
"""Nets that a metal-only change touched, from the routed DEF before and after it.

Each signal net of either DEF falls in one kind:

* new: only in the changed DEF;
* gone: only in the base DEF;
* pins: its connections differ (a pin joined or left it), and so, as a rule, its wires;
* wires: the same connections, different wires (the router moved it to make room);
* same: the same connections and the same wires.

The script prints a count per kind and every net that is not the same, and with --names writes the
names of the changed nets, one per line. It fails (exit 2) on a DEF it cannot read.
"""

import argparse
import re
import sys


def nets_of(path):
    text = open(path).read()
    match = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if not match:
        print(f"CANNOT find the NETS section in {path}")
        sys.exit(2)
    nets = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not head:
            print(f"CANNOT parse the net {statement[:80]!r} in {path}")
            sys.exit(2)
        parts = re.split(r"(\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b)", head.group(2), maxsplit=1)
        connections = frozenset(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", re.split(r"\+\s+USE\b", parts[0])[0]))
        wires = " ".join("".join(parts[1:]).split())
        nets[head.group(1).replace("\\", "")] = (connections, wires)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="routed DEF before the change")
    parser.add_argument("--changed", required=True, help="routed DEF after the change")
    parser.add_argument("--names", help="file for the names of the changed nets")
    args = parser.parse_args()

    base = nets_of(args.base)
    changed = nets_of(args.changed)
    kinds = {"new": [], "gone": [], "pins": [], "wires": [], "same": []}
    for net in sorted(set(base) | set(changed)):
        if net not in base:
            kinds["new"].append(net)
        elif net not in changed:
            kinds["gone"].append(net)
        elif base[net][0] != changed[net][0]:
            kinds["pins"].append(net)
        elif base[net][1] != changed[net][1]:
            kinds["wires"].append(net)
        else:
            kinds["same"].append(net)

    touched = [net for kind in ("new", "gone", "pins", "wires") for net in kinds[kind]]
    print("net changes: " + ", ".join(f"{kind} {len(nets)}" for kind, nets in kinds.items())
          + f"; {len(touched)} nets not the same")
    for kind in ("new", "gone", "pins", "wires"):
        for net in kinds[kind]:
            extra = ""
            if kind == "pins":
                joined = sorted(changed[net][0] - base[net][0])
                left = sorted(base[net][0] - changed[net][0])
                extra = f"  joined: {', '.join(joined) or '-'}; left: {', '.join(left) or '-'}"
            print(f"{kind:5s} {net}{extra}")
    if args.names:
        with open(args.names, "w") as out:
            out.write("".join(f"{net}\n" for net in touched))
    return 0


if __name__ == "__main__":
    sys.exit(main())
