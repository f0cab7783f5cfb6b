#!/usr/bin/env python3
# Writes a copy of the glitch-free mux whose ch_clk side has its enable
# stages cleared with the last stage, 32 sys_clk cycles after the request,
# as before the two-step clear, and a list of the files to synthesize. A
# ch_clk that comes back late in the wait then passes pulses until the
# clear gate closes on one of them.
import os
import sys

NAME = "adare_clock_mux.sv"
OLD = "  localparam int ENABLE_CLEAR = 24;\n"
NEW = "  localparam int ENABLE_CLEAR = 32;\n"

folder, files = sys.argv[1], sys.argv[2:]
source = next((path for path in files if os.path.basename(path) == NAME), None)
if source is None:
    sys.exit(f"{NAME} is not among the files")
with open(source) as handle:
    text = handle.read()
if text.count(OLD) != 1:
    sys.exit(f"{source} no longer holds the enable clear that this case moves")
os.makedirs(folder, exist_ok=True)
target = os.path.join(folder, NAME)
with open(target, "w") as handle:
    handle.write(text.replace(OLD, NEW))
with open(os.path.join(folder, "files.txt"), "w") as handle:
    handle.write("\n".join(target if path == source else path for path in files) + "\n")
print(f"single clear at stage 32: {target}")
