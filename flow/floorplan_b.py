#!/usr/bin/env python3
"""Die, SRAM columns and pin geometry of Hear-Net B, checked against the netlist."""

import argparse
import fnmatch
import json
import math
import sys

from floorplan import (ROW_HEIGHT, SITE_WIDTH, GROWTH_AFTER_SCAN, MAX_UTILISATION, HALO_X, HALO_Y,
                       MOUTH_DEPTH, CORNER_UNITS, REGION_FILL, PIN_PITCH_HORIZONTAL, PIN_PITCH_VERTICAL,
                       CLOCK_PIN_GAP, SOUTH_PIN_START, WEST_PINS, EAST_PINS, SOUTH_CLOCK_PINS, SOUTH_PINS,
                       PIN_LAYER_SIDE, PIN_LAYER_SOUTH, snap_up, read_liberty_areas, read_macro_lef,
                       read_netlist_cells, scan_twin, memory_role)

# Outline
# 4421 sites by 430 rows of core and two rows to the die edge: 2137.44 x 1640.52 um at 1.303:1,
# release 1.0's die area within 0.01%, which the netlist fills to 62%.
DIE = (2137.44, 1640.52)
CORE = (7.68, 7.56, 2129.76, 1632.96)

# SRAM columns
# A column stands on the north or the south core edge, or at an offset from it, and is listed
# from that edge. A pair faces both macros' pins into its channel (upper R0, lower MX). A single
# macro at the free end of a column faces away from the column, into the open rows, with its
# interface registers in an apron of rows in front of its pins. Channel and apron heights are
# rounded up to whole rows.
PAIR_GAP = 8.0
APRON = 30.0

CANDIDATES = {
    # History by capture at the north-west, coefficients by the multiplier bank at the
    # north-east, statistics and residual history by statistics at the south.
    "edges": {
        "columns": [
            {"name": "history", "x": 190.08, "edge": "north",
             "stack": [("pair", "hist1", "hist2", 75.6), ("single", "hist0")]},
            {"name": "coefficients", "x": 1155.36, "edge": "north",
             "stack": [("pair", "coef0", "coef1", 75.6), ("pair", "coef2", "coef3", 75.6),
                       ("single", "coef4")]},
            {"name": "statistics", "x": 400.32, "edge": "south",
             "stack": [("pair", "resid0", "resid1", 75.6), ("pair", "stat2", "stat3", 75.6),
                       ("pair", "stat0", "stat1", 75.6)]},
        ],
        "west_pins": "history", "east_pins": "coefficients",
    },
    # As edges, with the coefficients in the middle of the die's height, clear of the other two
    # columns, so that the shadow logic can stand on both sides of the coefficient channels.
    "middle": {
        "columns": [
            {"name": "history", "x": 190.08, "edge": "north",
             "stack": [("pair", "hist1", "hist2", 75.6), ("single", "hist0")]},
            {"name": "coefficients", "x": 1060.32, "edge": "north", "offset": 550.0,
             "stack": [("pair", "coef0", "coef1", 75.6), ("pair", "coef2", "coef3", 75.6),
                       ("single", "coef4")]},
            {"name": "statistics", "x": 250.08, "edge": "south",
             "stack": [("pair", "resid0", "resid1", 75.6), ("pair", "stat2", "stat3", 75.6),
                       ("pair", "stat0", "stat1", 75.6)]},
        ],
        "west_pins": "history", "east_pins": "coefficients",
    },
    # As edges, with the history against the west core edge so that both channel ends of the
    # north band and the strip east of the coefficients are wider. The history channel then sends
    # all its buses east, and the subband input moves below the history, beside capture.
    "west_history": {
        "columns": [
            {"name": "history", "x": 17.76, "edge": "north",
             "stack": [("pair", "hist1", "hist2", 75.6), ("single", "hist0")]},
            {"name": "coefficients", "x": 1060.32, "edge": "north",
             "stack": [("pair", "coef0", "coef1", 75.6), ("pair", "coef2", "coef3", 75.6),
                       ("single", "coef4")]},
            {"name": "statistics", "x": 400.32, "edge": "south",
             "stack": [("pair", "resid0", "resid1", 75.6), ("pair", "stat2", "stat3", 75.6),
                       ("pair", "stat0", "stat1", 75.6)]},
        ],
        "west_pins": 1180.0, "east_pins": "coefficients",
    },
    # As west_history, with the lower coefficient channel two rows taller for the buses that
    # leave its east end.
    "west_history_tall": {
        "columns": [
            {"name": "history", "x": 17.76, "edge": "north",
             "stack": [("pair", "hist1", "hist2", 75.6), ("single", "hist0")]},
            {"name": "coefficients", "x": 1060.32, "edge": "north",
             "stack": [("pair", "coef0", "coef1", 75.6), ("pair", "coef2", "coef3", 83.16),
                       ("single", "coef4")]},
            {"name": "statistics", "x": 400.32, "edge": "south",
             "stack": [("pair", "resid0", "resid1", 75.6), ("pair", "stat2", "stat3", 75.6),
                       ("pair", "stat0", "stat1", 75.6)]},
        ],
        "west_pins": 1180.0, "east_pins": "coefficients",
    },
}


def build_column(column, memories, macros, core):
    """Places one column's macros, channels and aprons, row boundaries on the core's grid."""
    north = column["edge"] == "north"
    x = column["x"]
    placements, channels, gaps = {}, [], []
    # Distance from the anchored edge, kept on the row grid of the core
    depth = snap_up(column.get("offset", 0.0), ROW_HEIGHT)
    core_bottom, core_top = core[1], core[3]

    def to_y(distance_from_edge, height):
        return core_top - distance_from_edge - height if north else core_bottom + distance_from_edge

    previous_end = None
    for index, item in enumerate(column["stack"]):
        if item[0] == "pair":
            _, upper, lower, planned = item
            near, far = (upper, lower) if north else (lower, upper)
            near_height = macros[memories[near]["master"]]["height"]
            far_height = macros[memories[far]["master"]]["height"]
            start = depth + (PAIR_GAP if index or depth else 0.0)
            channel_start = snap_up(start + near_height, ROW_HEIGHT)
            channel_end = channel_start + snap_up(planned, ROW_HEIGHT)
            near_y = to_y(channel_start - near_height, near_height)
            far_y = to_y(channel_end, far_height)
            for role, y, orientation in ((near, near_y, "R0" if north else "MX"),
                                         (far, far_y, "MX" if north else "R0")):
                placements[role] = {"y": round(y, 3), "orientation": orientation}
            bottom, top = sorted((to_y(channel_start, 0.0), to_y(channel_end, 0.0)))
            channels.append({"name": f"{upper}_{lower}", "bottom": round(bottom, 3), "top": round(top, 3),
                             "upper": upper, "lower": lower, "planned_height": planned,
                             "x0": x, "x1": round(x + macros[memories[upper]["master"]]["width"], 3)})
            if previous_end is not None:
                gaps.append(sorted((to_y(previous_end, 0.0), to_y(channel_start - near_height, 0.0))))
            depth = channel_end + far_height
            previous_end = depth
        else:
            _, role = item
            height = macros[memories[role]["master"]]["height"]
            start = depth + (PAIR_GAP if index or depth else 0.0)
            # The apron in front of the pins starts on a row boundary
            apron_start = snap_up(start + height, ROW_HEIGHT)
            apron_end = apron_start + snap_up(APRON, ROW_HEIGHT)
            y = to_y(apron_start - height, height)
            placements[role] = {"y": round(y, 3), "orientation": "R0" if north else "MX"}
            bottom, top = sorted((to_y(apron_start, 0.0), to_y(apron_end, 0.0)))
            channels.append({"name": f"{role}_apron", "bottom": round(bottom, 3), "top": round(top, 3),
                             "upper": role, "lower": "", "planned_height": APRON,
                             "x0": x, "x1": round(x + macros[memories[role]["master"]]["width"], 3)})
            if previous_end is not None:
                gaps.append(sorted((to_y(previous_end, 0.0), to_y(apron_start - height, 0.0))))
            depth = apron_end
            previous_end = None
    for role, placement in placements.items():
        master = memories[role]["master"]
        placement.update(instance=memories[role]["instance"], master=master, x=x,
                         width=macros[master]["width"], height=macros[master]["height"])
    return placements, channels, gaps, depth


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--candidate", default="west_history_tall", choices=sorted(CANDIDATES))
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    candidate = CANDIDATES[args.candidate]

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
                sys.exit(f"floorplan_b.py: cannot place macro {instance}")
            memories[role] = {"instance": instance, "master": master}
    wanted = {role for column in candidate["columns"] for item in column["stack"] for role in item[1:]
              if isinstance(role, str)}
    if set(memories) != wanted:
        sys.exit(f"floorplan_b.py: memories {sorted(memories)} differ from the columns {sorted(wanted)}")
    for master in {m["master"] for m in memories.values()}:
        if macros[master]["pin_edge"] != "south":
            sys.exit(f"floorplan_b.py: {master} has its pins on the {macros[master]['pin_edge']} edge")
    macro_area = sum(macros[m["master"]]["width"] * macros[m["master"]]["height"] for m in memories.values())

    # Core and die
    die = [0.0, 0.0, *DIE]
    core = list(CORE)
    for value, step in ((core[0], SITE_WIDTH), (core[2] - core[0], SITE_WIDTH),
                        (core[1], ROW_HEIGHT / 2), (core[3] - core[1], ROW_HEIGHT)):
        if abs(value / step - round(value / step)) > 1e-6:
            sys.exit(f"floorplan_b.py: core {core} is off the site and row grid")
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    die_area = die[2] * die[3]
    utilisation = (placed_cell_area + macro_area) / (core_width * core_height)
    print(f"utilisation {100 * utilisation:.1f}% of the core ({core_width:.2f} x {core_height:.2f} um), "
          f"at most {100 * MAX_UTILISATION:.0f}%")
    if utilisation > MAX_UTILISATION:
        sys.exit(f"floorplan_b.py: the netlist does not fit the outline, {100 * utilisation:.1f}% "
                 f"of the core is over {100 * MAX_UTILISATION:.0f}%")

    # Columns
    placements, channels, hard, columns = {}, [], [], []
    for column in candidate["columns"]:
        placed, column_channels, gaps, depth = build_column(column, memories, macros, core)
        width = max(p["width"] for p in placed.values())
        x0, x1 = column["x"], column["x"] + width
        if x0 - HALO_X < core[0] or x1 + HALO_X > core[2] or depth > core_height:
            sys.exit(f"floorplan_b.py: column {column['name']} does not fit the core")
        bottom = min(p["y"] for p in placed.values())
        top = max(p["y"] + p["height"] for p in placed.values())
        for channel in column_channels:
            bottom, top = min(bottom, channel["bottom"]), max(top, channel["top"])
        columns.append({"name": column["name"], "edge": column["edge"],
                        "box": [x0, round(bottom, 3), round(x1, 3), round(top, 3)]})
        placements.update(placed)
        channels.extend(column_channels)
        # Gaps between back-to-back macros take no cells, and neither do the slivers of rows
        # between a column and its core edge
        for low, high in gaps:
            hard.append([round(x0 - HALO_X, 3), round(low, 3), round(x1 + HALO_X, 3), round(high, 3)])
        if column.get("offset"):
            sliver = [0.0, 0.0]
        elif column["edge"] == "north":
            sliver = [max(p["y"] + p["height"] for p in placed.values()), core[3]]
        else:
            sliver = [core[1], min(p["y"] for p in placed.values())]
        if sliver[1] - sliver[0] > 1e-3:
            hard.append([round(x0 - HALO_X, 3), round(sliver[0], 3), round(x1 + HALO_X, 3), round(sliver[1], 3)])

    # Columns must not overlap each other, with their halos
    for index, first in enumerate(columns):
        for second in columns[index + 1:]:
            a, b = first["box"], second["box"]
            if a[0] - HALO_X < b[2] + HALO_X and b[0] - HALO_X < a[2] + HALO_X and a[1] < b[3] and b[1] < a[3]:
                sys.exit(f"floorplan_b.py: columns {first['name']} and {second['name']} overlap")

    # Soft blockages at the channel mouths; an apron is open along its whole length
    soft = []
    for channel in channels:
        if not channel["lower"]:
            continue
        for left, right in ((channel["x0"] - HALO_X - MOUTH_DEPTH, channel["x0"] - HALO_X),
                            (channel["x1"] + HALO_X, channel["x1"] + HALO_X + MOUTH_DEPTH)):
            left, right = max(left, core[0]), min(right, core[2])
            if right > left:
                soft.append([round(left, 3), channel["bottom"], round(right, 3), channel["top"]])

    # Clock corner, sized by its flops after the scan swap
    corner_area = sum(areas.get(scan_twin(master) or master, 0.0) for master, instance in cells
                      if any(fnmatch.fnmatchcase(instance, pattern) for pattern in CORNER_UNITS))
    if corner_area == 0.0:
        sys.exit(f"floorplan_b.py: no cell matches {CORNER_UNITS}")
    corner_side = snap_up(math.sqrt(corner_area / REGION_FILL), ROW_HEIGHT)
    corner_box = [core[0], core[1], round(core[0] + corner_side, 3), round(core[1] + corner_side, 3)]
    for column in columns:
        box = column["box"]
        if box[0] - HALO_X < corner_box[2] and box[1] < corner_box[3]:
            sys.exit(f"floorplan_b.py: column {column['name']} takes the clock corner")
    units = [{"name": "clock_corner", "box": corner_box, "patterns": CORNER_UNITS}]

    # Pins
    # The subband input is centred on the channels of the column named for it, and so is the
    # coefficient port.
    def pin_centre(column_name):
        if not isinstance(column_name, str):
            return column_name
        names = [c for column in candidate["columns"] if column["name"] == column_name
                 for c in (f"{i[1]}_{i[2]}" for i in column["stack"] if i[0] == "pair")]
        middles = [(c["bottom"] + c["top"]) / 2 for c in channels if c["name"] in names]
        return round(sum(middles) / len(middles), 3)

    pin_groups = [
        {"edge": "west", "layer": PIN_LAYER_SIDE, "centre": pin_centre(candidate["west_pins"]),
         "pitch": PIN_PITCH_HORIZONTAL, "ports": WEST_PINS},
        {"edge": "east", "layer": PIN_LAYER_SIDE, "centre": pin_centre(candidate["east_pins"]),
         "pitch": PIN_PITCH_HORIZONTAL, "ports": EAST_PINS},
        {"edge": "south", "layer": PIN_LAYER_SOUTH, "start": round(core[0] + SOUTH_PIN_START, 3),
         "pitch": CLOCK_PIN_GAP, "ports": SOUTH_CLOCK_PINS},
        {"edge": "south", "layer": PIN_LAYER_SOUTH,
         "start": round(core[0] + SOUTH_PIN_START + len(SOUTH_CLOCK_PINS) * CLOCK_PIN_GAP, 3),
         "pitch": PIN_PITCH_VERTICAL, "ports": SOUTH_PINS},
    ]

    plan = {
        "generator": "flow/floorplan_b.py", "candidate": args.candidate,
        "die": [round(v, 3) for v in die], "core": [round(v, 3) for v in core],
        "die_area_mm2": round(die_area / 1e6, 3), "aspect": round(die[2] / die[3], 3),
        "cell_area_um2": round(cell_area, 1), "scan_cell_area_um2": round(scan_area, 1),
        "scan_flops": scan_flops, "macro_area_um2": round(macro_area, 1),
        "expected_utilisation": round(utilisation, 4), "columns": columns,
        "halo": [HALO_X, HALO_Y], "macros": placements, "channels": channels,
        "hard_blockages": hard, "soft_blockages": soft, "units": units, "pins": pin_groups,
        "row_height": ROW_HEIGHT, "site_width": SITE_WIDTH,
    }
    with open(args.json, "w") as handle:
        json.dump(plan, handle, indent=1)

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by flow/floorplan_b.py, do not edit\n")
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
            handle.write(f"  {{{channel['name']} {channel['x0']} {channel['bottom']} {channel['x1']} "
                         f"{channel['top']} {channel['upper']} {{{channel['lower']}}}}}\n")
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
    print(f"die {die[2]:.2f} x {die[3]:.2f} um ({die_area / 1e6:.3f} mm2, {die[2] / die[3]:.3f}:1), "
          f"candidate {args.candidate}")
    for column in columns:
        box = column["box"]
        print(f"column {column['name']:13} x {box[0]:8.2f} to {box[2]:8.2f}, y {box[1]:8.2f} to {box[3]:8.2f} "
              f"({box[3] - box[1]:.2f} um from the {column['edge']} edge)")
    for channel in channels:
        print(f"  {channel['name']:14} y {channel['bottom']:8.2f} to {channel['top']:8.2f} "
              f"({channel['top'] - channel['bottom']:.2f} um)")


if __name__ == "__main__":
    main()
