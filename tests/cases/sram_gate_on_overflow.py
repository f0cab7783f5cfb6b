#!/usr/bin/env python3
# Writes a copy of the RTL in which one accumulator wrapper's write clock gate
# is also enabled by its bank's overflow flag, and a list of the files to
# simulate. The macro's own write enable is left alone, so the bench passes
# the copy. The wrapper is copied under a module name of its own, so that the
# other seven keep their gates.
import os
import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: sram_gate_on_overflow.py INSTANCE FOLDER FILES...")
instance, folder, files = sys.argv[1], sys.argv[2], sys.argv[3:]
index = re.fullmatch(r"u_acc_ram([0-7])", instance)
if index is None:
    sys.exit(f"{instance} is not an accumulator macro's wrapper")
index = index.group(1)


def source(name):
    path = next((path for path in files if os.path.basename(path) == name), None)
    if path is None:
        sys.exit(f"{name} is not among the files")
    return path, open(path).read()


def edit(path, text, old, new):
    if text.count(old) != 1:
        sys.exit(f"{path} no longer holds the text that the case edits: {old.strip()}")
    return text.replace(old, new)


variant = "adare_acc_ram_write_on_overflow"
wrapper_path, wrapper = source("adare_acc_ram.sv")
wrapper = edit(wrapper_path, wrapper, "module adare_acc_ram (\n",
               f"module {variant} (\n  input  logic        overflow,\n")
wrapper = edit(wrapper_path, wrapper, "  adare_clock_gate u_write_gate (\n    .clk(clk),\n    .enable(write_enable),",
               "  adare_clock_gate u_write_gate (\n    .clk(clk),\n    .enable(write_enable | overflow),")
capture_path, capture = source("adare_capture.sv")
capture = edit(capture_path, capture, f"  adare_acc_ram {instance} (\n",
               f"  {variant} {instance} (\n    .overflow(bank_overflow[{index}]),\n")

os.makedirs(folder, exist_ok=True)
variant_path = os.path.join(folder, f"{variant}.sv")
capture_copy = os.path.join(folder, "adare_capture.sv")
with open(variant_path, "w") as handle:
    handle.write(wrapper)
with open(capture_copy, "w") as handle:
    handle.write(capture)
listed = []
for path in files:
    listed.append(capture_copy if path == capture_path else path)
    if path == wrapper_path:
        listed.append(variant_path)
with open(os.path.join(folder, "files.txt"), "w") as handle:
    handle.write("\n".join(listed) + "\n")
print(f"{instance}.u_write_gate also enabled by bank_overflow[{index}] in {variant_path}")
