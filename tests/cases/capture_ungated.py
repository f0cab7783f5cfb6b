#!/usr/bin/env python3
# Writes a copy of the capture whose input flops count whenever they have
# toggled, whatever eng_on_ch says, as before the forced switch gated them,
# and a list of the files to simulate.
import os
import sys

NAME = "adare_capture.sv"
EDITS = [
    ("  assign in_fresh = eng_on_ch & (in_toggle ^ toggle_previous);\n",
     "  assign in_fresh = in_toggle ^ toggle_previous;\n"),
]

if len(sys.argv) < 3:
    sys.exit("usage: capture_ungated.py FOLDER RTL_FILES")
folder, files = sys.argv[1], sys.argv[2:]
source = next((path for path in files if os.path.basename(path) == NAME), None)
if source is None:
    sys.exit(f"{NAME} is not among the files")
with open(source) as handle:
    text = handle.read()
for old, new in EDITS:
    if text.count(old) != 1:
        sys.exit(f"{source} no longer holds the text that the ungated capture variant edits")
    text = text.replace(old, new)
os.makedirs(folder, exist_ok=True)
target = os.path.join(folder, NAME)
with open(target, "w") as handle:
    handle.write(text)
with open(os.path.join(folder, "files.txt"), "w") as handle:
    handle.write("\n".join(target if path == source else path for path in files) + "\n")
print(f"capture with its input flops used whatever eng_on_ch says: {target}")
