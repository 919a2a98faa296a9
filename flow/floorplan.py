#!/usr/bin/env python3
"""Die, SRAM spine and pin geometry of hearnet, frozen at RTL freeze, checked against the netlist."""

import argparse
import fnmatch
import json
import math
import re
import sys

# Rows and sites of the standard cells
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Frozen outline
# The die was sized at RTL freeze from the netlist of layout run 33 (62% utilisation, derived in
# the plan), and the chip floorplan holds the die, the spine and the pins where they are now.
# The netlist only has to fit inside.
FROZEN_DIE = (2070.72, 1693.44)
FROZEN_CORE = (7.68, 7.56, 2063.04, 1685.88)
FROZEN_SPINE = (580.32, 45.36)
FROZEN_WEST_PIN_CENTRE = 1219.05
FROZEN_EAST_PIN_CENTRE = 897.75

# Fit
# The netlist gains scan flops (computed from Liberty below), then the clock tree, repair
# buffers and about 800 hold delay cells at the SRAM inputs. Those last three add 15 to 20%
# on IHP, so we book 18% on top of the scan netlist. Placement spreads cells to a density of
# 0.70, so a netlist that needs more of the core no longer fits.
GROWTH_AFTER_SCAN = 1.18
MAX_UTILISATION = 0.70

# SRAM spine, north to south
# Each pair faces its pins into one channel. Channel heights come from the nets that leave at
# each end on Metal3 and Metal5 (about 140 a side), and hist0/coef4 carries more. The residual
# pair sends both 64-bit read words west, because the subband's field is picked behind the
# read-data registers, so its channel is as tall as the others.
PAIRS = [
    ("hist1", "hist2", 70.0),
    ("stat0", "coef0", 70.0),
    ("stat1", "coef1", 70.0),
    ("hist0", "coef4", 84.0),
    ("stat2", "coef2", 70.0),
    ("stat3", "coef3", 70.0),
    ("resid0", "resid1", 70.0),
]
PAIR_GAP = 8.0

# Keep-outs
# Ten microns beside a macro leave its Metal4 supply pins and the channel ends clear, and one
# row at the pin edges gives the router room to reach the Metal2 pins.
HALO_X = 10.0
HALO_Y = ROW_HEIGHT
MOUTH_DEPTH = 15.0

# Clock corner
# The ring node, the clock muxes and the reset synchronisers take the southwest corner beside
# the clock entry. The router closes a region to all other cells, so the region holds only these
# units' flops and muxes at half the density of its rows, and their logic gathers round it.
# Regions for the units east of the spine were tried and dropped, because the rows above and
# below the spine then overflowed.
CORNER_UNITS = ["u_ring_node.*", "u_clk_line_mux.*", "u_clk_ring_mux.*", "u_rst_*_sync.*"]
REGION_FILL = 0.5

# Pins
# Bus pins stand eight tracks apart. The clocks come first at the west end of the south edge.
PIN_PITCH_HORIZONTAL = 8 * 0.42
PIN_PITCH_VERTICAL = 8 * 0.48
CLOCK_PIN_GAP = 40 * 0.48
SOUTH_PIN_START = 20.0
WEST_PINS = ["sb_valid", "sb_block_start", "sb_index[*]", "sb_data[*]"]
EAST_PINS = ["coef_valid", "coef_ready", "coef_cmd[*]", "coef_addr[*]", "coef_data[*]"]
SOUTH_CLOCK_PINS = ["clk_line", "clk_scan", "clk_ring"]
SOUTH_PINS = ["rst_line_n", "rst_ring_n", "test_mode", "scan_en", "scan_in[*]", "scan_out[*]",
              "ring_in_frame", "ring_in_data[*]", "ring_out_frame", "ring_out_data[*]"]
PIN_LAYER_SIDE = "Metal3"
PIN_LAYER_SOUTH = "Metal4"


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def read_liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if found and cell is not None and cell not in areas:
                areas[cell] = float(found.group(1))
    if not areas:
        sys.exit(f"floorplan.py: no cell areas in {path}")
    return areas


def read_macro_lef(path):
    """Size and the edge that holds the signal pins."""
    text = open(path).read()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    width, height = map(float, re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text).groups())
    edges = {"south": 0, "north": 0, "west": 0, "east": 0}
    for pin in re.finditer(r"^  PIN (\S+)(.*?)^  END \1", text, re.M | re.S):
        if "USE SIGNAL" not in pin.group(2):
            continue
        for rect in re.finditer(r"RECT\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)", pin.group(2)):
            x0, y0, x1, y1 = map(float, rect.groups())
            distances = {"south": y0, "north": height - y1, "west": x0, "east": width - x1}
            edges[min(distances, key=distances.get)] += 1
    pin_edge = max(edges, key=edges.get)
    if sum(edges.values()) == 0 or edges[pin_edge] != sum(edges.values()):
        sys.exit(f"floorplan.py: {name} has signal pins on several edges {edges}")
    return name, {"width": width, "height": height, "pin_edge": pin_edge}


def read_netlist_cells(path, areas, macros):
    cells = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found and (found.group(1) in areas or found.group(1) in macros):
                cells.append((found.group(1), found.group(2).lstrip("\\")))
    if not cells:
        sys.exit(f"floorplan.py: no library cells in {path}")
    return cells


def scan_twin(master):
    found = re.match(r"sg13g2_dfrbp(q?)_(\d)$", master)
    return f"sg13g2_sdfrbp{found.group(1)}_{found.group(2)}" if found else None


def memory_role(instance):
    found = re.search(r"u_(hist|coef|stat|resid)(\d)[./]u_mem$", instance)
    return found.group(1) + found.group(2) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    areas = read_liberty_areas(args.liberty)
    macros = dict(read_macro_lef(path) for path in args.macro_lef)
    cells = read_netlist_cells(args.netlist, areas, macros)

    # Areas of the netlist and of its scan version
    cell_area = sum(areas[master] for master, _ in cells if master in areas)
    scan_area = cell_area
    scan_flops = 0
    for master, instance in cells:
        twin = scan_twin(master)
        if twin and "sync_meta" not in instance:
            scan_area += areas[twin] - areas[master]
            scan_flops += 1
    placed_cell_area = scan_area * GROWTH_AFTER_SCAN

    # Memories by role
    memories = {}
    for master, instance in cells:
        if master in macros:
            role = memory_role(instance)
            if role is None or role in memories:
                sys.exit(f"floorplan.py: cannot place macro {instance}")
            memories[role] = {"instance": instance, "master": master}
    wanted = {role for pair in PAIRS for role in pair[:2]}
    if set(memories) != wanted:
        sys.exit(f"floorplan.py: memories {sorted(memories)} differ from the spine {sorted(wanted)}")
    macro_area = sum(macros[m["master"]]["width"] * macros[m["master"]]["height"] for m in memories.values())

    # Spine, built from the south; each channel edge falls on a row boundary
    spine_width = max(macros[m["master"]]["width"] for m in memories.values())
    stack = []
    y = 0.0
    for upper, lower, channel in reversed(PAIRS):
        lower_height = macros[memories[lower]["master"]]["height"]
        upper_height = macros[memories[upper]["master"]]["height"]
        if stack:
            y = snap_up(y + PAIR_GAP + lower_height, ROW_HEIGHT) - lower_height
        else:
            y = snap_up(lower_height, ROW_HEIGHT) - lower_height
        channel_bottom = y + lower_height
        channel_top = channel_bottom + snap_up(channel, ROW_HEIGHT)
        stack.append({"upper": upper, "lower": lower, "lower_y": y, "channel": [channel_bottom, channel_top],
                      "upper_y": channel_top, "planned_channel": channel})
        y = channel_top + upper_height
    spine_height = y

    # Core and die
    die = [0.0, 0.0, *FROZEN_DIE]
    core = list(FROZEN_CORE)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    die_area = die[2] * die[3]
    utilisation = (placed_cell_area + macro_area) / (core_width * core_height)
    print(f"utilisation {100 * utilisation:.1f}% of the frozen core ({core_width:.2f} x {core_height:.2f} um), "
          f"at most {100 * MAX_UTILISATION:.0f}%")
    if utilisation > MAX_UTILISATION:
        sys.exit(f"floorplan.py: the netlist does not fit the frozen outline, {100 * utilisation:.1f}% "
                 f"of the core is over {100 * MAX_UTILISATION:.0f}%")

    # Spine position
    spine_x, spine_y = FROZEN_SPINE
    if spine_y < core[1] or spine_y + spine_height > core[3] \
            or spine_x - HALO_X < core[0] or spine_x + spine_width + HALO_X > core[2]:
        sys.exit(f"floorplan.py: the spine of {spine_width:.2f} x {spine_height:.2f} um no longer fits "
                 "the frozen core")

    # Orientation from the pin edge: the upper macro of a pair must show its pins to the south
    def orientation(master, facing):
        edge = macros[master]["pin_edge"]
        if edge not in ("south", "north"):
            sys.exit(f"floorplan.py: {master} has its pins on the {edge} edge")
        return "R0" if edge == facing else "MX"

    placements = {}
    channels = []
    for pair in stack:
        for role, y_key, facing in ((pair["upper"], "upper_y", "south"), (pair["lower"], "lower_y", "north")):
            master = memories[role]["master"]
            placements[role] = {
                "instance": memories[role]["instance"], "master": master,
                "x": round(spine_x, 3), "y": round(spine_y + pair[y_key], 3),
                "width": macros[master]["width"], "height": macros[master]["height"],
                "orientation": orientation(master, facing)}
        bottom, top = (round(spine_y + value, 3) for value in pair["channel"])
        channels.append({"name": f"{pair['upper']}_{pair['lower']}", "bottom": bottom, "top": top,
                         "upper": pair["upper"], "lower": pair["lower"],
                         "planned_height": pair["planned_channel"]})
    channels.reverse()

    # Hard blockages in the gaps between pairs, soft ones at the channel mouths
    hard = []
    ordered = sorted(placements.values(), key=lambda m: m["y"])
    for below, above in zip(ordered, ordered[1:]):
        gap_bottom = below["y"] + below["height"]
        if above["y"] - gap_bottom > 0 and below["orientation"] != above["orientation"] and below["orientation"] == "R0":
            hard.append([spine_x - HALO_X, round(gap_bottom, 3), spine_x + spine_width + HALO_X, above["y"]])
    # The rows above and below the spine only carry wires round its ends. A cell placed there
    # can leave only east or west along the band, as in a channel, so the band takes no cells.
    spine_top = spine_y + spine_height
    for bottom, top in ((core[1], spine_y), (spine_top, core[3])):
        if top - bottom > 0:
            hard.append([round(spine_x - HALO_X, 3), round(bottom, 3),
                         round(spine_x + spine_width + HALO_X, 3), round(top, 3)])
    soft = []
    for channel in channels:
        soft.append([round(spine_x - HALO_X - MOUTH_DEPTH, 3), channel["bottom"], spine_x - HALO_X, channel["top"]])
        soft.append([spine_x + spine_width + HALO_X, channel["bottom"],
                     round(spine_x + spine_width + HALO_X + MOUTH_DEPTH, 3), channel["top"]])

    # Clock corner, sized by its flops after the scan swap
    corner_area = sum(areas.get(scan_twin(master) or master, 0.0) for master, instance in cells
                      if any(fnmatch.fnmatchcase(instance, pattern) for pattern in CORNER_UNITS))
    if corner_area == 0.0:
        sys.exit(f"floorplan.py: no cell matches {CORNER_UNITS}")
    corner_side = snap_up(math.sqrt(corner_area / REGION_FILL), ROW_HEIGHT)
    units = [{"name": "clock_corner", "box": [core[0], core[1], round(core[0] + corner_side, 3),
                                              round(core[1] + corner_side, 3)], "patterns": CORNER_UNITS}]

    # Pins
    # The subband input was centred on the history channels and the coefficient port on the
    # coefficient channels; both centres are frozen with the outline.
    pin_groups = [
        {"edge": "west", "layer": PIN_LAYER_SIDE, "centre": FROZEN_WEST_PIN_CENTRE,
         "pitch": PIN_PITCH_HORIZONTAL, "ports": WEST_PINS},
        {"edge": "east", "layer": PIN_LAYER_SIDE, "centre": FROZEN_EAST_PIN_CENTRE,
         "pitch": PIN_PITCH_HORIZONTAL, "ports": EAST_PINS},
        {"edge": "south", "layer": PIN_LAYER_SOUTH, "start": round(core[0] + SOUTH_PIN_START, 3),
         "pitch": CLOCK_PIN_GAP, "ports": SOUTH_CLOCK_PINS},
        {"edge": "south", "layer": PIN_LAYER_SOUTH,
         "start": round(core[0] + SOUTH_PIN_START + len(SOUTH_CLOCK_PINS) * CLOCK_PIN_GAP, 3),
         "pitch": PIN_PITCH_VERTICAL, "ports": SOUTH_PINS},
    ]

    plan = {
        "generator": "flow/floorplan.py",
        "die": [round(v, 3) for v in die], "core": [round(v, 3) for v in core],
        "die_area_mm2": round(die_area / 1e6, 3), "aspect": round(die[2] / die[3], 3),
        "cell_area_um2": round(cell_area, 1), "scan_cell_area_um2": round(scan_area, 1),
        "scan_flops": scan_flops, "macro_area_um2": round(macro_area, 1),
        "expected_utilisation": round(utilisation, 4),
        "spine": [spine_x, round(spine_y, 3), round(spine_x + spine_width, 3), round(spine_y + spine_height, 3)],
        "halo": [HALO_X, HALO_Y], "macros": placements, "channels": channels,
        "hard_blockages": hard, "soft_blockages": soft, "units": units, "pins": pin_groups,
        "row_height": ROW_HEIGHT, "site_width": SITE_WIDTH,
    }
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by flow/floorplan.py, do not edit\n")
        handle.write(f"set floorplan_die {{{' '.join(str(v) for v in plan['die'])}}}\n")
        handle.write(f"set floorplan_core {{{' '.join(str(v) for v in plan['core'])}}}\n")
        handle.write(f"set floorplan_halo {{{HALO_X} {HALO_Y}}}\n")
        handle.write("set floorplan_macros {\n")
        for role, macro in sorted(placements.items()):
            handle.write(f"  {role} {{{macro['x']} {macro['y']} {macro['orientation']}}}\n")
        handle.write("}\n")
        for name in ("hard_blockages", "soft_blockages"):
            handle.write(f"set floorplan_{name} {{\n")
            for box in plan[name]:
                handle.write(f"  {{{' '.join(str(round(v, 3)) for v in box)}}}\n")
            handle.write("}\n")
        handle.write("set floorplan_channels {\n")
        for channel in channels:
            handle.write(f"  {{{channel['name']} {spine_x} {channel['bottom']} {round(spine_x + spine_width, 3)} "
                         f"{channel['top']} {channel['upper']} {channel['lower']}}}\n")
        handle.write("}\n")
        handle.write("set floorplan_units {\n")
        for unit in units:
            handle.write(f"  {{{unit['name']} {' '.join(str(v) for v in unit['box'])} {{{' '.join(unit['patterns'])}}}}}\n")
        handle.write("}\n")
        handle.write("set floorplan_pins {\n")
        for group in pin_groups:
            anchor = f"centre {group['centre']}" if "centre" in group else f"start {group['start']}"
            handle.write(f"  {{edge {group['edge']} layer {group['layer']} {anchor} pitch {round(group['pitch'], 3)} "
                         f"ports {{{' '.join(group['ports'])}}}}}\n")
        handle.write("}\n")

    print(f"cells {len(cells) - len(memories)}, area {cell_area:.0f} um2, with scan {scan_area:.0f} um2 "
          f"({scan_flops} scan flops), macros {macro_area:.0f} um2")
    print(f"die {die[2]:.2f} x {die[3]:.2f} um ({die_area / 1e6:.3f} mm2, {die[2] / die[3]:.2f}:1), "
          f"spine {spine_width:.2f} x {spine_height:.2f} um at x {spine_x:.2f}")


if __name__ == "__main__":
    main()
