#!/usr/bin/env python3
"""Copy an ECO's DEF with the last wire of the first untouched routed net
taken off, as if the router had moved it.

usage: eco_moved_wire.py ECO.def KEPT.txt OUT.def
"""
import pathlib
import sys

source, kept, out = sys.argv[1:4]
touched = {line.split(" ", 1)[1] for line in pathlib.Path(kept).read_text().splitlines() if line.startswith("net ")}
lines = pathlib.Path(source).read_text().splitlines()
start = lines.index(next(line for line in lines if line.startswith("NETS ")))
net = None
for index in range(start + 1, len(lines)):
    words = lines[index].split()
    if words[:1] == ["-"]:
        net = words[1]
    elif net and net not in touched and words[:1] == ["NEW"] and lines[index].endswith(" ;"):
        lines[index - 1] += " ;"
        del lines[index]
        break
else:
    sys.exit(f"{source} has no untouched net with two wires")
pathlib.Path(out).write_text("\n".join(lines) + "\n")
print(f"the last wire of {net} taken off in {out}")
