#!/usr/bin/env python3
# Writes a copy of the lane netlist with every other LVT cell swapped for
# its SLVT twin, far above the share that the specification allows.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
swapped = 0


def swap(match):
    global swapped
    swapped += 1
    return match.group(1) + "_ASAP7_75t_SL" + match.group(2) if swapped % 2 else match.group(0)


text = re.sub(r"^(\s*(?!TAPCELL|FILLER|DECAP)\w+?)_ASAP7_75t_L(\s)", swap, text, flags=re.M)
with open(target, "w") as handle:
    handle.write(text)
print(f"{(swapped + 1) // 2} of {swapped} LVT cells made SLVT in {target}")
