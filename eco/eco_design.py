#!/usr/bin/env python3
"""Design description of the patched copy, with its paths from the project's root.

A file that the patches leave as it is keeps its own path, so that the
group's RTL is the one that its own sign-off read.
"""

import argparse
import filecmp
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the RTL and the bench")
parser.add_argument("--cases", help="folder of the bench runs, in place of the copy's")
parser.add_argument("--settings", help="layout settings that the description names")
options = parser.parse_args()
copy = options.copy.rstrip("/")
design = json.load(open(options.source))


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
cases = options.cases or f"{copy}/tests/cases"
bench["data"] = [cases]
bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
if options.define:
    design["defines"] = options.define
    bench["defines"] = options.define
if options.settings:
    design["flow"]["config"] = options.settings
print(json.dumps(design, indent=2))
