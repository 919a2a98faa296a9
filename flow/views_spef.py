#!/usr/bin/env python3
"""Writes a corner's SPEF from the nominal extraction, every capacitance scaled by one factor."""

import argparse
import sys


def scale(source, target, factor, note):
    section = None
    with open(source) as lines, open(target, "w") as out:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words and words[0].startswith("*"):
                keyword = words[0]
                if keyword == "*D_NET":
                    if len(words) != 3:
                        sys.exit(f"{source}:{number}: net line not understood: {line.strip()}")
                    line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
                    section = None
                elif keyword in ("*CONN", "*CAP", "*RES", "*END"):
                    section = keyword
                elif keyword == "*C_UNIT" and words[1:] != ["1", "PF"]:
                    sys.exit(f"{source}:{number}: capacitance unit {' '.join(words[1:])}, expected 1 PF")
                elif keyword == "*DESIGN_FLOW":
                    out.write(line)
                    line = f"// {note}\n"
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    sys.exit(f"{source}:{number}: capacitance line not understood: {line.strip()}")
                words[-1] = f"{float(words[-1]) * factor:.6g}"
                line = " ".join(words) + "\n"
            out.write(line)
    if section != "*END":
        sys.exit(f"{source}: ends inside a net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--note", required=True, help="comment line written under the header")
    args = parser.parse_args()
    scale(args.source, args.target, args.factor, args.note)


if __name__ == "__main__":
    main()
