#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root."""

import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{plusargs} +cases={copy}/tests/cases" for plusargs in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
