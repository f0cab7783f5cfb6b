#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter

# Counts the cells of a hierarchy of structural netlists, each module's
# instances of another module counted once for every copy. Taps, fillers
# and decaps carry no logic and are left out. Spare cells, known by their
# instance names, are counted apart, and the share is that of the design's
# own cells.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
module_syntax = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
instance_syntax = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_modules(paths, spare_patterns):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in module_syntax.finditer(text):
            masters = Counter()
            for master, instance in instance_syntax.findall(match.group(2)):
                if master in KEYWORDS:
                    continue
                spare = any(fnmatch.fnmatchcase(instance.lstrip("\\"), pattern) for pattern in spare_patterns)
                masters[(master, spare)] += 1
            modules[match.group(1)] = masters
    return modules


def count(modules, name, totals, spares, copies=1):
    for (master, spare), number in modules[name].items():
        if master in modules:
            count(modules, master, totals, spares, copies * number)
        elif not PHYSICAL.match(master):
            flavour = FLAVOUR.search(master)
            (spares if spare else totals)[flavour.group(1) if flavour else "other"] += copies * number


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--spare-pattern", action="append", default=[])
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_modules(args.netlists, args.spare_pattern)
    if args.top not in modules:
        print(f"FAIL SLVT: no module {args.top} in {' '.join(args.netlists)}")
        return 1
    totals = Counter()
    spares = Counter()
    count(modules, args.top, totals, spares)
    cells = totals["SL"] + totals["L"] + totals["R"]
    spare_cells = spares["SL"] + spares["L"] + spares["R"]
    if cells == 0:
        print("FAIL SLVT: no standard cells counted")
        return 1
    print(f"     {'':5} {'design':>8} {'spares':>8}")
    for kind in ("L", "R", "SL", "other"):
        print(f"     {kind:5} {totals[kind]:8} {spares[kind]:8}")
    if args.spare_pattern and spare_cells == 0:
        print(f"FAIL SLVT: no spare cells match {' '.join(args.spare_pattern)}")
        return 1
    share = 100.0 * totals["SL"] / cells
    with_spares = 100.0 * (totals["SL"] + spares["SL"]) / (cells + spare_cells)
    print(f"     SLVT share {with_spares:.2f}% of {cells + spare_cells} cells with the spares")
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{verdict} SLVT share {share:.2f}% of {cells} design cells over every copy, {spare_cells} spare cells "
          f"apart (limit {args.limit_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
