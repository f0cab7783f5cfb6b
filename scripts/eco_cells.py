#!/usr/bin/env python3
"""Print the logic cells of the LEF files whose function no spare kind has.

usage: eco_cells.py LEF...

Synthesis of an ECO's RTL bars these, so that a changed cone is built from
cells that spares can stand in for. Flops, clock gates, ties and physical
cells stay free.
"""
import pathlib
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_patch  # noqa: E402
import netlist  # noqa: E402

masters = netlist.read_lef_pins(sys.argv[1:])
kinds = set(eco_patch.SPARE_KINDS.values())
barred = []
for name, master in sorted(masters.items()):
    pins = master["pins"]
    if master["class"] != "CORE" or "CLK" in pins:
        continue
    function = eco_patch.function_of(name)
    if function in kinds or function in ("TIELO", "TIEHI") or function == name:
        continue
    barred.append(name)
if not barred:
    sys.exit("eco_cells: no logic cell found in the LEF files")
print(" ".join(barred))
