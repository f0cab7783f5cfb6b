#!/usr/bin/env python3
# Writes a copy of the top's DEF with the easternmost lane of the south row
# moved 13 um further east, which opens a channel over the limit.
import re
import sys

SHIFT_UM = 13.0

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
placed = list(re.finditer(r"(- (u_lane\d) adare_lane \+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \) \w+)", text))
if len(placed) != 8:
    sys.exit(f"found {len(placed)} lanes in {source}")
south = min(int(match.group(4)) for match in placed)
lane = max((match for match in placed if int(match.group(4)) == south), key=lambda match: int(match.group(3)))
moved = int(lane.group(3)) + round(SHIFT_UM * units)
start, end = lane.span()
text = text[:start] + f"{lane.group(1)}{moved} {lane.group(4)}{lane.group(5)}" + text[end:]
with open(target, "w") as handle:
    handle.write(text)
print(f"{lane.group(2)} moved {SHIFT_UM:g} um east in {target}")
