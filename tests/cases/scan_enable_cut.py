#!/usr/bin/env python3
# Writes a copy of a netlist in which the scan enable of one scan flop in the
# middle of the file is tied low, so that its chain loads D there in shift.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
if not flops:
    sys.exit(f"no scan flop in {source}")
flop = flops[len(flops) // 2]
connections = flop.group(2)
cut, count = re.subn(r"\.SE\([^)]*\)", ".SE(1'b0)", connections)
if count != 1:
    sys.exit(f"{flop.group(1)} has no single SE pin")
start, end = flop.span(2)
with open(target, "w") as handle:
    handle.write(text[:start] + cut + text[end:])
print(f"scan enable of {flop.group(1)} tied low in {target}")
