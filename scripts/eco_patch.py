#!/usr/bin/env python3
"""Build a metal-only ECO patch from a routed base netlist and a changed one.

usage: eco_patch.py --top TOP --base FINAL.v [--base-synth SYNTH.v] --changed CHANGED.v
                    --def BASE.def --lef LEF... --liberty LIB... --out DIR
                    [--skip PATTERN...] [--reach UM] [--tie-pool PATTERN] [--match-by-simulation]
                    [--rectify] [--verify PATCH.tsv]
"""
import argparse
import collections
import fnmatch
import itertools
import math
import pathlib
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402
import eco_logic  # noqa: E402
import eco_rectify  # noqa: E402


class PatchError(Exception):
    pass


CELL_NAME = re.compile(r"^([A-Z][A-Z0-9]*?)x(p?\d+)(p\d+)?[A-Za-z]*_ASAP7_75t_[LRS]$")
SYMMETRIC = re.compile(r"^(AND\d|OR\d|NAND\d|NOR\d|XOR\d|XNOR\d|MAJI?|FA|HA)$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")
SPARE_NAME = re.compile(r"^spare_([A-Za-z0-9]+)_([a-z0-9]+)_(\d+)$")
SPARE_KINDS = {
    "inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2", "aoi21": "AOI21",
    "oai21": "OAI21", "xnor2": "XNOR2", "ao22": "AO22", "dff": "DFF",
}
SCAN_PINS = {"SE", "SI"}


def function_of(master):
    """Cell function without drive strength: INVx2_ASAP7_75t_L gives INV."""
    match = CELL_NAME.match(master)
    if not match:
        return master
    function = match.group(1)
    if function == "CKINVDC":
        return "INV"
    if re.fullmatch(r"HB\d", function):
        return "BUF"
    return function


def register_function(function):
    # a scan flop in functional mode is its plain twin with the same QN
    if function in ("SDFH", "DFFHQN"):
        return "DFF"
    return function


class Design:
    """Drivers and loads of every net bit of a flat netlist."""

    def __init__(self, module, masters, path):
        self.module = module
        self.path = path
        self.masters = masters
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        self.kind = {}
        self.function = {}
        for bit, direction in module.port_bits():
            if direction == "input":
                self.set_driver(bit, ("port", bit))
            elif direction == "output":
                self.loads[bit].append(("port", bit))
            else:
                raise PatchError(f"{path}: inout port {bit} is not handled")
        for left, right in module.assigns:
            self.set_driver(left, ("assign", right))
            self.loads[right].append(("assign", left))
        for name, instance in module.instances.items():
            self.add_instance(name, instance)

    def set_driver(self, net, driver):
        if net in self.driver:
            raise PatchError(f"{self.path}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def add_instance(self, name, instance):
        master = self.masters.get(instance.master)
        if master is None:
            raise PatchError(f"{self.path}: no LEF for {instance.master} of {name}")
        if master["class"] in ("CORE SPACER", "CORE WELLTAP"):
            return
        pins = master["pins"]
        inputs = {}
        outputs = {}
        for pin, nets in instance.pins.items():
            if pin in pins:
                names = [pin]
            else:
                names = [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
            if len(names) != len(nets):
                raise PatchError(f"{self.path}: {name}/{pin} takes {len(nets)} bits")
            for bit, net in zip(names, nets):
                if bit not in pins:
                    raise PatchError(f"{self.path}: {instance.master} has no pin {bit} ({name})")
                direction = pins[bit]["direction"]
                if direction == "OUTPUT":
                    outputs[bit] = net
                    self.set_driver(net, ("pin", name, bit))
                elif direction == "INPUT":
                    inputs[bit] = net
                    self.loads[net].append(("pin", name, bit))
        self.inputs[name] = inputs
        self.outputs[name] = outputs
        function = function_of(instance.master)
        self.function[name] = function
        if master["class"].startswith("BLOCK"):
            self.kind[name] = "macro"
        elif "CLK" in pins:
            self.kind[name] = "register"
        elif function in ("TIELO", "TIEHI"):
            self.kind[name] = "tie"
        elif function == "BUF":
            self.kind[name] = "buffer"
        elif function == "INV":
            self.kind[name] = "inverter"
        else:
            self.kind[name] = "gate"

    def master(self, name):
        return self.module.instances[name].master


class Hasher:
    """Canonical structural hashes of nets, interned as small integers.

    With collapse_pairs, an inverter whose input comes from another inverter
    (buffers between them aside) hashes as that inverter's input, so that the
    inverter pairs that repair puts into the base compare as wires.
    """

    def __init__(self, design, table, collapse_pairs):
        self.design = design
        self.table = table
        self.collapse_pairs = collapse_pairs
        self.memo = {}

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.table)
            self.table[key] = number
        return number

    def source(self, net):
        """The net that a chain of buffers and assigns starts from."""
        seen = set()
        while True:
            driver = self.design.driver.get(net)
            if driver is None or driver[0] == "port":
                return net
            if driver[0] == "assign":
                net = driver[1]
            elif self.design.kind.get(driver[1]) == "buffer":
                net = next(iter(self.design.inputs[driver[1]].values()))
            else:
                return net
            if net in seen:
                raise PatchError(f"{self.design.path}: buffer loop through {net}")
            seen.add(net)

    def driven_by(self, net, kind):
        driver = self.design.driver.get(net)
        if driver and driver[0] == "pin" and self.design.kind[driver[1]] == kind:
            return driver[1]
        return None

    def single_input(self, name):
        return self.source(next(iter(self.design.inputs[name].values())))

    def pair_input(self, net):
        """The input of an inverter pair that ends on net, if there is one."""
        if not self.collapse_pairs:
            return None
        outer = self.driven_by(net, "inverter")
        if outer is None:
            return None
        inner = self.driven_by(self.single_input(outer), "inverter")
        return self.single_input(inner) if inner else None

    def inputs_of(self, net):
        """Nets whose hashes the hash of net needs."""
        pair = self.pair_input(net)
        if pair is not None:
            return [pair]
        driver = self.design.driver.get(net)
        if driver is None or driver[0] != "pin":
            return []
        kind = self.design.kind[driver[1]]
        if kind in ("inverter", "gate"):
            return [self.source(inner) for inner in self.design.inputs[driver[1]].values()]
        return []

    def key(self, net):
        if net in ("1'b0", "1'b1"):
            return ("const", net[-1])
        pair = self.pair_input(net)
        if pair is not None:
            return ("same", self.memo[pair])
        driver = self.design.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        _, name, pin = driver
        kind = self.design.kind[name]
        if kind == "tie":
            return ("const", "0" if self.design.function[name] == "TIELO" else "1")
        if kind in ("register", "macro"):
            return (kind, name, pin)
        return ("gate", self.design.function[name], pin, self.canonical(name))

    def canonical(self, name):
        function = self.design.function[name]
        pins = self.design.inputs[name]
        hashes = {pin: self.memo[self.source(net)] for pin, net in pins.items()}
        if SYMMETRIC.match(function):
            return tuple(sorted(hashes.values()))
        if GROUPED.match(function):
            groups = collections.defaultdict(list)
            for pin, value in hashes.items():
                groups[re.match(r"[A-Z]+", pin).group(0)].append(value)
            return tuple(sorted((len(values), tuple(sorted(values))) for values in groups.values()))
        return tuple(sorted(hashes.items()))

    def hash(self, net):
        """Hash of net, computed without recursion over deep cones."""
        start = self.source(net)
        if start in self.memo:
            return self.memo[start]
        stack = [(start, False)]
        active = set()
        while stack:
            current, ready = stack.pop()
            if current in self.memo:
                continue
            if ready:
                active.discard(current)
                key = self.key(current)
                self.memo[current] = key[1] if key[0] == "same" else self.intern(key)
                continue
            if current in active:
                raise PatchError(f"{self.design.path}: combinational loop through {current}")
            active.add(current)
            stack.append((current, True))
            for inner in self.inputs_of(current):
                inner = self.source(inner)
                if inner not in self.memo:
                    if inner in active:
                        raise PatchError(f"{self.design.path}: combinational loop through {inner}")
                    stack.append((inner, False))
        return self.memo[start]


def endpoints(design, skip):
    """Register and macro input pins and output ports, with the net on each."""
    result = {}
    for name, kind in design.kind.items():
        if kind not in ("register", "macro") or SPARE_NAME.match(name):
            continue
        for pin, net in design.inputs[name].items():
            if kind == "register" and (pin == "CLK" or pin in SCAN_PINS):
                continue
            key = f"{name}/{pin}"
            if not any(fnmatch.fnmatchcase(key, pattern) for pattern in skip):
                result[key] = net
    for bit, direction in design.module.port_bits():
        if direction == "output" and not any(fnmatch.fnmatchcase(bit, pattern) for pattern in skip):
            result[bit] = bit
    return result


class Simulator:
    """Random-pattern values of every net, with the cone leaves as inputs."""

    WIDTH = 4096

    def __init__(self, design, functions, seed_values):
        self.design = design
        self.functions = functions
        self.seed_values = seed_values
        self.values = {}
        self.mask = (1 << self.WIDTH) - 1
        self.compiled = {}

    def leaf(self, key):
        value = self.seed_values.get(key)
        if value is None:
            value = random.Random(repr(key)).getrandbits(self.WIDTH)
            self.seed_values[key] = value
        return value

    def evaluator(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise PatchError(f"no Liberty function for {master}/{pin}")
            text = text.strip()
            if text in ("0", "1"):
                constant = 0 if text == "0" else self.mask
                self.compiled[key] = lambda values: constant
            else:
                expression = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: f"v[{match.group(0)!r}]", text)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                self.compiled[key] = eval(f"lambda v: ({expression})")  # noqa: S307
        return self.compiled[key]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = 0 if current == "1'b0" else self.mask
                stack.pop()
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                self.values[current] = self.leaf(("undriven", current))
                stack.pop()
                continue
            if driver[0] == "port":
                self.values[current] = self.leaf(("port", driver[1]))
                stack.pop()
                continue
            if driver[0] == "assign":
                needed = [driver[1]]
            else:
                name = driver[1]
                kind = self.design.kind[name]
                if kind in ("register", "macro"):
                    self.values[current] = self.leaf((kind, name, driver[2]))
                    stack.pop()
                    continue
                needed = list(self.design.inputs[name].values())
            missing = [inner for inner in needed if inner not in self.values]
            if missing:
                stack.extend(missing)
                if len(stack) > 10 * len(self.design.driver) + 100:
                    raise PatchError(f"{self.design.path}: loop while evaluating {current}")
                continue
            if driver[0] == "assign":
                self.values[current] = self.values[driver[1]]
            else:
                pins = {pin: self.values[inner] for pin, inner in self.design.inputs[name].items()}
                master = self.design.master(name)
                self.values[current] = self.evaluator(master, driver[2])(pins) & self.mask
            stack.pop()
        return self.values[net]


class Gate:
    """A gate of the changed netlist that the patch must build on a spare."""

    def __init__(self, number, source, function, master, output_pin):
        self.number = number
        self.source = source
        self.function = function
        self.master = master
        self.output_pin = output_pin
        self.inputs = {}
        self.spare = None
        self.net = None
        self.clock = None


class Patch:
    def __init__(self, base, synth, changed, table):
        self.base = base
        self.synth = synth
        self.changed = changed
        self.base_hash = Hasher(base, table, collapse_pairs=True)
        self.synth_hash = Hasher(synth, table, collapse_pairs=False) if synth else None
        self.changed_hash = Hasher(changed, table, collapse_pairs=False)
        self.base_index = collections.defaultdict(list)
        self.gates = {}
        self.by_hash = {}
        self.reused = {}
        self.by_simulation = False
        self.signature_index = None

    def index_base(self):
        for net, driver in self.base.driver.items():
            if driver[0] != "assign":
                self.base_index[self.base_hash.hash(net)].append(net)
        self.synth_index = collections.defaultdict(list)
        if self.synth:
            for net, driver in self.synth.driver.items():
                if driver[0] != "assign":
                    self.synth_index[self.synth_hash.hash(net)].append(net)

    def compare(self, skip):
        base_points = endpoints(self.base, skip)
        changed_points = endpoints(self.changed, skip)
        synth_points = endpoints(self.synth, skip) if self.synth else {}
        result = {"same": [], "restructured": [], "simulated": [], "changed": [], "new": [], "removed": []}
        for key, net in sorted(changed_points.items()):
            if key not in base_points:
                result["new"].append(key)
                continue
            value = self.changed_hash.hash(net)
            if value == self.base_hash.hash(base_points[key]):
                result["same"].append(key)
            elif key in synth_points and value == self.synth_hash.hash(synth_points[key]):
                result["restructured"].append(key)
            elif (self.by_simulation and self.base_simulator.value(base_points[key])
                    == self.changed_simulator.value(net)):
                result["simulated"].append(key)
            else:
                result["changed"].append(key)
        result["removed"] = sorted(set(base_points) - set(changed_points))
        self.base_points = base_points
        self.changed_points = changed_points
        return result

    def copies(self, net):
        """Base nets that carry the same function as net, through buffers or inverter pairs."""
        value = self.base_hash.hash(net)
        moving = getattr(self, "moving", set())
        nets = [other for other in self.base_index.get(value, [])
                if other == net or (self.base.driver.get(other, ("",))[0] == "pin" and other not in moving)]
        return sorted(set(nets) | {net})

    def realize(self, net):
        """A base net or a patch gate that gives the function of a changed-netlist net."""
        value = self.changed_hash.hash(net)
        if value in self.base_index:
            return ("base", self.base_index[value])
        if value in self.by_hash:
            return ("gate", self.by_hash[value])
        named = self.functional_match(net)
        if named:
            self.reused[net] = (named, "name")
            return ("base", [named])
        if self.by_simulation:
            nets = self.simulation_match(net)
            if nets:
                self.reused[net] = (nets[0], "simulation")
                return ("base", nets)
        source = self.changed_hash.source(net)
        if source in ("1'b0", "1'b1") or self.changed.driver.get(source) is None:
            if source == "1'b0":
                return ("const", "0")
            raise PatchError(f"changed netlist: net {source} has no driver, and no base net has its function")
        driver = self.changed.driver[source]
        if driver[0] == "port":
            raise PatchError(f"changed netlist: port {driver[1]} is not in the base")
        _, name, pin = driver
        kind = self.changed.kind[name]
        master = self.changed.master(name)
        if kind == "tie":
            if self.changed.function[name] == "TIELO":
                return ("const", "0")
            raise PatchError(f"changed netlist: tie-high {name} has no base net of its value")
        if kind == "macro":
            raise PatchError(f"changed netlist: macro {name} is not in the base")
        function = register_function(self.changed.function[name]) if kind == "register" else self.changed.function[name]
        gate = Gate(len(self.gates), name, function, master, pin)
        self.gates[gate.number] = gate
        self.by_hash[value] = gate.number
        if kind == "register":
            gate.clock = self.changed.inputs[name].get("CLK")
            for input_pin, inner in self.changed.inputs[name].items():
                if input_pin not in ("CLK",) and input_pin not in SCAN_PINS:
                    gate.inputs[input_pin] = self.realize(inner)
        else:
            for input_pin, inner in self.changed.inputs[name].items():
                gate.inputs[input_pin] = self.realize(inner)
        return ("gate", gate.number)

    def simulation_match(self, net):
        """Base nets whose values equal those of a changed-netlist net on every pattern.

        Values that are nearly constant say little, since a wide AND or a
        decoder is 0 on almost every random pattern, so they match nothing.
        """
        if self.signature_index is None:
            self.signature_index = collections.defaultdict(list)
            for name, driver in self.base.driver.items():
                if driver[0] != "assign":
                    self.signature_index[self.base_simulator.value(name)].append(name)
        value = self.changed_simulator.value(net)
        ones = bin(value).count("1")
        if min(ones, Simulator.WIDTH - ones) < Simulator.WIDTH // 16:
            return None
        return self.signature_index.get(value)

    def functional_match(self, net):
        """A base net that the base synthesis names alike and that simulates alike.

        Repair restructures some cones of the base, so that their hashes no
        longer match the synthesized netlist's; the net names survive it.
        """
        if not self.synth:
            return None
        value = self.changed_hash.hash(net)
        for name in self.synth_index.get(value, []):
            if (name in self.base.driver
                    and self.base_simulator.value(name) == self.changed_simulator.value(net)):
                return name
        return None


def spare_cells(design, units, components, masters):
    """Spare cells of a design: kind, group, centre in microns, and whether all
    their inputs are tied low and no output has a net."""
    spares = {}
    for name, kind in design.kind.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in SPARE_KINDS:
            continue
        group = match.group(1)
        inputs = design.inputs[name]
        free = all(tied_low(design, net) for pin, net in inputs.items() if pin != "CLK") and not design.outputs[name]
        if name not in components or components[name][1] is None:
            raise PatchError(f"spare {name} is not placed in the base DEF")
        master, x, y, _ = components[name]
        size = masters[master]
        centre = (x / units + size["width"] / 2, y / units + size["height"] / 2)
        spares[name] = {"kind": match.group(2), "function": SPARE_KINDS[match.group(2)], "group": group,
                        "region": region_of(group), "master": master, "centre": centre, "free": free}
    return spares


def tied_low(design, net):
    """Whether a tie-low cell drives the net, through buffers if repair put any in."""
    for _ in range(100):
        driver = design.driver.get(net)
        if driver is None or driver[0] != "pin":
            return False
        name = driver[1]
        if design.kind[name] == "tie":
            return design.function[name] == "TIELO"
        if design.kind[name] != "buffer":
            return False
        net = next(iter(design.inputs[name].values()))
    return False


def region_of(group):
    stem = re.sub(r"\d+$", "", group)
    return stem if len(stem) > 1 else group


def clock_root(design, net):
    """The cell or port that starts a clock net, its inversion parity, and whether a gate lies between."""
    parity = 0
    for _ in range(1000):
        driver = design.driver.get(net)
        if driver is None or driver[0] == "port":
            return (net, parity, False)
        if driver[0] == "assign":
            net = driver[1]
            continue
        name = driver[1]
        kind = design.kind[name]
        if kind in ("buffer", "inverter"):
            parity ^= kind == "inverter"
            net = next(iter(design.inputs[name].values()))
            continue
        return (f"{name}/{driver[2]}", parity, kind == "register")
    raise PatchError(f"{design.path}: clock net {net} runs in a loop")


def distance(first, second):
    return math.hypot(first[0] - second[0], first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


class Places:
    """Centres of base instances and ports, in microns."""

    def __init__(self, design, units, components, pins, masters):
        self.design = design
        self.units = units
        self.components = components
        self.pins = pins
        self.masters = masters

    def instance(self, name):
        if name not in self.components or self.components[name][1] is None:
            raise PatchError(f"{name} is not placed in the base DEF")
        master, x, y, _ = self.components[name]
        size = self.masters[master]
        return (x / self.units + size["width"] / 2, y / self.units + size["height"] / 2)

    def port(self, name):
        if name not in self.pins:
            raise PatchError(f"port {name} is not placed in the base DEF")
        x, y = self.pins[name]
        return (x / self.units, y / self.units)

    def driver(self, net):
        driver = self.design.driver.get(net)
        if driver is None:
            raise PatchError(f"base net {net} has no driver")
        if driver[0] == "port":
            return self.port(driver[1])
        if driver[0] == "assign":
            return self.driver(driver[1])
        return self.instance(driver[1])

    def endpoint(self, key):
        if "/" in key:
            return self.instance(key.rsplit("/", 1)[0])
        return self.port(key)

    def nearest(self, nets, point):
        return min(nets, key=lambda net: (distance(self.driver(net), point), net))


def reconnection_point(design, key):
    """Where a changed endpoint takes its new net: the input of the single-load
    buffers in front of it, so that hold buffers stay on the path."""
    if "/" in key:
        name, pin = key.rsplit("/", 1)
        net = design.inputs[name][pin]
    else:
        name, pin, net = None, None, key
    while True:
        driver = design.driver.get(net)
        if (driver is None or driver[0] != "pin" or design.kind[driver[1]] != "buffer"
                or len(design.loads[net]) != 1):
            break
        name = driver[1]
        pin = next(iter(design.inputs[name]))
        net = design.inputs[name][pin]
    return name, pin, net


def map_gates(patch, spares, places, reach, base):
    """Put every patch gate on the nearest free spare of its function."""
    taken = set()
    loads = collections.defaultdict(list)
    for gate in patch.gates.values():
        for source in gate.inputs.values():
            if source[0] == "gate":
                loads[source[1]].append(("gate", gate.number))
    for key, (_, _, _, source) in patch.endpoint_moves.items():
        if source[0] == "gate":
            loads[source[1]].append(("endpoint", key))

    def anchors(gate):
        points = []
        copies = []
        for source in gate.inputs.values():
            if source[0] == "base" and len(source[1]) > 1:
                copies.append(source[1])
            elif source[0] == "base":
                points.append(places.driver(source[1][0]))
            elif source[0] == "gate" and patch.gates[source[1]].spare:
                points.append(spares[patch.gates[source[1]].spare]["centre"])
        for kind, value in loads[gate.number]:
            if kind == "endpoint":
                points.append(places.endpoint(value))
            elif patch.gates[value].spare:
                points.append(spares[patch.gates[value].spare]["centre"])
        # a net with buffered copies counts where its copy is nearest to the rest
        for nets in copies:
            drivers = [places.driver(net) for net in nets]
            if points:
                middle = centroid(points)
                points.append(min(drivers, key=lambda point: distance(point, middle)))
            else:
                points.append(centroid(drivers))
        return points

    waiting = sorted(number for number, gate in patch.gates.items() if not hasattr(gate, "driver_of"))
    while waiting:
        ranked = sorted(waiting, key=lambda number: (-len(anchors(patch.gates[number])), number))
        gate = patch.gates[ranked[0]]
        points = anchors(gate)
        if not points:
            raise PatchError(f"patch gate {gate.source} connects to nothing placed")
        target = centroid(points)
        candidates = [name for name, spare in spares.items()
                      if spare["free"] and name not in taken and spare["function"] == gate.function]
        if gate.function == "DFF":
            candidates = [name for name in candidates if fits_clock(patch, gate, name, base)]
        kind = next((kind for kind, function in SPARE_KINDS.items() if function == gate.function), None)
        if kind is None:
            raise PatchError(f"no spare kind has the function {gate.function}, which {gate.source} "
                             f"({gate.master}) needs")
        if not candidates:
            raise PatchError(f"no free spare of function {gate.function} is left for {gate.source}")
        best = min(candidates, key=lambda name: (distance(spares[name]["centre"], target), name))
        gap = distance(spares[best]["centre"], target)
        # flops are few and tied to their clock, so they take the nearest on it wherever it is
        if gap > reach and gate.function != "DFF":
            raise PatchError(f"no free spare of function {gate.function} within {reach:g} um of "
                             f"({target[0]:.1f}, {target[1]:.1f}) for {gate.source}; the nearest, {best}, "
                             f"is {gap:.1f} um away")
        missing = [pin for pin in list(gate.inputs) + [gate.output_pin]
                   if pin not in places.masters[spares[best]["master"]]["pins"]]
        if missing:
            raise PatchError(f"spare {best} ({spares[best]['master']}) has no pin {', '.join(missing)} "
                             f"that {gate.source} ({gate.master}) uses")
        gate.spare = best
        gate.target = target
        gate.gap = gap
        taken.add(best)
        waiting.remove(gate.number)
    for gate in patch.gates.values():
        if hasattr(gate, "driver_of"):
            flop = patch.gates[gate.driver_of].spare
            gate.spare = patch.drivers[flop]
            gate.pinned = True
            gate.gap = distance(spares[gate.spare]["centre"], spares[flop]["centre"])


def fits_clock(patch, gate, spare, base):
    root, parity, gated = clock_root(patch.changed, gate.clock)
    if gated:
        raise PatchError(f"new register {gate.source} has a gated clock ({root}); spare flops "
                         f"sit on ungated clocks")
    spare_root = clock_root(base, base.inputs[spare]["CLK"])
    return spare_root[:2] == (root, parity)


def plan(patch, comparison):
    """The patch sources of every changed endpoint, at its reconnection point."""
    patch.endpoint_moves = {}
    for key in comparison["changed"]:
        source = patch.realize(patch.changed_points[key])
        name, pin, old = reconnection_point(patch.base, key)
        if name is None:
            raise PatchError(f"output port {key} has no buffer in front of it to take the new net")
        patch.endpoint_moves[key] = (name, pin, old, source)


def connections(patch, places, spares):
    """Rows of the patch file: new nets first, then every pin that moves."""
    taken = set(patch.base.driver) | set(patch.base.loads)
    rows = []
    for gate in sorted(patch.gates.values(), key=lambda gate: gate.number):
        name = f"eco_net_{gate.number}"
        while name in taken:
            name += "_"
        gate.net = name
        rows.append(("create_net", name))
    for gate in sorted(patch.gates.values(), key=lambda gate: gate.number):
        centre = spares[gate.spare]["centre"]
        for pin, source in sorted(gate.inputs.items()):
            if source[0] == "const":
                continue
            net = patch.gates[source[1]].net if source[0] == "gate" else places.nearest(source[1], centre)
            rows.append(("connect", gate.spare, pin, net))
        rows.append(("connect", gate.spare, gate.output_pin, gate.net))
    for key, (name, pin, old, source) in sorted(patch.endpoint_moves.items()):
        if source[0] == "const":
            raise PatchError(f"endpoint {key} becomes a constant, which the patch does not tie")
        point = places.instance(name)
        net = patch.gates[source[1]].net if source[0] == "gate" else places.nearest(source[1], point)
        if net == old:
            raise PatchError(f"endpoint {key} already reads its new function on {net}")
        rows.append(("connect", name, pin, net))
    return rows


def apply_rows(design, rows):
    """Make the base design take the patch, for the simulation that checks it."""
    for row in rows:
        if row[0] != "connect":
            continue
        _, name, pin, net = row
        direction = design.masters[design.master(name)]["pins"][pin]["direction"]
        if direction == "OUTPUT":
            old = design.outputs[name].get(pin)
            if old is not None:
                del design.driver[old]
            design.outputs[name][pin] = net
            design.driver[net] = ("pin", name, pin)
        else:
            old = design.inputs[name].get(pin)
            if old is not None and ("pin", name, pin) in design.loads[old]:
                design.loads[old].remove(("pin", name, pin))
            design.inputs[name][pin] = net
            design.loads[net].append(("pin", name, pin))


def check_by_simulation(base, changed, functions, seeds, compare_points, register_names):
    """Every endpoint of the patched base against the changed netlist, on random patterns."""
    for spare, register in register_names.items():
        seeds[("register", spare, "QN")] = seeds.setdefault(
            ("register", register, "QN"), random.Random(register).getrandbits(Simulator.WIDTH))
    base_simulator = Simulator(base, functions, seeds)
    changed_simulator = Simulator(changed, functions, seeds)
    failed = []
    for key, (base_net, changed_net) in sorted(compare_points.items()):
        if base_simulator.value(base_net) != changed_simulator.value(changed_net):
            failed.append(key)
    return failed


def write_summary(path, comparison, patch, spares, rows, failed, compared):
    lines = []
    counts = {key: len(value) for key, value in comparison.items()}
    lines.append("endpoints")
    lines.append(f"  compared                         {sum(counts.get(key, 0) for key in ('same', 'restructured', 'simulated', 'ties', 'changed'))}")
    lines.append(f"  same cone as the base            {counts['same']}")
    lines.append(f"  same cone as the base synthesis  {counts['restructured']}")
    lines.append(f"  equal in simulation alone        {counts['simulated']}")
    if "ties" in counts:
        lines.append(f"  proved equal after tie moves     {counts['ties']}")
    lines.append(f"  changed                          {counts['changed']}")
    lines.append(f"  only in the changed netlist      {counts['new']}")
    lines.append(f"  only in the base                 {counts['removed']}")
    lines.append("")
    lines.extend(tie_summary(patch))
    lines.append("changed endpoints (endpoint, reconnected pin, old net, new net)")
    new_nets = {(row[1], row[2]): row[3] for row in rows if row[0] == "connect"}
    for key, (name, pin, old, _) in sorted(patch.endpoint_moves.items()):
        lines.append(f"  {key}  {name}/{pin}  {old}  {new_nets[(name, pin)]}")
    lines.append("")
    lines.append("patch gates (changed-netlist cell, function, spare, centre um, um from the centroid, output net)")
    for gate in sorted(patch.gates.values(), key=lambda gate: gate.number):
        x, y = spares[gate.spare]["centre"]
        lines.append(f"  {gate.source}  {gate.function}  {gate.spare}  ({x:.3f}, {y:.3f})  {gate.gap:.1f}  {gate.net}")
    if comparison["simulated"]:
        lines.append("")
        lines.append(f"endpoints equal in simulation alone, left to sign-off's equivalence check "
                     f"({len(comparison['simulated'])})")
        for key in comparison["simulated"]:
            lines.append(f"  {key}")
    if patch.reused:
        lines.append("")
        lines.append("base nets taken by function (changed-netlist net, base net, found by)")
        for net, (named, how) in sorted(patch.reused.items()):
            lines.append(f"  {net}  {named}  {how}")
    lines.append("")
    used = {gate.spare for gate in patch.gates.values()}
    lines.append("free spares by kind, before and after")
    for kind in SPARE_KINDS:
        before = sum(1 for spare in spares.values() if spare["kind"] == kind and spare["free"])
        after = before - sum(1 for name in used if spares[name]["kind"] == kind)
        lines.append(f"  {kind:6s} {before:4d} {after:4d}")
    lines.append("")
    if failed:
        lines.append(f"simulation: {len(failed)} of {compared} endpoints differ, such as {', '.join(failed[:5])}")
    else:
        lines.append(f"simulation: all {compared} endpoints agree on {Simulator.WIDTH} random patterns")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


class TieMove:
    """A tie cell that flips between high and low, and the tie whose net takes its loads."""

    def __init__(self, name, old, new, net, pins, source, target, gap):
        self.name = name
        self.old = old
        self.new = new
        self.net = net
        self.pins = pins
        self.source = source
        self.target = target
        self.gap = gap

    def rows(self):
        return [("connect", instance, pin, self.target) for instance, pin in self.pins]


TIES = ("TIEHI", "TIELO")


def flipped_ties(base, changed):
    """Base tie cells that keep their name in the changed netlist with the other value."""
    return sorted(name for name, function in base.function.items()
                  if function in TIES and changed.function.get(name) in TIES and changed.function[name] != function)


def tie_loads(base, synth, name):
    """The output net and load pins of a base tie cell.

    Layout repair hands some loads of a tie to copies of it, which the base
    synthesis lacks, so a load of the synthesized tie that now reads such a
    copy moves with the rest.
    """
    net = next(iter(base.outputs[name].values()), None)
    pins = set()
    for load in base.loads.get(net, []) if net else []:
        if load[0] != "pin":
            raise PatchError(f"tie {name} drives {load[0]} {load[1]}, which only a cell pin can leave")
        pins.add(load[1:])
    if synth is not None and name in synth.outputs:
        for synth_net in synth.outputs[name].values():
            for load in synth.loads.get(synth_net, []):
                if load[0] != "pin":
                    raise PatchError(f"tie {name} drives {load[0]} {load[1]} in the base synthesis")
                instance, pin = load[1:]
                now = base.inputs.get(instance, {}).get(pin)
                driver = base.driver.get(now) if now else None
                if driver is None or driver[0] != "pin" or base.kind[driver[1]] != "tie":
                    raise PatchError(f"{instance}/{pin}, a load of {name} in the base synthesis, reads no tie "
                                     f"in the routed base")
                if driver[1] == name or (driver[1] not in synth.kind and base.function[driver[1]] == base.function[name]):
                    pins.add((instance, pin))
    return net, sorted(pins)


def tie_moves(base, synth, changed, flips, pool, places):
    """Loads of each flipped tie onto the net of the nearest pool tie of its new value."""
    if flips and not pool:
        raise PatchError(f"{flips[0]} turns from {base.function[flips[0]]} to {changed.function[flips[0]]}, "
                         f"and no --tie-pool names the ties that may take its loads")
    moves = []
    for name in flips:
        old, new = base.function[name], changed.function[name]
        net, pins = tie_loads(base, synth, name)
        candidates = sorted(other for other, function in base.function.items()
                            if function == new and fnmatch.fnmatchcase(other, pool) and base.outputs[other])
        if not candidates:
            raise PatchError(f"{name} turns from {old} to {new}, and the base has no {new} cell among {pool} "
                             f"whose net could take its loads")
        if not pins:
            moves.append(TieMove(name, old, new, net, [], None, None, 0.0))
            continue
        middle = centroid([places.instance(instance) for instance, _ in pins])
        source = min(candidates, key=lambda other: (distance(places.instance(other), middle), other))
        target = next(iter(base.outputs[source].values()))
        moves.append(TieMove(name, old, new, net, pins, source, target, distance(places.instance(source), middle)))
    return moves


def fanout_endpoints(design, pins, skip):
    """Endpoints that a set of input pins reaches through gates."""
    keys = set(endpoints(design, skip))
    reached = set()
    seen = set()
    stack = []

    def visit(kind, name, pin=None):
        if kind == "port":
            if name in keys:
                reached.add(name)
        elif kind == "assign":
            stack.append(name)
        elif design.kind[name] in ("register", "macro"):
            if f"{name}/{pin}" in keys:
                reached.add(f"{name}/{pin}")
        else:
            stack.extend(design.outputs[name].values())

    for instance, pin in pins:
        visit("pin", instance, pin)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in design.loads.get(net, []):
            visit(*load)
    return reached


def tie_targets(base, changed, flips, rows, skip):
    """Endpoints that the flipped ties reach in the changed netlist or their moved pins in the base."""
    moved = [(row[1], row[2]) for row in rows if row[0] == "connect"]
    reached = fanout_endpoints(base, moved, skip)
    for name in flips:
        for net in changed.outputs[name].values():
            reached |= fanout_endpoints(changed, [load[1:] for load in changed.loads.get(net, []) if load[0] == "pin"],
                                        skip)
    return sorted(reached & set(endpoints(base, skip)) & set(endpoints(changed, skip)))


def prove_targets(patch, functions, keys, skip, work):
    """Endpoints at which the patched base differs from the changed netlist by proof, and those left undecided."""
    base_points = endpoints(patch.base, skip)
    changed_points = endpoints(patch.changed, skip)
    rectifier = eco_rectify.Rectifier(patch, functions, 60, work, print)
    verdicts = rectifier.prove_equal([(key, base_points[key], changed_points[key]) for key in keys])
    differ = sorted(key for key, verdict in verdicts.items() if verdict is False)
    undecided = sorted(key for key, verdict in verdicts.items() if verdict is None)
    return differ, undecided


def check_tie_proof(patch, functions, skip, work):
    """The proof at the tie targets, which must find every one equal."""
    keys = patch.tie_targets
    differ, undecided = prove_targets(patch, functions, keys, skip, work)
    if undecided:
        raise PatchError(f"the proof at {len(undecided)} of {len(keys)} endpoints that the tie moves reach was "
                         f"undecided, such as {', '.join(undecided[:3])}")
    if differ:
        raise PatchError(f"the patched base differs from the changed netlist by proof at {len(differ)} of "
                         f"{len(keys)} endpoints that the tie moves reach, such as {', '.join(differ[:3])}")
    print(f"tie moves: the patched base equals the changed netlist by proof at all {len(keys)} endpoints they reach")


def tie_summary(patch):
    if not patch.tie_moves:
        return []
    lines = ["tie moves (tie, base master, changed master, old net, tie whose net takes the loads, "
             "its net, um from the loads)"]
    for move in patch.tie_moves:
        if move.source is None:
            lines.append(f"  {move.name}  {move.old}  {move.new}  {move.net}  no loads")
            continue
        lines.append(f"  {move.name}  {move.old}  {move.new}  {move.net}  {move.source}  {move.target}  {move.gap:.1f}")
        for instance, pin in move.pins:
            lines.append(f"    {instance}/{pin}")
    lines.append("")
    lines.append(f"endpoints that the tie moves reach, proved equal ({len(patch.tie_targets)})")
    lines.extend(f"  {key}" for key in patch.tie_targets)
    lines.append("")
    return lines


def read_rows(path):
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = tuple(line.split("\t"))
        if not ((fields[0] == "create_net" and len(fields) == 2) or (fields[0] == "connect" and len(fields) == 4)):
            raise PatchError(f"{path}:{number}: cannot read '{line}'")
        rows.append(fields)
    return rows


def verify(arguments, patch, functions, seeds, flips):
    """Simulate a given patch file on the base against the changed netlist, and prove it where ties flip."""
    rows = read_rows(arguments.verify)
    base = patch.base
    for row in rows:
        if row[0] == "connect" and row[1] not in base.inputs:
            raise PatchError(f"{arguments.verify}: no instance {row[1]} in the base")
    apply_rows(base, rows)
    if flips:
        patch.tie_targets = tie_targets(base, patch.changed, flips, rows, arguments.skip)
        check_tie_proof(patch, functions, arguments.skip, arguments.work or str(pathlib.Path(arguments.verify).parent))
    base_points = endpoints(base, arguments.skip)
    compare_points = {key: (base_points[key], net) for key, net in patch.changed_points.items() if key in base_points}
    failed = check_by_simulation(base, patch.changed, functions, seeds, compare_points, {})
    if failed:
        raise PatchError(f"the patched base differs from the changed netlist at {len(failed)} endpoints, "
                         f"such as {', '.join(failed[:5])}")
    print(f"PASS eco patch check: {len(compare_points)} endpoints agree in simulation")

WEAK_SPAN = 50.0
STRONG_SPAN = 100.0
SPARE_COSTS = {"INV": 1.0, "NAND2": 1.2, "AO22": 2.5, "OAI21": 2.5, "XNOR2": 2.5, "AOI21": 4.0, "NOR2": 4.0}


def patch_span(patch, spares, places):
    """Half-perimeters of the patch's nets, from the spares and the base pins they join."""
    points = collections.defaultdict(list)
    for gate in patch.gates.values():
        centre = spares[gate.spare]["centre"]
        points[("gate", gate.number)].append(centre)
        for source in gate.inputs.values():
            if source[0] == "gate":
                points[source].append(centre)
            elif source[0] == "base":
                points[("base", tuple(source[1]))].append(centre)
    for key, (name, pin, old, source) in patch.endpoint_moves.items():
        if source[0] == "gate":
            points[source].append(places.instance(name))
    total = 0.0
    for key, found in points.items():
        if key[0] == "base":
            drivers = [places.driver(net) for net in key[1]]
            middle = centroid(found)
            found = found + [min(drivers, key=lambda point: distance(point, middle))]
        xs = [point[0] for point in found]
        ys = [point[1] for point in found]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        # a spare flop's output is weak, and a long net from it breaks the slew limit
        weak = key[0] == "gate" and patch.gates[key[1]].function == "DFF"
        limit = WEAK_SPAN if weak else STRONG_SPAN
        total += span + 4 * max(0.0, span - limit)
    return total


def improve_places(patch, spares, places):
    """Moves and swaps of patch cells between spares of their kind while the spans shrink."""
    by_function = collections.defaultdict(list)
    for name, spare in sorted(spares.items()):
        if spare["free"]:
            by_function[spare["function"]].append(name)
    holder = {gate.spare: gate for gate in patch.gates.values()}
    fits = {}
    score = patch_span(patch, spares, places)
    improved = True
    while improved:
        improved = False
        for gate in sorted(patch.gates.values(), key=lambda gate: gate.number):
            if getattr(gate, "pinned", False):
                continue
            for candidate in by_function[gate.function]:
                if candidate == gate.spare:
                    continue
                other = holder.get(candidate)
                if other is not None and getattr(other, "pinned", False):
                    continue
                if gate.function == "DFF":
                    pairs = [(gate, candidate)] + ([(other, gate.spare)] if other else [])
                    if not all(fits.setdefault((item.number, spare), fits_clock(patch, item, spare, patch.base))
                               for item, spare in pairs):
                        continue
                old = gate.spare
                gate.spare = candidate
                if other:
                    other.spare = old
                trial = patch_span(patch, spares, places)
                if trial < score - 0.01:
                    score = trial
                    holder.pop(old, None)
                    holder[candidate] = gate
                    if other:
                        holder[old] = other
                    improved = True
                else:
                    gate.spare = old
                    if other:
                        other.spare = candidate
    for gate in patch.gates.values():
        points = []
        for source in gate.inputs.values():
            if source[0] == "gate":
                points.append(spares[patch.gates[source[1]].spare]["centre"])
            elif source[0] == "base":
                points.append(places.nearest(source[1], spares[gate.spare]["centre"]) and
                              min((places.driver(net) for net in source[1]),
                                  key=lambda point: distance(point, spares[gate.spare]["centre"])))
        gate.gap = distance(spares[gate.spare]["centre"], centroid(points)) if points else 0.0
    return score


def drive_far_loads(patch, spares, places):
    """An inverter pair beside each new flop drives those of its loads that lie far from it."""
    taken = {gate.spare for gate in patch.gates.values()}
    added = 0
    for flop in sorted([gate for gate in patch.gates.values() if gate.function == "DFF"], key=lambda gate: gate.number):
        home = spares[flop.spare]["centre"]
        far = []
        for gate in patch.gates.values():
            for pin, source in gate.inputs.items():
                if source == ("gate", flop.number) and distance(spares[gate.spare]["centre"], home) > WEAK_SPAN / 2:
                    far.append((gate, pin))
        for key, (name, pin, old, source) in patch.endpoint_moves.items():
            if source == ("gate", flop.number) and distance(places.instance(name), home) > WEAK_SPAN / 2:
                raise PatchError(f"{key} reads new flop {flop.source} from {name}, far from it")
        if not far:
            continue
        reserved = [name for name in patch.reserved.get(flop.spare, []) if name not in taken]
        free = reserved + sorted((name for name, spare in spares.items()
                                  if spare["free"] and spare["function"] == "INV" and name not in taken
                                  and name not in reserved),
                                 key=lambda name: (distance(spares[name]["centre"], home), name))
        if len(free) < 2:
            raise PatchError(f"no two free inverters left to drive the far loads of {flop.source}")
        source = ("gate", flop.number)
        for index, spare in enumerate(free[:2]):
            gate = Gate(len(patch.gates), f"{flop.source}#drive{index}", "INV", eco_logic.SPARE_GATES["INV"][0], "Y")
            gate.inputs = {"A": source}
            gate.spare = spare
            gate.pinned = True
            gate.gap = distance(spares[spare]["centre"], home)
            taken.add(spare)
            patch.gates[gate.number] = gate
            source = ("gate", gate.number)
            added += 1
        for gate, pin in far:
            gate.inputs[pin] = source
    return added


def build_rectified(patch, designs, costs, work):
    """Patch gates for every target from its table, mapped onto the spare kinds in costs."""
    patch.gates = {}
    patch.endpoint_moves = {}
    registers = {}
    for key, (target, support, ones, dont_cares) in designs.items():
        if target.register:
            gate = Gate(len(patch.gates), target.register, "DFF", patch.changed.master(target.register), "QN")
            gate.clock = target.clock
            patch.gates[gate.number] = gate
            registers[target.register] = gate.number
    leaf_register = {}
    drive = {}
    for register in registers:
        leaf_register[patch.rectifier.leaves.name(("register", register, "QN"))] = register
        gate = Gate(len(patch.gates), f"{register}#drive", "INV", eco_logic.SPARE_GATES["INV"][0], "Y")
        gate.inputs = {"A": ("gate", registers[register])}
        gate.driver_of = registers[register]
        patch.gates[gate.number] = gate
        drive[register] = gate.number
    shared = {}
    patch.tables = {}
    for key, (target, support, ones, dont_cares) in sorted(designs.items()):
        # a new flop's output enters through its inverter, so its column of the table is flipped
        flip = sum(1 << index for index, item in enumerate(support) if item[0] == "new")
        ones = [minterm ^ flip for minterm in ones]
        dont_cares = [minterm ^ flip for minterm in dont_cares]
        inputs = [f"s{index}" for index in range(len(support))]
        gates, output = eco_logic.map_function(inputs, ones, dont_cares, costs, work)
        eco_logic.check_mapping(gates, output, inputs, set(ones), set(dont_cares))
        decomposed = xor_split(inputs, ones, dont_cares, costs, work)
        if decomposed is not None and len(decomposed[0]) < len(gates):
            gates, output = decomposed
        structure = cone_structure(patch, target, support)
        if structure is not None:
            try:
                other = eco_logic.map_function(inputs, ones, dont_cares, costs, work, structure=structure)
                eco_logic.check_mapping(*other, inputs, set(ones), set(dont_cares))
                if len(other[0]) < len(gates):
                    gates, output = other
            except eco_logic.LogicError:
                pass
        local = []

        def source(value):
            if isinstance(value, int):
                return ("gate", local[value])
            if isinstance(value, tuple):
                return ("const", str(value[1]))
            kind, item = support[int(value[1:])]
            if kind == "base":
                return ("base", patch.copies(item))
            return ("gate", drive[leaf_register[item]])

        for kind, pins in gates:
            inputs_of = {pin: source(value) for pin, value in pins.items()}
            signature = (kind, tuple(sorted((pin, repr(value)) for pin, value in inputs_of.items())))
            if signature in shared:
                local.append(shared[signature])
                continue
            gate = Gate(len(patch.gates), f"{key}#{len(local)}", kind, eco_logic.SPARE_GATES[kind][0], "Y")
            gate.inputs = inputs_of
            patch.gates[gate.number] = gate
            shared[signature] = gate.number
            local.append(gate.number)
        result = source(output)
        if result[0] == "const":
            raise PatchError(f"{key} becomes the constant {result[1]}, which the patch does not tie")
        pairs = patch.delay_pairs.get(key, 0)
        for index in range(2 * pairs):
            gate = Gate(len(patch.gates), f"{key}#delay{index}", "INV", eco_logic.SPARE_GATES["INV"][0], "Y")
            gate.inputs = {"A": result}
            patch.gates[gate.number] = gate
            result = ("gate", gate.number)
        patch.tables[key] = (support, ones, dont_cares, len(gates) + 2 * pairs)
        if target.register:
            patch.gates[registers[target.register]].inputs["D"] = result
        elif ("base", target.old) in support and "/" in key:
            name, pin = key.rsplit("/", 1)
            patch.endpoint_moves[key] = (name, pin, target.old, result)
        else:
            name, pin, old = reconnection_point(patch.base, key)
            if name is None:
                raise PatchError(f"output port {key} has no buffer in front of it to take the new net")
            patch.endpoint_moves[key] = (name, pin, old, result)


def xor_split(inputs, ones, dont_cares, costs, work):
    """Mapping through an XNOR of two inputs, where the function sees them only through it."""
    if "XNOR2" not in costs or len(inputs) < 2:
        return None
    width = len(inputs)
    ones, dont_cares = set(ones), set(dont_cares)

    def value(minterm):
        return None if minterm in dont_cares else minterm in ones

    best = None
    for first, second in itertools.combinations(range(width), 2):
        flip = (1 << first) | (1 << second)
        if any(value(m) is not None and value(m ^ flip) is not None and value(m) != value(m ^ flip)
               for m in range(1 << width)):
            continue
        # the reduced function takes the XNOR in the place of the first input and drops the second
        rest = [index for index in range(width) if index != second]
        reduced_ones, reduced_cares = set(), set()
        for m in range(1 << width):
            known = value(m)
            if known is None:
                continue
            equal = (m >> first & 1) == (m >> second & 1)
            reduced = 0
            for position, index in enumerate(rest):
                bit = int(equal) if index == first else m >> index & 1
                reduced |= bit << position
            reduced_cares.add(reduced)
            if known:
                reduced_ones.add(reduced)
        reduced_inputs = [f"r{position}" for position in range(len(rest))]
        reduced_dont = [m for m in range(1 << len(rest)) if m not in reduced_cares]
        gates, output = eco_logic.map_function(reduced_inputs, sorted(reduced_ones), reduced_dont, costs, work)
        eco_logic.check_mapping(gates, output, reduced_inputs, reduced_ones, set(reduced_dont))

        def shift(source):
            if isinstance(source, int):
                return source + 1
            if isinstance(source, str) and source.startswith("r"):
                index = rest[int(source[1:])]
                return 0 if index == first else inputs[index]
            return source

        mapped = [("XNOR2", {"A": inputs[first], "B": inputs[second]})]
        mapped += [(kind, {pin: shift(source) for pin, source in pins.items()}) for kind, pins in gates]
        result = (mapped, shift(output))
        eco_logic.check_mapping(*result, inputs, ones, dont_cares)
        if best is None or len(result[0]) < len(best[0]):
            best = result
    return best


def cone_structure(patch, target, support):
    """The changed netlist's own gates from the target down to its inputs, as BLIF, where they end there."""
    changed = patch.changed
    rectifier = patch.rectifier
    by_hash = {}
    for index, (kind, item) in enumerate(support):
        if kind == "base":
            by_hash.setdefault(patch.base_hash.hash(item), f"i{index}")
        else:
            by_hash[("new", item)] = f"i{index}"
    names = {}
    gates = []

    def visit(net):
        if net in names:
            return names[net]
        key = rectifier.changed_encoder.leaf(net)
        if key is not None and key[0] == "register" and ("new", rectifier.leaves.name(key)) in by_hash:
            names[net] = by_hash[("new", rectifier.leaves.name(key))]
            return names[net]
        value = patch.changed_hash.hash(net)
        if value in by_hash:
            names[net] = by_hash[value]
            return names[net]
        if key is not None:
            raise eco_logic.LogicError(f"leaf {net} is not an input")
        driver = changed.driver[net]
        if driver[0] == "assign":
            names[net] = visit(driver[1])
            return names[net]
        _, name, pin = driver
        pins = {inner_pin: visit(inner) for inner_pin, inner in changed.inputs[name].items()}
        output = f"n{len(gates)}"
        gates.append((output, rectifier.changed_encoder.function(changed.master(name), pin), pins))
        names[net] = output
        return output

    try:
        data = visit(target.net)
        if target.enable is None:
            top = data
        else:
            enable = visit(target.enable)
            state = by_hash.get(("new", rectifier.leaves.name(("register", target.register, target.state))))
            if state is None:
                return None
            node = ("or", [("and", [("var", "E"), ("var", "D")]), ("and", [("not", ("var", "E")), ("not", ("var", "Q"))])])
            gates.append(("n_mux", node, {"E": enable, "D": data, "Q": state}))
            top = "n_mux"
    except (eco_logic.LogicError, KeyError, RecursionError):
        return None
    gates.append(("f", ("var", "A"), {"A": top}))
    return eco_logic.blif_of_cone(gates, None)


def scan_rows(patch, spares, places):
    """Each spare flop joins the chain in front of the nearest chain flop of its clock, on its own leaf if one is."""
    base = patch.base
    rows = []
    taken = set()
    flops = [gate for gate in patch.gates.values() if gate.function == "DFF"]
    chain = []
    for name, kind in base.kind.items():
        inputs = base.inputs.get(name, {})
        if kind != "register" or SPARE_NAME.match(name) or "SI" not in inputs or "SE" not in inputs:
            continue
        if tied_low(base, inputs["SI"]):
            continue
        chain.append(name)
    for gate in sorted(flops, key=lambda gate: gate.number):
        spare = gate.spare
        clock = base.inputs[spare]["CLK"]
        root = clock_root(base, clock)[:2]
        centre = spares[spare]["centre"]
        best = None
        for name in chain:
            if name in taken or clock_root(base, base.inputs[name]["CLK"])[:2] != root:
                continue
            rank = (base.inputs[name]["CLK"] != clock, distance(places.instance(name), centre), name)
            if best is None or rank < best:
                best = rank
        if best is None:
            raise PatchError(f"no chain flop on the clock of {spare} to put it in front of")
        follower = best[2]
        taken.add(follower)
        gate.chain = (follower, base.inputs[follower]["SI"], best[1])
        rows.append(("connect", spare, "SI", base.inputs[follower]["SI"]))
        rows.append(("connect", spare, "SE", base.inputs[follower]["SE"]))
        rows.append(("connect", follower, "SI", gate.net))
    return rows


def verify_formal(patch, rectifier, functions, designs, register_names, work):
    """Proof that the patched base computes every target of the changed netlist."""
    leaves = rectifier.leaves

    def leaf_key(key):
        if key[0] == "register" and key[1] in register_names:
            return ("register", register_names[key[1]], key[2])
        return key

    patched = eco_logic.Encoder(patch.base, functions, leaves, "p", leaf_key)
    questions = []
    keys = []
    spare_of = {register: spare for spare, register in register_names.items()}
    for key, (target, _, _, _) in sorted(designs.items()):
        if target.register:
            net = patch.base.inputs[spare_of[target.register]]["D"]
        elif "/" in key:
            name, pin = key.rsplit("/", 1)
            net = patch.base.inputs[name][pin]
        else:
            net = key
        questions.append(f"(xor {patched.term(net)} {target.smt(rectifier.changed_encoder)})")
        keys.append(key)
    definitions = {}
    for name in patched.closure([token for question in questions for token in re.findall(r"\bp\d+\b", question)]):
        definitions[name] = patched.definitions[name]
    changed = rectifier.changed_encoder
    for name in changed.closure([token for question in questions for token in re.findall(r"\bc\d+\b", question)]):
        definitions[name] = changed.definitions[name]
    answers = rectifier.solver.run(definitions, questions)
    failed = [key for key, (answer, _) in zip(keys, answers) if answer != "unsat"]
    return failed, len(keys)


def prepare_targets(arguments, patch, comparison, functions, work):
    """Changed endpoints by proof, and a support and table for every target."""
    patch.delay_pairs = {}
    for item in arguments.delay:
        key, _, count = item.rpartition("=")
        if not key or not count.isdigit():
            raise PatchError(f"--delay takes ENDPOINT=PAIRS, not '{item}'")
        patch.delay_pairs[key] = int(count)
    rectifier = eco_rectify.Rectifier(patch, functions, 60, work, print)
    patch.rectifier = rectifier

    # changed endpoints, by simulation and proof
    witnessed, questions = [], []
    for key in comparison["changed"]:
        base_net, changed_net = patch.base_points[key], patch.changed_points[key]
        if patch.base_simulator.value(base_net) != patch.changed_simulator.value(changed_net):
            witnessed.append(key)
        else:
            questions.append((key, base_net, changed_net))
    verdicts = rectifier.prove_equal(questions)
    undecided = sorted(key for key, verdict in verdicts.items() if verdict is None)
    if undecided:
        raise PatchError(f"{len(undecided)} endpoints could be neither proved equal nor shown to differ, "
                         f"such as {', '.join(undecided[:3])}")
    comparison["proved"] = sorted(key for key, verdict in verdicts.items() if verdict)
    comparison["changed"] = sorted(witnessed + [key for key, verdict in verdicts.items() if verdict is False])
    print(f"endpoints: {len(comparison['proved'])} of {len(questions)} proved equal, "
          f"{len(comparison['changed'])} changed ({len(witnessed)} by simulation)")

    # a support and a table for each target
    targets = rectifier.targets(comparison, None)
    delays = {}
    for pattern, count in patch.delay_pairs.items():
        matched = [target.key for target in targets if fnmatch.fnmatchcase(target.key, pattern)]
        if len(matched) != 1:
            raise PatchError(f"--delay {pattern} matches {len(matched)} targets of the patch, not one")
        delays[matched[0]] = count
    patch.delay_pairs = delays
    new_registers = sorted({target.register for target in targets if target.register})
    designs = {}
    for target in targets:
        support = rectifier.rectify(target, new_registers)
        ones, dont_cares = rectifier.table(target, support)
        designs[target.key] = (target, support, ones, dont_cares)
        print(f"target {target.key}: {len(support)} inputs, {len(ones)} ones, {len(dont_cares)} don't-cares")
    return rectifier, targets, designs


def verify_rectified(arguments, patch, comparison, functions, seeds, flips):
    """Proof and simulation of a given patch file against the changed netlist."""
    work = arguments.work or str(pathlib.Path(arguments.verify).parent)
    rectifier, targets, designs = prepare_targets(arguments, patch, comparison, functions, work)
    registers = pathlib.Path(arguments.registers or pathlib.Path(arguments.verify).with_name("registers.tsv"))
    if not registers.exists():
        raise PatchError(f"{registers} is missing: it names the spare flop of each new register")
    register_names = dict(line.split("\t") for line in registers.read_text().splitlines() if line)
    rows = read_rows(arguments.verify)
    for row in rows:
        if row[0] == "connect" and row[1] not in patch.base.inputs:
            raise PatchError(f"{arguments.verify}: no instance {row[1]} in the base")
    apply_rows(patch.base, rows)
    failed, proved = verify_formal(patch, rectifier, functions, designs, register_names, work)
    if failed:
        raise PatchError(f"the patched base differs from the changed netlist by proof at {len(failed)} of "
                         f"{proved} targets, such as {', '.join(failed[:3])}")
    if flips:
        patch.tie_targets = tie_targets(patch.base, patch.changed, flips, rows, arguments.skip)
        check_tie_proof(patch, functions, arguments.skip, work)
    print(f"PASS eco patch check: {proved} targets proved")


def rectify_main(arguments, patch, comparison, functions, seeds, units, components, pins, masters, out):
    work = arguments.work or str(out)
    rectifier, targets, designs = prepare_targets(arguments, patch, comparison, functions, work)

    # the buffers between a changed endpoint and where its new net may enter carry the new function
    patch.moving = set()
    for key, (target, support, _, _) in designs.items():
        if target.old is None or ("base", target.old) in support:
            continue
        net = patch.base_points[key]
        while net != target.entry:
            patch.moving.add(net)
            driver = patch.base.driver[net]
            net = next(iter(patch.base.inputs[driver[1]].values()))

    places = Places(patch.base, units, components, pins, masters)
    spares = spare_cells(patch.base, units, components, masters)
    # The kinds that few groups carry are offered to the mapper in every
    # combination, and the mapping whose spares lie nearest wins, each cell
    # counting as 10 um more, so that a short patch is not bought with far spares.
    # Each new flop drives the patch through an inverter beside it, because a
    # spare flop's own output is weak and the patch's loads can lie far away.
    # The inverter nearest each spare flop of the patch's clocks is held for it.
    patch.drivers = {}
    taken = set()
    clocks = {clock_root(patch.changed, target.clock)[:2] for target in targets if target.register}
    for name, spare in sorted(spares.items()):
        if spare["kind"] != "dff" or not spare["free"]:
            continue
        if clock_root(patch.base, patch.base.inputs[name]["CLK"])[:2] not in clocks:
            continue
        home = spare["centre"]
        nearest = min((other for other, item in spares.items()
                       if item["free"] and item["function"] == "INV" and other not in taken),
                      key=lambda other: (distance(spares[other]["centre"], home), other))
        patch.drivers[name] = nearest
        taken.add(nearest)
    for name in taken:
        spares[name]["free"] = False
    scarce = [kind for kind in SPARE_COSTS if kind not in ("INV", "NAND2")]
    best = None
    for size in range(len(scarce) + 1):
        for left_out in itertools.combinations(scarce, size):
            costs = {kind: cost for kind, cost in SPARE_COSTS.items() if kind not in left_out}
            build_rectified(patch, designs, costs, work)
            try:
                map_gates(patch, spares, places, arguments.reach, patch.base)
            except PatchError as error:
                if "no free spare" in str(error):
                    continue
                raise
            score = improve_places(patch, spares, places) + 10 * len(patch.gates)
            if best is None or score < best[0]:
                best = (score, costs)
    if best is None:
        raise PatchError(f"no mapping of the patch finds free spares within {arguments.reach:g} um")
    costs = best[1]
    build_rectified(patch, designs, costs, work)
    map_gates(patch, spares, places, arguments.reach, patch.base)
    improve_places(patch, spares, places)
    print(f"mapped with {', '.join(sorted(costs))}: {len(patch.gates)} cells, "
          f"{patch_span(patch, spares, places):.0f} um of net half-perimeters")
    rows = connections(patch, places, spares)
    rows += scan_rows(patch, spares, places)

    register_names = {gate.spare: gate.source for gate in patch.gates.values() if gate.function == "DFF"}
    base = patch.base
    apply_rows(base, rows)
    failed, proved = verify_formal(patch, rectifier, functions, designs, register_names, work)
    base_points = endpoints(base, arguments.skip)
    compare_points = {key: (base_points[key], net) for key, net in patch.changed_points.items() if key in base_points}
    for spare, register in register_names.items():
        compare_points[f"{register}/D"] = (base.inputs[spare]["D"], None)
    simulated = {key: value for key, value in compare_points.items() if value[1] is not None}
    simulation_failed = check_by_simulation(base, patch.changed, functions, seeds, simulated, register_names)
    write_rectified_summary(out / "patch.txt", comparison, patch, spares, designs, failed, proved,
                            simulation_failed, len(simulated), costs)
    if failed or simulation_failed:
        raise PatchError(f"the patched base differs from the changed netlist: {len(failed)} targets by proof, "
                         f"{len(simulation_failed)} endpoints in simulation (see {out / 'patch.txt'})")
    if patch.tie_targets:
        check_tie_proof(patch, functions, arguments.skip, work)
    with open(out / "patch.tsv", "w") as file:
        for row in patch.tie_rows + rows:
            file.write("\t".join(row) + "\n")
    (out / "registers.tsv").write_text("".join(f"{spare}\t{register}\n" for spare, register in sorted(register_names.items())))
    # every path that the patch makes ends at one of these pins
    points = set(patch.endpoint_moves) | set(patch.tie_targets)
    for gate in patch.gates.values():
        if gate.function == "DFF":
            points.update({f"{gate.spare}/D", f"{gate.spare}/SI", f"{gate.chain[0]}/SI"})
    (out / "endpoints.txt").write_text("".join(f"{key}\n" for key in sorted(points)))
    print(f"PASS eco patch: {len(designs)} targets, {len(patch.gates)} cells on spares "
          f"({sum(1 for gate in patch.gates.values() if gate.function == 'DFF')} flops), "
          f"{len(patch.tie_rows)} pins moved between ties, {proved} targets and "
          f"{len(patch.tie_targets)} endpoints of the tie moves proved, {len(simulated)} endpoints agree in simulation")


def write_rectified_summary(path, comparison, patch, spares, designs, failed, proved, simulation_failed,
                            simulated, costs):
    lines = ["endpoints"]
    for label, key in (("same cone as the base", "same"), ("same cone as the base synthesis", "restructured"),
                       ("proved equal", "proved"), ("changed", "changed"), ("only in the changed netlist", "new"),
                       ("only in the base", "removed")):
        lines.append(f"  {label:34s} {len(comparison.get(key, []))}")
    lines.append("")
    lines.extend(tie_summary(patch))
    lines.append("targets (endpoint, inputs, gates mapped)")
    for key, (support, ones, dont_cares, count) in sorted(patch.tables.items()):
        names = ", ".join(item[1] if item[0] == "base" else f"new {item[1]}" for item in support)
        lines.append(f"  {key}  {count} gates  inputs: {names}")
    lines.append("")
    lines.append(f"spare kinds offered to the mapper: {' '.join(sorted(costs))}")
    lines.append("")
    lines.append("patch cells (target, function, spare, centre um, um from the centroid, output net)")
    for gate in sorted(patch.gates.values(), key=lambda gate: gate.number):
        x, y = spares[gate.spare]["centre"]
        lines.append(f"  {gate.source}  {gate.function}  {gate.spare}  ({x:.3f}, {y:.3f})  {gate.gap:.1f}  {gate.net}")
    lines.append("")
    lines.append("scan chain joins (spare flop, next chain flop, its old scan input net, um apart)")
    for gate in sorted(patch.gates.values(), key=lambda gate: gate.number):
        if gate.function == "DFF":
            follower, old, gap = gate.chain
            lines.append(f"  {gate.spare}  {follower}  {old}  {gap:.1f}")
    lines.append("")
    lines.append("changed endpoints (endpoint, reconnected pin, old net, new net)")
    for key, (name, pin, old, _) in sorted(patch.endpoint_moves.items()):
        lines.append(f"  {key}  {name}/{pin}  {old}")
    lines.append("")
    used = {gate.spare for gate in patch.gates.values()}
    lines.append("free spares by kind, before and after")
    for kind in SPARE_KINDS:
        before = sum(1 for spare in spares.values() if spare["kind"] == kind and spare["free"])
        after = before - sum(1 for name in used if spares[name]["kind"] == kind)
        lines.append(f"  {kind:6s} {before:4d} {after:4d}")
    lines.append("")
    lines.append(f"proof: {proved - len(failed)} of {proved} targets of the patched base equal the changed netlist"
                 + (f"; differing: {', '.join(failed)}" if failed else ""))
    if simulation_failed:
        lines.append(f"simulation: {len(simulation_failed)} of {simulated} endpoints differ, "
                     f"such as {', '.join(simulation_failed[:5])}")
    else:
        lines.append(f"simulation: all {simulated} endpoints agree on {Simulator.WIDTH} random patterns")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--base-synth", help="synthesized netlist of the base")
    parser.add_argument("--changed", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the base")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--skip", action="append", default=[], help="endpoints left out, as glob patterns")
    parser.add_argument("--reach", type=float, default=50.0, help="microns from a gate's centroid to its spare")
    parser.add_argument("--tie-pool", help="ties, as a glob pattern, whose nets may take the loads of a tie that flips")
    parser.add_argument("--out", required=True)
    parser.add_argument("--verify", help="check this patch file by simulation instead of building one")
    parser.add_argument("--match-by-simulation", action="store_true",
                        help="take endpoints and nets that agree on every random pattern as equal")
    parser.add_argument("--rectify", action="store_true",
                        help="prove changed endpoints and rebuild each one from base nets on spare kinds")
    parser.add_argument("--work", default=None, help="folder for the solver's files")
    parser.add_argument("--registers", help="spare flop and new register of each row, for --verify with --rectify")
    parser.add_argument("--delay", action="append", default=[],
                        help="PATTERN=PAIRS: spare inverter pairs in front of the one target that PATTERN matches, for hold")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if not arguments.verify:
        for stale in ("patch.tsv", "patch.txt", "endpoints.txt"):
            (out / stale).unlink(missing_ok=True)

    masters = netlist.read_lef_pins(arguments.lef)
    functions = netlist.read_liberty_functions(arguments.liberty)
    base = Design(netlist.read_netlist(arguments.base, arguments.top), masters, arguments.base)
    changed = Design(netlist.read_netlist(arguments.changed, arguments.top), masters, arguments.changed)
    synth = None
    if arguments.base_synth:
        synth = Design(netlist.read_netlist(arguments.base_synth, arguments.top), masters, arguments.base_synth)
    units, components, pins = netlist.read_def_placement(arguments.def_path)

    # A tie that flips between high and low hands its loads to a tie of the
    # new value before the cones are compared, so that a revision change is
    # made by metal alone.
    flips = flipped_ties(base, changed)
    moves = []
    if flips and not arguments.verify:
        moves = tie_moves(base, synth, changed, flips, arguments.tie_pool, Places(base, units, components, pins, masters))
        apply_rows(base, [row for move in moves for row in move.rows()])
        for move in moves:
            print(f"tie {move.name}: {move.old} to {move.new}, {len(move.pins)} loads from {move.net} onto "
                  f"{move.target} of {move.source}" if move.source else f"tie {move.name}: {move.old} to {move.new}, no loads")

    table = {}
    seeds = {}
    patch = Patch(base, synth, changed, table)
    patch.tie_moves = moves
    patch.tie_rows = [row for move in moves for row in move.rows()]
    patch.tie_targets = tie_targets(base, changed, flips, patch.tie_rows, arguments.skip) if moves else []
    work = arguments.work or str(out)
    patch.base_simulator = Simulator(base, functions, seeds)
    patch.changed_simulator = Simulator(changed, functions, seeds)
    patch.by_simulation = arguments.match_by_simulation
    patch.index_base()
    comparison = patch.compare(arguments.skip)
    print(f"endpoints: {len(comparison['same'])} same, {len(comparison['restructured'])} as synthesized, "
          f"{len(comparison['simulated'])} equal in simulation, {len(comparison['changed'])} changed, "
          f"{len(comparison['new'])} new, {len(comparison['removed'])} removed")
    if arguments.verify and arguments.rectify:
        verify_rectified(arguments, patch, comparison, functions, seeds, flips)
        return
    if arguments.verify:
        verify(arguments, patch, functions, seeds, flips)
        return
    if arguments.rectify and arguments.match_by_simulation:
        raise PatchError("--rectify proves what it matches, and takes no matches by simulation")
    if arguments.rectify:
        rectify_main(arguments, patch, comparison, functions, seeds, units, components, pins, masters, out)
        return

    # endpoints that the tie moves reach and that the proof finds equal need no gates
    if patch.tie_targets:
        differ, undecided = prove_targets(patch, functions, patch.tie_targets, arguments.skip, work)
        if undecided:
            raise PatchError(f"the proof at {len(undecided)} endpoints that the tie moves reach was undecided, "
                             f"such as {', '.join(undecided[:3])}")
        comparison["ties"] = [key for key in patch.tie_targets if key not in differ]
        comparison["changed"] = [key for key in comparison["changed"] if key not in comparison["ties"]]
        print(f"tie moves: {len(comparison['ties'])} of {len(patch.tie_targets)} endpoints they reach proved equal")
    plan(patch, comparison)
    new_registers = {key.rsplit("/", 1)[0] for key in comparison["new"] if "/" in key}
    realized = {gate.source for gate in patch.gates.values() if gate.function == "DFF"}
    for register in sorted(new_registers - realized):
        raise PatchError(f"new register {register} is read by no changed endpoint")

    places = Places(base, units, components, pins, masters)
    spares = spare_cells(base, units, components, masters)
    if patch.gates and not spares:
        raise PatchError("the base has no spare cells")
    map_gates(patch, spares, places, arguments.reach, base)
    rows = connections(patch, places, spares)

    register_names = {gate.spare: gate.source for gate in patch.gates.values() if gate.function == "DFF"}
    apply_rows(base, rows)
    if patch.tie_targets:
        check_tie_proof(patch, functions, arguments.skip, work)
    base_points = endpoints(base, arguments.skip)
    compare_points = {key: (base_points[key], net) for key, net in patch.changed_points.items() if key in base_points}
    for spare, register in register_names.items():
        for pin, net in changed.inputs[register].items():
            if pin != "CLK" and pin not in SCAN_PINS:
                compare_points[f"{register}/{pin}"] = (base.inputs[spare][pin], net)
    failed = check_by_simulation(base, changed, functions, seeds, compare_points, register_names)

    write_summary(out / "patch.txt", comparison, patch, spares, rows, failed, len(compare_points))
    if failed:
        raise PatchError(f"the patched base differs from the changed netlist at {len(failed)} endpoints, "
                         f"such as {', '.join(failed[:5])} (see {out / 'patch.txt'})")
    with open(out / "patch.tsv", "w") as file:
        for row in patch.tie_rows + rows:
            file.write("\t".join(row) + "\n")
    points = set(patch.endpoint_moves) | set(patch.tie_targets)
    (out / "endpoints.txt").write_text("".join(f"{key}\n" for key in sorted(points)))
    print(f"PASS eco patch: {len(patch.endpoint_moves)} endpoints reconnected, {len(patch.gates)} gates on spares, "
          f"{len(patch.tie_rows)} pins moved between ties, {len(compare_points)} endpoints agree in simulation")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, netlist.NetlistError, eco_logic.LogicError) as error:
        print(f"FAIL eco: {error}")
        sys.exit(1)
