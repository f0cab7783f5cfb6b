#!/usr/bin/env python3
"""Build a metal-only ECO patch from a routed base netlist and a changed one.

usage: eco_patch.py --top TOP --base FINAL.v [--base-synth SYNTH.v] --changed CHANGED.v
                    --def BASE.def --lef LEF... --liberty LIB... --out DIR
                    [--skip PATTERN...] [--reach UM] [--match-by-simulation] [--verify PATCH.tsv]
"""
import argparse
import collections
import fnmatch
import math
import pathlib
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402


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
        for source in gate.inputs.values():
            if source[0] == "base":
                points.append(places.driver(source[1][0]) if len(source[1]) == 1 else
                              centroid([places.driver(net) for net in source[1]]))
            elif source[0] == "gate" and patch.gates[source[1]].spare:
                points.append(spares[patch.gates[source[1]].spare]["centre"])
        for kind, value in loads[gate.number]:
            if kind == "endpoint":
                points.append(places.endpoint(value))
            elif patch.gates[value].spare:
                points.append(spares[patch.gates[value].spare]["centre"])
        return points

    waiting = sorted(patch.gates)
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
        if gap > reach:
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
    lines.append(f"  compared                         {sum(counts[key] for key in ('same', 'restructured', 'simulated', 'changed'))}")
    lines.append(f"  same cone as the base            {counts['same']}")
    lines.append(f"  same cone as the base synthesis  {counts['restructured']}")
    lines.append(f"  equal in simulation alone        {counts['simulated']}")
    lines.append(f"  changed                          {counts['changed']}")
    lines.append(f"  only in the changed netlist      {counts['new']}")
    lines.append(f"  only in the base                 {counts['removed']}")
    lines.append("")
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


def read_rows(path):
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = tuple(line.split("\t"))
        if not ((fields[0] == "create_net" and len(fields) == 2) or (fields[0] == "connect" and len(fields) == 4)):
            raise PatchError(f"{path}:{number}: cannot read '{line}'")
        rows.append(fields)
    return rows


def verify(arguments, patch, functions, seeds):
    """Simulate a given patch file on the base against the changed netlist."""
    rows = read_rows(arguments.verify)
    base = patch.base
    for row in rows:
        if row[0] == "connect" and row[1] not in base.inputs:
            raise PatchError(f"{arguments.verify}: no instance {row[1]} in the base")
    apply_rows(base, rows)
    base_points = endpoints(base, arguments.skip)
    compare_points = {key: (base_points[key], net) for key, net in patch.changed_points.items() if key in base_points}
    failed = check_by_simulation(base, patch.changed, functions, seeds, compare_points, {})
    if failed:
        raise PatchError(f"the patched base differs from the changed netlist at {len(failed)} endpoints, "
                         f"such as {', '.join(failed[:5])}")
    print(f"PASS eco patch check: {len(compare_points)} endpoints agree in simulation")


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
    parser.add_argument("--out", required=True)
    parser.add_argument("--verify", help="check this patch file by simulation instead of building one")
    parser.add_argument("--match-by-simulation", action="store_true",
                        help="take endpoints and nets that agree on every random pattern as equal")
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

    table = {}
    seeds = {}
    patch = Patch(base, synth, changed, table)
    patch.base_simulator = Simulator(base, functions, seeds)
    patch.changed_simulator = Simulator(changed, functions, seeds)
    patch.by_simulation = arguments.match_by_simulation
    patch.index_base()
    comparison = patch.compare(arguments.skip)
    print(f"endpoints: {len(comparison['same'])} same, {len(comparison['restructured'])} as synthesized, "
          f"{len(comparison['simulated'])} equal in simulation, {len(comparison['changed'])} changed, "
          f"{len(comparison['new'])} new, {len(comparison['removed'])} removed")
    if arguments.verify:
        verify(arguments, patch, functions, seeds)
        return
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
        for row in rows:
            file.write("\t".join(row) + "\n")
    (out / "endpoints.txt").write_text("".join(f"{key}\n" for key in sorted(patch.endpoint_moves)))
    print(f"PASS eco patch: {len(patch.endpoint_moves)} endpoints reconnected, {len(patch.gates)} gates on spares, "
          f"{len(compare_points)} endpoints agree in simulation")


if __name__ == "__main__":
    try:
        main()
    except (PatchError, netlist.NetlistError) as error:
        print(f"FAIL eco: {error}")
        sys.exit(1)
