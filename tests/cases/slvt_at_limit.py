#!/usr/bin/env python3
# Writes copies of the lane and top netlists in which just enough design
# cells are SLVT that their share lies over the limit, while the share over
# every cell, spares included, stays within it. A check that counted the
# spares as design cells would pass these netlists.
import fnmatch
import math
import pathlib
import re
import sys
from collections import Counter

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import slvt_share  # noqa: E402

limit_pct, patterns, top, lane_source, top_source, lane_target, top_target = sys.argv[1:]
limit = float(limit_pct) / 100.0
patterns = patterns.split()
modules = slvt_share.read_modules([lane_source, top_source], patterns)
totals = Counter()
spares = Counter()
slvt_share.count(modules, top, totals, spares)
design = totals["SL"] + totals["L"] + totals["R"]
spare_cells = spares["SL"] + spares["L"] + spares["R"]
wanted = math.floor(limit * (design + spare_cells)) - totals["SL"] - spares["SL"]
if spare_cells == 0 or wanted <= 0 or (totals["SL"] + wanted) / design <= limit:
    sys.exit(f"slvt_at_limit: {spare_cells} spares and {design} design cells leave no room between the two shares")

copies = sum(number for (master, _), number in modules[top].items() if master in modules)
lane_swaps = wanted // copies
top_swaps = wanted - lane_swaps * copies
cell_line = re.compile(r"^(\s*(?!TAPCELL|FILLER|DECAP)\w+?)_ASAP7_75t_L(\s+)(\\\S+|\w+)(\s*\()", re.M)


def swap(source, target, budget):
    made = 0

    def one(match):
        nonlocal made
        name = match.group(3).lstrip("\\")
        if made >= budget or any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return match.group(0)
        made += 1
        return match.group(1) + "_ASAP7_75t_SL" + match.group(2) + match.group(3) + match.group(4)

    text = cell_line.sub(one, pathlib.Path(source).read_text())
    pathlib.Path(target).write_text(text)
    if made != budget:
        sys.exit(f"slvt_at_limit: {made} of {budget} cells swapped in {source}")
    return made


swap(lane_source, lane_target, lane_swaps)
swap(top_source, top_target, top_swaps)
slvt = totals["SL"] + spares["SL"] + wanted
print(f"{lane_swaps} lane cells ({copies} copies) and {top_swaps} top cells made SLVT: "
      f"{100.0 * slvt / design:.2f}% of {design} design cells, "
      f"{100.0 * slvt / (design + spare_cells):.2f}% of {design + spare_cells} with the spares")
