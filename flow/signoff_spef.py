#!/usr/bin/env python3
"""Copies a corner's SPEF of sign-off's extraction with its capacitance unit brought to 1 pF."""

import argparse
import sys


def convert(source, target, note):
    unit = None
    section = None
    with open(source) as lines, open(target, "w") as out:
        for number, line in enumerate(lines, 1):
            words = line.split()
            keyword = words[0] if words and words[0].startswith("*") else None
            if keyword == "*C_UNIT":
                # Sign-off writes its RC corners as a unit of 1.12 or 0.88 pF.
                if len(words) != 3 or words[2] != "PF":
                    sys.exit(f"{source}:{number}: capacitance unit {' '.join(words[1:])}, expected a multiple of 1 PF")
                unit = float(words[1])
                line = "*C_UNIT 1 PF\n"
            elif keyword == "*DESIGN_FLOW":
                out.write(line)
                line = f"// {note}\n"
            elif keyword == "*D_NET":
                if unit is None:
                    sys.exit(f"{source}:{number}: a net before the capacitance unit")
                if len(words) != 3:
                    sys.exit(f"{source}:{number}: net line not understood: {line.strip()}")
                line = f"*D_NET {words[1]} {float(words[2]) * unit:.6g}\n"
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES", "*END"):
                section = keyword
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    sys.exit(f"{source}:{number}: capacitance line not understood: {line.strip()}")
                words[-1] = f"{float(words[-1]) * unit:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)
    if unit is None:
        sys.exit(f"{source}: no capacitance unit")
    if section != "*END":
        sys.exit(f"{source}: ends inside a net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--note", required=True, help="comment line written under the header")
    args = parser.parse_args()
    convert(args.source, args.target, args.note)


if __name__ == "__main__":
    main()
