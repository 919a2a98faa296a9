#!/usr/bin/env python3
"""Checks that a sign-off run judged this very DEF, so that its extraction can stand for the layout's."""

import argparse
import hashlib
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--spef", nargs="+", required=True, help="extraction files the layout will take")
    args = parser.parse_args()

    report = os.path.join(args.run, "report.json")
    try:
        inputs = json.load(open(report))["inputs"]
        digest = hashlib.sha256(open(args.def_file, "rb").read()).hexdigest()
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"sign-off extraction: cannot read {report} or {args.def_file}: {error}")
    judged = {path: value for path, value in inputs.items() if path.endswith(".def")}
    if judged.get(os.path.normpath(args.def_file)) != digest:
        sys.exit(f"sign-off extraction: {report} judged {', '.join(f'{p} ({v[:16]})' for p, v in judged.items()) or 'no DEF'}, "
                 f"not {args.def_file} ({digest[:16]})")
    missing = [path for path in args.spef if not os.path.isfile(path)]
    if missing:
        sys.exit(f"sign-off extraction: {' '.join(missing)} missing in {args.run}")
    print(f"sign-off extraction: {args.run} judged {args.def_file} ({digest[:16]})")


if __name__ == "__main__":
    main()
