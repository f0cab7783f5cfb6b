#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, read_netlist  # noqa: E402

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASS_ORDER = ["sram", "lane", "clock tree", "clock gate", "register", "logic", "repair", "spare",
               "unattributed", "physical"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
GROUP_OPEN = re.compile(r'^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
SIMPLE_ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?\s*$')
UNIT_ATTRIBUTE = re.compile(r'^capacitive_load_unit\s*\(\s*([\d.eE+-]+)\s*,\s*"?(\w+)"?\s*\)')


class BreakdownError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f"{where}: cannot read '{text}' as a number")
    if not math.isfinite(value):
        raise BreakdownError(f"{where}: '{text}' is not a finite number")
    return value


def plain(name):
    return name.replace("\\", "")


# sign-off's power table
def read_power_table(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise BreakdownError(f"{path}:1: the header is not {' '.join(TABLE_HEADER)}")
    for number_of_line, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}:{number_of_line}"
        if len(fields) != len(TABLE_HEADER):
            raise BreakdownError(f"{where}: {len(fields)} fields where {len(TABLE_HEADER)} are expected")
        name, cell = fields[0], fields[1]
        internal, switching, leakage, total = (number(field, where) for field in fields[2:])
        if min(internal, switching, leakage, total) < 0:
            raise BreakdownError(f"{where}: a negative power")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise BreakdownError(f"{where}: the parts of {name} do not add up to its total")
        if name in rows:
            raise BreakdownError(f"{where}: {name} appears twice")
        rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise BreakdownError(f"{path}: no instance rows")
    return rows


# the activity that sign-off's power run was given
def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise BreakdownError(f"{path}:{number_of_line}: cannot read the activity line")
            where = f"{path}:{number_of_line}"
            activity[plain(match.group(1))] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        raise BreakdownError(f"{path}: no activity lines")
    return activity


# liberty cells, their pins, and the energy of pins with no related pin
class Cell:
    def __init__(self, name, capacitance_scale, energy_scale, default_capacitance):
        self.name = name
        self.capacitance_scale = capacitance_scale
        self.energy_scale = energy_scale
        self.default_capacitance = default_capacitance
        self.pins = {}
        self.sequential = False
        self.clock_gate = False
        self.macro = False

    def pin(self, name):
        return self.pins.setdefault(name, {"direction": None, "function": None, "clock": False,
                                           "capacitance": None, "energy": defaultdict(list),
                                           "related": False})

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "output"]

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin["direction"] == "input"]

    def kind(self):
        if self.clock_gate:
            return "clock gate"
        if self.macro:
            return "macro"
        if self.sequential:
            return "register"
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = (self.pins[outputs[0]]["function"] or "").replace(" ", "").strip("()")
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
                return "inverter"
        return "gate"

    def capacitance_ff(self, pin):
        value = self.pins[pin]["capacitance"]
        if value is None:
            value = self.default_capacitance
        return value * self.capacitance_scale


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    scales = {"ff": 1.0, "pf": 1e3}
    numbers = re.compile(r"[-+]?[\d.]+(?:[eE][-+]?\d+)?")
    for path in paths:
        capacitance_scale = None
        voltage = 1.0
        default_capacitance = 0.0
        stack = []
        cell = None
        values = None
        comment = False

        def current_pin():
            for kind, argument in reversed(stack):
                if kind in ("pin", "bus"):
                    return cell.pin(argument)
            return None

        with open_text(path) as handle:
            for number_of_line, raw in enumerate(handle, start=1):
                line = raw.strip()
                if comment:
                    if "*/" not in line:
                        continue
                    line = line.split("*/", 1)[1].strip()
                    comment = False
                line = re.sub(r"/\*.*?\*/", "", line).strip()
                if "/*" in line:
                    line = line.split("/*", 1)[0].strip()
                    comment = True
                if values is not None:
                    values += line
                    if ")" not in line:
                        continue
                    line, values = values, None
                    current_pin()["energy"][stack[-1][0]].extend(
                        float(text) for text in numbers.findall(line.split("(", 1)[1]))
                    continue
                if not line:
                    continue
                match = GROUP_OPEN.match(line)
                if match:
                    kind, argument = match.group(1), match.group(2).strip()
                    stack.append((kind, argument))
                    if kind == "cell":
                        if capacitance_scale is None:
                            raise BreakdownError(f"{path}:{number_of_line}: no capacitance unit before the first cell")
                        if argument in cells:
                            raise BreakdownError(f"{path}:{number_of_line}: cell {argument} is read twice")
                        cell = Cell(argument, capacitance_scale, capacitance_scale * 1e-15 * voltage ** 2,
                                    default_capacitance)
                        cells[argument] = cell
                    elif cell is not None and kind in ("pin", "bus"):
                        cell.pin(argument)
                    elif cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                        cell.sequential = True
                    elif cell is not None and kind == "memory":
                        cell.macro = True
                    if line.endswith("}"):
                        stack.pop()
                    continue
                if line.startswith("}"):
                    if not stack:
                        raise BreakdownError(f"{path}:{number_of_line}: a closing brace with no open group")
                    if stack.pop()[0] == "cell":
                        cell = None
                    continue
                match = UNIT_ATTRIBUTE.match(line)
                if match:
                    unit = match.group(2).lower()
                    if unit not in scales:
                        raise BreakdownError(f"{path}:{number_of_line}: capacitance unit {unit} is not ff or pf")
                    capacitance_scale = float(match.group(1)) * scales[unit]
                    continue
                if cell is not None and line.startswith("values") and len(stack) >= 2 \
                        and stack[-1][0] in ("rise_power", "fall_power") and stack[-2][0] == "internal_power" \
                        and current_pin() is not None:
                    values = line
                    if ")" in line:
                        values = None
                        current_pin()["energy"][stack[-1][0]].extend(
                            float(text) for text in numbers.findall(line.split("(", 1)[1]))
                    continue
                match = SIMPLE_ATTRIBUTE.match(line)
                if not match:
                    continue
                key, value = match.group(1), match.group(2).strip().strip('"')
                if cell is None:
                    if key == "voltage_unit":
                        voltage = {"1V": 1.0, "1mV": 1e-3}.get(value)
                        if voltage is None:
                            raise BreakdownError(f"{path}:{number_of_line}: voltage unit {value} is not 1V or 1mV")
                    elif key == "default_input_pin_cap":
                        default_capacitance = float(value)
                    continue
                if key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif key == "is_macro_cell" and value == "true":
                    cell.macro = True
                elif stack and stack[-1][0] in ("pin", "bus"):
                    pin = current_pin()
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
                    elif key == "clock" and value == "true":
                        pin["clock"] = True
                    elif key == "capacitance":
                        pin["capacitance"] = float(value)
                elif stack and stack[-1][0] == "internal_power" and key == "related_pin":
                    pin = current_pin()
                    if pin is not None:
                        pin["related"] = True
        if stack:
            raise BreakdownError(f"{path}: the file ends inside a {stack[-1][0]} group")
    return cells


def clock_pin_energy_j(cell, pin):
    """Mean of the rise and fall energy of a pin whose energy has no related pin, in joules."""
    data = cell.pins[pin]
    if data["related"]:
        raise BreakdownError(f"{cell.name}/{pin}: the internal power names a related pin, which is not read")
    means = []
    for edge in ("rise_power", "fall_power"):
        table = data["energy"].get(edge)
        if not table:
            raise BreakdownError(f"{cell.name}/{pin}: no {edge} table")
        if max(table) - min(table) > 1e-9 * max(1.0, abs(max(table))):
            raise BreakdownError(f"{cell.name}/{pin}: the {edge} energy depends on the slew, which is not known here")
        means.append(table[0])
    return sum(means) / 2 * cell.energy_scale


# names
def strip_suffix(name):
    return plain(name).split("$", 1)[0]


def register_group(name):
    group = re.sub(r"\[\d+\]", "[*]", strip_suffix(name))
    while group.endswith("[*]"):
        group = group[:-3]
    return group


def hierarchy_unit(group, top):
    return group.split(".", 1)[0] if "." in group else top


class Design:
    def __init__(self, args):
        self.args = args
        self.top = args.top
        self.module = read_netlist(args.netlist, args.top)
        self.cells = read_liberty(args.liberty)
        self.table = read_power_table(args.power)
        self.activity = read_activity(args.activity)
        with open(args.report) as handle:
            report = json.load(handle)
        try:
            self.signoff_mw = float(report["figures"]["power_mw"])
        except (KeyError, TypeError, ValueError):
            raise BreakdownError(f"{args.report}: no figures.power_mw")
        self.macro_mw = {}
        if args.limits:
            with open(args.limits, "rb") as handle:
                limits = tomllib.load(handle)
            self.macro_mw = {name: float(value) for name, value in
                             limits.get("power", {}).get("macro_mw", {}).items()}
        self.blocks = {}
        for item in args.block:
            master, _, path = item.partition("=")
            with open(path) as handle:
                block_report = json.load(handle)
            try:
                self.blocks[master] = float(block_report["figures"]["power_mw"])
            except (KeyError, TypeError, ValueError):
                raise BreakdownError(f"{path}: no figures.power_mw")
        self.sram_enables = {}
        for item in args.sram_enable:
            match = re.fullmatch(r"([^/=]+)/([^/=]+)=(\S+)", item)
            if not match:
                raise BreakdownError(f"--sram-enable {item} is not MASTER/CLOCK_PIN=ENABLE_PIN")
            self.sram_enables[(match.group(1), match.group(2))] = match.group(3)
        self.repair_prefixes = tuple(args.repair_prefix)
        self.spare_prefixes = tuple(args.spare_prefix)
        self.connect()
        self.classify()
        self.trace_clocks()

    def master(self, instance):
        cell = self.cells.get(instance.master)
        if cell is None:
            raise BreakdownError(f"{self.args.netlist}: no Liberty cell {instance.master} for {plain(instance.name)}")
        return cell

    def connect(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        self.ports_in = set()
        for bit, direction in self.module.port_bits():
            if direction == "input":
                self.driver[bit] = ("port", bit)
                self.ports_in.add(bit)
            else:
                self.sinks[bit].append(("port", bit))
        self.instances = {}
        for instance in self.module.instances.values():
            name = plain(instance.name)
            self.instances[name] = instance
            cell = self.master(instance)
            for pin, nets in instance.pins.items():
                if pin not in cell.pins or cell.pins[pin]["direction"] is None:
                    raise BreakdownError(f"{cell.name} has no pin {pin} with a direction (instance {name})")
                direction = cell.pins[pin]["direction"]
                for net in nets:
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        if net in self.driver:
                            raise BreakdownError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))

    def output_nets(self, name):
        instance = self.instances[name]
        cell = self.master(instance)
        return [net for pin in cell.outputs() for net in instance.pins.get(pin, []) if not net.startswith("1'b")]

    def input_nets(self, name):
        instance = self.instances[name]
        cell = self.master(instance)
        return [net for pin in cell.inputs() for net in instance.pins.get(pin, []) if not net.startswith("1'b")]

    def classify(self):
        self.kind = {}
        for name, instance in self.instances.items():
            cell = self.master(instance)
            kind = cell.kind()
            if kind == "macro":
                kind = "block" if instance.master in self.blocks else "sram"
            self.kind[name] = kind

    # clock nets, each taken by the first clock in the order given that reaches it
    def trace_clocks(self):
        self.clock_of = {}
        self.roots = {}
        self.data_uses = Counter()
        for item in self.args.clock:
            clock, _, root = item.partition("=")
            if "/" in root:
                name, pin = root.rsplit("/", 1)
                if name not in self.instances or pin not in self.instances[name].pins:
                    raise BreakdownError(f"clock root {root} is not a pin of the netlist")
                net = self.instances[name].pins[pin][0]
                density_key = f"{name}.{pin}"
            else:
                if root not in self.ports_in:
                    raise BreakdownError(f"clock root {root} is not an input port")
                net, density_key = root, root
            if density_key not in self.activity:
                raise BreakdownError(f"no activity for the clock root {root}")
            self.roots[clock] = (net, self.activity[density_key][0])
            stack = [net]
            while stack:
                net = stack.pop()
                if net in self.clock_of:
                    continue
                self.clock_of[net] = clock
                for name, pin in self.sinks[net]:
                    if name == "port":
                        continue
                    kind = self.kind[name]
                    cell = self.master(self.instances[name])
                    if kind == "clock gate":
                        if cell.pins[pin]["clock"]:
                            stack.extend(self.output_nets(name))
                    elif kind in ("register", "sram", "block"):
                        if not cell.pins[pin]["clock"]:
                            self.data_uses[(clock, f"{kind} pin {pin}")] += 1
                    else:
                        stack.extend(self.output_nets(name))
        self.root_nets = {net for net, _ in self.roots.values()}
        self.clock_cells = {}
        for name, kind in self.kind.items():
            if kind in ("buffer", "inverter", "gate", "clock gate"):
                clocks = [self.clock_of[net] for net in self.output_nets(name) if net in self.clock_of]
                if clocks:
                    self.clock_cells[name] = min(clocks, key=list(self.roots).index)

    def spare(self, name):
        return bool(self.spare_prefixes) and name.startswith(self.spare_prefixes)

    def spare_in_use(self, name):
        """A spare is in use once an input other than its clock comes from anything but a tie cell."""
        instance = self.instances[name]
        cell = self.master(instance)
        for pin in cell.inputs():
            if cell.pins[pin]["clock"]:
                continue
            for net in instance.pins.get(pin, []):
                driver = self.driver.get(net)
                if net.startswith("1'b") or (driver and driver[0] != "port" and
                                             not self.master(self.instances[driver[0]]).inputs()):
                    continue
                return True
        return False

    def endpoint(self, name):
        """The unit and group that an endpoint's power and the cells serving it go to."""
        if self.spare(name):
            return ("spares", "spares")
        if self.kind[name] == "block":
            group = re.sub(r"\d+$", "*", name)
            return (group, group)
        group = register_group(name)
        return (hierarchy_unit(group, self.top), group)

    # clock loads below a net by unit, group and kind of sink, weighted by pin capacitance
    def clock_load(self, net, memo):
        if net in memo:
            if memo[net] is None:
                raise BreakdownError(f"the clock network loops through {net}")
            return memo[net]
        memo[net] = None
        load = Counter()
        for name, pin in self.sinks[net]:
            if name == "port":
                continue
            kind = self.kind[name]
            cell = self.master(self.instances[name])
            if kind in ("register", "sram", "block"):
                sink = {"register": "registers", "sram": "SRAM clock pins", "block": "block clock pins"}[kind]
                if not cell.pins[pin]["clock"]:
                    sink = "data pins"
                load[(*self.endpoint(name), sink)] += cell.capacitance_ff(pin)
            elif kind == "clock gate" and not cell.pins[pin]["clock"]:
                continue
            else:
                # a cell on the tree passes its own pin's load on in the shares of its loads
                below = Counter()
                for out in self.output_nets(name):
                    below.update(self.clock_load(out, memo))
                weight = sum(below.values())
                for key, part in below.items():
                    load[key] += cell.capacitance_ff(pin) * part / weight if weight > 0 else 0.0
        memo[net] = load
        return load

    def gated(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = False
        driver = self.driver.get(net)
        result = False
        # a gate above a clock's root, such as the clock mux's own, gates every register of that clock
        if driver and driver[0] != "port" and net not in self.root_nets:
            name = driver[0]
            if self.kind[name] == "clock gate":
                result = True
            elif name in self.clock_cells:
                result = any(self.gated(source, memo) for source in self.input_nets(name) if source in self.clock_of)
        memo[net] = result
        return result

    # first registers and macros that a logic cell's output reaches, as (unit, group)
    # blocks and ports are kept apart, since a cell that reaches only those goes by its drivers
    def forward(self, net, memo, clock_memo):
        if net in memo:
            if memo[net] is None:
                raise BreakdownError(f"combinational loop through {net}")
            return memo[net]
        memo[net] = None
        groups, others = set(), set()
        for name, pin in self.sinks[net]:
            if name == "port":
                others.add(("port", None))
                continue
            kind = self.kind[name]
            if kind in ("register", "sram"):
                groups.add(self.endpoint(name))
            elif kind == "block":
                others.add(("block", self.endpoint(name)))
            elif kind == "clock gate" or name in self.clock_cells:
                for out in self.output_nets(name):
                    groups.update((unit, group) for unit, group, _ in self.clock_load(out, clock_memo))
            else:
                for out in self.output_nets(name):
                    found, found_others = self.forward(out, memo, clock_memo)
                    groups |= found
                    others |= found_others
        memo[net] = (frozenset(groups), frozenset(others))
        return memo[net]

    def backward(self, net, memo):
        if net in memo:
            if memo[net] is None:
                raise BreakdownError(f"combinational loop through {net}")
            return memo[net]
        memo[net] = None
        groups, others = set(), set()
        driver = self.driver.get(net)
        if driver is not None and driver[0] == "port":
            others.add(("port", None))
        elif driver is not None:
            name = driver[0]
            kind = self.kind[name]
            if kind in ("register", "sram"):
                groups.add(self.endpoint(name))
            elif kind == "block":
                others.add(("block", self.endpoint(name)))
            elif kind != "clock gate":
                for source in self.input_nets(name):
                    if source in self.clock_of:
                        continue
                    found, found_others = self.backward(source, memo)
                    groups |= found
                    others |= found_others
        memo[net] = (frozenset(groups), frozenset(others))
        return memo[net]


class Breakdown:
    def __init__(self, design):
        self.design = design
        self.rows = defaultdict(lambda: {"cells": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0,
                                         "added": 0.0, "clocked": [], "toggles": [], "gated": [],
                                         "enable": []})
        self.unattributed = []

    def add(self, key, cells, internal=0.0, switching=0.0, leakage=0.0, added=0.0):
        row = self.rows[key]
        row["cells"] += cells
        row["internal"] += internal
        row["switching"] += switching
        row["leakage"] += leakage
        row["added"] += added
        return row

    def run(self):
        design = self.design
        args = design.args
        clock_memo, forward_memo, backward_memo, gated_memo = {}, {}, {}, {}
        seen = set()
        for name, (cell_name, internal, switching, leakage, total) in design.table.items():
            seen.add(name)
            if name not in design.instances:
                if total == 0:
                    self.add(("physical", "", "", "", cell_name), 1)
                else:
                    self.add(("unattributed", "", "", "", "not in the netlist"), 1, internal, switching, leakage)
                    self.unattributed.append((name, total))
                continue
            instance = design.instances[name]
            if instance.master != cell_name:
                raise BreakdownError(f"{name} is a {instance.master} in the netlist and a {cell_name} in the table")
            kind = design.kind[name]
            cell = design.master(instance)
            if kind == "block":
                if total != 0:
                    raise BreakdownError(f"{name} has {total} W in the table, where its own run's figure is added")
                self.add(("lane", "", design.endpoint(name)[0], name, "own run"), 1,
                         added=design.blocks[instance.master] / 1e3)
            elif kind == "sram":
                self.sram(name, instance, cell, internal, switching, leakage)
            elif design.spare(name):
                group = "flops" if kind == "register" else "gates"
                cause = "used" if design.spare_in_use(name) else "unused"
                self.add(("spare", self.clock_of_register(name, cell), "spares", group, cause),
                         1, internal, switching, leakage)
            elif name in design.clock_cells:
                self.clock_cell(name, kind, design.clock_cells[name], internal, switching, leakage, clock_memo)
            elif kind == "register":
                self.register(name, instance, cell, internal, switching, leakage, gated_memo)
            else:
                klass = "logic"
                cause = ""
                if design.repair_prefixes and name.startswith(design.repair_prefixes):
                    klass = "repair"
                    cause = next(prefix for prefix in design.repair_prefixes if name.startswith(prefix))
                groups = self.attribute(name, forward_memo, backward_memo, clock_memo)
                if not groups:
                    self.add(("unattributed", "", "", klass, cause), 1, internal, switching, leakage)
                    self.unattributed.append((name, total))
                    continue
                share = 1.0 / len(groups)
                for unit, group in sorted(groups):
                    self.add((klass, "", unit, group, cause), share, internal * share, switching * share,
                             leakage * share)
        missing = set(design.instances) - seen
        if missing:
            raise BreakdownError(f"{len(missing)} netlist instances have no row in the power table, "
                                 f"such as {sorted(missing)[0]}")

    def clock_of_register(self, name, cell):
        instance = self.design.instances[name]
        for pin in cell.pins:
            if cell.pins[pin]["clock"] and pin in instance.pins:
                return self.design.clock_of.get(instance.pins[pin][0], "none")
        return ""

    def sram(self, name, instance, cell, internal, switching, leakage):
        design = self.design
        unit = design.endpoint(name)[0]
        clock_total = 0.0
        first = True
        for pin in sorted(cell.pins):
            if not cell.pins[pin]["clock"] or pin not in instance.pins:
                continue
            key = f"{name}.{pin}"
            if key not in design.activity:
                raise BreakdownError(f"no activity for the clock pin {key}")
            density = design.activity[key][0]
            power = clock_pin_energy_j(cell, pin) * density
            clock_total += power
            clock = design.clock_of.get(instance.pins[pin][0], "none")
            row = self.add(("sram", clock, unit, name, f"clock pin {pin}"), 1 if first else 0, internal=power)
            root_density = design.roots[clock][1] if clock in design.roots else 0.0
            row["clocked"].append(density / root_density if root_density else float("nan"))
            enable = design.sram_enables.get((instance.master, pin))
            if enable is not None:
                key = f"{name}.{enable}"
                if key not in design.activity:
                    raise BreakdownError(f"no activity for the enable {key}")
                row["enable"].append(design.activity[key][1])
            first = False
        if first:
            raise BreakdownError(f"{name}: no clock pin of {cell.name} is connected")
        remainder = internal - clock_total
        if remainder < -1e-6 * internal:
            raise BreakdownError(f"{name}: its clock pins come to {clock_total * 1e3:.4f} mW, more than the "
                                 f"{internal * 1e3:.4f} mW of internal power in the table")
        self.add(("sram", "", unit, name, "other pins"), 0, internal=max(remainder, 0.0))
        self.add(("sram", "", unit, name, "output nets"), 0, switching=switching)
        self.add(("sram", "", unit, name, "leakage"), 0, leakage=leakage)
        if instance.master not in design.macro_mw:
            raise BreakdownError(f"no power.macro_mw for {instance.master} in {design.args.limits}")
        self.add(("sram", "", unit, name, "macro_mw"), 0, added=design.macro_mw[instance.master] / 1e3)

    def clock_cell(self, name, kind, clock, internal, switching, leakage, clock_memo):
        design = self.design
        load = Counter()
        for net in design.output_nets(name):
            load.update(design.clock_load(net, clock_memo))
        klass = "clock gate" if kind == "clock gate" else "clock tree"
        weight = sum(load.values())
        if weight <= 0:
            self.add(("unattributed", clock, "", "", "no clock load"), 1, internal, switching, leakage)
            self.unattributed.append((name, internal + switching + leakage))
            return
        for (unit, group, sink), part in sorted(load.items()):
            if part <= 0:
                continue
            share = part / weight
            self.add((klass, clock, unit, group, sink), share, internal * share, switching * share, leakage * share)

    def register(self, name, instance, cell, internal, switching, leakage, gated_memo):
        design = self.design
        clock = self.clock_of_register(name, cell)
        if clock in ("", "none"):
            raise BreakdownError(f"register {name} is on no traced clock")
        unit, group = design.endpoint(name)
        row = self.add(("register", clock, unit, group, ""), 1, internal, switching, leakage)
        clock_pin = next(pin for pin in cell.pins if cell.pins[pin]["clock"] and pin in instance.pins)
        root_density = design.roots[clock][1]
        key = f"{name}.{clock_pin}"
        if key not in design.activity:
            raise BreakdownError(f"no activity for {key}")
        row["clocked"].append(design.activity[key][0] / root_density)
        toggles = []
        for pin in cell.outputs():
            if pin in instance.pins:
                key = f"{name}.{pin}"
                if key not in design.activity:
                    raise BreakdownError(f"no activity for {key}")
                toggles.append(design.activity[key][0])
        row["toggles"].append(max(toggles) / (root_density / 2) if toggles else 0.0)
        row["gated"].append(1.0 if design.gated(instance.pins[clock_pin][0], gated_memo) else 0.0)

    def attribute(self, name, forward_memo, backward_memo, clock_memo):
        design = self.design
        groups, others = set(), set()
        for net in design.output_nets(name):
            found, found_others = design.forward(net, forward_memo, clock_memo)
            groups |= found
            others |= found_others
        if groups:
            return groups
        for net in design.input_nets(name):
            if net in design.clock_of:
                continue
            found, found_others = design.backward(net, backward_memo)
            groups |= found
            others |= found_others
        if groups:
            return groups
        return {group for kind, group in others if kind == "block"}


def mw(value, places=4):
    return f"{value * 1e3:.{places}f}"


def mean(values):
    values = [value for value in values if not math.isnan(value)]
    return f"{sum(values) / len(values):.4f}" if values else ""


def write_table(path, design, breakdown, total_w, inputs):
    columns = ["class", "clock", "unit", "group", "cause", "cells", "internal_mw", "switching_mw", "leakage_mw",
               "added_mw", "total_mw", "clocked", "toggles", "gated", "enable"]

    def order(item):
        (klass, clock, unit, group, cause), row = item
        value = row["internal"] + row["switching"] + row["leakage"] + row["added"]
        position = CLASS_ORDER.index(klass)
        if klass == "sram":
            return (position, unit, group, cause)
        return (position, clock, -value, unit, group, cause)

    with open(path, "w") as handle:
        handle.write("# generated by scripts/power_breakdown.py; do not edit\n")
        for label, value in inputs:
            handle.write(f"# {label} {value}\n")
        handle.write("\t".join(columns) + "\n")
        for key, row in sorted(breakdown.rows.items(), key=order):
            total = row["internal"] + row["switching"] + row["leakage"] + row["added"]
            cells = f"{row['cells']:.3f}".rstrip("0").rstrip(".")
            handle.write("\t".join(list(key) + [cells, mw(row["internal"], 6), mw(row["switching"], 6),
                                                mw(row["leakage"], 6), mw(row["added"], 6), mw(total, 6),
                                                mean(row["clocked"]),
                                                mean(row["toggles"]), mean(row["gated"]),
                                                mean(row["enable"])]) + "\n")
        handle.write(f"# total {mw(total_w, 6)} mW, sign-off power_mw {design.signoff_mw:.6f} mW\n")


def summary(design, breakdown, total_w, groups_shown):
    parts = ("register", "logic", "repair", "clock gate", "clock tree")
    by_class = Counter()
    cells_by_class = Counter()
    by_unit = defaultdict(Counter)
    by_group = defaultdict(Counter)
    flops = Counter()
    srams = defaultdict(Counter)
    for (klass, clock, unit, group, cause), row in breakdown.rows.items():
        value = row["internal"] + row["switching"] + row["leakage"] + row["added"]
        label = f"{klass} {clock}".strip() if klass in ("clock tree", "clock gate") else klass
        by_class[label] += value
        cells_by_class[label] += row["cells"]
        if klass in parts:
            by_unit[unit][klass] += value
            by_group[group][klass] += value
        if klass == "register":
            flops[group] += row["cells"]
        if klass == "sram":
            srams[group][cause] += value
    print(f"power breakdown of {design.top}: {mw(total_w)} mW, sign-off {design.signoff_mw:.4f} mW")
    print("  by class, mW")
    for label in sorted(by_class, key=lambda item: -by_class[item]):
        print(f"    {label:28} {by_class[label] * 1e3:9.4f}  {cells_by_class[label]:8.0f} cells")
    if srams:
        causes = sorted({cause for values in srams.values() for cause in values})
        print("  SRAMs, mW: " + ", ".join(causes))
        for name in sorted(srams):
            print(f"    {name:36} " + " ".join(f"{srams[name][cause] * 1e3:7.4f}" for cause in causes))
    heading = ", ".join(parts)
    print(f"  by unit, mW: {heading}, total")
    for unit in sorted(by_unit, key=lambda item: -sum(by_unit[item].values())):
        print(f"    {unit[:44]:44} " + " ".join(f"{by_unit[unit][klass] * 1e3:8.4f}" for klass in parts)
              + f" {sum(by_unit[unit].values()) * 1e3:8.4f}")
    print(f"  largest groups, mW: {heading}, total, flops")
    for group in sorted(by_group, key=lambda item: -sum(by_group[item].values()))[:groups_shown]:
        print(f"    {group[:56]:56} " + " ".join(f"{by_group[group][klass] * 1e3:8.4f}" for klass in parts)
              + f" {sum(by_group[group].values()) * 1e3:8.4f} {flops[group]:5.0f}")
    for (clock, use), count in sorted(design.data_uses.items()):
        print(f"  note: {clock} reaches {count} {use}")
    unattributed = sum(value for _, value in breakdown.unattributed)
    print(f"  unattributed {unattributed * 1e3:.4f} mW in {len(breakdown.unattributed)} cells"
          + (f", such as {breakdown.unattributed[0][0]}" if breakdown.unattributed else ""))


def arguments(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limits")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER=REPORT")
    parser.add_argument("--sram-enable", action="append", default=[], help="MASTER/CLOCK_PIN=ENABLE_PIN")
    parser.add_argument("--clock", action="append", required=True, help="NAME=PORT or NAME=INSTANCE/PIN")
    parser.add_argument("--repair-prefix", action="append", default=[])
    parser.add_argument("--spare-prefix", action="append", default=[])
    parser.add_argument("--tolerance-pct", type=float, default=0.1)
    parser.add_argument("--groups-shown", type=int, default=20)
    parser.add_argument("--output", required=True)
    return parser.parse_args(argv)


def main():
    args = arguments()
    try:
        for path in [args.netlist, args.power, args.activity, args.report, *args.liberty,
                     *([args.limits] if args.limits else []), *(item.partition("=")[2] for item in args.block)]:
            if not os.path.isfile(path):
                raise BreakdownError(f"no file {path}")
        design = Design(args)
        breakdown = Breakdown(design)
        breakdown.run()
    except (BreakdownError, NetlistError, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1

    table_w = sum(row[1] + row[2] + row[3] for row in design.table.values())
    added_w = sum(row["added"] for row in breakdown.rows.values())
    total_w = sum(row["internal"] + row["switching"] + row["leakage"] + row["added"]
                  for row in breakdown.rows.values())
    if abs(total_w - (table_w + added_w)) > 1e-9 * max(1.0, table_w):
        print(f"FAIL power breakdown: the rows come to {mw(total_w)} mW where the table and additions "
              f"give {mw(table_w + added_w)} mW")
        return 1
    inputs = [("netlist", args.netlist), ("power table", args.power), ("activity", args.activity),
              ("report", args.report)] + [("block", item) for item in args.block] \
        + ([("limits", args.limits)] if args.limits else [])
    summary(design, breakdown, total_w, args.groups_shown)
    difference = 100.0 * (total_w * 1e3 - design.signoff_mw) / design.signoff_mw
    if abs(difference) > args.tolerance_pct:
        print(f"FAIL power breakdown: {mw(total_w)} mW differs from sign-off's {design.signoff_mw:.4f} mW "
              f"by {difference:+.3f}% (at most {args.tolerance_pct:g}%)")
        return 1
    write_table(args.output, design, breakdown, total_w, inputs)
    print(f"PASS power breakdown: {mw(total_w)} mW against sign-off's {design.signoff_mw:.4f} mW "
          f"({difference:+.4f}%), table written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
