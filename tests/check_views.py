#!/usr/bin/env python3
"""Checks the hand-off views of hearnet against each other and against the floorplan."""

import argparse
import fnmatch
import json
import os
import re
import shlex
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLY_LAYER = "TopMetal1"


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def fail(self, name, message):
        self.failures += 1
        print(f"FAIL {name}: {message}")

    def ok(self, name, message):
        self.passes += 1
        print(f"ok   {name}: {message}")

    def note(self, name, message):
        print(f"note {name}: {message}")


class Unreadable(Exception):
    pass


# Netlist ports
def netlist_ports(path):
    text = open(path).read()
    header = re.search(r"^module\s+hearnet\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise Unreadable("no module hearnet")
    body = text[header.end():text.index("endmodule", header.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$\\.\[\]]+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    declared = {name.strip() for name in header.group(1).split(",")}
    bases = {re.sub(r"\[\d+\]$", "", name) for name in ports}
    if declared != bases:
        raise Unreadable(f"ports in the header and the declarations differ: {sorted(declared ^ bases)}")
    return ports


# LEF abstract
LEF_SKIPPED = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE|FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE|SHAPE|"
                         r"ANTENNA\w*)\b")


def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if LEF_SKIPPED.match(line) or line in ("UNITS", "END UNITS", "END LIBRARY"):
            continue
        if keyword == "MACRO" and len(words) == 2:
            macro = words[1]
            section = "macro"
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and len(words) == 2:
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            section = "pin"
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1].upper()
        elif keyword == "PORT" and section == "pin":
            section = "port"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif keyword == "RECT" and section in ("port", "obs") and len(words) == 5:
            box = tuple(float(word) for word in words[1:])
            if section == "port":
                pin["shapes"].append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif keyword == "END" and section == "port" and len(words) == 1:
            section = "pin"
        elif keyword == "END" and section == "pin" and len(words) == 2 and words[1] in pins:
            section = "macro"
            pin = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = "macro"
        elif keyword == "END" and len(words) == 2 and words[1] == macro:
            section = None
        else:
            raise Unreadable(f"line {number} not understood: {raw.strip()}")
    if macro is None or size is None:
        raise Unreadable("no MACRO with a SIZE")
    return macro, size, pins, obstructions


def group_of(port, groups):
    for group in groups:
        if any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]")) for pattern in group["ports"]):
            return group
    return None


def on_side(box, side, size):
    x0, y0, x1, y1 = box
    width, height = size
    return {"west": x0 == 0, "east": abs(x1 - width) < 1e-6, "south": y0 == 0,
            "north": abs(y1 - height) < 1e-6}[side]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_lef(report, path, ports, plan):
    name = os.path.basename(path)
    try:
        macro, size, pins, obstructions = read_lef(path)
    except Unreadable as error:
        report.fail(name, str(error))
        return
    die = plan["die"]
    if macro != "hearnet" or abs(size[0] - (die[2] - die[0])) > 1e-3 or abs(size[1] - (die[3] - die[1])) > 1e-3:
        report.fail(name, f"macro {macro} of {size[0]} x {size[1]} um, the floorplan's die is "
                          f"{die[2] - die[0]} x {die[3] - die[1]} um")
    supplies = {pin: data for pin, data in pins.items() if data["use"] in ("POWER", "GROUND")}
    signals = {pin: data for pin, data in pins.items() if pin not in supplies}
    for port in sorted(set(ports) - set(signals), key=natural):
        report.fail(name, f"no pin {port}")
    for pin in sorted(set(signals) - set(ports), key=natural):
        report.fail(name, f"pin {pin} is no port of the netlist")
    placed = 0
    for pin in sorted(set(signals) & set(ports), key=natural):
        data = signals[pin]
        group = group_of(pin, plan["pins"])
        if data["direction"] != ports[pin]:
            report.fail(name, f"pin {pin} is {data['direction']}, the netlist's port is {ports[pin]}")
        if not data["shapes"]:
            report.fail(name, f"pin {pin} has no shape")
        elif group is None:
            report.fail(name, f"pin {pin} is in no pin group of the floorplan")
        else:
            wrong = [f"{layer} {box}" for layer, box in data["shapes"]
                     if layer != group["layer"] or not on_side(box, group["edge"], size)]
            if wrong:
                report.fail(name, f"pin {pin} is off the {group['edge']} side on {group['layer']}: {', '.join(wrong)}")
            else:
                placed += 1
    if placed == len(ports) and len(signals) == len(ports):
        report.ok(name, f"{placed} pins, equal to the netlist's ports, each on its floorplan side")

    # Supply pins and obstructions
    uses = {data["use"] for data in supplies.values()}
    supply_boxes = [box for data in supplies.values() for layer, box in data["shapes"]]
    if uses != {"POWER", "GROUND"}:
        report.fail(name, f"supply pins {sorted(supplies)} lack a power or a ground pin")
    for pin, data in sorted(supplies.items()):
        wrong = [box for layer, box in data["shapes"] if layer != SUPPLY_LAYER
                 or not (on_side(box, "north", size) or on_side(box, "south", size))]
        if not data["shapes"] or wrong:
            report.fail(name, f"supply pin {pin} has {len(data['shapes'])} shapes, {len(wrong)} of them off "
                              f"{SUPPLY_LAYER} at the north or south edge")
    whole = (0.0, 0.0, size[0], size[1])
    for layer in SIGNAL_LAYERS:
        if whole not in obstructions.get(layer, []):
            report.fail(name, f"no obstruction over the whole block on {layer}")
    buried = [box for box in obstructions.get(SUPPLY_LAYER, []) if any(overlaps(box, pin) for pin in supply_boxes)]
    if buried:
        report.fail(name, f"{len(buried)} {SUPPLY_LAYER} obstructions cover supply pins")
    if not obstructions.get(SUPPLY_LAYER):
        report.fail(name, f"no {SUPPLY_LAYER} obstruction over the straps")
    counts = ", ".join(f"{pin} ({len(data['shapes'])})" for pin, data in sorted(supplies.items()))
    report.ok(name, f"supply pins {counts} on {SUPPLY_LAYER}, obstructions on {', '.join(sorted(obstructions))}")


# Liberty
LIB_GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
LIB_SIMPLE = re.compile(r"^(\w+)\s*:\s*(.+?)\s*;$")
LIB_COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$", re.S)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    stack = []
    library = None
    cells = {}
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        if not line:
            continue
        group = LIB_GROUP.match(line)
        simple = LIB_SIMPLE.match(line)
        if group:
            kind, name = group.groups()
            node = {"kind": kind, "name": name, "attributes": {}, "groups": []}
            if stack:
                stack[-1]["groups"].append(node)
            elif kind == "library":
                library = node
            else:
                raise Unreadable(f"line {number}: {kind} outside a library")
            stack.append(node)
        elif line == "}":
            if not stack:
                raise Unreadable(f"line {number}: unmatched }}")
            stack.pop()
        elif simple and stack:
            stack[-1]["attributes"][simple.group(1)] = simple.group(2).strip('"')
        elif LIB_COMPLEX.match(line) and stack:
            pass
        else:
            raise Unreadable(f"line {number} not understood: {raw.strip()[:80]}")
    if stack or library is None:
        raise Unreadable("ends inside a group" if stack else "no library group")
    for cell in library["groups"]:
        if cell["kind"] == "cell":
            cells[cell["name"]] = cell
    return library, cells


def liberty_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["name"]] = group
        elif group["kind"] == "bus":
            pins.update({pin["name"]: pin for pin in group["groups"] if pin["kind"] == "pin"})
    return pins


def sdc_constants(path):
    constants = set()
    for line in open(path):
        match = re.match(r"\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if match:
            constants.update(match.group(1).split())
    return constants


def sdc_clock_ports(path):
    return set(re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", open(path).read(), re.M))


def check_liberty(report, path, ports, mode, views):
    name = os.path.basename(path)
    try:
        library, cells = read_liberty(path)
    except Unreadable as error:
        report.fail(name, str(error))
        return
    if "hearnet" not in cells:
        report.fail(name, f"no cell hearnet in library {library['name']}")
        return
    pins = liberty_pins(cells["hearnet"])
    related = set()
    timed = set()
    for pin, group in pins.items():
        for timing in (node for node in group["groups"] if node["kind"] == "timing"):
            if "timing_type" in timing["attributes"]:
                timed.add(pin)
            if "related_pin" in timing["attributes"]:
                related.update(timing["attributes"]["related_pin"].split())
    sdc = os.path.join(views, f"hearnet_{mode}.sdc")
    other = os.path.join(views, f"hearnet_{'shift' if mode == 'func' else 'func'}.sdc")
    constants = sdc_constants(sdc) if os.path.exists(sdc) else set()
    idle_clocks = (sdc_clock_ports(other) - sdc_clock_ports(sdc)) if os.path.exists(other) and os.path.exists(sdc) else set()
    missing = [port for port in sorted(ports, key=natural) if port not in pins]
    for port in missing:
        report.fail(name, f"no pin {port}")
    for pin in sorted(set(pins) - set(ports), key=natural):
        report.fail(name, f"pin {pin} is no port of the netlist")
    clocks = sorted(pin for pin, group in pins.items() if group["attributes"].get("clock") == "true")
    untimed = [port for port in sorted(ports, key=natural) if port in pins and port not in timed | related]
    excused = []
    for port in untimed:
        if port in constants:
            excused.append(f"{port} (held by set_case_analysis in this mode)")
        elif port in idle_clocks:
            excused.append(f"{port} (clock of the other mode only)")
        else:
            report.fail(name, f"no arc or constraint for port {port}")
    if excused:
        report.note(name, "no arc for " + ", ".join(excused))
    if not clocks:
        report.fail(name, "no clock pin")
    if not missing and len(untimed) == len(excused):
        report.ok(name, f"{len(timed | related)} of {len(ports)} ports timed, clock pins {', '.join(clocks)}")


# SPEF and GDS
def check_spef(report, path):
    name = os.path.basename(path)
    with open(path, errors="replace") as spef:
        head = [spef.readline() for _ in range(20)]
    if not head[0].startswith("*SPEF") or not any(line.startswith('*DESIGN "hearnet"') for line in head) \
            or not any(line.startswith("*C_UNIT") for line in head):
        report.fail(name, "no SPEF header of design hearnet")
        return
    with open(path, "rb") as spef:
        spef.seek(max(0, os.path.getsize(path) - 4096))
        tail = spef.read().decode(errors="replace").split()
    if "*END" not in tail:
        report.fail(name, "ends inside a net")
        return
    report.ok(name, "".join(line for line in head if line.startswith("//")).strip() or "header and last net whole")


def check_gds(report, path):
    name = os.path.basename(path)
    with open(path, "rb") as gds:
        start = gds.read(4)
        gds.seek(-4, os.SEEK_END)
        end = gds.read(4)
    if start != b"\x00\x06\x00\x02" or end != b"\x00\x04\x04\x00":
        report.fail(name, "not a whole GDS stream (no HEADER or ENDLIB record)")
    else:
        report.ok(name, f"{os.path.getsize(path)} bytes, HEADER to ENDLIB")


# Constraints in the timer
def check_sdc(report, views, netlist, timer, work):
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "sdc.log")
    sdcs = [os.path.join(views, f"hearnet_{mode}.sdc") for mode in MODES]
    present = [sdc for sdc in sdcs if os.path.exists(sdc)]
    for sdc in present:
        text = open(sdc).read()
        if re.search(r"^\s*source\b|at_mean_arrival|\{\*\}\$", text, re.M):
            report.fail(os.path.basename(sdc), "does not stand alone (source, helper or variable)")
    if not present or not os.path.exists(netlist):
        return
    env = dict(os.environ, VIEWS_CHECK_NETLIST=netlist, VIEWS_CHECK_SDC=" ".join(present))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_views.tcl")
    try:
        with open(log, "w") as out:
            status = subprocess.run(shlex.split(timer) + [script], stdout=out, stderr=subprocess.STDOUT,
                                    env=env, timeout=1500).returncode
    except subprocess.TimeoutExpired:
        report.fail("constraints", f"the timer did not finish, see {log}")
        return
    lines = open(log, errors="replace").read().splitlines()
    current = None
    problems = {sdc: [] for sdc in present}
    done = set()
    for line in lines:
        if line.startswith("check: read "):
            current = line.split()[-1]
        elif line.startswith("check: done "):
            done.add(line.split()[-1])
            current = None
        elif current and re.search(r"\[(WARNING|ERROR)\b|^Error\b|^check: error", line):
            problems[current].append(line.strip())
    for sdc in present:
        name = os.path.basename(sdc)
        if problems[sdc]:
            for problem in problems[sdc]:
                report.fail(name, problem)
        elif sdc not in done:
            report.fail(name, f"not read to its end (timer exit {status}), see {log}")
        else:
            report.ok(name, "read against the netlist with no warning")
    if status != 0 and all(sdc in done for sdc in present):
        report.fail("constraints", f"timer exit {status}, see {log}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--plan", required=True, help="floorplan.json of the layout")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--work", required=True, help="folder for the timer's log")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), help="corners of the SPEF and Liberty files")
    args = parser.parse_args()
    corners = args.corners

    report = Report()
    files = ["hearnet.gds", "hearnet.lef", "hearnet.v"] + [f"hearnet_{corner}.spef" for corner in corners] \
        + [f"hearnet_{mode}.sdc" for mode in MODES] \
        + [f"hearnet_{mode}_{corner}.lib" for mode in MODES for corner in corners]
    for name in files:
        if not os.path.exists(os.path.join(args.views, name)):
            report.fail(name, "missing")

    path = lambda name: os.path.join(args.views, name)
    plan = json.load(open(args.plan))
    ports = {}
    if os.path.exists(path("hearnet.v")):
        try:
            ports = netlist_ports(path("hearnet.v"))
            report.ok("hearnet.v", f"{len(ports)} ports")
        except Unreadable as error:
            report.fail("hearnet.v", str(error))
    if ports:
        if os.path.exists(path("hearnet.lef")):
            check_lef(report, path("hearnet.lef"), ports, plan)
        for mode in MODES:
            for corner in corners:
                if os.path.exists(path(f"hearnet_{mode}_{corner}.lib")):
                    check_liberty(report, path(f"hearnet_{mode}_{corner}.lib"), ports, mode, args.views)
    for corner in corners:
        if os.path.exists(path(f"hearnet_{corner}.spef")):
            check_spef(report, path(f"hearnet_{corner}.spef"))
    if os.path.exists(path("hearnet.gds")):
        check_gds(report, path("hearnet.gds"))
    check_sdc(report, args.views, path("hearnet.v"), args.timer, args.work)

    print(f"views-check: {report.passes} passed, {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
