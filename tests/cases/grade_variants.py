#!/usr/bin/env python3
# Writes a faulty copy of one RTL file beside the others and a list of the
# files to simulate, for the checks at the faster ch_clk grade:
#   activity_level  the activity detector samples ch_clk itself in place of
#                   its toggle, which works only while ch_clk is slower
#   clear_delay     the mux clears its ch_clk side 2 sys_clk cycles after the
#                   request in place of 32, before the handshake has stopped it
#   overflow_pulse  the capture's OVERFLOW event pulses in every overflowing
#                   cycle, as before release 3.0
import os
import sys

EDITS = {
    "activity_level": ("adare_clock_ctrl.sv", [(
        "  always_ff @(posedge ch_clk_root) begin\n"
        "    if (!ch_rst_sync_n) begin\n"
        "      ch_activity <= 1'b0;\n"
        "    end else begin\n"
        "      ch_activity <= !ch_activity;\n"
        "    end\n"
        "  end\n",
        "  assign ch_activity = ch_clk_root && ch_rst_sync_n;\n")]),
    "clear_delay": ("adare_clock_mux.sv", [(
        "  localparam int CLEAR_DELAY = 32;\n",
        "  localparam int CLEAR_DELAY = 2;\n")]),
    "overflow_pulse": ("adare_capture.sv", [(
        "      ev_overflow <= |bank_overflow & ~ev_overflow;\n",
        "      ev_overflow <= |bank_overflow;\n")]),
}

variant, folder, files = sys.argv[1], sys.argv[2], sys.argv[3:]
if variant not in EDITS:
    sys.exit(f"unknown variant {variant}")
name, edits = EDITS[variant]
source = next((path for path in files if os.path.basename(path) == name), None)
if source is None:
    sys.exit(f"{name} is not among the files")
with open(source) as handle:
    text = handle.read()
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{source} no longer holds the text that the {variant} variant edits")
    text = text.replace(old, new)
os.makedirs(folder, exist_ok=True)
target = os.path.join(folder, name)
with open(target, "w") as handle:
    handle.write(text)
with open(os.path.join(folder, "files.txt"), "w") as handle:
    handle.write("\n".join(target if path == source else path for path in files) + "\n")
print(f"{variant}: {target}")
