#!/usr/bin/env python3
"""Print the layers that a GDS comparison lists as differing.

usage: gds_layers.py REPORT

The report must hold exactly one summary line "differing layers: L1 L2 ..."
naming at least one layer; a missing report or line fails.
"""
import pathlib
import re
import sys

SUMMARY = re.compile(r"^differing layers:(.*)$")


def main(argv):
    if len(argv) != 2:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    path = pathlib.Path(argv[1])
    if not path.is_file():
        print(f"FAIL gds layers: no GDS comparison {path}", file=sys.stderr)
        return 1
    found = [match.group(1).split() for match in map(SUMMARY.match, path.read_text().splitlines()) if match]
    if len(found) != 1:
        print(f"FAIL gds layers: {path} has {len(found)} 'differing layers:' lines, not one", file=sys.stderr)
        return 1
    if not found[0]:
        print(f"FAIL gds layers: {path} names no layer", file=sys.stderr)
        return 1
    print(" ".join(found[0]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
