#!/usr/bin/env python3
"""Every cell input of a routed DEF on a net with exactly one driver.

A metal-only change rewires cell inputs: a spare gate's input leaves its tie, a net is cut and
rejoined through a spare. This check reads the DEF's components, pins and nets with the cells'
pin directions from the LEF files, and fails on

* an input pin of a cell that is on no net (left floating),
* a net with a load and no driver (a cell output or an input port of the block),
* a net with more than one driver.

Power and ground pins are not signal pins and are left to the power-grid and LVS checks.
Outputs on no net are allowed: a spare gate's output stays open. The exit code is 0 when nothing
is found, 1 when something is, and 2 when the files cannot be read.
"""

import argparse
import collections
import re
import sys


def fail_read(message):
    print(f"CANNOT {message}")
    sys.exit(2)


def lef_pins(paths):
    """Signal pins and their directions per cell master."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                cells[name] = {}
            elif name and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                cells[name][pin] = {"dir": None, "use": "SIGNAL"}
            elif name and pin and words[0] == "DIRECTION":
                cells[name][pin]["dir"] = words[1]
            elif name and pin and words[0] == "USE":
                cells[name][pin]["use"] = words[1]
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    result = {}
    for master, pins in cells.items():
        result[master] = {}
        for pin, info in pins.items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            if info["dir"] is None:
                fail_read(f"read a direction for pin {pin} of {master}")
            result[master][pin] = info["dir"]
    return result


def section(text, name, path):
    match = re.search(rf"\n{name}\s+\d+\s*;(.*?)\nEND {name}", text, re.S)
    if not match:
        fail_read(f"find the {name} section in {path}")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            fail_read(f"parse the component {statement[:80]!r} in {path}")
        components[match.group(1).replace("\\", "")] = match.group(2)
    ports = {}
    for statement in section(text, "PINS", path).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not match:
            fail_read(f"parse the pin {statement[:80]!r} in {path}")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", match.group(3))
        special = re.search(r"\+\s+SPECIAL", match.group(3))
        use = re.search(r"\+\s+USE\s+(\w+)", match.group(3))
        if special or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        if not direction:
            fail_read(f"read the direction of pin {match.group(1)} in {path}")
        ports[match.group(1).replace("\\", "")] = direction.group(1)
    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not match:
            fail_read(f"parse the net {statement[:80]!r} in {path}")
        body = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", match.group(2))[0]
        body = re.split(r"\+\s+USE\b", body)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
        nets[match.group(1).replace("\\", "")] = [
            (inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in connections
        ]
    return components, ports, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--name", default="design")
    parser.add_argument("--show", type=int, default=20, help="findings printed per kind")
    args = parser.parse_args()

    masters = lef_pins(args.lef)
    components, ports, nets = read_def(args.def_file)

    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        fail_read(f"find {len(unknown)} cell masters in the LEF files: {', '.join(unknown[:5])}")

    connected = set()
    findings = collections.defaultdict(list)
    loads_checked = 0
    for net, connections in nets.items():
        drivers = []
        loads = []
        for inst, pin in connections:
            if inst == "PIN":
                if pin not in ports:
                    fail_read(f"find port {pin} of net {net} in the PINS section")
                (drivers if ports[pin] == "INPUT" else loads).append(f"port {pin}")
                continue
            if inst not in components:
                fail_read(f"find instance {inst} of net {net} in the COMPONENTS section")
            pins = masters[components[inst]]
            if pin not in pins:
                continue  # a power pin in a signal net's list is not a signal connection
            connected.add((inst, pin))
            direction = pins[pin]
            if direction == "OUTPUT":
                drivers.append(f"{inst}/{pin}")
            elif direction == "INOUT":
                drivers.append(f"{inst}/{pin}")
                loads.append(f"{inst}/{pin}")
            else:
                loads.append(f"{inst}/{pin}")
        loads_checked += len(loads)
        if loads and not drivers:
            findings["undriven net"].append(f"{net}: {len(loads)} loads, first {loads[0]}")
        if len(drivers) > 1:
            findings["net with several drivers"].append(f"{net}: {', '.join(drivers[:4])}")

    inputs = 0
    for inst, master in sorted(components.items()):
        for pin, direction in sorted(masters[master].items()):
            if direction != "INPUT":
                continue
            inputs += 1
            if (inst, pin) not in connected:
                findings["floating input"].append(f"{inst}/{pin} ({master})")

    print(f"SUMMARY {args.name}: {len(components)} cells, {inputs} cell inputs, {len(nets)} nets, "
          f"{loads_checked} loads checked")
    for kind in ("floating input", "undriven net", "net with several drivers"):
        items = findings.get(kind, [])
        print(f"COUNT {kind}: {len(items)}")
        for item in items[:args.show]:
            print(f"FOUND {kind}: {item}")
    if findings:
        print(f"RESULT FAIL {args.name}: {sum(len(v) for v in findings.values())} findings")
        return 1
    print(f"RESULT PASS {args.name}: every cell input is on a net with exactly one driver")
    return 0


if __name__ == "__main__":
    sys.exit(main())
