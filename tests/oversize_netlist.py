#!/usr/bin/env python3
"""A netlist with hearnet's SRAMs and more flops than the frozen outline holds."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist whose SRAM instances are kept")
    parser.add_argument("--flops", type=int, default=30000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    memories = re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", open(args.netlist).read(), re.M)
    if len(memories) != 14:
        sys.exit(f"oversize_netlist.py: {len(memories)} SRAMs in {args.netlist}, expected 14")
    with open(args.out, "w") as handle:
        handle.write("// Deliberately oversized netlist, written by tests/oversize_netlist.py\n")
        handle.write("module hearnet ();\n")
        for master, instance in memories:
            handle.write(f"  {master} {instance} ();\n")
        for index in range(args.flops):
            handle.write(f"  sg13g2_dfrbpq_1 extra_{index} ();\n")
        handle.write("endmodule\n")


if __name__ == "__main__":
    main()
