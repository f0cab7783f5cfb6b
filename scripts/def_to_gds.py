#!/usr/bin/env python3
"""Merge a routed DEF with the cells' GDS into one GDS file.

usage: def_to_gds.py DEF LYT OUT.gds --lef TECH.lef [--lef CELLS.lef ...] --gds CELLS.gds [...]
           [--allow-empty REGEX]

Every standard cell stays an instance of the kit's own layout. The LEF files
are given with their full paths, so the result does not depend on where the
DEF lies. The merge fails on a cell that has no layout, and on any
component or via of the DEF that the GDS lacks.
"""
import argparse
import re
import sys

import klayout.db as db


# words that may follow a point of a DEF route and name no via
ROUTE_WORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP", "TAPER", "TAPERRULE", "STYLE"}


def expected_instances(def_path):
    """Components and via references of the DEF, each an instance in the GDS."""
    text = open(def_path).read()
    components = re.search(r"^COMPONENTS\s+(\d+)", text, re.M)
    wiring = text[text.find("\nSPECIALNETS"):]
    vias = sum(1 for word in re.findall(r"\)\s+([A-Za-z_]\w*)", wiring) if word not in ROUTE_WORDS)
    return int(components.group(1)), vias


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("lyt")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="")
    args = parser.parse_args(argv)

    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False

    cells = []
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cells.append(layout)
    config.macro_layouts = cells
    # cells always come from the layouts above, never from LEF geometry
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    # a cell without shapes has no layout in the kit's GDS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        print(f"def_to_gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}", file=sys.stderr)
        return 1

    # A via that the LEF files do not define is lost with only a warning, so
    # the instances are counted against the DEF.
    components, vias = expected_instances(args.def_path)
    found = top.child_instances()
    print(f"def_to_gds: {components} components and {vias} vias in the DEF, {found} instances in the GDS")
    if found != components + vias:
        print(f"def_to_gds: {components + vias - found} components or vias are missing", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"def_to_gds: wrote {args.out} with top cell {top.name} and {top.child_instances()} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
