#!/usr/bin/env python3
"""Write the output nets of the eng_clk mux's two clock gates, as found in a
top netlist, as SYS_GATE_CLOCK and CH_GATE_CLOCK for the switch benches."""
import re
import sys

GATES = {"SYS_GATE_CLOCK": ("u_clock_ctrl.u_eng_mux.u_gate_sys.u_icg", "GCLK"),
         "CH_GATE_CLOCK": ("u_clock_ctrl.u_eng_mux.u_gate_ch.u_icg", "GCLK")}

if len(sys.argv) != 4:
    sys.exit("usage: mux_gate_nets.py NETLIST SCOPE OUTPUT")
netlist, scope, output = sys.argv[1:]
text = open(netlist).read()

lines = []
for macro, (instance, pin) in GATES.items():
    found = re.findall(r"^\s*\w+\s+\\" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S | re.M)
    if len(found) != 1:
        print(f"FAIL: {len(found)} instances {instance} in {netlist}")
        sys.exit(1)
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", found[0]))
    net = pins.get(pin)
    if not net:
        print(f"FAIL: {instance} has no {pin} connection in {netlist}")
        sys.exit(1)
    # an escaped name ends at the space after it
    lines.append(f"`define {macro} {scope}.{net} \n")

with open(output, "w") as handle:
    handle.writelines(lines)
