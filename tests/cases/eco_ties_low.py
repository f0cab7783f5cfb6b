#!/usr/bin/env python3
"""Copy a routed netlist with every revision tie turned low, so that no tie-high is left to take loads.

usage: eco_ties_low.py BASE.v OUT.v
"""
import re
import sys

text, count = re.subn(r"TIEHI(x\S+)(\s+\\u_regs\.u_revision\.\S+\s+\(\.)H\(", r"TIELO\1\2L(", open(sys.argv[1]).read())
if count == 0:
    sys.exit("eco_ties_low: no revision tie-high in the netlist")
open(sys.argv[2], "w").write(text)
print(f"eco_ties_low: {count} revision ties turned low")
