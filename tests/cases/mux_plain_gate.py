#!/usr/bin/env python3
# Writes a copy of the top netlist whose glitch-free mux gates ch_clk with a
# plain AND gate in place of its ICG, so that an enable that changes while
# ch_clk is high cuts the pulse short.
import re
import sys

GATE = "u_clock_ctrl.u_eng_mux.u_gate_ch.u_icg"

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
match = re.search(r"^\s*ICG\w+\s+\\" + re.escape(GATE) + r"\s*\((.*?)\);", text, re.S | re.M)
if not match:
    sys.exit(f"no clock gate {GATE} in {source}")
pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", match.group(1)))
gate = f" AND2x2_ASAP7_75t_L \\{GATE} (.A({pins['CLK']}), .B({pins['ENA']}), .Y({pins['GCLK']}));"
text = text[:match.start()] + gate + text[match.end():]
with open(target, "w") as handle:
    handle.write(text)
print(f"{GATE} is a plain AND gate in {target}")
