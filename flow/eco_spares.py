#!/usr/bin/env python3
"""Metal-only edits: the new cells of an ECO's edit script mapped onto the nearest spare cells."""

import argparse
import collections
import re
import sys


def braces(text):
    return re.findall(r"\{([^{}]*)\}|(\S+)", text)


def words(line):
    return [a if a else b for a, b in braces(line)]


def read_edits(path):
    cells = collections.OrderedDict()
    commands = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        items = words(line)
        if items[0] == "make_instance":
            cells[items[1]] = {"master": items[2], "at": None}
        elif items[0] == "place_inst":
            name = items[items.index("-name") + 1]
            x, y = (float(value) for value in items[items.index("-location") + 1].split())
            cells[name]["at"] = (x, y)
        elif items[0] in ("make_net", "connect_pin", "eco_connect_leaf", "eco_scan_insert"):
            commands.append((number, items))
        else:
            raise SystemExit(f"{path}:{number}: command not understood: {line[:80]}")
    return cells, commands


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    nets = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
    if not (components and nets):
        raise SystemExit(f"{path}: no COMPONENTS or NETS section")
    spares = {}
    places = {}
    for statement in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
        spare = re.match(r"spare_(\d+)_(\S+?)_\d+$", name)
        if spare and not spare.group(2).startswith("tie"):
            spares[name] = {"master": match.group(2), "cluster": int(spare.group(1)), "at": places[name]}
    pin_nets = {}
    net_members = collections.defaultdict(list)
    for statement in nets.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        body = match.group(2).split("+ ROUTED")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            inst = inst.replace("\\", "")
            net_members[net].append(inst)
            if inst.startswith("spare_"):
                pin_nets[(inst, pin)] = net
    return spares, pin_nets, places, net_members


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def centroid(points):
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def nets_of(cell, commands):
    return [items[1] for _, items in commands if items[0] == "connect_pin"
            and unescape(items[2]).rpartition("/")[0] == cell]


def family(master):
    return re.sub(r"_\d+$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edits", required=True, help="edit script of flow/eco_cones.py")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base")
    parser.add_argument("--tcl", required=True, help="metal-only edit script to write")
    parser.add_argument("--report", required=True, help="spares used, to write")
    parser.add_argument("--repeat", type=float, default=400.0, help="longest run of a new net without a buffer, um")
    args = parser.parse_args()

    cells, commands = read_edits(args.edits)
    spares, pin_nets, places, net_members = read_def(args.def_file)
    if not spares:
        raise SystemExit(f"{args.def_file}: no spare cell")
    free = collections.defaultdict(list)
    for name, spare in spares.items():
        free[family(spare["master"])].append(name)

    # Wanted places
    # A cell without a place given stands at the centroid of the cells it connects to, new cells
    # counted at their own wanted place, found over a few rounds.
    members = collections.defaultdict(list)
    for number, items in commands:
        if items[0] == "connect_pin":
            members[items[1]].append(unescape(items[2]).rpartition("/")[0])
    for net in list(members):
        if unescape(net) in net_members:
            members[net] += net_members[unescape(net)]
        elif not any(items[0] == "make_net" and items[1] == net for _, items in commands):
            raise SystemExit(f"{args.edits}: net {net} is neither in the database nor made by the edits")
    for name in cells:
        if cells[name]["at"] is None:
            cells[name]["at"] = centroid([places[other] for net in nets_of(name, commands)
                                          for other in members[net] if other in places])
    for _ in range(10):
        for name in cells:
            points = []
            for net in nets_of(name, commands):
                for other in members[net]:
                    if other in places:
                        points.append(places[other])
                    elif other in cells and other != name and cells[other]["at"]:
                        points.append(cells[other]["at"])
            if points:
                cells[name]["at"] = centroid(points)

    # Scarce kinds first, then each cell takes the nearest free spare of its kind. A drive
    # strength that the mix lacks takes the spare of the same function.
    order = sorted(cells, key=lambda name: (len(free[family(cells[name]["master"])]), name))
    mapping = {}
    missing = []
    for name in order:
        kind = family(cells[name]["master"])
        if cells[name]["at"] is None:
            raise SystemExit(f"{args.edits}: {name} has no place")
        if not free[kind]:
            missing.append(f"{name} ({cells[name]['master']})")
            continue
        x, y = cells[name]["at"]
        best = min(free[kind], key=lambda spare: abs(spares[spare]["at"][0] - x) + abs(spares[spare]["at"][1] - y))
        free[kind].remove(best)
        mapping[name] = best
    if missing:
        print(f"eco spares: no spare left for {len(missing)} cells: {', '.join(missing)}")
        return 1

    # Repeaters
    # A new net that runs further than --repeat um from its driver to a load gets spare buffers
    # in a line towards its loads, one at each step, and the loads move to the last one.
    outputs = ("X", "Y", "Q")

    def place_of(inst):
        return spares[mapping[inst]]["at"] if inst in mapping else places[inst]

    repeaters = []
    made = [items[1] for _, items in commands if items[0] == "make_net"]
    for net in made:
        pins = [unescape(items[2]) for _, items in commands if items[0] == "connect_pin" and items[1] == net]
        drivers = [pin for pin in pins if pin.rpartition("/")[2] in outputs]
        loads = [pin for pin in pins if pin not in drivers]
        if len(drivers) != 1 or not loads:
            continue
        start = place_of(drivers[0].rpartition("/")[0])
        ends = [place_of(pin.rpartition("/")[0]) for pin in loads]
        reach = max(abs(x - start[0]) + abs(y - start[1]) for x, y in ends)
        steps = int(reach // args.repeat)
        if steps < 1:
            continue
        target = centroid(ends)
        previous = net
        for step in range(1, steps + 1):
            point = (start[0] + (target[0] - start[0]) * step / (steps + 1),
                     start[1] + (target[1] - start[1]) * step / (steps + 1))
            if not free["sg13g2_buf"]:
                raise SystemExit(f"eco spares: no spare buffer left for {net}")
            buffer = min(free["sg13g2_buf"], key=lambda spare: abs(spares[spare]["at"][0] - point[0])
                         + abs(spares[spare]["at"][1] - point[1]))
            free["sg13g2_buf"].remove(buffer)
            following = f"{net}_repeat{step}"
            commands.append((0, ["make_net", following]))
            commands.append((0, ["connect_pin", previous, f"{buffer}/A"]))
            commands.append((0, ["connect_pin", following, f"{buffer}/X"]))
            repeaters.append((net, buffer, point))
            previous = following
        commands[:] = [(number, [items[0], previous, items[2]]) if items[0] == "connect_pin" and items[1] == net
                       and unescape(items[2]) in loads else (number, items) for number, items in commands]

    # A spare flop keeps its clock, reset, scan enable and chain: its Q net is the chain's, so
    # the new register's output net takes that name.
    renamed = {}
    for name, spare in mapping.items():
        if spares[spare]["master"].startswith("sg13g2_sdf"):
            for number, items in commands:
                if items[0] == "connect_pin" and items[2] == f"{name}/Q":
                    renamed[items[1]] = pin_nets[(spare, "Q")]

    def pin_of(pin):
        inst, _, port = pin.rpartition("/")
        inst = inst.replace("\\[", "[").replace("\\]", "]")
        return (f"{mapping[inst]}/{port}", inst) if inst in mapping else (pin, None)

    lines = ["# Metal-only edits written by flow/eco_spares.py from the ECO's edit script", ""]
    lines.append("# Spares taken")
    for name in sorted(list(mapping.values()) + [buffer for _, buffer, _ in repeaters]):
        lines.append(f"eco_use_spare {{{name}}}")
    lines.append("")
    lines.append("# Nets and connections")
    skipped = []
    commands.sort(key=lambda command: command[1][0] != "make_net")
    for number, items in commands:
        if items[0] == "make_net":
            if items[1] not in renamed:
                lines.append(f"make_net {{{items[1]}}}")
        elif items[0] == "connect_pin":
            net = renamed.get(items[1], items[1])
            pin, inst = pin_of(items[2])
            if inst and spares[mapping[inst]]["master"].startswith("sg13g2_sdf") and pin.endswith("/Q"):
                continue
            lines.append(f"eco_move_pin {{{net}}} {{{pin}}}")
        elif items[0] == "eco_connect_leaf":
            pin, inst = pin_of(items[2])
            if inst is None:
                raise SystemExit(f"{args.edits}:{number}: a tree leaf for a pin of no new register")
            skipped.append(f"{pin} stays on {pin_nets.get((mapping[inst], pin.rpartition('/')[2]), 'no net')}, "
                           f"for {items[2]} on the leaf of {items[1]}")
        elif items[0] == "eco_scan_insert":
            flop, _ = pin_of(items[1] + "/Q")
            skipped.append(f"{flop.rpartition('/')[0]} keeps its chain place, for {items[1]} between {items[2]} and {items[3]}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    report = ["cell\tmaster\tspare\tspare_master\tcluster\twanted_x\twanted_y\tspare_x\tspare_y\tdistance_um"]
    for name in cells:
        spare = mapping[name]
        (wx, wy), (sx, sy) = cells[name]["at"], spares[spare]["at"]
        report.append(f"{name}\t{cells[name]['master']}\t{spare}\t{spares[spare]['master']}\t{spares[spare]['cluster']}\t"
                      f"{wx:.1f}\t{wy:.1f}\t{sx:.1f}\t{sy:.1f}\t{abs(sx - wx) + abs(sy - wy):.1f}")
    for net, buffer, (x, y) in repeaters:
        sx, sy = spares[buffer]["at"]
        report.append(f"repeater of {net}\tsg13g2_buf_2\t{buffer}\t{spares[buffer]['master']}\t{spares[buffer]['cluster']}\t"
                      f"{x:.1f}\t{y:.1f}\t{sx:.1f}\t{sy:.1f}\t{abs(sx - x) + abs(sy - y):.1f}")
    open(args.report, "w").write("\n".join(report) + "\n")
    distances = [abs(spares[mapping[n]]["at"][0] - cells[n]["at"][0]) + abs(spares[mapping[n]]["at"][1] - cells[n]["at"][1])
                 for n in cells]
    print(f"eco spares: {len(mapping)} cells on spares, farthest {max(distances):.1f} um from its place, "
          f"mean {sum(distances) / len(distances):.1f} um, and {len(repeaters)} spare buffers as repeaters")
    for line in skipped:
        print(f"eco spares: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
