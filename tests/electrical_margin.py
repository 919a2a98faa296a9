#!/usr/bin/env python3
"""Worst load and slew of the routed block against its Liberty limits, with a margin kept in hand."""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


def read_limits(paths):
    """{(cell, pin or bus): (max_capacitance, max_transition)}, with each library's defaults."""
    limits = {}
    for path in paths:
        text = open(path).read()
        defaults = {}
        for name in ("max_capacitance", "max_transition"):
            found = re.search(rf"default_{name}\s*:\s*\"?([0-9.eE+-]+)", text)
            defaults[name] = float(found.group(1)) if found else None
        cell = None
        group = None
        depth = 0
        for line in text.splitlines():
            opened = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", line)
            if opened and opened.group(1) == "cell":
                cell, group, depth = opened.group(2), None, 0
            elif opened and cell is not None and group is None:
                # A cell's test_cell group repeats its pins without limits, so only the first counts.
                group = opened.group(2)
                depth = 0
                first = (cell, group) not in limits
                if first:
                    limits[(cell, group)] = [defaults["max_capacitance"], defaults["max_transition"]]
            elif group is not None:
                found = re.match(r"\s*(max_capacitance|max_transition)\s*:\s*\"?([0-9.eE+-]+)", line)
                if found and depth == 0 and first:
                    index = 0 if found.group(1) == "max_capacitance" else 1
                    value = float(found.group(2))
                    # The SRAM views give their output load limit in farads (6.4e-14), not in the
                    # library's picofarads, as sign-off also reads it (64 fF).
                    if index == 0 and value < 1e-9:
                        value *= 1e12
                    limits[(cell, group)][index] = value
            if group is not None:
                depth += line.count("{") - line.count("}") - (1 if opened else 0)
                if depth < 0:
                    group = None
    if not limits:
        raise Unreadable("no pins in the Liberty files")
    return limits


def limit_of(limits, cell, pin, index):
    name = pin.rsplit("/", 1)[-1]
    for key in ((cell, name), (cell, re.sub(r"\[\d+\]$", "", name))):
        if key in limits:
            return limits[key][index]
    raise Unreadable(f"no Liberty pin for {cell}/{name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("records", help="records written by electrical_margin.tcl")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--margin", type=float, default=10.0, help="percent of each limit kept in hand")
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    try:
        limits = read_limits(args.liberty)
        rows = {"load": [], "slew": []}
        with open(args.records) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4 or fields[0] not in rows:
                    raise Unreadable(f"{args.records}:{number}: unreadable line: {line.strip()}")
                kind, pin, cell, value = fields
                limit = limit_of(limits, cell, pin, 0 if kind == "load" else 1)
                if limit is None or limit <= 0.0:
                    continue
                rows[kind].append((float(value) / limit, float(value), limit, pin, cell))
        if not rows["load"] or not rows["slew"]:
            raise Unreadable(f"{args.records}: no loads or no slews")
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL electrical margin: cannot measure: {error}")
        return 2

    failures = 0
    for kind, unit, scale in (("load", "fF", 1000.0), ("slew", "ns", 1.0)):
        ranked = sorted(rows[kind], reverse=True)
        print(f"{kind}: {len(ranked)} pins, worst against their limits")
        for ratio, value, limit, pin, cell in ranked[:args.show]:
            print(f"  {100 * ratio:5.1f}%  {value * scale:8.3f} of {limit * scale:8.3f} {unit}  {pin} ({cell})")
        over = [row for row in ranked if row[0] > 1.0 - args.margin / 100.0]
        if over:
            print(f"FAIL {kind}: {len(over)} pins keep less than {args.margin:g}% of their limit")
            failures += 1
        else:
            print(f"ok   {kind}: {100 * (1.0 - ranked[0][0]):.1f}% of the limit in hand at the worst pin")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
