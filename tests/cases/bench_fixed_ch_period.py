#!/usr/bin/env python3
# Writes a copy of the top bench whose ch_clk generator keeps a fixed half
# period of 588 ps, as a bench edit that no longer follows ch_period would.
# The period companion must then see cycles of 1176 ps and fail the run.
import sys

OLD = "      #(ch_period / 2.0);\n"
NEW = "      #(0.588);\n"

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
if text.count(OLD) != 1:
    sys.exit(f"{source} no longer holds the ch_clk generator that this case edits")
with open(target, "w") as handle:
    handle.write(text.replace(OLD, NEW))
print(f"ch_clk generator with a fixed half period in {target}")
