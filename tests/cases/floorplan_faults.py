#!/usr/bin/env python3
"""Copy a floorplan's DEF with faults in it, each one of:

  turn:INSTANCE:ORIENT   the block in another orientation (R0, MX, MY, R180,
                         R90 ...) at the same origin
  move:INSTANCE:DX:DY    the block moved by DX, DY um
  pin:NAME:EDGE          the pin moved straight onto another edge of the die
  cut:Y                  the core's rows at Y um and above removed

usage: floorplan_faults.py IN.def OUT.def FAULT...
"""
import re
import sys

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}

source, target, faults = sys.argv[1], sys.argv[2], sys.argv[3:]
if not faults:
    sys.exit("no fault given")
with open(source) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]


def component(name):
    pattern = r"(^\s*- %s \S+ \+ (?:PLACED|FIXED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\w+)" % re.escape(name)
    matches = list(re.finditer(pattern, text, re.M))
    if len(matches) != 1:
        sys.exit(f"{len(matches)} placed components named {name} in {source}")
    return matches[0]


def pin(name):
    pattern = r"(^\s*- %s \+ NET .*?\+ LAYER \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( )" \
              r"(-?\d+) (-?\d+)( \) )(\w+)" % re.escape(name)
    matches = list(re.finditer(pattern, text, re.M | re.S))
    if len(matches) != 1:
        sys.exit(f"{len(matches)} placed pins named {name} in {source}")
    return matches[0]


for fault in faults:
    kind, *fields = fault.split(":")
    if kind == "turn":
        name, orient = fields
        match = component(name)
        replacement = match.group(1) + f"{match.group(2)} {match.group(3)}" + match.group(4) + ORIENTATIONS[orient]
    elif kind == "move":
        name, dx, dy = fields
        match = component(name)
        x = int(match.group(2)) + round(float(dx) * units)
        y = int(match.group(3)) + round(float(dy) * units)
        replacement = match.group(1) + f"{x} {y}" + match.group(4) + match.group(5)
    elif kind == "pin":
        name, edge = fields
        match = pin(name)
        if match.group(9) != "N":
            sys.exit(f"pin {name} is placed {match.group(9)}, and only N is moved")
        x0, y0, x1, y1 = (int(match.group(index)) for index in range(2, 6))
        x, y = int(match.group(6)), int(match.group(7))
        if edge == "south":
            y = die[1] - y0
        elif edge == "north":
            y = die[3] - y1
        elif edge == "west":
            x = die[0] - x0
        elif edge == "east":
            x = die[2] - x1
        else:
            sys.exit(f"no edge {edge}")
        replacement = match.group(1) + f"{x} {y}" + match.group(8) + match.group(9)
    elif kind == "cut":
        limit = round(float(fields[0]) * units)
        rows = len(re.findall(r"^ROW ", text, re.M))
        text = re.sub(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*\n",
                      lambda row: "" if int(row.group(1)) >= limit else row.group(0), text, flags=re.M)
        print(f"{fault}: {rows - len(re.findall(r'^ROW ', text, re.M))} of {rows} rows removed")
        continue
    else:
        sys.exit(f"no fault {kind}")
    start, end = match.span()
    text = text[:start] + replacement + text[end:]
    print(fault)

with open(target, "w") as handle:
    handle.write(text)
print(f"wrote {target}")
