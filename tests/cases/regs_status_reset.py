#!/usr/bin/env python3
# Writes a copy of the register block whose channel reset synchronizer and
# ch_clk activity detector are reset by sys_rst_n to "not in reset, present",
# as before they ran through the reset, and a list of the files to simulate.
import os
import sys

NAME = "adare_regs.sv"
EDITS = [
    ("  adare_sync u_activity_sync (\n    .clk(clk),\n    .rst_n(1'b1),\n",
     "  adare_sync u_activity_sync (\n    .clk(clk),\n    .rst_n(rst_n),\n"),
    ("  adare_sync u_ch_reset_sync (\n    .clk(clk),\n    .rst_n(1'b1),\n",
     "  adare_sync #(\n    .RESET_VALUE(1'b1)\n  ) u_ch_reset_sync (\n    .clk(clk),\n    .rst_n(rst_n),\n"),
    ("  assign ch_lost = !ch_in_reset && (idle_lost || (reset_ending && !ch_active));\n",
     "  assign ch_lost = !ch_in_reset && idle_lost;\n"),
    ("    activity_last <= activity_sync;\n    if (ch_in_reset) begin\n",
     "    activity_last <= activity_sync;\n    if (!rst_n) begin\n      activity_last <= 1'b0;\n"
     "      idle_count <= '0;\n      ch_active <= 1'b1;\n    end else if (ch_in_reset) begin\n"),
]

if len(sys.argv) < 3:
    sys.exit("usage: regs_status_reset.py FOLDER RTL_FILES")
folder, files = sys.argv[1], sys.argv[2:]
source = next((path for path in files if os.path.basename(path) == NAME), None)
if source is None:
    sys.exit(f"{NAME} is not among the files")
with open(source) as handle:
    text = handle.read()
for old, new in EDITS:
    if text.count(old) != 1:
        sys.exit(f"{source} no longer holds the text that the status reset variant edits")
    text = text.replace(old, new)
os.makedirs(folder, exist_ok=True)
target = os.path.join(folder, NAME)
with open(target, "w") as handle:
    handle.write(text)
with open(os.path.join(folder, "files.txt"), "w") as handle:
    handle.write("\n".join(target if path == source else path for path in files) + "\n")
print(f"register block with the channel status reset by sys_rst_n: {target}")
