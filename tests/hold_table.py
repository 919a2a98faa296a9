#!/usr/bin/env python3
"""Hold-fix cell area of hearnet by cause, mode and corner, against the hold budget."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import targets as design_targets  # noqa: E402

CAUSES = (("cross", "crossing"), ("macro", "macro"), ("scan", "scan"), ("other", "other"))
SCENES = ("func_slow", "func_fast", "shift_slow", "shift_fast")
COLUMNS = SCENES + ("margin",)
HEADER = ["instance", "master", "area_um2", "cause", "scenes"]


class Refused(Exception):
    pass


def read_lef(paths):
    """{master: (class, subclass, area in um2)}"""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    masters[name] = [None, None, None]
                elif name and words[0] == "CLASS":
                    masters[name][0] = words[1]
                    masters[name][1] = words[2] if len(words) > 2 and words[2] != ";" else None
                elif name and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    masters[name][2] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    for master, (kind, _, area) in masters.items():
        if kind is None or area is None:
            raise Refused(f"LEF macro {master} has no CLASS or SIZE")
    return {master: tuple(value) for master, value in masters.items()}


def read_def(path):
    """{instance: master} from the COMPONENTS section"""
    components = {}
    expected = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        raise Refused(f"{path} has no COMPONENTS section")
    expected = int(match.group(1))
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Refused(f"{path}: unreadable component: {statement.strip()[:80]}")
        components[words[1].replace("\\", "")] = words[2]
    if len(components) != expected:
        raise Refused(f"{path}: {len(components)} components read, the section declares {expected}")
    return components


def read_list(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise Refused(f"{path}: the first line is not the header {' '.join(HEADER)}")
    causes = {cause for cause, _ in CAUSES}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise Refused(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
        instance, master, area, cause, scenes = fields
        scenes = scenes.split(",")
        try:
            area = float(area)
        except ValueError:
            raise Refused(f"{path}:{number}: area {area!r} is no number")
        if cause not in causes:
            raise Refused(f"{path}:{number}: unknown cause {cause}")
        if not instance.startswith(f"hold_{cause}_"):
            raise Refused(f"{path}:{number}: {instance} is not named for its cause {cause}")
        if scenes != ["margin"] and not set(scenes) <= set(SCENES):
            raise Refused(f"{path}:{number}: unknown scenes {','.join(scenes)}")
        if instance in rows:
            raise Refused(f"{path}:{number}: {instance} is listed twice")
        rows[instance] = dict(master=master, area=area, cause=cause, scenes=scenes)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="hold cells with cause and scenes")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--budget", type=float, default=2.0, help="share of standard-cell area, in percent")
    parser.add_argument("--config", help="configuration whose design target is judged")
    parser.add_argument("--target", action="append", default=[], metavar="hold_cells=PERCENT",
                        help="the configuration's own target for the share")
    parser.add_argument("--pending", help="list of open items, whose rows CONFIG.NAME list missed targets")
    args = parser.parse_args()

    try:
        targets = dict(design_targets.parse_target(text) for text in args.target)
        if targets and not (args.config and args.pending):
            raise Refused("a design target needs --config and --pending")
        if not os.path.isfile(args.list):
            raise Refused(f"the list of hold cells {args.list} is missing")
        masters = read_lef(args.lef)
        components = read_def(args.def_file)
        listed = read_list(args.list)
    except (OSError, Refused, ValueError, design_targets.Unreadable) as error:
        print(f"hold table: {error}")
        return 2

    # Standard-cell area
    # Macros, fill, decap and antenna cells are left out: only LEF class CORE with no subclass counts.
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        print(f"hold table: masters in no LEF: {' '.join(unknown[:10])}")
        return 2
    cell_area = sum(masters[master][2] for master in components.values()
                    if masters[master][0] == "CORE" and masters[master][1] is None)
    if cell_area <= 0:
        print("hold table: the layout has no standard-cell area")
        return 2

    # The list against the layout
    placed = {name for name in components if name.startswith("hold_")}
    disagreements = []
    for name in sorted(placed - set(listed)):
        disagreements.append(f"{name} is in the layout but not in the list")
    for name in sorted(set(listed) - placed):
        disagreements.append(f"{name} is listed but not in the layout")
    for name in sorted(placed & set(listed)):
        row = listed[name]
        if components[name] != row["master"]:
            disagreements.append(f"{name} is a {components[name]} in the layout, listed as {row['master']}")
        elif abs(masters[components[name]][2] - row["area"]) > 0.01:
            disagreements.append(f"{name} has {masters[components[name]][2]:.2f} um2 by LEF, listed as {row['area']:.2f}")

    # Area by cause and by the scene whose hold check needed the cell
    # Each listed cell counts with the master that the layout gives it.
    area = {(cause, column): 0.0 for cause, _ in CAUSES for column in COLUMNS + ("all",)}
    count = {cause: 0 for cause, _ in CAUSES}
    for name, row in listed.items():
        if name not in components:
            continue
        value = masters[components[name]][2]
        count[row["cause"]] += 1
        area[row["cause"], "all"] += value
        for scene in row["scenes"]:
            area[row["cause"], scene] += value

    print(f"Hold-fix cells of the layout in um2, {sum(count.values())} cells, standard-cell area {cell_area:.0f} um2.")
    print("A cell counts under every mode and corner whose hold check needed it, and under margin")
    print("when it was added for the repair margin alone.")
    print()
    print(f"{'cause':<9} {'cells':>6}" + "".join(f" {column:>11}" for column in COLUMNS)
          + f" {'all':>10} {'share':>7}")
    totals = {column: 0.0 for column in COLUMNS + ("all",)}
    for cause, label in CAUSES:
        for column in totals:
            totals[column] += area[cause, column]
        print(f"{label:<9} {count[cause]:>6}" + "".join(f" {area[cause, column]:>11.1f}" for column in COLUMNS)
              + f" {area[cause, 'all']:>10.1f} {100 * area[cause, 'all'] / cell_area:>6.3f}%")
    print(f"{'total':<9} {sum(count.values()):>6}" + "".join(f" {totals[column]:>11.1f}" for column in COLUMNS)
          + f" {totals['all']:>10.1f} {100 * totals['all'] / cell_area:>6.3f}%")
    print(f"{'share':<9} {'':>6}" + "".join(f" {100 * totals[column] / cell_area:>10.3f}%" for column in COLUMNS))
    print()

    share = 100 * totals["all"] / cell_area
    judged = []
    if args.config:
        try:
            judged = design_targets.judge(args.config, dict(hold_cells=share), targets, args.pending, ("hold_cells",))
        except (OSError, design_targets.Unreadable) as error:
            print(f"hold table: {error}")
            return 2
        print(f"Design target of {args.config}, against the misses listed in {args.pending}:")
        for passed, text in judged:
            print(text)
        if not judged:
            print("none given, and no row listed")
        print()
    failed = sum(not passed for passed, _ in judged)
    over = share >= args.budget
    if over:
        print(f"hold table: hold-fix cells take {share:.3f}% of the standard-cell area, the budget is below {args.budget}%")
    else:
        print(f"hold table: hold-fix cells take {share:.3f}% of the standard-cell area, budget {args.budget}%")
    if disagreements:
        for text in disagreements[:20]:
            print(f"hold table: {text}")
        if len(disagreements) > 20:
            print(f"hold table: and {len(disagreements) - 20} more")
        cells = "cell" if len(disagreements) == 1 else "cells"
        print(f"hold table: the list and the layout disagree on {len(disagreements)} {cells}")
        return 2
    if failed:
        print(f"hold table: {failed} design target rows failed")
    return 1 if over or failed else 0


if __name__ == "__main__":
    sys.exit(main())
