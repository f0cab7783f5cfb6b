#!/usr/bin/env python3
"""Report what a metal-only ECO changed: spares, rerouted nets and layers.

usage: eco_report.py --top TOP --base-def BASE.def --eco-def ECO.def
                     --eco-netlist ECO.v --tech-lef TECH.lef --lef LEF...
                     --touched NETS.txt [--timing MODE:BEFORE:AFTER...] OUT.txt

A layer counts as changed where the metal or cuts drawn on it differ
between the two DEFs, the pins of the nets aside, since a via or wire end
inside a cell's pin leaves the layout as it was. That is what an XOR of the
two layouts shows on each layer.
"""
import argparse
import collections
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_patch  # noqa: E402
import eco_wires  # noqa: E402
import netlist  # noqa: E402


class ReportError(Exception):
    pass


def layer_order(layer):
    match = re.match(r"([A-Za-z]+)(\d+)$", layer)
    return (int(match.group(2)), match.group(1) == "V") if match else (99, False)


def net_shapes(geometry, net):
    shapes = collections.defaultdict(list)
    for element in net["elements"]:
        for layer, rect in geometry.element_shapes(element, net["rule"], net["name"]):
            shapes[layer].append(rect)
    return shapes


def covered(rects, x, y):
    return any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects)


def differs(candidates, before, after, pins):
    """Whether the union of BEFORE and of AFTER differ anywhere inside a
    candidate rectangle outside the pins. Each candidate is cut at the edges
    of the rectangles that reach into it, and each piece is judged at its
    centre, in doubled units."""
    for rect in candidates:
        near = [other for other in before + after + pins if eco_wires.touches(rect, other)]
        xs = sorted({rect[0], rect[2]} | {edge for other in near for edge in (other[0], other[2])
                                           if rect[0] < edge < rect[2]})
        ys = sorted({rect[1], rect[3]} | {edge for other in near for edge in (other[1], other[3])
                                           if rect[1] < edge < rect[3]})
        doubled = [tuple(2 * value for value in other) for other in near]
        old = [item for item, other in zip(doubled, near) if other in before]
        new = [item for item, other in zip(doubled, near) if other in after]
        own = [item for item, other in zip(doubled, near) if other in pins]
        for x1, x2 in zip(xs, xs[1:]):
            for y1, y2 in zip(ys, ys[1:]):
                x, y = x1 + x2, y1 + y2
                if covered(own, x, y):
                    continue
                if covered(old, x, y) != covered(new, x, y):
                    return True
    return False


def changed_layers(before, after, removed, added, pins):
    layers = set()
    for layer in set(removed) | set(added):
        candidates = removed.get(layer, []) + added.get(layer, [])
        if differs(candidates, before.get(layer, []), after.get(layer, []), pins.get(layer, [])):
            layers.add(layer)
    return sorted(layers, key=layer_order)


def read_summary(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise ReportError(f"{path}: cannot read '{line}'")
        values[words[0]] = float(words[1])
    return values


def read_endpoints(path):
    slacks = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4:
            raise ReportError(f"{path}: cannot read '{line}'")
        slacks[(words[0], words[1])] = (words[2], words[3])
    if not slacks:
        raise ReportError(f"{path}: no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-netlist", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--touched", required=True)
    parser.add_argument("--timing", action="append", default=[], help="MODE:BEFORE_SUMMARY:AFTER_SUMMARY")
    parser.add_argument("--endpoints", nargs=2, metavar=("BEFORE", "AFTER"),
                        help="slack at the changed endpoints in the base and after the ECO")
    parser.add_argument("--title", default="ECO")
    parser.add_argument("out")
    arguments = parser.parse_args()

    masters = netlist.read_lef_pins(arguments.lef)
    design = eco_patch.Design(netlist.read_netlist(arguments.eco_netlist, arguments.top), masters,
                              arguments.eco_netlist)
    units, components, _ = netlist.read_def_placement(arguments.eco_def)
    spares = eco_patch.spare_cells(design, units, components, masters)
    lefs = eco_wires.read_lefs([arguments.tech_lef] + arguments.lef)
    base = eco_wires.Def(arguments.base_def)
    eco = eco_wires.Def(arguments.eco_def)
    base_geometry = eco_wires.Geometry(base, *lefs)
    eco_geometry = eco_wires.Geometry(eco, *lefs)
    touched = set(pathlib.Path(arguments.touched).read_text().split())

    lines = [arguments.title, "=" * len(arguments.title), ""]
    lines.append(f"base DEF  {arguments.base_def}")
    lines.append(f"ECO DEF   {arguments.eco_def}")
    lines.append("")

    spares_used = sorted(name for name, spare in spares.items() if not spare["free"])
    lines.append(f"Spares used ({len(spares_used)})")
    lines.append("")
    lines.append(f"  {'spare':28s} {'kind':6s} {'location (um)':20s} drives")
    for name in spares_used:
        spare = spares[name]
        output = design.outputs[name]
        driven = ", ".join(sorted(output.values())) or "(nothing)"
        x, y = components[name][1] / units, components[name][2] / units
        lines.append(f"  {name:28s} {spare['kind']:6s} {f'({x:.3f}, {y:.3f})':20s} {driven}")
    lines.append("")

    regions = sorted({spare["region"] for spare in spares.values()})
    lines.append("Spares left by kind and region")
    lines.append("")
    lines.append("  " + f"{'kind':6s}" + "".join(f"{region:>8s}" for region in regions) + f"{'total':>8s}")
    for kind in eco_patch.SPARE_KINDS:
        counts = [sum(1 for spare in spares.values() if spare["free"] and spare["kind"] == kind
                      and spare["region"] == region) for region in regions]
        lines.append("  " + f"{kind:6s}" + "".join(f"{count:8d}" for count in counts) + f"{sum(counts):8d}")
    lines.append("")

    empty = {"name": "", "pins": [], "rule": None, "elements": []}
    changed = {}
    pooled = {"before": collections.defaultdict(list), "after": collections.defaultdict(list),
              "removed": collections.defaultdict(list), "added": collections.defaultdict(list),
              "pins": collections.defaultdict(list)}
    for name in sorted(set(base.nets) | set(eco.nets)):
        old = base.nets.get(name, dict(empty, name=name))
        new = eco.nets.get(name, dict(empty, name=name))
        removed = collections.Counter(old["elements"]) - collections.Counter(new["elements"])
        added = collections.Counter(new["elements"]) - collections.Counter(old["elements"])
        if not removed and not added and (name in base.nets) == (name in eco.nets):
            continue
        shapes = {"before": net_shapes(base_geometry, old), "after": net_shapes(eco_geometry, new),
                  "removed": net_shapes(base_geometry, dict(old, elements=list(removed.elements()))),
                  "added": net_shapes(eco_geometry, dict(new, elements=list(added.elements()))),
                  "pins": collections.defaultdict(list)}
        for pin in set(old["pins"]) | set(new["pins"]):
            geometry = eco_geometry if pin in new["pins"] else base_geometry
            for layer, rect in geometry.pin_shapes(*pin):
                shapes["pins"][layer].append(rect)
        for key, value in shapes.items():
            for layer, rects in value.items():
                pooled[key][layer].extend(rects)
        layers = changed_layers(shapes["before"], shapes["after"], shapes["removed"], shapes["added"],
                                shapes["pins"])
        changed[name] = (layers, sum(removed.values()), sum(added.values()))
    moved = sorted(set(changed) - touched)
    lines.append(f"Nets rerouted ({len(changed)}: {len(set(changed) & touched)} touched by the patch, "
                 f"{len(moved)} moved by the router)")
    lines.append("")
    lines.append(f"  {'net':40s} {'origin':7s} {'wires':>7s} {'':>7s}  layers changed")
    for name, (layers, removed, added) in changed.items():
        origin = "patch" if name in touched else "router"
        state = "new" if name not in base.nets else "removed" if name not in eco.nets else ""
        lines.append(f"  {name:40s} {origin:7s} {-removed:7d} {f'+{added}':>7s}  "
                     f"{' '.join(layers) or 'none'} {state}".rstrip())
    unrouted = sorted(touched - set(changed))
    if unrouted:
        lines.append("")
        lines.append(f"  touched nets whose wires came back unchanged: {' '.join(unrouted)}")
    lines.append("")

    all_layers = changed_layers(pooled["before"], pooled["after"], pooled["removed"], pooled["added"],
                                pooled["pins"])
    drawn = set()
    for layout in (base, eco):
        for net in layout.nets.values():
            for element in net["elements"]:
                words = element.split()
                drawn.add(words[0])
                for word in words[1:]:
                    drawn.update(layer for layer, _ in lefs[1].get(word, []))
    lines.append("Layers changed")
    lines.append("")
    lines.append(f"  changed: {' '.join(all_layers) if all_layers else 'none'}")
    untouched = sorted(drawn - set(all_layers), key=layer_order)
    lines.append(f"  unchanged: {' '.join(untouched)}")
    lines.append("")

    if arguments.endpoints:
        before = read_endpoints(arguments.endpoints[0])
        after = read_endpoints(arguments.endpoints[1])
        lines.append("Slack at the changed endpoints, before and after (ps)")
        lines.append("")
        lines.append(f"  {'endpoint':44s} {'scene':14s} {'setup':>7s} {'':>7s} {'hold':>7s} {'':>7s}")
        for key in sorted(after):
            endpoint, scene = key
            setup_before, hold_before = before.get(key, ("none", "none"))
            setup_after, hold_after = after[key]
            lines.append(f"  {endpoint:44s} {scene:14s} {setup_before:>7s} {setup_after:>7s} "
                         f"{hold_before:>7s} {hold_after:>7s}")
        lines.append("")

    if arguments.timing:
        lines.append("Worst slack of the flow's extraction, before and after (ps)")
        lines.append("")
        lines.append(f"  {'mode':8s} {'setup SS':>17s} {'hold SS':>17s} {'hold FF':>17s}")
        for item in arguments.timing:
            mode, before_path, after_path = item.split(":")
            before = read_summary(before_path)
            after = read_summary(after_path)
            cells = []
            for key in ("setup_wns_ps_slow", "hold_wns_ps_slow", "hold_wns_ps_fast"):
                cells.append(f"{before[key]:8.1f} {after[key]:8.1f}")
            lines.append(f"  {mode:8s} " + " ".join(cells))
        lines.append("")

    pathlib.Path(arguments.out).write_text("\n".join(lines))
    print(f"eco report: {len(spares_used)} spares used, {len(changed)} nets rerouted, layers {' '.join(all_layers)}")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, eco_patch.PatchError, eco_wires.WireError, netlist.NetlistError, OSError, KeyError,
            ValueError) as error:
        print(f"FAIL eco report: {error}")
        sys.exit(1)
