#!/usr/bin/env python3
# Writes a copy of the top netlist whose mux never passes ch_clk, its ch_clk
# clock gate being enabled by a constant 0. After a switch to ch_clk the
# lanes' clock then stops, and its last period still reads as sys_clk's.
import re
import sys

GATE = "u_clock_ctrl.u_eng_mux.u_gate_ch.u_icg"

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
match = re.search(r"^\s*ICG\w+\s+\\" + re.escape(GATE) + r"\s*\((.*?)\);", text, re.S | re.M)
if not match:
    sys.exit(f"no clock gate {GATE} in {source}")
pins, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b0)", match.group(1))
if count != 1:
    sys.exit(f"{GATE} has {count} ENA connections in {source}")
text = text[:match.start(1)] + pins + text[match.end(1):]
with open(target, "w") as handle:
    handle.write(text)
print(f"{GATE} has its enable tied to 0 in {target}")
