#!/usr/bin/env python3
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
runs = design["bench"]["plusargs"]
if not runs:
    sys.exit("no bench runs in " + sys.argv[1])
for run in runs:
    print(run)
