#!/usr/bin/env python3
"""Spare cells of a routed DEF against the spare plan: mix, ties, open outputs, trees and reach."""

import argparse
import collections
import re
import sys


def settings(path):
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(SPARE_\w+)\s*:=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).split("#")[0].split()
    for name in ("SPARE_CELLS", "SPARE_REACH"):
        if not values.get(name):
            raise SystemExit(f"cannot read {name} from {path}")
    return values


def lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    components = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if not (units and components and nets):
        raise SystemExit(f"{path}: no UNITS, COMPONENTS or NETS section")
    scale = float(units.group(1))
    cells = {}
    for statement in components.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: component not understood: {statement[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        name = match.group(1).replace("\\", "")
        cells[name] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "at": (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None,
        }
    pins = {}
    net_use = {}
    net_pins = collections.defaultdict(list)
    for statement in nets.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: net not understood: {statement[:80]}")
        net = match.group(1).replace("\\", "")
        body = match.group(2).split("+ ROUTED")[0].split("+ FIXED")[0]
        use = re.search(r"\+\s+USE\s+(\w+)", match.group(2))
        net_use[net] = use.group(1) if use else "SIGNAL"
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            inst = inst.replace("\\", "")
            net_pins[net].append((inst, pin))
            pins[(inst, pin)] = net
    return cells, pins, net_pins, net_use


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    plan = settings(args.settings)
    reach = float(plan["SPARE_REACH"][0])
    library = lef_cells(args.lef)
    cells, pins, net_pins, net_use = read_def(args.def_file)
    failures = []

    def centre(name):
        cell = cells[name]
        width, height = library.get(cell["master"], {"size": (0.0, 0.0)})["size"]
        return (cell["at"][0] + width / 2, cell["at"][1] + height / 2)

    def driver(net):
        for inst, pin in net_pins.get(net, []):
            master = cells.get(inst, {}).get("master")
            if master and library.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                return inst, pin
        return None, None

    # Root of a net, followed back through buffers and delay cells. A clock gate ends the trace,
    # since a spare flop behind one would only be clocked while the gate is open.
    def trace(net):
        for _ in range(40):
            if net is None:
                return None
            if ("PIN", net) in net_pins.get(net, []) or any(inst == "PIN" for inst, _ in net_pins.get(net, [])):
                return net
            source, _ = driver(net)
            if source is None:
                return None
            master = cells[source]["master"]
            if re.match(r"sg13g2_(buf|dlygate|dlygate4sd\d)_?\w*$", master) or master.startswith("sg13g2_buf"):
                net = pins.get((source, "A"))
            else:
                return source
        return None

    # Ring spares
    ring = sorted(name for name in cells if re.match(r"spare_ring_sdf\w+_\d+$", name))
    wanted_ring = int(plan.get("SPARE_RING_FLOPS", ["0"])[0])
    if len(ring) != wanted_ring:
        failures.append(f"mix: {len(ring)} ring spare flops, the plan {wanted_ring}")
    for name in ring:
        for pin, root in (("CLK", "u_clk_ring_mux.u_cell"), ("RESET_B", "u_rst_ring_sync.u_bypass"), ("SCE", "scan_en")):
            net = pins.get((name, pin))
            if trace(net) != root:
                failures.append(f"tree: {name}/{pin} is on {net or 'no net'}, which {root} does not drive")
        source, _ = driver(pins.get((name, "D"))) if pins.get((name, "D")) else (None, None)
        if source != "spare_ring_tie_0":
            failures.append(f"tie: {name}/D is not on spare_ring_tie_0")
        if cells[name]["status"] != "FIXED":
            failures.append(f"placement: {name} is {cells[name]['status']}, not fixed")

    # Mix by cluster
    clusters = collections.defaultdict(list)
    ties = {}
    for name, cell in cells.items():
        match = re.match(r"spare_(\d+)_(.+)$", name)
        if not match:
            continue
        if re.match(r"tie_\d+$", match.group(2)):
            ties[name] = int(match.group(1))
        else:
            clusters[int(match.group(1))].append(name)
    if not clusters:
        print("FAIL mix: no spare cell in the layout")
        return 1
    wanted_by_cluster = {}
    entries = plan["SPARE_CELLS"]
    for cluster in clusters:
        wanted = collections.Counter()
        for master, count in zip(entries[0::2], entries[1::2]):
            every = re.match(r"1/(\d+)$", count)
            wanted[master] += (cluster % int(every.group(1)) == 0) if every else int(count)
        wanted_by_cluster[cluster] = +wanted
    by_type = collections.Counter()
    for cluster, names in sorted(clusters.items()):
        found = collections.Counter(cells[name]["master"] for name in names)
        by_type.update(found)
        if found != wanted_by_cluster[cluster]:
            failures.append(f"mix: cluster {cluster} holds {dict(found)}, the plan {dict(wanted_by_cluster[cluster])}")
    if sorted(clusters) != list(range(len(clusters))):
        failures.append("mix: cluster numbers are not 0 to N-1")

    # Placement, ties, outputs and trees
    flops = []
    for cluster, names in sorted(clusters.items()):
        for name in names + [tie for tie, home in ties.items() if home == cluster]:
            if cells[name]["status"] != "FIXED":
                failures.append(f"placement: {name} is {cells[name]['status']}, not fixed")
        for name in names:
            master = cells[name]["master"]
            directions = library.get(master, {}).get("pins")
            if directions is None:
                failures.append(f"mix: {name} has no view of {master}")
                continue
            flop = master.startswith("sg13g2_sdf")
            if flop:
                flops.append(name)
            for pin, direction in sorted(directions.items()):
                if pin in ("VDD", "VSS"):
                    continue
                net = pins.get((name, pin))
                if direction == "INPUT":
                    if flop and pin in ("CLK", "RESET_B", "SCE"):
                        root = {"CLK": "u_clk_line_mux.u_cell", "RESET_B": "u_rst_line_sync.u_bypass",
                                "SCE": "scan_en"}[pin]
                        if trace(net) != root:
                            failures.append(f"tree: {name}/{pin} is on {net or 'no net'}, which {root} does not drive")
                        continue
                    if flop and pin == "SCD":
                        if net is None or driver(net)[0] is None and not any(inst == "PIN" for inst, _ in net_pins[net]):
                            failures.append(f"tree: {name}/SCD has no driver")
                        continue
                    source, source_pin = driver(net) if net else (None, None)
                    if source is None or cells[source]["master"] != "sg13g2_tielo" or source not in ties:
                        failures.append(f"tie: {name}/{pin} is on {net or 'no net'}, not a spare tie")
                elif direction == "OUTPUT" and not flop:
                    others = [item for item in net_pins.get(net, []) if item != (name, pin)] if net else []
                    if others:
                        failures.append(f"output: {name}/{pin} drives {len(others)} pins")
    for tie in ties:
        loads = [item for item in net_pins.get(pins.get((tie, "L_LO"), ""), []) if item[0] != tie]
        if len(loads) > int(plan.get("SPARE_TIE_LOADS", ["8"])[0]):
            failures.append(f"tie: {tie} drives {len(loads)} pins")

    # Reach
    flop_points = [centre(name) for name in flops]
    worst = 0.0
    far = []
    for name, cell in cells.items():
        if (not re.match(r"sg13g2_\w*df\w*$", cell["master"]) or name in flops or name in ring
                or cell["at"] is None):
            continue
        x, y = centre(name)
        distance = min((abs(x - fx) + abs(y - fy) for fx, fy in flop_points), default=float("inf"))
        worst = max(worst, distance)
        if distance > reach:
            far.append(name)
    if far:
        failures.append(f"reach: {len(far)} registers beyond {reach:.0f} um of a spare flop, such as {far[0]}")

    print(f"spares: {sum(by_type.values())} cells in {len(clusters)} clusters, {len(ties)} ties, {len(ring)} ring spare flops, "
          f"worst register {worst:.1f} um from a spare flop (x plus y)")
    for master, count in sorted(by_type.items()):
        print(f"  {count:5d}  {master}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS spares")
    return 0


if __name__ == "__main__":
    sys.exit(main())
