#!/usr/bin/env python3
"""Report what a metal-only ECO changed: spares, rerouted nets and layers.

usage: eco_report.py --top TOP --base-def BASE.def --eco-def ECO.def
                     --eco-netlist ECO.v --tech-lef TECH.lef --lef LEF...
                     --touched NETS.txt [--timing MODE:BEFORE:AFTER...] OUT.txt

The wires of every net are compared layer by layer between the two DEFs;
a via counts on its cut layer and on both metals that it joins.
"""
import argparse
import collections
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_patch  # noqa: E402
import netlist  # noqa: E402


class ReportError(Exception):
    pass


NET_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP",
                "FIXEDBUMP", "FREQUENCY", "SHIELDNET", "XTALK"}
WIRE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROUTE_WORDS = re.compile(r"^(\(|\)|\*|-?\d+|RECT|TAPER|TAPERRULE|STYLE|MASK|VIRTUAL|[A-Za-z0-9_]+)$")


def read_tech_vias(path):
    vias = {}
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                current = words[1]
                vias[current] = []
            elif current and words[:1] == ["LAYER"]:
                vias[current].append(words[1].rstrip(";"))
            elif current and words[:1] == ["END"]:
                current = None
    return vias


def read_def_wires(path, vias):
    """Wire elements of every net, by layer."""
    with open(path) as file:
        text = file.read()
    vias = dict(vias)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-":
                raise ReportError(f"{path}: cannot read via '{statement.strip()[:60]}'")
            if "LAYERS" in words:
                at = words.index("LAYERS")
                vias[words[1]] = words[at + 1:at + 4]
            else:
                vias[words[1]] = sorted({words[index + 1] for index, word in enumerate(words) if word == "RECT"})
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ReportError(f"{path}: no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ReportError(f"{path}: cannot read net '{statement.strip()[:60]}'")
        name = words[1]
        layers = collections.defaultdict(set)
        index = 2
        while index < len(words) and words[index] != "+":
            index += 1
        wiring = False
        expect_keyword = False
        element = []
        for word in words[index:] + ["+"]:
            if word in ("+", "NEW"):
                if element:
                    add_element(element, layers, vias, path, name)
                element = []
                if word == "NEW" and not wiring:
                    raise ReportError(f"{path}: NEW outside wiring in net {name}")
                expect_keyword = word == "+"
                continue
            if expect_keyword:
                expect_keyword = False
                if word in WIRE_KEYWORDS:
                    wiring = True
                    continue
                if word in NET_KEYWORDS:
                    wiring = False
                    continue
                raise ReportError(f"{path}: unknown net keyword + {word} in net {name}")
            if wiring:
                element.append(word)
        nets[name] = layers
    return nets


def add_element(element, layers, vias, path, net):
    if not ROUTE_WORDS.match(element[0]):
        raise ReportError(f"{path}: cannot read wire '{' '.join(element)}' of net {net}")
    for word in element:
        if not ROUTE_WORDS.match(word):
            raise ReportError(f"{path}: cannot read '{word}' in a wire of net {net}")
    text = " ".join(element)
    layers[element[0]].add(text)
    for word in element[1:]:
        if word in vias:
            for layer in vias[word]:
                layers[layer].add(text)


def layer_order(layer):
    match = re.match(r"([A-Za-z]+)(\d+)$", layer)
    return (int(match.group(2)), match.group(1) == "V") if match else (99, False)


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
    vias = read_tech_vias(arguments.tech_lef)
    base_wires = read_def_wires(arguments.base_def, vias)
    eco_wires = read_def_wires(arguments.eco_def, vias)
    touched = set(pathlib.Path(arguments.touched).read_text().split())

    lines = [arguments.title, "=" * len(arguments.title), ""]
    lines.append(f"base DEF  {arguments.base_def}")
    lines.append(f"ECO DEF   {arguments.eco_def}")
    lines.append("")

    used = sorted(name for name, spare in spares.items() if not spare["free"])
    lines.append(f"Spares used ({len(used)})")
    lines.append("")
    lines.append(f"  {'spare':28s} {'kind':6s} {'location (um)':20s} drives")
    for name in used:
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

    changed = {}
    for net in sorted(set(base_wires) | set(eco_wires)):
        before = base_wires.get(net, {})
        after = eco_wires.get(net, {})
        layers = sorted((layer for layer in set(before) | set(after)
                         if before.get(layer, set()) != after.get(layer, set())), key=layer_order)
        if layers or (net in base_wires) != (net in eco_wires):
            changed[net] = layers
    moved = sorted(set(changed) - touched)
    lines.append(f"Nets rerouted ({len(changed)}: {len(set(changed) & touched)} touched by the patch, "
                 f"{len(moved)} moved by the router)")
    lines.append("")
    for net, layers in changed.items():
        origin = "patch" if net in touched else "router"
        state = "new" if net not in base_wires else "removed" if net not in eco_wires else ""
        lines.append(f"  {net:40s} {origin:7s} {' '.join(layers)} {state}".rstrip())
    unrouted = sorted(touched - set(changed))
    if unrouted:
        lines.append("")
        lines.append(f"  touched nets whose wires came back unchanged: {' '.join(unrouted)}")
    lines.append("")

    all_layers = sorted({layer for layers in changed.values() for layer in layers}, key=layer_order)
    lines.append("Layers touched")
    lines.append("")
    lines.append("  " + (" ".join(all_layers) if all_layers else "none"))
    untouched = sorted({layer for layers in list(base_wires.values()) + list(eco_wires.values())
                        for layer in layers} - set(all_layers), key=layer_order)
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
    print(f"eco report: {len(used)} spares used, {len(changed)} nets rerouted, layers {' '.join(all_layers)}")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, eco_patch.PatchError, netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL eco report: {error}")
        sys.exit(1)
