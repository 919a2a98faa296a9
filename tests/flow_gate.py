#!/usr/bin/env python3
"""Holds the routed design's flow checks to zero, except where signoff/pending lists the miss."""

import argparse
import fnmatch
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def read_checks(path):
    checks = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("FLOWCHECK "):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"flow gate: unparsed line: {line.rstrip()}")
            checks[fields[1]] = fields[2]
    return checks


def read_pending(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(key, pending):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in pending)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", required=True, help="log of flow/final_checks.tcl")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--design", default="hearnet")
    args = parser.parse_args()

    checks = read_checks(args.checks)
    pending = read_pending(args.pending)
    design = args.design

    # Each check and the pending key that may excuse it
    expected = {
        "placement_errors": f"{design}:placement",
        "grid_errors_VDD": f"{design}:grid:VDD",
        "grid_errors_VSS": f"{design}:grid:VSS",
        "unrouted_nets": f"{design}:routing:opens",
        "router_markers": f"{design}:routing:router_violations",
    }
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for kind in ("setup", "hold"):
                name = f"slack_{kind}_{mode}_{corner}"
                expected[name] = f"{design}:slack:{kind}/{mode}/{CORNERS[corner]}"

    failures = 0
    for name, key in expected.items():
        if name not in checks:
            print(f"FAIL  {name}: missing from the flow checks")
            failures += 1
            continue
        value = checks[name]
        if name.startswith("slack_"):
            if not re.fullmatch(r"-?[0-9.]+", value):
                print(f"FAIL  {name}: no slack reported ({value})")
                failures += 1
                continue
            bad = float(value) < 0.0
        else:
            bad = int(value) != 0
        if not bad:
            print(f"PASS  {name} {value}")
        elif listed(key, pending):
            print(f"OPEN  {name} {value} (listed as {key})")
        else:
            print(f"FAIL  {name} {value}")
            failures += 1

    print(f"flow gate: {'FAIL' if failures else 'PASS'}, {failures} unlisted")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
