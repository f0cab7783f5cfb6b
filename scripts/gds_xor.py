#!/usr/bin/env python3
"""XOR an ECO's GDS against its base's, layer by layer, and match the
layers that differ to those that the ECO report gives.

usage: gds_xor.py BASE.gds ECO.gds LYT ECO_REPORT.txt OUT.txt [--threads N]
"""
import argparse
import pathlib
import re
import sys

import klayout.db as db


class XorError(Exception):
    pass


def read_layer_map(path):
    """GDS layer and datatype to the kit's layer name, from the technology's LEF/DEF layer map."""
    text = pathlib.Path(path).read_text()
    entries = {}
    for body in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", body):
            entries[(int(layer), int(datatype))] = name
    if not entries:
        raise XorError(f"{path} has no layer map")
    return entries


def read_report_layers(path):
    match = re.search(r"^Layers changed\n\n  changed: (.*)$", pathlib.Path(path).read_text(), re.M)
    if not match:
        raise XorError(f"{path} has no line of changed layers")
    words = match.group(1).split()
    return set() if words == ["none"] else set(words)


def layer_order(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    if match:
        return (0, int(match.group(2)), match.group(1) == "V", name)
    return (1, 0, False, name)


def load(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise XorError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def shapes_on(layout, top, key, store):
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region(), set()
    region = db.Region(top.begin_shapes_rec(index), store)
    texts = set()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            texts.add((text.string, text.x, text.y))
        iterator.next()
    return region, texts


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("lyt")
    parser.add_argument("report")
    parser.add_argument("out")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args(argv)

    names = read_layer_map(arguments.lyt)
    reported = read_report_layers(arguments.report)
    base, base_top = load(arguments.base)
    eco, eco_top = load(arguments.eco)
    if base_top.name != eco_top.name:
        raise XorError(f"top cells differ: {base_top.name} and {eco_top.name}")
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise XorError(f"database units differ: {base.dbu} and {eco.dbu}")

    # Flat, the XOR of M1 alone took half a minute; held hierarchically it
    # takes a few seconds.
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    keys = sorted({(info.layer, info.datatype) for layout in (base, eco) for info in layout.layer_infos()})
    rows = []
    differing = []
    for key in keys:
        name = names.get(key, f"{key[0]}/{key[1]}")
        before, before_texts = shapes_on(base, base_top, key, store)
        after, after_texts = shapes_on(eco, eco_top, key, store)
        xor = (before ^ after).flatten().merged()
        polygons = xor.count()
        area = xor.area() * base.dbu * base.dbu
        texts = len(before_texts ^ after_texts)
        rows.append((name, key, polygons, area, texts))
        if polygons or texts:
            differing.append(name)

    differing = sorted(set(differing), key=layer_order)
    wiring = {name for name in differing if re.fullmatch(r"[MV]\d+", name)}
    others = [name for name in differing if name not in wiring]
    lines = [f"GDS XOR of {arguments.eco} against {arguments.base}", ""]
    lines.append(f"  {'layer':10s} {'gds':>7s} {'polygons':>9s} {'area (um2)':>12s} {'texts':>6s}")
    for name, key, polygons, area, texts in sorted(rows, key=lambda row: layer_order(row[0])):
        lines.append(f"  {name:10s} {f'{key[0]}/{key[1]}':>7s} {polygons:9d} {area:12.6f} {texts:6d}")
    lines.append("")
    lines.append(f"report's changed layers: {' '.join(sorted(reported, key=layer_order)) or 'none'}")
    lines.append(f"differing layers: {' '.join(differing)}".rstrip())
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")

    faults = []
    if wiring - reported:
        faults.append(f"{' '.join(sorted(wiring - reported, key=layer_order))} differ but the report names none")
    if reported - wiring:
        faults.append(f"the report names {' '.join(sorted(reported - wiring, key=layer_order))}, "
                      f"which do not differ")
    if others:
        faults.append(f"{' '.join(others)} differ, and a metal-only ECO changes only wires and vias")
    if faults:
        raise XorError("; ".join(faults))
    print(f"PASS gds xor: {len(keys)} layers compared, {len(differing)} differ, as the report gives: "
          f"{' '.join(differing)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (XorError, OSError, RuntimeError) as error:
        print(f"FAIL gds xor: {error}")
        sys.exit(1)
