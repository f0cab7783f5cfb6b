#!/usr/bin/env python3
"""Write a patch whose first reconnected endpoint skips the gate that should drive it.

usage: eco_wrong_patch.py PATCH.tsv WRONG.tsv
"""
import sys

rows = [line.split("\t") for line in open(sys.argv[1]).read().splitlines()]
spares = {row[1] for row in rows if row[0] == "connect" and row[1].startswith("spare_")}
drivers = {}
for row in rows:
    if row[0] == "connect" and row[1] in spares:
        drivers.setdefault(row[1], {})[row[2]] = row[3]
output_of = {}
for spare, pins in drivers.items():
    for pin, net in pins.items():
        if pin in ("Y", "QN"):
            output_of[net] = spare
for row in rows:
    if row[0] == "connect" and row[1] not in spares and row[3] in output_of:
        inputs = [net for pin, net in drivers[output_of[row[3]]].items() if pin not in ("Y", "QN")]
        row[3] = inputs[0]
        break
else:
    sys.exit("eco_wrong_patch: no endpoint of the patch reads a spare")
open(sys.argv[2], "w").write("".join("\t".join(row) + "\n" for row in rows))
