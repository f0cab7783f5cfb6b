#!/usr/bin/env python3
"""Copy a GDS with one box more, outside the die, on the highest metal that
an ECO report leaves unchanged.

usage: gds_extra_shape.py IN.gds LYT ECO_REPORT.txt OUT.gds
"""
import pathlib
import re
import sys

import klayout.db as db

source, lyt, report, out = sys.argv[1:5]
text = pathlib.Path(report).read_text()
match = re.search(r"^  unchanged: (.*)$", text, re.M)
if not match:
    sys.exit(f"{report} has no line of unchanged layers")
metals = [name for name in match.group(1).split() if re.fullmatch(r"M\d+", name)]
if not metals:
    sys.exit(f"{report} leaves no metal unchanged")
name = max(metals, key=lambda item: int(item[1:]))
layers = dict((item, (int(layer), int(datatype))) for item, layer, datatype in
              re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", pathlib.Path(lyt).read_text()))

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
index = layout.layer(db.LayerInfo(*layers[name]))
top.shapes(index).insert(db.DBox(-2.0, -2.0, -1.0, -1.0))
layout.write(out)
print(f"one box on {name} ({layers[name][0]}/{layers[name][1]}) added to {out}")
