#!/usr/bin/env python3
"""Global-route overflow at each end of each SRAM channel."""

import argparse
import json
import re
import sys

# An end window reaches this far into the channel and out beyond the macros' halo
INSIDE = 40.0
OUTSIDE = 30.0


def read_congestion(path):
    cells = []
    entry = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                entry = {"type": text.split(":", 1)[1].strip()}
            elif text.startswith("srcs:"):
                continue
            elif text.startswith("comment:"):
                found = re.match(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", text)
                if not found:
                    sys.exit(f"channel_report.py: {path}:{number}: unparsed line: {text}")
                entry.update(capacity=int(found.group(1)), usage=int(found.group(2)), overflow=int(found.group(3)))
            elif text.startswith("bbox"):
                found = re.match(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)", text)
                if not found or "overflow" not in entry:
                    sys.exit(f"channel_report.py: {path}:{number}: unparsed line: {text}")
                x0, y0, x1, y1 = map(float, found.groups()[:4])
                entry.update(x=(x0 + x1) / 2, y=(y0 + y1) / 2, layer=found.group(5))
                cells.append(entry)
                entry = {}
            else:
                sys.exit(f"channel_report.py: {path}:{number}: unparsed line: {text}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--congestion", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    cells = read_congestion(args.congestion)
    halo = plan["halo"][0]

    print(f"{'channel':16} {'height':>7} {'end':5} {'gcells':>7} {'overflow':>9} {'worst':>6}")
    for channel in plan["channels"]:
        # A plan with a single spine gives its channels no ends of their own
        west, east = (channel["x0"], channel["x1"]) if "x0" in channel else (plan["spine"][0], plan["spine"][2])
        windows = {
            "west": (west - halo - OUTSIDE, west + INSIDE),
            "east": (east - INSIDE, east + halo + OUTSIDE),
        }
        for end, (left, right) in windows.items():
            inside = [c for c in cells if left <= c["x"] <= right and channel["bottom"] <= c["y"] <= channel["top"]]
            overflow = sum(c["overflow"] for c in inside)
            worst = max((c["overflow"] for c in inside), default=0)
            height = channel["top"] - channel["bottom"]
            print(f"{channel['name']:16} {height:7.2f} {end:5} {len(inside):7d} {overflow:9d} {worst:6d}")
    total = sum(c["overflow"] for c in cells)
    print(f"{'die':16} {'':7} {'':5} {len(cells):7d} {total:9d} {max((c['overflow'] for c in cells), default=0):6d}")


if __name__ == "__main__":
    main()
