#!/usr/bin/env python3
"""Prints the figures of the integration notes from the built views."""

import argparse
import fnmatch
import json
import os
import re
import sys

MODES = ("func", "shift")
SLEW = 0.1
LOAD = 0.02
AGREEMENT = 0.010
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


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


def read_slacks(path):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] != "slack":
                sys.exit(f"views summary: {path}:{number}: unreadable line: {line.strip()}")
            slacks[(fields[1], fields[2], fields[3])] = float(fields[4])
    if not slacks:
        sys.exit(f"views summary: {path} holds no port slack")
    return slacks


def against_views(name, arrivals):
    """The views' own mean arrival beside sign-off's clock arrival figure."""
    for corner, label in SIGNOFF_CORNERS.items():
        for (mode, clock, own_corner), (mean, _, _) in arrivals.items():
            if own_corner == corner and name == f"clock_arrival_{clock}_{mode}_{label}_ns":
                return f" (views {mean:.3f})"
    return ""


def compare(arrivals, slacks, path):
    """Clock arrivals and port slacks of the views against the clock report's, one line each."""
    means = {}
    reported = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "mean" and len(fields) == 4:
                means[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "slack" and len(fields) == 5:
                reported[(fields[1], fields[2], fields[3])] = float(fields[4])
    if not means or not reported:
        sys.exit(f"views summary: {path} holds no mean arrival or port slack; was the clock report run on a routed layout?")
    rows = []
    for (mode, clock, corner), (mean, _, _) in arrivals.items():
        scene = f"{mode}_{corner}"
        if (scene, clock) in means:
            rows.append((f"{clock} mean arrival", scene, mean, means[(scene, clock)]))
    for (scene, direction, check), value in slacks.items():
        if (scene, direction, check) in reported:
            rows.append((f"{direction} {'setup' if check == 'max' else 'hold'} slack", scene, value,
                         reported[(scene, direction, check)]))
    if not rows:
        sys.exit(f"views summary: no scene of {path} matches the views")
    print(f"The views against the clock report of {path}, in ns, to agree within {AGREEMENT * 1000:.0f} ps")
    print(f"  {'figure':22s} {'scene':12s} {'views':>8s} {'report':>8s} {'diff':>7s}")
    failures = 0
    for name, scene, value, other in rows:
        agree = abs(value - other) <= AGREEMENT + 1e-9
        failures += not agree
        print(f"  {name:22s} {scene:12s} {value:8.3f} {other:8.3f} {value - other:+7.3f}  {'ok' if agree else 'DIFFERS'}")
    print(f"  {len(rows) - failures} of {len(rows)} figures agree")
    print()
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--run", required=True, help="layout run that the views were built from")
    parser.add_argument("--signoff", help="report.json of the sign-off run on the same layout")
    parser.add_argument("--hold-table", help="output of make hold-table on the same layout")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], help="corners of the views")
    parser.add_argument("--clock-records", help="records of make clock-report on the same layout, "
                        "whose clock arrivals and port slacks the views must reproduce within 10 ps")
    args = parser.parse_args()
    views = args.views
    corners = args.corners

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
        for corner in corners:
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

    # Port slack of the hand-off netlist, parasitics and constraints
    slacks = read_slacks(os.path.join(views, "work", "ports.tsv"))
    print("Worst slack of any path from an input or to an output, timing the views' netlist with their")
    print("own parasitics and constraints, in ns")
    print(f"  {'scene':12s} {'in setup':>9s} {'in hold':>9s} {'out setup':>9s} {'out hold':>9s}")
    for scene in sorted({key[0] for key in slacks}, key=lambda name: (name.split("_")[0], corners.index(name.split("_")[1]))):
        print(f"  {scene:12s}" + "".join(f" {slacks[(scene, direction, check)]:9.3f}"
                                          for direction in ("input", "output") for check in ("max", "min")))
    print()

    failures = 0
    if args.clock_records:
        failures += compare(arrivals, slacks, args.clock_records)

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
                print(f"  {name} {figures[name]:.3f}{against_views(name, arrivals)}")
    else:
        print(f"No sign-off report at {args.signoff}: IR drop and sign-off clock arrivals not printed")
    if args.hold_table and os.path.exists(args.hold_table):
        share = [line for line in open(args.hold_table) if line.startswith("hold table:")]
        print(f"{args.hold_table}: {share[-1].strip() if share else 'no summary line'}")
    else:
        print(f"No hold table at {args.hold_table}: hold-fix share not printed")
    if failures:
        print(f"views summary: {failures} figures of the views differ from the clock report's by more than "
              f"{AGREEMENT * 1000:.0f} ps")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
