#!/usr/bin/env python3
"""Stream the routed top to GDS with the kit's cells and the lane's layout.

usage: merge_gds.py DEF LYT OUT.gds --lef LEF [...] --gds CELLS.gds [...]
           --block NAME=BLOCK.gds [...] --black-box NAME [...]
"""
import argparse
import os
import re
import sys

import klayout.db as db


# words that may follow a point of a DEF route and name no via
ROUTE_WORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP", "TAPER", "TAPERRULE", "STYLE"}


def def_counts(path):
    text = open(path).read()
    components = int(re.search(r"^COMPONENTS\s+(\d+)", text, re.M).group(1))
    wiring = text[text.find("\nSPECIALNETS"):]
    vias = sum(1 for word in re.findall(r"\)\s+([A-Za-z_]\w*)", wiring) if word not in ROUTE_WORDS)
    return components, vias


def fill_block(layout, name, path):
    """Copy a block's own GDS into its empty cell of the top. A kit cell
    inside it is the top's cell of that name, taken over as it stands or
    copied under its own name where the top does not use it. Every other
    cell of the block is copied under the block's name, so that a via cell
    of the block never merges with one of the top that shares its name."""
    target = layout.cell(name)
    if target is None:
        raise SystemExit(f"merge_gds: the DEF places no {name}")
    if not target.is_empty():
        raise SystemExit(f"merge_gds: {name} has shapes of its own before its GDS is read")
    block = db.Layout()
    block.read(path)
    if abs(block.dbu - layout.dbu) > 1e-12:
        raise SystemExit(f"merge_gds: {path} has a database unit of {block.dbu}, the top {layout.dbu}")
    source = block.cell(name)
    if source is None:
        raise SystemExit(f"merge_gds: {path} has no cell {name}")

    mapping = {}
    for index in source.called_cells():
        cell = block.cell(index)
        if not cell.is_leaf():
            raise SystemExit(f"merge_gds: {cell.name} in {path} has cells below it, which this merge does not copy")
        kit_cell = re.search(r"_ASAP7_75t_[LRS]+$", cell.name) is not None
        existing = layout.cell(cell.name) if kit_cell else None
        if existing is not None:
            mapping[index] = existing.cell_index()
            continue
        copy = layout.cell(layout.add_cell(cell.name if kit_cell else f"{name}_{cell.name}"))
        copy.copy_shapes(cell)
        mapping[index] = copy.cell_index()

    target.copy_shapes(source)
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[instance.cell_index]
        target.insert(array)

    if target.dbbox() != source.dbbox() or target.child_instances() != source.child_instances():
        raise SystemExit(f"merge_gds: {name} spans {target.dbbox()} with {target.child_instances()} instances "
                         f"in the top, {source.dbbox()} with {source.child_instances()} in {path}")
    return len(mapping), source.child_instances()


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("lyt")
    parser.add_argument("out")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--black-box", action="append", default=[])
    args = parser.parse_args(argv)

    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in args.lef]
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

    blocks = dict(item.split("=", 1) for item in args.block)
    for name, path in blocks.items():
        cells, instances = fill_block(layout, name, path)
        print(f"merge_gds: {name} from {path}, {instances} instances of {cells} cells")

    # Only the black boxes may stay empty.
    empty = sorted(layout.cell(index).name for index in top.each_child_cell()
                   if layout.cell(index).is_empty() and layout.cell(index).name not in args.black_box)
    if empty:
        print(f"merge_gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}", file=sys.stderr)
        return 1

    # A via that the LEF files do not define is lost with only a warning, so
    # the instances are counted against the DEF.
    components, vias = def_counts(args.def_path)
    found = top.child_instances()
    print(f"merge_gds: {components} components and {vias} vias in the DEF, {found} instances in the GDS")
    if found != components + vias:
        print(f"merge_gds: {components + vias - found} components or vias are missing", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
