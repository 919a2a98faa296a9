#!/usr/bin/env python3
"""Holds a placed hearnet DEF and the flow settings to the floorplan and scan targets."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict, deque

# Targets
PAIRS = [("hist1", "hist2", 70.0), ("stat0", "coef0", 70.0), ("stat1", "coef1", 70.0),
         ("hist0", "coef4", 84.0), ("stat2", "coef2", 70.0), ("stat3", "coef3", 70.0),
         ("resid0", "resid1", 70.0)]
PAIR_GAP = 8.0
ASPECT = (1.2, 1.4)
MAX_DIE_MM2 = 7.0
MAX_UTILISATION = 0.65
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
METAL5_SHARE = 0.2
METAL5_PITCH = 0.42
CHAINS = 8
CHAIN_BALANCE = 0.10
SCAN_FANOUT = 8
WEST_PORTS = ("sb_",)
EAST_PORTS = ("coef_",)
CLOCK_PORTS = ("clk_line", "clk_ring", "clk_scan")
ORIENTATION_FLIPS_Y = {"N": False, "FS": True, "S": True, "FN": False}

# Hear-Net B: three columns, each standing on the north or south core edge. Pairs face their
# channel, and a single macro at a column's free end faces away from its column.
B_PAIRS = [("hist1", "hist2", 75.6), ("coef0", "coef1", 75.6), ("coef2", "coef3", 83.16),
           ("stat0", "stat1", 75.6), ("stat2", "stat3", 75.6), ("resid0", "resid1", 75.6)]
B_SINGLES = {"hist0": "south", "coef4": "south"}
B_COLUMNS = {"history": ("hist",), "coefficients": ("coef",), "statistics": ("stat", "resid")}
B_ASPECT = (1.25, 1.35)
B_DIE_UM2 = (3489000, 3524000)


class Failures:
    def __init__(self):
        self.lines = []

    def check(self, ok, text):
        if not ok:
            self.lines.append(text)
        return ok


def read_lef_sizes(paths):
    sizes, pin_edges = {}, {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            if not size:
                sys.exit(f"check_floorplan.py: {path}: {name} has no SIZE")
            width, height = map(float, size.groups())
            sizes[name] = (width, height)
            if "CLASS BLOCK" in body:
                ys = [float(m.group(2)) for m in re.finditer(
                    r"RECT\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+\s+([0-9.]+)", "".join(
                        p.group(0) for p in re.finditer(r"^  PIN (\S+)(.*?)^  END \1", body, re.M | re.S)
                        if "USE SIGNAL" in p.group(2)))]
                if not ys:
                    sys.exit(f"check_floorplan.py: {path}: {name} has no signal pins")
                pin_edges[name] = "south" if max(ys) < height / 2 else "north"
    if not sizes:
        sys.exit("check_floorplan.py: no LEF macro read")
    return sizes, pin_edges


def def_statements(text, section):
    found = re.search(rf"^{section} (\d+) ;(.*?)^END {section}", text, re.M | re.S)
    if not found:
        sys.exit(f"check_floorplan.py: the DEF has no {section} section")
    statements = [s.strip() for s in found.group(2).split(";") if s.strip()]
    if len(statements) != int(found.group(1)):
        sys.exit(f"check_floorplan.py: {section} holds {len(statements)} entries, its head says {found.group(1)}")
    return statements


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"check_floorplan.py: {path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "components": {}, "pins": {}, "nets": {},
              "supply": [], "rows": []}

    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, _ = map(int, row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))
    if not design["rows"]:
        sys.exit(f"check_floorplan.py: {path} has no rows")

    for statement in def_statements(text, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not found:
            if re.match(r"- \S+ \S+(?: \+ SOURCE \S+)?$", statement):
                sys.exit(f"check_floorplan.py: unplaced component: {statement}")
            sys.exit(f"check_floorplan.py: unparsed component: {statement}")
        name, master, _, x, y, orientation = found.groups()
        design["components"][name] = {"master": master, "x": int(x) / scale, "y": int(y) / scale,
                                      "orientation": orientation}

    for statement in def_statements(text, "PINS"):
        head = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not head:
            sys.exit(f"check_floorplan.py: unparsed pin: {statement[:80]}")
        shapes = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement):
            layer = port.group(1)
            x0, y0, x1, y1, px, py = (int(v) / scale for v in port.groups()[1:7])
            shapes.append((layer, px + min(x0, x1), py + min(y0, y1), px + max(x0, x1), py + max(y0, y1)))
        if not shapes:
            sys.exit(f"check_floorplan.py: pin {head.group(1)} has no placed shape")
        design["pins"][head.group(1)] = {"net": head.group(2), "shapes": shapes,
                                         "special": "+ SPECIAL" in statement}

    for statement in def_statements(text, "SPECIALNETS"):
        net = re.match(r"- (\S+)", statement).group(1)
        for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", statement):
            layer, width, shape = wire.group(1), int(wire.group(2)) / scale, wire.group(3)
            x0, y0 = int(wire.group(4)) / scale, int(wire.group(5)) / scale
            x1 = x0 if wire.group(6) == "*" else int(wire.group(6)) / scale
            y1 = y0 if wire.group(7) == "*" else int(wire.group(7)) / scale
            design["supply"].append({"net": net, "layer": layer, "width": width, "shape": shape,
                                     "x0": x0, "y0": y0, "x1": x1, "y1": y1})

    for statement in def_statements(text, "NETS"):
        found = re.match(r"- (\S+)\s+([^+]*)(.*)$", statement, re.S)
        if not found:
            sys.exit(f"check_floorplan.py: unparsed net: {statement[:80]}")
        name = found.group(1)
        terminals = re.findall(r"\( (\S+) (\S+) \)", found.group(2))
        if len(terminals) != found.group(2).count("("):
            sys.exit(f"check_floorplan.py: unparsed terminals of net {name}")
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", found.group(3)))
        design["nets"][name] = {"terminals": terminals, "layers": layers}
    return design


def read_chains(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[2] not in ("line", "ring", "lockup"):
                sys.exit(f"check_floorplan.py: {path}:{number}: unparsed line: {line.rstrip()}")
            chains[int(fields[0])].append((fields[2], fields[3]))
    if not chains:
        sys.exit(f"check_floorplan.py: {path} lists no chain")
    return chains


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^(\w+)\s*:?=\s*(.*)$", line)
            if found:
                settings[found.group(1)] = found.group(2).strip()
    return settings


def overlaps(a, b):
    # Boxes that only touch do not overlap; the margin absorbs rounding of sums of row heights
    margin = 1e-3
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--flow-scripts", nargs="+", default=["flow/place.tcl", "flow/grt.tcl"])
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--design", choices=("release", "b"), default="release")
    parser.add_argument("--expect-failure", action="store_true")
    args = parser.parse_args()

    sizes, pin_edges = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    plan = json.load(open(args.plan))
    chains = read_chains(args.chains)
    settings = read_settings(args.settings)
    failures = Failures()
    components = design["components"]
    for name, component in components.items():
        if component["master"] not in sizes:
            sys.exit(f"check_floorplan.py: no LEF for {component['master']} of {name}")

    # Die and utilisation
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    if args.design == "b":
        failures.check(B_ASPECT[0] <= width / height <= B_ASPECT[1], f"die aspect {width / height:.3f}:1 outside {B_ASPECT}")
        failures.check(B_DIE_UM2[0] <= width * height <= B_DIE_UM2[1],
                       f"die {width * height:.0f} um2 outside {B_DIE_UM2}")
    else:
        failures.check(ASPECT[0] <= width / height <= ASPECT[1], f"die aspect {width / height:.2f}:1 outside {ASPECT}")
        failures.check(width * height / 1e6 <= MAX_DIE_MM2, f"die {width * height / 1e6:.2f} mm2 over {MAX_DIE_MM2}")
    row_area = sum((end - x) * 3.78 for x, _, end in design["rows"])
    macros = {n: c for n, c in components.items() if c["master"] in pin_edges}
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for n, c in components.items()
                    if n not in macros and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilisation = (cell_area + macro_area) / core_area
    failures.check(utilisation <= MAX_UTILISATION, f"utilisation {utilisation:.3f} over {MAX_UTILISATION}")
    failures.check(row_area > 0, "no placement rows")

    # Macros: pairs, orientation, channels and gaps
    roles = {}
    for name, component in macros.items():
        found = re.search(r"u_(hist|coef|stat|resid)(\d)[./]u_mem$", name)
        if failures.check(found is not None, f"macro {name} has no role"):
            roles[found.group(1) + found.group(2)] = component
    pairs = B_PAIRS if args.design == "b" else PAIRS
    expected = {role for pair in pairs for role in pair[:2]} | (set(B_SINGLES) if args.design == "b" else set())
    failures.check(set(roles) == expected, f"macros {sorted(roles)} differ from {sorted(expected)}")
    spans = {}
    halo_x, halo_y = plan["halo"]
    for role, component in roles.items():
        mwidth, mheight = sizes[component["master"]]
        flipped = ORIENTATION_FLIPS_Y.get(component["orientation"])
        failures.check(flipped is not None, f"{role} has orientation {component['orientation']}")
        edge = pin_edges[component["master"]]
        if flipped:
            edge = "north" if edge == "south" else "south"
        component["pin_edge"] = edge
        spans[role] = (component["x"], component["y"], component["x"] + mwidth, component["y"] + mheight)
    if set(roles) == expected and args.design == "b":
        for upper, lower, channel in B_PAIRS:
            failures.check(roles[upper]["pin_edge"] == "south", f"{upper} faces {roles[upper]['pin_edge']}, not its channel")
            failures.check(roles[lower]["pin_edge"] == "north", f"{lower} faces {roles[lower]['pin_edge']}, not its channel")
            gap = spans[upper][1] - spans[lower][3]
            failures.check(gap >= channel - 0.01, f"channel {upper}/{lower} is {gap:.2f} um, under {channel}")
        core = plan["core"]
        for column, kinds in B_COLUMNS.items():
            members = [role for role in roles if role.rstrip("0123456789") in kinds]
            failures.check(len({round(spans[role][0], 2) for role in members}) == 1,
                           f"the {column} macros stand in more than one column")
            bottom = min(spans[role][1] for role in members)
            top = max(spans[role][3] for role in members)
            failures.check(bottom - core[1] < 2 * halo_y or core[3] - top < 2 * halo_y,
                           f"the {column} column stands on neither the north nor the south core edge")
            for single, facing in B_SINGLES.items():
                if single in members:
                    failures.check(roles[single]["pin_edge"] == facing, f"{single} faces {roles[single]['pin_edge']}, "
                                   f"not {facing}, away from its column")
                    others = [spans[role] for role in members if role != single]
                    beyond = all(spans[single][3] <= o[1] for o in others) if facing == "south" else \
                        all(spans[single][1] >= o[3] for o in others)
                    failures.check(beyond, f"{single} is not at the free end of its column")
    elif set(roles) == expected:
        previous_bottom = None
        for upper, lower, channel in PAIRS:
            failures.check(roles[upper]["pin_edge"] == "south", f"{upper} faces {roles[upper]['pin_edge']}, not its channel")
            failures.check(roles[lower]["pin_edge"] == "north", f"{lower} faces {roles[lower]['pin_edge']}, not its channel")
            gap = spans[upper][1] - spans[lower][3]
            failures.check(gap >= channel - 0.01, f"channel {upper}/{lower} is {gap:.2f} um, under {channel}")
            failures.check(abs(spans[upper][0] - spans[lower][0]) < 0.01, f"{upper} and {lower} are not in one column")
            if previous_bottom is not None:
                between = previous_bottom - spans[upper][3]
                failures.check(between >= PAIR_GAP - 0.01, f"gap above {upper} is {between:.2f} um, under {PAIR_GAP}")
            previous_bottom = spans[lower][1]
        spine_centre = (spans["hist1"][0] + spans["hist1"][2]) / 2
        failures.check(spine_centre < (x0 + x1) / 2, f"spine centre {spine_centre:.1f} is not west of the die centre")

    # Keep-outs

    keepouts = [(s[0] - halo_x, s[1] - halo_y, s[2] + halo_x, s[3] + halo_y) for s in spans.values()]
    keepouts += [tuple(box) for box in plan["hard_blockages"]]
    intruders = []
    for name, component in components.items():
        if name in macros:
            continue
        cwidth, cheight = sizes[component["master"]]
        box = (component["x"], component["y"], component["x"] + cwidth, component["y"] + cheight)
        if any(overlaps(box, keep) for keep in keepouts):
            intruders.append(name)
    failures.check(not intruders, f"{len(intruders)} cells inside macro keep-outs, such as {intruders[:3]}")

    # Pin sides and layers
    south_pins = {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            for layer, px0, py0, px1, py1 in pin["shapes"]:
                failures.check(layer == SUPPLY_LAYER, f"supply pin {name} on {layer}")
                failures.check(abs(py0 - y0) < 0.01 or abs(py1 - y1) < 0.01,
                               f"supply pin {name} at y {py0:.2f} is on neither the north nor the south edge")
            continue
        layer, px0, py0, px1, py1 = pin["shapes"][0]
        failures.check(layer in SIGNAL_LAYERS, f"pin {name} on {layer}")
        side = ("west" if abs(px0 - x0) < 0.01 else "east" if abs(px1 - x1) < 0.01 else
                "south" if abs(py0 - y0) < 0.01 else "north" if abs(py1 - y1) < 0.01 else "inside")
        wanted = "west" if name.startswith(WEST_PORTS) else "east" if name.startswith(EAST_PORTS) else "south"
        failures.check(side == wanted, f"pin {name} on the {side} side, not {wanted}")
        if side == "south":
            south_pins[name] = px0
    clocks = [south_pins[c] for c in CLOCK_PORTS if c in south_pins]
    others = [x for n, x in south_pins.items() if n not in CLOCK_PORTS]
    failures.check(len(clocks) == len(CLOCK_PORTS) and others and max(clocks) < min(others),
                   "clock pins are not the west end of the south edge")

    # Supply: Metal5 only over the macros, at most a fifth of its tracks there
    for role, span in spans.items():
        straps = [w for w in design["supply"] if w["layer"] == "Metal5" and w["shape"] == "STRIPE"
                  and span[1] <= (w["y0"] + w["y1"]) / 2 <= span[3] and w["x0"] < span[2] and w["x1"] > span[0]]
        taken = sum(math.ceil((w["width"] + METAL5_PITCH) / METAL5_PITCH) for w in straps)
        share = taken / ((span[3] - span[1]) / METAL5_PITCH)
        failures.check(straps, f"no Metal5 supply strap over {role}")
        failures.check(share <= METAL5_SHARE, f"Metal5 straps take {share:.2f} of the tracks over {role}")
    stray = [w for w in design["supply"] if w["layer"] == "Metal5" and w["shape"] == "STRIPE"
             and not any(s[0] - halo_x <= w["x0"] and w["x1"] <= s[2] + halo_x and s[1] <= w["y0"] <= s[3]
                         for s in spans.values())]
    failures.check(not stray, f"{len(stray)} Metal5 straps outside the SRAMs")
    failures.check(any(w["layer"] == SUPPLY_LAYER for w in design["supply"]), f"no {SUPPLY_LAYER} straps")

    # Routing layers in the settings and in any routed net
    for script in args.flow_scripts:
        text = open(script).read()
        ranges = re.findall(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
        failures.check(ranges, f"{script} sets no signal routing layers")
        for low, high in ranges:
            failures.check(high in SIGNAL_LAYERS and low in SIGNAL_LAYERS, f"{script} routes signals on {low}-{high}")
    for name, net in design["nets"].items():
        failures.check(net["layers"] <= set(SIGNAL_LAYERS) | {"Via1", "Via2", "Via3", "Via4"} or not net["layers"],
                       f"net {name} uses {sorted(net['layers'])}")

    # Scan chains
    failures.check(len(chains) == CHAINS, f"{len(chains)} chains, not {CHAINS}")
    lengths = {c: sum(1 for kind, _ in members if kind != "lockup") for c, members in chains.items()}
    if lengths:
        spread = (max(lengths.values()) - min(lengths.values())) / max(lengths.values())
        failures.check(spread <= CHAIN_BALANCE, f"chain lengths {sorted(lengths.values())} differ by {spread:.0%}")
    listed = set()
    for chain, members in chains.items():
        flops = [(kind, name) for kind, name in members if kind != "lockup"]
        for (kind, name), (next_kind, _) in zip(members, members[1:]):
            if kind in ("line", "ring") and next_kind in ("line", "ring"):
                failures.check(kind == next_kind, f"chain {chain} passes from {kind} to {next_kind} without a lockup latch")
        for kind, name in flops:
            listed.add(name)
            failures.check("sync_meta" not in name, f"chain {chain} holds the synchroniser stage {name}")
            failures.check(name in components and components[name]["master"].startswith("sg13g2_sdf"),
                           f"chain {chain} member {name} is no placed scan flop")
    scan_flops = {n for n, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    plain_flops = {n for n, c in components.items() if c["master"].startswith("sg13g2_dfrbp")}
    failures.check(scan_flops == listed, f"{len(scan_flops - listed)} scan flops are in no chain")
    failures.check(all("sync_meta" in n for n in plain_flops),
                   f"plain flops outside the synchronisers: {sorted(n for n in plain_flops if 'sync_meta' not in n)[:3]}")

    # Chain wiring, through buffers, delay cells and pairs of inverters that repair may have put in
    pin_net = {}
    loads = defaultdict(list)
    for net_name, net in design["nets"].items():
        for instance, pin in net["terminals"]:
            pin_net[(instance, pin)] = net_name
            loads[net_name].append((instance, pin))

    def reach(net_name):
        seen, queue = {(net_name, 0)}, deque([(net_name, 0)])
        while queue:
            current, parity = queue.popleft()
            for instance, pin in loads[current]:
                master = components.get(instance, {}).get("master", "")
                if pin != "A" or not master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")):
                    continue
                out = pin_net.get((instance, "Y" if "_inv_" in master else "X"))
                step = (out, parity ^ ("_inv_" in master))
                if out and step not in seen:
                    seen.add(step)
                    queue.append(step)
        return {net for net, parity in seen if parity == 0}

    for chain, members in chains.items():
        source = pin_net.get(("PIN", f"scan_in[{chain}]"))
        for kind, name in members:
            data_pin = "D" if kind == "lockup" else "SCD"
            target = pin_net.get((name, data_pin))
            failures.check(source is not None and target in reach(source),
                           f"chain {chain}: {name}/{data_pin} is not driven by the previous element")
            source = pin_net.get((name, "Q"))
        out = pin_net.get(("PIN", f"scan_out[{chain}]"))
        failures.check(source is not None and out in reach(source), f"chain {chain} does not reach scan_out[{chain}]")

    # Scan enable tree
    enable = pin_net.get(("PIN", "scan_en"))
    tree = reach(enable) if enable else set()
    enables = [n for n in scan_flops if pin_net.get((n, "SCE")) not in tree]
    failures.check(enable and not enables, f"{len(enables)} scan flops are not on the scan_en tree")
    widest = max((len(loads[n]) - 1 for n in tree), default=0)
    failures.check(widest <= SCAN_FANOUT, f"a scan_en net drives {widest} pins, over {SCAN_FANOUT}")

    failures.check(settings.get("SCAN_CHAINS") == str(CHAINS), f"settings ask for {settings.get('SCAN_CHAINS')} chains")

    for line in failures.lines:
        print(f"FAIL {line}")
    verdict = not failures.lines
    print(f"floorplan check: {len(failures.lines)} failures, {len(components)} cells, utilisation {utilisation:.3f}, "
          f"chains {sorted(lengths.values())}")
    if args.expect_failure:
        if verdict:
            print("floorplan check: the bad case passed")
            sys.exit(1)
        print("floorplan check: the bad case failed, as it must")
        sys.exit(0)
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
