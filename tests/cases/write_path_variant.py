#!/usr/bin/env python3
# Writes a faulty copy of the write path beside the other RTL files and a
# list of the files to simulate:
#   unreset  WR_CTRL.ENABLE is left out of the channel reset
#   late     the NRZ inputs pass one more register, five cycles in all
import os
import sys

EDITS = {
    "unreset": [("      source <= 1'b0;\n      enable <= 1'b0;\n", "      source <= 1'b0;\n")],
    "late": [
        ("      nrz_in <= nrz_data;\n      gate_in <= nrz_gate;\n",
         "      nrz_in <= nrz_early;\n      gate_in <= gate_early;\n"),
        ("  // input flops\n",
         "  logic [WRITE_BITS-1:0] nrz_early;\n  logic gate_early;\n\n"
         "  always_ff @(posedge clk) begin\n    nrz_early <= nrz_data;\n    gate_early <= nrz_gate;\n  end\n\n"
         "  // input flops\n"),
    ],
}

variant, folder, files = sys.argv[1], sys.argv[2], sys.argv[3:]
if variant not in EDITS:
    sys.exit(f"unknown variant {variant}")
source = next((path for path in files if os.path.basename(path) == "adare_write_path.sv"), None)
if source is None:
    sys.exit("adare_write_path.sv is not among the files")
with open(source) as handle:
    text = handle.read()
for old, new in EDITS[variant]:
    if text.count(old) != 1:
        sys.exit(f"{source} no longer holds the text that the {variant} variant edits")
    text = text.replace(old, new)
os.makedirs(folder, exist_ok=True)
target = os.path.join(folder, "adare_write_path.sv")
with open(target, "w") as handle:
    handle.write(text)
with open(os.path.join(folder, "files.txt"), "w") as handle:
    handle.write("\n".join(target if path == source else path for path in files) + "\n")
print(f"{variant} write path in {target}")
