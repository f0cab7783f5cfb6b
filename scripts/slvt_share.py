#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# Counts the cells of a hierarchy of structural netlists, each module's
# instances of another module counted once for every copy. Taps, fillers
# and decaps carry no logic and are left out.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
module_syntax = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
instance_syntax = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in module_syntax.finditer(text):
            masters = Counter(name for name in instance_syntax.findall(match.group(2)) if name not in KEYWORDS)
            modules[match.group(1)] = masters
    return modules


def count(modules, name, totals, copies=1):
    for master, number in modules[name].items():
        if master in modules:
            count(modules, master, totals, copies * number)
        elif not PHYSICAL.match(master):
            flavour = FLAVOUR.search(master)
            totals[flavour.group(1) if flavour else "other"] += copies * number


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_modules(args.netlists)
    if args.top not in modules:
        print(f"FAIL SLVT: no module {args.top} in {' '.join(args.netlists)}")
        return 1
    totals = Counter()
    count(modules, args.top, totals)
    cells = totals["SL"] + totals["L"] + totals["R"]
    if cells == 0:
        print("FAIL SLVT: no standard cells counted")
        return 1
    for kind in ("L", "R", "SL", "other"):
        print(f"     {kind:5} {totals[kind]:8}")
    share = 100.0 * totals["SL"] / cells
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{verdict} SLVT share {share:.2f}% of {cells} cells over every copy (limit {args.limit_pct:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
