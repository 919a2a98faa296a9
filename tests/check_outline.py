#!/usr/bin/env python3
"""Die area and pin geometry of a DEF against the frozen outline's reference."""

import argparse
import re
import sys

HEADER = "# Frozen outline: die area and every pin, written by tests/check_outline.py --write from {}\n"


class Unreadable(Exception):
    pass


def read_def(path):
    """DIEAREA and one line per pin shape, in the order of the file."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    pins = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or PINS section")
    lines = [f"units {units.group(1)}", "diearea " + " ".join(re.findall(r"-?\d+", die.group(1)))]
    entries = re.split(r"^\s*- ", pins.group(2), flags=re.M)[1:]
    if len(entries) != int(pins.group(1)):
        raise Unreadable(f"{path}: PINS says {pins.group(1)} pins, {len(entries)} found")
    for entry in entries:
        name = entry.split()[0]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not layers or len(layers) != len(places):
            raise Unreadable(f"{path}: pin {name} has {len(layers)} shapes and {len(places)} placements")
        for layer, place in zip(layers, places):
            lines.append(f"pin {name} {' '.join(layer)} {' '.join(place)}")
    return lines


def read_reference(path):
    try:
        lines = [line.rstrip("\n") for line in open(path)]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    body = [line for line in lines if line and not line.startswith("#")]
    if not body or not body[0].startswith("units ") or not body[1].startswith("diearea "):
        raise Unreadable(f"{path}: not a reference written by --write")
    return body


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--write", metavar="SOURCE", help="write the reference from the DEF, naming its run")
    args = parser.parse_args()

    try:
        found = read_def(args.def_file)
        if args.write:
            with open(args.reference, "w") as handle:
                handle.write(HEADER.format(args.write))
                handle.write("\n".join(found) + "\n")
            print(f"wrote {args.reference}: {len(found) - 2} pin shapes")
            return 0
        wanted = read_reference(args.reference)
    except Unreadable as error:
        print(f"FAIL outline: {error}")
        return 1

    missing = [line for line in wanted if line not in found]
    extra = [line for line in found if line not in wanted]
    for line in missing[:10]:
        print(f"  expected: {line}")
    for line in extra[:10]:
        print(f"  found:    {line}")
    if missing or extra:
        print(f"FAIL outline: {len(missing)} lines of {args.reference} differ in {args.def_file}")
        return 1
    print(f"PASS outline: die area and {len(wanted) - 2} pin shapes of {args.def_file} as frozen")
    return 0


if __name__ == "__main__":
    sys.exit(main())
