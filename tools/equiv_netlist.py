#!/usr/bin/env python3
"""Copy of a flat netlist for eqcheck, with ports taken off and, for its own test, one gate broken."""

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

# Kit gates and their complements, with the output pin of each
COMPLEMENTS = {
    "sg13g2_and2_1": ("sg13g2_nand2_1", "X", "Y"),
    "sg13g2_nand2_1": ("sg13g2_and2_1", "Y", "X"),
    "sg13g2_or2_1": ("sg13g2_nor2_1", "X", "Y"),
    "sg13g2_nor2_1": ("sg13g2_or2_1", "Y", "X"),
    "sg13g2_and3_1": ("sg13g2_nand3_1", "X", "Y"),
    "sg13g2_nand3_1": ("sg13g2_and3_1", "Y", "X"),
    "sg13g2_or3_1": ("sg13g2_nor3_1", "X", "Y"),
    "sg13g2_nor3_1": ("sg13g2_or3_1", "Y", "X"),
    "sg13g2_and4_1": ("sg13g2_nand4_1", "X", "Y"),
    "sg13g2_nand4_1": ("sg13g2_and4_1", "Y", "X"),
    "sg13g2_or4_1": ("sg13g2_nor4_1", "X", "Y"),
    "sg13g2_nor4_1": ("sg13g2_or4_1", "Y", "X"),
    "sg13g2_a21o_1": ("sg13g2_a21oi_1", "X", "Y"),
    "sg13g2_a21oi_1": ("sg13g2_a21o_1", "Y", "X"),
    "sg13g2_xor2_1": ("sg13g2_xnor2_1", "X", "Y"),
    "sg13g2_xnor2_1": ("sg13g2_xor2_1", "Y", "X"),
    "sg13g2_inv_1": ("sg13g2_buf_1", "Y", "X"),
    "sg13g2_buf_1": ("sg13g2_inv_1", "X", "Y"),
    "sg13g2_buf_2": ("sg13g2_inv_2", "X", "Y"),
    "sg13g2_buf_4": ("sg13g2_inv_4", "X", "Y"),
    "sg13g2_buf_8": ("sg13g2_inv_8", "X", "Y"),
    "sg13g2_and2_2": ("sg13g2_nand2_2", "X", "Y"),
    "sg13g2_nand2_2": ("sg13g2_and2_2", "Y", "X"),
    "sg13g2_or2_2": ("sg13g2_nor2_2", "X", "Y"),
    "sg13g2_nor2_2": ("sg13g2_or2_2", "Y", "X"),
}

INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)(\s+)(\\\S+\s|\S+)(\s*\()(.*?)(\);)", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def remove_ports(text, ports):
    end = text.index(");")
    header = text[:end + 2]
    body = text[end + 2:]
    for port in ports:
        header, count = re.subn(rf"(\(\s*|,\s*){re.escape(port)}(?=\s*[,)])",
                                lambda match: match.group(1) if match.group(1).startswith("(") else "",
                                header, count=1)
        header = re.sub(r"\(\s*,\s*", "(", header)
        body, declared = re.subn(rf"^(\s*)output(\s+(\[\d+:\d+\]\s+)?{re.escape(port)}\s*;)",
                                 r"\1wire\2", body, count=1, flags=re.M)
        if not count or not declared:
            raise SystemExit(f"equiv_netlist: no output port {port} in the netlist")
    return header + body


def break_gate(text, port):
    """Complements the gate that drives the data pin of the register behind an output port."""
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        name = match.group(4).strip()
        pins = dict(CONNECTION.findall(match.group(6)))
        instances[name] = (match, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    if port not in drivers:
        raise SystemExit(f"equiv_netlist: no cell drives port {port}")
    register = drivers[port]
    while "D" not in instances[register][1] and instances[register][0].group(2).startswith("sg13g2_buf_"):
        register = drivers.get(instances[register][1].get("A"), register)
    data = instances[register][1].get("D")
    if data not in drivers:
        raise SystemExit(f"equiv_netlist: {register} behind {port} has no driven D pin")
    match, pins = instances[drivers[data]]
    cell = match.group(2)
    if cell not in COMPLEMENTS:
        raise SystemExit(f"equiv_netlist: {cell} ({drivers[data]}) has no complement here")
    other, pin, new_pin = COMPLEMENTS[cell]
    connections = re.sub(rf"\.{pin}\(", f".{new_pin}(", match.group(6), count=1)
    changed = match.group(1) + other + match.group(3) + match.group(4) + match.group(5) + connections + match.group(7)
    print(f"equiv_netlist: {drivers[data]} before {register} is now {other}, was {cell}")
    return text[:match.start()] + changed + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--break-before", metavar="PORT")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    text = remove_ports(text, args.remove_port)
    if args.break_before:
        text = break_gate(text, args.break_before)
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
