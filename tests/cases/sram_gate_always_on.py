#!/usr/bin/env python3
# Writes a copy of the RTL in which one accumulator wrapper's clock gate is
# always enabled, and a list of the files to simulate. The wrapper is copied
# under a module name of its own, so that the other seven keep their gates.
import os
import sys

if len(sys.argv) < 5:
    sys.exit("usage: sram_gate_always_on.py INSTANCE GATE FOLDER FILES...")
instance, gate, folder, files = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
enables = {"u_read_gate": "read_enable", "u_write_gate": "write_enable"}
if gate not in enables:
    sys.exit(f"unknown gate {gate}")


def source(name):
    path = next((path for path in files if os.path.basename(path) == name), None)
    if path is None:
        sys.exit(f"{name} is not among the files")
    return path, open(path).read()


def edit(path, text, old, new):
    if text.count(old) != 1:
        sys.exit(f"{path} no longer holds the text that the case edits: {old.strip()}")
    return text.replace(old, new)


variant = f"adare_acc_ram_{gate[2:]}_on"
wrapper_path, wrapper = source("adare_acc_ram.sv")
wrapper = edit(wrapper_path, wrapper, "module adare_acc_ram (", f"module {variant} (")
wrapper = edit(wrapper_path, wrapper, f"  adare_clock_gate {gate} (\n    .clk(clk),\n    .enable({enables[gate]}),",
               f"  adare_clock_gate {gate} (\n    .clk(clk),\n    .enable(1'b1),")
capture_path, capture = source("adare_capture.sv")
capture = edit(capture_path, capture, f"  adare_acc_ram {instance} (", f"  {variant} {instance} (")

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
print(f"{instance}.{gate} always enabled in {variant_path}")
