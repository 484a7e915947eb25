#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root.

A file that the patches leave as it is keeps its own path, so that the
group's RTL is the one that its own sign-off read.
"""

import filecmp
import json
import os
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    patched = f"{copy}/{path}"
    if os.path.isfile(path) and filecmp.cmp(path, patched, shallow=False):
        return path
    return patched


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [f"{copy}/{path}" for path in bench["data"]]
bench["plusargs"] = [f"{plusargs} +cases={copy}/tests/cases" for plusargs in bench["plusargs"]]
json.dump(design, sys.stdout, indent=2)
print()
