#!/usr/bin/env python3
"""Print the RTL files of a design description, in its order."""
import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: design_files.py DESIGN.json")
print(" ".join(json.load(open(sys.argv[1]))["files"]))
