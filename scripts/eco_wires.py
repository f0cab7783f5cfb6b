#!/usr/bin/env python3
"""Wiring of the nets that a metal-only ECO touches: prune, extract, check.

usage: eco_wires.py prune --def BASE.def --lef LEF... --patch patch.tsv OUT.txt
       eco_wires.py extract --def ROUTED.def --lef LEF... --kept KEPT.txt OUT.txt
       eco_wires.py check --def BASE.def --lef LEF... --patch patch.tsv --kept KEPT.txt ECO.def
"""
import argparse
import collections
import pathlib
import re
import sys


class WireError(Exception):
    pass


# lef

def lef_statements(path):
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if line:
                yield line.split()


def read_lefs(paths):
    """Layers with their width, vias with their shapes and macros with their pin shapes, in microns."""
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        statements = lef_statements(path)
        for words in statements:
            if words[0] == "PROPERTYDEFINITIONS":
                for inner in statements:
                    if inner[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        break
            elif words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layer = layers.setdefault(name, {"type": None, "width": None})
                for inner in statements:
                    if inner[:2] == ["END", name]:
                        break
                    if inner[0] == "TYPE":
                        layer["type"] = inner[1]
                    elif inner[0] == "WIDTH" and len(inner) == 3 and inner[2] == ";" and layer["width"] is None:
                        layer["width"] = float(inner[1])
            elif words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                shapes = []
                current = None
                for inner in statements:
                    if inner[:2] == ["END", name]:
                        break
                    if inner[0] == "LAYER":
                        current = inner[1].rstrip(";")
                    elif inner[0] == "RECT" and current:
                        shapes.append((current, tuple(float(value) for value in inner[1:5])))
                vias[name] = shapes
            elif words[0] == "MACRO":
                macros[words[1]] = read_macro(words[1], statements, path)
    return layers, vias, macros


def read_macro(name, statements, path):
    macro = {"size": (0.0, 0.0), "pins": {}}
    for words in statements:
        if words[:2] == ["END", name]:
            return macro
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            shapes = macro["pins"].setdefault(pin, [])
            current = None
            for inner in statements:
                if inner[:2] == ["END", pin]:
                    break
                if inner[0] == "LAYER":
                    current = inner[1].rstrip(";")
                elif inner[0] == "RECT" and current:
                    shapes.append((current, tuple(float(value) for value in inner[1:5])))
                elif inner[0] == "POLYGON" and current:
                    values = [float(value) for value in inner[1:] if value != ";"]
                    xs, ys = values[0::2], values[1::2]
                    shapes.append((current, (min(xs), min(ys), max(xs), max(ys))))
        elif words[0] == "OBS":
            for inner in statements:
                if inner == ["END"]:
                    break
    raise WireError(f"{path}: macro {name} has no END")


# def

def orient_rect(rect, orientation, width, height):
    """A rectangle of a master in the frame of its placed outline."""
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for x, y in corners:
        if orientation == "N":
            moved.append((x, y))
        elif orientation == "S":
            moved.append((width - x, height - y))
        elif orientation == "FN":
            moved.append((width - x, y))
        elif orientation == "FS":
            moved.append((x, height - y))
        elif orientation == "W":
            moved.append((height - y, x))
        elif orientation == "E":
            moved.append((y, width - x))
        elif orientation == "FW":
            moved.append((y, x))
        elif orientation == "FE":
            moved.append((height - y, width - x))
        else:
            raise WireError(f"unknown orientation {orientation}")
    (a, b), (c, d) = moved
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def rotate_rect(rect, orientation):
    """A pin's rectangle about its own origin."""
    x1, y1, x2, y2 = rect
    turns = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
             "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
    if orientation not in turns:
        raise WireError(f"unknown orientation {orientation}")
    (a, b), (c, d) = turns[orientation](x1, y1), turns[orientation](x2, y2)
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise WireError(f"{path}: no {name} section")
    return match.group(1)


class Def:
    """Placement, ports, vias and nets of a DEF, in its own units."""

    def __init__(self, path):
        self.path = path
        text = pathlib.Path(path).read_text()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not match:
            raise WireError(f"{path}: no UNITS line")
        self.units = int(match.group(1))
        self.components = {}
        for statement in section(text, "COMPONENTS", path).split(";"):
            words = statement.split()
            if not words:
                continue
            if "(" in words:
                at = words.index("(")
                self.components[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
        self.ports = {}
        for statement in section(text, "PINS", path).split(";"):
            words = statement.split()
            if not words or "SPECIAL" in words:
                continue
            self.ports[words[1]] = self.port_shapes(words)
        self.vias = {}
        match = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
        for statement in (match.group(1).split(";") if match else []):
            words = statement.split()
            if not words:
                continue
            shapes = []
            for index, word in enumerate(words):
                if word == "RECT":
                    values = [int(value) for value in words[index + 2:index + 9] if value not in "()"]
                    shapes.append((words[index + 1], tuple(values[:4])))
            self.vias[words[1]] = shapes
        self.nets = {}
        self.rules = {}
        self.net_of = {}
        for statement in section(text, "NETS", path).split(";"):
            words = statement.split()
            if not words:
                continue
            net = read_net(words, path)
            self.nets[net["name"]] = net
            for pin in net["pins"]:
                self.net_of[pin] = net["name"]
        match = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
        for statement in (match.group(1).split(";") if match else []):
            words = statement.split()
            if words:
                self.rules[words[1]] = {words[index + 1]: int(words[index + 3])
                                        for index, word in enumerate(words) if word == "LAYER"}

    @staticmethod
    def port_shapes(words):
        shapes = []
        origin = None
        orientation = "N"
        for index, word in enumerate(words):
            if word == "LAYER":
                values = [int(value) for value in words[index + 2:index + 10] if value not in "()"]
                shapes.append((words[index + 1], tuple(values[:4])))
            elif word in ("PLACED", "FIXED", "COVER"):
                origin = (int(words[index + 2]), int(words[index + 3]))
                orientation = words[index + 5]
        if origin is None:
            return []
        placed = []
        for layer, rect in shapes:
            x1, y1, x2, y2 = rotate_rect(rect, orientation)
            placed.append((layer, (x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])))
        return placed


def read_net(words, path):
    name = words[1]
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    rule = None
    elements = []
    element = []
    wiring = False
    for position in range(index, len(words)):
        word = words[position]
        if word == "+" or word == "NEW":
            if element:
                elements.append(element)
            element = []
            if word == "+":
                keyword = words[position + 1]
                wiring = keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
                if keyword == "NONDEFAULTRULE":
                    rule = words[position + 2]
            continue
        if wiring:
            if not element and word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                continue
            element.append(word)
    if element:
        elements.append(element)
    return {"name": name, "pins": pins, "rule": rule, "elements": [" ".join(item) for item in elements]}


# geometry

class Geometry:
    """Shapes of wire elements and pins, in DEF units."""

    def __init__(self, layout, layers, vias, macros):
        self.layout = layout
        self.layers = layers
        self.vias = vias
        self.macros = macros
        self.scale = layout.units

    def via_shapes(self, name):
        if name in self.layout.vias:
            return self.layout.vias[name]
        if name in self.vias:
            return [(layer, tuple(round(value * self.scale) for value in rect)) for layer, rect in self.vias[name]]
        return None

    def width(self, layer, rule, taper):
        if rule and not taper and layer in self.layout.rules.get(rule, {}):
            return self.layout.rules[rule][layer]
        if layer not in self.layers or self.layers[layer]["width"] is None:
            raise WireError(f"no width for layer {layer}")
        return round(self.layers[layer]["width"] * self.scale)

    def element_shapes(self, element, rule, net):
        """Rectangles of one element of a DEF route, by layer."""
        words = element.split()
        layer = words[0]
        taper = "TAPER" in words
        width = self.width(layer, rule, taper) if self.layers.get(layer, {}).get("type") == "ROUTING" else 0
        shapes = []
        point = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if point is not None and point != (x, y):
                    shapes.append((layer, segment_rect(point, (x, y), width, extension)))
                point = (x, y)
                index = close + 1
            elif word == "RECT":
                values = [int(value) for value in words[index + 2:index + 6]]
                shapes.append((layer, (point[0] + values[0], point[1] + values[1],
                                       point[0] + values[2], point[1] + values[3])))
                index += 7
            elif word in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                index += 2 if word in ("TAPERRULE", "STYLE", "MASK") else 1
            else:
                via = self.via_shapes(word)
                if via is None:
                    raise WireError(f"net {net}: no via {word}")
                for via_layer, rect in via:
                    shapes.append((via_layer, (point[0] + rect[0], point[1] + rect[1],
                                               point[0] + rect[2], point[1] + rect[3])))
                metals = [item for item, _ in via if self.layers.get(item, {}).get("type") == "ROUTING"]
                others = [item for item in dict.fromkeys(metals) if item != layer]
                if others:
                    layer = others[0]
                    width = self.width(layer, rule, taper)
                index += 1
        if not shapes and point is not None and width:
            shapes.append((layer, segment_rect(point, point, width, width // 2)))
        return shapes

    def element_points(self, element):
        """Centre lines and via points of one element of a DEF route, by layer, as the router joins them."""
        words = element.split()
        layer = words[0]
        items = []
        point = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                items.append((layer, point if point is not None else (x, y), (x, y)))
                point = (x, y)
                index = close + 1
            elif word == "RECT":
                items.append((layer, point, point))
                index += 7
            elif word in ("TAPER", "TAPERRULE", "STYLE", "MASK", "VIRTUAL"):
                index += 2 if word in ("TAPERRULE", "STYLE", "MASK") else 1
            else:
                via = self.via_shapes(word) or []
                metals = list(dict.fromkeys(item for item, _ in via
                                            if self.layers.get(item, {}).get("type") == "ROUTING"))
                for metal in metals:
                    items.append((metal, point, point))
                others = [item for item in metals if item != layer]
                if others:
                    layer = others[0]
                index += 1
        return items

    def pin_shapes(self, instance, pin):
        if instance == "PIN":
            return self.layout.ports.get(pin, [])
        if instance not in self.layout.components:
            raise WireError(f"no component {instance} in {self.layout.path}")
        master, x, y, orientation = self.layout.components[instance]
        if master not in self.macros:
            raise WireError(f"no LEF macro {master}")
        macro = self.macros[master]
        width, height = macro["size"]
        shapes = []
        for layer, rect in macro["pins"].get(pin, []):
            x1, y1, x2, y2 = orient_rect(rect, orientation, width, height)
            shapes.append((layer, (x + round(x1 * self.scale), y + round(y1 * self.scale),
                                   x + round(x2 * self.scale), y + round(y2 * self.scale))))
        if not shapes:
            raise WireError(f"{master} has no shapes for pin {pin}")
        return shapes


def segment_rect(start, end, width, extension):
    half = width // 2
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        return (min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)
    if x1 == x2:
        return (x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)
    raise WireError(f"diagonal wire from {start} to {end}")


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


class Grid:
    """Rectangles bucketed by layer and tile, for overlap queries."""

    def __init__(self, tile=2000):
        self.tile = tile
        self.cells = collections.defaultdict(list)

    def keys(self, layer, rect):
        for x in range(rect[0] // self.tile, rect[2] // self.tile + 1):
            for y in range(rect[1] // self.tile, rect[3] // self.tile + 1):
                yield (layer, x, y)

    def add(self, layer, rect, owner):
        for key in self.keys(layer, rect):
            self.cells[key].append((rect, owner))

    def owners(self, layer, rect):
        found = set()
        for key in self.keys(layer, rect):
            for other, owner in self.cells[key]:
                if touches(rect, other):
                    found.add(owner)
        return found


def connection_graph(shapes_of):
    """Owners whose shapes touch on a layer, as an adjacency map."""
    grid = Grid()
    for owner, shapes in shapes_of.items():
        for layer, rect in shapes:
            grid.add(layer, rect, owner)
    graph = {owner: set() for owner in shapes_of}
    for owner, shapes in shapes_of.items():
        for layer, rect in shapes:
            for other in grid.owners(layer, rect):
                if other != owner:
                    graph[owner].add(other)
                    graph[other].add(owner)
    return graph


def on_segment(point, start, end):
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
            and min(start[1], end[1]) <= point[1] <= max(start[1], end[1])
            and (start[0] == end[0] or start[1] == end[1]))


def point_graph(points_of, shapes_of):
    """Owners joined as the router joins them: elements where one's end or via point lies on the
    other's centre line on a layer, and a pin with the elements whose shapes touch it."""
    graph = {owner: set() for owner in shapes_of}
    elements = [owner for owner in points_of]
    for first_index, first in enumerate(elements):
        for second in elements[first_index + 1:]:
            joined = False
            for layer, start, end in points_of[first]:
                for other_layer, other_start, other_end in points_of[second]:
                    if layer != other_layer:
                        continue
                    if (on_segment(start, other_start, other_end) or on_segment(end, other_start, other_end)
                            or on_segment(other_start, start, end) or on_segment(other_end, start, end)):
                        joined = True
                        break
                if joined:
                    break
            if joined:
                graph[first].add(second)
                graph[second].add(first)
    pins = [owner for owner in shapes_of if owner[0] == "pin"]
    grid = Grid()
    for owner in pins:
        for layer, rect in shapes_of[owner]:
            grid.add(layer, rect, owner)
    for owner in elements:
        for layer, rect in shapes_of[owner]:
            for other in grid.owners(layer, rect):
                graph[owner].add(other)
                graph[other].add(owner)
    return graph


def components_of(graph, vertices):
    vertices = set(vertices)
    seen = set()
    components = []
    for start in sorted(vertices, key=str):
        if start in seen:
            continue
        component = {start}
        seen.add(start)
        queue = [start]
        while queue:
            vertex = queue.pop()
            for other in graph[vertex]:
                if other in vertices and other not in seen:
                    seen.add(other)
                    component.add(other)
                    queue.append(other)
        components.append(component)
    return components


# patch

def read_patch(path):
    moves = []
    created = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields == [""]:
            continue
        if fields[0] == "create_net" and len(fields) == 2:
            created.append(fields[1])
        elif fields[0] == "connect" and len(fields) == 4:
            moves.append((fields[1], fields[2], fields[3]))
        else:
            raise WireError(f"{path}:{number}: cannot read '{line}'")
    return created, moves


def patched_pins(layout, created, moves):
    """Pins of every touched net before and after the patch."""
    before = {}
    after = {}
    for name in created:
        if name in layout.nets:
            raise WireError(f"patch creates net {name}, which the base has")
        before[name] = []
        after[name] = []
    for instance, pin, net in moves:
        key = (instance, pin)
        old = layout.net_of.get(key)
        for name in (old, net):
            if name is None or name in after:
                continue
            if name not in layout.nets:
                raise WireError(f"patch names net {name}, which the base lacks")
            before[name] = list(layout.nets[name]["pins"])
            after[name] = list(layout.nets[name]["pins"])
        if old is not None:
            after[old].remove(key)
        if key in after[net]:
            raise WireError(f"patch connects {instance}/{pin} twice to {net}")
        after[net].append(key)
        layout.net_of[key] = net
    return before, after


def prune_net(geometry, net, before, after):
    """Elements of a net that still join the pins it keeps, and the count dropped.

    The branch to each moved pin is taken off from the pin back towards the
    rest of the net, one element at a time, for as long as the kept pins stay
    joined without it. A wire that only pads the kept net goes with the
    branch where it touches it, so that no wire is left hanging."""
    kept_pins = [pin for pin in before if pin in after]
    lost_pins = [pin for pin in before if pin not in after]
    elements = net["elements"] if net else []
    rule = net["rule"] if net else None
    shapes_of = {("element", index): geometry.element_shapes(element, rule, net["name"])
                 for index, element in enumerate(elements)}
    for pin in kept_pins:
        shapes_of[("pin", pin)] = geometry.pin_shapes(*pin)
    graph = connection_graph(shapes_of)
    # Whether the kept pins stay joined is judged as the router joins wires,
    # at centre lines and via points, since wires that only overlap are
    # opens to its check.
    points_of = {("element", index): geometry.element_points(element) for index, element in enumerate(elements)}
    strict = point_graph(points_of, shapes_of)
    terminals = {("pin", pin) for pin in kept_pins}

    def parts(removed):
        rest = [vertex for vertex in strict if vertex not in removed]
        return sum(1 for component in components_of(strict, rest) if component & terminals)

    lost_grid = Grid()
    for pin in lost_pins:
        for layer, rect in geometry.pin_shapes(*pin):
            lost_grid.add(layer, rect, pin)

    def lands_on_lost(vertex):
        return vertex[0] == "element" and any(lost_grid.owners(layer, rect) for layer, rect in shapes_of[vertex])

    joined = parts(set())
    dropped = set()
    frontier = sorted(vertex for vertex in graph if lands_on_lost(vertex))
    while frontier:
        vertex = frontier.pop(0)
        if vertex in dropped or vertex[0] != "element":
            continue
        if parts(dropped | {vertex}) > joined:
            continue
        dropped.add(vertex)
        frontier.extend(sorted(other for other in graph[vertex] if other not in dropped))

    for vertex in graph:
        if vertex not in dropped and lands_on_lost(vertex):
            raise WireError(f"net {net['name']}: kept wire '{elements[vertex[1]]}' lies on a moved pin")
    kept = [element for index, element in enumerate(elements) if ("element", index) not in dropped]
    return kept, len(elements) - len(kept), kept_pins, lost_pins, joined


# lines of a wiring file that the scratch route acts on
ORDERS = ("route", "anchor", "detach")


def anchor_pin(geometry, kept_pins, gained, rank=0):
    """The kept pin nearest the new ones, or the next ones by rank, which their branch is routed to."""
    def centre(pin):
        shapes = geometry.pin_shapes(*pin)
        return (sum(rect[0] + rect[2] for _, rect in shapes) / (2 * len(shapes)),
                sum(rect[1] + rect[3] for _, rect in shapes) / (2 * len(shapes)))

    targets = [centre(pin) for pin in gained]
    x = sum(point[0] for point in targets) / len(targets)
    y = sum(point[1] for point in targets) / len(targets)
    ordered = sorted(kept_pins, key=lambda pin: (abs(centre(pin)[0] - x) + abs(centre(pin)[1] - y), pin))
    return ordered[min(rank, len(ordered) - 1)]


def read_ranks(path):
    ranks = {}
    if path and pathlib.Path(path).exists():
        for line in pathlib.Path(path).read_text().splitlines():
            if line.strip():
                name, rank = line.split()
                ranks[name] = int(rank)
    return ranks


def bump(arguments):
    """Each touched net that a new routing fault names takes its next anchor pin."""
    ranks = read_ranks(arguments.ranks)
    touched = set(read_wiring(arguments.kept))
    named = set()
    for line in pathlib.Path(arguments.faults).read_text().splitlines():
        named.update(name for name in line.split() if name in touched)
    if not named:
        raise WireError(f"{arguments.faults} names no touched net, so no anchor can change")
    for name in named:
        ranks[name] = ranks.get(name, 0) + 1
    pathlib.Path(arguments.out).write_text("".join(f"{name} {rank}\n" for name, rank in sorted(ranks.items())))
    print(f"eco wires: next anchor for {', '.join(sorted(named))}")


def write_wiring(path, nets):
    lines = []
    for name, elements, notes in nets:
        lines.append(f"net {name}")
        lines.extend(note if note.split()[0] in ORDERS else f"note {note}" for note in notes)
        lines.extend(f"wire {element}" for element in elements)
        lines.append("end")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_wiring(path):
    nets = {}
    name = None
    for line in pathlib.Path(path).read_text().splitlines():
        keyword, _, rest = line.partition(" ")
        if keyword == "net":
            name = rest
            nets[name] = []
        elif keyword == "wire" and name is not None:
            nets[name].append(rest)
        elif keyword == "end":
            name = None
        elif keyword != "note" and keyword not in ORDERS:
            raise WireError(f"{path}: cannot read '{line}'")
    return nets


def pin_name(pin):
    return f"{pin[0]}/{pin[1]}"


def prune(arguments):
    layout = Def(arguments.def_path)
    geometry = Geometry(layout, *read_lefs(arguments.lef))
    created, moves = read_patch(arguments.patch)
    before, after = patched_pins(layout, created, moves)
    ranks = read_ranks(arguments.ranks)
    nets = []
    total_kept = total_dropped = 0
    for name in sorted(before):
        kept, dropped, kept_pins, lost_pins, parts = prune_net(geometry, layout.nets.get(name), before[name], after[name])
        gained = [pin for pin in after[name] if pin not in before[name]]
        if parts > 1:
            raise WireError(f"net {name}: the pins it keeps fall into {parts} parts once the moved pins are off")
        notes = [f"pins {len(kept_pins)} kept, {len(lost_pins)} moved off, {len(gained)} new"]
        notes += [f"moved {pin_name(pin)}" for pin in lost_pins]
        notes += [f"new {pin_name(pin)}" for pin in gained]
        notes.append(f"wires {len(kept)} kept, {dropped} dropped")
        orders = []
        if gained:
            orders.append("route")
        if gained and kept:
            anchor = anchor_pin(geometry, kept_pins, gained, ranks.get(name, 0))
            orders.append(f"anchor {pin_name(anchor)}")
            orders += [f"detach {pin[0]} {pin[1]}" for pin in kept_pins if pin != anchor]
        nets.append((name, kept, notes + orders))
        total_kept += len(kept)
        total_dropped += dropped
        print(f"{name}: {notes[0]}, {notes[-1]}")
    write_wiring(arguments.out, nets)
    print(f"eco wires: {len(nets)} nets, {total_kept} wires kept, {total_dropped} dropped")


def extract(arguments):
    layout = Def(arguments.def_path)
    kept = read_wiring(arguments.kept)
    missing = [name for name in kept if name not in layout.nets]
    if missing:
        raise WireError(f"{arguments.def_path} has no net {missing[0]}")
    nets = []
    added = 0
    for name, elements in kept.items():
        branches = collections.Counter(layout.nets[name]["elements"]) - collections.Counter(elements)
        added += sum(branches.values())
        nets.append((name, elements + list(branches.elements()), []))
    write_wiring(arguments.out, nets)
    print(f"eco wires: {sum(len(item[1]) for item in nets)} wires of {len(nets)} nets, {added} of them new")


def check(arguments):
    base = Def(arguments.def_path)
    eco = Def(arguments.out)
    kept = read_wiring(arguments.kept)
    faults = []
    for name in sorted(set(base.nets) | set(eco.nets)):
        before = base.nets.get(name, {"elements": []})["elements"]
        after = eco.nets.get(name, {"elements": []})["elements"]
        if name in kept:
            missing = collections.Counter(kept[name]) - collections.Counter(after)
            if missing:
                faults.append(f"{name} lost {sum(missing.values())} kept wires, such as '{next(iter(missing))}'")
        elif collections.Counter(before) != collections.Counter(after):
            faults.append(f"{name} was not touched and its wires changed")
    # the touched nets must join all their pins by metal
    geometry = Geometry(eco, *read_lefs(arguments.lef))
    for name in sorted(kept):
        net = eco.nets.get(name)
        if net is None:
            faults.append(f"{name} is missing")
        elif len(net["pins"]) > 1:
            parts = prune_net(geometry, net, net["pins"], net["pins"])[4]
            if parts != 1:
                faults.append(f"{name} falls into {parts} parts")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        raise WireError(f"{len(faults)} nets break the hold on wiring")
    print(f"PASS eco wires: {len(kept)} touched nets keep their kept wires and join their pins, "
          f"the other {len(eco.nets) - len(kept)} nets keep all theirs")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["prune", "extract", "check", "bump"])
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--ranks", help="anchor rank of a net, one 'NET RANK' a line")
    parser.add_argument("--faults", help="nets of new routing faults, for bump")
    parser.add_argument("--patch")
    parser.add_argument("--kept")
    parser.add_argument("out")
    arguments = parser.parse_args()
    if arguments.command == "bump":
        if not (arguments.faults and arguments.kept):
            parser.error("bump needs --faults and --kept")
        bump(arguments)
        return
    if not (arguments.def_path and arguments.lef):
        parser.error(f"{arguments.command} needs --def and --lef")
    if arguments.command == "prune":
        if not arguments.patch:
            parser.error("prune needs --patch")
        prune(arguments)
    elif not arguments.kept:
        parser.error(f"{arguments.command} needs --kept")
    elif arguments.command == "extract":
        extract(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    try:
        main()
    except (WireError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL eco wires: {error}")
        sys.exit(1)
