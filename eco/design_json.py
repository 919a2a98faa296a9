#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root."""

import json
import os
import sys

source = sys.argv[1]
design = json.load(open(os.path.join(source, "design.json")))


def moved(path):
    return os.path.join(source, path) if os.path.exists(os.path.join(source, path)) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
cases = os.path.join(source, "tests", "cases")
design["bench"]["plusargs"] = [f"{args} +cases={cases}" for args in design["bench"]["plusargs"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
