#!/usr/bin/env python3
"""Prints the figures of the integration notes from the built views."""

import argparse
import fnmatch
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SLEW = 0.1
LOAD = 0.02


# Liberty tables
def pin_groups(text):
    """Yields (pin, body) for every pin group of the cell, bus bits included."""
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d : (\w+);", match.group(2))
        indices = [[float(value) for value in index.split(",")]
                   for index in re.findall(r'index_\d\("([^"]*)"\)', match.group(2))]
        found[match.group(1)] = list(zip(variables, indices))
    return found


def table_value(body, template, tables):
    """Value of a table at the grid point nearest SLEW and LOAD."""
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', body.split("values", 1)[1])]
    if template == "scalar" or template not in tables:
        return rows[0][0]
    position = []
    for variable, index in tables[template]:
        target = LOAD if "capacitance" in variable else SLEW
        position.append(min(range(len(index)), key=lambda item: abs(index[item] - target)))
    if len(position) == 1:
        return rows[0][position[0]] if len(rows) == 1 else rows[position[0]][0]
    return rows[position[0]][position[1]]


def arcs(body, tables):
    """(timing_type, related_pin, early, [values]) of every timing group of a pin."""
    found = []
    for match in re.finditer(r"timing\(\)\s*\{", body):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(body, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        group = body[match.end():position]
        kind = re.search(r"timing_type : (\w+);", group)
        related = re.search(r'related_pin : "([^"]+)";', group)
        values = []
        for table in re.finditer(r"(?:rise|fall)_constraint\((\w+)\)\s*\{(.*?)\}|cell_(?:rise|fall)\((\w+)\)\s*\{(.*?)\}",
                                 group, re.S):
            template = table.group(1) or table.group(3)
            content = table.group(2) or table.group(4)
            if "values" in content:
                values.append(table_value(content, template, tables))
        found.append((kind.group(1) if kind else "", related.group(1) if related else "",
                      "sdf_cond" in group, values))
    return found


def read_liberty(path):
    text = open(path).read()
    tables = templates(text)
    return {pin: arcs(body, tables) for pin, body in pin_groups(text)}


# Constraints
def budgets(path):
    """Clock periods, and (kind, clock, max, min, ports) of each port delay pair."""
    text = open(path).read()
    periods = {name: float(period) for name, period in re.findall(r"create_clock -name (\w+) -period ([\d.]+)", text)}
    found = {}
    for match in re.finditer(r"^set_(input|output)_delay -clock (\w+) .*?-(max|min) ([\d.]+) (.*)$", text, re.M):
        kind, clock, side, value, ports = match.groups()
        ports = ports.strip()
        ports = re.sub(r"^\[get_ports \{?(.*?)\}?\]$", r"\1", ports)
        ports = "every output" if ports == "[all_outputs]" else ports
        found.setdefault((kind, clock, ports), {})[side] = float(value)
    return periods, found


def members(group, pins, directions):
    if group == "every output":
        return [pin for pin in pins if directions.get(pin) == "output"]
    patterns = [pattern.replace("[*]", "[[]*[]]") for pattern in group.split()]
    return [pin for pin in pins if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--run", required=True, help="layout run that the views were built from")
    parser.add_argument("--signoff", help="report.json of the sign-off run on the same layout")
    parser.add_argument("--hold-table", help="output of make hold-table on the same layout")
    args = parser.parse_args()
    views = args.views

    print(f"Views of hearnet in {views}, layout run {args.run}")
    print()
    for name in sorted(os.listdir(views)):
        if os.path.isfile(os.path.join(views, name)) and name != "summary.txt" and not name.endswith(".new"):
            print(f"  {name:28s} {os.path.getsize(os.path.join(views, name)):>12,d} bytes")
    print()

    # Clock arrivals
    arrivals = {}
    with open(os.path.join(views, "work", "arrivals.tsv")) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            mode, clock, scene, mean, reference, pin = line.rstrip("\n").split("\t")
            arrivals[(mode, clock, scene.split("_")[-1])] = (float(mean), float(reference), pin)
    print("Insertion delay: mean arrival of the rising edge at the registers of each clock, in ns")
    print(f"  {'mode':6s} {'clock':9s} {'corner':6s} {'mean':>7s} {'ref pin':>8s}  reference pin of the SDC")
    for (mode, clock, corner), (mean, reference, pin) in arrivals.items():
        print(f"  {mode:6s} {clock:9s} {corner:6s} {mean:7.3f} {reference:8.3f}  {pin}")
    print()

    # Port timing
    print(f"Port timing from the Liberty at {SLEW} ns slew and {LOAD} pF load, in ns after the mean arrival")
    print("  (input: latest arrival that meets setup, and earliest change that meets hold;")
    print("   output: latest and earliest change; the budget's latest and earliest beside it)")
    for mode in MODES:
        periods, delays = budgets(os.path.join(views, f"hearnet_{mode}.sdc"))
        for corner in CORNERS:
            pins = read_liberty(os.path.join(views, f"hearnet_{mode}_{corner}.lib"))
            directions = {pin: "output" if any(kind in ("rising_edge", "falling_edge") for kind, *_ in found)
                          else "input" for pin, found in pins.items()}
            for kind in ("max_clock_tree_path", "min_clock_tree_path"):
                for pin, found in pins.items():
                    for arc_kind, related, early, values in found:
                        if arc_kind == kind and values:
                            print(f"  {mode} {corner}: {pin} {kind.split('_')[0]} clock tree path {max(values):.3f}")
            for (direction, clock, group), sides in delays.items():
                period = periods[clock]
                mean = arrivals[(mode, clock, corner)][0]
                bits = members(group, pins, directions)
                if not bits:
                    sys.exit(f"views summary: no pin of {group} in hearnet_{mode}_{corner}.lib")
                if direction == "input":
                    setup = max(max(values) for pin in bits for kind, related, early, values in pins[pin]
                                if kind == "setup_rising" and related == clock)
                    hold = max(max(values) for pin in bits for kind, related, early, values in pins[pin]
                               if kind == "hold_rising" and related == clock)
                    latest = period - setup - mean
                    earliest = hold - mean
                    print(f"  {mode} {corner}: in  {group:48s} latest {latest:6.2f} (budget {sides['max']:5.2f})"
                          f"  change from {earliest:6.2f} (budget {sides['min']:5.2f})")
                else:
                    late = max(max(values) for pin in bits for kind, related, early, values in pins[pin]
                               if kind == "rising_edge" and related == clock and not early)
                    soon = min(min(values) for pin in bits for kind, related, early, values in pins[pin]
                               if kind == "rising_edge" and related == clock and early)
                    print(f"  {mode} {corner}: out {group:48s} latest {late - mean:6.2f} "
                          f"(budget {period - sides['max']:5.2f})  change from {soon - mean:6.2f} "
                          f"(budget {0.0 - sides['min']:5.2f})")
    print()

    # Supply pins
    lef = open(os.path.join(views, "hearnet.lef")).read()
    for net in ("VDD", "VSS"):
        body = re.search(rf"\n  PIN {net}\n(.*?)\n  END {net}\n", lef, re.S)
        shapes = re.findall(r"LAYER (\w+) ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body.group(1)) if body else []
        layers = sorted({shape[0] for shape in shapes})
        print(f"Supply pin {net}: {len(shapes)} shapes on {', '.join(layers) or 'no layer'}, "
              f"{sum(1 for shape in shapes if float(shape[2]) == 0)} on the south edge, "
              f"{sum(1 for shape in shapes if float(shape[2]) > 0)} on the north edge")

    # Sign-off figures
    if args.signoff and os.path.exists(args.signoff):
        figures = json.load(open(args.signoff)).get("figures", {})
        print(f"Sign-off report {args.signoff}: verdict {json.load(open(args.signoff)).get('verdict')}")
        for name in sorted(figures):
            if name.startswith("clock_arrival_") or name in ("ir_drop_pct", "ir_drop_mv", "setup_slack_ns",
                                                               "hold_slack_ns", "clock_latency_ns"):
                print(f"  {name} {figures[name]:.3f}")
    else:
        print(f"No sign-off report at {args.signoff}: IR drop and sign-off clock arrivals not printed")
    if args.hold_table and os.path.exists(args.hold_table):
        share = [line for line in open(args.hold_table) if line.startswith("hold table:")]
        print(f"{args.hold_table}: {share[-1].strip() if share else 'no summary line'}")
    else:
        print(f"No hold table at {args.hold_table}: hold-fix share not printed")


if __name__ == "__main__":
    main()
