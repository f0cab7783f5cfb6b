#!/usr/bin/env python3
"""Write a patch whose tie moves take another revision tie of the old value instead of one of the new.

usage: eco_wrong_tie.py PATCH.tsv BASE.v WRONG.tsv
"""
import re
import sys

text = open(sys.argv[2]).read()
ties = {}
for master, name, net in re.findall(r"(TIE(?:HI|LO))x\S+\s+\\(u_regs\.u_revision\.\S+)\s+\(\.[HL]\((\S+?)\)\);", text):
    ties[net] = (master, name)
rows = [line.split("\t") for line in open(sys.argv[1]).read().splitlines()]
moved = [row for row in rows if row[0] == "connect" and row[3] in ties]
if not moved:
    sys.exit("eco_wrong_tie: no row of the patch moves a pin onto a revision tie")


def net_of(instance, pin):
    cell = re.search(rf"\s{re.escape(instance)}\s+\((.*?)\);", text, re.S)
    found = re.search(rf"\.{pin}\((\S+?)\)", cell.group(1)) if cell else None
    if not found:
        sys.exit(f"eco_wrong_tie: no {instance}/{pin} in {sys.argv[2]}")
    return found.group(1)


old = {net_of(row[1], row[2]) for row in moved}
value = ties[moved[0][3]][0]
wrong = min(net for net, (master, _) in ties.items() if master != value and net not in old)
for row in moved:
    row[3] = wrong
print(f"eco_wrong_tie: {len(moved)} pins onto {wrong} of {ties[wrong][1]}, a {ties[wrong][0]}")
open(sys.argv[3], "w").write("".join("\t".join(row) + "\n" for row in rows))
